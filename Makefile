# simulation
export PDK_ROOT ?= /opt/pdk
BUILD           ?= build
include tests/bench.mk
include tests/scan.mk
include tests/proofs.mk
include tests/units.mk

# Layout flow
include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export RTL_FILES ?= rtl/files.f

BASE := kangri_mud
REVB := kangri_mud_revb
LEVELS := $(BASE) $(REVB)

# Level settings
UTILIZATION_$(BASE) := 61
UTILIZATION_$(REVB) := 66

FLOW_COMMON := flow/settings.tcl constraints/*.sdc tools/tools.mk

# Stages of each level, in order, with the script and the stages whose databases they read.
# Revision B takes the frozen scan netlist of the base and does not stitch again.
STAGES_$(BASE) := floorplan pdn scan_swap global_place ties scan_stitch place cts global_route route eco
STAGES_$(REVB) := floorplan pdn global_place place cts global_route route eco
SCRIPT_floorplan    := flow/floorplan.tcl flow/outline.tcl
SCRIPT_pdn          := flow/pdn.tcl flow/outline.tcl
SCRIPT_scan_swap    := flow/scan_swap.tcl
SCRIPT_global_place := flow/global_place.tcl
SCRIPT_ties         := flow/ties.tcl
SCRIPT_scan_stitch  := flow/scan_stitch.tcl flow/scan.tcl
SCRIPT_place        := flow/place.tcl
SCRIPT_cts          := flow/cts.tcl
SCRIPT_global_route := flow/global_route.tcl
SCRIPT_route        := flow/route.tcl
SCRIPT_eco          := flow/eco.tcl flow/eco_rounds.tcl flow/corners.tcl flow/spef_scale.py
SCRIPT_$(REVB)_floorplan := flow/floorplan_revb.tcl flow/outline.tcl

.PHONY: FORCE all synth floorplan pdn scan_swap global_place ties scan_stitch place cts global_route route timing-eco early-def check-layout gds
all: gds

# Synthesis
SYNTH_DIR := $(BUILD)/$(BASE)
$(SYNTH_DIR)/synth.stamp: FORCE
	@flow/stamp.sh $@ -- $(RTL_FILES) $$(flow/sources.sh $(RTL_FILES)) tools/synth.tcl tools/tools.mk constraints/*.sdc

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/synth.stamp
	DESIGN_TOP=$(BASE) FLOW_SDC=constraints/flow.sdc SYNTH_OUT=$(SYNTH_DIR) \
	SLOW_LIB=$(STDCELL_SLOW_LIB) MACRO_SLOW_LIBS="$(MACRO_SLOW_LIBS)" TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
	MACRO_LEFS="$(MACRO_LEFS)" $(run_synth) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(SYNTH_DIR)/synth.log

synth: $(SYNTH_DIR)/synth.v

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
MACRO_SLOW_LIBS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
SC_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Layout stages. A stage's stamp holds the checksum of its scripts and of the stamp before it;
# its database is remade when the stamp changes.
FROZEN := $(BUILD)/$(BASE)/frozen.v
INPUT_$(BASE)_floorplan := $(SYNTH_DIR)/synth.v
INPUT_$(REVB)_floorplan := $(FROZEN)
UP_$(BASE)_floorplan := $(SYNTH_DIR)/synth.stamp
UP_$(REVB)_floorplan := $(BUILD)/$(BASE)/scan_stitch.stamp $(BUILD)/$(BASE)/floorplan.stamp
$(BUILD)/$(REVB)/floorplan.odb: | $(BUILD)/$(BASE)/scan_stitch.odb

define stage_rules
# $(1) level, $(2) stage, $(3) stage before it
$(BUILD)/$(1)/$(2).stamp: $(if $(3),$(BUILD)/$(1)/$(3).stamp,$(UP_$(1)_$(2))) FORCE
	@flow/stamp.sh $$@ LEVEL=$(1) -- $(or $(SCRIPT_$(1)_$(2)),$(SCRIPT_$(2))) $(FLOW_COMMON) $$(filter %.stamp,$$^)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp | $(if $(3),$(BUILD)/$(1)/$(3).odb,$(INPUT_$(1)_$(2)))
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_INPUT=$(BUILD)/$(1)/$(3).odb FLOW_NETLIST=$(INPUT_$(1)_$(2)) \
	FLOW_UTILIZATION=$(UTILIZATION_$(1)) \
	FLOW_BASE_BUILD=$(BUILD)/$(BASE) \
	$$(call run_layout,$(firstword $(or $(SCRIPT_$(1)_$(2)),$(SCRIPT_$(2)))),$(BUILD)/$(1)/$(2).log) > /dev/null \
	  || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }
	@grep -E '^(die|frozen|report|utilization|wns|tns|overflow|chains|ties|scan flops|intake|crowds|sram|pdn|cells|router|ports|fences|eco|limits)' $(BUILD)/$(1)/$(2).log || true

$(1).$(2): $(BUILD)/$(1)/$(2).odb
.PHONY: $(1).$(2)
endef

$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),$(firstword $(STAGES_$(level))),)))
$(foreach level,$(LEVELS),$(foreach i,$(wordlist 2,99,$(shell seq 1 $(words $(STAGES_$(level))))),\
  $(eval $(call stage_rules,$(level),$(word $(i),$(STAGES_$(level))),$(word $(shell expr $(i) - 1),$(STAGES_$(level)))))))

$(FROZEN): $(BUILD)/$(BASE)/scan_stitch.odb

# Stage targets for both levels; revision B has no synthesis or scan stages of its own
synth: $(SYNTH_DIR)/synth.v
floorplan: $(foreach level,$(LEVELS),$(level).floorplan)
pdn: $(foreach level,$(LEVELS),$(level).pdn)
scan_swap: $(BASE).scan_swap
ties: $(BASE).ties
global_place: $(foreach level,$(LEVELS),$(level).global_place)
scan_stitch: $(BASE).scan_stitch
place: $(foreach level,$(LEVELS),$(level).place)
cts: $(foreach level,$(LEVELS),$(level).cts)
global_route: $(foreach level,$(LEVELS),$(level).global_route)
route: $(foreach level,$(LEVELS),$(level).route)
# The last stage, the timing ECO on the routed database
timing-eco: $(foreach level,$(LEVELS),$(level).eco)

# Placed DEF for the early sign-off run and the pictures, and the final one after the ECO that sign-off reads
$(BUILD)/%/placed.def: $(BUILD)/%/place.odb flow/write_def.tcl
	FLOW_INPUT=$< FLOW_DEF=$@ $(call run_layout,flow/write_def.tcl,$(BUILD)/$*/write_def.log) > /dev/null
