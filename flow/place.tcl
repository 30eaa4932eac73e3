source flow/settings.tcl
open_stage $::env(FLOW_INPUT)
pad_crowds

# Tie cells keep their groups, which repair would split into one tie for each pin
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}

# Timing-driven placement from the first one, with the chains in place. Registers are not spread along
# late paths: that moved the capture banks up to 330 um from their macro pins, onto the 7 ns read path.
global_placement -timing_driven -skip_register_spreading -skip_initial_place -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement

# Setup, then hold, at the slow corner with the derates and uncertainties of the constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
puts [format "wns %.3f ns, tns %.1f ns (setup, slow corner)" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts [format "wns %.3f ns (hold, ideal clocks)" [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -format end > $::env(FLOW_BUILD)/place_setup.rpt
report_checks -path_delay max -fields {slew cap fanout} > $::env(FLOW_BUILD)/place_worst.rpt

# Every supply pin on the grid
foreach net {VDD VSS} { check_power_grid -net $net }
save_stage place
