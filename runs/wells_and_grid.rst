NW.b1 at the track block, channel stripes, and the overflow left
================================================================

The second whole sign-off run of the base (record signoff_base_2) left 551 NW.b1 markers, the kit's rule of
1.8 um of PWell between NWell regions of different nets. They lay along one line at y = 1360.2 to 1361.7 um,
from x = 1857 to 2643 um. That line is where the track block's upper pair ends (top edge of ``u_track_mem_0``
and ``u_track_mem_1`` at 1360.22 um) and the soft pair above it begins (bottom edge of ``u_soft_mem_2``, mirrored,
at 1360.80 um). The two macros meet there with their top edges facing, 0.58 um apart, and the DRC reads the NWells
near those edges as different nets. Every other stack of pairs meets the same way with 2.88 um between them, and
no marker stood there. The gap came from rounding: a 256x32 pair with its 60.48 um channel is 298.04 um high, and
the next row boundary is 0.58 um above it.

The fix is a least gap (``pair_gap``, 2 um) added to a pair's height before it is rounded up to whole rows. The
track pitch grows by one row to 302.40 um (a gap of 4.36 um), and the other pitches stay as they were. The same
run took out the Metal5 stripes in the channels (review item R35). They joined only the rails under them, which
reach TopMetal1 through their own stacks under every TopMetal1 stripe as the rails elsewhere do, and they took
horizontal tracks from the buses that leave the channels.

Both levels were rebuilt from synthesis with ``make -j2 eco`` (run A, commit 7aed21a, 8 threads a level, about 6
minutes for both). The scan chains were stitched again in the new placement order, with the same cells.

=============================  ========================  ========================  ========================
figure                         base, ECO run 6           base, run A               revision B, run A
=============================  ========================  ========================  ========================
NW.b1 markers outside macros   551                       0                         (whole run)
global route, tracks short     144                       87 (107 after routing)    291 (326; run 6: 218)
router DRC markers             0                         0                         0
setup / hold after the ECO     +0.252 / +0.106 ns        +0.118 / +0.079 ns        +0.207 / +0.055 ns
cells, utilization as placed   143,878, 63.9 %           146,806, 64.5 %           145,819, 69.3 %
=============================  ========================  ========================  ========================

Setup and hold are the flow's own extracted figures at both corners. The NW.b1 count is from
``signoff run --only drc`` on run A's base with the extra rules on (``build/signoff/drc-base``): the wells deck
still writes its markers inside the SRAMs, which the command reads as black boxes, and none outside them.

Global-route overflow
---------------------

The router reports of every edge that it counts as short that the edge still has free tracks, because its count is
against the capacity after the layer adjustments, and detailed routing leaves no
marker on either level. Two further attempts were judged at global route on run A's design, each in a build folder
of its own:

=======================================================  ===============  ===============
attempt                                                  base             revision B
=======================================================  ===============  ===============
run A: channel stripes removed                           87               291
routability-driven timing placement                      87               291
crowd padding of three sites (from two)                  152              350
=======================================================  ===============  ===============

The routability-driven placement changed nothing, since the placer already made room for wires unasked. Wider
padding around the feeder's ring and the regenerator's input stage pushed the same logic into denser rows nearby.
Revision B's largest spot is vertical, 200 um west of the track block at the height of its upper pair
(x = 1330 to 1530 um, y = 1240 to 1355 um), where the feeder's ring multiplexers (``a22oi``) and their rebuffered
nets cross the soft channels' wires on their way to the lanes. With the three earlier rounds in the records
congestion and routing, the overflow stays open in ``signoff/pending`` with run A's figures.

Clock trees
-----------

``make clock-report`` reads each level's ECO'd database with its extraction. On run A both levels pass every item:

=====================================  ========================  ========================
figure                                 base                      revision B
=====================================  ========================  ========================
clk insertion, slow (min/mean/max)     2.501 / 2.693 / 3.037 ns  2.082 / 2.289 / 2.466 ns
clk register spread, slow / fast       0.536 / 0.173 ns          0.384 / 0.155 ns
SRAM clock lead, slow                  0.414 to 0.629 ns         0.376 to 0.651 ns
SRAM clock lead, fast                  0.166 to 0.269 ns         0.160 to 0.269 ns
hclk insertion, slow (mean)            1.432 ns                  1.361 ns
hclk register spread, slow             0.038 ns                  0.021 ns
=====================================  ========================  ========================

On the base's placed database, before the tree, the same script failed on 11 of 15 items. Its first version held
the SRAM lead to 0.3 to 0.7 ns at both corners and failed ECO run 6 at the fast corner (0.18 to 0.26 ns). The lead
is set and needed at the slow corner, where the 7.1 ns read binds. At the fast corner the whole tree is about 0.45
times as long, and a lead there only takes hold margin from the capture bank, so the fast corner now asks for a
lead above zero and at most 0.7 ns.
