# Procedures of the repair on a routed database, for the timing ECO of the frozen flow (eco.tcl) and the
# functional ECO (function_eco.tcl). eco.tcl keeps its own round loop, whose log counts every unlocked cell;
# repair_rounds counts only new and changed ones and records the rerouted nets.

# Each instance as its nets, master, place and fence, to find what a step changed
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

# SRAM inputs are held to the macros' 0.595 ns at the slow corner less a fifth, as in the frozen ECO
set sram_input_slew 0.48
set macro_pin_buffer sg13g2_buf_4

# Drivers whose load misses their capacitance limit on the extracted wires
proc cap_driver_pins {} {
  set text ""
  sta::with_output_to_variable text { report_check_types -max_capacitance -violators }
  lmap {line pin} [regexp -all -inline -line {^(\S+)[ \t].*VIOLATED} $text] { set pin }
}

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

# Extraction at each corner as sign-off scales it
proc read_parasitics {spef} {
  foreach corner [dict keys $::corner_capacitance] {
    set scaled [file rootname $spef]_$corner.spef
    write_corner_spef $spef $corner $scaled
    read_spef -corner $corner $scaled
    file delete $scaled
  }
}

proc extract_and_read {spef} {
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
  write_spef $spef
  read_parasitics $spef
}

# Wires of the named nets taken off, so that the incremental global route routes them again; every such net
# counts as rerouted
set rerouted [dict create]
proc destroy_wires {names} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set ::rerouted $name 1
    if {[$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  return $destroyed
}

# Markers of the last global route that overflowed. A global route on a routed database routes only the
# nets without wires and stores markers only where they overflow, so an unchanged set means none did.
proc marker_ids {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category eq "NULL"} { return {} }
  lsort -integer [lmap marker [$category getAllMarkers] { $marker getId }]
}

proc report_own_overflow {label report old_markers} {
  if {[marker_ids] eq $old_markers} {
    puts "eco: global routes of $label overflow nowhere (no congestion marker stored)"
  } else {
    puts "eco: global routes of $label overflow: [overflow_of $report]"
  }
}

# Only new and changed cells move in legalisation: every other placed cell is locked around it
proc legalize_changed {before} {
  set block [ord::get_db_block]
  set now [cell_states]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getPlacementStatus] eq "NONE"} continue
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [dict get $now [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
}

# Rounds of repair on the extracted wires, until nothing misses
proc repair_rounds {rounds missed report build} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds && $missed} {incr round} {
    set before [cell_states]
    global_route -start_incremental

    # A strong buffer at each SRAM pin that misses on the extracted wires, before repair times on estimates
    foreach pin [sram_slew_pins] {
      lassign [[$block findITerm $pin] getAvgXY] found x y
      insert_buffer -buffer_cell $::macro_pin_buffer -load_pins [get_pins $pin] \
        -location [list [db_microns $x] [db_microns $y]] -buffer_name macro_pin_buffer -net_name macro_pin_net
    }
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
    repair_timing -setup -setup_margin $::setup_margin
    repair_timing -hold -hold_margin $::hold_margin
    join_fences
    legalize_changed $before

    set after [cell_states]
    set touched [changed_nets $before $after]
    set destroyed [destroy_wires $touched]
    puts [format "eco round %d: %d cells new or changed, %d nets touched, %d wires destroyed" \
      $round [llength [changed_cells $before $after]] [llength $touched] $destroyed]
    set old_markers [marker_ids]
    global_route -end_incremental -congestion_report_file $report
    report_own_overflow "eco round $round" $report $old_markers
    puts "overflow after eco round $round [overflow_of $report]"

    detailed_route -output_drc $build/eco_drc.rpt -verbose 1
    extract_and_read $build/eco_round.spef
    set missed [report_timing_state "eco round $round, extracted"]
  }
  file delete -force $build/eco_round.spef
}

proc changed_cells {before after} {
  set names {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} { lappend names $name }
  }
  return $names
}

# Router markers counted, then fill cells alone, as at routing
proc finish_routed {build} {
  set violations 0
  if {[file exists $build/eco_drc.rpt]} {
    set violations [regexp -all -line {^violation type:} [read [open $build/eco_drc.rpt]]]
  }
  puts "router drc $violations violations"
  filler_placement $::fill_cells
  global_connect
  check_placement
  check_antennas -report_file $build/eco_antennas.rpt
}

# Final extraction and reports, after the database is saved, since extraction drops the router's patches
proc report_final {build} {
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
  write_spef $build/final.spef
  read_parasitics $build/final.spef
  report_cells
  report_timing_state "eco, extracted"
  report_checks -path_delay max -group_path_count 5 -format end > $build/eco_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format end > $build/eco_hold.rpt
  report_check_types -max_slew -max_capacitance -violators > $build/eco_limits.rpt
}
