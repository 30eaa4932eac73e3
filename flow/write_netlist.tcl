source flow/settings.tcl
read_libraries
read_db $::env(FLOW_INPUT)

# Fill cells hold no logic
write_verilog -remove_cells [get_lib_cells $fill_cells] $::env(FLOW_BUILD)/final.v
