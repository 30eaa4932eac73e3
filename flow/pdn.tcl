source flow/settings.tcl
open_stage $::env(FLOW_INPUT)

# Supplies: the macros' array supply joins VDD
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS!?$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core: Metal1 rails and TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 2}]
# The rails' stacks to TopMetal1 keep Metal2 to Metal4 at their least width: at the straps' width they
# closed ten of the 17 vertical tracks of a gcell under every strap
add_pdn_connect -grid core -layers {Metal1 TopMetal1} $::env(LAYOUT_STACK_WIDTH_OPTION) {Metal2 Metal3 Metal4}

# Channels: one VDD and one VSS Metal5 stripe in the middle of each macro channel, drawn by the grid of
# the channel's lower macro beyond its outline (-allow_out_of_core). Each lies on a rail of its own net and covers no rail of the other, and the
# rails' stacks to TopMetal1 join it. A Metal1 connection would lay vias all along the rail, which
# blocks Metal2 to Metal4 across it.
source flow/outline.tcl
set block [ord::get_db_block]
set channel_stripes {}
foreach box [concat [channels u_sample_mem] [channels u_soft_mem] [channels u_track_mem]] {
  lassign $box x0 y0 x1 y1 lower
  set middle [db_units [expr {($y0 + $y1) / 2}]]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] <= $middle && $middle < [$row_box yMax] && [$row_box xMin] < [db_units $x1] && [$row_box xMax] > [db_units $x0]} break
  }
  set low [db_microns [$row_box yMin]]
  set high [db_microns [$row_box yMax]]
  set base [db_microns [[[$block findInst $lower] getBBox] yMin]]
  set rails [expr {[$row getOrient] eq "R0" ? [list VSS $low VDD $high] : [list VDD $low VSS $high]}]
  dict set channel_stripes $lower [lmap {net y} $rails { list $net [expr {round(($y - $base - $channel_strap_width / 2) * 100) / 100.0}] }]
}

# Macros: Metal5 straps across each macro's Metal4 supply pins, placed by supply band. VDD! reaches only
# the band next to the pin edge (LEF: 0 to 38.8 um), VDDARRAY! the rest from 45.5 um, so each band gets
# its own VDD straps. VSS! spans the whole height.
set vdd_band {0 38.825}
set array_band {45.465}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set height [db_microns [[$inst getMaster] getHeight]]
  set half [expr {$macro_strap_width / 2}]
  set vdd_strap [expr {[lindex $vdd_band 1] / 2 - $half}]
  set array_from [expr {[lindex $array_band 0] + $macro_strap_width}]
  if {[$inst getOrient] eq "MX"} {
    set vdd_strap [expr {$height - [lindex $vdd_band 1] / 2 - $half}]
    set array_from $macro_strap_width
    set array_to [expr {$height - [lindex $array_band 0] - $macro_strap_width}]
  } else {
    set array_to [expr {$height - $macro_strap_width}]
  }
  set array_straps [expr {int(($array_to - $array_from) / $macro_strap_pitch)}]
  set vdd_strap [expr {round($vdd_strap * 100) / 100.0}]
  set array_from [expr {round($array_from * 100) / 100.0}]
  define_pdn_grid -macro -name $name -instances "^[string map {. \\.} $name]\$" -halo 0 -grid_over_boundary
  add_pdn_stripe -grid $name -layer Metal5 -width $macro_strap_width -nets VDD -offset $vdd_strap -pitch $height -number_of_straps 1
  add_pdn_stripe -grid $name -layer Metal5 -width $macro_strap_width -offset $array_from -pitch $macro_strap_pitch \
    -starts_with GROUND -number_of_straps $array_straps
  if {[dict exists $channel_stripes $name]} {
    foreach stripe [dict get $channel_stripes $name] {
      lassign $stripe net offset
      add_pdn_stripe -grid $name -layer Metal5 -width $channel_strap_width -nets $net -offset $offset -pitch $height -number_of_straps 1 \
        -allow_out_of_core
    }
  }
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}

pdngen

# Where a channel stripe lies on a rail, the stripe's vias to TopMetal1 and the rail's stack both put TopVia1
# cuts at the crossing, closer than the cut spacing. The rail reaches TopMetal1 through the stripe, so the
# stack's TopVia1 goes there.
proc top_vias {net} {
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[[$via getTopLayer] getName] eq "TopMetal1"} { lappend vias $box }
    }
  }
  return $vias
}
set removed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  set vias [top_vias $net]
  set rail_height [tcl::mathfunc::min {*}[lmap box $vias { $box getDY }]]
  set stripes [lmap box $vias { expr {[$box getDY] > $rail_height ? $box : [continue]} }]
  foreach box $vias {
    if {[$box getDY] > $rail_height} continue
    foreach stripe $stripes {
      if {[$box xMin] < [$stripe xMax] && [$stripe xMin] < [$box xMax] && [$box yMin] < [$stripe yMax] && [$stripe yMin] < [$box yMax]} {
        odb::dbSBox_destroy $box
        incr removed
        break
      }
    }
  }
}
puts "pdn: $removed rail vias to TopMetal1 under channel stripes removed"

# The stack of a rail under a channel stripe reaches the stripe through one Via4 cut, and a wire as wide as
# the stripe needs two (minimum cut). Each such via gives way to one of two cuts, the first cut in place.
set macro_boxes [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
set cut_pitch [db_units 0.41]
set wide_vias {}
set replaced 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  set stripes {}
  set cuts {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getTopLayer] getName] eq "Metal5" && [[$via getViaParams] getNumCutCols] == 1} {
          lappend cuts [list $swire $box $via]
        }
      } elseif {[[$box getTechLayer] getName] eq "Metal5" && [$box getDY] >= [db_units $channel_strap_width]} {
        set over_macro 0
        foreach macro $macro_boxes {
          if {[$box xMin] >= [$macro xMin] && [$box xMax] <= [$macro xMax] && [$box yMin] >= [$macro yMin] && [$box yMax] <= [$macro yMax]} { set over_macro 1 }
        }
        if {!$over_macro} { lappend stripes $box }
      }
    }
  }
  foreach cut $cuts {
    lassign $cut swire box via
    foreach stripe $stripes {
      if {[$box xMin] < [$stripe xMax] && [$stripe xMin] < [$box xMax] && [$box yMin] < [$stripe yMax] && [$stripe yMin] < [$box yMax]} {
        if {![dict exists $wide_vias $via]} {
          set params [$via getViaParams]
          $params setNumCutCols 2
          set wide [odb::dbVia_create $block "[$via getName]_2"]
          $wide setViaParams $params
          dict set wide_vias $via $wide
        }
        lassign [$box getViaXY] x y
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire [dict get $wide_vias $via] [expr {$x + $cut_pitch / 2}] $y STRIPE
        incr replaced
        break
      }
    }
  }
}
puts "pdn: $replaced rail vias to channel stripes given two cuts"

save_stage pdn
