Kangri-MUD specification
========================

Kangri-MUD is the two-user detector of a DVB-RCS2 return-link gateway demodulator. The scheduler may place two
terminals on one carrier and time slot, and this block separates them. It takes each burst of timing-corrected
samples once, then iterates with the turbo decoder. Every iteration makes two passes over the burst. The
estimation pass measures both users' channels, and the cancellation pass removes the other user's regenerated
signal from the samples and sends 5-bit max-log LLRs to the decoder. The decoder's extrinsic LLRs come back and
become the soft symbols of the next iteration.

The block is one flat level in IHP SG13G2 at 125 MHz, with 18 single-port SRAM macros. It is delivered in two
outlines (``kangri_mud`` and ``kangri_mud_revb``) built from one frozen netlist. The ports, registers and stream
formats are in the interface specification. This document gives the behaviour bit for bit, the schedule, the
clocks and the floorplan. The reference model in ``model/`` follows it line by line, and where the two differ
the model is wrong.

Sizes
-----

=========================  ===========================================================
``LANES``                  1 to 3, set to 1 (symbols processed per clock in each pass)
burst length N             1 to 1616 symbols
modulations                QPSK, 8PSK, 16QAM, chosen per user in the header
iterations                 1 to 8, from the header
segment                    8 symbols, S = ceil(N / 8) segments, at most 202
=========================  ===========================================================

A group is the ``LANES`` symbols that the lanes take in one clock. Group g holds symbols ``LANES*g + j`` for
lanes j = 0 to ``LANES``-1, and a pass has G = ceil(N / ``LANES``) groups. Lane j handles symbol ``LANES*g + j``
for both users.

The lane count was set at the trial synthesis. The whole top gave 180,153 cells at two lanes and 122,104 at one
(runs/, trial synthesis), and one lane comes nearest the planned 105,000 cells. The lanes carry most of the
multiplies (each is about 51,000 cells), so ``LANES`` is what moves the size.

Number formats
--------------

All values are two's complement unless marked unsigned. "Unit" is the integer that stands for 1.0.

===================  ===========  ======  ======================================================
quantity             width        unit    note
===================  ===========  ======  ======================================================
sample r (I, Q)      16 each      2048    from ``smp_tdata``
soft mean m (I, Q)   12 each      1024    range -2048 to 2047
soft variance v      8 unsigned   128     0 to 255
segment gain G       16 each      2048    I = -32768 is the reserved code (no gain)
coefficient c        16 each      2048    saturated to +-32767
noise weight N0      16 unsigned  2048    from the header
phase                24 unsigned  2^24    one full turn
frequency offset     24           2^24    phase step per symbol
extrinsic LLR        8            8       positive means the bit is more likely 0
output LLR           5            2       saturated to +-15
===================  ===========  ======  ======================================================

Shifts right are arithmetic (floor) unless a rounding term is written out. ``sat16(x)`` clips to -32767 to
32767, ``sat18(x)`` to -131071 to 131071 and ``sat15(x)`` to -15 to 15. ``clip(x, a, b)`` clips to [a, b].

Tables
~~~~~~

The tables are defined by formula. The RTL may store them in any form (a quarter-wave sine, say) as long as
every entry is equal.

* ``RECIP[i] = round(2**19 / (32 + i))`` for i = 0 to 31 (16384 down to 8322).
* ``COS[i] = round(16384 * cos(2*pi*i/1024))`` and ``SIN[i] = round(16384 * sin(2*pi*i/1024))`` for i = 0 to 1023.
* ``TANH[L] = round(1024 * tanh(L / 16))`` for L = -128 to 127.
* ``ATAN[i] = round(65536 * atan(2**-i) / (2*pi))`` for i = 0 to 15 (8192, 4836, 2555, ...).

``round`` rounds halves away from zero. The reciprocal of an unsigned x >= 1 is a pair (R, e):

.. code-block:: text

   recip(x):
       e = floor(log2(x))                      # position of the leading one
       mant = x >> (e - 5)  if e >= 5  else  x << (5 - e)     # 32 to 63
       R = RECIP[mant - 32]
       return R, e                             # 1/x is about R * 2**-(14 + e)

Pilots
------

Symbol n is a pilot if ``n mod PILOT_PERIOD < PILOT_LEN``, with both values taken from the configuration at the
burst's header. Pilot positions are the same for both users, and the pilot symbols are not. Each user has a
15-bit PRBS (x^15 + x^14 + 1) started from its header seed (a seed of 0 starts from 1):

.. code-block:: text

   step(s):  fb = s[14] ^ s[13];  s = ((s << 1) | fb) & 0x7fff;  return fb

The sequence advances twice for every symbol position, pilot or data, so bits 2n and 2n+1 belong to position n.
The pilot at n is ``(b0 ? -724 : 724, b1 ? -724 : 724)`` with b0 = bit 2n and b1 = bit 2n+1, and its variance is 0.
The sequence restarts from the seed at the start of every pass.

Soft symbols seen by a pass
---------------------------

For user x at position n, a pass uses the soft entry (m, v):

* at a pilot position, the pilot symbol with v = 0, in every iteration;
* at a data position in the first iteration, (0, 0) with v = 128;
* at a data position in a later iteration, the entry that the regenerator wrote from the last extrinsics.

The memory is therefore never read for pilots, and never in the first iteration.

Coefficients
------------

Each user x has a coefficient c_x[n] for every symbol. It is built from the track words G of the symbol's segment
(k = n >> 3, p = n & 7) and its neighbours, and from the fitted values of the estimation pass that wrote the track:
the burst gain Gbar, the frequency offset dphi and the reference phase phiref (see the estimator).

