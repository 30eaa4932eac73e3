source flow/settings.tcl
set ::clock_tree_built 1
open_stage $::env(FLOW_INPUT) {slow fast}
pad_crowds

# Overflow is kept, so that the congestion map and the database can be read
set report $::env(FLOW_BUILD)/global_route_congestion.rpt
global_route -allow_congestion -congestion_report_file $report
puts "overflow [overflow_of $report]"

estimate_parasitics -global_routing

# Repair on the routes' parasitics; the nets that it changes are routed again
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $tree_hold_margin
join_fences
detailed_placement
global_route -end_incremental -congestion_report_file $report
puts "overflow after repair [overflow_of $report]"

estimate_parasitics -global_routing
report_cells
puts [format "wns %.3f ns, tns %.1f ns (setup, global routes)" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts [format "wns %.3f ns, tns %.1f ns (hold, global routes)" [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_checks -path_delay max -group_path_count 5 -format end > $::env(FLOW_BUILD)/global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $::env(FLOW_BUILD)/global_route_hold.rpt
save_stage global_route
