# Proofs with SymbiYosys that four mutants of the RTL change no output (tests/proofs/). Each runs in its own
# folder on copies of the RTL, and sby exits 0 only when every property is proved.

PROOF_DIR := $(BUILD)/proofs

.PHONY: proofs proof-older-order proof-track-grant proof-span-countdown proof-link-ready

proofs: proof-older-order proof-track-grant proof-span-countdown proof-link-ready

# Age order written in every clock (mutant 93, 92 in the draws before the reset repair): the slot manager with its own asserts taken out and the proof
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

# The track grant harness's units copied into folder $(1), and the grant lines of the top and the harness held
# alike; $(2) names the check in its FAIL line
define track_grant_units
	for unit in slot_manager feeder estimator estimator_user cordic divider reciprocal recip_table sine_table clock_gate; do \
	  cp rtl/kmud_$$unit.v $(1)/$$unit.v || exit 1; done
	@for user in 0 1; do \
	  grep -qxF "    assign track_wr_grant[$$user] = ~(track_rd_en[$$user] & (track_rd_set == track_wr_set));" rtl/kangri_mud.v \
	  && grep -qxF "    assign track_wr_grant[$$user] = ~(track_rd_en[$$user] & (track_rd_set == track_wr_set));" tests/proofs/track_grant.v \
	  || { echo "FAIL  $(2): the grants in the top and in the proof differ"; exit 1; }; done
endef

# User 1's track write never refused (mutant 109, once 108), checked only to 120 clocks from a reset and so not a proof:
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

# User 1's track write never refused (mutant 109, once 108), proved by k-induction at LANES 1, 2 and 3: the harness of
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

# Span divider's countdown with its condition inverted (mutant 15): the estimator beside a divider made from the
# RTL's with that one condition inverted, which must change exactly that line. The quotients are proved equal
# wherever the fit multiplier reads them, at LANES 1, 2 and 3, and a cover at two lanes reaches such a read with
# the mutant's countdown held. SPAN_BODY names the statement under the inverted condition. The rule was seen to
# fail with SPAN_BODY='remainder <= rest;', which inverts the quotient's update instead, a mutant that changes
# the fit.
SPAN_DIR   := $(PROOF_DIR)/span_countdown
SPAN_BODY  ?= remaining <= remaining - 5'd1;
SPAN_UNITS := estimator estimator_user cordic divider reciprocal recip_table sine_table clock_gate

proof-span-countdown:
	@rm -rf $(SPAN_DIR) && mkdir -p $(SPAN_DIR)
	for unit in $(SPAN_UNITS); do cp rtl/kmud_$$unit.v $(SPAN_DIR)/$$unit.v || exit 1; done
	sed -e 's/^module kmud_divider #(/module kmud_divider_mutant #(/' \
	    -e "/else if (remaining != 5'd0) begin/{N;/\n *$(SPAN_BODY)/s/(remaining != 5'd0)/(!(remaining != 5'd0))/}" \
	    rtl/kmud_divider.v > $(SPAN_DIR)/divider_mutant.v
	@test $$(diff rtl/kmud_divider.v $(SPAN_DIR)/divider_mutant.v | grep -c '^>') -eq 2 \
	  && grep -A1 -F "end else if (!(remaining != 5'd0)) begin" $(SPAN_DIR)/divider_mutant.v | tail -n 1 \
	     | grep -qxF "            $(SPAN_BODY)" \
	  || { echo "FAIL  proof span_countdown: the mutant divider was not made as expected"; exit 1; }
	cp tb/cells/sg13g2_slgcp_1.v tests/proofs/span_countdown.v tests/proofs/span_countdown.sby $(SPAN_DIR)/
	@start=$$(date +%s); cd $(SPAN_DIR) && sby -j 1 -f span_countdown.sby > sby.log 2>&1 \
	  && test $$(grep -c 'DONE (PASS, rc=0)' sby.log) -eq 4 \
	  || { grep -E 'DONE|failed' sby.log | tail -n 5; echo "FAIL  proof span_countdown"; exit 1; }; \
	  echo "pass  proof span_countdown (LANES 1, 2 and 3, and the cover), $$(( $$(date +%s) - start )) s"

# Settled link reset's second flop without its reset (mutant 20): the register slave beside a copy in which the
# script ties that flop's reset pin off, with equal outputs whenever hresetn stays low for LINK_READY_EDGES hclk
# edges once it falls. Every other input is free. The rule was seen to fail with LINK_READY_EDGES=1.
LINK_READY_DIR   := $(PROOF_DIR)/link_ready
LINK_READY_EDGES ?= 4

proof-link-ready:
	@rm -rf $(LINK_READY_DIR) && mkdir -p $(LINK_READY_DIR)
	cp rtl/kmud_sync.v $(LINK_READY_DIR)/sync.v
	cp rtl/kmud_ahb_regs.v $(LINK_READY_DIR)/ahb_regs.v
	cp tests/proofs/link_ready.v $(LINK_READY_DIR)/
	sed -e 's/^chparam -set RESET_EDGES 4 link_ready$$/chparam -set RESET_EDGES $(LINK_READY_EDGES) link_ready/' \
	    tests/proofs/link_ready.sby > $(LINK_READY_DIR)/link_ready.sby
	@grep -qxF 'chparam -set RESET_EDGES $(LINK_READY_EDGES) link_ready' $(LINK_READY_DIR)/link_ready.sby \
	  || { echo "FAIL  proof link_ready: the edge count was not set"; exit 1; }
	@start=$$(date +%s); cd $(LINK_READY_DIR) && sby -f link_ready.sby > sby.log 2>&1 \
	  && grep -q 'DONE (PASS, rc=0)' sby.log \
	  || { grep -E 'DONE|failed' sby.log | tail -n 5; echo "FAIL  proof link_ready"; exit 1; }; \
	  echo "pass  proof link_ready ($(LINK_READY_EDGES) edges of hresetn), $$(( $$(date +%s) - start )) s"
