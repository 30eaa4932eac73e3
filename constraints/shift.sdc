# Scan shift mode
set ::kmud_mode shift
source constraints/clocks.sdc

# Shift holds the scan enable and the reset bypass on, so every flop loads its scan input
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/boundary.sdc
source constraints/streams.sdc
source constraints/ahb.sdc
source constraints/test.sdc

source constraints/resets.sdc
