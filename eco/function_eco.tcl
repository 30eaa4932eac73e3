source flow/settings.tcl
set ::clock_tree_built 1
open_stage $::env(FLOW_INPUT) {slow fast}
# No crowd padding: the frozen ECO's last hold cells stand in it, since that stage padded the crowds before
# adding them, and the placement check would fail on them
set build $::env(FLOW_BUILD)
set block [ord::get_db_block]
set db [ord::get_db]
set started [clock seconds]
source flow/scan.tcl
source flow/chains.tcl
source flow/corners.tcl
source flow/eco_rounds.tcl
source $::env(FLOW_CONES)

# The new logic may be as deep as a carry chain between registers
interp recursionlimit {} 20000

proc elapsed {} { expr {[clock seconds] - $::started} }

# The frozen level on its own extraction
read_parasitics $::env(FLOW_SPEF)
report_timing_state "frozen level, extracted"
set frozen_states [cell_states]

remove_fillers
set report $build/eco_congestion.rpt
global_route -allow_congestion -congestion_report_file $report
puts "overflow of the frozen level: [overflow_of $report]"
set edit_states [cell_states]
global_route -start_incremental

# New cells and nets
set added {}
proc new_cell {master name} {
  if {[$::block findInst $name] ne "NULL"} { error "eco: $name is in the database already" }
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { error "eco: no master $master" }
  set inst [odb::dbInst_create $::block $cell $name]
  lappend ::added $inst
  return $inst
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "eco: net $name is in the database already" }
  odb::dbNet_create $::block $name
}

# Each tied pin gets a tie cell of its own, which is placed beside it
set ties 0
proc tie_pin {iterm value} {
  set tie [new_cell [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}] eco_tie_[incr ::ties]]
  set net [new_net eco_tie_${::ties}_out]
  foreach pin [$tie getITerms] { if {[$pin isOutputSignal]} { $pin connect $net } }
  $iterm connect $net
}

# Gates of the patched netlist by the net that each drives
set gate_of [dict create]
foreach gate $eco_gates {
  lassign $gate name master pins
  set cell [$db findMaster $master]
  foreach {pin net} $pins {
    if {[[$cell findMTerm $pin] getIoType] eq "OUTPUT"} { dict set gate_of $net $gate }
  }
}

# The input buffer of a port, where the port has one
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "eco: no port $name" }
  set loads [loads_of [$bterm getNet]]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [driven_net [[lindex $loads 0] getInst]]
  }
  return [$bterm getNet]
}

# A net of the patched netlist as a net of the database: a register's output, a port, or else a gate built
# anew with its inputs
set resolved [dict create]
proc database_net {name} {
  if {[dict exists $::resolved $name]} { return [dict get $::resolved $name] }
  set alias [expr {[dict exists $::eco_alias $name] ? [dict get $::eco_alias $name] : {}}]
  set net NULL
  switch -- [lindex $alias 0] {
    const {
      return $alias
    }
    pin - new {
      set inst [$::block findInst [lindex $alias 1]]
      if {$inst eq "NULL"} { error "eco: no instance [lindex $alias 1] for net $name" }
      set net [[$inst findITerm [lindex $alias 2]] getNet]
      if {$net eq "NULL"} { error "eco: [lindex $alias 1] has no net on [lindex $alias 2]" }
    }
    port {
      set net [port_net [lindex $alias 1]]
    }
  }
  if {$net eq "NULL"} { set net [build_gate $name] }
  dict set ::resolved $name $net
  return $net
}

proc build_gate {name} {
  if {![dict exists $::gate_of $name]} { error "eco: net $name has no driver in the patched netlist" }
  lassign [dict get $::gate_of $name] gate master pins
  set inst [new_cell $master eco_$gate]
  set inputs {}
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} {
      set made [new_net eco_$net]
      $iterm connect $made
      dict set ::resolved $net $made
    } else {
      lappend inputs $iterm $net
    }
  }
  foreach {iterm net} $inputs { connect_pin $iterm $net }
  return [dict get $::resolved $name]
}

proc connect_pin {iterm name} {
  set net [database_net $name]
  if {[lindex $net 0] eq "const"} {
    tie_pin $iterm [lindex $net 1]
  } else {
    $iterm connect $net
  }
}

set eco_alias [dict create]
foreach alias $eco_aliases { dict set eco_alias [lindex $alias 0] [lindex $alias 1] }

# Registers that keep their place but change name or kind
foreach pair $eco_renamed {
  lassign $pair old new
  set inst [$block findInst $old]
  if {$inst eq "NULL"} { error "eco: no register $old to rename" }
  $inst rename $new
}
set scan_of [dict create {*}$scan_twins]
foreach pair $eco_remastered {
  lassign $pair name master
  if {![dict exists $scan_of $master]} { error "eco: $master has no scan twin" }
  [$block findInst $name] swapMaster [$db findMaster [dict get $scan_of $master]]
}

