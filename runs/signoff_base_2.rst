Second whole sign-off run of the base
=====================================

After the fences, port buffers and ECO stage (record eco), the base of ECO run 6 went through a whole run of the
sign-off command, again on a snapshot folder named by a copy of ``signoff/kangri_mud.toml``, with the extra DRC
rules off. It took 39 minutes at six cores. Its verdict lines are in runs/excerpts/signoff_base_2.txt.

27 checks passed, against 24 in the first run. Electrical and clocks now pass, and so does the crossing check on
every item: the one failure it printed was the open row for the old chain end, which nothing failed under any
more, so the row was removed. Slack passes in both modes at all three corners (setup +0.306 ns, hold +0.119 ns),
and so do equivalence, the RTL check, gate-level simulation, mutants, coverage, antennas, the grid, the static drop,
routing and LVS. The figures: 2.105 mm2 of cells, die 7.03 mm2 at 1.2001:1, 115.9 mW on the workload run.

=======================  ========================  ========================
item                     first run (run 11)        second run (ECO run 6)
=======================  ========================  ========================
checks passed            24                        27
setup / hold slack       +0.282 / +0.085 ns        +0.306 / +0.119 ns
SRAM pins over slew      15                        0
ports with no buffer     117                       0
clock pins over slew     4                         0
NW.b1 markers            552                       551
power                    114.6 mW                  115.9 mW
=======================  ========================  ========================

Open: 551 NW.b1 markers (PWell width between NWell regions of different nets, at least 1.8 um), which lie in a row
near y = 1360 um from about x = 1880 um, at the height of the track macros' block in the east column. Their cause is
not yet traced. The record check waits for a run with --record. Revision B has had sign-off's slack, electrical
and clocks checks on the same ECO run (all pass) but no whole run.
