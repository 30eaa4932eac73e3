# Picture of a whole level from its DEF, for the README: macros, pins and signal wires, without the supply
# grid, the clock tree and fill, which at this scale would cover the rest
source flow/settings.tcl
read_lefs
read_def $::env(FLOW_DEF)

set options {}
foreach {control value} {Misc/Instances/Names false Nets/Power false Nets/Ground false Nets/Clock false {Instances/Physical/Fill cell} false} {
  lappend options -display_option [list $control $value]
}
save_image -width 400 {*}$options $::env(FLOW_PICTURE)