# New registers are scan flops. Their outputs come first, since the new logic may read them.
set new_registers {}
foreach register $eco_registers {
  lassign $register name master pins shared
  if {![dict exists $scan_of $master]} { error "eco: $master has no scan twin" }
  set inst [new_cell [dict get $scan_of $master] $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} {
      set made [new_net $net]
      $iterm connect $made
      dict set resolved $net $made
    }
  }
  lappend new_registers $inst
}

# Inputs whose cones changed take the new logic; their old nets are swept below
set sweep_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin net
  if {$name eq "port"} {
    set driver [driver_of [[$block findBTerm $pin] getNet]]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      error "eco: output $pin has no port buffer"
    }
    set iterm [[$driver getInst] findITerm A]
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    set iterm [$inst findITerm $pin]
  }
  if {[$iterm getNet] ne "NULL"} { lappend sweep_nets [[$iterm getNet] getName] }
  $iterm disconnect
  connect_pin $iterm $net
}
foreach register $eco_registers {
  lassign $register name master pins shared
  set inst [$block findInst $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal] || [dict exists $shared $pin]} continue
    connect_pin $iterm $net
  }
}

# Scan chains as traced from scan_in: each chain's flops and lockup latch in order, also behind the buffers,
# delay cells and inverters that repair put on them
proc trace_chains {} {
  set chains {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set cells {}
    while {$net ne "NULL" && [set link [next_link $net 0]] ne "NULL"} {
      lappend cells [$link getInst]
      set net [[[$link getInst] findITerm Q] getNet]
    }
    dict set chains $chain $cells
  }
  return $chains
}

# A removed register leaves its chain: what its output drove on the chain moves to its scan input's net. Its
# other loads were inputs whose cones changed, and have left it already.
set removed_registers {}
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no register $name to remove" }
  set scan_net [[$inst findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $scan_net
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $scan_net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend sweep_nets [[$iterm getNet] getName] }
  }
  lappend removed_registers $name
  odb::dbInst_destroy $inst
}

# Cells left without load go, back through their inputs. Registers, clock gates and latches stay; antenna
# diodes go with their net. Tie cells are dont_touch from the flow's tie stage and go too, while any other
# dont_touch cell stays.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  if {[$inst isDoNotTouch] && ![string match sg13g2_tie* [$master getName]]} { return 0 }
  foreach pin {CLK GATE GATE_N} { if {[$master findMTerm $pin] ne "NULL"} { return 0 } }
  return 1
}

set swept {}
proc sweep {names} {
  while {[llength $names]} {
    set names [lassign $names name]
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [loads_of $net] {
      expr {[[[$iterm getInst] getMaster] getName] eq $::antenna_diode ? [continue] : $iterm}
    }]
    if {[llength $loads]} continue
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {![sweepable $inst]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend names [[$iterm getNet] getName] }
      }
      lappend ::swept [$inst getName]
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 0
      odb::dbInst_destroy [$iterm getInst]
    }
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}
sweep $sweep_nets

# First places: each new cell at the centre of the placed pins that it shares a signal net with, repeated
# for cells that only meet new ones. Clock, reset and scan pins and nets of more than 20 pins don't pull.
proc seed_places {insts} {
  set pending $insts
  for {set pass 0} {$pass < 100 && [llength $pending]} {incr pass} {
    set next {}
    foreach inst $pending {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SCE SCD RESET_B}} continue
        if {[llength [$net getITerms]] > 20} continue
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst || [[$other getInst] getPlacementStatus] eq "NONE"} continue
          lassign [$other getAvgXY] found x y
          if {$found} {
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {![llength $xs]} {
        lappend next $inst
        continue
      }
      set master [$inst getMaster]
      $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
    }
    set pending $next
  }
  if {[llength $pending]} { error "eco: no place found for [llength $pending] new cells ([[lindex $pending 0] getName])" }
}
seed_places $added

# Clock, reset and scan enable of a new flop from the nearest net of the registers that share them, on a net
# that still has room under the kit's fanout limit of 8, which binds the clock tree's leaves too. Where every
# such net is full, a copy of one net's buffer is put beside the flop on the net above it, which has the
# same depth in the tree.
proc net_place {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return [location [[lindex [$net getITerms] 0] getInst]] }
  location [$driver getInst]
}

proc nearest_net {nets x y {reach ""}} {
  set best NULL
  foreach net $nets {
    if {[llength [loads_of $net]] >= $::clock_fanout} continue
    lassign [net_place $net] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$reach ne "" && $distance > $reach} continue
    if {$best eq "NULL" || $distance < $closest} {
      set best $net
      set closest $distance
    }
  }
  return $best
}

