Functional ECO of the estimator on the routed levels
====================================================

This record describes the ECO as it ran up to commit 6d96059, from the files named below at their places then
(they are now in ``eco/``). The ECO's patches are in the RTL since commit 28f0fd3, and run D (record run_d) lays
out both levels from that RTL, which replaces the ECO'd levels.

The ECO stage (``make eco``, eco/eco.mk and flow/function_eco.tcl) starts from each level's routed and
timing-ECO'd database of run C. It synthesizes the patched RTL copy with the frozen script and compares the fan-in
cones of every register, macro input and output port of the two synthesized netlists (flow/eco_cones.py). An
estimator input whose cone differs in structure is rebuilt from the patched netlist's gates unless SAT proves
its two cones equal, and only register outputs and ports are taken over from the frozen level. Registers are
matched by name, new scan flops are stitched into the chains, and dead gates are swept. Each CORDIC then gets a
placement region of its own, the other new cells are placed with the frozen cells locked, only touched nets are
routed, and the repair rounds of flow/eco_rounds.tcl run on the extraction scaled by corner. Before each round
the frozen cells on paths within 0.15 ns of the limit are released to the repair. On the base, nets of frozen cells
alone are kept from the repairs before routing.

Both levels now build to GDS and views with the patched function. The base meets timing in the flow's own timing,
and revision B misses it there by 0.117 ns while sign-off's extraction reads its slack met. **Revision B's ECO'd
level gives SIGNOFF PASS** in a whole recorded run (30 checks). The base's whole run was killed for memory before
its verdict, with every check that had ended passing.

The layouts
-----------

Stage of commit 16f6b94 (``make eco`` at eight threads), patch of 42ba04a, in which the gain restore table's row
is held at its last entry (review item R52). Revision B's layout was made at e5114b8; the stage's change since
then takes a branch on the base only, so it is the same.

==============================  ======================================  ======================================
figure                          base                                    revision B
==============================  ======================================  ======================================
estimator inputs rebuilt        472 of 1,411 unlike in structure (939 proved equal by SAT), 12,903 gates
standard cells, frozen to       146,648 to 154,403                      144,836 to 153,148
ECO'd
cells added, removed            15,626, 7,871                           16,147, 7,835
frozen cells resized, moved     1, 398                                  0, 683
registers added, removed        566, 172                                566, 172
scan chains                     12 of 1,167 flops                       12 of 1,167 flops
nets rerouted                   19,476                                  24,762
new cells from first places     188 um on average                       234 um on average
overflow                        149 frozen, 1,322 at the stage's        243 frozen, 1,934 at the stage's
                                global route, 294 after the last        global route, 580 after the last
                                round; router DRC 0                     round; router DRC 0
new logic at global route       +0.371 ns                               +0.131 ns
flow's timing, frozen level     setup +0.207 ns, hold +0.085 ns         setup +0.106 ns, hold +0.069 ns
flow's timing, routed           -0.335 ns, then +0.152 ns after one     -0.582 ns, then -0.117 ns (TNS -1.7)
                                round; hold +0.085 ns                   after five rounds; hold +0.097 ns
stage time                      223 s (247 s in release 1.2's run)      399 s (387 s in release 1.2's run)
frozen level's flow time,       277 s in release 1.2's run              240 s in release 1.2's run
floorplan to its timing ECO
==============================  ======================================  ======================================

Revision B's worst paths in the flow are the multiplier's products (``mul_product``), whose new gates stand up
to 400 um east of their registers, since the region of ``u_cordic_0`` took the rows around them.

Sign-off
--------

Each level had a whole recorded run (``signoff run ... --record``, at ``-j 6`` and ``-j 8``), the two at once.
Both were killed by the kernel for memory near their end (the sign-off command itself held 19 GB), so neither
printed a verdict:

* Revision B (excerpt signoff_revb_eco_1): all 28 checks that ended passed, among them slack (42 of 42 items,
  setup +0.047 ns at the slow corner, hold +0.055 ns at the fast corner), gate simulation 24 of 24, equiv, rtl,
  frozen 7 of 7, clocks, LVS, IR, mutants and coverage. Its DRC decks' logs report 0 errors; the run was killed
  after them.
* The base (excerpt signoff_base_eco_4): every check that ended passed, slack 42 of 42 (setup +0.182 ns, hold
  +0.101 ns), gate simulation, equiv, rtl, frozen, clocks, LVS, IR, mutants. Two of its DRC decks had not ended.

Revision B was then run again alone (``-j 4 --record``, 80 minutes, excerpt signoff_revb_eco_2), on its layout
rebuilt by the stage of 16f6b94, whose DEF is the same to the byte: **SIGNOFF PASS kangri_mud_revb_eco, 30
passed** (setup +0.047 ns, hold +0.055 ns, offset figure 9 per mille against its goal of 20, 11 goals met), its
figures in runs/signoff.csv. The base's run could not be repeated alone within this session, so the base has no
verdict yet.

The project's own checks on both levels pass (``make eco-check eco-pin-compare``): both equivalence links (link 1,
the patched synthesis against the patched RTL, in 53 to 84 s; link 2 in 11 to 26 s), the scan shift through all
12 chains, and no pin moved. The flow check reports the overflow of both levels and revision B's setup in the
flow's own timing as open (signoff/pending).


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
every input whose cone differs in structure was rebuilt (1,415 inputs against 443), and only register outputs
and ports are taken over. That doubled the new logic (20,117 gates) and the cells swept, and revision B's stage
stopped at global route (-0.93 ns, 2,822 tracks short).

