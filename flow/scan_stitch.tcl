source flow/settings.tcl
open_stage $::env(FLOW_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

source flow/scan.tcl

# Serpentine order: bands of band_width across y, walked east and west in turn. A link that crosses a
# macro column then runs on Metal5 over the macros; a north-south one could only take the die margin.
proc serpentine {insts band_width} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set band [expr {int($y / [db_units $band_width])}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# The chain's last flop must not capture from the other clock: the last one that doesn't moves to the end
proc safe_end {flops} {
  for {set i [expr {[llength $flops] - 1}]} {$i >= 0} {incr i -1} {
    if {![crossing_end [lindex $flops $i]]} { return [concat [lreplace $flops $i $i] [list [lindex $flops $i]]] }
  }
  error "every flop of a chain captures from the other clock"
}

# Scan flops by clock domain
set scan_masters [lmap {plain scan} $scan_twins { set scan }]
set flops {clk {} hclk {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  dict lappend flops [clock_port [$inst findITerm CLK]] $inst
}
set clk_flops [dict get $flops clk]
set hclk_flops [serpentine [dict get $flops hclk] 200.0]
set total [expr {[llength $clk_flops] + [llength $hclk_flops]}]
puts "scan flops: [llength $clk_flops] on clk, [llength $hclk_flops] on hclk"

# Chain lengths balanced within one flop. The clk flops are cut into strips across y; the hclk chain
# takes the northmost strip, nearest the AHB slave, and then the hclk flops behind the lockup latch.
set order [list $hclk_chain]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain != $hclk_chain} { lappend order $chain }
}
set by_y [lmap entry [lsort -integer -decreasing -index 0 [lmap inst $clk_flops { list [lindex [location $inst] 1] $inst }]] { lindex $entry 1 }]
set start 0
set chains {}
foreach chain $order {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  if {$chain == $hclk_chain} { set length [expr {$length - [llength $hclk_flops]}] }
  set strip [lrange $by_y $start [expr {$start + $length - 1}]]
  incr start $length
  set height [db_microns [expr {[lindex [location [lindex $strip 0]] 1] - [lindex [location [lindex $strip end]] 1]}]]
  set strip [serpentine $strip [expr {max(20.0, $height / 4)}]]
  if {$chain == $hclk_chain} {
    dict set chains $chain [list $strip [safe_end $hclk_flops]]
  } else {
    dict set chains $chain [list [safe_end $strip]]
  }
}

# Stitching: scan_in to the first SCD, each Q to the next SCD, the last Q to scan_out.
# The scan_out ports lose the tie cells that held them low.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc stitch {flops net} {
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst Q]
  }
  return $net
}

proc place_at {cell other} {
  $cell setLocation {*}[location $other]
  $cell setPlacementStatus PLACED
}

# Lockup latch: open while clk is low, so the hclk flops take the last clk flop's bit half a cycle late
proc lockup_latch {net last} {
  set latch [odb::dbInst_create $::block [$::db findMaster $::lockup_master] scan_lockup_latch]
  set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tiehi] scan_lockup_tie]
  set reset_net [odb::dbNet_create $::block scan_lockup_reset_n]
  [$latch findITerm D] connect $net
  [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
  [$tie findITerm L_HI] connect $reset_net
  [$latch findITerm RESET_B] connect $reset_net
  place_at $latch $last
  place_at $tie $last
  output_net $latch Q
}

proc drive_port {name net} {
  set term [$::block findBTerm $name]
  set old [$term getNet]
  if {$old ne "NULL"} {
    $term disconnect
    foreach iterm [$old getITerms] {
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
  }
  $term connect $net
}

set chain_file [open $::env(FLOW_BUILD)/chains.txt w]
dict for {chain parts} $chains {
  set term [$block findBTerm "scan_in\[$chain\]"]
  if {[$term getNet] eq "NULL"} { $term connect [odb::dbNet_create $block "scan_in\[$chain\]"] }
  set net [stitch [lindex $parts 0] [$term getNet]]
  if {[llength $parts] == 2} {
    set net [lockup_latch $net [lindex $parts 0 end]]
    set net [stitch [lindex $parts 1] $net]
  }
  drive_port "scan_out\[$chain\]" $net
  set flops [concat {*}$parts]
  puts $chain_file [concat $chain [llength $flops] [lmap inst $flops { $inst getName }]]
}
close $chain_file
puts "chains: [join [lmap {chain parts} $chains { llength [concat {*}$parts] }] { }]"

# scan_en buffer tree: the scan enables in groups of scan_fanout by place, a buffer at each group's centre,
# level by level, under one root buffer at the port
proc buffer_for {name group} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $::scan_buffer] $name]
  set net [odb::dbNet_create $::block ${name}_out]
  [$buffer findITerm X] connect $net
  set xs [lmap iterm $group { lindex [location [$iterm getInst]] 0 }]
  set ys [lmap iterm $group { lindex [location [$iterm getInst]] 1 }]
  $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $buffer setPlacementStatus PLACED
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer findITerm A
}

set all_flops {}
dict for {chain parts} $chains { lappend all_flops {*}[concat {*}$parts] }
set sinks [lmap inst [serpentine $all_flops 60.0] { $inst findITerm SCE }]
set level 0
while {[llength $sinks] > $scan_fanout} {
  set drivers {}
  for {set first 0} {$first < [llength $sinks]} {incr first $scan_fanout} {
    lappend drivers [buffer_for scan_en_tree_${level}_[llength $drivers] [lrange $sinks $first [expr {$first + $scan_fanout - 1}]]]
  }
  set sinks $drivers
  incr level
}
set root [buffer_for scan_en_tree_root $sinks]
$root connect [$block findNet scan_en]
global_connect

# The frozen netlist: both outlines are placed from it
write_verilog $::env(FLOW_BUILD)/frozen.v
save_stage scan_stitch
