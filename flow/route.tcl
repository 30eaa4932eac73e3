source flow/settings.tcl
set ::clock_tree_built 1
open_stage $::env(FLOW_INPUT) {slow fast}
pad_crowds
set build $::env(FLOW_BUILD)

# Port nets are free again from here, since the router cures no antenna on a don't-touch net
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getNet] ne "NULL"} { [$bterm getNet] setDoNotTouch 0 }
}

# Guides from the global routes, then antenna diodes on them
set report $build/route_congestion.rpt
global_route -allow_congestion -congestion_report_file $report
puts "overflow [overflow_of $report]"
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement

# Fill cells alone: the kit's decap cells break rule M1.b
filler_placement $fill_cells
global_connect

detailed_route -output_drc $build/route_drc.rpt -verbose 1
set violations 0
if {[file exists $build/route_drc.rpt]} {
  set violations [regexp -all -line {^violation type:} [read [open $build/route_drc.rpt]]]
}
puts "router drc $violations violations"
check_antennas -report_file $build/route_antennas.rpt

# Database before extraction, which drops the router's patches
save_stage route

# Timing on extracted wires at both corners
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
report_cells
puts [format "wns %.3f ns, tns %.1f ns (setup, routed)" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts [format "wns %.3f ns, tns %.1f ns (hold, routed)" [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_checks -path_delay max -group_path_count 5 -format end > $build/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $build/route_hold.rpt
