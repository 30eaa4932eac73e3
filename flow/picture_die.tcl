# Picture of a whole level from its DEF, for the README: macros, pins and signal wires, without the supply
# grid, the clock tree and fill, which at this scale would cover the rest
source flow/settings.tcl
read_lefs
read_def $::env(FLOW_DEF)

set options {}
foreach {control value} {Misc/Instances/Names false Nets/Power false Nets/Ground false Nets/Clock false {Instances/Physical/Fill cell} false} {
  lappend options -display_option [list $control $value]
}

# One scale for every level: the base's die at 400 pixels wide
set pixels_per_micron [expr {400 / 2904.96}]
set die [[ord::get_db_block] getDieArea]
save_image -width [expr {round([db_microns [$die dx]] * $pixels_per_micron)}] {*}$options $::env(FLOW_PICTURE)
