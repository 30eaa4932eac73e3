Estimator offset range
======================

The estimator fits each user's frequency offset from the turn between the gain sums of the two burst halves, and
its burst gain Gbar is the plain average of the segment gains. Those gains turn along the burst, so Gbar shrinks
as the offset grows. In the first iteration three segments in four (4 pilots in 32) have no gain of their own and
take Gbar. Their LLRs are scaled down, and in the next estimation pass that user is cancelled short from the other
user's residual (review item R29). This run measures what that costs in bit errors, to give the specification's
offset range a basis.

How the figures were made
-------------------------

``model/offset_range.py`` runs the reference model on bursts from the channel generator::

    python3 model/offset_range.py --counts

The defaults are 30 bursts a point, seed 29 and two worker processes, each held to one BLAS thread. The model was
the working tree at commit c86da87, where ``kmud_model.py`` and ``kmud_channel.py`` were unchanged, and the script
was new and not yet committed. The run took 203 s (6 min 47 s of processor time). It was repeated at commit
1549868, whose model is the same, in 220 s and with the same output.

=====================  ===================================================================================
setting                value
=====================  ===================================================================================
bursts                 30 a point, 1616 symbols, 3 iterations with the decoder stand-in
configuration          reset values (4 pilots in 32, MIN_ENERGY 0x7FE)
modulations            the same on both users: QPSK, 8PSK and 16QAM
powers                 user 0 at 0 dB, user 1 at -2, -3, -4, -5, -6, -8 and -10 dB, or at -80 dB (alone)
noise                  QPSK -15 dB (the bench default), 8PSK -20 dB and 16QAM -25 dB (bench bursts 0x05, 0x09)
offsets                user 0 at +f and user 1 at -f, f = 0, 1e-4, 2e-4, 5e-4 and 1e-3 turns a symbol
phases, data, seeds    drawn per burst, the same at every offset
=====================  ===================================================================================

The power ratios are those of the bench cases, with the stronger user taken as user 0. The loud burst of 12 and 5
(clipping at 0 dB noise) is left out. The error rate is that of the channel command. Every data bit of the third
cancellation pass is decided from the sign of its 5-bit LLR (a zero LLR counts as 0), before the decoder, and
compared with the bit sent. A point holds 84,720 bits a user in QPSK, 127,080 in 8PSK and 169,440 in 16QAM.

Errors cluster by burst, so the script takes its 95 % intervals from the spread of the 30 burst rates. For
offsets up to 2e-4 a cell's interval is at most +-0.015, and half of all cells are within +-0.004. Every offset
sees the same draws, so its change from offset 0 is also taken burst by burst, which gives tighter intervals.
No error in N bits bounds the rate below 3 / N at 95 % only if the bits are independent, which they are not.

Results
-------

The fit of user 0 in the first iteration, averaged over all 720 bursts of each offset:

========  =============  =================  ================================
offset    fitted offset  Gbar / true gain   range of Gbar over the 24 rows
========  =============  =================  ================================
0         0.00e-4        1.016              1.002 to 1.026
1e-4      1.00e-4        0.972              0.960 to 0.979
2e-4      2.00e-4        0.848              0.839 to 0.857
5e-4      5.01e-4        0.218              0.208 to 0.238
1e-3      -2.25e-4       0.182              0.173 to 0.197
========  =============  =================  ================================

The offset is fitted without bias up to 5e-4. At 1e-3 the halves' centres are about 800 symbols apart, the turn
between them passes half a turn and the fit wraps to about -2.25e-4. Gbar follows the average of a turning
gain (0.958, 0.836, 0.224 and 0.184 of the true gain), on top of a 1.6 % excess that the fit has at offset 0.

Bit error rates after the third iteration, user 0 then user 1 (a count of wrong bits is given where it is below
100):

