Hand-off views read back
========================

Every view of both revisions was read back by ``make views-check THREADS=2`` in the layout tool, on run C's views
and routed databases (commit 5ed75ee, built from an empty ``build/`` at commit 5a256b4), with ``flow/read_views.tcl``
as this record has it. Earlier versions of this record read run A's and run B's views, with the same results but
for the figures that the ECO changes. Each level takes five fresh sessions, about 25 s in all:

* ``abstract``: the kit's technology LEF, then the block's LEF. The pin list is held against the LEF pin by pin
  (layer and shape centre), the netlist is linked against the kit's cell and SRAM LEFs and the slow Liberty, and
  its ports are held against the LEF's. A wrapper module that holds the block as one cell is written from the
  netlist's port declarations.
* ``timing`` at slow and at fast: the routed database with the hand-off SPEF and SDC, and the LEF's size against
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
SDC, worst slack           setup +0.450 ns at slow, hold +0.059 ns at      setup +0.294 ns at slow, hold +0.066 ns at
                           fast                                            fast
Liberty, slow              478 ports of the netlist, each with a like pin  the same
                           of the same direction
model against block, slow  36 of 36, largest difference 0.008 ns           36 of 36, largest difference 0.008 ns
                           (``ahb_hrdata[0]`` setup)                       (``ahb_hrdata[0]`` setup)
model against block, fast  36 of 36, largest difference 0.002 ns           36 of 36, largest difference 0.002 ns
                           (``ahb_hsel`` setup)                            (``ahb_hsel`` setup)
=========================  ==============================================  ==============================================

The worst slacks under the hand-off SDC are timed on the hand-off SPEF, the plain extraction with one set of
values for both corners. They differ from the flow's own last figures (base setup +0.207 ns and hold +0.085 ns,
revision B +0.106 and +0.069 ns, record eco_corners), which the ECO stage takes on the extraction scaled by corner
as sign-off scales it. Some of the port slacks, from
``build/<level>/readback/compare_<corner>.txt`` (ns, at 0 ns input or output delay):

==========================  ===============  ===============  ===============  ===============
port and check              base slow        base fast        revision B slow  revision B fast
                            (block / model)  (block / model)  (block / model)  (block / model)
==========================  ===============  ===============  ===============  ===============
``smp_tvalid`` setup        7.773 / 7.773    7.807 / 7.807    7.362 / 7.362    7.645 / 7.645
``smp_tvalid`` hold         -2.138 / -2.138  -0.975 / -0.975  -1.789 / -1.789  -0.854 / -0.854
``ext_tdata[0]`` setup      9.084 / 9.084    8.362 / 8.362    8.910 / 8.910    8.280 / 8.280
``llr_tvalid`` setup        4.179 / 4.178    6.195 / 6.194    4.160 / 4.159    6.169 / 6.168
``llr_tvalid`` hold         3.101 / 3.101    1.315 / 1.314    3.125 / 3.125    1.343 / 1.343
``ahb_hrdata[0]`` setup     12.875 / 12.866  16.638 / 16.637  13.004 / 12.996  16.675 / 16.674
``scan_out[11]`` setup      16.077 / 16.076  17.854 / 17.854  16.056 / 16.055  17.871 / 17.871
==========================  ===============  ===============  ===============  ===============

The hold slacks of the inputs are negative here because the input delay is 0 ns at the clock pin, which is ahead of
the registers' clock by the insertion delay. Against the real budgets, which count from the registers' mean
arrival, they pass. The model is never more optimistic than the block by as much as 0.001 ns.

How the model must be used
--------------------------

Two one-off sessions on run A's base slow model, not part of the make target, show what the comparison depends on.
Without the 5 % derate in the model's session, the setup and hold arcs gave the same slacks, but the
clock-to-output arcs came out 0.175 ns faster (``llr_tvalid`` setup slack 4.217 ns against the block's 4.042), so
the model carries no derate on those arcs and the chip must apply its own to the model cell. With ideal clocks the
timer subtracted the model's clock tree path (``smp_tvalid`` setup slack 6.145 ns, ``llr_tvalid`` 6.942 ns), which
is the view of a chip whose own registers are balanced to the block's. Both points stand in the integration notes
(Timing model).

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
``final.def`` stands in for it outside the layout tool and was not read back.
