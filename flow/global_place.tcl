source flow/settings.tcl
open_stage $::env(FLOW_INPUT)
pad_crowds

# Wire length and room for routes only: the netlist stays as it is until the chains are stitched
global_placement -density $place_density

estimate_parasitics -placement
report_design_area
save_stage global_place
