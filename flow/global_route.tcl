source flow/settings.tcl
open_stage $::env(FLOW_INPUT)

# Overflow is kept, so that the congestion map and the database can be read
set report $::env(FLOW_BUILD)/global_route_congestion.rpt
global_route -allow_congestion -congestion_report_file $report

# Overflow from the report: gcell edges over capacity and the tracks they lack
set edges 0
set missing 0
if {[file exists $report]} {
  foreach {match usage} [regexp -all -inline {congestion:(\d+)} [read [open $report]]] {
    incr edges
    incr missing $usage
  }
}
puts "overflow $missing tracks on $edges gcell edges"

estimate_parasitics -global_routing
report_design_area
puts [format "wns %.3f ns, tns %.1f ns (setup, slow corner, global routes)" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts [format "wns %.3f ns (hold, ideal clocks)" [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -format end > $::env(FLOW_BUILD)/global_route_setup.rpt
save_stage global_route
