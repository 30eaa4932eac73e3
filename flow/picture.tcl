# Picture of a level from its DEF: a window at the east mouth of the middle sample channel, where the
# macros' edge, the capture bank in the channel and the cells beyond it can be told apart. The supply
# grid, fill cells and signal wires are left out; a routed level shows its clock wires.
source flow/settings.tcl
source flow/outline.tcl
read_lefs
read_def $::env(FLOW_DEF)

lassign [lindex [channels u_sample_mem] 1] x0 y0 x1 y1
set middle [expr {($y0 + $y1) / 2}]
set area [list [expr {$x1 - 80}] [expr {$middle - 80}] [expr {$x1 + 140}] [expr {$middle + 80}]]

set options {}
foreach {control value} {Misc/Instances/Names false Nets/Power false Nets/Ground false Nets/Signal false {Instances/Physical/Fill cell} false} {
  lappend options -display_option [list $control $value]
}
save_image -area $area -width 340 {*}$options $::env(FLOW_PICTURE)
