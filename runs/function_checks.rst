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

======================  ===========  ===========  ===========  ===========
mutants caught          fce0a23      4a33f2f      6146e74      0b7cecc
======================  ===========  ===========  ===========  ===========
all modules (30)        26           29           30           30
control logic (20)      13           15           16           17
======================  ===========  ===========  ===========  ===========

The 4a33f2f figures are from ``--only mutants`` with the bench changes above (410 s at six cores). The bench of
6146e74 added offsets past a quarter turn, which read the negative-cosine half of the sine table (mutant 11, caught
in the powers run), and a pilots run with ``hclk`` locked to four ``clk`` periods, in which a status snapshot that
does not wait for its acknowledge never reaches the registers (104, caught on CYCLES). The bench of 0b7cecc lets
``rst_n`` fall between the first and the second ``clk`` edge after ``hresetn`` rises, which the interface now counts
as both resets together; with the hresetn synchroniser's first stage stuck at 1 (99) the configuration is kept and
the registers run fails on the first LLR beat. The 0b7cecc figures are from the mutant check of the recorded whole
run of revision B (record signoff_both).

Three control survivors stay. The age-order register (92) is rewritten with the value it already holds. The
CORDIC's phase (101) returns to zero by itself before it is read. Survivor 108 grants user 1's track write in a
clock in which the feeder reads the same macro set: a probe that counted held-back track writes in all eleven runs
at one lane, and in six of them at two and three lanes, found none for user 1 (user 0's writes were held back 69
to 1,528 times a run at two and three lanes, and never at one). No run therefore reaches it. Whether user 1's write
can meet a feeder read at all was not proved, so 108 is listed as not reached rather than as equivalent.

Coverage (``--only coverage`` at commit 4a33f2f, 29 s) passed its three items: the eleven runs reach at least 90 % of
the RTL's lines and of its branches. Three points in constant functions, or in code that parameters switch off, are
not counted. It runs in CI from here on.
