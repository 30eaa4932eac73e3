Function checks of the sign-off command
=======================================

The sign-off command's bench check passed first on the one-lane RTL at commit fce0a23 (``signoff run
signoff/kangri_mud.toml --only lock,design,bench``): 15 of 15 items, with the figures bench_iteration_cycles
3301, bench_lanes 1 and bench_llr_latency_cycles 11.

Its mutant check then caught 26 of 30 mutants over all modules (the bar is 26) and 13 of 20 in control logic
(the bar is 14). The survivors changed behaviour that the bench never drove: two users' extrinsic beats
interleaved inside a split soft word (regenerator, survivor 94), records offered to the AHB copy while its crossing
was busy (report, 96), the exact count of dropped header words (intake, 5), report word 6 (slot manager, 7), and
the CYCLES register's latency with a beat queued ahead (LLR output, 12). The bench now sends interleaved extrinsics
in the modulations run, two bursts that time out in the same clock in the registers run, headers cut after each
word, and a beat held in the FIFO in the lengths run, each checked against what the interface states.

======================  ===========  ===========
mutants caught          before       after
======================  ===========  ===========
all modules (30)        26           29
control logic (20)      13           15
======================  ===========  ===========

The after figures are from ``--only mutants`` at commit 4a33f2f with the bench changes (410 s at six cores). Five
control survivors and one other stay, and no test based on the interface can reach them as the design stands. The
age-order register (92) is rewritten with the value it already holds. The hresetn synchroniser's first stage stuck
at 1 (99) only shortens by one clk the window in which both resets are seen together, which the interface does not
define below four cycles. The CORDIC's phase (101) returns to zero by itself before it is read. A status snapshot
sent every clock (104) only makes the counters fresher. The negative-cosine half of the sine table (11) is read
only at offsets above about 0.5/N turns a symbol, more than the cases use. Survivor 108, a track write granted in a
clock with a feeder read, was not analysed.

Coverage (``--only coverage`` at commit 4a33f2f, 29 s) passed its three items: the eleven runs reach at least 90 % of
the RTL's lines and of its branches. Three points in constant functions, or in code that parameters switch off, are
not counted. It runs in CI from here on.
