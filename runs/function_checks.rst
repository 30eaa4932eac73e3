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

Three control survivors stay in the sign-off command's count, which takes only its own proofs. All three are proved
with SymbiYosys to change no output (``make proofs``, files in ``tests/proofs/``), 108 in the later section on its
k-induction. Each proof rests on its harness and on a reading of the RTL, as given below.

Age order written in every clock (92). The intake changes ``fill_slot`` only together with ``fill_start`` and takes
slot 0 first after a reset, so the mutant rewrites the order that the last header wrote. Before the first header it
ranks slots 1 and 2 before slot 0, which nothing reads while every slot is free. The proof ``older_order`` runs the
intake and the slot manager from a reset with every other input free, keeps the mutant's order beside the real one,
and shows that the three readers of ``older`` give the same result with either. These are the oldest-candidate pick,
in every clock that starts a pass, and the order of two records in one clock and the output ``set_b_older``, in
every clock. Time-outs, pass ends and the LLR credit are left free, which only adds behaviours. PDR proves it in 30
to 80 s. With the mutant's order written the wrong way round (the newest burst first) it fails at step 10 on
``set_b_older``.

CORDIC phase without its reset (101). A reset in the middle of a rotation stops the original's phase and leaves the
mutant's running, so the mutant's x, y and angle move on at the next edges of the estimator's gated clock. The fit
reads the angle only while its operand select is ``B_ANGLE`` (fit steps 20 and 29), and the same fit has started the
CORDIC at step 10. The angle has no other reader in the estimator. The proof ``cordic_reset`` puts a CORDIC made
from the RTL, with only the phase's reset taken out, beside the estimator's own, on the gated clock with the
testbench's model of the clock gate cell and with the estimator's start and vector. Both clocks, the reset and every
estimator input are free. k-induction at depth 6 proves at LANES 1, 2 and 3 that whenever the select is
``B_ANGLE`` the two CORDICs have stepped alike since they last loaded a vector together, that while they step alike
their shift, x, y and angle registers are equal, and that the angle the fit reads is equal in both. So the fit
multiplier gets the same operand from either CORDIC, and 101 changes no output.

Equal registers were first left as an argued step, because no engine could compare the two copies' rotation logic,
which is the same Verilog but separate adders and shifters in the model:

=========================================  ====================================================
engine and model                           result
=========================================  ====================================================
smtbmc yices, ``cordic_reset`` at LANES 1  base case passes, induction step no answer in 10 min
smtbmc yices, the two CORDICs alone        no answer in 3 min on the base case of one clock
smtbmc z3, the two CORDICs alone           base case of one clock passes in 111 s, then stopped
abc pdr, the two CORDICs alone             no answer in 5 min, at frame 3
=========================================  ====================================================

The proof now avoids that comparison. Its script makes the mutant's shift, x, y and angle registers load the RTL
copy's next value in a clock where all five registers of the two copies (the phase included) are equal, and their
own next value otherwise. A second check, ``cordic_step``, ties every register of the mutant to the RTL copy's,
leaves them free, and proves that the next values of shift, x, y and angle are then equal. Those next values read
only the registers, the start and the vector, which the copies share in ``cordic_reset``, so the rewiring changes
no value there, while the solver meets the same signal on both sides. ``cordic_step`` is decided at once, because the
two copies' logic merges when their registers are tied. ``make proof-cordic-reset`` runs ``cordic_step`` first and
then the three lane counts one after the other, and fails unless every task reports PASS.

==============  =========  ==========  =========
check           LANES      result      time
==============  =========  ==========  =========
cordic_step     (none)     proved      under 1 s
cordic_reset    1          proved      6 s
cordic_reset    2          proved      5 s
cordic_reset    3          proved      4 s
==============  =========  ==========  =========

The whole rule took 16 s. The proof was seen to fail on three bad inputs:

* With the alike property asserted instead wherever the select is not ``B_ANGLE``, the check fails at step 40, where
  a reset at the edge that takes the start of fit step 10 leaves the mutant one phase ahead.
