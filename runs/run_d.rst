Run D: both levels from the RTL with the centroid fit
=====================================================

Run D lays out both levels from the RTL that holds the estimator's centroid fit (review item R29, once the
functional ECO's patch) and the repairs of R53, R54 and R57, in the outlines of RTL freeze. It replaces run C and
the ECO'd levels: the functional ECO's stage is no longer built (eco/README.rst). The flow, its settings and the
floorplan are those of run C, but the outline is now read from the settings (the dies of RTL freeze) instead of
being sized from the netlist, since the specification's die area holds it, and the timing ECO stage buffers a driver
whose load misses its capacitance limit on the extracted wires. ``make gds views`` at commit 521f9b5 built both
levels from the RTL of 0fc3988 at eight threads in about 20 minutes.

Three layouts of the same flow came first. The RTL with the centroid fit alone (commit ae6278e) ended at +0.211 ns
setup and +0.068 ns hold on the base and +0.111 and +0.083 ns on revision B, with router DRC 0, which showed that
the fit closes in a fresh layout where the ECO had struggled. The RTL with R53 and R54 repaired (82fa077) ended at
+0.222 and +0.095 ns (base) and +0.318 and +0.059 ns (revision B), but revision B kept one capacitance miss
(``u_feeder.soft_rd_en[2]``, 0.31 pF on its flop's 0.30 pF) through four repair rounds, since the repair times on
estimated wires. The stage's buffer behind such drivers (3f0f7ab) and R57's repair make run D.

=================================  ===================  ===================  ===================  ===================
figure                             base, run D          revision B, run D    base, run C          revision B, run C
=================================  ===================  ===================  ===================  ===================
synthesized cells, flops           131,722, 14,015      from the base        125,702, 13,610      from the base
setup after placement              +0.467 ns            +0.457 ns            -0.257 ns            +0.195 ns
setup, hold after the tree         +0.265, +0.100 ns    +0.215, +0.100 ns
setup, hold at global routing      +0.384, +0.098 ns    +0.535, +0.100 ns
overflow at global routing         224 tracks           249 tracks           126 tracks           228 tracks
setup, hold routed                 +0.118, +0.062 ns    -0.040, +0.072 ns
overflow after routing             243 tracks           321 tracks           141 tracks           238 tracks
setup, hold extracted, before ECO  -0.149, +0.029 ns    -0.386, +0.065 ns
setup, hold after the ECO stage    +0.054, +0.054 ns    +0.061, +0.097 ns    +0.207, +0.085 ns    +0.106, +0.069 ns
overflow after the ECO stage       231 tracks           1 track (see below)  149 tracks           243 tracks
router DRC                         0                    0                    0                    0
standard cells at the end          150,170, 2.168 mm2   149,804, 2.161 mm2   146,648, 2.120 mm2   144,836, 2.095 mm2
utilization, scan netlist          62.18 %              67.28 %              61.09 %              66.10 %
clk spread, slow corner            0.435 ns             0.312 ns             0.418 ns             0.362 ns
=================================  ===================  ===================  ===================  ===================

The timing figures are the flow's own, on the slow corner with the extraction that sign-off scales (record
eco_corners). Run C's column is its records' (signoff_runc, own_checks). Revision B's ECO stage ended its repair
in two rounds, and the incremental global route of its last round reports 1 track short, which is the figure that
the flow check reads. The last full global route, after routing, gave 321.

The scan netlist holds about 2.00 mm2 of cells, 0.09 mm2 more than at RTL freeze, so it stands at 62.18 % of the
base's core and 67.28 % of revision B's (``make check-layout``), above the 61 % and 66 % that sized those outlines.
The specification's die area (at most 7.1 mm2 for the base) keeps the outline, so the utilization rises instead of
the die, and both stand in ``signoff/pending``. Revision B's region below the west column reaches 65.2 % after
placement (above it 64.9 %), against the plan's aim of about 65 %, since its narrower centre (63.3 %) holds the
larger netlist. Timing and routing close there, and that item is pending too. One of revision B's SRAM clock pins
leads the registers by 0.296 ns at the slow corner, 4 ps short of the tree's window of 0.3 to 0.7 ns, which is
pending as well.

The base's floorplan stage at release 1.1's commit (7c5dfda) and in run D writes the same outline and the same 478
pin places (``pins.txt`` compared line by line), so no pin has moved for the chip since release 1.1. ``make
pin-compare`` finds no north, south or west pin of revision B off the base's place.

The overflow rises on both levels against run C, most at routing (243 and 321 tracks against 141 and 238). It is
measured against the adjusted capacity, and detailed routing and the ECO leave no marker.

Checks and sign-off
-------------------

``make THREADS=8 SIGNOFF_OPTIONS="--record -j 8" signoff`` at commit 08bfc45 rebuilt both levels (with the same
DEFs, byte for byte, as at 521f9b5), ran the project's own checks and then the sign-off command's whole run on each
level in turn, recording its figures in ``runs/signoff.csv``.

The project's own checks all pass or stand open as ``signoff/pending`` lists them: the layout check (utilization
on both levels and revision B's region density open), the flow check (overflow open), the clock report (the tree's
aim on both, revision B's SRAM lead open), both equivalence links on both levels, the scan shift through 12 chains
of 1,167 or 1,168 flops on both, the bench at one, two and three lanes (36 runs), the four-state run, the unit
runs of the reset crossings, the four mutant proofs, the pin comparison (478 pins, none moved) and the read-back
of every view (models within 0.009 ns of the block).

=============================  =====================  =====================
figure                         base                   revision B
=============================  =====================  =====================
verdict                        SIGNOFF PASS, 29       SIGNOFF PASS, 29
setup slack, slow corner       +0.368 ns              +0.287 ns
hold slack, fast corner        +0.102 ns              +0.105 ns
static IR drop, VDD and VSS    0.621 %, 0.521 %       0.642 %, 0.556 %
power, typical corner          111.1 mW (estimate)    110.4 mW (estimate)
wire length                    9.364 m                9.343 m
coverage, lines and branches   96.5 %, 92.6 %         96.5 %, 92.6 %
mutants, all and control       28 of 30, 18 of 20     28 of 30, 18 of 20
offset figure (goal 20)        9 per mille            9 per mille
DRC (main and extra), LVS      pass, pass             pass, pass
time                           about 78 minutes       about 72 minutes
=============================  =====================  =====================

The surviving mutants are 15, 20, 93 and 109, each proved to change no output by ``make proofs`` (record
function_checks). The rtl check notes that 1,899 of 46,832 compare points rest on 20,000 random cycles rather than
a proof. Excerpts: signoff_rund_base and signoff_rund_revb.

A first whole run of the base, at commit ab8b5d1 on the layout of 521f9b5, failed one check: the exception
``set_false_path -from [get_ports rst_n] -to [all_outputs]`` matched no path in either mode, since STATUS's
detector-in-reset bit is now read through flops. Every other check that ended passed (slack, gatesim, mutants, IR,
routing, LVS), and the run was stopped during DRC once the exception was removed (c0e398a). The layout rebuilt
after that change came out with the same DEFs, byte for byte.
