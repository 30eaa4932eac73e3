source flow/settings.tcl
set ::clock_tree_built 1
open_stage $::env(FLOW_INPUT) {slow fast}
pad_crowds
set build $::env(FLOW_BUILD)
set block [ord::get_db_block]

# Extraction at each corner as sign-off scales it. A path of revision B's run B met by 0.24 ns on the plain
# extraction and missed sign-off by 0.17 ns. SRAM inputs are held to the macros' 0.595 ns at the slow corner less
# a fifth (sram_input_slew), since sign-off's slow extraction gives their nets some 11 % more than this one; that
# missed by 0.04 ns at two pins. The repair times a net by its estimated wire, and a few write data nets that
# reach two channels missed the macros' limit by up to 0.5 ns on their routes.
source flow/corners.tcl
source flow/eco_rounds.tcl

# Extracted wires of the routed database at both corners
read_parasitics $build/route.spef
set missed [report_timing_state "routed, before the eco"]
report_checks -path_delay max -group_path_count 5 -format end > $build/eco_setup_before.rpt
report_checks -path_delay min -group_path_count 5 -format end > $build/eco_hold_before.rpt
report_check_types -max_slew -max_capacitance -violators > $build/eco_limits_before.rpt

# Guides for the incremental global route
remove_fillers
set report $build/eco_congestion.rpt
global_route -allow_congestion -congestion_report_file $report
puts "overflow [overflow_of $report]"

# The clock tree evened out again on its routes, which moved the gated branches up to 0.13 ns apart, then
# the repair rounds start from the extracted wires of that tree
$::env(LAYOUT_TREE_REPAIR) $::env(LAYOUT_SKEW_OPTION) $clock_max_skew -judge_by skew \
  -extract_args "-ext_model_file $platform/IHP_rcx_patterns.rules"
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/eco_tree.spef
read_parasitics $build/eco_tree.spef
file delete -force $build/eco_tree.spef
set missed [report_timing_state "clock tree evened out, extracted"]

# Rounds of repair on the extracted wires, until nothing misses. Unchanged cells are locked, so that only
# new and resized cells move in legalisation, and the wires of the nets that they touch are routed again.
set eco_rounds 4
for {set round 1} {$round <= $eco_rounds && $missed} {incr round} {
  set before [cell_states]
  global_route -start_incremental

  # A strong buffer at each SRAM pin that misses on the extracted wires, which the legaliser puts beside
  # the pin. This comes first, since repair_design times on estimated wires from then on.
  foreach pin [sram_slew_pins] {
    lassign [[$block findITerm $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $macro_pin_buffer -load_pins [get_pins $pin] \
      -location [list [db_microns $x] [db_microns $y]] -buffer_name macro_pin_buffer -net_name macro_pin_net
  }

  # A buffer behind each driver whose load misses its capacitance limit on the extracted wires, beside the
  # driver. repair_design times on estimated wires and passed revision B's soft_rd_en[2], which the
  # extraction put 0.01 pF over its flop's 0.30 pF in run D.
  foreach pin [cap_driver_pins] {
    lassign [[$block findITerm $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $macro_pin_buffer -net [get_nets -of_objects [get_pins $pin]] \
      -location [list [db_microns $x] [db_microns $y]] -buffer_name cap_buffer -net_name cap_net
  }
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  join_fences
  set repaired [cell_states]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getPlacementStatus] eq "NONE"} continue
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [dict get $repaired [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement

  set after [cell_states]
  set touched [changed_nets $before $after]
  set destroyed 0
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts [format "eco round %d: %d cells new or changed, %d nets touched, %d wires destroyed" \
    $round [expr {[dict size $after] - [llength $locked]}] [llength $touched] $destroyed]
  global_route -end_incremental -congestion_report_file $report
  puts "overflow after eco round $round [overflow_of $report]"

  detailed_route -output_drc $build/eco_drc.rpt -verbose 1
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $build/eco_round.spef
  read_parasitics $build/eco_round.spef
  set missed [report_timing_state "eco round $round, extracted"]
}
file delete -force $build/eco_round.spef

finish_routed $build

save_stage eco
report_final $build