set branches 0
# A clock leaf takes a new flop only within clock_leaf_reach of its buffer, else a copy of the buffer is put
# beside the flop: leaves a few hundred um off had given 135 clock pins 452 ps of slew at the typical corner
set clock_leaf_reach 60
proc net_with_room {nets x y {depth 0}} {
  set reach [expr {$depth == 0 && $::joining eq "CLK" ? [db_units $::clock_leaf_reach] : ""}]
  set net [nearest_net $nets $x $y $reach]
  if {$net ne "NULL" || $depth > 6} { return $net }
  set uppers {}
  set buffers [dict create]
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set upper [[[$driver getInst] findITerm A] getNet]
    lappend uppers $upper
    dict set buffers $upper [[$driver getInst] getMaster]
  }
  set upper [net_with_room [lsort -unique $uppers] $x $y [expr {$depth + 1}]]
  if {$upper eq "NULL"} { return NULL }
  set master [expr {[dict exists $buffers $upper] ? [dict get $buffers $upper] : [[[driver_of [lindex $nets 0]] getInst] getMaster]}]
  set buffer [new_cell [$master getName] eco_branch_[incr ::branches]]
  set branch [new_net eco_branch_${::branches}_out]
  $branch setSigType [$upper getSigType]
  [$buffer findITerm A] connect $upper
  [$buffer findITerm X] connect $branch
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $branch
}

# New flops take their reset from a buffer of their own on the root of their peers' reset tree, the net
# ahead of its buffers. Joined to the tree's leaves, they had slowed the frozen chain that resets u_regen's
# write enables to -0.13 ns recovery, and to -1.04 ns where only leaves with slack to spare were taken.
set reset_roots [dict create]
proc reset_branch {net} {
  while {[set driver [driver_of $net]] ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[dict exists $::reset_roots [$net getName]]} { return [dict get $::reset_roots [$net getName]] }
  set buffer [new_cell sg13g2_buf_8 eco_reset_root_[dict size $::reset_roots]]
  set branch [new_net [$buffer getName]_out]
  $branch setSigType [$net getSigType]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  set place [expr {$driver eq "NULL" ? [location [[lindex [$net getITerms] 0] getInst]] : [location [$driver getInst]]}]
  $buffer setLocation {*}[lmap value $place { expr {int($value)} }]
  $buffer setPlacementStatus PLACED
  dict set ::reset_roots [$net getName] $branch
  return $branch
}

# Every leaf net of the clock trees that the peers' leaves belong to, by the tree builder's names, also the
# leaves whose flops the ECO removed. Without these the new CORDIC flops, placed where the frozen CORDIC's leaves
# stand empty, were joined to leaves far off, and 84 clock pins reached 413 ps of slew at the typical corner.
set leaves_by_tree [dict create]
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> tree]} { dict lappend leaves_by_tree $tree $net }
}
proc tree_leaves {nets} {
  set found {}
  foreach net $nets {
    if {[regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> tree] && [dict exists $::leaves_by_tree $tree]} {
      lappend found {*}[dict get $::leaves_by_tree $tree]
    }
  }
  lsort -unique $found
}

set joining ""
proc share_pin {inst pin peers} {
  set ::joining $pin
  set nets {}
  foreach name $peers {
    set other [$::block findInst $name]
    if {$other ne "NULL" && [set net [[$other findITerm $pin] getNet]] ne "NULL"} { lappend nets $net }
  }
  if {$pin eq "RESET_B" && [llength $nets]} {
    [$inst findITerm $pin] connect [reset_branch [lindex $nets 0]]
    return
  }
  set key [list $pin [lsort -unique [lmap net $nets { $net getName }]]]
  if {[dict exists $::branch_nets $key]} { lappend nets {*}[lmap name [dict get $::branch_nets $key] { $::block findNet $name }] }
  if {$pin eq "CLK"} { lappend nets {*}[tree_leaves $nets] }
  lassign [location $inst] x y
  set net [net_with_room [lsort -unique $nets] $x $y]
  if {$net eq "NULL"} { error "eco: no net with room to share $pin of [$inst getName]" }
  if {[string match eco_branch_* [$net getName]]} { dict lappend ::branch_nets $key [$net getName] }
  [$inst findITerm $pin] connect $net
}

set branch_nets [dict create]
set scan_flops [lmap cell [$block getInsts] { expr {[$cell findITerm SCE] ne "NULL" && [lsearch -exact $new_registers $cell] < 0 ? [$cell getName] : [continue]} }]
set scan_enable_nets [lsort -unique [lmap name $scan_flops { [[[$block findInst $name] findITerm SCE] getNet] getName }]]
proc join_trees {} {
  foreach register $::eco_registers {
    lassign $register name master pins shared
    set inst [$::block findInst $name]
    foreach {pin peers} $shared { share_pin $inst $pin $peers }
    lassign [location $inst] x y
    set ::joining SCE
    set net [net_with_room [lmap name $::scan_enable_nets { $::block findNet $name }] $x $y]
    if {$net eq "NULL"} { error "eco: no scan enable net with room for $name" }
    if {[string match eco_branch_* [$net getName]]} { lappend ::scan_enable_nets [$net getName] }
    [$inst findITerm SCE] connect $net
  }
}
join_trees
puts "eco: $branches buffers added to the clock, reset and scan enable trees for the new flops"