.. code-block:: text

   if G[k].I == -32768:                         # reserved, no gain for this segment
       B = Gbar;     theta = (dphi * n - phiref) mod 2**24
   else:
       for i in -2..2:                          # a reserved or missing neighbour counts as G[k]
           H[i] = G[k+i]  if 0 <= k+i < S and G[k+i].I != -32768  else  G[k]
       B.I = (H[-2].I + 2*H[-1].I + 2*H[0].I + 2*H[1].I + H[2].I + 4) >> 3
       B.Q = (H[-2].Q + 2*H[-1].Q + 2*H[0].Q + 2*H[1].Q + H[2].Q + 4) >> 3
       theta = ((dphi * (2*p - 7)) >> 1) mod 2**24
   idx = ((theta + 2**13) >> 14) mod 1024
   c.I = sat16((B.I * COS[idx] - B.Q * SIN[idx] + 2**13) >> 14)
   c.Q = sat16((B.I * SIN[idx] + B.Q * COS[idx] + 2**13) >> 14)

An ordinary segment's gain is smoothed over five segments with weights 1, 2, 2, 2 and 1, taken as the gain at the
segment centre, and turned by the offset for the symbol's place in the segment. A segment's own 8-symbol estimate
picks up part of the other user's signal and follows its own wrong decisions, so it counts for only a quarter. B
always lies in -32767 to 32767 and never takes the reserved code. A segment without a gain gets the fitted gain on
the fitted phase ramp. In the estimation pass of the first iteration both coefficients are forced to (0, 0),
because the tracks hold no gains of this burst yet.

Lane arithmetic
---------------

For user u the other user is o = 1 - u. In both passes a lane forms the residual, the samples minus the other
user's regenerated signal:

.. code-block:: text

   t.I = (c_o.I * m_o.I - c_o.Q * m_o.Q) >> 10
   t.Q = (c_o.I * m_o.Q + c_o.Q * m_o.I) >> 10
   e   = r - t                                   # 18 bits, no saturation needed

The second multiplier then takes ``b = c_u`` in the cancellation pass and ``b = m_u << 1`` in the estimation
pass:

.. code-block:: text

   y.I = sat18((e.I * b.I + e.Q * b.Q) >> 11)
   y.Q = sat18((e.Q * b.I - e.I * b.Q) >> 11)

In the estimation pass y is the correlation z_u that goes to the estimator, together with the energy
``q_u = min((m_u.I**2 + m_u.Q**2) >> 10, 8191)``, 13 bits unsigned (only a mean of (-2048, -2048) reaches
the limit). Positions at or beyond N give nothing.

Demapping
~~~~~~~~~

In the cancellation pass y is the residual times the conjugate coefficient, so the noise has been turned back
with the signal. The metrics M_b (bit b of the symbol, b = 0 is the first LLR field) are, by user u's modulation:

QPSK (b0 sets the sign of I, b1 the sign of Q):

.. code-block:: text

   M0 = (y.I * 181) >> 6          M1 = (y.Q * 181) >> 6

8PSK (b0 sign of I, b1 sign of Q, b2 set where ``|I| < |Q|``; C = 473, S = 196):

.. code-block:: text

   P1 =  C*y.I + S*|y.Q|   P2 =  S*y.I + C*|y.Q|   N1 = -C*y.I + S*|y.Q|   N2 = -S*y.I + C*|y.Q|
   M0 = (max(P1, P2) - max(N1, N2)) >> 8
   M1 = the same with y.I and y.Q exchanged
   M2 = ((|y.I| - |y.Q|) * 277) >> 8

16QAM (b0 sign of I, b1 set for the outer amplitude of I, b2 and b3 the same for Q), with the thresholds scaled
by the user's gain power ``a_u = (c_u.I**2 + c_u.Q**2) >> 11``:

.. code-block:: text

   thr = min((a_u * 648) >> 10, 131071)
   for each axis value w (y.I gives M0 and M1, y.Q gives M2 and M3):
       k = w                  if |w| <= thr
       k = 2*w - thr          if w > thr
       k = 2*w + thr          if w < -thr
       Msign = (k * 1295) >> 10
       Mamp  = ((thr - |w|) * 1295) >> 10

Fields that the modulation does not use are 0.

Weighting and rounding
~~~~~~~~~~~~~~~~~~~~~~

Every LLR is weighted by 1 / (N0 plus the interference left over from the other user), so that a badly cancelled
user does not give over-confident LLRs. With ``a_o = (c_o.I**2 + c_o.Q**2) >> 11``:

.. code-block:: text

   sigma2 = max(1, N0 + ((a_o * v_o) >> 7))
   R, e   = recip(sigma2)
   LLR_b  = sat15((M_b * R + 2**(12 + e)) >> (13 + e))

For example, QPSK with equal gains and noise 0.25 (N0 = 512) in the first iteration has v_o = 128 at data
positions and a_o = 2048, so sigma2 = 2560 and the LLRs are weighted five times less than noise alone would give.

An LLR slot is valid where its symbol is a data symbol below N. An invalid slot carries zero fields.

Estimator
---------

The estimation pass sums, for each user and segment k over the symbols of the segment below N,
``Z_k = sum z_u`` and ``E_k = sum q_u`` (unsigned). The segment gain is

.. code-block:: text

   if E_k >= max(MIN_ENERGY, 1):
       R, e   = recip(E_k)
       G[k].I = sat16((Z_k.I * R + 2**(3 + e)) >> (4 + e))
       G[k].Q = sat16((Z_k.Q * R + 2**(3 + e)) >> (4 + e))
   else:
       G[k] = (-32768, 0)                        # reserved

