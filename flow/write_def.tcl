source flow/settings.tcl
read_db $::env(FLOW_INPUT)
write_def $::env(FLOW_DEF)
