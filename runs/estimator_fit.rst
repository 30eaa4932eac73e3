Estimator fit and track smoothing
=================================

The first form of the specification fitted the frequency offset from the phase step between neighbouring usable
segments, and took each usable segment's own 8-symbol gain as its coefficient. The reference model, run on the
channel generator's two-user bursts, showed that the weaker user did not converge:
``python3 model/kmud_channel.py --bursts 6 --iterations 5 --powers 0,-10 --offset 1e-4 --noise-db -30 -15``
left it near a bit error rate of 0.3 after five iterations, and 0 and -6 dB left it at 0.354.

Two causes were found. A segment's gain is measured over 8 symbols, so its phase noise, divided by one segment
spacing, was multiplied along the whole burst by the offset. And a segment's own gain picks up part of the other
user's signal (about an eighth of its power in the first iteration, when pilots overlap) and follows its own wrong
decisions from one iteration to the next.

Five variants were run on the same cases in a scratch copy of the model. The offset from one long lag between the
two halves' gain sums alone reached about 0.10. The line alone (no tracks) converged at 1e-4 turns a symbol but
failed from 3e-4, because the plain average of rotating gains loses amplitude. The half-burst fit with a 1, 2, 2,
2, 1 smoothing of the track words held up to 6e-4 and kept the tracks in use, so the specification took it.

=====================================  ===========  ===========  ===========
weak user at iteration 5 (seed 1)      before       smoothing    line only
=====================================  ===========  ===========  ===========
0 and -6 dB, 1e-4, noise -30 dB        0.354        0.017        0
0 and -10 dB, 1e-4, noise -30 dB       0.312        0.034        0
0 and -10 dB, 1e-4, noise -15 dB       0.283        0.048        0.039
0 and -10 dB, 3e-4, noise -30 dB       0.303        0.0026       0.149
=====================================  ===========  ===========  ===========

The smoothing figures of the first three rows are from the model after the change (model/README.rst). The line-only
column and the 3e-4 row are from the scratch variants and were not repeated on the committed model. The fit is
longer, so T_TURN grew from 52 to 60 clocks, and an iteration at two lanes from 1,677 to 1,685 clocks. Equal powers
still do not converge, because the decoder stand-in adds no coding gain.
