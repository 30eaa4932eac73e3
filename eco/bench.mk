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

# User 1's track write never refused (mutant 108) on the patched RTL: the frozen proof's harness and invariants
# on the patched units, which also need the second sine table. ECO_PROOF_TASKS=user0 runs the task that must fail.
ECO_PROOF_DIR   := $(ECO_DIR)/proofs/track_grant_proof
ECO_PROOF_TASKS ?= lanes1 lanes2 lanes3
ECO_PROOF_UNITS := slot_manager feeder estimator estimator_user cordic divider reciprocal recip_table sine_table \
                   clock_gate

.PHONY: eco-proof-track-grant
eco-proof-track-grant: $(ECO_DIR)/rtl/files.f
	@rm -rf $(ECO_PROOF_DIR) && mkdir -p $(ECO_PROOF_DIR)
	for unit in $(ECO_PROOF_UNITS); do cp $(ECO_DIR)/rtl/kmud_$$unit.v $(ECO_PROOF_DIR)/$$unit.v || exit 1; done
	@for user in 0 1; do \
	  grep -qxF "    assign track_wr_grant[$$user] = ~(track_rd_en[$$user] & (track_rd_set == track_wr_set));" $(ECO_DIR)/rtl/kangri_mud.v \
	  && grep -qxF "    assign track_wr_grant[$$user] = ~(track_rd_en[$$user] & (track_rd_set == track_wr_set));" tests/proofs/track_grant.v \
	  || { echo "FAIL  eco proof track_grant: the grants in the patched top and in the proof differ"; exit 1; }; done
	cp tests/proofs/track_grant.v tests/proofs/track_grant_induction.v tests/proofs/track_grant_probes.ys \
	   tests/proofs/gate_enable.v tests/proofs/gate_enable_map.v $(ECO_PROOF_DIR)/
	sed -e 's/^read_verilog -formal recip_table.v /read_verilog -formal recip_table.v sine_table.v /' \
	    -e 's/^recip_table.v$$/recip_table.v\nsine_table.v/' tests/proofs/track_grant_proof.sby > $(ECO_PROOF_DIR)/track_grant_proof.sby
	@test $$(grep -c 'sine_table.v' $(ECO_PROOF_DIR)/track_grant_proof.sby) -eq 2 \
	  || { echo "FAIL  eco proof track_grant: the sine table was not added to the proof's files"; exit 1; }
	@start=$$(date +%s); cd $(ECO_PROOF_DIR) && sby -j 1 -f track_grant_proof.sby $(ECO_PROOF_TASKS) > sby.log 2>&1 \
	  && test $$(grep -c 'DONE (PASS, rc=0)' sby.log) -eq $(words $(ECO_PROOF_TASKS)) \
	  || { grep -E 'DONE|failed' sby.log | tail -n 5; echo "FAIL  eco proof track_grant"; exit 1; }; \
	  echo "pass  eco proof track_grant ($(ECO_PROOF_TASKS)), $$(( $$(date +%s) - start )) s"

# Span divider's countdown with its condition inverted (survivor 15) on the patched RTL: the estimator beside a
# divider made from the RTL's with that one condition inverted, which must change exactly that line. The
# quotients are proved equal wherever the fit multiplier reads them, at LANES 1, 2 and 3, and a cover at two lanes
# reaches such a read with the mutant's countdown held. ECO_SPAN_BODY names the statement under the inverted
# condition. The rule was seen to fail with ECO_SPAN_BODY='remainder <= rest;', which inverts the quotient's
# update instead, a mutant that changes the fit.
ECO_SPAN_DIR   := $(ECO_DIR)/proofs/span_countdown
ECO_SPAN_BODY  ?= remaining <= remaining - 5'd1;
ECO_SPAN_UNITS := estimator estimator_user cordic divider reciprocal recip_table sine_table clock_gate

.PHONY: eco-proof-span-countdown
eco-proof-span-countdown: $(ECO_DIR)/rtl/files.f
	@rm -rf $(ECO_SPAN_DIR) && mkdir -p $(ECO_SPAN_DIR)
	for unit in $(ECO_SPAN_UNITS); do cp $(ECO_DIR)/rtl/kmud_$$unit.v $(ECO_SPAN_DIR)/$$unit.v || exit 1; done
	sed -e 's/^module kmud_divider #(/module kmud_divider_mutant #(/' \
	    -e "/else if (remaining != 5'd0) begin/{N;/\n *$(ECO_SPAN_BODY)/s/(remaining != 5'd0)/(!(remaining != 5'd0))/}" \
	    $(ECO_DIR)/rtl/kmud_divider.v > $(ECO_SPAN_DIR)/divider_mutant.v
	@test $$(diff $(ECO_DIR)/rtl/kmud_divider.v $(ECO_SPAN_DIR)/divider_mutant.v | grep -c '^>') -eq 2 \
	  && grep -A1 -F "end else if (!(remaining != 5'd0)) begin" $(ECO_SPAN_DIR)/divider_mutant.v | tail -n 1 \
	     | grep -qxF "            $(ECO_SPAN_BODY)" \
	  || { echo "FAIL  eco proof span_countdown: the mutant divider was not made as expected"; exit 1; }
	cp $(ECO_DIR)/tb/cells/sg13g2_slgcp_1.v tests/proofs/span_countdown.v tests/proofs/span_countdown.sby $(ECO_SPAN_DIR)/
	@start=$$(date +%s); cd $(ECO_SPAN_DIR) && sby -j 1 -f span_countdown.sby > sby.log 2>&1 \
	  && test $$(grep -c 'DONE (PASS, rc=0)' sby.log) -eq 4 \
	  || { grep -E 'DONE|failed' sby.log | tail -n 5; echo "FAIL  eco proof span_countdown"; exit 1; }; \
	  echo "pass  eco proof span_countdown (LANES 1, 2 and 3, and the cover), $$(( $$(date +%s) - start )) s"
