Hand-off views read back
========================

Every view of both revisions was read back by ``make views-check`` in the layout tool, on run C's routed databases
(commit 5ed75ee) and on the views that the flow writes after release 1.1, with ``flow/read_views.tcl`` as this
record has it. Earlier versions of this record read run A's and run B's views, and run C's as release 1.1 wrote
them, with the same verdicts. Each level takes five fresh sessions, about 25 s in all:

* ``abstract``: the kit's technology LEF, then the block's LEF. The pin list is held against the LEF pin by pin
  (layer and shape centre), the netlist is linked against the kit's cell and SRAM LEFs and the slow Liberty, and
  its ports are held against the LEF's. A wrapper module that holds the block as one cell is written from the
  netlist's port declarations.
* ``timing`` at slow and at fast: the routed database with that corner's hand-off SPEF and the SDC, and the LEF's size against
  the die. The worst slack under the SDC is reported. Then the input and output delays of 18 ports are replaced by
  0 ns against the clock edge at the port, and their setup and hold slacks are written out.
* ``model`` at slow and at fast: the kit's technology LEF, the block's LEF and the corner's Liberty, linked as the
  wrapper, timed with ``constraints/clocks.sdc`` (propagated clocks, 5 % derates) and the same 18 ports. The 36
  slacks must equal the routed block's within 0.025 ns.

=========================  ==============================================  ==============================================
check                      base                                            revision B
=========================  ==============================================  ==============================================
LEF                        CLASS BLOCK, 2904.96 x 2420.52 um, 478 signal   CLASS BLOCK, 2686.56 x 2420.52 um, 478 signal
                           pins, VDD and VSS 38 shapes each on TopMetal1,  pins, VDD and VSS 35 shapes each, the same
                           obstructions on Metal1 to TopMetal1             obstructions
pin list against the LEF   478 pins, 0 off the LEF                         478 pins, 0 off the LEF
netlist                    146,648 standard cells and 18 macros, 478       144,836 standard cells and 18 macros, 478
                           ports, 0 unlike the LEF                         ports, 0 unlike the LEF
SPEF                       0 drivers unannotated, 0 in part                the same
SDC, worst slack           setup +0.207 ns at slow, hold +0.085 ns at      setup +0.106 ns at slow, hold +0.069 ns at
                           fast                                            fast
Liberty, slow              478 ports of the netlist, each with a like pin  the same
                           of the same direction
model against block, slow  36 of 36, largest difference 0.008 ns           36 of 36, largest difference 0.008 ns
                           (``ahb_hrdata[0]`` setup)                       (``ahb_hrdata[0]`` setup)
model against block, fast  36 of 36, largest difference 0.002 ns           36 of 36, largest difference 0.002 ns
                           (``ahb_hsel`` setup)                            (``ahb_hsel`` setup)
=========================  ==============================================  ==============================================

The worst slacks under the hand-off SDC equal the flow's own last figures (record eco_corners), since the views
and the ECO stage now take the same scaled extraction. Some of the port slacks, from
``build/<level>/readback/compare_<corner>.txt`` (ns, at 0 ns input or output delay):

==========================  ===============  ===============  ===============  ===============
port and check              base slow        base fast        revision B slow  revision B fast
                            (block / model)  (block / model)  (block / model)  (block / model)
==========================  ===============  ===============  ===============  ===============
``smp_tvalid`` setup        7.771 / 7.771    7.805 / 7.805    7.362 / 7.362    7.642 / 7.642
``smp_tvalid`` hold         -2.251 / -2.251  -0.925 / -0.925  -1.864 / -1.864  -0.818 / -0.818
``ext_tdata[0]`` setup      9.131 / 9.131    8.341 / 8.341    8.945 / 8.945    8.265 / 8.265
``llr_tvalid`` setup        4.034 / 4.033    6.257 / 6.256    4.040 / 4.039    6.224 / 6.223
``llr_tvalid`` hold         3.229 / 3.229    1.260 / 1.259    3.233 / 3.233    1.295 / 1.294
``ahb_hrdata[0]`` setup     12.571 / 12.563  16.763 / 16.762  12.669 / 12.661  16.812 / 16.811
``scan_out[11]`` setup      15.903 / 15.902  17.936 / 17.935  15.865 / 15.864  17.959 / 17.958
==========================  ===============  ===============  ===============  ===============

