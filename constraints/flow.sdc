# Layout constraints: functional clocks and budgets, with scan_en and test_mode left free so that
# placement and repair also see the scan and reset bypass paths
set ::kmud_mode flow
source constraints/clocks.sdc
source constraints/boundary.sdc
source constraints/streams.sdc
source constraints/ahb.sdc
source constraints/test.sdc
source constraints/resets.sdc
source constraints/crossings.sdc

# test_mode and scan_en are held at 0 in func, and their paths (the reset bypass, the scan muxes and the
# scan_en tree) only work in shift, at 40 ns with 10 ns budgets at the ports. The bound leaves them that
# time here, where they would else meet func budgets.
set_max_delay 20.0 -from [get_ports {test_mode scan_en}]