early-def: $(foreach level,$(LEVELS),$(BUILD)/$(level)/placed.def)
$(BUILD)/%/final.def: $(BUILD)/%/eco.odb flow/write_def.tcl
	FLOW_INPUT=$< FLOW_DEF=$@ $(call run_layout,flow/write_def.tcl,$(BUILD)/$*/write_final_def.log) > /dev/null
.SECONDARY: $(foreach level,$(LEVELS),$(BUILD)/$(level)/placed.def $(BUILD)/$(level)/final.def)

# GDS of each routed level, with the kit's cell and SRAM layouts
$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/gds.py
	FLOW_DEF=$< FLOW_GDS=$@ $(run_gds) flow/gds.py > $(BUILD)/$*/gds.log 2>&1 || { grep -v Warning $(BUILD)/$*/gds.log | tail -5; exit 1; }
	@grep '^gds ' $(BUILD)/$*/gds.log
gds: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds)

# Hand-off views of each routed level, one session a corner, each with its model and parasitics. The slow
# session also writes the abstract, netlist, constraints and pin places.
VIEW_CORNERS := slow fast
VIEW_FILES := .lef .v .sdc _pins.csv
define view_rules
# $(1) level, $(2) corner
$(BUILD)/$(1)/views/$(1)_$(2).lib $(BUILD)/$(1)/views/$(1)_$(2).spef $(if $(filter slow,$(2)),$(foreach file,$(VIEW_FILES),$(BUILD)/$(1)/views/$(1)$(file))) &: $(BUILD)/$(1)/eco.odb flow/views.tcl flow/corners.tcl flow/spef_scale.py
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_CORNER=$(2) FLOW_INPUT=$$< FLOW_SPEF=$(BUILD)/$(1)/final.spef FLOW_VIEWS=$(BUILD)/$(1)/views \
	$$(call run_layout,flow/views.tcl,$(BUILD)/$(1)/views_$(2).log) > /dev/null \
	  || { tail -20 $(BUILD)/$(1)/views_$(2).log; exit 1; }
	@grep '^views: ' $(BUILD)/$(1)/views_$(2).log
endef
$(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,$(level),$(corner)))))

.PHONY: views
views: gds $(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(level)/views/$(level)_$(corner).lib))

# Early sign-off of both levels: constraints and taps on the placed design
.PHONY: early
early: early-def
	@status=0; for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --early $(BUILD)/$$level/placed.def || status=1; \
	done; exit $$status

# Pictures of the levels, placed and routed
PICTURES := $(foreach level,$(LEVELS),runs/$(level)_placed.png runs/$(level)_routed.png runs/$(level)_die.png) runs/levels.png
runs/levels.png: runs/$(BASE)_die.png runs/$(REVB)_die.png flow/picture_pair.py
	python3 flow/picture_pair.py $(filter %.png,$^) $@
