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

# Face-to-face pair: the lower macro mirrored so that both pin edges face the channel
proc place_pair {lower upper x y} {
  set height [db_microns [[$lower getMaster] getHeight]]
  place_macro -macro_name [$lower getName] -location [list $x $y] -orientation MX -exact
  set upper_y [expr {$y + $height + $::channel}]
  place_macro -macro_name [$upper getName] -location [list $x $upper_y] -orientation R0 -exact
  return [expr {$upper_y + [db_microns [[$upper getMaster] getHeight]]}]
}

# Height taken by a pair, rounded up to whole rows
proc pair_pitch {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set height [expr {2 * [db_microns [$master getHeight]] + $::channel}]
  expr {ceil($height / $::row_height) * $::row_height}
}

proc on_row {y} { expr {$::core_y0 + round(($y - $::core_y0) / $::row_height) * $::row_height} }

# The channel is a whole number of rows, so that its rows start on a macro's pin edge
set channel [expr {round($macro_channel / $row_height) * $row_height}]

# West column: sample slots from south to north, centred on the core height
proc place_west_column {x} {
  set sample [find_macros RM_IHPSG13_1P_512x64_c2_bm_bist u_sample_mem]
  set pitch [pair_pitch RM_IHPSG13_1P_512x64_c2_bm_bist]
  set y [on_row [expr {($::core_y0 + $::core_y1) / 2 - 1.5 * $pitch}]]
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

# Channels of a column: {x0 y0 x1 y1} between the two macros of each face-to-face pair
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
            && [db_microns [expr {[$other yMin] - [$box yMax]}]] < 2 * $::channel} {
          lappend boxes [lmap value [list [$box xMin] [$box yMax] [$box xMax] [$other yMin]] { db_microns $value }]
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

# Soft blockages at both mouths of each channel keep the placer from packing the bus entries
proc block_mouths {boxes} {
  set block [ord::get_db_block]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach {from to} [list [expr {$x0 - $::mouth_depth}] $x0 $x1 [expr {$x1 + $::mouth_depth}]] {
      set from [expr {max($from, $::core_x0)}]
      set to [expr {min($to, $::core_x1)}]
      if {$to <= $from} continue
      set blockage [odb::dbBlockage_create $block [db_units $from] [db_units $y0] [db_units $to] [db_units $y1]]
      $blockage setSoft
    }
  }
}
