# Proofs with SymbiYosys that three mutants of the RTL change no output (tests/proofs/). Each runs in its own
# folder on copies of the RTL, and sby exits 0 only when every property is proved.

PROOF_DIR := $(BUILD)/proofs

.PHONY: proofs proof-older-order proof-cordic-reset proof-track-grant

proofs: proof-older-order proof-cordic-reset proof-track-grant

# Age order written in every clock (mutant 92): the slot manager with its own asserts taken out and the proof
# appended, fed by the intake
proof-older-order:
	@rm -rf $(PROOF_DIR)/older_order && mkdir -p $(PROOF_DIR)/older_order
	sed -e '/^ *assert *(.*) *; *$$/d' -e '/^endmodule/,$$d' rtl/kmud_slot_manager.v > $(PROOF_DIR)/older_order/slot_manager.v
	cat tests/proofs/older_order.v >> $(PROOF_DIR)/older_order/slot_manager.v
	cp rtl/kmud_intake.v $(PROOF_DIR)/older_order/intake.v
	cp rtl/kmud_sync.v $(PROOF_DIR)/older_order/sync.v
	cp tests/proofs/older_order_top.v tests/proofs/older_order.sby $(PROOF_DIR)/older_order/
	@start=$$(date +%s); cd $(PROOF_DIR)/older_order && sby -f older_order.sby > sby.log 2>&1 \
	  || { tail -n 5 sby.log; echo "FAIL  proof older_order"; exit 1; }; \
	  echo "pass  proof older_order, $$(( $$(date +%s) - start )) s"

# CORDIC phase without its reset (mutant 101): the estimator beside a CORDIC made from the RTL's with the
# phase's reset taken out, which must change exactly the two lines of that process. cordic_reset loads the
# mutant's shift, x, y and angle from the RTL copy's next values where all their registers are equal, and
# cordic_step, run first, proves that those next values are then equal.
proof-cordic-reset:
	@rm -rf $(PROOF_DIR)/cordic_reset $(PROOF_DIR)/cordic_step
	mkdir -p $(PROOF_DIR)/cordic_reset $(PROOF_DIR)/cordic_step
	for unit in estimator estimator_user cordic divider reciprocal recip_table clock_gate; do \
	  cp rtl/kmud_$$unit.v $(PROOF_DIR)/cordic_reset/$$unit.v || exit 1; done
	sed -e 's/^module kmud_cordic (/module kmud_cordic_mutant (/' \
	    -e 's/always @(posedge clk or negedge reset_n) begin/always @(posedge clk) begin/' \
	    -e "s/if (!reset_n) begin/if (1'b0) begin/" rtl/kmud_cordic.v > $(PROOF_DIR)/cordic_reset/cordic_mutant.v
	@test $$(diff rtl/kmud_cordic.v $(PROOF_DIR)/cordic_reset/cordic_mutant.v | grep -c '^>') -eq 3 \
	  || { echo "FAIL  proof cordic_reset: the mutant CORDIC was not made as expected"; exit 1; }
	cp tb/cells/sg13g2_slgcp_1.v tests/proofs/cordic_alike.v tests/proofs/cordic_reset.v \
	   tests/proofs/cordic_reset.sby $(PROOF_DIR)/cordic_reset/
	cp $(PROOF_DIR)/cordic_reset/cordic.v $(PROOF_DIR)/cordic_reset/cordic_mutant.v tests/proofs/cordic_step.v \
	   tests/proofs/cordic_step.sby $(PROOF_DIR)/cordic_step/
	@start=$$(date +%s); cd $(PROOF_DIR)/cordic_step && sby -f cordic_step.sby > sby.log 2>&1 \
	  && grep -q 'DONE (PASS, rc=0)' sby.log \
	  || { grep -E 'DONE|failed' sby.log | tail -n 5; echo "FAIL  proof cordic_step"; exit 1; }; \
	  echo "pass  proof cordic_step, $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); cd $(PROOF_DIR)/cordic_reset && sby -j 1 -f cordic_reset.sby > sby.log 2>&1 \
	  && test $$(grep -c 'DONE (PASS, rc=0)' sby.log) -eq 3 \
	  || { grep -E 'DONE|failed' sby.log | tail -n 5; echo "FAIL  proof cordic_reset"; exit 1; }; \
	  echo "pass  proof cordic_reset (LANES 1, 2 and 3), $$(( $$(date +%s) - start )) s"