.. list-table::
   :header-rows: 1

   * - modulation, powers
     - offset 0
     - 1e-4
     - 2e-4
     - 5e-4
     - 1e-3
   * - QPSK, 0 and -2 dB
     - 0.142 / 0.249
     - 0.150 / 0.269
     - 0.150 / 0.289
     - 0.176 / 0.318
     - 0.457 / 0.483
   * - QPSK, 0 and -3 dB
     - 0.097 / 0.195
     - 0.095 / 0.203
     - 0.098 / 0.230
     - 0.138 / 0.333
     - 0.442 / 0.485
   * - QPSK, 0 and -4 dB
     - 0.049 / 0.115
     - 0.054 / 0.133
     - 0.053 / 0.158
     - 0.103 / 0.347
     - 0.442 / 0.490
   * - QPSK, 0 and -5 dB
     - 0.028 / 0.085
     - 0.026 / 0.082
     - 0.025 / 0.101
     - 0.059 / 0.363
     - 0.417 / 0.492
   * - QPSK, 0 and -6 dB
     - 0.011 / 0.058
     - 0.011 / 0.052
     - 0.010 / 0.068
     - 0.028 / 0.360
     - 0.415 / 0.498
   * - QPSK, 0 and -8 dB
     - 1.5e-3 / 0.065
     - 1.5e-3 / 0.058
     - 1.8e-3 / 0.065
     - 4.3e-3 / 0.363
     - 0.404 / 0.492
   * - QPSK, 0 and -10 dB
     - 2.2e-4 (19) / 0.060
     - 2.4e-4 (20) / 0.064
     - 1.9e-4 (16) / 0.082
     - 5.8e-4 (49) / 0.374
     - 0.390 / 0.490
   * - QPSK, user 0 alone
     - no error in 84,720 bits
     - no error in 84,720 bits
     - no error in 84,720 bits
     - 8.3e-5 (7)
     - 0.378
   * - 8PSK, 0 and -2 dB
     - 0.243 / 0.319
     - 0.245 / 0.323
     - 0.243 / 0.335
     - 0.269 / 0.385
     - 0.491 / 0.504
   * - 8PSK, 0 and -3 dB
     - 0.213 / 0.324
     - 0.212 / 0.324
     - 0.213 / 0.333
     - 0.221 / 0.394
     - 0.475 / 0.505
   * - 8PSK, 0 and -4 dB
     - 0.188 / 0.327
     - 0.188 / 0.326
     - 0.189 / 0.336
     - 0.191 / 0.401
     - 0.465 / 0.509
   * - 8PSK, 0 and -5 dB
     - 0.164 / 0.324
     - 0.163 / 0.323
     - 0.165 / 0.329
     - 0.166 / 0.408
     - 0.439 / 0.500
   * - 8PSK, 0 and -6 dB
     - 0.138 / 0.311
     - 0.136 / 0.307
     - 0.137 / 0.319
     - 0.139 / 0.410
     - 0.429 / 0.502
   * - 8PSK, 0 and -8 dB
     - 0.073 / 0.209
     - 0.073 / 0.215
     - 0.071 / 0.249
     - 0.081 / 0.422
     - 0.389 / 0.501
   * - 8PSK, 0 and -10 dB
     - 0.022 / 0.115
     - 0.022 / 0.114
     - 0.023 / 0.125
     - 0.031 / 0.413
     - 0.365 / 0.499
   * - 8PSK, user 0 alone
     - no error in 127,080 bits
     - no error in 127,080 bits
     - no error in 127,080 bits
     - 8.3e-3
     - 0.315
   * - 16QAM, 0 and -2 dB
     - 0.276 / 0.348
     - 0.277 / 0.348
     - 0.287 / 0.354
     - 0.306 / 0.383
     - 0.455 / 0.479
   * - 16QAM, 0 and -3 dB
     - 0.247 / 0.356
     - 0.248 / 0.360
     - 0.261 / 0.365
     - 0.276 / 0.394
     - 0.448 / 0.484
   * - 16QAM, 0 and -4 dB
     - 0.219 / 0.371
     - 0.222 / 0.371
     - 0.230 / 0.374
     - 0.252 / 0.412
     - 0.443 / 0.491
   * - 16QAM, 0 and -5 dB
     - 0.201 / 0.380
     - 0.196 / 0.382
     - 0.198 / 0.385
     - 0.228 / 0.420
     - 0.438 / 0.496
   * - 16QAM, 0 and -6 dB
     - 0.172 / 0.389
     - 0.173 / 0.390
     - 0.175 / 0.392
     - 0.202 / 0.421
     - 0.426 / 0.492
   * - 16QAM, 0 and -8 dB
     - 0.132 / 0.376
     - 0.131 / 0.383
     - 0.131 / 0.398
     - 0.172 / 0.448
     - 0.402 / 0.494
   * - 16QAM, 0 and -10 dB
     - 0.073 / 0.307
     - 0.072 / 0.313
     - 0.077 / 0.329
     - 0.147 / 0.460
     - 0.395 / 0.498
   * - 16QAM, user 0 alone
     - 1.8e-5 (3)
     - 1.8e-5 (3)
     - no error in 169,440 bits
     - 0.050
     - 0.358

