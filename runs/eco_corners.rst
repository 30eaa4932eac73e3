ECO on sign-off's corner capacitance (run C)
============================================

Run B's recorded whole run of revision B failed one setup path at the slow corner by 0.173 ns, where the flow's own
extracted timing had +0.235 ns (record signoff_runb). Sign-off extracts with the kit's nominal rules and times the
slow corner with that capacitance times 1.12 and the fast corner with 0.88, and the flow's ECO stage had judged and
repaired on the nominal extraction at both corners. The missing path ends in an ``and4_1`` and a ``nand3_1`` that
drive 0.15 and 0.09 pF, at slews over 1 ns, where 12 % more capacitance moves the arrival by some 0.4 ns.

The ECO stage now reads each extraction as sign-off does: ``flow/spef_scale.py`` writes a copy of the SPEF with every
capacitance times 1.12 for the slow corner and times 0.88 for the fast one, and the stage times, repairs and
reports on those. Nothing else changed, so the placed and routed databases before the ECO are run B's, and the
stage was run again on both levels (run C, in a build folder of its own, 8 threads a level).

=========================================  ===============  ===============  ===============  ===============
figure                                     base, run B      base, run C      rev. B, run B    rev. B, run C
=========================================  ===============  ===============  ===============  ===============
flow, routed before the ECO: setup / hold  +0.206 / +0.070  +0.030 / +0.054  +0.085 / +0.047  -0.037 / -0.005
flow, after the ECO: setup / hold          +0.448 / +0.111  +0.207 / +0.085  +0.235 / +0.053  +0.106 / +0.069
ECO rounds                                 3                4                4                2
cells after the ECO                        146,593          146,648          144,789          144,836
sign-off, setup / hold (func)              +0.023 / +0.121  +0.168 / +0.110  -0.173 / +0.062  +0.329 / +0.079
=========================================  ===============  ===============  ===============  ===============

Run B's figures in the flow are on the plain extraction and run C's on the scaled one. With the scaling the flow
read the base's routed setup as +0.030 ns, against sign-off's +0.023 ns on the finished base, so the two now agree
within a few picoseconds where they were 0.4 ns apart. The sign-off figures of run C come from ``signoff run
--only slack`` on each level (both modes, three corners, sign-off's own extraction), run on run C's DEF with the
committed configuration; revision B's run also reported the pending row for run B's miss as one under which nothing
fails, and the row was removed. The figures were renewed in ``runs/signoff.csv`` by ``--only slack --record``.

The project's own checks pass on run C (``make -k check-layout flow-check clock-report equiv`` at commit 5ed75ee):
the flow's last stage meets setup and hold with no slew or capacitance miss and no router marker, both final
netlists are proved equal to the RTL, and the clk spread is 0.418 ns (base) and 0.362 ns (revision B), with the
overflow and the tree's aim open as before.

The whole sign-off runs of run C, made afterwards, give SIGNOFF PASS on both levels with the same slacks (record
signoff_runc). Run C's views were then read back and its pins compared (records views_readback and pin_compare),
and the pictures in runs/ are drawn from it.
