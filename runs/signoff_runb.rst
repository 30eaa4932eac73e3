Recorded whole sign-off runs of run B
=====================================

Run B (commit d9b327c, record clock_tree) was built from an empty ``build/`` in a fresh clone of commit de5b1c5 by
``make signoff SIGNOFF_OPTIONS="--record -j 8"``. That target builds both levels to GDS and views, runs the
project's own checks (record own_checks, all passed or open under their rows) and then the sign-off command whole on
each level in turn, with ``--record``, in both modes and at the slow, typical and fast corners, with the kit's main
and extra DRC rules. The clone held no copy of the locked limits beside it, so the lock check had nothing to compare
there (not applicable). It passes in the working copy (``signoff run ... --only lock``). The verdict lines are in
runs/excerpts/signoff_base_runb.txt and runs/excerpts/signoff_revb_runb.txt, and the figures in runs/signoff.csv.

=========================  ==============================  ==============================
item                       base (``kangri_mud``)           revision B (``kangri_mud_revb``)
=========================  ==============================  ==============================
verdict                    SIGNOFF PASS, 28 checks passed  SIGNOFF FAIL, 27 passed, slack
                                                           failed
time at eight cores        81 minutes (DRC 4860 s of it)   72 minutes
setup / hold slack         +0.023 / +0.121 ns              -0.173 / +0.062 ns
cells placed, cell area    146,593, 2.120 mm2              144,789, 2.095 mm2
die area                   7.032 mm2 (1.2001:1)            6.503 mm2 (2686.56 x 2420.52 um)
wire length                9.456 m                         9.129 m
power (workload run)       113.2 mW (run A 122.1 mW)       109.5 mW (run A 116.2 mW)
static drop VDD / VSS      0.661 / 0.665 %                 0.647 / 0.595 %
mutants caught             30 of 30, 17 of 20 in control   30 of 30, 17 of 20 in control
=========================  ==============================  ==============================

Both outlines meet the new goals on die area (base 6,985,000 to 7,100,000 um2, revision B 6,465,000 to
6,560,000 um2) and revision B's height. Power fell by 8.9 and 6.7 mW against run A. Run B has a smaller clock tree and
fewer hold cells (record cells_added), but power was not broken down by cell class, so that is not shown to be the
cause.

Revision B's miss
-----------------

One of 29,345 endpoints missed setup in mode func at the slow corner, by 0.173 ns::

    fail setup/func/slow_1p08V_125C: -0.17278 ns (at least 0), u_feeder.half_c$_DFF_PP0_/Q to
      u_lane_0.sample_2[8]$_DFF_P_/D; 1 of 29345 endpoints miss, by 0.1728 ns in all

The path ends in weak cells that drive long routes (sign-off's report):

.. code-block:: text

     1  151.5266    0.9653    1.2006    8.1986 ^ remap22581/X (sg13g2_and4_1)
     1   92.1812    1.3356    1.5334    9.7320 v _143512_/Y (sg13g2_nand3_1)
                    1.3361    0.0157    9.7476 v u_lane_0.sample_2[8]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                             -0.6270    9.5749   library setup time

The flow's own extracted timing gave this path +0.235 ns. Sign-off times the slow corner with the extraction's
capacitance times 1.12 and the fast corner with 0.88, while the flow's ECO judged and repaired on the plain
extraction. On paths whose cells drive 0.1 pF and more at slews over 1 ns, as here, the 12 % moves the arrival by
0.4 ns. The base's worst path, into the mask pin ``A_BM[31]`` of ``u_soft_mem_0``, is of the same kind: +0.023 ns at
sign-off against +0.663 ns in the flow.

The miss stood in ``signoff/pending`` at 1.0 (commit 21fbed9). The fix is in the ECO stage, which now judges and
repairs on the extraction scaled as sign-off scales it (run C, record eco_corners), and the row was removed.

What the runs did not check, from their notes: the crossing search leaves out mode shift; equivalence and the RTL
check compare with ``scan_en`` and ``test_mode`` at 0 and leave out ``scan_out``, and the RTL check rests part of
its compare points on random cycles rather than a proof (``make equiv`` proves the final netlists equal to the RTL
in two links); power leaves out glitches; the static drop takes ideal supplies at the TopMetal1 pins; the DRC and LVS
take the SRAMs as black boxes; and the DRC did not check layer density, since the block's GDS has no fill.
