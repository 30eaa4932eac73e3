source flow/settings.tcl
set ::clock_tree_built 1
open_stage $::env(FLOW_INPUT) {slow fast}
pad_crowds
set build $::env(FLOW_BUILD)
set block [ord::get_db_block]

# Each instance as its nets, master, place and fence, to find what the repair changed
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]} }]
    set group [expr {[$inst getGroup] eq "NULL" ? "-" : [[$inst getGroup] getName]}]
    dict set states [$inst getName] [list $nets [[$inst getMaster] getName] [$inst getLocation] $group]
  }
  return $states
}

# Nets of the instances that are new, gone, moved, resized or joined anew
proc changed_nets {before after} {
  set nets {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} { lappend nets {*}[lindex $state 0] }
    if {[dict exists $before $name] && [dict get $before $name] ne $state} { lappend nets {*}[lindex [dict get $before $name] 0] }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} { lappend nets {*}[lindex $state 0] }
  }
  lsearch -all -inline -not -exact [lsort -unique $nets] -
}

proc report_limits {} {
  set text ""
  sta::with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set slew [regexp -all -line {VIOLATED} [lindex [regexp -inline {max slew.*?(?=max cap|$)} $text] 0]]
  set cap [regexp -all -line {VIOLATED} [lindex [regexp -inline {max cap.*$} $text] 0]]
  return [list $slew $cap]
}

# SRAM inputs whose slew is over sram_input_slew. The repair times a net by its estimated wire, and a few
# write data nets that reach two channels missed the macros' limit by up to 0.5 ns on their routes.
proc sram_slew_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
    if {[get_property $pin slew_max] > $::sram_input_slew} { lappend pins [get_full_name $pin] }
  }
  return $pins
}

proc report_timing_state {label} {
  lassign [report_limits] slew cap
  puts [format "wns %.3f ns, tns %.1f ns (setup, %s)" [sta::worst_slack -max] [sta::total_negative_slack -max] $label]
  puts [format "wns %.3f ns, tns %.1f ns (hold, %s)" [sta::worst_slack -min] [sta::total_negative_slack -min] $label]
  set sram_pins [llength [sram_slew_pins]]
  puts "limits $slew slew and $cap capacitance violations ($label)"
  puts "sram inputs over $::sram_input_slew ns: $sram_pins ($label)"
  expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0 || $slew || $cap || $sram_pins}
}

# Extraction at each corner as sign-off scales it. A path of revision B's run B met by 0.24 ns on the plain
# extraction and missed sign-off by 0.17 ns.
source flow/corners.tcl
proc read_parasitics {spef} {
  foreach corner [dict keys $::corner_capacitance] {
    set scaled [file rootname $spef]_$corner.spef
    write_corner_spef $spef $corner $scaled
    read_spef -corner $corner $scaled
    file delete $scaled
  }
}

# SRAM inputs are held to the macros' 0.595 ns at the slow corner less a fifth, since sign-off's slow
# extraction gives their nets some 11 % more than this one. That missed by 0.04 ns at two pins.
set sram_input_slew 0.48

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
set macro_pin_buffer sg13g2_buf_4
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

set violations 0
if {[file exists $build/eco_drc.rpt]} {
  set violations [regexp -all -line {^violation type:} [read [open $build/eco_drc.rpt]]]
}
puts "router drc $violations violations"

# Fill cells alone, as at routing
filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $build/eco_antennas.rpt

# Database before extraction, which drops the router's patches
save_stage eco

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/final.spef
read_parasitics $build/final.spef
report_cells
report_timing_state "eco, extracted"
report_checks -path_delay max -group_path_count 5 -format end > $build/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $build/eco_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build/eco_limits.rpt
