The project's own checks on both levels
========================================

The checks that ``make signoff`` runs besides the sign-off command, on the build of commit 0b7cecc (``make eco gds
views``, which gave run A's layout again with the same figures), run by ``make -k check-layout flow-check
clock-report equiv scan-shift`` and ``make lanes xcheck`` at that commit. Every item passed or stands open under its
pending row.

=========================  ===============================================  =============================================
check (make target)        base (``kangri_mud``)                            revision B (``kangri_mud_revb``)
=========================  ===============================================  =============================================
utilization                61.09 % of the frozen netlist (target 61 %),     66.10 % (target 66 %), 67.57 % as placed,
(check-layout, flow)       62.59 % as placed, 64.5 % after the ECO          69.3 % after the ECO
aspect                     2904.96 x 2420.52 um, 1.200:1                    (not a target of revision B)
macros, orientation,       18 of 18 as planned, all at R0 or MX, no cell    the same
keep-outs                  within 4 um of a macro
pin sides                  none misplaced                                   none misplaced
pins kept (revision B)     (the base is the reference)                      0 pins off the base's places
chains                     12 of 1,134 or 1,135 flops                       the same
layers                     signals Metal1 to Metal5, no supply on           the same
                           TopMetal2
region density             no region over 65 %                              no region over 65 %
flow's last stage          0 unconstrained, 0 unmatched SDC, 0 ports        the same; setup +0.207 ns, hold +0.055 ns;
(flow-check)               without a buffer, supply joined; setup           overflow 326 tracks open
                           +0.118 ns, hold +0.079 ns, 0 slew or
                           capacitance misses, router DRC 0; overflow
                           107 tracks open
clock skew and insertion   clk slow 2.501 / 2.693 / 3.037 ns (min, mean,    clk slow 2.082 / 2.289 / 2.466 ns, spread
(clock-report)             max), spread 0.536 ns; fast spread 0.173 ns;     0.384 ns; fast 0.155 ns; hclk slow 1.361 ns
                           hclk slow mean 1.432 ns, spread 0.038 ns; SRAM   mean, 0.021 ns; SRAM lead 0.376 to 0.651 ns
                           clock lead 0.414 to 0.629 ns (slow)
equivalence (equiv)        the final netlist equals the RTL, links          the same
                           synthesis and layout both proved
scan shift (scan-shift)    12 chains of 1,134 or 1,135 flops pass           the same
bench (lanes, xcheck)      eleven runs pass at one, two and three lanes;    (one RTL)
                           the four-state registers run passes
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
revision B against a copy of the base's pin list  'FAIL pins-kept 1 pins off the base's places
with ``ahb_haddr[0]`` 10 um further east          {ahb_haddr[0]}', exit 1
revision B with a target utilization of 70 %      'FAIL utilization 66.10 % of the frozen netlist
                                                  (target 70 %)', exit 1
a copy of revision B's placed database with       'FAIL density regions over 65 %: {below west
every third standard cell moved to y = 30 um      column}' (190.5 %), exit 1
a copy of revision B's ECO log whose last setup   'FAIL flow.kangri_mud_revb.setup setup wns -0.031
line reads -0.031 ns                              ns', exit 1
================================================  ======================================================
