# Holds the placed design and the flow's settings to the floorplan and scan targets
source flow/settings.tcl
source flow/scan.tcl
read_db $::env(FLOW_BUILD)/place.odb
set block [ord::get_db_block]
set level $::env(FLOW_LEVEL)
set failures 0

# A miss that signoff/pending lists under layout.LEVEL.NAME stands as open
source flow/pending.tcl
set pending [read_pending]
proc verdict {name ok detail} {
  set key layout.$::level.$name
  if {$ok} {
    puts [format "%-4s %-14s %s" ok $name $detail]
  } elseif {[dict exists $::pending $key]} {
    puts [format "%-4s %-14s %s (pending: %s)" open $name $detail [dict get $::pending $key]]
  } else {
    puts [format "%-4s %-14s %s" FAIL $name $detail]
    incr ::failures
  }
}

proc area_of_master {master} { expr {[db_microns [$master getWidth]] * [db_microns [$master getHeight]]} }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [db_microns [$die dx]]
set die_height [db_microns [$die dy]]
set core_area [expr {[db_microns [$core dx]] * [db_microns [$core dy]]}]
lassign [read [open $::env(FLOW_REVB_BUILD)/outline.txt]] revb_width

# Utilization: the frozen netlist's cells and the macros over the core
set frozen_area 0.0
set macro_area 0.0
set text [read [open $::env(FLOW_FROZEN)]]
foreach {match master} [regexp -all -inline -line {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s} $text] {
  set area [area_of_master [[ord::get_db] findMaster $master]]
  if {[string match RM_* $master]} { set macro_area [expr {$macro_area + $area}] } else { set frozen_area [expr {$frozen_area + $area}] }
}
set placed_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { set placed_area [expr {$placed_area + [area_of_master [$inst getMaster]]}] }
}
set utilization [expr {100 * ($frozen_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($utilization - $::env(FLOW_UTILIZATION)) <= 0.5}] \
  [format "%.2f %% of the frozen netlist (target %s %%), %.2f %% as placed" $utilization $::env(FLOW_UTILIZATION) \
    [expr {100 * ($placed_area + $macro_area) / $core_area}]]
if {$level eq "kangri_mud"} {
  set aspect [expr {$die_width / $die_height}]
  verdict aspect [expr {$aspect >= 1.19 && $aspect <= 1.21}] [format "die %.2f x %.2f um, %.3f:1" $die_width $die_height $aspect]
}

# Macros: 18, by name, at R0 or MX, with no cell in their keep-out
set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
set named [lmap inst $macros { expr {[regexp {^u_(sample_mem_[0-5]|soft_mem_[0-7]|track_mem_[0-3])\.u_macro$} [$inst getName]] ? $inst : [continue]} }]
verdict macros [expr {[llength $macros] == 18 && [llength $named] == 18}] "[llength $named] of [llength $macros] named as planned"
set turned [lmap inst $macros { expr {[$inst getOrient] in {R0 MX} ? [continue] : [$inst getName]} }]
verdict orientation [expr {![llength $turned]}] "[expr {18 - [llength $turned]}] at R0 or MX [lrange $turned 0 3]"
set keepout [db_units [expr {$macro_keepout - 0.01}]]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $keepout && [$cell xMin] < [$box xMax] + $keepout &&
        [$cell yMax] > [$box yMin] - $keepout && [$cell yMin] < [$box yMax] + $keepout} { incr intruders }
  }
}
verdict keep-outs [expr {$intruders == 0}] "$intruders cells within $macro_keepout um of a macro"