and it is written to the user's track at address k. A segment whose gain is not reserved is usable. Over the
usable segments of each half h of the burst (h = 0 where 2k < S, h = 1 otherwise) the estimator keeps the count
cnt_h, the gain sums SG_h.I and SG_h.Q, and the index sum SK_h. After the last segment the estimator fits the
burst by the centroid fit (Centroid fit, below). It builds on the plain fit, which follows first, and falls back to
the plain fit's Gbar where the halves say little.

.. code-block:: text

   cnt = cnt_0 + cnt_1;  SG = SG_0 + SG_1;  SK = SK_0 + SK_1
   if cnt == 0:  Gbar = (0, 0);  dphi = 0;  phiref = 0
   else:
       rc     = floor(2**16 / cnt)
       Gbar.I = sat16((SG.I * rc + 2**15) >> 16)
       Gbar.Q = sat16((SG.Q * rc + 2**15) >> 16)
       dphi   = 0
       if cnt_0 >= 1 and cnt_1 >= 1:
           rc0 = floor(2**16 / cnt_0);  rc1 = floor(2**16 / cnt_1)
           d   = (SK_1 * rc1 - SK_0 * rc0 + 2**11) >> 12    # distance of the halves' centres, 1/16 segment
           W.I = SG_1.I * SG_0.I + SG_1.Q * SG_0.Q
           W.Q = SG_1.Q * SG_0.I - SG_1.I * SG_0.Q
           if d >= 1:
               rs   = floor(2**24 / d)
               dphi = wrap24((cordic(W) * rs + 2**14) >> 15)
       nbar2  = ((16 * SK + 7 * cnt) * rc + 2**15) >> 16     # twice the centroid position
       phiref = ((dphi * nbar2) >> 1) mod 2**24

``wrap24`` takes the value modulo 2^24 into -2^23 to 2^23 - 1. The phase turn between the two halves' gain sums,
divided by the distance of their centres in symbols, is the offset per symbol. One long lag keeps the segments'
phase noise from being multiplied along the burst, as a fit from neighbouring segments would. The angle is
unambiguous while the turn between the halves stays below half a turn, about 6e-4 turns a symbol for a full
burst. With no usable segment in one half (N <= 8, or pilots in one half only) the offset is 0. The plain fit's
Gbar is the plain average of gains that turn along the burst, so it loses amplitude as the offset grows (4 % at
1e-4 turns a symbol over a full burst, and half at about 3.7e-4). The fitted values are kept per set and user
until the set's next estimation pass ends.

In the plain fit ``cordic(W)`` is the angle of W in units of 2^16 a turn, by 16 vectoring steps:

.. code-block:: text

   L = max(bitlength(|W.I|), bitlength(|W.Q|));  s = max(0, L - 20)
   x = W.I >> s;  y = W.Q >> s;  z = 0
   if x < 0:  x = -x;  y = -y;  z = 32768
   for i in 0..15:
       if y >= 0:  x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
       else:       x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
   return z wrapped to -32768 to 32767

Offset range
~~~~~~~~~~~~

The block is specified for frequency offsets of up to 5e-4 turns a symbol on each user, 0.8 turn over a full
burst. The basis is the reference model's bit error rate after three iterations, on full bursts at the power ratios
of the bench cases and in all three modulations: no user's rate rises by more than 0.02 over its rate without
offset. With the centroid fit the largest rise at 5e-4 is 0.016 over two seeds, and 0.026 on the second seed alone,
for the weaker QPSK user at -10 dB, whose offset fit is the limit (run record Estimator ECO offset range, 30 bursts
a point on each seed). The plain fit alone holds only to 1e-4: at 2e-4 the weaker user loses up to 0.043, and at
5e-4 it fails at every power ratio (run record Estimator offset range). The figures hold for full bursts only,
since shorter ones were not run.

Centroid fit
~~~~~~~~~~~~

The centroid fit needs two more sums in each user's pass. Besides
cnt_h, SK_h and SG_h of each half, the estimation pass sums the usable gains of the two inner quarters: quarter A
holds segment k where S <= 4k < 2S and quarter B where 2S <= 4k < 3S, so A is the inner half of half 0 and B the
inner half of half 1. QA and QB are those sums, and cnt_A and cnt_B their counts. The segment gains, the tracks
and every port stay as they are.

The fit vectors each half's gain sum into a magnitude X_h and an angle psi_h, and the turn a between the two
angles gives the offset, as the plain fit takes it from the angle of W. Gbar is then the halves' magnitude,
divided by the count and corrected for the turn inside each half, on the phase at the centroid of the usable
segments. That centroid is the point that phiref already assumes, so the coefficients and everything after the
fit are unchanged.

