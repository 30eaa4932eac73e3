# Bench runs on the RTL: every run in Verilator at the RTL's own lane count, the same at LANES 1, 2 and 3 (from
# copies of the top with another default, because the bench never overrides a parameter), and the short
# four-state run in which no control output may be unknown after reset.

KIT_MODELS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS   := $(KIT_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(KIT_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                $(KIT_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/cells/sg13g2_slgcp_1.v
BENCH_FILES  := tb/kangri_mud_tb.sv
BENCH_RUNS   := workload modulations lengths backpressure pilots powers extrinsics resets slots regen_pressure registers
RTL_SOURCES  := $(wildcard rtl/*.v)
BENCH_DIR    := $(BUILD)/bench

.PHONY: bench lanes xcheck model cases-check

# Sources of one lane count: the RTL as it is, or with the top's default replaced
$(BENCH_DIR)/lanes%/sources.f: $(RTL_SOURCES) tests/bench.mk
	@mkdir -p $(@D)
	sed 's/^\(    parameter LANES = \)[0-9]/\1$*/' rtl/kangri_mud.v > $(@D)/kangri_mud.v
	@ls $(filter-out rtl/kangri_mud.v,$(RTL_SOURCES)) > $@
	@echo $(@D)/kangri_mud.v >> $@

$(BENCH_DIR)/lanes%/obj/bench: $(BENCH_DIR)/lanes%/sources.f $(BENCH_FILES) tb/cells/sg13g2_slgcp_1.v
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -O2 -j 4 --build-jobs 4 \
	  --top-module kangri_mud_tb -Mdir $(@D) -o bench -f $< $(SIM_MODELS) $(BENCH_FILES) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

# Every run of one lane count; each must print BENCH PASS and no BENCH FAIL
define bench_runs
	@status=0; for run in $(BENCH_RUNS); do \
	  $(BENCH_DIR)/lanes$(1)/obj/bench +test=$$run +period_ns=8 > $(BENCH_DIR)/lanes$(1)/$$run.log 2>&1; \
	  if grep -qx 'BENCH PASS' $(BENCH_DIR)/lanes$(1)/$$run.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/lanes$(1)/$$run.log; then echo "pass  lanes $(1)  $$run"; \
	  else echo "FAIL  lanes $(1)  $$run: $$(grep -m1 -E 'BENCH FAIL|Error|error' $(BENCH_DIR)/lanes$(1)/$$run.log)"; status=1; fi; \
	done; exit $$status
endef

RTL_LANES := $(shell sed -n 's/^    parameter LANES = \([0-9]\).*/\1/p' rtl/kangri_mud.v)

bench: $(BENCH_DIR)/lanes$(RTL_LANES)/obj/bench
	$(call bench_runs,$(RTL_LANES))

lanes: $(foreach lanes,1 2 3,$(BENCH_DIR)/lanes$(lanes)/obj/bench)
	$(call bench_runs,1)
	$(call bench_runs,2)
	$(call bench_runs,3)

# Four-state run: the bench fails when a control output is unknown once its reset has ended
xcheck: $(BENCH_DIR)/lanes$(RTL_LANES)/sources.f
	@mkdir -p $(BENCH_DIR)/xcheck
	$(call run_sim4,$<,$(SIM_MODELS) $(BENCH_FILES),kangri_mud_tb,+test=registers +period_ns=8,$(BENCH_DIR)/xcheck/registers.log) \
	  || { tail -5 $(BENCH_DIR)/xcheck/registers.log; exit 1; }
	@tail -n 1 $(BENCH_DIR)/xcheck/registers.log | grep -qx 'BENCH PASS' && echo "pass  four-state registers run" \
	  || { tail -5 $(BENCH_DIR)/xcheck/registers.log; exit 1; }

# The model's own checks, and the committed cases against a fresh generation
model:
	python3 model/kmud_model.py selftest

cases-check:
	@rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	python3 tests/cases/generate.py --out $(BUILD)/cases > /dev/null
	diff -r -q -x README.rst -x generate.py -x __pycache__ tests/cases $(BUILD)/cases
