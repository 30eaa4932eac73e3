# Picture of a placed level from its DEF: macros, cells and pins, without the supply grid
source flow/settings.tcl
read_lefs
read_def $::env(FLOW_DEF)
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(FLOW_PICTURE)