.. code-block:: text

   cnt = cnt_0 + cnt_1;  SG = SG_0 + SG_1;  SK = SK_0 + SK_1
   if cnt == 0:  Gbar = (0, 0);  dphi = 0;  phiref = 0
   else:
       rc = floor(2**16 / cnt)
       X_h, psi_h = vector(SG_h)  if cnt_h >= 1  else  (0, 0)        # for h = 0 and 1
       a = 0;  dphi = 0
       if cnt_0 >= 1 and cnt_1 >= 1:
           a = wrap16(psi_1 - psi_0)                    # turn between the halves' centres, 2^16 a turn
           if cnt_A >= 1 and cnt_B >= 1 and |a| >= 24576:
               cross = (QA.I >> 4) * (QB.Q >> 4) - (QA.Q >> 4) * (QB.I >> 4)
               if a > 0 and cross < 0:  a = a - 65536
               if a < 0 and cross > 0:  a = a + 65536
           rc0 = floor(2**16 / cnt_0);  rc1 = floor(2**16 / cnt_1)
           d   = (SK_1 * rc1 - SK_0 * rc0 + 2**11) >> 12
           if d >= 1:
               rs   = floor(2**24 / d)
               dphi = wrap24((a * rs + 2**14) >> 15)
       nbar2  = ((16 * SK + 7 * cnt) * rc + 2**15) >> 16
       phiref = ((dphi * nbar2) >> 1) mod 2**24
       small  = |a| < 4096
       apart  = cnt_0 >= 1 and cnt_1 >= 1 and (2 * X_0 * cnt_1 < X_1 * cnt_0 or 2 * X_1 * cnt_0 < X_0 * cnt_1)
       if small or apart:                               # the plain fit's average
           Gbar.I = sat16((SG.I * rc + 2**15) >> 16)
           Gbar.Q = sat16((SG.Q * rc + 2**15) >> 16)
       else:
           base   = psi_0  if cnt_0 >= 1  else  psi_1
           share  = cnt_1 * rc                          # half 1's part of the usable segments, 2^16 = all
           psi_c  = wrap16(base + ((a * share + 2**15) >> 16))     # phase at the centroid
           S      = (X_0 + X_1) >> 1
           P      = (S * RESTORE[(|a| + 2**8) >> 9] + 2**16) >> 17
           M      = min(32767, (P * rc + 2**14) >> 15)  # magnitude of the gain at the centroid
           idx    = ((psi_c + 2**5) >> 6) mod 1024
           Gbar.I = sat16((M * COS[idx] + 2**13) >> 14)
           Gbar.Q = sat16((M * SIN[idx] + 2**13) >> 14)

   vector(v):                                           # the steps of cordic() without its scaling
       x = v.I;  y = v.Q;  z = 0
       if x < 0:  x = -x;  y = -y;  z = 32768
       for i in 0..15:
           if y >= 0:  x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
           else:       x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
       return x, z wrapped to -32768 to 32767

``wrap16`` takes the value modulo 2^16 into -2^15 to 2^15 - 1, and ``>>`` floors, also for the quarter sums. The
magnitude X_h is the CORDIC's x, about K = 1.6468 times the length of SG_h, where K is the product of
sqrt(1 + 2^-2i) for i = 0 to 15. d, rs, dphi, nbar2 and phiref are formed exactly as in the plain fit, with a in
place of cordic(W). The centroid phase is psi_0 plus the fraction cnt_1 / cnt of the turn a, formed from exact
integer products with one rounding. With one half only, a is 0 and the small-turn rule gives the plain average.

Unwrap
......

The angle difference of the halves is only known modulo one turn. A weak user's noisy half angles can put a true
turn of just over half a turn on the other side, and dphi and Gbar's phase are then inverted. The inner quarters'
centres lie about half the halves' distance apart, so their turn b is about a / 2 and stays well inside half a
turn. When |a| is at least 0.375 turn, we take the sign of b from the cross product of QA and QB and move a by one
turn where the signs disagree. a then lies between -40960 and 40960 (0.625 turn) and needs 17 bits. A cross of 0
leaves a as it is. The quarter sums are shifted right by 4 before the products, so that each operand fits 18
bits. Only the sign is used, and the model forms the same truncated products.

Guards
......

At small turns the half angles carry little information and their noise makes Gbar worse than the plain average,
so below 1/16 turn (|a| < 4096) the fit keeps the plain average. The same holds when the halves' mean
magnitudes differ by more than a factor of two (X_h / cnt_h against the other half's), which happens for a weak
user or a nearly empty half, and when one half sum is (0, 0) with usable segments, whose angle means nothing.
dphi and phiref are always formed from a, guarded or not.

RESTORE and the clip
....................

Each half's segments spread over about the distance d between the halves' centres, so their gains turn by about a
inside a half, and each half's sum is short by sinc(a) = sin(pi a) / (pi a), with a in turns. The table undoes
that loss and the CORDIC gain together:

* ``RESTORE[i] = round(2**17 / (K * sinc(i / 128)))`` for i = 0 to 80, with sinc(0) = 1 (79594 at i = 0, 106154
  at 52, 125026 at 64 and 169159 at 80).

Taking a to the nearest 1/128 turn costs at most 1.1 % of M, at 0.625 turn. The RTL stores the table in any form as
long as every entry is equal. The row is seven bits wide, and the fit multiplier takes the table's entry between
products too, so a row above 80 is held at 80 rather than read past the table's end. A gain near full scale can be up to 46341 in size (both parts at 32767), so M can
pass 32767. M is clipped there, so that Gbar keeps its phase where saturating each part on its own would turn it.

For example, the model's self-test burst at 5e-4 turns a symbol (N = 1616, pilots only, true gain (1448, 1448),
that is 2048 at 45 degrees) gives cnt_0 = 26 and cnt_1 = 25, X_0 = 65798 at psi_0 = 21354 and X_1 = 64852 at
psi_1 = -17452. Then a = 26730 (0.408 turn), above the unwrap threshold, and the quarters agree, so a stays.
share = 25 * 1285 = 32125, psi_c = -31079, S = 65325, RESTORE[52] = 106154, P = 52906, M = 2075 and
Gbar = (-2049, -330). The true gain at the pilots' mean position (symbol 801.5) is (-2021, -330), and the plain
fit gives (-438, -72).

Widths
......

The bounds follow from a half holding at most 101 usable segments and an inner quarter at most 51 (S <= 202), and
every usable gain part lying in -32767 to 32767. Products are formed on the fit multiplier, which is widened to
24-bit signed by 19-bit signed (43-bit product) for RESTORE entries above 2^17.