# New scan flops join the shortest chain, each just ahead of the nearest flop of that chain on its own
# clock, so that the chains stay balanced within one flop and the lockup latch keeps its place. A flop of
# the new flop's own unit is taken where the chain has one, so that no other unit's scan input changes.
proc flop_count {cells} { llength [lsearch -all -inline -not -exact [lmap cell $cells { [$cell getMaster] getName }] $::lockup_master] }
set chains [trace_chains]
foreach name [lsort [lmap inst $new_registers { $inst getName }]] {
  set inst [$block findInst $name]
  set clock [clock_port [$inst findITerm CLK]]
  set best {}
  dict for {chain cells} $chains {
    if {$best eq "" || [flop_count $cells] < [flop_count [dict get $chains $best]]} { set best $chain }
  }
  lassign [location $inst] x y
  set unit [lindex [split $name .] 0].*
  set peers [lmap cell [dict get $chains $best] {
    expr {[$cell findITerm SCD] ne "NULL" && [clock_port [$cell findITerm CLK]] eq $clock ? $cell : [continue]}
  }]
  set own [lmap cell $peers { expr {[string match $unit [$cell getName]] ? $cell : [continue]} }]
  set anchor NULL
  foreach cell [expr {[llength $own] ? $own : $peers}] {
    lassign [location $cell] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$anchor eq "NULL" || $distance < $closest} {
      set anchor $cell
      set closest $distance
    }
  }
  if {$anchor eq "NULL"} { error "eco: chain $best holds no flop on the clock of $name" }
  set scan_in [$anchor findITerm SCD]
  set scan_net [$scan_in getNet]
  $scan_in disconnect
  $scan_in connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect $scan_net
  set cells [dict get $chains $best]
  dict set chains $best [linsert $cells [lsearch -exact $cells $anchor] $inst]
}
set register_file [open $build/eco_new_registers.txt w]
foreach inst $new_registers { puts $register_file [$inst getName] }
close $register_file
puts "eco: [llength $new_registers] new flops stitched, chains of [join [lsort -unique [lmap {chain cells} $chains { flop_count $cells }]] /] flops"
global_connect

puts [format "eco: %d cells added (%d ties), %d cells swept, %d registers added, %d removed (%d s)" \
  [llength $added] $ties [llength $swept] [llength $new_registers] [llength $removed_registers] [elapsed]]

# Each CORDIC gets a region of its own where the rows have room. Its two rotations a clock are the new
# logic's longest paths, and spread among the estimator's locked cells they had reached over 500 um and
# missed by 0.6 ns on the base and 1.9 ns on revision B. The region is the window nearest the CORDIC's
# first places whose free sites take its cells at a fill of eco_region_fill, and the cells keep their
# first places' arrangement, shrunk into it. Frozen cells, macros, blockages and the fences count as full.
set eco_region_fill 0.65
set grid_step 10.0
proc occupancy_grid {} {
  set core [$::block getCoreArea]
  set ::grid_x0 [db_microns [$core xMin]]
  set ::grid_y0 [db_microns [$core yMin]]
  set ::grid_columns [expr {int(([db_microns [$core xMax]] - $::grid_x0) / $::grid_step)}]
  set ::grid_rows [expr {int(([db_microns [$core yMax]] - $::grid_y0) / $::grid_step)}]
  set ::grid_used [lrepeat [expr {$::grid_columns * $::grid_rows}] 0.0]
  set ::grid_blocked [lrepeat [expr {$::grid_columns * $::grid_rows}] 0]
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::seeds [$inst getName]] || [$inst getPlacementStatus] eq "NONE"} continue
    lappend boxes [$inst getBBox] 1.0
  }
  foreach blockage [$::block getBlockages] { lappend boxes [$blockage getBBox] 1.0 }
  foreach region [$::block getRegions] { foreach box [$region getBoundaries] { lappend boxes $box full } }
  foreach {box share} $boxes { fill_grid [db_microns [$box xMin]] [db_microns [$box yMin]] [db_microns [$box xMax]] [db_microns [$box yMax]] $share }
}
proc fill_grid {x0 y0 x1 y1 share} {
  set step $::grid_step
  set area_cell [expr {$step * $step}]
  for {set column [expr {max(0, int(($x0 - $::grid_x0) / $step))}]} {$column < $::grid_columns && $::grid_x0 + $column * $step < $x1} {incr column} {
    set left [expr {$::grid_x0 + $column * $step}]
    set width [expr {min($x1, $left + $step) - max($x0, $left)}]
    for {set row [expr {max(0, int(($y0 - $::grid_y0) / $step))}]} {$row < $::grid_rows && $::grid_y0 + $row * $step < $y1} {incr row} {
      set bottom [expr {$::grid_y0 + $row * $step}]
      set height [expr {min($y1, $bottom + $step) - max($y0, $bottom)}]
      set index [expr {$row * $::grid_columns + $column}]
      if {$share eq "full"} {
        lset ::grid_used $index $area_cell
        lset ::grid_blocked $index 1
      } else {
        lset ::grid_used $index [expr {min($area_cell, [lindex $::grid_used $index] + $width * $height)}]
      }
    }
  }
}

