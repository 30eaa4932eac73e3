# rst_n asserts asynchronously and is released through the reset synchronisers, so it has no clock.
# Its paths are bounded to one clk period, and removal is left to the synchronisers. In shift, and in
# the flow's own mode where test_mode is free, test_mode passes it around the synchronisers to every
# register: that path works only in shift, at 40 ns with 10 ns budgets at the ports, so it gets 20 ns.
set reset_bound [expr {$::kmud_mode in {shift flow} ? 20.0 : 8.0}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
