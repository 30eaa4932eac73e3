# Functional mode
set ::kmud_mode func
source constraints/clocks.sdc

# Scan and the reset bypass are off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/boundary.sdc
source constraints/streams.sdc
source constraints/ahb.sdc
source constraints/test.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
