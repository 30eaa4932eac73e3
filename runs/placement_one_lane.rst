Placement of the one-lane netlist
=================================

After ``LANES`` became 1 the flow ran with the settings of congestion run 9 (``make global_route`` at commit
48ba970). The netlist has 125,599 cells and 13,610 flops. The floorplan foretold the frozen netlist at
1,906,232 um2 of cells, and the base die came out at 2901.12 x 2420.52 um (1.199:1, 61.08 %). Revision B, from the
same frozen netlist, is 2683.20 x 2420.52 um with its east edge 217.92 um in (66.09 %). The 12 chains hold 1,134 or
1,135 flops, and the hclk flops end chain 11 behind its lockup latch.

=========================  ===============  ===============
figure                     base             revision B
=========================  ===============  ===============
setup after placement      -0.257 ns        +0.195 ns
setup at global route      +0.029 ns        +0.159 ns
TNS after placement        -1.2 ns          0
hold (ideal clocks)        -0.255 ns        -0.307 ns
overflow                   399 (235)        621 (409)
utilization as placed      62.64 %          67.0 %
=========================  ===============  ===============

Both levels are within 0.40 ns of the period after placement. The base's worst paths are the lane's residual adder
(edge 5, -0.26 ns) and the read of soft macro 6 into its capture bank (-0.25 ns), whose 7 ns read has no clock
skew to help it until the tree takes the SRAM clocks early (runs/excerpts/place_setup_lanes1.txt). Setup reads better
at global route, because the wires are then known.

The overflow left in the base sits about 200 um west of the track channel's mouth, on the feeder's window of track
words (u_feeder.ring), which is a crowd of logic rather than a channel. In revision B it lies beside the middle
sample channel's mouth, in the intake region, and in the centre at the track channel's height. Both stand in
signoff/pending. Hold is not judged before the clock tree, which the flow does not build yet.

Region densities before the tree (``make check-layout``, free area taken by cells):

====================  ======  ==========
region                base    revision B
====================  ======  ==========
above west column     55.1 %  64.3 %
below west column     55.3 %  64.7 %
centre                52.6 %  58.7 %
east column           33.6 %  38.3 %
east strip            54.1 %  62.2 %
====================  ======  ==========

The areas beside the west column in revision B stand close to the 65 % limit before tree and repair growth, so the
next runs must watch them.