* With a mutant copy whose first rotation of each pair turns the wrong way (``first_down = y[22]``, one more
  expression in a copy of the rule's sed), ``cordic_step`` fails at once on x, y and angle, and the rule prints
  ``FAIL  proof cordic_step``. ``cordic_reset`` alone still passes with that copy (6 s at LANES 2), since it takes
  the mutant's next values from the RTL copy wherever the registers are equal. It holds only together with
  ``cordic_step``.
* Without the assumption that the two copies' shift, x, y and angle power up equal, ``cordic_reset`` fails at step 0
  on the register equality.

The proof rests on these points. Registers without a reset power up equal in the two copies, as the phases already
did, which is how a mutant is compared with the RTL it came from. The clock gate is the testbench's cell model, and
the asynchronous reset is read as sby's multiclock model has it. The script names the registers' next values by the
nets that yosys gives them, and a name that is missing stops the script with an error. That the estimator then sees
the same values with either CORDIC is read from the RTL, where that select is the angle's only reader, and is not
checked separately.

User 1's track write held back (108). A probe that counted held-back track writes in all eleven runs at one lane,
and in six of them at two and three lanes, found none for user 1, while user 0's writes were held back 69 to 1,528
times a run at two and three lanes and never at one. From a reading of the RTL, the feeder reads one track word a
segment in an estimation pass that reads tracks, at a fixed distance from the group that enters the segment, and the
gain datapath hands out user 1's gain one clock after user 0's at three lanes and two clocks after it at one and two
lanes. Such a pass never stalls, so its reads and writes depend only on N and LANES, and the write buffers are empty
before any other pass reads the same set. A harness outside the bench, which is not kept in the repository, then
sent every N from 1 to 1616 with two iterations, one burst at a time, at one, two and three lanes, and counted
refused grants at the top:

=========  ===========================  ===========================
LANES      user 0 writes held back      user 1 writes held back
=========  ===========================  ===========================
1          0                            0
2          146,688                      0
3          96,776                       0
=========  ===========================  ===========================

A proof was tried next, and no engine decided it. The harness ``track_grant`` runs the slot manager, the feeder and
the estimator from a reset together with the top's two grant lines, which its make rule compares with the top. Every
other input is free: the intake's outputs, the lanes' sums, the memories' read data, ``scan_en``, the extrinsic
completions and, as in ``older_order``, the time-outs and the LLR credit. Without the intake a burst's record can
change between its iterations, which only adds behaviours. The gate cell is replaced by its enable, and a techmap
makes each register on a gated clock load only in a step where that enable is high. This is the edge that the latch
lets through, because the enable comes from registers on ``clk`` and from ``scan_en``. The assertion is that user
1's request is never refused, and with it the mutant's buffer pops in exactly the clocks where the original's does.

=====================================  ====================================================================
engine and model                       result
=====================================  ====================================================================
abc pdr, free clocks, LANES 1, 2, 3    no answer at frames 34 to 111 after 6 to 15 minutes, stopped
abc pdr, one clock, LANES 1, 2, 3      no answer at frames 19 to 23 after 2 to 8 minutes, stopped
abc dprove, LANES 2                    undecided after 75 s
smtbmc k-induction, depth 24, LANES 2  base case passes, induction step fails in 7 s
=====================================  ====================================================================

The failed induction step starts from a state that no reset reaches: the estimator is still closing segments when a
pass that reads tracks of the same set is prepared, and user 1's entry then meets a track read. Ruling such states
out needs invariants that tie the feeder's fetch and form counters, the groups in its pipeline and the estimator's
read slots to each other and to the slot manager's turn. They were not written, so 108 is still not proved.

What runs instead is a bounded check, ``make bound-track-grant``, which is not part of ``make proofs``. It runs the
same harness with abc bmc3 to 120 clocks after a reset at one, two and three lanes:

=========  ======================================  ==========
LANES      user 1 refused within 120 clocks        bmc3 time
=========  ======================================  ==========
1          never                                   1,153 s
2          never                                   1,318 s
3          never                                   1,146 s
=========  ======================================  ==========

The cover asks for a write of user 1 in an estimation pass that has read tracks of its set. Its smtbmc run had
reached step 79 without a trace after 38 minutes and was stopped, so the rule no longer runs it (its task ``cover``
stays in ``track_grant.sby``). The same
condition asserted false and run with bmc3 at three lanes, outside the rule, fails at step 87 in 64 s, so such a
write lies inside the bound and the check is not vacuous. With the assertion put on user 0 instead (task ``user0``,
two lanes) the check fails at step 90 in 192 s: a burst of two symbols passes iteration 0, the free intake rewrites
its record to 284 symbols, and in the second estimation pass, prepared at step 64, user 0's write meets a track
read. No pass that reads tracks can start much before step 64, so the bound only holds the first 50 or so clocks of
such a pass, and of bursts sent back to back only what fits in 120 clocks. It is not a proof, and 108 stays listed
as not reached.

Proof of 108 by k-induction
---------------------------

User 1's track write is now proved never to be refused, at one, two and three lanes. We added the missing
invariants as assertions in ``tests/proofs/track_grant_induction.v``. The harness instantiates that module when it
is read with ``INDUCTION`` defined, and ``track_grant_probes.ys`` ties its ports to the units' registers after
flattening, so the RTL copies are read as they are. ``make proof-track-grant`` runs k-induction with smtbmc and
yices at depth 24, the same depth that failed before, at LANES 1, 2 and 3 one after the other. It checks the grant
lines against the top as ``bound-track-grant`` does and passes only when all three tasks report PASS. It is part of
``make proofs``.

The invariants come in three groups:

* Slot manager. Each phase of the schedule fixes the issue registers: the countdown's range, the clocks in which
  ``prepare`` and the cancellation flag are set, and, while groups issue, a next position of LANES times the next
  group inside the burst. A slot that holds a burst, or runs the pass, has a segment count that matches its
  length. The age order has no two slots older than each other and no cycle. Without that, both picks cleared in
  one induction trace and a free slot was started.
* Feeder. Its track flag follows the slot manager's, and the fetch counter equals the landed words plus the reads
  in flight. In an estimation pass that reads tracks, the last issued position and segment follow the slot
  manager's group count. From nine clocks after the prepare, the formed count is the issued segment plus two and
  the fetch counter is the formed count plus six, each capped at the pass's segment count, except in the clock
  right after a step. So a track word is read only three clocks after a group takes lane 0 into a new segment.
* Estimator. At every strobe its position is LANES times the group, and its boundary flags follow that position.
  Its close and gain pipeline and both write buffers are empty while no pass runs, in the preparation and
  cancellation phases, from 29 clocks into the turn, and in the first ten groups of an estimation pass. A fit runs
  only in the turn and ends at least three clocks before the turn does, with the pipeline empty. User 1's buffer
  never holds a second entry.

With these, the induction step rules out every state that the old failure started from. The estimator has no
segment left to close when a pass that reads tracks is prepared. In the pass, user 1's write of a segment falls in
the clock of the read that a group issued 15 groups after the segment's last group would start (13 groups at three
lanes), and that group never takes lane 0 into a new segment. For user 0 the distance is 13 groups (12 at three
lanes), and there it can.

