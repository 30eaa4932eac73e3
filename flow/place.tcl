source flow/settings.tcl
open_stage $::env(FLOW_INPUT)
pad_crowds

# Tie cells keep their groups, which repair would split into one tie for each pin
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}

# A buffer at every port that switches, placed with the design. Ports that the command leaves out get
# one each by hand. The buffers and the port nets are kept as they are, since repair rebuilt one buffer
# into an inverter and put an inverter between another and its port.
buffer_ports -buffer_cell $port_buffer
foreach port [unbuffered_ports] {
  insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports $port]] \
    -buffer_name port_buffer -net_name port_net
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
  }
}
puts "ports without a buffer: [llength [unbuffered_ports]]"

# Timing-driven placement from the first one, with the chains in place. Registers are not spread along
# late paths: that moved the capture banks up to 330 um from their macro pins, onto the 7 ns read path.
global_placement -timing_driven -skip_register_spreading -skip_initial_place -density $place_density
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
join_fences
detailed_placement

# Setup at the slow corner with the derates and uncertainties of the constraints. Hold waits for the clock
# tree, since on ideal clocks it only padded paths that the tree then changed.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
join_fences
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
puts [format "wns %.3f ns, tns %.1f ns (setup, slow corner)" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts [format "wns %.3f ns (hold, ideal clocks)" [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -format end > $::env(FLOW_BUILD)/place_setup.rpt
report_checks -path_delay max -fields {slew cap fanout} > $::env(FLOW_BUILD)/place_worst.rpt

# Every supply pin on the grid
foreach net {VDD VSS} { check_power_grid -net $net }
save_stage place