runs/%_die.png: $(BUILD)/%/final.def flow/picture_die.tcl
	@mkdir -p runs
	FLOW_DEF=$< FLOW_PICTURE=$@ $(run_picture) flow/picture_die.tcl > $(BUILD)/$*/picture_die.log 2>&1 || { tail -5 $(BUILD)/$*/picture_die.log; exit 1; }
	@test -s $@
runs/%_placed.png: $(BUILD)/%/placed.def flow/picture.tcl
	@mkdir -p runs
	FLOW_DEF=$< FLOW_PICTURE=$@ $(run_picture) flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1 || { tail -5 $(BUILD)/$*/picture.log; exit 1; }
	@test -s $@
runs/%_routed.png: $(BUILD)/%/final.def flow/picture.tcl
	@mkdir -p runs
	FLOW_DEF=$< FLOW_PICTURE=$@ $(run_picture) flow/picture.tcl > $(BUILD)/$*/picture_routed.log 2>&1 || { tail -5 $(BUILD)/$*/picture_routed.log; exit 1; }
	@test -s $@
.PHONY: pictures
pictures: $(PICTURES)

# The flow's last netlist, written from its last database, proved equal to the RTL
LAST_STAGE := eco
$(BUILD)/%/final.v: $(BUILD)/%/$(LAST_STAGE).odb flow/write_netlist.tcl
	FLOW_BUILD=$(BUILD)/$* FLOW_INPUT=$< $(call run_layout,flow/write_netlist.tcl,$(BUILD)/$*/write_netlist.log) > /dev/null

define equiv_rules
equiv.$(1): $(BUILD)/$(1)/final.v $(SYNTH_DIR)/synth.v
	SLOW_LIB=$(STDCELL_SLOW_LIB) MACRO_SLOW_LIBS="$(MACRO_SLOW_LIBS)" RTL_FILES=$(RTL_FILES) \
	$(run_equiv) $(BUILD)/$(1)/equiv $(BUILD)/$(1)/final.v $(SYNTH_DIR)/synth.v $(SYNTH_DIR)/stages > $(BUILD)/$(1)/equiv.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/equiv.log; exit 1; }
	@tail -3 $(BUILD)/$(1)/equiv.log
.PHONY: equiv.$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))
.PHONY: equiv
equiv: $(foreach level,$(LEVELS),equiv.$(level))

# Own check of the placed design and the flow's settings against the floorplan and scan targets
define check_rules
check-layout.$(1): $(BUILD)/$(1)/place.odb
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_BASE_BUILD=$(BUILD)/$(BASE) FLOW_REVB_BUILD=$(BUILD)/$(REVB) \
	FLOW_FROZEN=$(FROZEN) FLOW_UTILIZATION=$(UTILIZATION_$(1)) \
	$$(call run_layout,flow/check_layout.tcl,$(BUILD)/$(1)/check_layout.log) > /dev/null; status=$$$$?; \
	grep -E '^(ok|open|FAIL|    )' $(BUILD)/$(1)/check_layout.log; exit $$$$status
check-layout.$(1): $(BUILD)/$(REVB)/floorplan.odb
.PHONY: check-layout.$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))
check-layout: $(foreach level,$(LEVELS),check-layout.$(level))

# What CI holds the flow's last stage to, with exceptions in signoff/pending
define flow_check_rules
flow-check.$(1): $(BUILD)/$(1)/$(LAST_STAGE).odb
	FLOW_LEVEL=$(1) FLOW_INPUT=$$< FLOW_LOG=$(BUILD)/$(1)/$(LAST_STAGE).log \
	$$(call run_layout,flow/ci_check.tcl,$(BUILD)/$(1)/ci_check.log) > /dev/null; status=$$$$?; \
	grep -E '^(ok|open|FAIL) ' $(BUILD)/$(1)/ci_check.log; exit $$$$status
.PHONY: flow-check.$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call flow_check_rules,$(level))))
.PHONY: flow-check flow-ci
flow-check: $(foreach level,$(LEVELS),flow-check.$(level))

# Clock skew and insertion delay by clock on the last database and its extraction
define clock_report_rules
clock-report.$(1): $(BUILD)/$(1)/eco.odb
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_INPUT=$$< FLOW_SPEF=$(BUILD)/$(1)/final.spef \
	$$(call run_layout,flow/clock_report.tcl,$(BUILD)/$(1)/clock_report.log) > /dev/null; status=$$$$?; \
	grep -E '^(ok|open|FAIL) ' $(BUILD)/$(1)/clock_report.log; exit $$$$status
.PHONY: clock-report.$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call clock_report_rules,$(level))))
.PHONY: clock-report
clock-report: $(foreach level,$(LEVELS),clock-report.$(level))