===================  ===============  =======================================================================
value                width            bound
===================  ===============  =======================================================================
SG_h.I, SG_h.Q       23 signed        at most 101 * 32767 = 3,309,467 in size
QA, QB parts         22 signed        at most 51 * 32767 = 1,671,117 in size
quarter operands     18 signed        a part shifted right by 4, at most 104,445 in size
cross products       36 signed        each below 1.1e10 in size, compared rather than subtracted
X_h                  23 unsigned      at most 7,707,321 (both parts of SG_h at 3,309,467), and so are x and
                                      the size of y at every CORDIC step, held in 24 signed bits
X_h * cnt_h'         30 unsigned      at most 7,707,321 * 101, and twice that fits 31 bits
a                    17 signed        -40960 to 40960 after the unwrap, |a| in 17 bits unsigned
X_0 + X_1            24 unsigned      at most 15,414,642
S                    23 unsigned      at most 7,707,321
RESTORE[i]           18 unsigned      79594 to 169159
S * RESTORE          41 unsigned      at most 1.31e12
P                    23 unsigned      held at 2^23 - 1 where it would be larger, see below
share                17 unsigned      at most cnt * floor(2^16 / cnt) <= 65536
a * share            33 signed        at most 40960 * 65536 in size, only the low 16 bits of the rounded
                                      result are kept
psi_c                16               modulo 2^16, only ((psi_c + 32) >> 6) mod 1024 is kept
P * rc               40 unsigned      below 2^23 * 2^16
M                    15 unsigned      at most 32767
M * COS, M * SIN     32 signed        at most 32767 * 16384 in size
SG * rc              41 signed        as in the plain fit
===================  ===============  =======================================================================

P can reach 9.95e6 (S at its bound and RESTORE[80]), which is past the 24-bit signed operand. The RTL holds it at
2^23 - 1 instead. This changes no output, because any P from 2^22 on gives M = 32767 (rc is at least 324). The RTL
also takes COS and SIN times four and rounds the centroid gain by 2^16, so that both forms of Gbar share one
rounding and saturation. (4 * M * COS + 2^15) >> 16 equals (M * COS + 2^13) >> 14 exactly.

Schedule
........

The fit runs on the plain fit's resources: the count divider, the span divider, gain lane 0 for the distance
products and the fit multiplier, whose W products are gone. A second CORDIC is added, so that each half has its
own, and the CORDIC gives its x as the magnitude and loses its normalising shift, since a half sum already fits
its width. A CORDIC start loads the folded vector, eight clocks make two steps each, and the results can be read
from the ninth clock after the start until the clock in which the next start loads. The second sine table is
combinational: COS and SIN of centre_index reach the multiplier's operand register in the same clock, so a Gbar
product can start in the step after centre_index is written.

Step 0 is the clock after user 1's last gain entry, when every sum of the pass is final. A product named at step s
takes its operands at the end of s and writes its rounded result at the end of s + 2, so it can be used from step
s + 3. A count reciprocal can be used from the fourth step after its start and an offset reciprocal from the sixth,
each until the end of the divider's next start. The distance is one register: it is set to 2048 - SK_0 * rc0 from
lane 0's product, which is then completed by adding SK_1 * rc1, and d is its bits 31 to 12.

====  ========================================================================================================
step  actions
====  ========================================================================================================
0     CORDICs start on user 0's half sums; count divider on cnt_0 of user 0; first cross product of user 0
      (QA.I * QB.Q)
1     second cross product of user 0 (QA.Q * QB.I)
2     first cross product of user 1
3     second cross product of user 1; user 0's cross sign set at the end of the step
4     count divider on cnt_1 of user 0; lane forms SK_0 * rc0 of user 0
5     user 1's cross sign set
6     distance set for user 0
8     count divider on cnt of user 0; lane forms SK_1 * rc1 of user 0
9     user 0's CORDIC results taken (a unwrapped, base, X_0, X_1, the small-turn guard); CORDICs start on
      user 1's half sums
10    distance completed for user 0; P of user 0
11    span divider on d of user 0; X_0 * cnt_1 of user 0
12    count divider on cnt_0 of user 1; user 0's rc held; share of user 0
13    M of user 0
14    X_1 * cnt_0 of user 0, whose result at the end of step 16 sets user 0's guard on halves apart
15    psi_c of user 0
16    count divider on cnt_1 of user 1; lane forms SK_0 * rc0 of user 1; nbar2 of user 0
17    dphi of user 0
18    Gbar.I of user 0; user 1's CORDIC results taken; distance set for user 1
19    Gbar.Q of user 0
20    count divider on cnt of user 1; lane forms SK_1 * rc1 of user 1; P of user 1
21    phiref of user 0
22    distance completed for user 1; X_0 * cnt_1 of user 1
23    span divider on d of user 1; X_1 * cnt_0 of user 1
24    share of user 1
25    M of user 1
26    nbar2 of user 1
27    psi_c of user 1
29    dphi of user 1
30    Gbar.I of user 1
31    Gbar.Q of user 1
32    phiref of user 1, written at the end of step 34 (the last step)
====  ========================================================================================================

The Gbar products of a guarded user take SG and rc in place of M and COS or SIN. The last step stays at 34, so the
fit ends 35 clocks after the last gain entry, as the plain fit did. The feeder registers the first
cancellation group's fit values at the earliest five clocks after that last write, when the last segment waits
three clocks for the gain datapath at one or two lanes, and eight clocks after it when it does not. At three lanes
it is eight to ten clocks. These gaps were measured on an instrumented copy of the RTL with the plain fit in every bench run at
LANES = 1, 2 and 3, and they leave four clocks unused. The path that sets step 34 is user 1's offset: its half
counts take the divider at steps 12 and 16, so its offset reciprocal is ready at step 29.

Registers of the centroid fit
.............................

Against the plain fit, only the estimator's pass sums and fit datapath differ. The register map, the report words,
the latency, the iteration's clocks and T_TURN = 60 are the same.

