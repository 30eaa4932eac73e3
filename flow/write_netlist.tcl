source flow/settings.tcl
read_db $::env(FLOW_INPUT)
write_verilog $::env(FLOW_BUILD)/final.v
