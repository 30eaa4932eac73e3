# Floorplan steps shared by both outlines

# Tracks on the cells' grid
proc make_cell_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $::site_width -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Cell and macro area of the netlist as read
proc area_of {name} {
  set master [[ord::get_db] findMaster $name]
  expr {[db_microns [$master getWidth]] * [db_microns [$master getHeight]]}
}

# The core as the rows give it: initialize_floorplan snaps the core's edges to the row grid
proc read_core {} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { db_microns $value }] \
    ::core_x0 ::core_y0 ::core_x1 ::core_y1
}

# Channel of a pair of this master: a whole number of rows, so that its rows start on a macro's pin edge
proc channel_of {master_name} {
  set width [expr {$master_name eq "RM_IHPSG13_1P_256x32_c2_bm_bist" ? $::track_channel : $::macro_channel}]
  expr {round($width / $::row_height) * $::row_height}
}

# Face-to-face pair: the lower macro mirrored so that both pin edges face the channel
proc place_pair {lower upper x y} {
  set height [db_microns [[$lower getMaster] getHeight]]
  place_macro -macro_name [$lower getName] -location [list $x $y] -orientation MX -exact
  set upper_y [expr {$y + $height + [channel_of [[$lower getMaster] getName]]}]
  place_macro -macro_name [$upper getName] -location [list $x $upper_y] -orientation R0 -exact
  return [expr {$upper_y + [db_microns [[$upper getMaster] getHeight]]}]
}

# Height taken by a pair with at least pair_gap above it, rounded up to whole rows
proc pair_pitch {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set height [expr {2 * [db_microns [$master getHeight]] + [channel_of $master_name] + $::pair_gap}]
  expr {ceil($height / $::row_height) * $::row_height}
}

proc on_row {y} { expr {$::core_y0 + round(($y - $::core_y0) / $::row_height) * $::row_height} }

# West column: sample slots from south to north, centred on the core height, beyond a routing corridor
# along the core's west edge
proc place_west_column {} {
  set sample [find_macros RM_IHPSG13_1P_512x64_c2_bm_bist u_sample_mem]
  set pitch [pair_pitch RM_IHPSG13_1P_512x64_c2_bm_bist]
  set x [expr {$::core_x0 + round($::west_corridor / $::site_width) * $::site_width}]
  set y [on_row [expr {($::core_y0 + $::core_y1) / 2 - 1.5 * $pitch}]]
  soft_block $::core_x0 $y $x [expr {$y + 3 * $pitch}]
  foreach slot {0 1 2} {
    place_pair [dict get $sample [expr {2 * $slot}]] [dict get $sample [expr {2 * $slot + 1}]] $x $y
    set y [expr {$y + $pitch}]
  }
}

# East column, right-aligned at x_east: soft set A north, the track block, soft set B south.
# In the track block set A's pair sits above set B's, each user side by side.
proc place_east_column {x_east} {
  set soft [find_macros RM_IHPSG13_1P_512x64_c2_bm_bist u_soft_mem]
  set track [find_macros RM_IHPSG13_1P_256x32_c2_bm_bist u_track_mem]
  set soft_pitch [pair_pitch RM_IHPSG13_1P_512x64_c2_bm_bist]
  set track_pitch [pair_pitch RM_IHPSG13_1P_256x32_c2_bm_bist]
  set soft_width [db_microns [[[dict get $soft 0] getMaster] getWidth]]
  set track_width [db_microns [[[dict get $track 0] getMaster] getWidth]]

  set height [expr {4 * $soft_pitch + $track_pitch}]
  set y [on_row [expr {($::core_y0 + $::core_y1 - $height) / 2}]]
  set x_soft [expr {$x_east - $soft_width}]
  foreach pair {6 4} {
    place_pair [dict get $soft $pair] [dict get $soft [expr {$pair + 1}]] $x_soft $y
    set y [expr {$y + $soft_pitch}]
  }
  foreach user {0 1} {
    set x [expr {$x_east - (2 - $user) * $track_width - (1 - $user) * $::track_block_gap}]
    place_pair [dict get $track [expr {2 + $user}]] [dict get $track $user] $x $y
  }
  set y [expr {$y + $track_pitch}]
  foreach pair {2 0} {
    place_pair [dict get $soft $pair] [dict get $soft [expr {$pair + 1}]] $x_soft $y
    set y [expr {$y + $soft_pitch}]
  }
  return [expr {$x_east - max($soft_width, 2 * $track_width + $::track_block_gap)}]
}

