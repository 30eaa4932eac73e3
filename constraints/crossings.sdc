# In func, clk and hclk are asynchronous. Every path between them ends on a kmud_sync first stage or on
# data that is held until the synchronised toggle arrives, so each is bounded to one clk period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# Hold across the crossing has no meaning between asynchronous clocks. The flow keeps these checks,
# because they then equal the in-phase shift clocks, and repairs them for that mode.
if {$::kmud_mode eq "func"} {
  set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
}

# hresetn enters the clk domain only through its reset synchroniser, and through the test_mode bypass
# in shift. Its bound counts the AHB budget of 9.0 ns at the port plus one clk period. In the flow's own
# mode test_mode is free, so the bypass paths of shift (10 ns at the port, 40 ns clocks) are bounded too.
set hresetn_bound [expr {$::kmud_mode eq "flow" ? 30.0 : 17.0}]
set_max_delay $hresetn_bound -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
if {$::kmud_mode eq "func"} {
  set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]
}