=======================================  ====================================================================
registers                                change
=======================================  ====================================================================
``wide_i``, ``wide_q`` (46 bits each)    removed with W, and the part counters of its products (9 bits)
CORDIC ``shift`` (5 bits)                removed, as is the normalising shift itself
CORDIC ``x``, ``y``                      24 bits each, from 23
second CORDIC (68 bits)                  added, for half 1
quarter sums and flags, per user         added, 4 x 22 bits and two flags that a quarter holds a usable
                                         segment (90 bits a user, 180 in all), because only cnt_A >= 1 and
                                         cnt_B >= 1 are used
``cross_first``, ``balance_first``       added, 36 and 30 bits: the first product of the cross and of the
                                         magnitude balance
quarter turn signs, guards               added, 2 bits a user for the cross sign and 1 for the guard (6)
``angle_difference``, ``centre_base``    added, 17 and 16 bits: a and the angle that psi_c starts from
``magnitude_0``, ``magnitude_1``         added, 23 bits each: X_0 and X_1, from which S is formed at the
                                         multiplier's operand
``held_reciprocal``                      added, 17 bits: rc of user 0, needed after the divider moves on
``scaled_value``, ``share_value``,       added, 23, 17 and 15 bits: P, share and M
``magnitude_value``
``centre_index``                         added, 10 bits: the sine table index of psi_c
fit multiplier                           b operand 19 bits and product 43, from 18 and 42
multiplier result kinds                  4 bits each in three stages, from 3, and operand selects 4 bits each
                                         from 3
schedule controls                        four 1-bit controls added for the CORDIC starts and results and the
                                         held reciprocal
=======================================  ====================================================================

That adds 487 flops and removes 106, 388 in all with the widened ones.

Limits of the centroid fit
..........................

The offset range is taken from the run record of the offset study (Estimator ECO offset range). It stops at
5e-4 turns a symbol. At 1e-3 the gains turn by about 0.8 turn inside a half, so sinc(0.8) = 0.23 and the segments
of a half nearly cancel in its sum. The turn between the halves reads as about -0.2 turn, below the unwrap's
threshold, and the fit aliases to about -2.2e-4. A fit from the quarters' or eighths' own angles would be needed,
with four or eight vectorings a user and their sums kept in the pass, a larger change than the centroid fit.

Regenerator
-----------

An extrinsic beat carries one user's next data symbols, four 8-bit LLRs each. Data symbols are numbered in order
of position, pilots skipped, and the beat's symbol i is data symbol D + i, where D counts the symbols that this user
has already received in this iteration. A symbol whose position is N or beyond is dropped. With t_k = TANH[L_k]:

.. code-block:: text

   QPSK:   m.I = (t0 * 724 + 512) >> 10;   m.Q = (t1 * 724 + 512) >> 10;   ex2 = 128
   8PSK:   m.I = (t0 * (669*1024 + 277*t2) + 2**19) >> 20
           m.Q = (t1 * (669*1024 - 277*t2) + 2**19) >> 20;                 ex2 = 128
   16QAM:  m.I = (t0 * (2048 - t1) * 324 + 2**19) >> 20
           m.Q = (t2 * (2048 - t3) * 324 + 2**19) >> 20
           ex2 = 128 - (((t1 + t3) * 205 + 2048) >> 12)
   v = clip(ex2 - ((m.I**2 + m.Q**2) >> 13), 0, 255)

The entry is written at the symbol's position in the soft memory of the burst's set and the beat's user. Beats are
accepted and dropped as the interface specification says.

Bursts and the schedule
-----------------------

The intake writes a burst's samples into a free slot (FILLING). After its last sample is written it is READY. The
slot manager runs one pass at a time and keeps every burst in one of the states FILLING, READY, ESTIMATE, CANCEL,
WAIT_DECODER and DONE.

====================  ==============================  ============================================
resource              count                           held
====================  ==============================  ============================================
sample slot           3 (two 512x64 macros each)      from the header to the end of the last pass
soft and track set    2 (A and B)                     from the first estimation to the last pass
====================  ==============================  ============================================

1. When no pass is running, the slot manager starts the estimation pass of the oldest burst that is either READY
   with a set free, or in WAIT_DECODER with its extrinsics complete. Age is the order of header acceptance.
2. The cancellation pass of the same burst always follows. Its first group is issued exactly T_TURN = 60 clocks
   after the last estimation group, and no other pass starts in between.
3. When the last cancellation group is issued, the burst enters WAIT_DECODER, or DONE after its last iteration.
   The next pass may be chosen in the following clock. A first iteration's estimation pass issues its first group
   at once (its coefficients are zero), and a later one 7 clocks after it is chosen, while the feeder reads its
   first track words.
4. The extrinsics of a burst are complete when the last write of both users' final beats has left the
   regenerator.
5. A burst whose extrinsics are not complete max(``DECODER_TIMEOUT``, 1) + 2 clocks after it entered
   WAIT_DECODER is closed then as DONE with the timeout flag. A burst whose extrinsics are complete waits for the
   engine without a time-out. A DONE burst frees its slot and set and queues its report.

Estimation groups issue one per clock. A cancellation group issues only while the free entries of the LLR FIFO,
as last seen, exceed the groups in flight. A group counts as in flight from its issue until its FIFO entry has
been read out, so a pause of ``llr_tready`` stalls issue and never the lane pipeline.

Pipeline and latency
--------------------

Edge 0 is the clock edge at which the sample macro takes the read address of a group.

====  ==========================================================================================
edge  stage
====  ==========================================================================================
-3    group issued by the slot manager; a burst's state changes (WAIT_DECODER, DONE, its slot and set freed)
      at the edge that issues its last cancellation group
