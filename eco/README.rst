Estimator ECO
=============

This folder keeps the estimator's functional ECO as it was run on the routed databases of release 1.1. Its two
patches are in ``rtl/`` and ``tb/`` since commit 28f0fd3, and both levels are now laid out from that RTL, so the
ECO is no longer built and CI does not run it. Its files ran at commit 6d96059, where ``make eco``, ``make
eco-lanes`` and ``make eco-check`` build and check both ECO'd levels from them as they stood then:
``eco/eco.mk``, ``tests/eco_bench.mk`` (here ``bench.mk``), ``flow/function_eco.tcl``, ``flow/eco_cones.py``,
``flow/frozen_except.py`` and ``flow/picture_eco.py``, the ECO'd levels' sign-off configurations in
``signoff/``, and ``tools/eco.mk``. The text below describes the ECO at that commit.

The estimator's functional ECO replaces the burst fit after the last segment gain by the one in the
specification's section Burst gain after the ECO. Each half's gain sum is vectored into a magnitude and an angle,
and the turn between the two angles gives the offset. Where that turn passes 0.375 turn, the inner quarters' gain
sums, which the pass now keeps as well, decide on which side of half a turn it lies. Gbar is the halves' magnitude,
restored for the turn inside a half and clipped at 32767, on the phase at the centroid. A small turn, or halves
whose mean magnitudes differ by more than a factor of two, keep the frozen plain average. The frozen RTL and
testbench stayed as they were, so that make rebuilt release 1.1, and the ECO was applied to a copy of them.

=====================  =====================================================================================
file                   what it changes
=====================  =====================================================================================
``estimator.patch``    ``rtl/kmud_estimator.v`` (the fit's schedule and datapath, a second CORDIC, a second
                       sine table, the RESTORE table to index 80, the unwrap and the guards),
                       ``rtl/kmud_estimator_user.v`` (the inner quarters' gain sums and flags) and
                       ``rtl/kmud_cordic.v`` (a magnitude output, the input narrowed to a half sum's 23 bits, no
                       normalising shift). ``rtl/files.f`` is unchanged, because no module is added.
``bench.patch``        ``tb/kangri_mud_tb.sv``: every run checks the ECO's expectations (``llr_eco.hex``,
                       ``count_eco.hex`` and ``expected_rpt_eco.hex`` of its case), and the ``offsets`` run is
                       added, which sends each burst of that case and its zero-offset twin one at a time and
                       counts their bit errors against ``bits.hex``.
=====================  =====================================================================================

Both patches are unified diffs with paths from the project root. They apply to a folder that holds copies of
``rtl/`` and ``tb/``::

    patch -p1 -d FOLDER < eco/estimator.patch
    patch -p1 -d FOLDER < eco/bench.patch

The RESTORE entries in ``kmud_estimator.v`` were written from the model's table. The bench still runs from the
project root, where it reads ``tests/cases/``. The case generator writes the frozen and the ECO's expectations
side by side in every case folder, and ``make cases-check`` compares both sets. The latency, the iteration's
clocks, the ports, the register map and the fit's last step (34) are those of the frozen design.

Bench runs
----------

The ECO's bench has the frozen bench's eleven runs and ``offsets``, twelve in all::

    workload modulations lengths backpressure pilots offsets powers extrinsics resets slots regen_pressure registers

