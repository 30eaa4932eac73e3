Congestion at the macro channels
================================

The first flow placed the two-lane netlist (203,786 cells) with 80 um channels and a 60 um east strip. Setup was
met within 12 ps, but the global router's estimate put 3 % of the die over capacity, up to 200 % at the east mouth
of the middle sample channel. The reference document "VeriLoC: Line-of-Code Level Prediction of Hardware Design
Quality from Verilog Code" (section Background and Related Work, Routing Congestion) traces such spots back to the
RTL lines whose nets cause them. The spots here were traced the same way: for each, the router's report lists the
nets over capacity, and the netlist gives the registers that drive them.

The maps showed three causes. The placer filled every channel to 42 to 53 % with unrelated logic (feeder
multiplexers, intake, AHB slave, lanes), and only about 160 of 1,100 cells in a west channel were its capture
bank, so their wires left the channel at both mouths. A 512x64 pair has 369 nets leaving its channel (read and
write data, mask, address, scan), too many for 80 um. And logic that reads one bit of all three sample pairs (the
feeder's slot multiplexer) settles above or below the column at that bit's x, so its wires climbed the 12 um die
margin, which has almost no vertical capacity.

====  ==========================================================  =================  ================
run   change (cumulative)                                         overflow (base)    WNS place / GR
====  ==========================================================  =================  ================
0     ties grouped by eight, Metal1 to Metal5, global route        43,998 (11,179)    -0.139 / -0.498
1     channel fences, pins over macro faces, channel stripes       63,144             -1.869 / -1.456
      joined to Metal1
2     stripes joined to TopMetal1 only, fence kept through scan    14,564 (4,253)     -1.763 / -8.819
3     channels 100 and 60 um, no register spreading                12,119 (3,572)     -0.117 / -2.208
4     80 um west corridor, east strip 150 um                       2,264 (1,148)      +0.099 / +0.302
5     intake region, compact east pins, scan_en bounded            4,266 (1,419)      -0.870 / -0.267
6     corridor 80 um, reset bypass bounded in the flow mode        965 (505)          +0.255 / +0.476
7     intake region 100 um off the column                          978 (713)          +0.235 / +0.212
8     LLR FIFO region (taken back, worse)                          3,704 (1,986)      +0.404 / +0.228
9     east strip 250 um (newer RTL, 188,946 cells)                 1,574 (1,134)      +0.527 / +0.282
====  ==========================================================  =================  ================

Runs 1 and 2 failed through faults of our own. Channel stripes joined to Metal1 laid a via array 3 mm long under
each stripe, which blocked vertical routing across the die. The scan swap recreated every flop and so dropped it
from its fence, and the capture flops stood outside the channels behind buffers (-1.87 ns on the 7.0 ns read).
Run 5 lost time on ``scan_en`` and reset-bypass paths that the flow's single SDC timed at functional budgets,
although they only switch in the shift mode. These were bounded as the shift mode allows, each with its reason in
``constraints/flow.sdc``.

The figures of runs 0 to 8 come from one snapshot of the two-lane RTL (181,504 cells), in build folders of their
own. The one-lane runs that followed are in the record placement_one_lane. Not tried: the regenerator's input stage
moved out of the east strip, and Metal5 or Metal3 adjustments below those of the closing notes.