-2    coefficient inputs of the group registered (smoothed gain, fit values, phase, position)
-1    coefficient phase and table index
0     sample and soft macros take the address; sine table read
1     read data captured in the register bank at the macro pins; coefficient products
2     transport register at the lanes (the bus crosses the die, no logic); coefficient ready
3, 4  regeneration multiply, other user's soft symbol times its coefficient
5     residual
6, 7  second multiply (scaled residual, or correlation in the estimation pass)
8     demapping metrics
9     weight multiply (the weight is formed beside stages 3 to 7)
10    round and saturate to 5 bits, beat assembled
11    FIFO entry, bypassed to the port register when the FIFO is empty: ``llr_tvalid`` rises
====  ==========================================================================================

The latency from the sample read to the first LLR out is therefore exactly 11 clocks with ``llr_tready`` high and
the FIFO empty, against the decoder schedule's limit of 13.

Two more fixed figures let a testbench see the schedule from the ports. With the detector idle and a set free,
the first estimation read of a burst is at edge t + 4, where t is the edge at which the burst's ``smp_tlast``
beat is accepted. T_TURN is fixed at 60 for every length.

Cycle budget
~~~~~~~~~~~~

An iteration counts from the first estimation read to the edge at which the beat with ``llr_tlast`` is first
presented:

.. code-block:: text

   iteration = G + (T_TURN - 1) + G + 10 = 2G + 69

At two lanes and N = 1616, G = 808 and an iteration takes 1685 clocks, against the limit of 1700. One lane takes
3301, half the rate, which the requirements accept for one lane. The turnaround covers the drain of the lanes (8 clocks to the estimator), the last segment gain
(3), the fit (35 clocks from the last gain entry to the last result, for the reciprocals, the distance, the
offset division and the products, with the CORDIC beside them) and the coefficient look-ahead (three track words and the smoothing), with a little margin.

Memories
--------

==========================================  =====  ====================================================
macro                                       count  contents
==========================================  =====  ====================================================
RM_IHPSG13_1P_512x64_c2_bm_bist (samples)   6      slot s in macros 2s and 2s+1
RM_IHPSG13_1P_512x64_c2_bm_bist (soft)      8      set A user 0, set A user 1, set B user 0, set B user 1
RM_IHPSG13_1P_256x32_c2_bm_bist (tracks)    4      one per set and user, address = segment
==========================================  =====  ====================================================

A sample word holds positions 2w (bits 31:0, I in 15:0) and 2w + 1 (bits 63:32), and word w lies in macro
w mod 2 at address w >> 1. A soft word holds two entries in the same way, each entry being mean I (11:0), mean Q
(23:12) and variance (31:24). A track word is G.I (15:0) and G.Q (31:16).

For group g the feeder reads word ``w0 = (LANES*g) >> 1`` and, where the group reaches into it, word w0 + 1, one
from each macro of the pair. At three lanes every group needs both, and no look-ahead register is needed. A track
is read once a segment into a ring of eight words per user, up to six segments ahead of the gain being smoothed,
so that the window holds G[k+2] when segment k's smoothed gain is formed. The estimator writes the new gain through a
two-entry buffer in a clock without a track read, so each track macro sees at most two accesses a segment.

Each macro has one user at a time, which the schedule guarantees and an assertion in every wrapper checks:
the intake writes only the FILLING slot, the feeder reads only the slot and set of the pass, the regenerator writes
only sets in WAIT_DECODER, and the estimator writes only the tracks of the pass. BIST inputs are tied inactive,
``A_DLY`` is tied high, and the memory enable is forced off while ``scan_en`` is high.

Clocks and resets
-----------------

``clk`` (125 MHz) runs everything but the AHB slave, which runs on ``hclk`` (50 MHz, asynchronous to ``clk``).
The SRAM clock pins are taken from the tree about 0.5 ns ahead of the registers. The 512x64 read takes 6.42 to
6.56 ns at the slow corner, and 6.8 to 7.1 ns after the 5 % derate (5.13 to 5.26 ns before derate for the
256x32), so only the register bank at the pins may capture it. Address and write inputs have over 4 ns of slack,
so the early clock costs nothing there and helps hold.

Clock gates are ``sg13g2_slgcp_1`` behind ``kmud_clock_gate``, with the test enable on ``scan_en``: one for each
half of a lane, the estimator, the regenerator and the feeder.

``rst_n`` asserts asynchronously and releases through ``kmud_reset_sync`` (two flops). ``hresetn`` resets the
AHB slave directly, because AHB releases it synchronously to ``hclk``. Each reset is synchronised into the other
domain as the link reset, which either reset asserts and which clears the toggles of every handshake at once. The
registers of each reset see the other reset only through a copy of the link reset that has passed two flops of
their own clock, under their own reset (or none, where neither reset alone clears them), so every register that
reads it takes the same value at the same edge. That copy clears each receiver by the fourth edge of its clock
after the link reset falls. A toggle change that the reset causes on the other side passes the receiver's
two-flop synchroniser and two more flops, and would be taken no earlier than the fifth edge, so the receiver is
cleared one cycle before. This holds while the link reset synchronisers of the two clocks fall within one period
of the receiver's clock of each other, which they do, since one net asserts both. Held data are not reset, and
the flags that enable a held-data load have no asynchronous reset, so that a reset's fall never opens a load
while the other side may still take a request in flight. What each reset alone does is in the interface
specification.

Every crossing is a request toggle with held data, through a two-flop synchroniser in ``kmud_sync``, bounded by
``set_max_delay -ignore_clock_latency`` of one clk period (8.0 ns):

