source flow/settings.tcl
open_stage $::env(FLOW_INPUT) {slow fast}
pad_crowds
set block [ord::get_db_block]

# The scan_en buffer tree and the grouped tie cells stay as the scan and tie stages built them
foreach inst [$block getInsts] {
  if {[string match scan_en_tree_* [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# SRAM clock pins lead the registers. The tree builds a pin's latency as skew against the clock's.
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
set_clock_latency [expr {-$sram_clock_lead}] $sram_clocks
puts "sram clock pins: [llength $sram_clocks], lead $sram_clock_lead ns"

clock_tree_synthesis -sink_clustering_size $clock_fanout $::env(LAYOUT_SKEW_OPTION) $clock_max_skew $::env(LAYOUT_LATENCY_OPTION)
report_cts -out_file $::env(FLOW_BUILD)/cts.rpt

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_timing_setup
estimate_parasitics -placement

# Lead of the SRAM clock pins over the registers' mean arrival, at the slow corner
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late
  expr {($early + $late) / 2}
}
set mean [mean_clock_arrival clk slow]
set leads [lmap pin $sram_clocks { expr {$mean - [clock_arrival $pin]} }]
puts [format "sram clock lead %.3f to %.3f ns over the registers' mean arrival of %.3f ns" \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $mean]

# Limits, then setup, then hold at both corners
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $tree_hold_margin
join_fences
detailed_placement
check_placement

estimate_parasitics -placement
report_cells
puts [format "wns %.3f ns, tns %.1f ns (setup, clock tree)" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts [format "wns %.3f ns, tns %.1f ns (hold, clock tree)" [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_checks -path_delay max -group_path_count 5 -format end > $::env(FLOW_BUILD)/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $::env(FLOW_BUILD)/cts_hold.rpt
save_stage cts
