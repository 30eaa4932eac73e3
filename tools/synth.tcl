# Synthesis of the top for layout, run as: gatesyn tools/synth.tcl
# Settings come from the environment that tools/tools.mk exports.
set top $::env(DESIGN_TOP)
set_thread_count $::env(SYNTH_THREADS)

# Libraries: the slow corner first, so that it gives the units; the macros' views last
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) { read_liberty $lib }
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF) {*}$::env(MACRO_LEFS)

# Registers pair by name with the RTL and hold its polarity, for the equivalence and RTL checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources from the file list; a path is taken from the project root, else from the list's folder
set list $::env(RTL_FILES)
set sources {}
foreach line [split [read [open $list]] "\n"] {
  set line [string trim [regsub {//.*$} $line ""]]
  if {$line eq "" || [string match "#*" $line]} continue
  if {![file exists $line]} { set line [file join [file dirname $list] $line] }
  lappend sources $line
}
read_rtl -top $top {*}$sources

read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)
# The inner stages guide the equivalence check
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_OUT)/stages

report_results
report_cell_usage > $::env(SYNTH_OUT)/synth_cells.rpt
report_design_area > $::env(SYNTH_OUT)/synth_area.rpt
write_netlist $::env(SYNTH_OUT)/synth.v
