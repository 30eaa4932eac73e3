Trial synthesis and the lane count
==================================

The first whole-top synthesis runs set ``LANES``. The requirements plan two lanes and about 105,000 cells, and
the lane count is what moves the size.

=================================  ==========  ==========  =====================================
run                                two lanes   one lane    note
=================================  ==========  ==========  =====================================
first RTL (before area work)       225,191     not run     flow synthesis, 17,898 registers
after lane and estimator rework    180,153     122,104     whole top, 8.0 ns, 4 threads
flow synthesis at one lane                     125,599     ``make synth``, commit 48ba970
=================================  ==========  ==========  =====================================

The first count was more than twice the plan. The lanes had come out at about 60,000 cells each against 35,000,
the estimator at 34,600 against 8,000 and the regenerator at 28,600 against 8,000. We cut what could be cut
without changing a result bit: the lane shares its squares between the users and between the passes, builds its
complex products from three multiplies, and uses an exact short form of the 8PSK metric (51,316 cells a lane).
The estimator shares its gain, fit and CORDIC datapaths between the users (15,700). The regenerator works its
mapper in sign and magnitude (25,500). The lane is still the largest unit. Its multiplies are set by the widths of
the specification, and a smaller lane would need a change to the arithmetic.

With two lanes the top stays at 180,000 cells, and the placed count would pass 200,000, which is near the
locked ceiling of 210,000 and more than the sign-off command fits on this machine at 130 nm (about 150,000). One
lane comes nearest the planned 105,000 cells as placed, so ``LANES`` is 1 in the RTL. An iteration over a full
burst then takes 3,301 clocks (bench run workload), half the two-lane rate, which the requirements accept for one
lane.

Not checked: the placed count at two lanes after the area work, since only the one-lane design was placed.
