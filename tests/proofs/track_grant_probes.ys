# Ports of the invariant checker tied to the units' registers, after flatten and memory_map
connect -set u_induction.manager_phase u_slot_manager.phase
connect -set u_induction.manager_countdown u_slot_manager.countdown
connect -set u_induction.manager_next_position u_slot_manager.next_position
connect -set u_induction.manager_next_group u_slot_manager.next_group
connect -set u_induction.manager_next_ends u_slot_manager.next_ends
connect -set u_induction.manager_pass_active u_slot_manager.pass_active
connect -set u_induction.manager_slot_state[2:0] u_slot_manager.slot_state[0]
connect -set u_induction.manager_slot_state[5:3] u_slot_manager.slot_state[1]
connect -set u_induction.manager_slot_state[8:6] u_slot_manager.slot_state[2]
connect -set u_induction.manager_slot_length[10:0] u_slot_manager.slot_length[0]
connect -set u_induction.manager_slot_length[21:11] u_slot_manager.slot_length[1]
connect -set u_induction.manager_slot_length[32:22] u_slot_manager.slot_length[2]
connect -set u_induction.manager_slot_segments[7:0] u_slot_manager.slot_segments[0]
connect -set u_induction.manager_slot_segments[15:8] u_slot_manager.slot_segments[1]
connect -set u_induction.manager_slot_segments[23:16] u_slot_manager.slot_segments[2]
connect -set u_induction.feeder_track_on u_feeder.track_on
connect -set u_induction.feeder_fetch_rd u_feeder.fetch_rd
connect -set u_induction.feeder_fetch_valid_1 u_feeder.fetch_valid_1
connect -set u_induction.feeder_fetch_valid_2 u_feeder.fetch_valid_2
connect -set u_induction.feeder_fetch_next u_feeder.fetch_next
connect -set u_induction.feeder_landed u_feeder.landed
connect -set u_induction.feeder_formed u_feeder.formed
connect -set u_induction.feeder_segment_p u_feeder.segment_p
connect -set u_induction.feeder_position_p u_feeder.position_p[10:0]
connect -set u_induction.feeder_valid_p u_feeder.valid_p
connect -set u_induction.feeder_valid_a u_feeder.valid_a
connect -set u_induction.feeder_valid_b u_feeder.valid_b
connect -set u_induction.feeder_valid_c u_feeder.valid_c
connect -set u_induction.feeder_cancel_p u_feeder.cancel_p
connect -set u_induction.feeder_cancel_a u_feeder.cancel_a
connect -set u_induction.feeder_cancel_b u_feeder.cancel_b
connect -set u_induction.feeder_cancel_c u_feeder.cancel_c
connect -set u_induction.feeder_est_valid u_feeder.est_valid
connect -set u_induction.estimator_busy u_estimator.busy
connect -set u_induction.estimator_fitting u_estimator.fitting
connect -set u_induction.estimator_fit_step u_estimator.fit_step
connect -set u_induction.estimator_position u_estimator.position
connect -set u_induction.estimator_next_boundary u_estimator.next_boundary
connect -set u_induction.estimator_next_straddle u_estimator.next_straddle
connect -set u_induction.estimator_read_slot u_estimator.read_slot
connect -set u_induction.estimator_pending u_estimator.pending
connect -set u_induction.estimator_operand_valid u_estimator.operand_valid
connect -set u_induction.estimator_product_valid u_estimator.product_valid
connect -set u_induction.estimator_round_valid u_estimator.round_valid
connect -set u_induction.estimator_head_valid[0] u_estimator.g_user[0].u_user.head_valid
connect -set u_induction.estimator_head_valid[1] u_estimator.g_user[1].u_user.head_valid
connect -set u_induction.estimator_tail_valid[0] u_estimator.g_user[0].u_user.tail_valid
connect -set u_induction.estimator_tail_valid[1] u_estimator.g_user[1].u_user.tail_valid
connect -set u_induction.manager_older[2:0] u_slot_manager.older[0]
connect -set u_induction.manager_older[5:3] u_slot_manager.older[1]
connect -set u_induction.manager_older[8:6] u_slot_manager.older[2]
