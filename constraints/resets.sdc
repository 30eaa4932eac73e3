# rst_n asserts asynchronously and is released through the reset synchronisers, so it has no clock.
# Its paths are bounded to one clk period, and removal is left to the synchronisers.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