# The track grant harness's units copied into folder $(1), and the grant lines of the top and the harness held
# alike; $(2) names the check in its FAIL line
define track_grant_units
	for unit in slot_manager feeder estimator estimator_user cordic divider reciprocal recip_table clock_gate; do \
	  cp rtl/kmud_$$unit.v $(1)/$$unit.v || exit 1; done
	@for user in 0 1; do \
	  grep -qxF "    assign track_wr_grant[$$user] = ~(track_rd_en[$$user] & (track_rd_set == track_wr_set));" rtl/kangri_mud.v \
	  && grep -qxF "    assign track_wr_grant[$$user] = ~(track_rd_en[$$user] & (track_rd_set == track_wr_set));" tests/proofs/track_grant.v \
	  || { echo "FAIL  $(2): the grants in the top and in the proof differ"; exit 1; }; done
endef

# User 1's track write never refused (mutant 108), checked only to 120 clocks from a reset and so not a proof:
# the slot manager, feeder and estimator with the top's grants and every other input free. Not part of proofs,
# since each lane count takes about 20 minutes. The task cover of track_grant.sby found no trace in 38 minutes and
# is left out.
.PHONY: bound-track-grant
bound-track-grant:
	@rm -rf $(PROOF_DIR)/track_grant && mkdir -p $(PROOF_DIR)/track_grant
	$(call track_grant_units,$(PROOF_DIR)/track_grant,bound track_grant)
	cp tests/proofs/track_grant.v tests/proofs/gate_enable.v tests/proofs/gate_enable_map.v \
	   tests/proofs/track_grant.sby $(PROOF_DIR)/track_grant/
	@start=$$(date +%s); cd $(PROOF_DIR)/track_grant && sby -j 3 -f track_grant.sby lanes3 lanes2 lanes1 > sby.log 2>&1 \
	  || { grep -E 'DONE|failed' sby.log | tail -n 5; echo "FAIL  bound track_grant"; exit 1; }; \
	  echo "pass  bound track_grant (LANES 1, 2 and 3, 120 clocks from a reset), $$(( $$(date +%s) - start )) s"

# User 1's track write never refused (mutant 108), proved by k-induction at LANES 1, 2 and 3: the harness of
# bound-track-grant with the invariants of track_grant_induction.v, whose ports track_grant_probes.ys ties to the
# units' registers. The tasks run one after the other.
proof-track-grant:
	@rm -rf $(PROOF_DIR)/track_grant_proof && mkdir -p $(PROOF_DIR)/track_grant_proof
	$(call track_grant_units,$(PROOF_DIR)/track_grant_proof,proof track_grant)
	cp tests/proofs/track_grant.v tests/proofs/track_grant_induction.v tests/proofs/track_grant_probes.ys \
	   tests/proofs/gate_enable.v tests/proofs/gate_enable_map.v tests/proofs/track_grant_proof.sby $(PROOF_DIR)/track_grant_proof/
	@start=$$(date +%s); cd $(PROOF_DIR)/track_grant_proof && sby -j 1 -f track_grant_proof.sby lanes1 lanes2 lanes3 > sby.log 2>&1 \
	  && test $$(grep -c 'DONE (PASS, rc=0)' sby.log) -eq 3 \
	  || { grep -E 'DONE|failed' sby.log | tail -n 5; echo "FAIL  proof track_grant"; exit 1; }; \
	  echo "pass  proof track_grant (LANES 1, 2 and 3), $$(( $$(date +%s) - start )) s"
