source flow/settings.tcl
open_stage $::env(FLOW_INPUT) {slow fast}
pad_crowds
set block [ord::get_db_block]

# The grouped tie cells stay as the tie stage built them. The scan_en tree of the scan stage is already
# rebuilt by repair at placement, so its pattern matches nothing from here on.
foreach inst [$block getInsts] {
  if {[string match scan_en_tree_* [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# SRAM clock pins lead the registers. The tree builds a pin's latency as skew against the clock's.
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
set_clock_latency [expr {-$sram_clock_lead}] $sram_clocks
puts "sram clock pins: [llength $sram_clocks], lead $sram_clock_lead ns"

clock_tree_synthesis -sink_clustering_size $clock_fanout -buf_list $clock_buffers -root_buf $clock_root_buffer \
  $::env(LAYOUT_SKEW_OPTION) $clock_max_skew $::env(LAYOUT_LATENCY_OPTION)
report_cts -out_file $::env(FLOW_BUILD)/cts.rpt

# Leaves of the capture banks into their channel fences first, where they will stay, then the branches
# evened out on the placed wires by skew alone. Built outside the fences and moved in later, those leaves
# put the banks up to 0.2 ns ahead of the other registers.
join_fences
detailed_placement
$::env(LAYOUT_TREE_REPAIR) $::env(LAYOUT_SKEW_OPTION) $clock_max_skew -judge_by skew -rounds 4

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

# SRAM clock pins left over 0.1 ns ahead of the lead that they were built for get a buffer of their own.
# Evening the tree by skew moved the registers later, and a leaf that drives one macro alone stayed early, so
# those macros led by up to 0.79 ns.
set trim_limit [expr {$sram_clock_lead + 0.1}]
foreach pass {1 2} {
  set early_pins [lmap pin $sram_clocks { expr {$mean - [clock_arrival $pin] > $trim_limit ? $pin : [continue]} }]
  if {![llength $early_pins]} break
  foreach pin $early_pins {
    lassign [[$block findITerm [get_full_name $pin]] getAvgXY] found x y
    insert_buffer -buffer_cell $clock_trim_buffer -load_pins $pin -location [list [db_microns $x] [db_microns $y]] \
      -buffer_name sram_clock_trim -net_name sram_clock_trim_net
  }
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set leads [lmap pin $sram_clocks { expr {$mean - [clock_arrival $pin]} }]
  puts [format "sram clock trim %d: %d pins, lead now %.3f to %.3f ns" $pass [llength $early_pins] \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}
foreach inst [$block getInsts] {
  if {[string match sram_clock_trim* [$inst getName]]} { $inst setDoNotTouch 1 }
}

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
