# Kangri-MUD, base outline: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"

# Planned size about 105,000 cells; the ceiling is twice that.
cells = 210000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode. Scan shift runs both clocks at 25 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Port budgets by interface; each applies to both directions of its interface.
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["ext_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Clocks and rst_n: driver only.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# The 18 SRAM macros as placed: 14 of 784.48 x 191.34 um and 4 of 416.64 x 118.78 um.
[[goal]]
figure = "macro_area_um2"
min = 2299000
max = 2300000

# Outline 1.2:1 wide.
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.19
max = 1.21

# Outline at 61 % utilization of the frozen netlist (1.912 mm2 of cells and 2.299 mm2 of macros), within
# half a point.
[[goal]]
figure = "die_area_um2"
min = 6985000
max = 7100000

# Throughput: at most 1,700 cycles an iteration at two lanes, half that rate at one.
[[goal]]
figure = "bench_lanes"
min = 1
max = 3

[[goal]]
figure = "iteration_rate_cycles"
value = "bench_iteration_cycles * min(bench_lanes, 2)"
max = 3400

# Latency from sample read to first LLR out.
[[goal]]
figure = "bench_max_llr_latency_cycles"
max = 13