The hold slacks of the inputs are negative here because the input delay is 0 ns at the clock pin, which is ahead of
the registers' clock by the insertion delay. Against the real budgets, which count from the registers' mean
arrival, they pass. The model is never more optimistic than the block by as much as 0.001 ns.

Views on the scaled extraction
------------------------------

Up to release 1.1 the views stage wrote one SPEF, the plain extraction, and timed both models with it, while
sign-off times the slow corner with that capacitance times 1.12 and the fast corner with 0.88. A one-off session on
run C's base with the slow SPEF scaled by 1.12 gave port slacks up to 0.304 ns smaller than the plain one
(``ahb_hrdata[0]`` setup 12.571 against 12.875 ns, ``scan_out[0]`` 0.249 ns, ``ext_tready`` 0.208 ns), all of them
on outputs, so 1.1's slow model gave the chip that much more setup slack than sign-off allows. At the fast corner the
plain extraction gave the outputs up to 0.071 ns more hold slack (``scan_out[11]`` 1.212 against 1.141 ns). The
views stage now writes ``<level>_slow.spef`` and ``<level>_fast.spef`` with the factors that the ECO stage uses
(``flow/corners.tcl``), and times each model with its own. The ECO stage ran again with that shared file and gave
byte-for-byte the same DEFs on both levels. The read-back figures above are from the new views, and release 1.1's
views are superseded by them.

How the model must be used
--------------------------

Two one-off sessions on run A's base slow model, not part of the make target, show what the comparison depends on.
Without the 5 % derate in the model's session, the setup and hold arcs gave the same slacks, but the
clock-to-output arcs came out 0.175 ns faster (``llr_tvalid`` setup slack 4.217 ns against the block's 4.042), so
the model carries no derate on those arcs and the chip must apply its own to the model cell. With ideal clocks the
timer subtracted the model's clock tree path (``smp_tvalid`` setup slack 6.145 ns, ``llr_tvalid`` 6.942 ns), which
is the view of a chip whose own registers are balanced to the block's. Both points stand in the integration notes
(Timing model).

The ECO'd levels
----------------

``make eco-views-check`` runs the same five sessions on the views of the ECO'd levels (``build/<level>_eco/views``,
stage of commit 16f6b94, the layouts of release 1.2's commit aa49a10) with their routed databases. It fails on
both, on the SPEF alone:

=========================  ==============================================  ==============================================
check                      base, ECO'd                                     revision B, ECO'd
=========================  ==============================================  ==============================================
LEF                        macro ``kangri_mud``, CLASS BLOCK, 2904.96 x    2686.56 x 2420.52 um, 478 signal pins, VDD
                           2420.52 um, 478 signal pins, VDD and VSS 38     and VSS 35 shapes each
                           shapes each
pin list against the LEF   478 pins, 0 off the LEF                         478 pins, 0 off the LEF
netlist                    154,403 standard cells and 18 macros, 478       153,148 standard cells and 18 macros, 478
                           ports, 0 unlike the LEF                         ports, 0 unlike the LEF
SPEF                       **FAIL**, 15 drivers unannotated at each        **FAIL**, 10 drivers unannotated at each
                           corner                                          corner
SDC, worst slack           setup +0.152 ns at slow, hold +0.066 ns at      setup -0.117 ns at slow, hold +0.072 ns at
                           fast                                            fast
Liberty, slow and fast     478 ports, each with a like pin                 the same
model against block, slow  36 of 36, largest difference 0.005 ns           36 of 36, largest difference 0.007 ns
                           (``scan_out[0]`` setup)                         (``ahb_hrdata[0]`` setup)
model against block, fast  36 of 36, largest difference 0.002 ns           36 of 36, largest difference 0.002 ns
                           (``ahb_hsel`` setup)                            (``ahb_hsel`` setup)
=========================  ==============================================  ==============================================

The unannotated drivers are clock-tree leaf buffers of the estimator's gated clock (the output of
``u_estimator.u_gate.u_cell``), for example ``clkbuf_leaf_84__001046_`` to ``clkbuf_leaf_98__001046_`` and
``clkbuf_leaf_101__001046_`` on the base. On the frozen base each of them drove nine registers of the estimator's
single CORDIC and its wide sums (``u_estimator.u_cordic.x``, ``.y``, ``.angle``, ``u_estimator.wide_i``,
``wide_q``), which the ECO removed with the other 172 registers. The ECO sweeps dead logic gates but leaves the
frozen clock tree's buffers in place, so these buffers drive nets with no load and no wire, and the SPEF holds no
such net. They change no function and no path; they draw the clock power of their inputs. The item is open
(signoff/pending): the stage is to remove a clock buffer that its removed registers leave without load, which
changes the ECO'd layouts and needs their sign-off again. The worst setup slack of revision B's ECO'd level under
the SDC is the flow's own open figure (record function_eco); sign-off's own extraction reads it met.

