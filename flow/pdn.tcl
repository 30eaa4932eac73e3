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
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}

pdngen

save_stage pdn
