Design review
=============

The plan was read against the requirements in a review kept apart from its writing, which worked concrete cases
through it and reported the faults it could show. The table keeps each failing case, its severity, what was
changed (or why nothing was), and the test or run that covers it. R25 to R28 come from a second reading of the
plan and the requirements, in which nothing was run. R29 to R35 come from a third review, after the estimator,
turnaround, lane count and floorplan changed, which read only the requirements and the plan. R36 to R40 are findings from a
reading of the routed design and its records after both levels first passed the whole sign-off run. R43 to R50
come from a review of the estimator ECO's first plan (Burst gain after the ECO), which read only the requirements
and the specification with that section and worked its cases through the reference model: the largest offset on
the shortest burst, the wrap, a first iteration on pilots alone, saturation of the turned sums, a reset in
mid-burst and a configuration change between bursts. The second version of that section answers them. R52 was
found in the equivalence proof of the patched synthesis. R53 and R54 are faults found in the RTL after both levels
were signed off, and R55 and R56 were found by reasoning while R53 was repaired. R57 to R59 come from a review of
that repair, which read the requirements, the specification's clocks and resets, the interface and the changed RTL,
and showed each case in a simulation of the register slave, the report queue and the intake with the top's reset
synchronisers.
Bench runs are those of the top-level testbench (``make bench``), named by
their ``+test`` value.

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - ``llr_tready`` falls with the pipeline full; a free count two clocks old lets 17 or 18 beats head for 16 entries, and one is lost
     - a group is in flight until its FIFO entry is read out, and issue waits while the free count seen does not exceed the groups in flight
     - run backpressure (random and worst-moment drops, every beat compared); the bench's no-lost-beat checker
   * - R2
     - serious
     - first iteration with 8 pilots in 64: 176 of 202 segments have no gain, and filling them costs 176 clocks a track, so an iteration takes about 1,848
     - segments without energy get a reserved code, and the coefficient path substitutes the fitted gain on the fitted phase ramp when it reads one
     - run pilots (sparse pilots, LLRs against the model); iteration_cycles in the workload run
   * - R3
     - serious
     - QPSK, equal gains, noise 0.25: the other user is not cancelled in iteration 1, but LLRs are weighted by 1/0.25, five times too large
     - LLRs are weighted by 1/(N0 + leftover interference) from the other user's variance and gain power
     - run powers (10 dB apart) and every run's LLR comparison in every iteration
   * - R4
     - serious
     - three lanes: coefficient read, old-gain read and write make nine accesses in eight clocks
     - one track read a segment (the feeder's), the estimator's write buffered in a free clock
     - single-access assertion in every SRAM wrapper; ``make lanes`` (LANES = 1, 2, 3)
   * - R5
     - serious
     - pilot block at symbols 0 to 7: after iteration 1 nobody writes pilot positions, and stale entries are correlated
     - the feeder substitutes pilots, with variance 0, in every iteration
     - run pilots (pilot block at the start and at the end, iterations 2 and later)
   * - R6
     - serious
     - one configuration write, then ``hresetn`` alone: the toggle returns to 0 and clk loads defaults; ``rst_n`` alone after one report raises a false report and interrupt
     - each reset is synchronised into the other domain as the link reset, which clears the toggles of every handshake at once and each receiver through a settled copy before a toggle that it caused can be taken (R53)
     - run resets (each reset alone after odd and even numbers of applies and reports)
   * - R7
     - serious
     - the decoder repeats an iteration-1 beat during iteration 2: ``ext_tready`` stays low, stale data is written, and both streams can deadlock
     - beats are matched by tag and iteration; others are dropped and counted; ``ext_tready`` never waits on a tag
     - run extrinsics (repeated, unknown-tag, early and withheld beats, drop counter, time-out)
   * - R8
     - serious
     - ``hresetn`` released at edge 0 and a write at edge 1: a synchronised slave misses it but answers OKAY
     - the AHB slave is reset by ``hresetn`` directly; the stream ready outputs rise at a stated edge
     - run resets (an access in the first cycle after each reset, on AHB and both streams)
   * - R9
     - serious
     - scan stitched per revision: the two revisions' netlists differ, and utilization without scan flops reads 57.5 % and 62.2 %
     - scan is inserted once, stitched in the base's first placement; that netlist is frozen and utilization counts its cells
     - equivalence of both revisions' netlists with the frozen one; the floorplan check on both levels
   * - R10
     - serious
     - revision B's centre holds 88,000 cells at 80 % after growth while 0.8 mm2 beside the west column stays empty
     - AHB slave, report, intake and slot manager move beside the west column; no region over about 65 %
     - region density report of both placed outlines; revision B's global route
   * - R11
     - serious
     - the chain that ends in hclk flops was timed against clk at 4.0 ns, a window of -0.25 ns
     - each ``scan_out`` is constrained against the clock of its chain's last flop
     - func-mode timing of every ``scan_out`` at both corners
   * - R12
     - minor
     - extrinsics complete before the last write leaves the regenerator, so the feeder can meet it
     - complete only after the last write
     - the single-access assertion (R4)
   * - R13
     - minor
     - stale track gains cancelled in the first estimation pass
     - coefficients forced to zero in that pass
     - every run's first-iteration LLRs
   * - R14
     - minor
     - an odd ``PILOT_LEN`` splits four symbols over three words and doubles the writes
     - one merge register per macro
     - run pilots (odd ``PILOT_LEN``)
   * - R15
     - minor
     - another burst could start between a burst's two passes
     - CANCEL always follows ESTIMATE
     - runs slots and workload (iteration_cycles)
   * - R16
     - minor
     - 16QAM distances after scaling need the gain power
     - thresholds scaled by the segment's gain power
     - run modulations
   * - R17
     - minor
     - N <= ``PILOT_PERIOD`` gives fewer than two pilot segments, and the CORDIC gets (0, 0)
     - offset 0 with fewer than two usable segments
     - run lengths (N = 1 and 9)
   * - R18
     - minor
     - a time-out and a completion collide on the report port
     - two-record report queue
     - runs extrinsics and slots
   * - R19
     - minor
     - a header between two related writes takes a mixed configuration
     - shadow registers and an apply bit
     - run registers (apply during traffic)
   * - R20
     - minor
     - ``rst_n`` in a cancellation pass ends a packet without ``llr_tlast``
     - the decoder shares ``rst_n``; stated in the interface
     - run resets
   * - R21
     - minor
     - centre widths left out the east strip; revision B is about 1.11:1
     - corrected; only the base is held to 1.2:1
     - the floorplan check
   * - R22
     - minor
     - most 512x64 ``VDD!`` straps span only 38.8 um, so a uniform Metal5 pattern can miss a band
     - Metal5 stripes placed per macro and band
     - the grid check of sign-off (every supply pin reaches the grid)
   * - R23
     - minor
     - non-reset flops need tie cells, which the estimate left out
     - counted; ``LANES`` set on the placed count
     - runs/ (cell counts at synthesis and placed)
   * - R24
     - minor
     - the drop split did not set the TopMetal1 pitch; the read times quoted were before the 5 % derate
     - pitch set by current density and Metal5 tracks; derated read times stated
     - the first routed run's drop figure
   * - R25
     - serious
     - PILOT_LEN 1, PILOT_PERIOD 16, N = 1616: a macro needs 404 writes in 379 beats, and a regenerator that takes every beat loses symbols
     - ``ext_tready`` falls for a clock when the write queue could not take a whole beat; stated in the interface
     - run regen_pressure (back-to-back beats, LLRs of the next iteration compared)
   * - R26
     - serious
     - ``hresetn`` alone: the reset and the toggle race through equal synchronisers, so clk can load the defaults
     - the receiver waits two clocks more than the reset's synchroniser, held data are not reset
     - run resets (``hresetn`` alone after an odd and an even number of applies)
   * - R27
     - minor
     - after ``rst_n`` alone the detector's configuration could differ from the registers, and an apply during ``rst_n`` was lost
     - ``rst_n`` alone keeps the applied configuration; an apply during ``rst_n`` is sent after release
     - run resets (pilot pattern after ``rst_n``, apply during ``rst_n``)
   * - R28
     - serious
     - ``rst_n`` in the middle of a header: the intake reads the rest as a new header
     - ``smp_tuser`` marks only the first header word; words outside a burst are dropped and counted
     - run resets (source cut in a header, then the next burst compared)
   * - R29
     - serious
     - N = 1616, offset 4.6e-4 turns a symbol: Gbar is the plain average of gains that turn along the burst, so its magnitude is 0.30 of the true gain; in the first iteration most segments take Gbar, 16QAM inner bits take the wrong sign without noise, and 70 % of the other user stays
     - release 1.1 limits offsets to 1e-4 turns a symbol (Estimator, Offset range): at 2e-4 the weaker user loses up to 0.043, at 5e-4 it fails at every power ratio, and at 1e-3 the offset fit wraps. The estimator's functional ECO (Burst gain after the ECO) vectors the halves' gain sums, takes Gbar from their magnitude restored for the turn inside a half on the phase at the centroid, and unwraps the turn from the inner quarters. With it the largest rise at 5e-4 is 0.016 over two seeds of 30 bursts a point (0.026 on the second seed alone, weak QPSK user at -10 dB, whose offset fit is the limit), and no zero-offset figure lies above the frozen one's interval. At 1e-3 the fit still aliases, so the ECO'd range is 5e-4
     - closed in the model and the patched RTL by runs/estimator_eco_range (frozen and ECO fits on the same draws, seeds 29 and 31) and the ECO bench's offsets run; open on the layout until the ECO'd levels pass sign-off (runs/function_eco: both ECO'd levels build, are proved equal to the patched RTL and meet sign-off's slack; revision B's gives SIGNOFF PASS, and the base's whole run was killed for memory before its verdict); runs/estimator_range for release 1.1
   * - R30
     - serious as written
     - one lane, five-tap smoothing: reading a track two segments ahead leaves G[k+2] missing when segment k's gain is formed
     - the feeder reads into a ring of eight words up to six segments ahead; the plan now says so
     - the feeder's unit bench compares every smoothed coefficient with the model (14,488 values), and every bench run's LLRs
   * - R31
     - minor
     - a later iteration's estimation chosen one clock after another pass ends needs coefficients registered before it was eligible
     - it issues its first group 7 clocks after it is chosen; the plan now states the lead
     - runs workload, slots and extrinsics (bursts back to back, LLRs compared)
   * - R32
     - serious unless shown
     - revision B takes its 218 um out of the centre, which then holds about 73,000 cells at 65 % while the areas beside the west column stay empty
     - the placer spills into the areas beside the west column; the density report holds every region under 65 % before growth
     - runs/placement_one_lane (revision B at 64.3 % and 64.7 % beside the west column, the centre at 58.7 %); to be judged again after the tree
   * - R33
     - minor
     - sample read wires cannot cross the west column vertically, since Metal1 to Metal4 are blocked and Metal5 runs horizontally
     - an 80 um soft-blocked corridor along the column's west side, and the intake region on its east side
     - runs/congestion (overflow at the west side gone from run 6)
   * - R34
     - minor
     - the reset MIN_ENERGY of 2048 rejects a segment with two pilots (2 x 1023 = 2046), so two-symbol pilot blocks give zero LLRs in every iteration
     - reset value 2046
     - runs registers and slots (pilots 2 in 16 at the reset value)
   * - R35
     - minor
     - the Metal5 channel stripes join only TopMetal1 and feed no load, while they take horizontal tracks that the channel's buses need
     - the stripes are gone; the channel rails reach TopMetal1 through their own stacks under each TopMetal1 stripe
     - run A (record wells_and_grid): routed with no marker, base overflow down from 144 to 87 tracks; the sign-off
       grid and static drop checks pass in the recorded whole runs of both levels (record signoff_both)
   * - R36
     - minor
     - the clk tree spread its registers over 0.536 ns at the slow corner (revision B 0.384 ns) against its own aim of 0.15 ns: a lockup latch on a one-strength leaf came 0.24 ns late, capture banks built outside their fences came early, and the gated branches drifted 0.13 ns apart on their routes
     - run B: tree cells of strength four and up, capture-bank leaves joined to their fences before the tree is evened out by skew on placed and routed wires, early SRAM clock pins trimmed; spread 0.420 ns (revision B 0.363 ns), still over the aim
     - runs/clock_tree; ``make clock-report`` prints the aim as an open item, listed in signoff/pending
   * - R37
     - minor
     - cells rose 18 % after the freeze (146,806 on the base, 145,819 on revision B), and hold repair ran at placement on ideal clocks
     - no hold repair before the tree; the narrower tree cuts hold cells from 4,260 to 3,213 (revision B 2,951 to 2,271); leaving out the placer's own trial repair lost 1.07 ns and was not kept
     - runs/cells_added (classes by stage on run A and run B)
   * - R38
     - minor
     - the bench ran in an open simulator while the team's simulator serves that step
     - ``make bench`` and ``make lanes`` run every run in the four-state simulator, at one, two and three lanes
     - tools/README.rst (33 runs in about 11 s); CI's ``make ci``
   * - R39
     - minor
     - three control mutants survived the sign-off command's mutant check with no argument: the age order written in every clock (92), the CORDIC phase without its reset (101), and user 1's track write grant stuck at 1 (108)
     - none in the frozen RTL. 92 changes no output. For 101 the CORDIC that was not reset gives the RTL's angle whenever the fit reads it, proved at one, two and three lanes together with a check that both CORDICs' next values are equal from equal registers. User 1's track write is proved never to be refused at one, two and three lanes (a later ECO may tie its grant to 1)
     - ``make proofs`` (older_order, cordic_step and cordic_reset, track_grant); for 108 a sweep of every burst length from 1 to 1616 at one, two and three lanes refused user 1 never and user 0 146,688 and 96,776 times at two and three lanes, a bounded check with every input free finds no refusal within 120 clocks of a reset (``make bound-track-grant``), and k-induction with invariants on the slot manager, feeder and estimator proves it (runs/function_checks)
   * - R40
     - minor
     - the README's picture of revision B showed a window of the middle sample channel, and its cells row kept the plan's estimate beside the frozen count
     - both whole levels at one scale side by side, and the window pictures captioned as windows; the cells row says that the plan's size was corrected to the frozen count at one lane
     - README; runs/trial_synthesis
   * - R41
     - major
     - revision B's recorded whole run of run B missed setup at the slow corner by 0.173 ns on one path (``u_feeder.half_c`` to ``u_lane_0.sample_2[8]``), which the flow had at +0.235 ns: the ECO stage repaired on the plain extraction, while sign-off times the slow corner with 12 % more capacitance and the fast corner with 12 % less
     - run C: the ECO stage times and repairs on the extraction scaled by corner as sign-off scales it; that path now has +0.329 ns and the base's worst path +0.168 ns
     - runs/eco_corners; runs/signoff_runc (SIGNOFF PASS on both levels)
   * - R42
     - major
     - the hand-off views of release 1.1 were timed on the plain extraction at both corners, while sign-off scales its capacitance by 1.12 at slow and 0.88 at fast, so the slow timing model gave output ports up to 0.30 ns more setup slack than sign-off (``ahb_hrdata[0]``), and the fast model up to 0.07 ns more hold slack
     - the views stage writes a SPEF for each corner with the factors that the ECO stage uses, and times each model with its own; the layout is unchanged
     - runs/views_readback (model within 0.008 ns of the block, whose worst slacks now equal the flow's own)
   * - R43
     - serious
     - ECO plan, first version: at 5e-4 a -10 dB user's measured turn between the halves passes half a turn in some bursts (about 6 in 100 first-iteration fits of QPSK), so a wraps and Gbar and the offset come out inverted
     - the pass also sums the two inner quarters, and a turn past 0.375 turn takes the side that the quarters' cross product gives, so a reaches 0.625 turn (RESTORE to index 80)
     - model self-test (a wrapped -10 dB burst that the unwrap turns back); ECO bench run offsets (bursts 0xE6 and 0xE9, whose fits take the unwrap, and a copy of the RTL without the unwrap fails it); runs/estimator_eco_range (5e-4 without the unwrap: 0.018 and 0.038, with it 0.016 and 0.026)
   * - R44
     - moderate
     - at zero and small offsets the half angles of a weak user or a near-empty half are noisy, so Gbar from them is worse than the plain average; an all-zero half sum has no angle
     - Gbar falls back to the frozen plain average when abs(a) is below 1/16 turn (one empty half included) or when the halves' magnitudes per segment differ by more than a factor of two (a zero half included)
     - model self-test (each guard and a case on the other side of each limit); of the 328 fits of the ECO bench's cases 231 take the small guard and 13 the apart guard, and a copy of the RTL without the apart guard fails runs lengths and offsets; runs/estimator_eco_range (zero offset: no figure above the frozen interval)
   * - R45
     - moderate
     - RESTORE assumes that a half's usable segments spread evenly; with usable segments clustered at one end of a half the restore over-corrects by up to 1.57 times
     - none: the pilots are periodic, so in the first iteration a half's usable segments spread evenly, and in later ones data segments fill it; the apart guard catches a half that is nearly empty. Clusters from fades or a MIN_ENERGY near the signal level were not studied
     - listed; runs/estimator_eco_range covers periodic pilots only
   * - R46
     - minor
     - the distance of the halves' centres and nbar2 take each segment's centre at 8k + 3.5, also for the last, shorter segment
     - none: inherited unchanged from the frozen fit, and the same in model and RTL
     - every bench run compares the LLRs and reports that follow from the fit with the model
   * - R47
     - minor
     - without the normalising shift the CORDIC's angle of a small half sum is coarse
     - the small guard takes the plain average for turns below 1/16 turn; the half sums of a usable user are far above the CORDIC's resolution
     - model self-test; runs/estimator_eco_range (zero offset)
   * - R48
     - minor
     - a = -32768 is reachable, and the width of abs(a) was not given
     - the specification gives a as 17 bits signed after the unwrap and abs(a) up to 40960
     - specification, widths table; ECO bench run offsets
   * - R49
     - minor
     - a large gain can saturate each part of Gbar on its own, which turns its phase
     - M is clipped to 32767 before the sine table, so the phase is kept
     - model self-test (M clip); ECO bench run offsets (burst 0xE9, a 24 dB user whose M is clipped; a copy of the RTL without the clip fails it)
   * - R50
     - minor
     - the schedule's rows "distance set" and "distance completed" and the second sine table's latency were not defined, and the cycle budget still said about 40 clocks
     - the specification's second version defines every row, gives the sine table no latency, and the budget as 35 clocks
     - specification; every ECO bench run at one, two and three lanes keeps the frozen iteration clocks and latency
   * - R51
     - moderate
     - ECO, second version, found on the bench's burst 0xE6 (QPSK user at -10 dB under a 0 dB user, -5e-4 turns a symbol, picked so that its halves wrap): the second pass reads the turn as +0.370 turn, just below the unwrap's threshold of 0.375 turn, so that pass's offset takes the wrong sign, and the last pass makes 22.9 % errors against 5.1 % at zero offset
     - none in this ECO: a lower threshold would unwrap true turns near 0.3 turn on a noisy quarter cross product. The range is stated for the criterion's mean over random bursts, which the study meets at 5e-4 (0.016 over 60 bursts a point); single weak-user bursts near the threshold can fail
     - listed; ECO bench run offsets prints the burst's counts (rise 179 per mille, kept out of the pooled figure because the burst was picked); runs/estimator_eco_range
   * - R52
     - moderate
     - ECO, patched RTL, found while the first equivalence link of the patched synthesis was brought to a verdict: the gain restore table has 81 entries, but its row is seven bits of the turn, and the fit multiplier loads ``mul_b`` from the table between products too (its idle select is the restore entry), so rows 81 to 127 read past the end. Simulation gives x there and synthesis any value, which the equivalence check's reading of x as free accepted without a proof, and which left the checker's stage hints unusable (no verdict after 900 s)
     - the row is held at 80 above 80. A scaled product never takes a row above 80 (the RTL's assertion on the rounded turn), so no product changes
     - ECO bench at one, two and three lanes (``make eco-lanes``); the first equivalence link of the patched synthesis against the patched RTL; runs/function_eco
   * - R53
     - serious
     - an apply in flight (toggle sent, no acknowledge yet), then ``rst_n`` falls 0.1 ns before an hclk edge: the fall reaches apply_in_flight's D before the edge and apply_wanted's after it, both end at 0, no apply is sent after the release and STATUS.apply pending reads 0, so the detector keeps the old configuration. ``hresetn`` falling in a clk edge's window while a record crosses: the 16 bits of REPORTS_LOST and the transfer flag take the fall at different edges, and the entries can take a new record in one and flag it in the other, so a record is lost, repeated or miscounted. Registers and the applied configuration loaded on arrival flags that the other reset cleared asynchronously, so a copy could be half taken
     - each unit reads the link reset only through a copy settled by two flops of its own clock under its own reset, and the receivers are cleared synchronously by that copy, one cycle before a toggle that the reset caused could be taken (specification, Clocks and resets)
     - ``make units`` (two copies of the register slave or the report queue with the fall on either side of one edge, mixed register by register and bit by bit; 10,000 draws each, which fail 467 and 6,067 draws on commit 28f0fd3); run resets; runs/reset_crossings
   * - R54
     - moderate
     - a burst of three iterations whose iteration 0 was answered in full; at the edge W that issues iteration 1's last cancellation group the decoder presents a user 0 beat of that burst and iteration 1: the regenerator clears the set's last-beat flags one clock after the wait begins, so the match reads the previous wait's flag, drops the beat and counts it, and the user's later beats land four symbols early
     - the match ignores the set's last-beat flags in the wait's first clock
     - run extrinsics (a beat swept from W - 4 to W + 3 over eight bursts: dropped before W, written from W; it fails at W on commit 28f0fd3)
   * - R55
     - moderate
     - in the repair of R53, ``hresetn`` falls while an apply is in flight and a second one is wanted: apply_in_flight's asynchronous clear can reach apply_send before apply_wanted's and link_ready's, so the held configuration loads part of the new shadow values in that instant, while the detector, whose receiver is now cleared only by its settled copy, may still take the apply in flight with that data. The same holds for report_data under ``rst_n`` (transfer flag) and status_data (status flag)
     - the flags that enable a held-data load have no asynchronous reset, so a reset's fall only closes the load, and the settled copy or the link reset clears them at the next edge
     - by reasoning; a zero-delay simulation cannot show a race between two asynchronous clears, so no run covers it
   * - R56
     - minor
     - STATUS bit 1 (detector in reset) went from the hclk reset synchroniser's output straight onto ``ahb_hrdata``, so a read in the cycle in which ``rst_n`` falls could present a bit that changes within the master's setup window
     - the bit is read through two hclk flops without a reset, so hresetn alone keeps it
     - run resets (STATUS read during and after each reset)
   * - R57
     - moderate
     - an apply in flight, ``rst_n`` falls before its acknowledge, and software writes PILOT during the reset without an apply: the apply is sent again after the release, but with the shadow values of that moment, so the detector takes a value that was never applied (the resend predates R53's repair)
     - the resend carries the values that the apply in flight carried, which the held data keeps through the reset, and only a new apply loads the shadow registers
     - ``make units`` (shadow writes without an apply during the reset, in the draws whose apply went out before the fall; 326 of 10,000 draws fail on commit ac63acc)
   * - R58
     - minor
     - ``rst_n`` held for 32 ns (four clk cycles, under two hclk cycles) while a status snapshot crosses: the status sender reloads its data after the release at the third clk edge, and the registers take the old request at their clearing edge 4.7 ns later, so the snapshot can mix old and new bits; 16 of 400 draws at 32 ns, 3 at 40 ns, none from 48 ns
     - the interface and the integration notes require each reset for at least four cycles of each clock (80.3 ns), which the receivers' clearing by the fourth edge needs
     - specification, interface (Ports) and integration notes (Resets); no run draws a shorter reset
   * - R59
     - minor
     - ``hresetn`` falls within one hclk cycle after the registers took a record: the reset stops the acknowledge before the clk side sees it, so the record is counted in REPORTS_LOST although it reached the copy (36 of 400 draws of a four-cycle ``hresetn``)
     - the copy is cleared by the same reset before software can read it, so the record is lost to software; the interface says that such a record is counted
     - interface (Registers, REPORTS_LOST)
