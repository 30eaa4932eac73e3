The project's own checks on both levels
========================================

The checks that ``make signoff`` runs besides the sign-off command, on run C (commit 5ed75ee), from the working
copy of commit 5a256b4 in which ``make signoff SIGNOFF_OPTIONS="--record -j 8"`` rebuilt both levels from an empty
``build/`` (record signoff_runc). It runs ``make -k check-layout flow-check clock-report equiv scan-shift lanes
xcheck`` before the sign-off command. Every item passed or stands open under its pending row. Earlier versions of
this record had the same checks on run A (commit 0b7cecc) and run B (commit d9b327c) with the same verdicts.

=========================  ===============================================  =============================================
check (make target)        base (``kangri_mud``)                            revision B (``kangri_mud_revb``)
=========================  ===============================================  =============================================
utilization                61.09 % of the frozen netlist (target 61 %),     66.10 % (target 66 %), 67.54 % as placed,
(check-layout, flow)       62.56 % as placed, 64.1 % after the ECO          69.0 % after the ECO
aspect                     2904.96 x 2420.52 um, 1.200:1                    (not a target of revision B)
macros, orientation,       18 of 18 as planned, all at R0 or MX, no cell    the same
keep-outs                  within 4 um of a macro
pin sides                  none misplaced                                   none misplaced
pins kept (revision B)     (the base is the reference)                      0 pins off the base's places
chains                     12 of 1,134 or 1,135 flops                       the same
layers                     signals Metal1 to Metal5, no supply on           the same
                           TopMetal2
region density             no region over 65 %                              no region over 65 %
flow's last stage          0 unconstrained, 0 unmatched SDC, 0 ports        the same; setup +0.106 ns, hold +0.069 ns;
(flow-check)               without a buffer, supply joined; setup           overflow 243 tracks open
                           +0.207 ns, hold +0.085 ns on the scaled
                           extraction, 0 slew or capacitance misses,
                           router DRC 0; overflow 149 tracks open
clock skew and insertion   clk slow 2.569 / 2.804 / 2.986 ns (min, mean,    clk slow 2.245 / 2.429 / 2.607 ns, spread
(clock-report)             max), spread 0.418 ns, over the tree's aim of    0.362 ns, open as on the base; fast
                           0.15 ns, which the report prints as an open      0.148 ns; hclk slow 1.306 ns mean, 0.026 ns;
                           item from commit 8eea803 on; fast spread
                           0.144 ns; hclk slow                              SRAM lead 0.333 to 0.618 ns
                           mean 1.313 ns, spread 0.042 ns; SRAM clock lead
                           0.364 to 0.632 ns (slow)
equivalence (equiv)        the final netlist equals the RTL, links          the same (36 s and 6 s)
                           synthesis and layout both proved (35 s and 6 s)
scan shift (scan-shift)    12 chains of 1,134 or 1,135 flops pass           the same
bench (lanes, xcheck)      eleven runs pass at one, two and three lanes in  (one RTL)
                           the four-state simulator; the short four-state
                           registers run passes
=========================  ===============================================  =============================================

The block is one level: it holds no hardened partition, so flat timing across a hierarchy does not apply and no
check of it was run.

Seen to fail
------------

The bench, the four-state run, the case comparison and the model's self-test were seen to fail in the tests
README, the scan shift in the scan README, and the clock report on the placed base before its tree (record
wells_and_grid). The layout and flow checks were run once on bad copies, each in a folder of its own under
``/tmp``, with the same settings as ``make`` gives them:

================================================  ======================================================
bad input                                         result
================================================  ======================================================
the pending list without the base's               'FAIL clk.slow.tree-aim 0.420 ns (aim 0.15 ns)', exit 1
``clock_spread`` row (run B)
revision B against a copy of the base's pin list  'FAIL pins-kept 1 pins off the base's places
with ``ahb_haddr[0]`` 10 um further east          {ahb_haddr[0]}', exit 1
revision B with a target utilization of 70 %      'FAIL utilization 66.10 % of the frozen netlist
                                                  (target 70 %)', exit 1
a copy of revision B's placed database with       'FAIL density regions over 65 %: {below west
every third standard cell moved to y = 30 um      column}' (190.5 %), exit 1
a copy of revision B's ECO log whose last setup   'FAIL flow.kangri_mud_revb.setup setup wns -0.031
line reads -0.031 ns                              ns', exit 1
revision B's ECO log of run C with the pending    'FAIL flow.kangri_mud_revb.overflow overflow of 243
list without the overflow rows                    tracks after the stage's last routing', exit 1
================================================  ======================================================

The flow check read the first overflow count of the ECO log until run C, which is the routed database's count
before the ECO's rounds (141 and 238 tracks), and printed it as the count at global routing. It now takes the last
count in the log, after the ECO's last round (149 and 243 tracks), as the table above gives them. The own checks
of the whole runs were made before that change and printed 141 and 238. With a copy of that log whose last round
reads 0 tracks the new reading printed 'ok ... overflow of 0 tracks'.
