Release 1.2
===========

Release 1.2 is commit aa49a10. It holds the frozen RTL and testbench, the estimator's ECO patch (``eco/``), the
constraints, the flow with the ECO stage, and the sign-off configurations of four levels: the frozen base and
revision B (run C's layouts, as in release 1.1) and their ECO'd copies. Its views are the ones written after 1.1 with
each corner's scaled extraction (review row R42), for the frozen and the ECO'd levels.

How it was run
--------------

A fresh clone of aa49a10 beside the locked limits had no ``build/``. From it, one command made everything::

    make -j2 THREADS=8 SIGNOFF_OPTIONS="--record -j 8" signoff

It started at 06:03:44 and ended at 10:53:54 (4 h 50 min), with exit status 2 (below). It built both frozen levels through GDS and views, the
patched synthesis and both ECO stages, GDS and views of the ECO'd levels, and the ECO'd levels' [frozen] lists, in
14 minutes. All four routed DEFs came out byte for byte equal to those that the records of run C and of the ECO
(function_eco) were made on (sha256 ``abeaf98b623a...`` base, ``8641793800ab...`` revision B, ``740c05522895...``
ECO'd base, ``8bbfcc95c301...`` ECO'd revision B). It then ran the project's own checks and the sign-off command's
whole run on each level in turn, with ``--record``.

The sign-off command then ran with ``--release`` on each ECO'd level, one after the other, in the same clone
(``signoff run signoff/<level>.toml --release -j 8 --out build/signoff/<level>-release``). A release run leaves out
the kit's extra DRC rules on a design of over 10,000 cells, compares the main figures with ``runs/signoff.csv``
(which the recorded runs had just written), and counts an item of the pending list as a failure.

Verdicts
--------

==========================  =====================  ==================  ===========================================
level                       run                    time                verdict
==========================  =====================  ==================  ===========================================
base (``kangri_mud``)       whole, recorded        65 minutes          SIGNOFF PASS, 29 passed
revision B                  whole, recorded        60 minutes          SIGNOFF PASS, 29 passed
ECO'd base                  whole, recorded        70 minutes          SIGNOFF PASS, 30 passed
ECO'd revision B            whole, recorded        80 minutes          SIGNOFF PASS, 30 passed
ECO'd base                  release                not ended           none: the machine was replaced during it
ECO'd revision B            release                not started         none
==========================  =====================  ==================  ===========================================

The whole runs' verdict lines are in runs/excerpts/release_1_2.txt. The release run of the ECO'd base started at
10:54:10 and was still running when the machine was replaced. Its clone, build and logs were lost with it, so no
release run of an ECO'd level has a verdict, and none was run again. The whole runs' figures are in ``runs/signoff.csv``; the frozen levels' equal run
C's (record signoff_runc) and revision B's ECO'd level's equal those of its earlier run alone (excerpt
signoff_revb_eco_2), so the recorded runs changed only the ECO'd base's rows, which are new:

=============================  =====================  =====================  =====================  =====================
figure                         base                   revision B             ECO'd base             ECO'd revision B
=============================  =====================  =====================  =====================  =====================
setup slack, slow corner       +0.168 ns              +0.329 ns              +0.182 ns              +0.047 ns
hold slack, fast corner        +0.110 ns              +0.079 ns              +0.101 ns              +0.055 ns
cell area                      2.120 mm2              2.095 mm2              2.212 mm2              2.194 mm2
synthesized cells              125,684                125,684                131,700                131,700
static IR drop, worst rail     0.666 %                0.646 %                0.666 %                0.650 %
power, typical corner          113.2 mW               109.5 mW               115.2 mW               112.1 mW
wire length                    9.457 m                9.130 m                10.219 m               10.179 m
coverage, lines and branches   95.8 %, 91.6 %         95.8 %, 91.6 %         96.5 %, 92.5 %         96.5 %, 92.5 %
mutants, all and control       100 %, 85 %            100 %, 85 %            96.7 %, 90 %           96.7 %, 90 %
offset figure (goal 20)        n/a                    n/a                    9 per mille            9 per mille
frozen cells added, removed,   n/a                    n/a                    15,626, 7,871, 1, 398  16,147, 7,835, 0, 683
resized, moved
nets rerouted (sign-off's      n/a                    n/a                    29,750                 36,030
count)
DRC, LVS                       0, pass                0, pass                0, pass                0, pass
=============================  =====================  =====================  =====================  =====================

The surviving mutants are 92, 101 and 108 on the frozen RTL and 15, 92 and 108 on the patched RTL, each proved to
change no output (records function_checks and eco/README.rst).

The project's own checks
------------------------

``make signoff`` runs them before the sign-off command (``-k``, so that each runs):

* Passed: the layout check on both frozen levels, the flow check on all four (its open items are the rows of
  ``signoff/pending``: overflow on all four levels and revision B's ECO'd setup in the flow's own timing), the
  clock report, equivalence of both frozen levels, the scan shift of both ECO'd levels (12 chains of 1,167 flops),
  the bench at one, two and three lanes, the four-state run, the ECO bench at one, two and three lanes, the ECO's
  equivalence links on both ECO'd levels, and both pin comparisons (478 pins, none moved).
* Failed: the scan shift of both frozen levels, which found no netlist: under ``-j2`` it started before equiv had
  written ``build/<level>/final.v``, since the target does not make the netlist. ``make scan-shift``, run in the
  same clone once the netlists were there, passed on both (12 chains of 1,134 or 1,135 flops). Since commit
  ae8f329 ``make signoff`` has the netlists as prerequisites. So the command's own exit status was 1.

Not run by ``make signoff``: the views read-back. ``make views-check`` on the frozen levels' views of this run
passes (record views_readback). ``make eco-views-check`` (commit 061f7c9, after the release) fails on the ECO'd
levels' SPEF item, since 15 and 10 clock-tree leaf buffers drive no load after the ECO; that item is open.

What 1.2 closes and leaves open
-------------------------------

Release 1.2 is not made, since its release runs on the ECO'd levels have no verdict. Its whole recorded runs close,
at commit aa49a10, the estimator's offset range of 5e-4 turns a symbol on both revisions (review item R29, records
estimator_eco_range and function_eco), with SIGNOFF PASS on both ECO'd levels, and they carry the corrected hand-off
views (review row R42) of all four levels.

Open at 1.2, none of which is a check of the sign-off command:

* global-route overflow against the adjusted capacity on all four levels (149, 243, 294 and 580 tracks) and the
  clk tree's aim of 0.15 ns on the frozen levels (0.418 and 0.362 ns), as at 1.1;
* revision B's ECO'd setup in the flow's own timing (-0.117 ns), where sign-off's extraction reads +0.047 ns;
* the ECO'd levels' SPEF, which holds no net for 15 (base) and 10 (revision B) clock-tree leaf buffers that the
  ECO left without load (record views_readback);
* layer density (the chip's fill), and the offset range beyond 5e-4, since at 1e-3 the fit still aliases.

Files changed after 1.2 (commits 061f7c9 and later) are records, docs, the read-back target of the ECO'd levels and
the netlist prerequisites of ``make signoff``; none of them is read to build a level or by a sign-off check.