Against the frozen levels' own port slacks (``build/<level>/readback/block_<corner>.txt``, the frozen views as
release 1.2's run built them), the ECO'd levels' 36 port slacks moved as follows (ns, at 0 ns input or output
delay, frozen then ECO'd):

=================  ================================================================================================
level, corner      ports that moved by 0.04 ns or more
=================  ================================================================================================
base, slow         ``rpt_data[0]`` setup 3.398 to 3.093 (-0.305), ``ahb_hrdata[0]`` setup 12.571 to 12.355
                   (-0.216), ``scan_out[11]`` setup -0.118, ``ahb_irq`` setup -0.077; the same ports' hold slacks
                   +0.051 to +0.240; 28 of 36 within 0.04
base, fast         ``rpt_data[0]`` setup -0.097, ``ahb_hrdata[0]`` setup -0.076, ``scan_out[11]`` setup -0.048, their
                   holds +0.043 to +0.077; 30 of 36 within 0.04
revision B, slow   ``llr_tready`` setup 6.432 to 6.213 (-0.219), ``scan_in[0]`` setup -0.193, ``ahb_hwdata[0]`` setup
                   -0.139, ``rpt_data[0]``, ``rpt_valid``, ``llr_tvalid`` and ``llr_tdata[0]`` setup -0.116 to -0.127,
                   ``ahb_irq``, ``ahb_hrdata[0]``, ``scan_out[11]`` and ``scan_out[0]`` setup -0.045 to -0.092; hold
                   slacks +0.065 to +0.151; 16 of 36 within 0.04
revision B, fast   ``scan_in[0]`` setup -0.071, five more setups -0.041 to -0.047, three holds +0.041 to +0.056; 27
                   of 36 within 0.04
=================  ================================================================================================

Setup slack falls where hold slack rises on the same port, as a longer path between the port and its register
gives, or a later launching clock on an output and an earlier capturing clock on an input; which of them moved each
port was not traced. So the ECO'd levels' port timing is not the frozen levels', and a chip that takes an ECO'd level must take
its views. Sign-off's slack check, which holds each port to the specification's budget, passes on both ECO'd
levels (record function_eco).

Seen to fail
------------

Each bad input was a copy of the base's views in a folder of its own, with the other views linked, given to the
target as ``VIEWS_kangri_mud``:

=============================================  ==========================================================
bad input                                      result
=============================================  ==========================================================
the LEF cut after its first 3358 of 6717       every session that reads it stops on the LEF reader's error
lines                                          ('LEF data ... is discarded due to errors'), exit 2
the LEF without the pin ``llr_tready``         'FAIL pins.lef ... 1 off the LEF {llr_tready not in the
                                               LEF}', 'FAIL netlist ... 1 unlike the LEF', and at both
                                               corners 'FAIL model ... 34 of 36 port slacks ..., no slack
                                               for llr_tready.hold', exit 2
the fast model under the slow model's name     'FAIL model.slow 36 of 36 port slacks ..., largest
(library renamed ``kangri_mud_slow``)          difference 3.966 ns (ahb_hrdata[0].setup)', exit 2
=============================================  ==========================================================

Not checked
-----------

The GDS is not read back here. Sign-off's DRC and LVS read it (record signoff_runc). The SDC is read against the
routed database only. The shift mode has no timing model, and shift timing was not compared. The model is compared
on 18 ports of the 478, one or two of each interface and edge. The tolerance of 0.025 ns was set after the first
comparison had shown differences up to 0.010 ns, and it is there to catch a stale view or one of the wrong corner,
which differ by far more. The routed database is the flow's own checkpoint, which OpenROAD itself cannot read, so
``final.def`` stands in for it outside the layout tool and was not read back. Nothing here checks that each SPEF carries
its corner's factor, because the block and the model are timed with the same file. A SPEF of the wrong corner
would show only against sign-off's port timing, which was not compared.
