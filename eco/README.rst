Estimator ECO
=============

The estimator's functional ECO replaces the burst fit after the last segment gain by the one in the
specification's section Burst gain after the ECO. Each half's gain sum is vectored into a magnitude and an angle,
the offset comes from the turn between the two angles, and Gbar is the halves' magnitude, restored for the turn
inside a half, on the phase at the centroid. The frozen RTL and testbench stay as they are, so that make still
rebuilds release 1.1, and the ECO is applied to a copy of them.

=====================  =====================================================================================
file                   what it changes
=====================  =====================================================================================
``estimator.patch``    ``rtl/kmud_estimator.v`` (the fit's schedule and datapath, a second CORDIC, a second
                       sine table and the RESTORE table) and ``rtl/kmud_cordic.v`` (a magnitude output, the
                       input narrowed to a half sum's 23 bits, no normalising shift). ``rtl/files.f`` is
                       unchanged, because no module is added.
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
sets.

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
11 of its 12 runs, each at its first LLR beat or report word that depends on the fit:

==============  ==============================================================================================
run             first failing line
==============  ==============================================================================================
workload        LLR beat 11 of tag 17 iteration 0 differs: symbol 11 (slot 0) user 0 LLR 0 is -11, expected -12
modulations     LLR beat 9 of tag 1 iteration 0 differs: symbol 9 (slot 0) user 0 LLR 0 is 4, expected 3
lengths         report of tag 161 word 1 is 04a304da, expected 04a104dc
backpressure    LLR beat 18 of tag 81 iteration 0 differs: symbol 18 (slot 0) user 0 LLR 0 is 15, expected 14
pilots          LLR beat 52 of tag 97 iteration 0 differs: symbol 52 (slot 0) user 0 LLR 1 is -3, expected -4
offsets         LLR beat 8 of tag 225 iteration 0 differs: symbol 8 (slot 0) user 0 LLR 0 is 7, expected 6
powers          LLR beat 11 of tag 113 iteration 0 differs: symbol 11 (slot 0) user 1 LLR 1 is 1, expected 2
extrinsics      LLR beat 141 of tag 129 iteration 0 differs: symbol 141 (slot 0) user 0 LLR 0 is 0, expected -1
resets          LLR beat 9 of tag 1 iteration 0 differs: symbol 9 (slot 0) user 0 LLR 0 is 4, expected 3
slots           LLR beat 10 of tag 193 iteration 0 differs: symbol 10 (slot 0) user 0 LLR 0 is -1, expected 0
registers       LLR beat 13 of tag 145 iteration 0 differs: symbol 13 (slot 0) user 1 LLR 0 is 0, expected 1
==============  ==============================================================================================

``regen_pressure`` passes on both, because none of its segments is usable in any pass (one pilot in 16 stays
below its MIN_ENERGY), so both fits give zero and its ECO expectations equal the frozen ones.

The patched bench was also built by hand in the simulator that the sign-off command builds the bench in, at one
lane. Its 12 runs passed in 1.3 s after a 48 s build on four jobs, and ``offsets`` took 0.17 s of them.

The RESTORE entries in ``kmud_estimator.v`` were compared with the model's ``tables`` output, entry by entry.

The estimator alone was synthesized at one lane, frozen and patched, by the same short script in a build folder
(the slow library, an 8 ns clock with 0.25 ns uncertainty and no input or output budgets). These are synthesis
estimates on ideal clocks and wires by fan-out, before any repair, so both show negative slack, which on the
frozen design the flow's repair removed before it signed off at 125 MHz:

===========================  ===========  ==========  ============================================
estimator at one lane        cells        registers   worst register-to-register slack
===========================  ===========  ==========  ============================================
frozen                       16,054       1,683       -0.952 ns (CORDIC ``y``)
patched                      18,307       1,793       -0.955 ns (gain lane product)
===========================  ===========  ==========  ============================================

The patched estimator has 110 registers more, as the specification counts them. Among the new paths the worst is the sine table
between ``centre_index`` and the multiplier's b operand (-0.691 ns), and ``scaled_value`` is at -0.351 ns.

Not done
--------

* The patched RTL was not synthesized or laid out with the flow, so the timing of the new paths at 125 MHz
  after placement and repair is not known. The estimates above only compare the two estimators.
* The proofs of ``tests/proofs`` instantiate the frozen estimator and CORDIC and were not adapted, and the
  equivalence and sign-off configuration of the ECO are not part of these patches.
* Only the bench judged the patched RTL, and only at the cases' offsets (up to 3.8e-3 turns a symbol on short
  bursts and 5e-4 on full ones). Over the 262 fits of all cases the largest turn between the halves is 29078
  (0.44 turn), 14 fits have one usable half only, and none has a half gain sum of (0, 0) with usable segments,
  where the fit would take the angle of a zero vector.
