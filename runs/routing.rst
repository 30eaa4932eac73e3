Clock tree and routing of both levels
=====================================

The clock-tree, global-route and detailed-route stages came next, on the one-lane netlist, in a build folder of
their own (``make -j2 route`` with BUILD set). Every figure below is after extraction by the flow, at both corners.

The tree takes the SRAM clock pins 0.42 to 0.53 ns ahead of the registers' mean arrival (latency about 2.8 ns),
which gives the 7 ns reads of the capture banks their margin. Global routing then read 621 tracks short on the
base and 1,394 on revision B. The congestion map showed three causes. The router finds about 2.6 horizontal tracks
a micron at a channel mouth, not the 3.5 that the channel widths had assumed, so the 512x64 channels grew from 100
to 120 um. The full-width supply stacks under every TopMetal1 strap cut the vertical capacity there from 17 tracks
to 7, so the stacks keep Metal2 to Metal4 at least width. And the feeder's track ring and the regenerator's input
stage crowded their neighbours, so those cells are padded by two sites.

======  ===========================================================  ================  ================
run     change                                                       base              revision B
======  ===========================================================  ================  ================
2       clock-tree stage, global route after it                      621 (395)         1,394 (973)
4       a region for the feeder's ring (taken back)                  1,372 (980)       16,388 (4,879)
6       120 um channels, narrow supply stacks                        372 (242)         307 (208)
9       a second single-cut via beside each stack (taken back)       router DRC 498    router DRC 486
10      one two-cut Via4 under the channel stripes                   router DRC 0      router DRC 0
12      hold margin 0.15 ns in the tree's repair (taken back)        hold -0.106 ns    setup -0.454 ns
14      options moved to tools/, extraction by SPEF                  see below         see below
======  ===========================================================  ================  ================

Overflow is given as tracks short (gcell edges); the router DRC rows give the detailed router's markers. Run 9
broke the minimum-cut rule on Via4 and Metal5 spacing at every channel stripe, and run 10 mended it. A larger hold
margin in run 12 added buffers that cost setup and did not hold after extraction, so it was taken back.

=====================  ================  ================
run 14 (and 15)        base              revision B
=====================  ================  ================
overflow, global       350 (228)         383 (259)
router DRC markers     0                 0
setup WNS / TNS        +0.418 / 0 ns     -0.256 / -0.9 ns
hold WNS               -0.030 ns         -0.036 ns
cells                  142,103           142,223
cell area              2.111 mm2         2.084 mm2
utilization            64.0 %            68.8 %
=====================  ================  ================

The overflow left lies in spots of 1 to 3 tracks an edge against the adjusted capacity, where the router still
reports free tracks, and detailed routing leaves no marker. It moves by up to half when only chance changes the
placement (run 9 changed nothing but supply shapes, and the base went from 368 to 568 tracks). Revision B's setup
miss is lane 0's weight multiply (``weighted_2_9``) and the capture bank of sample macro 3 (-0.15 ns). The hold
misses are the write-mask pins of soft macro 4 at the fast corner and one scan input in lane 0. All of them met
their margins on the global routes' parasitics, and the flow has no repair after detailed routing yet.

Not run in this folder: equivalence, KLayout DRC and LVS, and the static drop with the narrow stacks. The whole
sign-off run of the base (record signoff_base_1) was taken on run 11's routed base.