=========  =============================================  =========
LANES      result (base case 24 steps, then induction)     time
=========  =============================================  =========
1          proved                                         52 s
2          proved                                         38 s
3          proved                                         54 s
=========  =============================================  =========

The whole rule took 145 s, and 167 to 174 s in two earlier runs. The same model with z3 as the solver also proves
LANES 2 (431 s). The induction proves the invariants as well as the harness's assertion, for every state that a
reset reaches. Apart from the 24 steps of the base case, no separate bounded run of the invariants was made.

The proof was seen to fail on two bad inputs. With the assertion put on user 0 (task ``user0``, two lanes) the
induction step fails in 22 s. Its trace is an estimation pass 26 clocks after its prepare, in which user 0's first
gain entry meets a track read, the refusal that the sweep counted. With the two feeder invariants on the formed and
fetch counters taken out, the rule printed ``FAIL  proof track_grant``, because LANES 1 and 2 fail on the harness's
assertion. LANES 3 still proved without them. A failed induction step ends in sby as ERROR rather than FAIL, since
the solver stops while the witness file is written after the .vcd. The rule fails either way.

The proof rests on the harness as described above. Every input of the three units is free, as are the time-outs
and the LLR credit. Reads past the end of a slot array are free as well. The gate-enable techmap stands for the
latch clock gate as a load enable, which is argued and not proved. The asynchronous reset is read as async2sync
models it. The top uses the grant only together with the request, in the track macros' write enables, the
estimator's buffer pop and the feeder's snoop, so with user 1's request always granted the mutant changes no
output. The free intake also gives burst lengths of 0 and above 2,040, whose segment count wraps to 0. The proof
covers those as well, although the intake never sends them. 108 stays in the sign-off command's count, which
takes only its own proofs.

The sign-off command's mutant check was not run again for these proofs, since neither the bench nor the RTL changed.

Coverage (``--only coverage`` at commit 4a33f2f, 29 s) passed its three items: the eleven runs reach at least 90 % of
the RTL's lines and of its branches. Three points in constant functions, or in code that parameters switch off, are
not counted. It runs in CI from here on.

Proof of 20, the settled link reset without its reset
-----------------------------------------------------

