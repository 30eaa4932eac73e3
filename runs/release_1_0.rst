Release runs of 1.0
===================

Release 1.0 is commit 21fbed9, run B's layout. A fresh clone beside the locked limits got an empty ``build/``, and
``make gds views`` built both levels there from the committed files (at commit cb2da2e, which 21fbed9 follows with
changes to ``runs/signoff.csv``, ``signoff/pending`` and an excerpt only). ``make signoff`` had run before in another
fresh clone of the same layout (record signoff_runb). The sign-off command then ran with ``--release`` on each level
at 6 cores. A release run leaves out the kit's extra DRC rules on a design of over 10,000 cells, compares the main
figures with ``runs/signoff.csv``, and counts an item in the pending list as a failure. The verdict lines are in
runs/excerpts/release_base_1_0.txt and runs/excerpts/release_revb_1_0.txt.

=========================  ==============================  ==============================
item                       base (``kangri_mud``)           revision B (``kangri_mud_revb``)
=========================  ==============================  ==============================
verdict                    SIGNOFF PASS, 30 checks passed  SIGNOFF FAIL: 29 passed, slack
                                                           failed
time                       36 minutes                      48 minutes
failed item                none                            setup/func/slow_1p08V_125C,
                                                           -0.173 ns at one endpoint
record (figures within     20 of 20                        19 of 19
2 % of runs/signoff.csv)
=========================  ==============================  ==============================

1.0 is not signed off: revision B's release run fails on the setup path that its recorded whole run also missed
(record signoff_runb). The project's own items in ``signoff/pending`` (global-route overflow and the clock tree's
aim) are not checks of the sign-off command, and the release runs did not count them.

The base's first release run was stopped by the system at its 23rd minute (exit 137, killed) while memory ran out,
when a timing run of run C started beside the two release runs; nothing in its output was used. It was started again
on the same clone and ran to the end, beside revision B's release run and the timing runs of run C.

After 1.0, run C (commit 5ed75ee, record eco_corners) repairs that path in the ECO stage, and sign-off's timing
check passes on both levels of run C. Its whole run and release run were not made in this session.
