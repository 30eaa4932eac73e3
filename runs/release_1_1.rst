Release runs of 1.1
===================

Release 1.1 is commit 7c5dfda, run C's layout, whose whole recorded runs had passed on both levels (record
signoff_runc). A fresh clone beside the locked limits got an empty ``build/``, and ``make gds views`` built both
levels there from the committed files in 10 minutes (at commit e1fc6ae, which 7c5dfda follows with changes to
``runs/signoff.csv`` and two excerpts only). Both routed DEFs came out byte for byte equal to those of the whole
runs. The sign-off command then ran with ``--release`` on each level at 6 cores. A release run leaves out the kit's
extra DRC rules on a design of over 10,000 cells, compares the main figures with ``runs/signoff.csv``, and counts an
item in the pending list as a failure. The verdict lines are in runs/excerpts/release_base_1_1.txt and
runs/excerpts/release_revb_1_1.txt.

=========================  ==============================  ==============================
item                       base (``kangri_mud``)           revision B (``kangri_mud_revb``)
=========================  ==============================  ==============================
verdict                    SIGNOFF PASS, 30 checks passed  SIGNOFF PASS, 30 checks passed
time                       30 minutes (second start)       34 minutes
record (figures within     20 of 20                        19 of 19
2 % of runs/signoff.csv)
=========================  ==============================  ==============================

1.1 is signed off on both levels. The project's own items in ``signoff/pending`` (global-route overflow and the
clock tree's aim) are not checks of the sign-off command, and the release runs did not count them.

1.1's hand-off views were timed on the plain extraction at both corners. They are superseded by the views written
after 1.1 with each corner's scaled extraction (record views_readback). The layout and every file that sign-off
reads are unchanged by that.

The base's first release run was stopped by the system at its 19th minute (exit 137, killed) while memory ran out,
with revision B's release run and a proof run of at most 5 GB beside it; nothing in its output was used. It was
started again on the same clone after revision B's had ended, and ran alone.
