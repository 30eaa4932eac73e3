Recorded whole sign-off runs of run C
=====================================

Run C (commit 5ed75ee, record eco_corners) is run B's layout with the ECO stage judging and repairing on the
extraction scaled by corner as sign-off scales it. Its whole runs were made on a new machine, in a working copy of
commit 5a256b4 with an empty ``build/``, by ``make signoff SIGNOFF_OPTIONS="--record -j 8"``. That target built
both levels to GDS and views in 5 minutes (8 threads a level, two levels side by side), ran the project's own checks
(all passed or open under their rows) and then the sign-off command whole on each level in turn, with
``--record``, in both modes, at the slow, typical and fast corners, and with the kit's main and extra DRC rules.
The locked limits stood beside this copy, so the lock check ran and passed. While the runs went on, only records,
open rows and proofs changed in the working copy, none of which the sign-off command reads as a design input. The
verdict lines are in runs/excerpts/signoff_base_runc.txt and runs/excerpts/signoff_revb_runc.txt, and the figures
in runs/signoff.csv (commit 7c5dfda).

=========================  ==============================  ==============================
item                       base (``kangri_mud``)           revision B (``kangri_mud_revb``)
=========================  ==============================  ==============================
verdict                    SIGNOFF PASS, 29 checks passed  SIGNOFF PASS, 29 checks passed
time at eight cores        61 minutes (DRC 3663 s of it)   62 minutes (DRC 3587 s)
setup / hold slack         +0.168 / +0.110 ns              +0.329 / +0.079 ns
  (run B)                  (+0.023 / +0.121 ns)            (-0.173 / +0.062 ns)
worst setup path           ``u_regen.write_mask[0]`` to    ``u_feeder.half_c`` to
                           ``u_soft_mem_0`` ``A_BM[31]``   ``u_lane_0.sample_2[8]``
shift mode, hold at fast   +0.121 ns                       +0.079 ns
cells placed, cell area    146,648, 2.120 mm2              144,836, 2.095 mm2
die area, utilization      7.032 mm2 (1.2001:1), 64.1 %    6.503 mm2 (2686.56 x 2420.52 um),
                                                           69.0 %
wire length                9.457 m                         9.130 m
power (workload run)       113.2 mW, 31.9 mW of it clock   109.5 mW, 29.1 mW of it clock
static drop VDD / VSS      0.661 / 0.666 %                 0.646 / 0.595 %
mutants caught             30 of 30, 17 of 20 in control   30 of 30, 17 of 20 in control
=========================  ==============================  ==============================

Revision B's setup path of run B, which its whole run had missed by 0.173 ns, now passes with +0.329 ns, and the
base's worst path, into an SRAM mask pin, rose from +0.023 to +0.168 ns. Hold fell by 0.011 ns on the base and rose
by 0.017 ns on revision B. Everything else is within a few tenths of a percent of run B, as it should be for an
ECO stage that added 55 (base) and 47 (revision B) cells and rerouted the nets that they touched. Both outlines meet
the goals on die area and revision B's height.

The three control mutants that survive (92, 101 and 108) are the ones of run B. All three are now shown to change
no output or, for 101, argued with one step unproved (record function_checks), and the sign-off command counts
them as survivors, since it takes only its own proofs.

What the runs did not check, from their notes: the crossing search leaves out mode shift; equivalence and the RTL
check compare with ``scan_en`` and ``test_mode`` at 0 and leave out ``scan_out``, and the RTL check rests 1,839 of
its 45,617 compare points on 20,000 random cycles rather than a proof (``make equiv`` proves the final netlists
equal to the RTL in two links); power leaves out glitches; the static drop takes ideal supplies at the TopMetal1
pins; the DRC and LVS take the SRAMs as black boxes; and the DRC did not check layer density, since the block's GDS
has no fill. The project's own open items (global-route overflow and the clock tree's aim) are not checks of the
sign-off command and stand in ``signoff/pending`` with run C's figures.
