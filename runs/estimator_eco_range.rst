Estimator ECO offset range
==========================

The estimator's functional ECO turns the halves' gain sums back to the centroid before it forms the burst gain
(specification, Estimator, Burst gain after the ECO). This run measures the offset range that it gives, against
the frozen fit of release 1.1 on the same draws, with the criterion of the specification's offset range: after
three iterations no user's bit error rate rises by more than 0.02 over its rate at zero offset. At zero offset no
figure may get worse beyond the frozen figure's 95 % interval.

How the figures were made
-------------------------

``model/offset_range.py`` runs both fits of the reference model on every burst, with the same settings as the
frozen run (record Estimator offset range): 30 full bursts of 1616 symbols a point, three iterations with the
decoder stand-in, reset configuration, QPSK, 8PSK and 16QAM on both users, user 1 at -2 to -10 dB or alone, user 0
at +f and user 1 at -f::

    python3 model/offset_range.py --bursts 30 --jobs 5 --seed 29
    python3 model/offset_range.py --bursts 30 --jobs 5 --seed 31

The model was commit 727d3fb (the ECO's fit, version 2) and the script that of commit f1bd2b2, joined in commit
8459dc6. The runs took 481 s and 476 s side by side. Seed 29 repeats the draws of the frozen record, whose frozen
figures it gives again exactly. Seed 31 draws 720 other bursts. The lines quoted below are in
``runs/excerpts/estimator_eco_range.txt``.

Results
-------

The largest rise over all cells, in bit error rate after the third iteration:

========  =====================  =====================  ==========================================
offset    frozen, seed 29 / 31   ECO, seed 29 / 31      ECO, both seeds pooled (60 bursts a point)
========  =====================  =====================  ==========================================
1e-4      +0.0199 / +0.0087      +0.0130 / +0.0058      +0.0077 (QPSK -2 dB, user 1)
2e-4      +0.0428 / +0.0361      +0.0151 / +0.0092      +0.0082 (QPSK -10 dB, user 1)
5e-4      +0.314 / +0.306        +0.0155 / **+0.0257**  +0.0155 (QPSK -10 dB, user 1)
1e-3      +0.440 / +0.439        +0.430 / +0.437        +0.431 (QPSK -10 dB, user 1)
========  =====================  =====================  ==========================================

With the ECO the criterion is met at 1e-4 and 2e-4 on both seeds and at 5e-4 on seed 29 and on the pooled 60 bursts.
On seed 31 alone it is missed at 5e-4 in one cell, the weak QPSK user at -10 dB (0.0529 at zero offset, 0.0786 at
5e-4, burst-by-burst change +0.026 +- 0.013). The frozen fit misses from 2e-4 on.

The first iteration's fit of user 0, averaged over the 24 rows, gives Gbar within 1.5 to 2.0 % of the true gain up
to 5e-4 (1.016 at zero offset, as the frozen fit, and 1.020 at 5e-4, where the frozen fit gives 0.218). The offset
is fitted without bias up to 5e-4 on both fits.

At zero offset no ECO figure lies above the frozen figure's 95 % interval on either seed. Burst by burst, one cell
of seed 31 is worse (16QAM at -10 dB, user 1: +9.1e-4 +- 7.1e-4 on a rate of 0.305 whose interval is +-6.9e-3),
and none of seed 29.

What limits the range
---------------------

The miss at 5e-4 comes from the weak user's offset fit, not from a wrap. A per-burst listing of that cell on seed
31 (a short script on the same model and draws, not committed) showed the worst bursts with their third
iteration's fit at -5.8e-4 to -6.7e-4 for a true -5e-4, so that the phase is up to 0.13 turn off at the burst's
ends, while bursts fitted within 5 % lost nothing. The fit's error does not shrink in later iterations, because
the weak user's decisions follow the first fit. A tighter offset fit (over all segments rather than two halves)
would be a larger change than this ECO.

At 1e-3 the turn between the halves' centres is about 0.8 turn. It is measured as about -0.2 turn, below the
unwrap's threshold of 0.375 turn, so the fit aliases to -2.2e-4 on both fits. Inside each half the gains turn by
about 0.8 turn as well, so the half sums keep sinc(0.8) = 0.23 of their length and Gbar follows them (0.23 of the
true gain). Supporting 1e-3 would take gain sums over quarters or eighths, each vectored, which the ECO does not
do. The ECO's range is therefore 5e-4 turns a symbol, with the seed 31 miss above listed against it.

An exploration before version 2 ran the same study with an unwrap by angles and without any unwrap. Without the
unwrap the ECO gave +0.0179 and +0.0379 at 5e-4 (seeds 29 and 31), so the inner quarters' unwrap was kept.

Not run
-------

* Bursts shorter than 1616 symbols, other noise levels and other pilot patterns were not run in the study. The
  bench's offsets case holds a 300-symbol burst at 5e-4, which checks function only.
* The figures are the model's. The patched RTL equals the model bit for bit on every bench case, which is what
  ties them to the design.
