Fences, port buffers and the ECO stage
======================================

The first whole sign-off run (signoff_base_1) failed on 15 SRAM address pins over their slew limit, 117 ports with
no buffer, and four clock pins at 220 ps. The cause of the slew was the channel fences. Every channel between an
SRAM pair is an exclusive fence, and repair and clock buffers belong to no fence group, so legalisation put them
outside it: the buffer that drove ``u_sample_mem_1`` A_ADDR[8] stood just east of its fence, A_ADDR[7] of
``u_sample_mem_4`` was driven from 206 um north, and the clock leaf of ``u_sample_mem_4``'s capture flops stood 320
um from them. The flow had no port buffers at all.

The fix went in as one change. A cell whose loads all lie in one channel fence joins that fence before every
legalisation, then the cells that drive it. Port buffers are placed before timing-driven placement and kept. An ECO
stage on the routed database (``make eco``) then buffers every SRAM input over 0.48 ns, a fifth under the
Liberty's 0.595 ns because the sign-off extraction gives about 11 % more RC than the flow's, and repairs slew,
capacitance, setup and hold in up to four rounds, each with incremental routing of the nets it touched.

====  ========================================================  ===================  ===================
run   change                                                    base after ECO       revision B after ECO
====  ========================================================  ===================  ===================
0     ECO alone on routing run 15                               +0.471 / +0.081 ns,  not run
                                                                8 slew misses
1     fences joined, port buffers, margins, ECO                 +0.202 / +0.095 ns,  +0.415 / +0.074 ns,
                                                                14 slew misses       6 slew misses
2     a buffer at each SRAM pin over its limit                  +0.202 / +0.096 ns   +0.415 / +0.075 ns
3     SRAM inputs held to 0.48 ns, port buffers kept            +0.209 / +0.089 ns   +0.049 / +0.099 ns
5     port nets kept too (taken back: antenna misses)           +0.271 / +0.084 ns   +0.084 / +0.092 ns
6     port nets freed for routing                               +0.252 / +0.106 ns   +0.084 / +0.099 ns
====  ========================================================  ===================  ===================

Figures are setup and hold in the flow's own extraction, worst of both corners. In run 5 the router could not mend
antennas on nets that were kept, so run 6 frees the port nets when routing starts and keeps only the buffers. In
run 6 both levels have no slew or capacitance miss and no router DRC marker, 144 and 218 tracks short at global
route (1 to 5 tracks an edge), 143,878 and 146,206 cells, and utilization as placed of 63.9 % and 69.4 %.

Sign-off's slack, electrical and clocks checks on run 6 pass every item on both levels (setup +0.306 ns, hold
+0.119 ns on the base; +0.272 and +0.103 ns on revision B). The flow times both corners with one extraction model,
since the rules file has one, so its margins stand in for sign-off's corners. Not run on run 6 in that folder:
DRC, LVS, antennas and the static drop, which the second whole run of the base covers (signoff_base_2).