# Channels of a column: {x0 y0 x1 y1 lower upper} between the two macros of each face-to-face pair
proc channels {pattern} {
  set boxes {}
  foreach master $::macro_masters {
    set insts [dict values [find_macros $master $pattern]]
    foreach lower $insts {
      if {[$lower getOrient] ne "MX"} continue
      set box [$lower getBBox]
      foreach upper $insts {
        set other [$upper getBBox]
        if {[$upper getOrient] eq "R0" && [$other xMin] == [$box xMin] && [$other yMin] > [$box yMax]
            && [db_microns [expr {[$other yMin] - [$box yMax]}]] < 2 * [channel_of $master]} {
          lappend boxes [concat [lmap value [list [$box xMin] [$box yMax] [$box xMax] [$other yMin]] { db_microns $value }] \
            [list [$lower getName] [$upper getName]]]
        }
      }
    }
  }
  return [lsort -real -index 1 $boxes]
}

# Pins spread evenly along one stretch of an edge, on every pin_tracks-th track
proc place_pin_row {names side layer from to} {
  set pitch [expr {$side in {west east} ? 0.42 : 0.48}]
  set step [expr {max($::pin_tracks * $pitch, ($to - $from) / [llength $names])}]
  set step [expr {floor($step / $pitch) * $pitch}]
  set at [expr {ceil(($from + ($to - $from - $step * ([llength $names] - 1)) / 2) / $pitch) * $pitch}]
  foreach name $names {
    switch $side {
      west  { set location [list 0 $at] }
      east  { set location [list $::die_width $at] }
      south { set location [list $at 0] }
      north { set location [list $at $::die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set at [expr {$at + $step}]
  }
}

# Port names of a bus in bit order
proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

# Soft blockage: global placement leaves the box free, repair may still put buffers there
proc soft_block {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [db_units $x0] [db_units $y0] [db_units $x1] [db_units $y1]]
  $blockage setSoft
}

# Soft blockages at both mouths of each channel keep the placer from packing the bus entries
proc block_mouths {boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach {from to} [list [expr {$x0 - $::mouth_depth}] $x0 $x1 [expr {$x1 + $::mouth_depth}]] {
      set from [expr {max($from, $::core_x0)}]
      set to [expr {min($to, $::core_x1)}]
      if {$to > $from} { soft_block $from $y0 $to $y1 }
    }
  }
}

# Fences: a channel holds only the capture banks and address logic of its two macros, so that the buses
# between the macros and the centre have its tracks to themselves
proc fence_channels {boxes} {
  set block [ord::get_db_block]
  set groups {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1 lower upper
    set name fence_[lindex [split $lower .] 0]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [db_units $x0] [db_units $y0] [db_units $x1] [db_units $y1]
    set group [odb::dbGroup_create $region $name]
    foreach macro [list $lower $upper] { dict set groups [lindex [split $macro .] 0] $group }
  }
  foreach inst [$block getInsts] {
    set wrapper [lindex [split [$inst getName] .] 0]
    if {![[$inst getMaster] isBlock] && [dict exists $groups $wrapper]} { [dict get $groups $wrapper] addInst $inst }
  }
}

# Pins spread over the faces of macros, one share of the list for each macro, so that their wires cross
# the column on Metal5 over the macros and leave the channels to the memory buses
proc place_pins_on_faces {names side layer macros} {
  set count [llength $macros]
  set first 0
  foreach macro $macros {
    set last [expr {$first + ([llength $names] - $first) / $count - 1}]
    set box [$macro getBBox]
    place_pin_row [lrange $names $first $last] $side $layer [db_microns [$box yMin]] [db_microns [$box yMax]]
    set first [expr {$last + 1}]
    incr count -1
  }
}

# Region over {x0 y0 x1 y1} that holds the given instances; their logic follows them. The placer keeps
# every other cell out of it, so it is sized to its members.
proc guide_instances {name box insts} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { db_units $value }]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
}

# Cell area of instances, each flop counted as its scan twin
proc scan_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {[dict exists $::scan_twins $master]} { set master [dict get $::scan_twins $master] }
    set area [expr {$area + [area_of $master]}]
  }
  return $area
}

# Region of the intake's registers: a strip a gap east of the middle sample pair and as tall as the pair,
# where the sample wires arrive over the macros' faces and the write buses leave for the three channels.
# Its width holds the registers at the intake's density.
proc guide_intake {west_channel} {
  lassign $::intake_strip gap density
  lassign $west_channel x0 y0 x1 y1 lower upper
  set block [ord::get_db_block]
  set y_low [db_microns [[[$block findInst $lower] getBBox] yMin]]
  set y_high [db_microns [[[$block findInst $upper] getBBox] yMax]]
  set registers [lmap inst [$block getInsts] { expr {[string match u_intake.* [$inst getName]] ? $inst : [continue]} }]
  set width [expr {ceil([scan_area $registers] / $density / ($y_high - $y_low) / $::site_width) * $::site_width}]
  set box [list [expr {$x1 + $gap}] $y_low [expr {$x1 + $gap + $width}] $y_high]
  guide_instances intake $box $registers
  puts [format "intake region: %d registers in %.1f x %.1f um" [llength $registers] $width [expr {$y_high - $y_low}]]
}
