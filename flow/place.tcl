source flow/settings.tcl
open_stage $::env(FLOW_INPUT)

# Timing-driven placement from the first one, with the chains in place
global_placement -timing_driven -skip_initial_place -density $place_density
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
save_stage place

# Congestion estimate, not kept in the database
global_route -allow_congestion -congestion_report_file $::env(FLOW_BUILD)/place_congestion.rpt