# Standard cells by class at every stage of both levels, as a table. The databases in CELL_BUILD are read as
# they stand and never remade here, so that the figures stay those of the run that built them.
CELL_BUILD ?= $(BUILD)
define cell_class_rules
# $(1) level, $(2) stage
$(CELL_BUILD)/$(1)/$(2)_classes.log: FORCE
	FLOW_INPUT=$(CELL_BUILD)/$(1)/$(2).odb FLOW_FROZEN=$(CELL_BUILD)/$(BASE)/frozen.v \
	$$(call run_layout,flow/cell_classes.tcl,$$@) > /dev/null || { tail -3 $$@; exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES_$(level)),$(eval $(call cell_class_rules,$(level),$(stage)))))
.PHONY: cell-classes
cell-classes: $(foreach level,$(LEVELS),$(foreach stage,$(STAGES_$(level)),$(CELL_BUILD)/$(level)/$(stage)_classes.log))
	python3 flow/cell_table.py $(CELL_BUILD) $(foreach level,$(LEVELS),--level $(level) $(STAGES_$(level))) > $(CELL_BUILD)/cell_classes.rst
	@cat $(CELL_BUILD)/cell_classes.rst

# CI of the flow: both levels side by side as far as the flow goes, then every check; make -k runs them all
flow-ci:
	$(MAKE) -j2 timing-eco
	$(MAKE) -k check-layout flow-check clock-report early equiv gds pictures

FORCE:

# Continuous integration, the README's test command: the model, the cases, the bench in the simulator at one to
# three lanes, the short four-state run, the unit runs of the reset crossings, the proofs of four mutants, the
# sign-off command's function checks with coverage, and the flow of both levels with its own checks.
.PHONY: ci signoff-ci
signoff-ci:
	signoff run signoff/$(BASE).toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/ci
	signoff run signoff/$(REVB).toml --only lock --out $(BUILD)/signoff/ci-revb

ci:
	$(MAKE) -k model cases-check lanes xcheck units proofs signoff-ci flow-ci scan-shift

# Whole sign-off of both levels from a clean checkout: both to GDS and views, the project's own checks, and the
# sign-off command on each level in turn. It runs outside CI (about two and a half hours). SIGNOFF_OPTIONS passes
# more, such as --record or -j 8. The netlists are prerequisites, since the scan shift does not make them and
# equiv may be writing them beside it under -j.
.PHONY: signoff
signoff: gds views $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v)
	@status=0; $(MAKE) -k check-layout flow-check clock-report equiv scan-shift lanes xcheck units proofs \
	  pin-compare views-check || status=1; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/$$level || status=1; \
	done; exit $$status

# Hand-off checks on the views as they stand, neither of which remakes a view or a database: revision B's pin
# list against the base's, and each level's views read back in fresh sessions. VIEWS_<level> names another
# folder of views.
VIEWS_$(BASE) ?= $(BUILD)/$(BASE)/views
VIEWS_$(REVB) ?= $(BUILD)/$(REVB)/views
.PHONY: pin-compare views-check
pin-compare:
	@mkdir -p $(BUILD)/pins
	@python3 flow/pin_compare.py $(VIEWS_$(BASE))/$(BASE)_pins.csv $(VIEWS_$(BASE))/$(BASE).lef \
	  $(VIEWS_$(REVB))/$(REVB)_pins.csv $(VIEWS_$(REVB))/$(REVB).lef > $(BUILD)/pins/pin_compare.txt; \
	status=$$?; cat $(BUILD)/pins/pin_compare.txt; exit $$status

READBACK_PARTS := abstract timing.slow model.slow timing.fast model.fast
define readback_rules
views-check.$(1):
	@mkdir -p $(BUILD)/$(1)/readback
	@rm -f $(BUILD)/$(1)/readback/wrapper.v $(BUILD)/$(1)/readback/*.txt
	@status=0; for part in $(READBACK_PARTS); do \
	  FLOW_LEVEL=$(1) FLOW_VIEWS=$(VIEWS_$(1)) FLOW_INPUT=$(BUILD)/$(1)/eco.odb FLOW_READBACK=$(BUILD)/$(1)/readback \
	  FLOW_PART=$$$${part%.*} FLOW_CORNER=$$$${part#*.} \
	  $(call run_layout,flow/read_views.tcl,$(BUILD)/$(1)/readback/$$$$part.log) > /dev/null \
	    || { status=1; grep -E '^(Error|\[ERROR)' $(BUILD)/$(1)/readback/$$$$part.log | tail -3; }; \
	  grep -E '^(ok|FAIL) ' $(BUILD)/$(1)/readback/$$$$part.log; \
	done; exit $$$$status
.PHONY: views-check.$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call readback_rules,$(level))))
views-check: $(foreach level,$(LEVELS),views-check.$(level))
