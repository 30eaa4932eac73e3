# Unit runs of the register slave and the report queue with the link reset's fall skewed across one clock
# edge (tests/units/README.rst). The register list of each unit is read from the RTL again on every run.

UNITS_DIR   := $(BUILD)/units
UNITS_RTL   ?= rtl
UNITS_DRAWS ?= 10000
UNITS_SEED  ?= 1
UNITS_MIX   ?= 1

# Test, unit and the clock of the edge that the fall straddles
UNIT_TESTS  := ahb_regs:kmud_ahb_regs:hclk report:kmud_report:clk

# One test: its register list, then its run. A run passes when the simulator exits 0, no line says FAIL and
# the last line is the test's PASS line.
define unit_run
	test=$$(echo $(1) | cut -d: -f1); unit=$$(echo $(1) | cut -d: -f2); clock=$$(echo $(1) | cut -d: -f3); \
	dir=$(UNITS_DIR)/$$test; log=$$dir/run.log; start=$$(date +%s); \
	rm -rf $$dir && mkdir -p $$dir; \
	if ! python3 tests/units/registers.py --top $$unit --clock $$clock --rtl $(UNITS_RTL) --out $$dir \
	    --copy-a unit_a.unit --copy-b unit_b.unit > $$dir/registers.out 2>&1; then \
	  echo "FAIL  units $$test: $$(tail -n 1 $$dir/registers.out)"; status=1; \
	elif $(call run_bench,$$dir/sources.f,tests/units/crossing_models.sv tests/units/$${test}_tb.sv -I $$dir,$${test}_tb,\
	    +draws=$(UNITS_DRAWS) +seed=$(UNITS_SEED) +mix=$(UNITS_MIX),$$log) \
	    && tail -n 1 $$log | grep -qx "UNITS PASS $$test" && ! grep -q 'FAIL' $$log; then \
	  echo "pass  units $$test: $$(tail -n 2 $$log | head -n 1), $$(( $$(date +%s) - start )) s"; \
	else \
	  reason=$$(grep -m1 -E '^UNITS FAIL|[Ee]rror' $$log | sed 's/^UNITS FAIL [a-z_]*: //'); \
	  echo "FAIL  units $$test: $${reason:-$$(tail -n 1 $$log)}"; \
	  grep '^FAIL' $$log | head -n 5 | sed 's/^/      /'; status=1; \
	fi;
endef

.PHONY: units
units:
	@test -n "$(SIMULATOR)" || { echo "FAIL  units: no simulator set"; exit 1; }
	@status=0; $(foreach test,$(UNIT_TESTS),$(call unit_run,$(test))) exit $$status
