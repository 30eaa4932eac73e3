source flow/settings.tcl
read_libraries
read_lefs
read_verilog $::env(FLOW_NETLIST)
link_design $top
read_timing_setup
source flow/outline.tcl
set block [ord::get_db_block]

# Area of the frozen netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set area [area_of [[$inst getMaster] getName]]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "frozen netlist: %.0f um2 of cells, %.0f um2 of macros" $cell_area $macro_area]

# Die: the base height and revision B's outline of RTL freeze, whose east edge stands in from the base's
lassign [read [open $::env(FLOW_BASE_BUILD)/outline.txt]] base_width die_height m
set die_width $revb_die_width
set core_height [expr {$die_height - 2 * $m}]
set core_width [expr {$die_width - 2 * $m}]
puts [format "utilization foretold %.2f %% (%s %% at RTL freeze)" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $::env(FLOW_UTILIZATION)]
set core_x0 $m
set core_y0 $m
set core_x1 [expr {$m + $core_width}]
set core_y1 [expr {$m + $core_height}]
puts [format "die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um, east edge %.2f um in" $die_width $die_height \
  [expr {$die_width / $die_height}] $core_width $core_height [expr {$base_width - $die_width}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
read_core
make_cell_tracks
set_routing

# Macro columns: the west column as in the base, the east column against the new edge
place_west_column
place_east_column [expr {$core_x1 - $east_strip}]
cut_rows -halo_width_x $macro_keepout -halo_width_y $macro_keepout
set channel_boxes [concat [channels u_sample_mem] [channels u_soft_mem] [channels u_track_mem]]
block_mouths $channel_boxes
fence_channels $channel_boxes
guide_intake [lindex [channels u_sample_mem] 1]

# A tie cell of the frozen netlist joins the fence of its loads
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set loads [loads_of [driven_net $inst]]
  if {[llength $loads] && [set fence [fence_of [lindex $loads 0]]] ne "NULL"} { $fence addInst $inst }
}

set outline [open $::env(FLOW_BUILD)/outline.txt w]
puts $outline [list $die_width $die_height $m]
close $outline

# Pins at the base's places; the east pins keep their heights and order on the new edge
foreach line [split [string trim [read [open $::env(FLOW_BASE_BUILD)/pins.txt]]] "\n"] {
  lassign $line name layer x y
  if {abs($x - $base_width) < 1.0} { set x $die_width }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

save_stage floorplan
