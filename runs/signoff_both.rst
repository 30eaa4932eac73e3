Recorded whole sign-off runs of both levels
============================================

At commit 0b7cecc, ``make eco gds views`` built both levels from the frozen netlist again and gave run A's layout
(record wells_and_grid) with the same figures: base setup +0.118 ns and hold +0.079 ns, revision B +0.207 and
+0.055 ns in the flow's own extracted timing, router DRC 0 on both. The sign-off command then ran whole on each level
in turn, with ``--record -j 8`` on the project's own configuration (``signoff/kangri_mud_revb.toml``, then
``signoff/kangri_mud.toml``), in both modes and at the slow, typical and fast corners. The extra DRC rules were off;
the base passed them in a run of their own on the same layout (record wells_and_grid). The verdict lines and notes
are in runs/excerpts/signoff_revb_1.txt and runs/excerpts/signoff_base_3.txt, and the figures in runs/signoff.csv,
which ``signoff run --record`` wrote. During the revision B run the wording of the two overflow rows in ``signoff/pending`` changed
(commit 53d5513); no file that a check reads otherwise changed.

=========================  ==============================  ==============================
item                       base (``kangri_mud``)           revision B (``kangri_mud_revb``)
=========================  ==============================  ==============================
verdict                    SIGNOFF PASS, 29 checks passed  SIGNOFF PASS, 29 checks passed
time at eight cores        85 minutes (DRC 5075 s of it)   72 minutes (DRC 4331 s of it)
setup / hold slack         +0.217 / +0.101 ns              +0.307 / +0.107 ns
timed endpoints            62,864, 8,347 excepted          62,864, 8,347 excepted
cell area                  2.145 mm2                       2.115 mm2
die area                   7.032 mm2 (1.2001:1)            6.503 mm2
wire length                9.179 m                         9.132 m
power (workload run)       122.1 mW                        116.2 mW
mutants caught             30 of 30, 17 of 20 in control   30 of 30, 17 of 20 in control
=========================  ==============================  ==============================

Both levels pass the whole run: SIGNOFF PASS with 29 checks each, none failed and none open; frozen, rebuilt,
levels, faults and record do not apply (the record check writes the figures and compares none in a first run).
Slack passes in both modes at the three corners on both levels, and so do the clocks, crossings, electrical, grid,
static drop, antenna, routing, DRC and LVS checks. Against the second whole run of the base (record signoff_base_2,
ECO run 6 at commit 1cd97b8) the base now passes the DRC, since the NW.b1 markers are gone (record
wells_and_grid), and the crossings row that was left over is gone too. Its setup slack is lower on run A's layout
(+0.217 against +0.306 ns), and its power higher (122.1 against 115.9 mW), with 2,928 more cells after the ECO
(146,806 against 143,878).

What the runs did not check, from their notes: the crossing search leaves out mode shift, which only shifts the
chains (the scan shift simulation covers them, record own_checks); equivalence and the RTL check compare with
``scan_en`` and ``test_mode`` at 0 and leave out ``scan_out``; the RTL check rests 1,834 of 45,617 compare points on
20,000 random cycles rather than a proof (the project's own equivalence check, ``make equiv``, proves the final
netlists equal to the RTL in two links); power leaves out glitches; the static drop takes ideal supplies at the
TopMetal1 pins; the router's checker skips some LEF58_ENCLOSURE rules; the DRC and LVS take the SRAMs as black
boxes; and the DRC did not check layer density, since the block's GDS has no metal or Activ fill.
