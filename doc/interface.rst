Kangri-MUD interface
====================

This is what chip integration, the decoder and software see of Kangri-MUD at its ports and registers. The
arithmetic behind the values is in the specification. Everything here is tested by the top-level testbench.

Ports
-----

==================  ===  =====  =====  ==========================================================
port                dir  width  clock  use
==================  ===  =====  =====  ==========================================================
``clk``             in   1             detector clock, 125 MHz
``rst_n``           in   1             detector reset, active low, asserted asynchronously
``hclk``            in   1             AHB clock, 50 MHz, asynchronous to ``clk``
``hresetn``         in   1      hclk   AHB reset, active low, released synchronously to ``hclk``
``smp_tdata``       in   32     clk    sample stream data
``smp_tuser``       in   1      clk    first word of a burst header
``smp_tvalid``      in   1      clk
``smp_tlast``       in   1      clk    last sample of a burst
``smp_tready``      out  1      clk
``llr_tdata``       out  128    clk    LLR stream to the decoder
``llr_tuser``       out  15     clk
``llr_tvalid``      out  1      clk
``llr_tlast``       out  1      clk    last beat of a pass
``llr_tready``      in   1      clk
``ext_tdata``       in   128    clk    extrinsic LLRs from the decoder
``ext_tuser``       in   14     clk
``ext_tvalid``      in   1      clk
``ext_tlast``       in   1      clk    last beat of one user's extrinsics
``ext_tready``      out  1      clk
``ahb_hsel``        in   1      hclk   AHB-Lite slave
``ahb_haddr``       in   12     hclk
``ahb_htrans``      in   2      hclk
``ahb_hwrite``      in   1      hclk
``ahb_hsize``       in   3      hclk
``ahb_hwdata``      in   32     hclk
``ahb_hready``      in   1      hclk
``ahb_hrdata``      out  32     hclk
``ahb_hreadyout``   out  1      hclk   always 1 (no wait states)
``ahb_hresp``       out  1      hclk   always 0 (OKAY)
``ahb_irq``         out  1      hclk   report interrupt, level
``rpt_valid``       out  1      clk    burst report, no back-pressure
``rpt_last``        out  1      clk    last word of a record
``rpt_data``        out  32     clk
``scan_en``         in   1             scan shift enable, 0 in operation
``test_mode``       in   1             test mode, 0 in operation
``scan_in``         in   12            scan chain inputs
``scan_out``        out  12            scan chain outputs
==================  ===  =====  =====  ==========================================================

Each reset must stay asserted for at least four cycles of each clock (80.3 ns, four ``hclk`` cycles), and both
clocks must run meanwhile.

Sample stream
-------------

A burst is a four-word header followed by N samples (1 <= N <= 1616), with ``smp_tlast`` on the last sample.
``smp_tuser`` is high on the first header word only.

=====  =========  ==========================================================
word   bits       field
=====  =========  ==========================================================
0      7:0        burst tag
0      9:8        user 0 modulation (0 QPSK, 1 8PSK, 2 16QAM, 3 taken as QPSK)
0      11:10      user 1 modulation
0      14:12      iterations minus 1 (0 to 7)
0      31:16      noise weight N0, unsigned, 2048 = 1.0
1      14:0       user 0 pilot seed
1      30:16      user 1 pilot seed
2, 3   31:0       reserved, ignored
=====  =========  ==========================================================

A sample word carries I in bits 15:0 and Q in bits 31:16, each two's complement with 2048 = 1.0.

Outside a burst the intake waits for a word with ``smp_tuser`` high. Every other word is accepted and dropped,
and the dropped-sample counter counts it, so that a source that was cut off by a reset in the middle of a burst
resynchronises on the next header. ``smp_tready`` is low outside a burst while no sample slot is free. A slot
freed at DONE, or at the edge after ``smp_tlast`` on a header word, shows in ``smp_tready`` from the following edge.
A burst takes the configuration applied at the time its first header word is accepted.

Inside a burst ``smp_tuser`` is ignored. A ``smp_tlast`` on a header word ends the burst with no samples, and
the burst is dropped (each header word received counts as dropped). Samples after the 1616th are dropped up to
``smp_tlast``, and the report sets the truncated flag.

LLR stream
----------

One beat carries one group of ``LANES`` symbols. Slot j (symbol ``LANES*g + j``, lane j) takes bits 40j + 39 to
40j. Its low 20 bits are user 0 and its high 20 bits user 1, four 5-bit LLRs each, LLR k at bits 5k + 4 to 5k of
the user's field. QPSK uses LLRs 0 and 1, 8PSK 0 to 2, 16QAM 0 to 3, and unused fields are 0. Bits 127 to 120,
and every slot at and above ``LANES``, are 0.

=========  ==================================================
llr_tuser  field
=========  ==================================================
7:0        burst tag
10:8       iteration, 0 for the first
11         final iteration
14:12      slot valid, bit j for slot j (0 at and above LANES)
=========  ==================================================

