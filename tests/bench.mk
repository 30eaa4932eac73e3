# Bench runs on the RTL in the four-state simulator: every run at the RTL's own lane count, the same at LANES 1,
# 2 and 3 (from copies of the top with another default, because the bench never overrides a parameter), and the
# short run in which no control output may be unknown after reset.

KIT_MODELS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS   := $(KIT_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(KIT_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                $(KIT_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/cells/sg13g2_slgcp_1.v
BENCH_FILES  := tb/kangri_mud_tb.sv
BENCH_RUNS   := workload modulations lengths backpressure pilots offsets powers extrinsics resets slots regen_pressure \
                registers
RTL_SOURCES  := $(wildcard rtl/*.v)
BENCH_DIR    := $(BUILD)/bench

.PHONY: bench lanes xcheck model cases-check

# Sources of one lane count: the RTL as it is, or with the top's default replaced
$(BENCH_DIR)/lanes%/sources.f: $(RTL_SOURCES) tests/bench.mk
	@mkdir -p $(@D)
	sed 's/^\(    parameter LANES = \)[0-9]/\1$*/' rtl/kangri_mud.v > $(@D)/kangri_mud.v
	@ls $(filter-out rtl/kangri_mud.v,$(RTL_SOURCES)) > $@
	@echo $(@D)/kangri_mud.v >> $@

# Every run of one lane count, each compiled and run at once by the simulator. A run passes when the simulator
# exits 0, the log's last line is BENCH PASS and no line says BENCH FAIL. The offsets run also prints its error
# counts and FIGURE line, shown here.
define bench_runs
	@status=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/lanes$(1)/$$run.log; \
	  if $(call run_bench,$(BENCH_DIR)/lanes$(1)/sources.f,$(SIM_MODELS) $(BENCH_FILES),kangri_mud_tb,+test=$$run +period_ns=8,$$log) \
	    && tail -n 1 $$log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then echo "pass  lanes $(1)  $$run"; \
	  else echo "FAIL  lanes $(1)  $$run: $$(grep -m1 -E 'BENCH FAIL|[Ee]rror' $$log || tail -n 1 $$log)"; status=1; fi; \
	  grep -E '^(FIGURE offset|offset errors)' $$log | sed 's/^/      /'; \
	done; exit $$status
endef

RTL_LANES := $(shell sed -n 's/^    parameter LANES = \([0-9]\).*/\1/p' rtl/kangri_mud.v)

bench: $(BENCH_DIR)/lanes$(RTL_LANES)/sources.f
	$(call bench_runs,$(RTL_LANES))

lanes: $(foreach lanes,1 2 3,$(BENCH_DIR)/lanes$(lanes)/sources.f)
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
