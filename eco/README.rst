Estimator ECO
=============

The estimator's functional ECO replaces the burst fit after the last segment gain by the one in the
specification's section Burst gain after the ECO. Each half's gain sum is vectored into a magnitude and an angle,
and the turn between the two angles gives the offset. Where that turn passes 0.375 turn, the inner quarters' gain
sums, which the pass now keeps as well, decide on which side of half a turn it lies. Gbar is the halves' magnitude,
restored for the turn inside a half and clipped at 32767, on the phase at the centroid. A small turn, or halves
whose mean magnitudes differ by more than a factor of two, keep the frozen plain average. The frozen RTL and
testbench stay as they are, so that make still rebuilds release 1.1, and the ECO is applied to a copy of them.

=====================  =====================================================================================
file                   what it changes
=====================  =====================================================================================
``estimator.patch``    ``rtl/kmud_estimator.v`` (the fit's schedule and datapath, a second CORDIC, a second
                       sine table, the RESTORE table to index 80, the unwrap and the guards),
                       ``rtl/kmud_estimator_user.v`` (the inner quarters' gain sums and flags) and
                       ``rtl/kmud_cordic.v`` (a magnitude output, the input narrowed to a half sum's 23 bits, no
                       normalising shift). ``rtl/files.f`` is unchanged, because no module is added.
``bench.patch``        ``tb/kangri_mud_tb.sv``: every run checks the ECO's expectations (``llr_eco.hex``,
                       ``count_eco.hex`` and ``expected_rpt_eco.hex`` of its case) and the ``offsets`` run is
                       added, which sends the bursts of that case one at a time.
=====================  =====================================================================================

Both patches are unified diffs with paths from the project root. They apply to a folder that holds copies of
``rtl/`` and ``tb/``::

    patch -p1 -d FOLDER < eco/estimator.patch
    patch -p1 -d FOLDER < eco/bench.patch

The bench still runs from the project root, where it reads ``tests/cases/``. The case generator writes the
frozen and the ECO's expectations side by side in every case folder, and ``make cases-check`` compares both
sets. The latency, the iteration's clocks, the ports, the register map and the fit's last step (34) are those of
the frozen design.

Bench runs
----------

The ECO's bench has these runs, the frozen bench's and ``offsets``::

    workload modulations lengths backpressure pilots offsets powers extrinsics resets slots regen_pressure registers

They are run at each lane count from copies of the patched top with another ``LANES`` default, as
``tests/bench.mk`` does for the frozen RTL.

Results
-------

The runs were made by hand in a build folder, on copies patched as above, with the bench's own compile set and
simulator options (``tools/``) and the simulator's exit and last line judged as ``tests/bench.mk`` judges them.

All 36 runs pass on the patched RTL at ``LANES`` = 1, 2 and 3. The same bench on the frozen RTL at one lane fails
11 of its 12 runs:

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

``regen_pressure`` passes on both, because none of its segments is usable in any pass (one pilot in 16 stays
below its MIN_ENERGY), so both fits give zero and its ECO expectations equal the frozen ones. A copy of the
patched RTL whose guard on halves apart never fires fails ``lengths`` and ``offsets`` at one lane and passes the
other eight runs that were made (``regen_pressure`` and ``registers`` were not run on it).

Over the 262 fits of all cases, 10 have no usable segment, 13 have one usable half, 193 keep the plain average
through the small-turn guard (the 13 with one usable half among them) and 4 more through the guard on halves
apart, and 55 take the centroid path. Ten turns pass 0.375 turn with both inner quarters usable, and the
quarters agree with every one of them, so no case moves a by a turn. No case clips M or reads RESTORE beyond index 64.

The RESTORE entries in ``kmud_estimator.v`` were written from the model's table.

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

* The bench reaches neither the unwrap's move of a by one turn, nor the clip of M, nor RESTORE beyond index 64,
  because no case holds such a fit. These RTL paths were written from the model and linted, but no simulation
  compared them with it. The model's self-test burst at seed 13 (a wrapped weak user) would cover the unwrap as a
  bench case. The case generator is changed elsewhere, so that case is not added here.
* The offset study was not rerun on version 2 here. The range is taken from the run record of that study.
* The patched RTL was not synthesized or laid out with the flow, so the timing of the new paths at 125 MHz
  after placement and repair is not known. The estimates above only compare the estimators.
* The proofs of ``tests/proofs`` instantiate the frozen estimator and CORDIC and were not adapted, and the
  equivalence and sign-off configuration of the ECO are not part of these patches.
