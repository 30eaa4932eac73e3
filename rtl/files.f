rtl/kmud_ahb_regs.v
rtl/kmud_clock_gate.v
rtl/kmud_cordic.v
rtl/kmud_divider.v
rtl/kmud_estimator.v
rtl/kmud_estimator_user.v
rtl/kmud_feeder.v
rtl/kmud_intake.v
rtl/kmud_lane.v
rtl/kmud_lane_user.v
rtl/kmud_llr_out.v
rtl/kmud_recip_table.v
rtl/kmud_reciprocal.v
rtl/kmud_regen.v
rtl/kmud_report.v
rtl/kmud_reset_sync.v
rtl/kmud_sine_table.v
rtl/kmud_slot_manager.v
rtl/kmud_soft_mapper.v
rtl/kmud_sram_256x32.v
rtl/kmud_sram_512x64.v
rtl/kmud_sync.v
rtl/kmud_tanh_table.v
rtl/kangri_mud.v