# Pins: side and layer by interface; north and south 100 um inside revision B's east edge; LLR north of ext
set misplaced {}
set llr_low $die_height
set ext_high 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  set box [[lindex [$term getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set x [db_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [db_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch -glob $name {
    smp_*          { set ok [expr {$x < 1 && $layer eq "Metal3"}] }
    llr_* - ext_*  { set ok [expr {$x > $die_width - 1 && $layer eq "Metal3"}] }
    ahb_* - rpt_*  { set ok [expr {$y > $die_height - 1 && $layer eq "Metal4" && $x <= $revb_width - 100}] }
    default        { set ok [expr {$y < 1 && $layer eq "Metal4" && $x <= $revb_width - 100}] }
  }
  if {!$ok} { lappend misplaced $name }
  if {[string match llr_* $name]} { set llr_low [expr {min($llr_low, $y)}] }
  if {[string match ext_* $name]} { set ext_high [expr {max($ext_high, $y)}] }
}
verdict pin-sides [expr {![llength $misplaced] && $llr_low > $ext_high}] \
  "[llength $misplaced] misplaced [lrange $misplaced 0 3], llr pins from [format %.1f $llr_low] um, ext pins up to [format %.1f $ext_high] um"
if {$level eq "kangri_mud_revb"} {
  set moved {}
  foreach line [split [string trim [read [open $::env(FLOW_BASE_BUILD)/pins.txt]]] "\n"] {
    lassign $line name layer x y
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set new_x [db_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set new_y [db_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {abs($new_y - $y) > 0.005 || (![string match {llr_*} $name] && ![string match {ext_*} $name] && abs($new_x - $x) > 0.005)} {
      lappend moved $name
    }
  }
  verdict pins-kept [expr {![llength $moved]}] "[llength $moved] pins off the base's places [lrange $moved 0 3]"
}

# Scan: 12 chains from scan_in to scan_out, balanced within one flop, none ending on a crossing;
# the hclk flops close the last chain behind the lockup latch
source flow/chains.tcl

# The scan_out port on a net, also behind buffers
proc port_behind {net depth} {
  foreach term [$net getBTerms] { if {[string match scan_out* [$term getName]]} { return [$term getName] } }
  if {$depth > 40} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|inv)} [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [set port [port_behind [$output getNet] [expr {$depth + 1}]]] ne ""} { return $port }
      }
    }
  }
  return ""
}

set lengths {}
set chain_faults {}
for {set chain 0} {$chain < 12} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set latches 0
  set domains {}
  while {$net ne "NULL" && [port_behind $net 0] eq ""} {
    set next [next_link $net 0]
    if {$next eq "NULL"} { set net NULL; break }
    set inst [$next getInst]
    if {[[$inst getMaster] getName] eq $lockup_master} {
      incr latches
      lappend domains latch
    } else {
      lappend flops $inst
      lappend domains [clock_port [$inst findITerm CLK]]
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {$net eq "NULL"} { lappend chain_faults "chain $chain is broken"; continue }
  set end [port_behind $net 0]
  if {$end ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at $end" }
  if {[crossing_end [lindex $flops end]]} { lappend chain_faults "chain $chain ends on a crossing" }
  set pattern [expr {$chain == 11 ? {^(clk )+latch( hclk)+$} : {^clk( clk)*$}}]
  if {![regexp $pattern [join $domains " "]]} {
    lappend chain_faults "chain $chain order of domains"
  }
  lappend lengths [llength $flops]
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
verdict chains [expr {[llength $lengths] == 12 && $spread <= 1 && ![llength $chain_faults] && $scan_chains == 12}] \
  "[llength $lengths] chains of $lengths; [lrange $chain_faults 0 2]"

# Routing layers: signals from Metal1 to Metal5, supplies up to TopMetal1
set tech [ord::get_db_tech]
set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] { if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 } }
  }
}
verdict layers [expr {$low in {Metal1 Metal2} && $high eq "Metal5" && $signal_layers in {Metal1-Metal5 Metal2-Metal5} && !$top_metal2}] \
  "signals $low to $high (settings $signal_layers), $top_metal2 supply shapes on TopMetal2"

# Density by region: standard cell area over the free area of each region of the floorplan
proc macro_box {pattern} {
  set boxes [lmap inst [$::block getInsts] { expr {[regexp $pattern [$inst getName]] ? [$inst getBBox] : [continue]} }]
  list [tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]] [tcl::mathfunc::min {*}[lmap b $boxes {$b yMin}]] \
       [tcl::mathfunc::max {*}[lmap b $boxes {$b xMax}]] [tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]]
}
lassign [macro_box {^u_sample_mem_\d\.u_macro$}] wx0 wy0 wx1 wy1
lassign [macro_box {^u_(soft|track)_mem_\d\.u_macro$}] ex0 ey0 ex1 ey1
set cx0 [$core xMin]; set cy0 [$core yMin]; set cx1 [$core xMax]; set cy1 [$core yMax]
set regions [list \
  "west column"        [list $wx0 $wy0 $wx1 $wy1] \
  "above west column"  [list $cx0 $wy1 $wx1 $cy1] \
  "below west column"  [list $cx0 $cy0 $wx1 $wy0] \
  centre               [list $wx1 $cy0 $ex0 $cy1] \
  "east column"        [list $ex0 $cy0 $ex1 $cy1] \
  "east strip"         [list $ex1 $cy0 $cx1 $cy1]]
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {max(0.0, double(min($ax1, $bx1) - max($ax0, $bx0))) * max(0.0, double(min($ay1, $by1) - max($ay0, $by0)))}
}
set report [open $::env(FLOW_BUILD)/region_density.rpt w]
set crowded {}
foreach {name box} $regions {
  set free [overlap $box $box]
  set used 0.0
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    set cell_box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    if {[[$inst getMaster] isBlock]} {
      set free [expr {$free - [overlap $box $cell_box]}]
    } else {
      set used [expr {$used + [overlap $box $cell_box]}]
    }
  }
  set density [expr {$free > 0 ? 100 * $used / $free : 0}]
  set line [format "%-18s %8.3f mm2 free  %6.1f %%" $name [expr {[db_microns [db_microns $free]] / 1e6}] $density]
  puts $report $line
  puts "     $line"
  if {$density > 65.0} { lappend crowded $name }
}
close $report
verdict density [expr {![llength $crowded]}] "regions over 65 %: [expr {[llength $crowded] ? $crowded : {none}}]"

if {$failures} { error "$failures layout checks failed at $level" }