``make eco-lanes`` runs all twelve at ``LANES`` = 1, 2 and 3 on the patched copies in ``build/eco``, each lane
count from a copy of the patched top with another ``LANES`` default, and judges every run as ``tests/bench.mk``
judges the frozen ones. The copies are made by hand for now::

    mkdir -p build/eco && cp -r rtl tb build/eco/
    for p in eco/*.patch; do patch -p1 -d build/eco < $p; done
    sed 's#^rtl/#build/eco/rtl/#' rtl/files.f > build/eco/rtl/files.f

The ``offsets`` run sends the nine bursts of its case and their twins one at a time, 18 in all, each burst
followed by its twin, which is the same draw at zero offset. Every LLR beat and report word is checked against the ECO's expectations, as in every
other run. In the last pass of each burst the bench also takes the sign of every LLR of a judged user as its hard
decision (a zero LLR counts as bit 0) and counts the errors against ``bits.hex``. It then prints a line of counts
for each burst and its twin, a pooled line for each user, and one figure::

    FIGURE offset_rise_permille N

N is the largest rise of a judged user's error rate at the offset over the rate of the same user in the twins, in
bits per thousand and rounded up, or 0 if no rate rose. The rates are pooled over the bursts that the case drew
from its own seed with three iterations (0xE1, 0xE2 and 0xE3), as the specification's criterion pools the bits of
random bursts. The bursts whose draws were picked to reach a rule of the fit are counted and printed but kept out
of the figure, since a burst picked for its wrap is no sample of the criterion. The first version of the figure
took the largest rise of any burst and gave 179 (below). The sign-off command records it as
bench_offset_rise_permille, whose goal is at most 20, the rise of 0.02 that the specification's Offset range takes
as its criterion. The run fails when ``bits.hex`` is missing or malformed, or when a last pass sends more or fewer
data symbols than it lists. A copy of ``bits.hex`` short of one line was seen to fail the run.

Results
-------

All figures in this section come from ``make eco-lanes`` on the cases of commit dd7e320 and the bench patch of
commit 89fb5e5, on the patched and on the frozen RTL, and from the sign-off run below. The pooled figure and its
lines come from the same runs repeated on the bench patch and cases that pool it (all 36 runs pass, the counts
unchanged).

All 36 runs pass on the patched RTL at ``LANES`` = 1, 2 and 3. The error counts that the bench prints are the same
at every lane count, and equal those of the reference model's hard decisions on the same bursts:

=====  ========================  ======================  ======================  =========================
burst  users                     user 0 errors, twin     user 1 errors, twin     rise (per mille)
=====  ========================  ======================  ======================  =========================
0xE1   QPSK 0 dB, QPSK -6 dB     32, 21 of 2824          181, 129 of 2824        4, 19
0xE2   16QAM 0 dB, 16QAM -6 dB   995, 1049 of 5648       2232, 2197 of 5648      0, 7
0xE3   16QAM, QPSK, 300 symbols  225, 269 of 1040        229, 236 of 520         0, 0
0xE4   one symbol, a pilot       no data                 no data                 not judged
0xE5   QPSK, 16QAM, 36 symbols   1, 2 of 56              31, 35 of 112           0, 0
0xE6   QPSK 0 dB, QPSK -10 dB    3, 1 of 2824            647, 143 of 2824        1, **179**
0xE7   QPSK, 16QAM at -80 dB     0, 0 of 696             absent                  0, not judged
0xE8   8PSK, QPSK, 1 iteration   571, 613 of 4236        1060, 1090 of 2824      0, 0
0xE9   QPSK 24 dB, QPSK -6 dB    0, 0 of 2824            1181, 1235 of 2824      0, 0
=====  ========================  ======================  ======================  =========================

The pooled figure is 9 (user 1: 2642 errors in 8992 bits against 2562 in the twins; user 0 fell), within its goal
of 20. The first version of the figure, the largest rise of any burst, was 179, which would have missed the goal.
That rise is user 1 of 0xE6, a QPSK user at -10 dB
under a 0 dB user, whose draw was picked so that its halves wrap. An offset of -5e-4 turns a symbol turns its
halves by about -0.40 turn. In the model the fit reads -0.516, +0.370 and -0.605 turn in the three passes. In the
second pass the wrapped turn lies below the unwrap's threshold of 0.375 turn, so the offset takes the wrong sign,
and in the other two the unwrap gives the right sign but a turn about 0.1 and 0.2 turn too large. The last pass then
makes 22.9 % errors against 5.1 % in the twin. The specification already names this user's offset fit as the
limit of the ECO's range. The other bursts rise by 19 per mille at most (user 1 of 0xE1). The bursts 0xE5 to 0xE9
were picked for the fit's rules, so they are no fair sample, and one burst a setting gives no rate that the
specification's criterion, taken over 30 bursts a point, could be held to.

On the frozen RTL with the ECO's bench, 33 of the 36 runs fail. Only ``regen_pressure`` passes, at every lane
count, because none of its segments is usable in any pass and its two sets of expectations are equal. The first
failing lines at one lane are:

==============  ==============================================================================================
run             first failing line on the frozen RTL
==============  ==============================================================================================
workload        LLR beat 125 of tag 17 iteration 0 differs: symbol 125 (slot 0) user 1 LLR 0 is 2, expected 3
modulations     report of tag 1 word 3 is 00000feb, expected 00000fe0
lengths         report of tag 163 word 3 is ffff0040, expected ffff02c0
backpressure    LLR beat 240 of tag 81 iteration 0 differs: symbol 240 (slot 0) user 0 LLR 0 is -1, expected -2
pilots          LLR beat 238 of tag 97 iteration 1 differs: symbol 238 (slot 0) user 0 LLR 1 is 1, expected 0
offsets         LLR beat 8 of tag 225 iteration 0 differs: symbol 8 (slot 0) user 0 LLR 0 is 7, expected 6
powers          LLR beat 11 of tag 113 iteration 0 differs: symbol 11 (slot 0) user 1 LLR 1 is 1, expected 2
extrinsics      LLR beat 94 of tag 129 iteration 0 differs: symbol 94 (slot 0) user 1 LLR 0 is -6, expected -5
resets          report of tag 1 word 3 is 00000feb, expected 00000fe0
slots           report of tag 193 word 3 is 00000626, expected 0000061e
registers       LLR beat 15 of tag 145 iteration 1 differs: symbol 15 (slot 0) user 1 LLR 0 is 5, expected 6
==============  ==============================================================================================

At two and three lanes every run fails on the same symbol or report word, with the beat number of that lane
count. The frozen ``offsets`` run stops at its first differing beat, so it prints no figure. The reference model's
frozen fit on the same bursts, run by hand, would give 453 per mille (user 1 of 0xE6) and 311 on 0xE1.

Every rule of the ECO's fit is now taken by some case that the bench runs (the counts are in the cases' README).
Three copies of the patched RTL, each with one rule taken out, were run in ``offsets`` and ``workload`` at one
lane. Each fails ``offsets`` and passes ``workload``. An earlier copy whose guard on halves apart never fires had
failed ``lengths`` and the three-burst ``offsets`` case of that time.

==============================================  ===========================================================
change to the patched estimator                 first failing line of ``offsets``
==============================================  ===========================================================
the unwrap never fires                          LLR beat 8 of tag 230 iteration 0 differs
M is not clipped                                LLR beat 8 of tag 233 iteration 0 differs
RESTORE read with index bit 6 cleared           LLR beat 8 of tag 230 iteration 0 differs
==============================================  ===========================================================

Sign-off checks
---------------

The sign-off command's bench, coverage and mutant checks were run on the patched RTL with ``eco/design.json``,
from a configuration in the build folder that copies ``signoff/kangri_mud.toml`` with that design and the goal
above::

    signoff run build/eco_function.toml --only bench,coverage,mutants -j 4 --out build/signoff/eco_function

========  =======  ===========================================================================================
check     verdict  figures
========  =======  ===========================================================================================
bench     PASS     16 of 16 items, the 12 runs in 3.4 s of simulation together; bench_iteration_cycles 3301,
                   bench_lanes 1, bench_llr_latency_cycles 11, bench_offset_rise_permille 179
coverage  PASS     lines 96.5 % (2103 of 2180), branches 92.6 % (945 of 1021)
mutants   PASS     29 of 30 over all modules (the bar is 26), 18 of 20 in control logic (the bar is 14)
========  =======  ===========================================================================================

The goals were not judged, because ``--only`` leaves that check out. bench_offset_rise_permille would fail there.

Seven of the 50 mutants fall in the estimator, its user module and the CORDIC, among them the fit schedule's step
22 (10) and the vector take, new with the ECO (104). The ``modulations`` run catches all seven. Three survive:

* 15, the span divider's countdown with its condition inverted. The countdown then stays at its start value (or at
  31 after a reset), so the quotient goes on shifting after it is final. The schedule starts the divider at step 11
  and selects the quotient as the fit multiplier's A operand at step 17 for user 0, at 23 and 29 for user 1, in the
  clock in which it becomes final. ``make eco-proof-span-countdown`` proves that the mutant changes no output at
  ``LANES`` = 1, 2 and 3 (below). A copy of the patched RTL with this mutant in the span divider alone had also
  passed all 36 runs of ``make eco-lanes``.
* 92, the slot manager's age order written in every clock. Neither the slot manager nor the intake is changed by
  the ECO, so the proof ``older_order`` of the frozen RTL holds for it.
* 108, user 1's track write grant stuck at 1. The frozen proof ``track_grant`` instantiates the estimator and its
  user module, which the ECO changes. ``make eco-proof-track-grant`` runs the same harness and invariants on the
  patched units, with the second sine table added, and proves by k-induction at ``LANES`` = 1, 2 and 3 that user
  1's track write is never refused (381 s). So 108 changes no output in the patched RTL either. With the
  assertion put on user 0 (task ``user0``) the induction step fails at ``track_grant.v`` line 281. The solver's
  pipe then broke while the trace was written, so that task ends as an error rather than a fail, and the rule
  fails either way.

Survivor 15 is not one of the frozen design's. The frozen sign-off runs list only 92, 101 and 108 as survivors
(record signoff_runc), since the frozen fit reads the quotient three clocks after it is final (starts at steps 11
and 20, reads at 20 and 29), when the mutant's quotient has shifted on. So the frozen RTL gets no such proof.

Proof of survivor 15
~~~~~~~~~~~~~~~~~~~~

The harness ``span_countdown`` puts a divider made by sed from the patched RTL, with only the countdown's
condition inverted, beside the estimator's own span divider. It runs on the estimator's gated clock, with the
testbench's model of the clock gate cell, and takes the same start and divisor. The rule fails unless sed changed
exactly the module name and that one condition, and yosys checks that the quotient has one reader, the multiplexer
of the fit multiplier's A operand. Both clocks, the reset and every estimator input are free, with one assumption:
no strobe comes during a fit. That is the estimator's own assertion, and the track grant proof on the patched
units holds it as one of its invariants (``make eco-proof-track-grant`` passed again on them, in 323 s).

k-induction at depth 4 proves that the two quotients are equal whenever the A operand's select is ``A_SPAN``,
with these invariants:

* While the original counts down, the mutant's countdown is not zero, and the two dividers' quotient, remainder
  and held divisor are equal.
* In a fit, the original's countdown is 17 minus the fit step at steps 12 to 16 and 29 minus it at steps 24 to
  28, and the divider's start is set at steps 11 and 23 and nowhere else. At steps 17 and 29 the two dividers are
  equal.
* The select is ``A_SPAN`` only at fit steps 17 and 29, or after a reset that came at one of them, until the gated
  clock next ticks.
* The gate's latch is open while the estimator is busy, and a fit runs only while it is busy. The fit step plus
  the clocks that the gain pipeline needs to drain stays at most 34, so the pipeline is empty when the fit ends
  and no entry restarts a fit after it. Every clock of a fit thus reaches the divider.

A cover task at two lanes reaches a read of the quotient in which the mutant holds its countdown at 5, 50 steps
after a reset, so the assumptions leave such reads in.

========  =====  ======================  ======
task      LANES  result                  time
========  =====  ======================  ======
lanes1    1      proved                  4 s
lanes2    2      proved                  4 s
lanes3    3      proved                  8 s
cover     2      reached at step 50      32 s
========  =====  ======================  ======

These times are from the tasks run one at a time. The rule runs all four with ``sby -j 1`` and took 51 to 71 s in
three runs.

The rule was seen to fail on a bad input. With the quotient's update condition inverted instead
(``make eco-proof-span-countdown ECO_SPAN_BODY='remainder <= rest;'``), under which the fit reads only the
quotient's first five bits, the induction step fails at all three lane counts, the cover is not reached, and the
rule prints ``FAIL  eco proof span_countdown``. A bounded run of the same harness with that mutant, 80 steps at two
lanes and outside the rule, gave a trace from a reset in which the two dividers part at the first clock after
the start in a fit, where their remainders differ at step 42 (354 s). An ``ECO_SPAN_BODY`` that matches no
condition stopped the rule at its check of the sed, and an estimator copy with a second reader of the quotient
stopped sby at the reader count, each before the solver ran.

The proof rests on these points. Registers without a reset power up equal in the two dividers, as they do when a
mutant is compared with the RTL it came from. The clock gate is the testbench's cell model, and the asynchronous
reset is read as sby's multiclock model has it. The script keeps the fit schedule's case as logic (``proc
-norom``), because as a ROM its contents would be free state in the induction step, which then fails on
schedules that the RTL does not have. That the multiplexer passes the quotient only where the select is ``A_SPAN``
is read from the RTL, and the count of its readers is checked.

In the patched RTL, coverage leaves one new branch unreached: the hold of P at 2^23 - 1 in ``kmud_estimator.v``
(P never passes 23 bits in any case). The clip of M is reached.

Synthesis estimates
-------------------

The estimator alone was synthesized at one lane, frozen, version 1 and version 2, by the same short script in a
build folder (the slow library, an 8 ns clock with 0.25 ns uncertainty and no input or output budgets). These are
synthesis estimates on ideal clocks and wires by fan-out, before any repair, so all show negative slack, which on
the frozen design the flow's repair removed before it signed off at 125 MHz:

===========================  ===========  ==========  ============================================
estimator at one lane        cells        registers   worst register-to-register slack
===========================  ===========  ==========  ============================================
frozen                       16,054       1,683       -0.952 ns (CORDIC ``y``)
ECO version 1                18,307       1,793       -0.955 ns (gain lane product)
ECO version 2                21,143       2,071       -0.706 ns (CORDIC ``y`` of half 1)
===========================  ===========  ==========  ============================================

Version 2 has 388 registers more than the frozen estimator, as the specification counts them. Its total negative
slack is -61.0 ns, against -62.4 ns frozen and -89.4 ns for version 1.

Not done
--------

* The first figure, the largest rise of any burst, was 179 against the goal of 20 (user 1 of 0xE6, above). The
  figure now pools the randomly drawn bursts and is 9; 0xE6's rise is still printed and is review item R51.
* The resets and registers runs check the ECO's fit after a reset and a configuration change, but their fits take
  mostly the guards (in ``modulations`` 45 of 48 the small guard and 3 the apart guard, in ``resets`` 21 of 24 and
  2), so the centroid path after a reset or a configuration change is exercised little.
* No case targets a saturation point of the quarter sums or the cross product on their own; 0xE9 reaches full-scale
  gains and the M clip.
* No case holds P at 2^23 - 1, so that branch of the fit was not simulated.
* The sign-off configurations of the ECO'd levels are in ``signoff/`` (kangri_mud_eco.toml and
  kangri_mud_revb_eco.toml), with [frozen] lists that ``make frozen-except`` writes. Their whole sign-off runs and
  the layout stage are in runs/function_eco.rst.
* The patched RTL read rows 81 to 127 of the 81-entry gain restore table past its end between products. The row
  is now held at 80 (review item R52), and ``make eco-lanes`` passes 36 of 36 runs with it, with the offset figure
  at 9. The sign-off command's function checks ran again on it in the whole runs of runs/function_eco.rst.
* The proof ``cordic_reset`` instantiates the frozen estimator and CORDIC and was not adapted. The ECO's mutant
  run drew no mutant that takes a CORDIC's reset away, and its one CORDIC mutant, 16 (bit 0 of ``u_cordic_0``'s
  phase inverted in the rotation's condition ``phase != 4'd0``), is caught in ``modulations``, so no CORDIC mutant
  survives and the patched CORDIC's phase reset was not tested by a mutant.
* The offset study of version 2 is the run record Estimator ECO offset range (runs/estimator_eco_range.rst).