* configuration, hclk to clk, on a write of the apply bit, taken by each burst at its header;
* reports, clk to hclk, one record at a time from a two-record buffer;
* status and counters, clk to hclk, as a snapshot that is renewed whenever the last one has been taken.

Test
----

Full mux-D scan in 12 chains, balanced to within one flop. The flops are swapped once, after the base floorplan,
and the chains are stitched once, in the order of the base's first global placement. That scan netlist is the
frozen netlist from which both revisions are built, so revision B re-places it without re-stitching. In the
shift mode ``scan_en`` and ``test_mode`` are 1, and both clocks run at 25 MHz from their ports in phase.
``test_mode`` routes the raw reset ports around the reset synchronisers. The hclk flops sit at the end of one
chain behind a lockup latch, no chain ends on a synchroniser's first stage, and ``scan_en`` gets its own buffer
tree. Flops that need no reset still have a reset pin in this kit, so they take the synchronised reset or a tie
cell shared by at most eight flops.

Floorplan
---------

The die is sized from the frozen netlist: utilization is the cell area of the scan netlist plus the macro area,
over the core. The floorplan stage works out the frozen netlist's area from the synthesized one before scan is
inserted (each flop becomes its scan twin, tied pins are grouped eight to a tie cell, and the lockup latch and
the ``scan_en`` buffer tree are added), and this came within 0.01 % of the measured frozen netlist.

============================================  ===================================================
item                                          frozen netlist (RTL freeze, below)
============================================  ===================================================
standard cells of the frozen netlist          124,516 cells, 1.912 mm2 (13,610 scan flops)
SRAM macros                                   2.299 mm2 (14 of 784.48 x 191.34 um, 4 of 416.64 x 118.78 um)
base core at 61 %                             6.90 mm2, die 2904.96 x 2420.52 um (1.200:1)
revision B core at 66 %                       6.38 mm2, die 2686.56 x 2420.52 um (1.110:1)
============================================  ===================================================

Macros stand at R0 or MX only, so their Metal4 straps run upright and Metal5 stripes cross them. Their pins are all
on the long bottom edge, so they are paired face to face across a channel that holds their capture banks. A
512x64 pair has about 300 nets leaving its channel (read data, write data and mask, address, scan), so its channel
is 120 um wide (the router finds about 2.6 horizontal tracks a micron at a mouth). A 256x32 pair has about 150 and
a 60 um channel. Each channel is fenced to its own capture bank, because the placer otherwise fills the channels
with unrelated logic whose wires then leave at both mouths. Stacked pairs keep at least 2 um between the facing
top edges of two macros, where the kit's NW.b1 rule reads their NWells as different nets.

* West column: the six sample macros as three face-to-face pairs, one pair per slot, centred on the die height.
  An 80 um soft-blocked corridor runs along its west side. Logic that reads one bit of all three sample pairs
  lands above or below the column at that bit's x, and its wires pass the column there. The intake's registers
  are held in a region beside the middle sample channel, where the west pins arrive.
* East column: the eight soft macros in four pairs and the four track macros as a 2 x 2 block between them. A
  250 um strip between the column and the east edge holds the LLR output, the regenerator's input stage and the
  decoder ports.
* Centre: lanes, estimator and feeder, with the clock root and reset synchronisers near the south edge. The areas
  above and below the west column take the AHB slave, the report and the slot manager. No region stands above
  about 65 % after tree and repair growth (``make check-layout`` reports each).

West pins (Metal3) lie over the two macros beside the middle sample channel. East pins (Metal3) are in two
compact groups, the LLR group north of the extrinsic group. North and south pins (Metal4) lie within the base's
west part, at least 100 um inside revision B's east edge, so that they keep their coordinates there.

Revision B keeps the die height, the north, south and west pins and the west column, moves the east edge in until
the frozen netlist stands at 66 % (218.40 um), keeps the east pins in their order on the new edge, re-places the
east column and the centre, and rebuilds the clock tree. Only the base is held to the 1.2:1 outline.

Power grid
----------

Metal1 follow-pin rails, Metal5 horizontal stripes over the macros, and TopMetal1 vertical stripes
(4 um at a 75.6 um pitch) over the whole core as the block's supply pins. TopMetal2 is left to the chip.
``VDDARRAY!`` joins VDD. Most of a 512x64's ``VDD!`` straps span only the 38.8 um next to its pin edge, and
``VDDARRAY!`` spans from 45.5 um to the far edge, so each band gets its own Metal5 stripes (2.4 um, 40 um pitch
over the array band), placed per macro by its orientation. The rails in the channels between macros reach
TopMetal1 through their own stacks under every TopMetal1 stripe, as everywhere else in the core, so the channels
carry no Metal5 stripe and leave its horizontal tracks to the buses (review item R35). The static drop limit is 2.5 % (30 mV at 1.2 V) for the block alone. The chip shares its own
limit between its levels, since the drops add.

RTL freeze
----------

The RTL is frozen at commit 4a33f2f. Its frozen scan netlist (``build/kangri_mud/frozen.v``) holds 124,516
standard cells with 1.912 mm2 of cell area, and the 18 macros. At 61 % the base core is 2880.96 x 2396.52 um in a
die of 2904.96 x 2420.52 um, and at 66 % revision B's core is 2662.56 x 2396.52 um in a die of 2686.56 x 2420.52
um (figures of ``make floorplan`` on that netlist, measured within 0.01 % by ``make check-layout``). From here on
an RTL change needs a reason from a report, a review item or a failing test. Such changes came after it: the centroid fit
(review item R29) and the repairs of review items R53 to R57. The outlines stay those of the freeze, which the
chip's floorplan holds, so the current netlist stands above 61 % and 66 % in them (``make check-layout`` reports
the figure, and ``signoff/pending`` lists it).