# Free area and blocked grid cells of every window by summed-area tables, nearest window first. A window
# takes no blocked cell, and its frozen cells fill at most eco_region_frozen of it, so that the estimator's
# own rows stay for the rest of the new logic.
set eco_region_frozen 0.3
proc summed_table {values} {
  set columns $::grid_columns
  set table [lrepeat [expr {($columns + 1) * ($::grid_rows + 1)}] 0.0]
  for {set row 0} {$row < $::grid_rows} {incr row} {
    set line 0.0
    for {set column 0} {$column < $columns} {incr column} {
      set line [expr {$line + [lindex $values [expr {$row * $columns + $column}]]}]
      lset table [expr {($row + 1) * ($columns + 1) + $column + 1}] \
        [expr {[lindex $table [expr {$row * ($columns + 1) + $column + 1}]] + $line}]
    }
  }
  return $table
}
proc window_sum {table column row span rows} {
  set columns [expr {$::grid_columns + 1}]
  set top [expr {($row + $rows) * $columns}]
  set low [expr {$row * $columns}]
  expr {[lindex $table [expr {$top + $column + $span}]] - [lindex $table [expr {$top + $column}]] \
    - [lindex $table [expr {$low + $column + $span}]] + [lindex $table [expr {$low + $column}]]}
}
proc nearest_window {centre_x centre_y need} {
  set step $::grid_step
  set columns $::grid_columns
  set cell_area [expr {$step * $step}]
  set table [summed_table [lmap used $::grid_used { expr {$cell_area - $used} }]]
  set blocked [summed_table $::grid_blocked]
  set best {}
  foreach height {120 160 200 240 280} {
    set rows [expr {int($height / $step)}]
    for {set width 120} {$width <= 480} {incr width 40} {
      set span [expr {int($width / $step)}]
      for {set row 0} {$row + $rows <= $::grid_rows} {incr row 2} {
        for {set column 0} {$column + $span <= $columns} {incr column 2} {
          set free [window_sum $table $column $row $span $rows]
          if {$free < $need || $free < (1.0 - $::eco_region_frozen) * $width * $height} continue
          if {[window_sum $blocked $column $row $span $rows] > 0} continue
          set x [expr {$::grid_x0 + ($column + $span / 2.0) * $step}]
          set y [expr {$::grid_y0 + ($row + $rows / 2.0) * $step}]
          set cost [expr {hypot($x - $centre_x, $y - $centre_y) + $width + $height}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost [expr {$::grid_x0 + $column * $step}] [expr {$::grid_y0 + $row * $step}] \
              [expr {$::grid_x0 + ($column + $span) * $step}] [expr {$::grid_y0 + ($row + $rows) * $step}]]
          }
        }
      }
    }
  }
  if {$best eq ""} { error "eco: no window with $need um2 free" }
  lrange $best 1 end
}

# A CORDIC's cells: its registers and the new gates of their input cones
proc cordic_cells {unit} {
  set found [dict create]
  set front {}
  foreach inst $::added {
    if {[string match "u_estimator.$unit.*" [$inst getName]]} {
      dict set found [$inst getName] $inst
      lappend front $inst
    }
  }
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] in {CLK SCE SCD RESET_B}} continue
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set gate [$driver getInst]
        if {[dict exists $found [$gate getName]] || ![dict exists $::seeds [$gate getName]] || [is_sequential $gate]} continue
        dict set found [$gate getName] $gate
        lappend next $gate
      }
    }
    set front $next
  }
  dict values $found
}
proc is_sequential {inst} {
  set master [$inst getMaster]
  foreach pin {CLK GATE GATE_N} { if {[$master findMTerm $pin] ne "NULL"} { return 1 } }
  return 0
}