Since commit 2836aaf an estimator input whose cone agrees under random patterns is kept where SAT proves both
cones equal. All such pairs go into one combinational miter over their shared leaves (register outputs and
ports), which ABC fraigs with a limit of 1,000 conflicts a SAT call, in about 5 s. A pair left unproved is rebuilt,
so the proof only ever keeps logic. Given the 443 pairs that differ in random patterns, it proves none of them. It
proves 939 of 968 pairs on the current patch, and the new logic falls to
12,903 gates. The routed frozen cone stands for the frozen synthesis's cone, as the frozen level's own
equivalence proof shows, and the ECO'd netlist is proved against the patched synthesis as a whole (below).

The patch itself read rows 81 to 127 of the 81-entry gain restore table past its end between products (x in
simulation, any value in synthesis). The equivalence checker's stage hints then broke, and link 1 of the patched
synthesis gave no answer within 900 s. The row is now held at 80 (review item R52, patch commit 42ba04a), and
link 1 passes in 55 s.

Attempts on timing
------------------

Each row is a whole stage at eight threads, figures in the flow's timing after the last round, or where the stage
stopped at its global-route bar. Rows before 42ba04a have the restore read past the table's end (12,518 gates).

=============================================  ======================  ======================  ======================
attempt                                        base                    revision B              what it showed
=============================================  ======================  ======================  ======================
every estimator input rebuilt, 20,117 gates    -0.077 ns; sign-off     stopped, -0.93 ns,      new logic crowds
(d6f0a7e)                                      -0.034 setup, -0.028    2,822 tracks            revision B's rows
                                               recovery, frozen paths
proved cones kept, frozen paths released,      -0.177 ns, 124 tracks   -0.129 ns, 156 tracks   new cells 180 and 220
rounds at 0.15 ns (2836aaf)                                                                    um from their first
                                                                                               places; paths run 3
                                                                                               to 10 times their span
new logic packed to 0.80                       stopped, -1.96 ns       stopped, -1.18 ns       the spread stays
                                                                                               (170 um)
CORDIC regions kept off the other new logic's  stopped, -1.07 ns,      +0.24 ns at global      the regions went
first places                                   regions 700 um west     route, -0.54 routed,    600 to 900 um west
                                                                       stopped by hand
routability-driven placement dropped           as the second row       as the second row       no effect; the placer
(5c4c570)                                                                                      spreads, not the
                                                                                               legaliser
repair on global routes aims 0.5 ns            +0.079 ns, 67 tracks    not run                 seemed to close the
                                                                                               base
restore row held (42ba04a), aim 0.5 ns         stopped, -1.09 ns on    -0.338 ns, 508 tracks   the bar read the
                                               the frozen reset chain                          frozen reset chain;
                                                                                               the aim crowds
                                                                                               revision B
as above, bar on the change's own cells,       -0.429 ns, 426 tracks   not run                 the 0.5 ns aim does
bar at -1.0 ns                                                                                 not carry over
multiplier's new cells reserved before the     not run                 regions 500 to 1,100    stopped by hand
CORDIC regions                                                         um west
aim dropped again (e5114b8)                    -0.433 ns, 370 tracks;  -0.117 ns, 580 tracks;  kept on revision B;
                                               sign-off -0.426         sign-off slack met      the repairs put 11
                                               recovery, -0.119 setup                          buffers into the
                                                                                               base's frozen reset
                                                                                               chain
frozen-only nets kept from the repairs before  +0.152 ns, 294 tracks   -0.327 ns, 527 tracks   kept on the base
routing (16f6b94)                                                      (bar at -1.0 ns; at
                                                                       -0.5 ns it stopped at
                                                                       -0.66 ns)
=============================================  ======================  ======================  ======================

The stage's results swing widely with small changes of the netlist: the restore row's hold alone, a 7-bit
comparator, took the base from +0.079 ns to -0.43 ns under the same settings. The new logic is spread 190 to 230
um from its first places among the estimator's locked cells, so its paths cross the estimator several times. The
base's last miss was not in the new logic: on estimated wires its frozen reset chain into ``u_llr_out`` read far
worse than extracted, and the repairs before routing put 11 buffers into it (1.1 ns). Kept from those repairs,
the frozen nets stay as routed. On revision B the same setting read -0.66 ns on the global routes and ended 0.21 ns worse (-0.33 ns), for a
cause not traced, so revision B keeps the layout of e5114b8.

Attempts on the earlier stage
-----------------------------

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
level as the stage placed it before routing, new cells in red. ``runs/kangri_mud_eco_routed.png`` and
``runs/kangri_mud_revb_eco_routed.png`` are the routed windows that ``make pictures`` draws for every level. All
four are of commit e5114b8. The new logic fills the estimator's rows north of the centre, and the two CORDIC
regions stand as dense blocks at the north edge.

Not done
--------

* The ECO'd base has no whole sign-off run that ended (above). Its every check that ended passed.
* Revision B misses setup in the flow's own timing (-0.117 ns) while sign-off's slack passes, and both levels'
  overflow after the ECO exceeds the frozen levels'. These stand in signoff/pending.
* The stage gives the same result only at a fixed thread count (eight).
* The ECO stage and its checks are not in CI (README, Using it).
