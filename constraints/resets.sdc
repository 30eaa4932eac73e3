# rst_n asserts asynchronously and is released through the reset synchronisers, so it has no clock.
# Its paths are bounded to one clk period, and removal is left to the synchronisers.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The assertion of rst_n reaches outputs through the registers' clear pins, and with test_mode also
# around the synchronisers. An asynchronous assertion has no clock to be timed against; its release is
# timed above and through the synchronisers.
set_false_path -from [get_ports rst_n] -to [all_outputs]