set seeds [dict create]
foreach inst $added { dict set seeds [$inst getName] [location $inst] }
occupancy_grid
foreach unit {u_cordic_0 u_cordic_1} {
  set members [cordic_cells $unit]
  set area 0.0
  set xs {}
  set ys {}
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [db_microns [$master getWidth]] * [db_microns [$master getHeight]]}]
    lassign [location $inst] x y
    lappend xs [db_microns $x]
    lappend ys [db_microns $y]
  }
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [nearest_window $centre_x $centre_y [expr {$area / $eco_region_fill}]] x0 y0 x1 y1
  fill_grid $x0 $y0 $x1 $y1 full
  set row [lindex [$block getRows] 0]
  set row_height [db_microns [[$row getSite] getHeight]]
  set site_width [db_microns [[$row getSite] getWidth]]
  set x0 [expr {$grid_x0 + ceil(($x0 - $grid_x0) / $site_width) * $site_width}]
  set x1 [expr {$grid_x0 + floor(($x1 - $grid_x0) / $site_width) * $site_width}]
  set y0 [expr {$grid_y0 + ceil(($y0 - $grid_y0) / $row_height) * $row_height}]
  set y1 [expr {$grid_y0 + floor(($y1 - $grid_y0) / $row_height) * $row_height}]
  set region [odb::dbRegion_create $block eco_$unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [db_units $x0] [db_units $y0] [db_units $x1] [db_units $y1]
  set group [odb::dbGroup_create $region eco_$unit]
  set spread_x [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set spread_y [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set scale [expr {min(1.0, 0.8 * ($x1 - $x0) / $spread_x, 0.8 * ($y1 - $y0) / $spread_y)}]
  foreach inst $members x $xs y $ys {
    $group addInst $inst
    set master [$inst getMaster]
    $inst setLocation [db_units [expr {($x0 + $x1) / 2.0 + ($x - $centre_x) * $scale - [db_microns [$master getWidth]] / 2.0}]] \
      [db_units [expr {($y0 + $y1) / 2.0 + ($y - $centre_y) * $scale - [db_microns [$master getHeight]] / 2.0}]]
  }
  puts [format "eco: %s, %d cells of %.0f um2 from about %.0f %.0f um into region %.0f %.0f %.0f %.0f" \
    $unit [llength $members] $area $centre_x $centre_y $x0 $y0 $x1 $y1]
}

# A cell that joined a channel fence for its loads but stands outside it leaves the fence: a new cell that
# found no room in it, or a frozen one whose loads the ECO changed. Each join of the fences here is followed
# by this, since join_fences takes every cell whose loads lie in one fence.
proc unfence_outside {} {
  set unfenced 0
  foreach inst [$::block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} continue
    set cell [$inst getBBox]
    set inside 0
    foreach box [[$group getRegion] getBoundaries] {
      if {[$box xMin] <= [$cell xMin] && [$cell xMax] <= [$box xMax] && [$box yMin] <= [$cell yMin] && [$cell yMax] <= [$box yMax]} {
        set inside 1
      }
    }
    if {!$inside && [$inst getPlacementStatus] ne "NONE"} {
      $group removeInst $inst
      incr unfenced
    }
  }
  if {$unfenced} { puts "eco: $unfenced cells outside the fence that they joined, taken out of it" }
}
rename join_fences join_fences_only
proc join_fences {} {
  join_fences_only
  unfence_outside
}

# Cells of the frozen level are held from here on, so that repair sizes and buffers the new logic alone, until
# the rounds after routing release those on paths near the limit.
# Repair of the whole level on the global routes had resized over 7,000 of them and doubled the overflow.
# Macros stay free, since a buffer at an SRAM pin is inserted before its load.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_states [$inst getName]] && ![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 1
    lappend held [$inst getName]
  }
}

set function_cells [lmap inst $added { $inst getName }]

