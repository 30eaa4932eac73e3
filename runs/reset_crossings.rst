Reset crossings and the matcher's first clock
=============================================

Two faults were found in the RTL after both levels and both ECO'd levels had been signed off (review items R53
and R54). Both are repaired in the RTL of commits ac63acc and fd4406a, a review of that repair found R57 to R59,
and R57 is repaired in 0fc3988. Both levels are laid out again from that RTL (record run_d).

The link reset
--------------

The link reset synchronisers clear their outputs as soon as either reset port falls, at any point of the other
clock's cycle. Registers that only the other reset clears read those outputs, or arrival flags that they clear,
through logic into their D pins. Each D pin then sees the fall at its own time, and a fall inside an edge's window
gives registers that belong together different values. In the register slave, apply_wanted and apply_in_flight
could both end at 0 with an apply in flight, so that the apply was never sent again. In the report queue, the
entries, the transfer flag and REPORTS_LOST could take a fall of ``hresetn`` at different edges. A zero-delay
simulation always orders the fall the same way, so no bench run could show it.

We made a unit run that can (``make units``, tests/units/README.rst). Two copies of the unit run side by side, the
fall comes just before an edge in one and just after it in the other, and right after the edge every register of
that clock takes its own value or the other copy's, bit by bit. The register list is read from the RTL on every
run, so the same run serves both versions:

==================  ==========================  ==========================
test, 10,000 draws  RTL of commit 28f0fd3       RTL of commit ac63acc
==================  ==========================  ==========================
ahb_regs            467 draws fail              pass
report              6,067 draws fail            pass
either, unmixed     pass                        pass
==================  ==========================  ==========================

The failures of 28f0fd3 include STATUS reading an apply as arrived while it was not, REPORTS_LOST short of the
records lost, and records repeated or sent out of order on ``rpt_data``.

The repair gives each unit a copy of the link reset settled by two flops of its own clock under its own reset, and
every register reads only that copy. The receivers of the toggles now take their own reset and are cleared
synchronously by the settled copy by the fourth edge of their clock, where a toggle change that the reset causes
on the other side would be taken at the fifth at the earliest. Receivers therefore run a few cycles longer after
the other side's reset than before, and that opened a window found by reasoning (R55): the flags that enable a
held-data load (apply_in_flight, transfer_busy, status_busy) were cleared asynchronously, so a reset's fall could
open a load for an instant while the other side could still take the request in flight with that data. Those flags
have no asynchronous reset now, and are cleared at the next edge. The both-resets load of the configuration
defaults and STATUS bit 1 (R56) are read through two flops as well. A zero-delay simulation cannot show R55's race,
and no run covers it.

The bench (36 runs), the four-state run, the three proofs and both unit runs pass on ac63acc. Apply sends and
report offers start two cycles later after a link release than before, which no interface figure fixes.

A review of the repair, which simulated the register slave, the report queue and the intake with the top's reset
synchronisers, found an older fault (R57): the apply in flight at ``rst_n`` was sent again with the shadow values
of its moment, so a PILOT written during the reset without an apply reached the detector. The resend now carries
the values of the apply in flight, which the held data keeps, and only a new apply loads the shadow registers
(0fc3988). The unit run of the register slave writes shadow registers without an apply during the reset in the
draws whose last apply went out before the fall:

==================  ==========================  ==========================  ==========================
test, 10,000 draws  RTL of commit 28f0fd3       RTL of commit ac63acc       RTL of commit 0fc3988
==================  ==========================  ==========================  ==========================
ahb_regs            538 draws fail              326 draws fail              pass (90,000 draws over
                                                                            four seeds)
==================  ==========================  ==========================  ==========================

Its first versions failed a few draws on the repaired RTL, where the harness had counted the toggle's clear by the
link reset as a send, or an apply written in the edge of the previous one's send as already gone. Both were faults
of the harness, which now counts only changes while both resets are high and reads the send count one edge after
the apply is written. The same review found that a 32 ns ``rst_n`` could mix a status snapshot (R58) and that a
record taken in the last ``hclk`` cycle before ``hresetn`` is counted lost (R59). Both are stated in the interface
now, and no run draws a reset shorter than four cycles of each clock.

The matcher's first clock
-------------------------

At the edge W that issues a burst's last cancellation group, the burst is in WAIT_DECODER, but the regenerator
cleared the set's last-beat flags only at W + 1. A beat taken at W was matched against the previous wait's flags,
dropped and counted. The bench's extrinsics run now sweeps such a beat from W - 4 to W + 3 over eight bursts. On
28f0fd3 it fails at W at one, two and three lanes ("LLR beat 4 of tag 180 iteration 2 differs ... its probe beat
was taken at W+0, so it must be written"). With the match ignoring the flags in the wait's first clock (fd4406a)
it passes. No other flag or count of a wait is cleared late.