The sign-off command's mutant check of the register slave of the reset-crossing repair (commit ac63acc, the same
in ``rtl/`` up to b8a1e2a) caught 28 of 30 mutants over all modules and 18 of 20 in control logic, in 529 s. Its
survivor 20 takes the asynchronous reset off the second flop of ``u_link_ready_sync``, the copy of the link reset
that the register slave settles in ``hclk`` under ``hresetn``. That flop still loads the first stage at every edge,
and ``hresetn`` clears the first stage, so the mutant's ``link_ready`` differs from the RTL's only between the fall
of ``hresetn`` and the first ``hclk`` edge inside the reset, where it can stay 1.

In that interval every register that reads ``link_ready`` is held by ``hresetn``, except ``apply_in_flight``,
which has no reset. With ``link_ready`` at 1 and no acknowledge arriving, it keeps its value at the first edge,
so an apply in flight stays marked for one more edge, and both copies clear it at the second. If ``hresetn`` is
held that long the flag is 0 in both before the release and no output differs. After a reset of a single edge the
mutant instead sends the apply again once ``link_ready`` rises, which the interface rules out, since both clocks
run for at least four cycles of each while a reset is asserted.

The proof ``link_ready`` (``make proof-link-ready``, part of ``make proofs``) puts two register slaves side by
side on the same inputs. Its script ties the reset pin of that one flop in the second copy to its inactive level,
as the sign-off command's mutant does, and abc pdr proves that the two copies give equal ``ahb_hrdata``,
``ahb_hreadyout``, ``ahb_hresp``, ``ahb_irq``, ``config_toggle``, ``config_data``, ``report_ack_toggle`` and
``status_ack_toggle`` in every cycle. It assumes the following:

* Once ``hresetn`` falls, it stays low for at least four ``hclk`` edges (``LINK_READY_EDGES``).
* The model powers up with ``hresetn`` low, and the registers that ``hresetn`` does not clear power up equal in
  both copies. These are ``apply_in_flight``, ``config_data``, the two flops of the detector reset's synchroniser
  and the three toggles that only the link reset clears. The mutant's flop powers up free.

Every other input is free in every cycle, ``link_reset_n``, ``detector_reset_n`` and the detector's toggles and
data included. The link reset may even stay high while ``hresetn`` is low, which the top never does. The model
takes one step per ``hclk`` cycle, and reads both asynchronous resets as async2sync models them, so a reset that
falls inside a cycle counts from the start of that cycle. Before the fall the two copies still hold equal
registers, and every output is a register or is decoded from registers, so that part of the cycle shows no
difference either. The script checks
that the flops without a reset are the nine it expects (each copy's ``apply_in_flight``, ``config_data`` and two
synchroniser flops, and the harness's edge count), so a new one in the RTL stops it.

==========================  ================  ================  ===========
``hresetn`` held low for    copies            result            time
==========================  ================  ================  ===========
4 edges (the rule)          RTL and mutant    proved            21 to 30 s
2 edges                     RTL and mutant    proved            23 s
1 edge                      RTL and mutant    fails by step 5   3 s
1 edge                      RTL and RTL       proved            26 s
==========================  ================  ================  ===========

These runs used the register slave of the mutant check.

The rule was seen to fail with ``LINK_READY_EDGES=1``, where it printed ``FAIL  proof link_ready`` on
``config_toggle`` and ``config_data``. In its trace the model powers up in reset with an apply in flight and the
mutant's flop at 1, and ``hresetn`` rises after one edge. The mutant's flag outlives that edge and marks the
apply for a resend, and when ``link_ready`` rises two edges later the mutant toggles ``config_toggle`` and loads
``config_data`` while the RTL does neither. With the tie-off taken out of the script, so that both copies are the
RTL, the same one-edge run proves, so the failure is the mutant's. Outside the rule, an assertion that the two
copies' ``apply_in_flight`` are equal fails at step 1 under the rule of four edges, so the mutant's flag does
differ inside the behaviours that the proof covers.

The proof rests on the two power-up assumptions and on async2sync's reading of the resets, as above. Resets of one
edge, which break the interface's rule, do change the outputs, and the proof does not cover them. 20 stays in the
sign-off command's count, which takes only its own proofs. ``make proofs`` with this rule passed in 402 s
(``link_ready`` 21 s). The mutant check was not run again for the proof.

The sign-off runs of run D (record run_d) drew the same mutants on the final RTL, whose
register slave also holds R57's repair, and left the same four survivors: 15, 20, 93 and 109. 93 and 109 are the
mutants 92 and 108 of the earlier draws (the age order and user 1's track grant), with the same places and
changes, and ``make proofs`` covers all four.