A slot is valid when its symbol is a data symbol below N. Invalid slots carry zero fields. Every cancellation
pass is one packet of G = ceil(N / ``LANES``) beats, with ``llr_tlast`` on the last, including beats whose slots
are all pilots. No LLRs are sent in an estimation pass.

The first beat of a pass is presented exactly 11 clocks after the pass's first sample read when the LLR FIFO is
empty (see the specification's pipeline). Beats keep their order. ``llr_tvalid`` is never withdrawn before the beat
is taken.

Extrinsic stream
----------------

An extrinsic beat carries one user's next data symbols in order, pilots skipped. Symbol i (0 to 3) takes bits
32i + 31 to 32i, and LLR k of a symbol bits 8k + 7 to 8k (two's complement, 8 = 1.0, positive for bit 0).

=========  =================================================================
ext_tuser  field
=========  =================================================================
7:0        burst tag, from ``llr_tuser``
10:8       iteration, from ``llr_tuser``
11         user
13:12      symbols in the beat minus 1 (only the last beat may carry fewer than 4)
=========  =================================================================

``ext_tlast`` marks the last beat of one user. A beat is written when its tag and iteration match a burst in
WAIT_DECODER whose user has not yet had its last beat. A beat is matched in the clock after it is taken, or later
while beats ahead of it wait in the write queue. If two such bursts carry the same tag, the older one takes it. Every other beat is accepted and dropped, and the dropped-extrinsic counter counts it. A tag or an iteration
never holds ``ext_tready`` low, so a confused decoder cannot stall either stream.

``ext_tready`` falls for a clock when the regenerator's write queue could not take a whole beat. A user's words
that pilots split in two each cost a write, so with short pilot blocks (``PILOT_LEN`` 1 and ``PILOT_PERIOD`` 16,
for example) a decoder that sends one user's beats back to back sees ``ext_tready`` low about once every 15 beats.

Burst report
------------

Every burst that ends as DONE, at its last iteration or by the decoder time-out, gives one record of eight words
on ``rpt_data``, on eight successive clocks with ``rpt_valid`` high and ``rpt_last`` on word 7. The port has no
back-pressure. Records wait in a two-record queue, so a time-out and a completion in the same clock are both sent,
the older burst first. Records may follow each other without a gap.

====  ========  ==================================================================
word  bits      field
====  ========  ==================================================================
0     7:0       burst tag
0     11:8      iterations completed
0     12        timed out waiting for the decoder
0     13        truncated (more than 1616 samples)
0     26:16     N
1     31:0      user 0 burst gain Gbar (Q in 31:16, I in 15:0)
2     31:0      user 1 burst gain Gbar
3     31:0      user 0 frequency offset dphi, sign-extended
4     31:0      user 1 frequency offset dphi, sign-extended
5     7:0       user 0 usable segments of the last estimation
5     15:8      user 1 usable segments
5     23:16     segments S
6     31:0      clocks from the first header word to DONE, saturating
7     15:0      report sequence number, from 0 after ``rst_n``
7     31:16     dropped extrinsic beats since ``rst_n``, saturating, as counted at DONE
====  ========  ==================================================================

The fitted values are those of the burst's last estimation pass. A burst that timed out counts the cancellation
passes it finished as iterations completed, and a truncated burst reports N = 1616.

Registers
---------

The AHB-Lite slave has no wait states and always answers OKAY. Accesses are taken as 32-bit words, whatever
``ahb_hsize`` says. Writes to read-only or unmapped addresses are ignored, and unmapped addresses read 0. A read in
the cycle after a write to the same register returns the new value.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - type
     - fields
     - reset
   * - 0x000
     - ID
     - RO
     - 31:16 0x4B4D, 15:8 version 1, 3:0 ``LANES``
     - 0x4B4D0101 (one lane)
   * - 0x004
     - CTRL
     - RW
     - 0 APPLY (writing 1 requests an apply, reads 0), 1 IRQ_EN
     - 0
   * - 0x008
     - STATUS
     - RO
     - 0 apply pending, 1 detector in reset (seen through two hclk flops), 2 a report exists
     - 0
   * - 0x00C
     - IRQ
     - W1C
     - 0 a new report has arrived
     - 0
   * - 0x010
     - PILOT
     - RW
     - 9:0 PILOT_PERIOD (1 to 1023), 25:16 PILOT_LEN
     - 0x00040020
   * - 0x014
     - TIMEOUT
     - RW
     - 23:0 DECODER_TIMEOUT in clk cycles
     - 0x00010000
   * - 0x018
     - MIN_ENERGY
     - RW
     - 15:0 the least segment energy for a gain
     - 0x000007FE
   * - 0x020
     - BURSTS
     - RO
     - 15:0 bursts done, 31:16 of them timed out
     - 0
   * - 0x024
     - DROPPED
     - RO
     - 15:0 extrinsic beats dropped, 31:16 sample words dropped
     - 0
   * - 0x028
     - REPORTS_LOST
     - RO
     - 15:0 records that did not reach the AHB copy, and a record taken in the last ``hclk`` cycle before
       ``hresetn``, whose acknowledge the reset stops
     - 0
   * - 0x02C
     - CYCLES
     - RO
     - 15:0 last iteration's clocks, 31:16 last LLR latency
     - 0
   * - 0x040
     - REPORT0
     - RO
     - word 0 of the last record that reached AHB
     - 0
   * - 0x044 to 0x058
     - REPORT1 to REPORT6
     - RO
     - words 1 to 6
     - 0
   * - 0x05C
     - REPORT7
     - RO
     - word 7
     - 0
   * - 0x060
     - REPORT_COUNT
     - RO
     - 15:0 records that reached AHB since ``hresetn``
     - 0

``ahb_irq`` is IRQ bit 0 and IRQ_EN. A report arriving in the same cycle as a write of 1 to IRQ keeps the bit
set. Counters saturate, and those in BURSTS, DROPPED, REPORTS_LOST and CYCLES are clk-side values carried over
by the status snapshot, so they lag by a few hclk cycles. While ``rst_n`` is asserted they keep the last snapshot
from before it. CYCLES' latency half changes at a pass's first beat, and its iteration half at its ``llr_tlast``
beat.

CYCLES gives the last iteration as the specification counts it, from its first estimation read to the presentation
of its ``llr_tlast`` beat, and the latency from the first cancellation read to the first LLR beat presented.

Configuration
~~~~~~~~~~~~~

PILOT, TIMEOUT and MIN_ENERGY are shadow registers. Writing 1 to CTRL.APPLY copies all three to the detector
together, and STATUS.apply pending stays 1 until the copy has arrived. Each burst takes the applied values when its
first header word is accepted, so a write never changes a burst in flight and a header never sees half a change.
An apply requested while one is in flight is sent when the first is done, with the shadow values of that moment.
The reset value of MIN_ENERGY (2046) is the energy of two pilots (1023 each), so a segment with two pilots has a
gain in the first iteration. ``PILOT_LEN`` greater than ``PILOT_PERIOD`` is taken as ``PILOT_PERIOD`` (every symbol a pilot), and a
``PILOT_PERIOD`` of 0 as 1.

Resets
------

``rst_n`` alone, in any state:

* aborts every burst, frees all slots and sets, and empties the LLR FIFO, the report queue and the regenerator;
* holds ``smp_tready``, ``ext_tready``, ``llr_tvalid`` and ``rpt_valid`` low while asserted, so no stream port
  accepts or offers a transfer;
* clears the clk-side counters and the report sequence number;
* keeps the detector's applied configuration, which therefore still equals what the registers last applied. An
  apply that was in flight when ``rst_n`` fell is sent again after the release with the values it carried, and an
  apply written while ``rst_n`` is asserted stays pending and is sent after the release. Shadow writes without an
  apply go only with the next apply.

An LLR packet that ``rst_n`` cuts short ends without ``llr_tlast``. The decoder shares ``rst_n``, so it drops its
own part. The sample source does not share it, and resynchronises as described above. After ``rst_n`` rises, the
reset synchroniser releases at the second rising edge of ``clk``, and ``smp_tready`` and ``ext_tready`` are both set
at the third, so the first beat can be accepted at the fourth.

``hresetn`` alone returns every register to its reset value and clears ``ahb_irq``. The detector keeps the
configuration it holds and goes on with its bursts. Records that complete while ``hresetn`` is asserted are sent on
``rpt_data`` and counted in REPORTS_LOST, and no configuration is sent. Software must apply its configuration again,
since the registers then read their reset values. The AHB slave takes an access in the first cycle after
``hresetn`` rises.

Both resets together return the whole block to its reset state, the detector's configuration included. They
count as together when one of them falls before the second rising edge of ``clk`` after the other rises, since each
reset synchroniser holds its side in reset until that edge. The overlap is seen through two more ``clk`` flops, so
an overlap that ends near that edge may count either way, but the configuration then returns to its reset values
as a whole or not at all. ``clk`` must run for two rising edges after the overlap.

Ordering where requests meet
----------------------------

=========================================================  ===============================================
requests that meet                                          outcome
=========================================================  ===============================================
IRQ set by a report and cleared by a write, one cycle      stays set
two applies before the first arrives                       merged, the later shadow values are sent
track read and estimator write on one track macro          read first, the write waits in its buffer
timeout and completion of two bursts in one clock          both reported, the older burst first
two waiting bursts with one tag                            the older burst takes the beat
extrinsic beats of two bursts or two users interleaved     allowed, each counted on its own user
a header while all three slots are held                    ``smp_tready`` low until one is freed
an estimation candidate READY and one WAIT_DECODER         the older burst first
=========================================================  ===============================================
