# Bench runs of the estimator ECO on the patched copies of rtl/ and tb/ in $(BUILD)/eco, at one, two and three
# lanes, judged as tests/bench.mk judges the frozen runs

ECO_DIR        := $(BUILD)/eco
ECO_BENCH_DIR  := $(ECO_DIR)/bench
ECO_BENCH_FILE := $(ECO_DIR)/tb/kangri_mud_tb.sv
ECO_BENCH_RUNS := workload modulations lengths backpressure pilots offsets powers extrinsics resets slots \
                  regen_pressure registers

.PHONY: eco-lanes

# Sources of one lane count: the patched RTL with the top's default replaced. The copies only exist once the
# patches are applied, so the list is taken in the recipe.
$(ECO_BENCH_DIR)/lanes%/sources.f: $(ECO_DIR)/rtl/files.f tests/eco_bench.mk
	@mkdir -p $(@D)
	sed 's/^\(    parameter LANES = \)[0-9]/\1$*/' $(ECO_DIR)/rtl/kangri_mud.v > $(@D)/kangri_mud.v
	@ls $(ECO_DIR)/rtl/*.v | grep -v '/kangri_mud\.v$$' > $@
	@echo $(@D)/kangri_mud.v >> $@

# Every ECO run of one lane count. The offsets run also prints its error counts and FIGURE line, shown here.
define eco_bench_runs
	@status=0; for run in $(ECO_BENCH_RUNS); do \
	  log=$(ECO_BENCH_DIR)/lanes$(1)/$$run.log; \
	  if $(call run_bench,$(ECO_BENCH_DIR)/lanes$(1)/sources.f,$(SIM_MODELS) $(ECO_BENCH_FILE),kangri_mud_tb,+test=$$run +period_ns=8,$$log) \
	    && tail -n 1 $$log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then echo "pass  lanes $(1)  $$run"; \
	  else echo "FAIL  lanes $(1)  $$run: $$(grep -m1 -E 'BENCH FAIL|[Ee]rror' $$log || tail -n 1 $$log)"; status=1; fi; \
	  grep -E '^(FIGURE offset|offset errors)' $$log | sed 's/^/      /'; \
	done; exit $$status
endef

eco-lanes: $(foreach lanes,1 2 3,$(ECO_BENCH_DIR)/lanes$(lanes)/sources.f)
	$(call eco_bench_runs,1)
	$(call eco_bench_runs,2)
	$(call eco_bench_runs,3)
