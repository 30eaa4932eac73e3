# Functional ECO of the estimator on the frozen levels' routed databases

ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_DIR := $(BUILD)/eco
ECO_LEVELS := $(foreach level,$(LEVELS),$(level)_eco)
include tools/eco.mk

ECO_SCRIPTS := flow/function_eco.tcl flow/eco_rounds.tcl flow/chains.tcl flow/scan.tcl flow/corners.tcl flow/spef_scale.py \
               tools/eco.mk
ECO_LIBERTY := $(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS)

# Patched copies. The patches take paths from the project root with one leading folder (a/rtl/...), as git
# writes them. The file list names the copies, since a path in it is taken from the project root first.
$(ECO_DIR)/sources.stamp: FORCE
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	@flow/stamp.sh $@ -- $(ECO_PATCHES) $$(find rtl tb -type f | sort)

$(ECO_DIR)/rtl/files.f: $(ECO_DIR)/sources.stamp
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	cp -r rtl tb $(ECO_DIR)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_DIR) -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -i -e 's:^rtl/:$(ECO_DIR)/rtl/:' $@

.PHONY: eco-sources
eco-sources: $(ECO_DIR)/rtl/files.f

# Synthesis of the patched copy, with the frozen synthesis's script, options and constraints
$(ECO_DIR)/synth.stamp: $(ECO_DIR)/sources.stamp FORCE
	@flow/stamp.sh $@ -- $< tools/synth.tcl tools/tools.mk constraints/*.sdc

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.stamp | $(ECO_DIR)/rtl/files.f
	DESIGN_TOP=$(BASE) FLOW_SDC=constraints/flow.sdc SYNTH_OUT=$(ECO_DIR) RTL_FILES=$(ECO_DIR)/rtl/files.f \
	SLOW_LIB=$(STDCELL_SLOW_LIB) MACRO_SLOW_LIBS="$(MACRO_SLOW_LIBS)" TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
	MACRO_LEFS="$(MACRO_LEFS)" $(run_synth) > $(ECO_DIR)/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(ECO_DIR)/synth.log

# The changed logic: each input of a register, macro or output port whose cone differs from the frozen netlist's,
# every one in the estimator that the patch changes
$(ECO_DIR)/cones.stamp: $(ECO_DIR)/synth.v $(SYNTH_DIR)/synth.v FORCE
	@flow/stamp.sh $@ -- $(filter %.v,$^) flow/eco_cones.py

$(ECO_DIR)/cones.tcl: $(ECO_DIR)/cones.stamp
	python3 flow/eco_cones.py $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) --frozen $(SYNTH_DIR)/synth.v \
	  --patched $(ECO_DIR)/synth.v --changed-unit u_estimator --tcl $@.tmp --report $(ECO_DIR)/cones.rpt
	mv $@.tmp $@

.PHONY: eco-synth eco-cones
eco-synth: $(ECO_DIR)/synth.v
eco-cones: $(ECO_DIR)/cones.tcl

# The ECO'd levels, each from its frozen level's routed database and extraction
define eco_level_rules
# $(1) frozen level
$(BUILD)/$(1)_eco/eco.stamp: $(ECO_DIR)/cones.stamp $(BUILD)/$(1)/eco.stamp FORCE
	@flow/stamp.sh $$@ LEVEL=$(1) -- $(ECO_SCRIPTS) $(FLOW_COMMON) $$(filter %.stamp,$$^)

$(BUILD)/$(1)_eco/eco.odb: $(BUILD)/$(1)_eco/eco.stamp | $(BUILD)/$(1)/eco.odb $(ECO_DIR)/cones.tcl
	FLOW_LEVEL=$(1)_eco FLOW_BUILD=$(BUILD)/$(1)_eco FLOW_INPUT=$(BUILD)/$(1)/eco.odb FLOW_SPEF=$(BUILD)/$(1)/final.spef \
	FLOW_CONES=$(ECO_DIR)/cones.tcl $$(call run_layout,flow/function_eco.tcl,$(BUILD)/$(1)_eco/eco.log) > /dev/null \
	  || { tail -30 $(BUILD)/$(1)_eco/eco.log; exit 1; }
	@grep -E '^(eco|overflow|wns|limits|sram|router|cells|chains)' $(BUILD)/$(1)_eco/eco.log || true

$(1)_eco.eco: $(BUILD)/$(1)_eco/eco.odb
.PHONY: $(1)_eco.eco
endef
$(foreach level,$(LEVELS),$(eval $(call eco_level_rules,$(level))))

# Views of the ECO'd levels, as the frozen levels have them
$(foreach level,$(ECO_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,$(level),$(corner)))))

# Equivalence of each ECO'd level's netlist with the patched RTL, through the same two links as the frozen levels
define eco_equiv_rules
equiv.$(1): $(BUILD)/$(1)/final.v $(ECO_DIR)/synth.v
	SLOW_LIB=$(STDCELL_SLOW_LIB) MACRO_SLOW_LIBS="$(MACRO_SLOW_LIBS)" RTL_FILES=$(ECO_DIR)/rtl/files.f \
	$(run_equiv) $(BUILD)/$(1)/equiv $(BUILD)/$(1)/final.v $(ECO_DIR)/synth.v $(ECO_DIR)/stages > $(BUILD)/$(1)/equiv.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/equiv.log; exit 1; }
	@tail -3 $(BUILD)/$(1)/equiv.log
.PHONY: equiv.$(1)
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_equiv_rules,$(level))))

# The flow check on each ECO'd database, with its exceptions in signoff/pending under flow.<level>_eco
$(foreach level,$(ECO_LEVELS),$(eval $(call flow_check_rules,$(level))))

# Scan shift through the ECO'd chains, by the scan rules with these levels added
SCAN_CHAINS_$(BASE)_eco = $(BUILD)/$(BASE)_eco/chains.txt
SCAN_CHAINS_$(REVB)_eco = $(BUILD)/$(REVB)_eco/chains.txt
.PHONY: eco-scan-shift
eco-scan-shift:
	$(MAKE) $(addprefix scan-shift.,$(ECO_LEVELS)) SCAN_LEVELS="$(ECO_LEVELS)"

# Pictures of the ECO'd levels as placed by the stage, from the DEF that it writes before routing, so that a
# run stopped at global route has one too
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
.PHONY: eco-pictures
eco-pictures:
	@for level in $(LEVELS); do \
	  python3 flow/picture_eco.py --frozen $(BUILD)/$$level/final.def --eco $(BUILD)/$${level}_eco/eco_placed.def \
	    --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(foreach lef,$(MACRO_LEFS),--lef $(lef)) runs/$${level}_eco_placed.png || exit 1; \
	done

# [frozen] exceptions of each ECO'd level's sign-off, from the cells that its stage lists as removed, moved, or
# added as flops and clock buffers, and the frozen clock buffers that no longer reach a sink. The files are
# committed, so that the sign-off configurations read without a build, and make writes them again whenever a
# stage changes its list.
define eco_except_rules
signoff/$(1)_frozen.toml: $(BUILD)/$(1)/eco.odb $(BUILD)/$(1)/final.def flow/frozen_except.py
	python3 flow/frozen_except.py $(BUILD)/$(1)/eco_changes.txt $$@ \
	  --frozen-def $(BUILD)/$(patsubst %_eco,%,$(1))/final.def --final-def $(BUILD)/$(1)/final.def
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_except_rules,$(level))))
.PHONY: frozen-except
frozen-except: $(foreach level,$(ECO_LEVELS),signoff/$(level)_frozen.toml)

# Both ECO'd levels with their hand-off files; the frozen flow's last stage is timing-eco
.PHONY: eco eco-check
eco: $(foreach level,$(ECO_LEVELS),$(BUILD)/$(level)/final.gds $(BUILD)/$(level)/final.v \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(level)/views/$(level)_$(corner).lib))
eco-check:
	$(MAKE) -k $(foreach level,$(ECO_LEVELS),flow-check.$(level) equiv.$(level)) eco-scan-shift
.SECONDARY: $(foreach level,$(ECO_LEVELS),$(BUILD)/$(level)/final.def)

# Pin comparison of the ECO'd levels, as make pin-compare does for the frozen ones
.PHONY: eco-pin-compare
eco-pin-compare:
	@mkdir -p $(BUILD)/pins
	@python3 flow/pin_compare.py $(BUILD)/$(BASE)_eco/views/$(BASE)_eco_pins.csv $(BUILD)/$(BASE)_eco/views/$(BASE)_eco.lef \
	  $(BUILD)/$(REVB)_eco/views/$(REVB)_eco_pins.csv $(BUILD)/$(REVB)_eco/views/$(REVB)_eco.lef \
	  > $(BUILD)/pins/pin_compare_eco.txt; status=$$?; cat $(BUILD)/pins/pin_compare_eco.txt; exit $$status
