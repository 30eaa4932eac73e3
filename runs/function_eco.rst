Functional ECO of the estimator on the routed levels
====================================================

The ECO stage (``make eco``, eco/eco.mk and flow/function_eco.tcl) starts from each level's routed and
timing-ECO'd database of run C. It synthesizes the patched RTL copy with the frozen script and compares the fan-in
cones of every register, macro input and output port of the two synthesized netlists (flow/eco_cones.py). Every
estimator input whose cone differs in structure is rebuilt from the patched netlist's gates, with only register
outputs and ports taken over from the frozen level. Registers are matched by name, new scan flops are stitched
into the chains, and dead gates are swept. Each CORDIC then gets a placement region of its own, the other new
cells are placed with the frozen cells locked, only touched nets are routed, and the repair rounds of
flow/eco_rounds.tcl run on the extraction scaled by corner, with the frozen cells held.

The base now builds to GDS with the patched function, proved and simulated, and misses sign-off's slack by 34 ps
on frozen paths. Revision B stops at global route.

The base
--------

Stage of commit d6f0a7e (``make eco`` at eight threads), patch of 624764f. A clock leaf takes a
new flop only within 60 um of its buffer, else a copy of the buffer is put beside the flop.

==============================  ===============================================================================
figure                          base
==============================  ===============================================================================
cells added, removed            23,585, 15,294
frozen cells moved              545
registers added, removed        566, 172
scan chains                     12 of 1,167 flops
nets rerouted                   35,990
overflow                        149 tracks on the frozen level, 1,165 at the stage's global route, 305 after
                                the last round, router DRC 0
flow's timing                   setup -0.077 ns (TNS -0.3 ns) after five rounds; hold +0.100 ns
stage time                      740 s
==============================  ===============================================================================

The sign-off command was run on this layout with ``--only gatesim,slack,clocks,frozen,electrical`` (17 minutes,
excerpt signoff_base_eco_3). Gate simulation passes all 24 runs, frozen 7 of 7 with the generated exceptions,
electrical and clocks pass (clocks failed only on a pending row that no longer had a failure, since removed).
Slack misses by -0.034 ns setup on ``u_regen.write_mask`` into ``u_soft_mem_0`` (7 endpoints) and by -0.028 ns
recovery at the end of the frozen 50-buffer reset chain into ``u_regen.soft_wr_en``; hold is met (+0.114 ns).
Both are frozen paths, whose clocks the new leaf buffers moved. The layout netlist is proved equal to the patched
synthesis by the project's second equivalence link (EQUIVALENT, exit 0). Its first link, the patched synthesis
against the patched RTL, ran out of its 900 s budget on an earlier build with no answer (150 registers of the
feeder's coefficients unpaired), and has not been run again.

The layout before the leaf bound (commit 3be9622, excerpt signoff_base_eco_2) met setup in sign-off and missed
recovery by only 5 ps, but 135 new flops' clock pins reached 452 ps of slew at the typical corner against 150 ps,
since they had joined leaves a few hundred um off. Its flow timing was -0.192 ns, with 332 tracks short.

Revision B
----------

With every estimator input rebuilt (20,117 gates), revision B's new logic misses by -0.933 ns at global route with
2,822 tracks short, beyond the stage's own bar of -0.5 ns, so the stage stops there and revision B has no ECO'd
GDS. Its [frozen] list in signoff/kangri_mud_revb_eco_frozen.toml is still the one of the stage before 3be9622.

What made the stage sound
-------------------------

The first whole sign-off run of the ECO'd base (layout of 234b1f6, excerpt signoff_base_eco_1) failed gate
simulation on all twelve runs of the final netlist, with the synthesized netlist passing, and its equivalence
found 230 registers whose next states differ from the synthesis. The project's layout link gave the same verdict
(NOT-EQUIVALENT, the first point ``u_estimator.fit_dphi[3]``). The stage had taken 841 gate nets of the frozen
netlist into the new logic, 372 of them because their values agreed under random patterns and 469 by structure,
and the routed database does not keep a synthesized gate net's function under its name, since the frozen
flow's repairs rebuild logic. It had also kept every input whose cone differs in structure but agreed under
16,384 random patterns, which misses a change that only rare values show. Both are gone: inside the estimator
every input whose cone differs in structure is rebuilt (1,415 inputs against 443), and only register outputs and
ports are taken over. That doubled the new logic and the cells swept.

Attempts on timing
------------------

These ran before the stage was made sound, so their netlists are not the patched function (above), but their
placement and repair findings stand. All at eight threads, except the first two rows (seven).

=========================================  ======================  ======================  =========================
attempt                                    base                    revision B              what it showed
=========================================  ======================  ======================  =========================
version 2 as left (f451c42, macros freed)  -0.558 ns, TNS -27.8    stopped at global       new CORDIC cells spread
                                                                   route, -1.91 ns, 5,067  200 um from their first
                                                                   tracks                  places
pair register, CORDIC regions              -0.126 ns (reset chain  -0.190 ns, TNS -1.9,    regions halve the
                                           to u_regen), clk -0.05  1,661 tracks at GR      overflow; the reset
                                                                                           chain then binds
reset joined on slack, repair pricing      stopped at global       -0.42 ns, 2,379 tracks  pricing in the first
from the first repair                      route, reset -1.04 ns   at GR                   repair crowds the rows
reset branch, frozen cells freed in the    -0.128 ns, TNS -0.2     -0.504 ns, TNS -7.7     rounds unstable once
rounds                                                                                     frozen cells move
reset branch, frozen held, pricing in the  -0.075 ns, TNS -0.6     -0.249 ns, TNS -5.2     kept
rounds only (234b1f6)
=========================================  ======================  ======================  =========================

Figures are the flow's timing after the last round. The CORDIC's rotation pair is now counted in a register of its
own (patch commit 624764f) rather than decoded from the phase, which took 1.2 ns off its worst path at global
route. Each region is the nearest window whose rows are at most 30 % full of frozen cells and take the CORDIC at
65 %. Before the regions the new CORDIC cells were scattered over 560 x 480 um among the estimator's locked cells.
New flops with a reset take it from a buffer of their own on the reset tree's root, since joined to the tree's
leaves they had slowed the frozen chain that resets ``u_regen``'s write enables to -0.13 ns recovery. The layout
tool's own repair settings (tools/eco.mk) are given to the rounds after routing only.

Pictures
--------

``runs/kangri_mud_eco_placed.png`` and ``runs/kangri_mud_revb_eco_placed.png`` (``make eco-pictures``) show each
level as the stage placed it before routing (commit 3be9622), new cells in red. ``runs/kangri_mud_eco_routed.png``
(commit 3be9622) is the base's routed window that ``make pictures`` draws for every level.

Not done
--------

* No whole sign-off run of the sound base, and none of revision B. The base misses slack in the partial run
  above, which stands in signoff/pending.
* Revision B's stage stops at global route.
* The first equivalence link of the patched synthesis ended with no answer, and was not run again.
* The stage gives the same result only at a fixed thread count (eight).