The rates without offset are high because the decoder stand-in adds no coding gain, and at 2 to 5 dB apart the
two users do not converge in three iterations (Reference model, Detection performance). Only the change with
the offset matters here. A few lines of the output follow: the fit of a QPSK user alone, then the rates and their
change from offset 0 (``delta``, taken burst by burst) for QPSK at 0 and -4 dB::

    fit   QPSK   -80 dB  5.36e-07 1.015  1.01e-04 0.971  2.01e-04 0.846  5.00e-04 0.217  -2.25e-04 0.181
    ber   QPSK    -4 dB  4.86e-02 (4120) +-6.7e-03 / 1.15e-01 (9725) +-1.3e-02  5.45e-02 (4615) +-2.4e-03 / ...
    delta QPSK    -4 dB  +5.8e-03 +-6.8e-03 / +1.8e-02 +-1.3e-02  +4.1e-03 +-7.4e-03 / +4.3e-02 +-1.6e-02  ...
    offset_range: 203 s

What the figures show
---------------------

At 1e-4 the rates stay close to those without offset. The change from offset 0 lies inside its interval in 39
of the 45 user cells. Of the other six, four are worse (QPSK 0 and -2 dB user 1 by +0.020, QPSK 0 and -4 dB user 1
by +0.018, 16QAM 0 and -8 dB user 1 by +0.007, 16QAM 0 and -3 dB user 1 by +0.004) and two are better. That is
more than the two or three that chance gives in 45 intervals at 95 %, so the weaker user does lose a little at
1e-4, at most 0.020 (0.249 to 0.269). A user alone has no error in QPSK and 8PSK, and the same 3 wrong bits in
16QAM as without offset.

At 2e-4 the weaker user is worse in 17 of the 21 two-user rows, by up to +0.043 (QPSK 0 and -4 dB, 0.115 to
0.158), and the stronger 16QAM user by +0.011 to +0.014 at 2 to 4 dB apart. A user alone still has no error.

At 5e-4 the weaker user is at 0.32 to 0.46 in every row, and a user alone loses bits in 8PSK (8.3e-3) and 16QAM
(0.050). At 1e-3 the fit wraps and every user is at 0.31 to 0.51.

The range therefore stays at 1e-4 turns a symbol, now with these figures as its basis. Widening it needs a fit
that turns the partial gain sums back to the centroid before adding them, which is an RTL change after the freeze
and would come as a later functional ECO.

Not run or not checked
----------------------

* Only full bursts were run. Shorter bursts turn less over their length and were not measured.
* Both users had the same modulation, and only the reset pilot configuration was used.
* Three iterations were run, the most that a bench case uses. More iterations were not tried.
* A user alone at 5e-4 decides its bits in the first iteration without error in QPSK and nearly so in 8PSK (2
  wrong bits), and loses bits in later iterations (7 and 1,051 after the third). The cause was not looked into.
* Gbar comes out 1.6 % above the true gain at offset 0. The cause was not looked into.
* The absolute rates come from the model with the decoder stand-in and say nothing about the coded link.