# Placement moves the new cells alone
set seeds [dict create]
foreach inst $added { dict set seeds [$inst getName] [location $inst] }
join_fences
set locked {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [$inst getPlacementStatus] in {NONE LOCKED} || [dict exists $seeds [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set locked_places [lmap inst $locked { $inst getLocation }]

# The new cells spread from their first places over the free sites around them before legalisation. The
# density counts the locked cells, which fill the estimator's rows to 60 % and more. Packed to 0.92, the new
# logic overflowed the global routes, and the legaliser alone had scattered it up to 424 um. Both levels
# take the same target, since their rows have the same tracks: at 0.70 the base's new logic overflowed 735
# tracks, and revision B's at 0.75 (its utilization with the same room) 7,025. The timing-driven
# placement is kept from sizing and buffering: that step had stopped the placer, and it is left to the
# repairs below.
set eco_density 0.70
puts "eco: placement density $eco_density"
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $eco_density
set spread [lmap inst $added {
  lassign [dict get $seeds [$inst getName]] x y
  lassign [location $inst] nx ny
  db_microns [expr {abs($nx - $x) + abs($ny - $y)}]
}]
puts [format "eco: global placement moved the new cells %.1f um from their first places on average" \
  [expr {[tcl::mathop::+ {*}$spread] / [llength $spread]}]]
detailed_placement
foreach inst $locked place $locked_places {
  if {[$inst getLocation] ne $place} { error "eco: locked cell [$inst getName] moved in placement" }
  $inst setPlacementStatus PLACED
}

# The regions go once the CORDICs are placed, since the legaliser keeps every other cell out of them, and
# the repair buffers on the CORDICs' long input and output nets had found no room nearer than 1.2 mm. Before
# the placement check, frozen cells that join_fences put into a channel fence they stand outside leave it.
foreach unit {u_cordic_0 u_cordic_1} {
  set group [$block findGroup eco_$unit]
  foreach inst [$group getInsts] { $group removeInst $inst }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy [$block findRegion eco_$unit]
}

unfence_outside
check_placement
set moves [lmap inst $added {
  lassign [dict get $seeds [$inst getName]] x y
  lassign [location $inst] nx ny
  db_microns [expr {abs($nx - $x) + abs($ny - $y)}]
}]
puts [format "eco: new cells legalised at most %.1f um from their first places, %.1f um on average" \
  [tcl::mathfunc::max 0 {*}$moves] [expr {[llength $moves] ? [tcl::mathop::+ {*}$moves] / [llength $moves] : 0}]]

# Clock, reset and scan enable of the new flops again from their places after placement, which had moved
# them some 200 um from their first places. Joined by their first places, the new flops had slowed a reset
# buffer chain of the frozen level by 0.9 ns. Branch buffers left without loads go.
foreach register $eco_registers {
  lassign $register name master pins shared
  set inst [$block findInst $name]
  foreach pin [concat [dict keys $shared] SCE] { [$inst findITerm $pin] disconnect }
}
set emptied 1
while {$emptied} {
  set emptied 0
  foreach inst [$block getInsts] {
    if {![string match eco_branch_* [$inst getName]]} continue
    set output [driven_net $inst]
    if {[llength [loads_of $output]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set emptied 1
  }
}
set branch_nets [dict map {key nets} $branch_nets { lmap net $nets { expr {[$block findNet $net] eq "NULL" ? [continue] : $net} } }]
set scan_enable_nets [lmap name $scan_enable_nets { expr {[$block findNet $name] eq "NULL" ? [continue] : $name} }]
set old_branches $branches
join_trees
puts "eco: new flops joined to the clock, reset and scan enable trees again from their places, [expr {$branches - $old_branches}] more branch buffers"

# On the base, nets of frozen cells alone keep their routes through the repairs before routing. On estimated
# wires its frozen reset chain into u_llr_out read far worse than its extraction, and these repairs had put 11
# buffers into it, which cost it 1.1 ns and missed recovery by 0.34 ns once extracted (-0.43 ns setup in all,
# +0.15 ns with the nets kept). The rounds after routing time these nets on their extraction, and release the
# frozen cells of paths near the limit. Revision B leaves them to the repairs: kept there, its new logic read
# -0.66 ns on the global routes and ended at -0.33 ns against -0.12 ns, which passes sign-off's slack.
set kept_nets {}
foreach net [expr {[string match *revb* $::env(FLOW_LEVEL)] ? {} : [$block getNets]}] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set frozen_only 1
  foreach iterm [$net getITerms] {
    if {![dict exists $frozen_states [[$iterm getInst] getName]]} {
      set frozen_only 0
      break
    }
  }
  if {$frozen_only} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
puts "eco: [llength $kept_nets] nets of frozen cells alone kept from the repairs before routing"

# First repair of the new logic on estimated wires, ahead of its routes: synthesis sized its gates for short
# wires, and the registers that it feeds lie up to a millimetre apart
set placed_states [cell_states]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_fences
legalize_changed $placed_states
puts "eco: [llength [changed_cells $placed_states [cell_states]]] cells new or changed by the first repair"
write_def $build/eco_placed.def

# Routing of the touched nets
set touched [changed_nets $edit_states [cell_states]]
puts "eco: [llength $touched] nets touched, [destroy_wires $touched] wires destroyed"
set old_markers [marker_ids]
global_route -end_incremental -congestion_report_file $report
report_own_overflow "the function change" $report $old_markers
puts "overflow [overflow_of $report] (function change, as the report stands)"

# Second repair on the global routes, as the frozen flow repairs at its global route stage
estimate_parasitics -global_routing
set routed_states [cell_states]
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_fences
legalize_changed $routed_states
set touched [changed_nets $routed_states [cell_states]]
puts "eco: [llength [changed_cells $routed_states [cell_states]]] cells new or changed on the global routes, [llength $touched] nets touched, [destroy_wires $touched] wires destroyed"
set old_markers [marker_ids]
global_route -end_incremental -congestion_report_file $report
report_own_overflow "the repair on global routes" $report $old_markers
puts "overflow [overflow_of $report] (function change repaired, as the report stands)"

# Timing of the new logic on the global routes, judged before detailed routing
estimate_parasitics -global_routing
proc new_logic_slack {insts kind} {
  set worst ""
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $kind]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
  }
  return $worst
}
set new_cells [lmap name $function_cells { expr {[set inst [$block findInst $name]] eq "NULL" ? [continue] : $inst} }]
set new_setup [new_logic_slack $new_cells slack_max]
set new_hold [new_logic_slack $new_cells slack_min]
puts "eco: new logic setup slack $new_setup ns, hold slack $new_hold ns (global routes)"
report_checks -path_delay max -group_path_count 20 -format end > $build/eco_judge_setup.rpt
report_checks -path_delay max -fields {fanout capacitance slew} -digits 3 >> $build/eco_judge_setup.rpt
# The rounds of repair after routing have mended up to some 0.3 ns; a new path that misses by more on its
# global routes needs another place or logic, and detailed routing would be spent on it. Only the cells that the
# function change made count: the repairs' buffers on frozen nets carry frozen paths, and these routes read the
# frozen 50-buffer reset chain into u_regen 1.1 ns worse than its extraction.
set eco_judge_setup -0.5
if {$new_setup ne "" && $new_setup < $eco_judge_setup} {
  error "eco: the new logic misses setup by $new_setup ns on its global routes, beyond what the repair rounds mend"
}

foreach net $kept_nets { $net setDoNotTouch 0 }
detailed_route -output_drc $build/eco_drc.rpt -verbose 1
extract_and_read $build/eco_round.spef
set missed [report_timing_state "function change, extracted"]
puts "eco: function change routed ([elapsed] s)"

# The layout tool's own pricing and effort for these rounds, where tools/eco.mk gives them
if {[info exists ::env(LAYOUT_ECO_ROUND_SETTING)]} { {*}$::env(LAYOUT_ECO_ROUND_SETTING) }

# Frozen paths that the change slowed are repaired too. Before each round, the frozen cells on every path
# within the margin are released to the repair. The rounds repair to 0.15 ns, since sign-off read the frozen
# write mask paths into the SRAMs, whose nets carry slews of 1 ns, 0.12 ns worse than this extraction, and
# missed by 34 ps there and by 28 ps of recovery at the end of the reset chain into u_regen.
set setup_margin 0.15
set released [dict create]
proc release_frozen_paths {} {
  foreach path_end [find_timing_paths -path_delay max -slack_max $::setup_margin -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set name [get_full_name [get_property $point pin]]
      set inst [$::block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      if {$inst eq "NULL" || ![dict exists $::held_names [$inst getName]] || [is_sequential $inst]} continue
      $inst setDoNotTouch 0
      dict set ::released [$inst getName] 1
    }
  }
  puts "eco: [dict size $::released] frozen cells on paths within $::setup_margin ns released to the repair"
}
set held_names [dict create]
foreach name $held { dict set held_names $name 1 }
for {set round 1} {$round <= 5 && ($missed || [sta::worst_slack -max] < $setup_margin)} {incr round} {
  release_frozen_paths
  repair_rounds 1 1 $report $build
  set missed [report_timing_state "after round $round"]
}

finish_routed $build

foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setDoNotTouch 0 }
}

save_stage eco
report_final $build

# Chains for the scan shift, as scan_stitch.tcl writes them
set chain_file [open $build/chains.txt w]
set lengths {}
dict for {chain cells} [trace_chains] {
  set flops [lmap cell $cells { expr {[[$cell getMaster] getName] eq $lockup_master ? [continue] : [$cell getName]} }]
  puts $chain_file [concat $chain [llength $flops] $flops]
  lappend lengths [llength $flops]
}
close $chain_file
puts "chains: $lengths"

# Against the frozen level, with every added, removed, resized and moved cell listed by name. Added cells
# that are flops or clock buffers are marked, since they change the clock tree.
set final [cell_states]
set counts {added 0 removed 0 resized 0 moved 0}
set change_file [open $build/eco_changes.txt w]
dict for {name state} $final {
  set master [lindex $state 1]
  if {[string match sg13g2_fill* $master]} continue
  if {![dict exists $frozen_states $name]} {
    dict incr counts added
    set inst [$block findInst $name]
    set clocked [expr {[$inst findITerm CLK] ne "NULL" || [string match eco_branch_* $name]}]
    puts $change_file "[expr {$clocked ? {added_clocked} : {added}}] $name"
    continue
  }
  set old [dict get $frozen_states $name]
  if {[lindex $old 1] ne $master} {
    dict incr counts resized
    puts $change_file "resized $name"
  }
  if {[lindex $old 2] ne [lindex $state 2]} {
    dict incr counts moved
    puts $change_file "moved $name"
  }
}
dict for {name state} $frozen_states {
  if {![string match sg13g2_fill* [lindex $state 1]] && ![dict exists $final $name]} {
    dict incr counts removed
    puts $change_file "removed $name"
  }
}
close $change_file
puts [format "eco figures: %d cells added, %d removed, %d resized, %d moved, %d nets rerouted, %d s" \
  [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] \
  [dict size $rerouted] [elapsed]]
