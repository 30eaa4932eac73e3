Functional ECO of the estimator on the routed levels
====================================================

The ECO stage (``make eco``, eco/eco.mk and flow/function_eco.tcl) starts from each level's routed and
timing-ECO'd database of run C. It synthesizes the patched RTL copy with the frozen script, compares the fan-in
cones of every register, macro input and output port of the two synthesized netlists (flow/eco_cones.py), and
patches the database: changed cones built anew, registers matched by name, new scan flops stitched into the chains,
dead gates swept. New cells are then placed with the frozen cells locked, only touched nets are routed, and the
repair rounds of flow/eco.tcl run on the extraction scaled by corner. The stage does not finish yet on either
level, so no ECO'd level has a DEF, GDS or views, and none has been through the sign-off command's layout checks.

Runs
----

All runs were made at four threads a level, both levels side by side. The frozen figures are those of run C as
make builds it (commit 70331ed and later, whose layout is unchanged).

============================  =====================  =====================  =====================
figure                        attempt 1, base        version 2, base        version 2, revision B
============================  =====================  =====================  =====================
patch                         estimator, version 1   estimator, version 2   estimator, version 2
cells added (ties)            8,329 (269)            12,606 (547)           12,572 (547)
cells swept                   5,491                  6,027                  6,001
registers added, removed      282, 172               560, 172               560, 172
scan chains                   1,143 or 1,144 flops   1,166 or 1,167         1,166 or 1,167
new cells from first places   up to 424 um           up to 1,107 um         up to 1,322 um
                              (150 on average)       (208 on average)       (244 on average)
overflow, frozen level        149 tracks             149 tracks             243 tracks
overflow at global route      137,190 tracks         735 tracks             7,025 tracks
setup at global route         -50.3 ns               -0.257 ns              -1.959 ns
hold at global route          -0.54 ns               +0.093 ns              +0.074 ns
after detailed routing        not reached            router DRC 0,          not reached
                                                     -0.739 ns setup
                                                     (TNS -31.2 ns), +0.090
                                                     ns hold, extracted
where it stopped              its own setup bar      repair round (RSZ-3017)  its own setup bar
============================  =====================  =====================  =====================

The frozen levels read +0.207 ns setup and +0.085 ns hold (base) and +0.106 ns and +0.069 ns (revision B) on
their own extraction in the same session.

Attempt 1 ran before the cone patch took an inverted input as its source, and its global routes kept far fewer
free tracks than the frozen flow's, so its overflow and slack say more about the script than about the layout. In
version 2 the base's patch routes and extracts with router DRC 0, and its first repair round then stops on
``u_soft_mem_4.u_macro/A_ADDR[5]``, where the repair tries to insert a buffer before a macro pin that is held
dont_touch, since the stage held the macros with the frozen cells. Commit be24868 frees the macros from that
hold; it was not run. The base's remaining setup miss is in the new CORDIC step (``u_cordic_*.x`` and ``y``, from
``phase``), which makes two 24-bit rotations a clock with variable shifts, about 37 logic levels and 8.5 ns of gate
delay, so placement alone cannot recover it. The patch's own synthesis of the estimator already showed that path
worst (-0.706 ns on ideal wires, eco/README.rst). A frozen reset buffer chain (``u_regen.soft_wr_en`` recovery)
also failed by about 0.7 ns at global route on both levels once new flops had joined it, and the stage now joins
them from their placed places; that too was not run to the end.

Revision B stops at global route. Its core is 66 % full against the base's 61 %, the ECO adds about 6,600 cells
net, and the estimator's area holds no free room. The placement picture (``make eco-pictures``,
``runs/kangri_mud_revb_eco_placed.png``, new cells in red) shows them spread from the north-centre down between
the macro columns, up to 1.3 mm from where their cones' pins lie, with the densest part at the north edge. That is
where the overflow and the -1.96 ns paths are. The base (``runs/kangri_mud_eco_placed.png``) shows the same
spread with more room. A fence or a placement region for the new cells, with the estimator's old cells allowed to
move, or spreading the new logic into the free rows of the channels, are the next steps to judge at global route.

Not done
--------

* The stage's script at the merge of be24868 holds changes from the last runs that were not run (macros freed,
  revision B placed at density 0.70), so the next ``make eco`` redoes both levels from the edit.
* Neither ECO'd level reached its DEF, GDS, views, equivalence, flow check, scan shift or the sign-off command's
  frozen and layout checks. The [frozen] exceptions (flow/frozen_except.py) were not generated from a finished run.
* The function of the ECO is checked on the patched RTL only (records Estimator ECO offset range and the ECO
  bench in eco/README.rst), and the sign-off command's function checks of the ECO'd design pass (lock, design,
  bench, coverage, mutants: SIGNOFF PARTIAL, commit 8d566a1's design with the pooled figure of 9 per mille).
