Kangri-MUD integration notes
============================

Kangri-MUD is the two-user detector of the gateway demodulator, delivered as one flat hard block in IHP SG13G2 with
18 SRAM macros inside. It runs on ``clk`` (125 MHz) and on the AHB clock ``hclk`` (50 MHz), which are asynchronous.
It takes timing-corrected samples on its west edge, talks to the turbo decoder on its east edge, and has the
AHB-Lite slave and the burst report on its north edge and clocks, resets and scan on its south edge.

There are two revisions, built from one frozen netlist, with the same ports, function and scan chains. The base
(``kangri_mud``) is 2904.96 x 2420.52 um. Revision B (``kangri_mud_revb``) is 218.40 um narrower, which frees a
strip along the east edge for the decoder. Every north, south and west pin stays where it was, and the east pins
move in with the edge. The chip takes one revision or the other, never both, because both carry the same cell name
(``kangri_mud``) in their LEF, Liberty and GDS.

Every layout figure in this note comes from run D, the layout that ``make`` builds at commit 08bfc45, and its
recorded whole sign-off runs (record run_d). A figure from another run names it. Run D replaces release 1.1's
layout (run C, commit 7c5dfda) and the estimator's ECO'd levels of release 1.2's runs, and no release holds it yet.

Changes since release 1.1
-------------------------

The pins, their order, the outline, the macros' places, the power grid, the register map, the latency of 11
clocks and the iteration's 3,301 clocks at one lane are those of release 1.1. The base's floorplan stage writes the
same 478 pin places at 7c5dfda and at run D's commit (record run_d), and ``make pin-compare`` holds revision B to
the base. What changes:

* The estimator's burst fit is the centroid fit (specification, Centroid fit), which widens the frequency offset
  range from 1e-4 to 5e-4 turns a symbol on each user (record estimator_eco_range). Release 1.2's runs made it as a
  functional ECO on release 1.1's databases; run D builds it from the RTL.
* The reset crossings are repaired (design review R53, R55 to R57). Seen at the ports: after a link reset is
  released, an apply or a report offer starts two cycles later than before; STATUS bit 1 follows ``rst_n`` through
  two ``hclk`` flops; an apply in flight when ``rst_n`` falls is sent again with the values it carried; and the
  both-resets overlap needs ``clk`` for two more rising edges. Each reset must stay asserted for at least four
  cycles of each clock (Resets, below).
* An extrinsic beat taken at the edge that issues a burst's last cancellation group is written, where it was
  dropped (R54).
* The netlist is larger (about 2.00 mm2 of cells in the scan netlist against 1.912 mm2), so the utilization in the
  unchanged outlines is 62.26 % (base) and 67.37 % (revision B), and the port timing and the views are new: the
  chip takes run D's views, and no older ones.

Deliverables
------------

Each revision is built into ``build/<level>/``, with ``<level>`` the revision's name. ``make timing-eco`` builds
both routed databases, ``make gds`` adds the DEF and GDS, and ``make views`` builds everything below for both revisions.
One revision alone is built by its own targets, for example ``make kangri_mud_revb.eco`` and
``make build/kangri_mud_revb/final.gds``. The view files sit in ``build/<level>/views/``.

================  ==================================  ===============================================================
view              file                                notes
================  ==================================  ===============================================================
routed database   ``eco.odb``, ``final.def``          The last stage of the flow. ``eco.odb`` is in the router's own
                                                      database format, and ``final.def`` holds the same layout as DEF
                                                      for other tools.
GDS               ``final.gds``                       Top cell ``kangri_mud``, with the kit's standard-cell and SRAM
                                                      layouts merged under their own names. It has no metal or Activ
                                                      fill (see Fill).
abstract          ``<level>.lef``                     One macro ``kangri_mud``, CLASS BLOCK. Metal1 to TopMetal1 are
                                                      blocked over the whole outline, and the chip can route over the
                                                      block on TopMetal2 only. Signal pins and the TopMetal1 supply
                                                      pins are below. Antenna data is given for the pins that have it.
timing model      ``<level>_slow.lib``,               Library ``<level>_<corner>``, cell ``kangri_mud``, functional
                  ``<level>_fast.lib``                mode only (see Timing model).
netlist           ``<level>.v``                       The routed netlist without fill cells, with the antenna diodes,
                                                      146,648 standard cells (base) or 144,836 (revision B) and the
                                                      18 SRAMs. No supply connections.
parasitics        ``<level>_slow.spef``,              The flow's own extraction of the routed database, with every
                  ``<level>_fast.spef``               capacitance times 1.12 at slow and 0.88 at fast, as sign-off
                                                      scales its own extraction. The timing models are written with
                                                      them.
constraints       ``<level>.sdc``                     The functional constraints as the block was timed, without
                                                      driving cells. The port budgets are given against a register
                                                      clock pin inside the block (``-reference_pin``), and this file
                                                      only applies to flat timing with the netlist and SPEF. The shift
                                                      mode is not a view (``constraints/shift.sdc``).
pin list          ``<level>_pins.csv``                Each signal pin's name, direction, layer and the centre of its
                                                      shape in microns from the block's origin. Supply pins are not
                                                      listed.
================  ==================================  ===============================================================

The kit's SRAM Liberty has slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -55 C) corners, and the
views and sign-off time the SRAMs with their own slow and fast models. No timing figure here rests on a
typical-only model. The power of 113.2 mW (base) and 109.5 mW (revision B) and the static drop below are typical
corner figures from the workload run and are estimates. Note also that the SRAMs' fast corner is at -55 C and the
standard cells' at -40 C.

Timing model
~~~~~~~~~~~~

Each Liberty file was written in a session of its own corner from the routed database, that corner's SPEF and the functional
constraints. It contains setup and hold arcs from every input that reaches a register, clock-to-output arcs for
every output driven by a register, the minimum period and pulse width of ``clk`` and ``hclk``, and the minimum and
maximum clock tree path at both clock pins. It has no power data. These pins have no arcs:

* ``scan_en`` and ``test_mode``, which the functional mode holds at 0;
* ``ahb_haddr[1:0]``, ``ahb_hsize[2:0]``, ``ahb_htrans[0]`` and ``ahb_hwdata[31:26]``, which no register reads;
* ``ahb_hreadyout``, ``ahb_hresp``, ``llr_tdata[127:40]`` and ``llr_tuser[14:13]``, which are constant at one lane.

The writer leaves out path exceptions with ``-through`` or ``-to``, which can only make the model tighter than the
block. The model reproduces the block's own port timing when the chip times it with propagated clocks and applies
the 5 % derate to the model cell as it does to its own cells. Its clock-to-output arcs carry no derate of their
own, and without the derate they come out 0.17 ns early. The setup and hold arcs already hold the block's internal
derates. With ideal clocks the timer subtracts the model's clock tree path and so takes the block's registers to be
clocked at the ideal edge, the usual view of a chip before its own tree is built.

Both revisions' models of run D were read back against their routed databases by ``make views-check`` (method in
record views_readback). In 36 port checks at each corner they agree within 0.009 ns at slow and 0.002 ns at fast.

Pins
----

Signal pins are 0.72 um deep and 0.20 um wide, on Metal3 on the east and west edges and on Metal4 on the north and
south edges. Coordinates are pin centres in microns from the block's south-west corner, and the pitch is in microns
too (run D, ``<level>_pins.csv``, the same places as release 1.1's).

=====  ======  =====================  =======  ==============================================
edge   layer   range (um)             pitch    ports, in order
=====  ======  =====================  =======  ==============================================
west   Metal3  y 966.84 to 1457.40    10.50    ``smp_tdata[0]`` to ``[31]``, ``smp_tuser``,
                                               ``smp_tvalid``, ``smp_tlast``, ``smp_tready``
north  Metal4  x 41.28 to 847.68      6.72     ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``,
                                               ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``,
                                               ``ahb_hready``, ``ahb_hrdata``,
                                               ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_irq``,
                                               ``rpt_valid``, ``rpt_last``, ``rpt_data``
south  Metal4  x 1283.52 to 1394.88   3.84     ``scan_in[0]`` to ``[11]``, ``scan_en``,
                                               ``test_mode``, ``rst_n``, ``clk``, ``hclk``,
                                               ``hresetn``, ``scan_out[0]`` to ``[11]``
east   Metal3  y 463.68 to 645.12     1.26     ``ext_tdata``, ``ext_tuser``, ``ext_tvalid``,
                                               ``ext_tlast``, ``ext_tready``
east   Metal3  y 1778.70 to 1961.40   1.26     ``llr_tdata``, ``llr_tuser``, ``llr_tvalid``,
                                               ``llr_tlast``, ``llr_tready``
=====  ======  =====================  =======  ==============================================

Buses run from bit 0 upward, west to east on the north and south edges and south to north on the others. The east
pins stand at x = 2904.60 um in the base and x = 2686.20 um in revision B. The ports' meaning is given in the
interface specification (Ports).

Supply
------

VDD and VSS are the block's only supply pins. Both are TopMetal1 straps 4.0 um wide that run north to south over
the whole core, at a pitch of 75.6 um for each net, with VDD and VSS alternating every 37.8 um. The chip's
TopMetal2 grid lands on them through TopVia2, and TopMetal2 is free over the whole block.

=============  ======================  ======================  ==========================
revision       VDD strap centres (x)   VSS strap centres (x)   y extent
=============  ======================  ======================  ==========================
base           87.6 to 2884.8, 38      49.8 to 2847.0, 38      VDD 14.90 to 2408.49,
                                                               VSS 14.49 to 2408.08
revision B     87.6 to 2658.0, 35      49.8 to 2620.2, 35      the same
=============  ======================  ======================  ==========================

Inside the block the straps feed the Metal1 rails through via stacks and the SRAMs through Metal5 straps. The
SRAMs' ``VDDARRAY!`` joins VDD. The block's static drop was measured by sign-off with an ideal supply along the
whole length of every TopMetal1 strap. The specification's limit is 2.5 % per rail (30 mV at 1.2 V). Where the chip
holds the whole path from its pads to the block's cells to that limit, the drops of the two levels add, and the
chip's own grid has what the block leaves:

==========  ======================  ======================  ======================  ======================
rail        base, block             base, left to chip      revision B, block       revision B, left to chip
==========  ======================  ======================  ======================  ======================
VDD         0.621 % (7.45 mV)       1.879 % (22.55 mV)      0.642 % (7.70 mV)       1.858 % (22.30 mV)
VSS         0.521 % (6.25 mV)       1.979 % (23.75 mV)      0.556 % (6.68 mV)       1.944 % (23.32 mV)
==========  ======================  ======================  ======================  ======================

These drops are estimates at the typical corner with the workload's activity (run D's sign-off, record run_d). A
chip that keeps both revisions open should plan on 1.858 % (22.30 mV) for its own grid down to the straps. Because the
block's figure assumes a supply along each strap, the chip's TopMetal2 should cross every strap, and its drop along
a strap between two crossings counts against the chip's share.

Fill
----

The block's GDS contains no metal or Activ fill, and sign-off's DRC did not check density. Fill and density
therefore belong to the chip. The chip's fill must bring the block's area to the kit's density rules on Activ
(AFil.g, AFil.g1, AFil.g2, AFil.g3), GatPoly (GFil.g), Metal1 to Metal5 (Mn.j, Mn.k, MFil.h, MFil.k) and TopMetal1
(TM1.c, TM1.d). Several of the kit's 800 x 800 um windows fall wholly inside the block. We did not measure the
block's own layer densities. The SRAM layouts are the kit's, and their density was not checked either.

Fill adds capacitance that the hand-off SPEFs do not contain. The block's setup slack at sign-off is +0.368 ns
(base) and +0.287 ns (revision B). The chip should extract the block with its fill for its final timing, or keep
that slack in hand.

Clocks
------

``clk`` and ``hclk`` are asynchronous. Every crossing between them is a request toggle through a two-flop
synchroniser with held data, bounded inside the block to one ``clk`` period (8.0 ns). The chip treats the two
clocks as asynchronous and needs no constraint of its own for the block's crossings. In the shift mode they must
run in phase (see Scan).

Each clock has its own tree inside the block, rooted at its pin. The chip should balance its own registers on each
clock to the block's mean register arrival, because the port budgets count from it. The clock report gives the
arrivals at the registers, midway between early and late, with the flow's plain extraction (run D,
``build/<level>/clock_report.log``, ``make clock-report``):

==========  =====  ======  ========================  ========================
revision    clock  corner  min / mean / max (ns)     spread (ns)
==========  =====  ======  ========================  ========================
base        clk    slow    2.450 / 2.645 / 2.885     0.435
base        clk    fast    1.082 / 1.151 / 1.247     0.165
base        hclk   slow    1.185 / 1.200 / 1.217     0.032
base        hclk   fast    0.539 / 0.543 / 0.546     0.007
revision B  clk    slow    2.990 / 3.200 / 3.303     0.312
revision B  clk    fast    1.294 / 1.378 / 1.438     0.144
revision B  hclk   slow    1.422 / 1.434 / 1.449     0.027
revision B  hclk   fast    0.633 / 0.641 / 0.656     0.023
==========  =====  ======  ========================  ========================

Sign-off takes its own extraction, with 12 % more capacitance at the slow corner, and its arrivals were not
tabulated for run D. The timing model gives minimum and maximum clock tree paths at zero input slew of 1.993 and
2.851 ns (``clk``) and 1.165 and 1.222 ns (``hclk``) for a rising edge at slow for the base, and 2.626 and 3.420 ns
and 1.394 and 1.448 ns for revision B. They span more than the register arrivals above, and we did not trace which
clock pins set them.

The SRAM clock pins are taken from the tree about 0.5 ns ahead of the registers, so that the SRAM read has time to
reach the capture registers at the macro pins. The lead over the mean register arrival is 0.325 to 0.559 ns at slow
and 0.140 to 0.231 ns at fast (base), and 0.296 to 0.613 ns and 0.123 to 0.257 ns (revision B). It is internal and
needs nothing from the chip.

Port budgets
------------

An input budget is the time the chip may take from its clock edge to the block's pin. An output budget is the time
the chip has from the block's pin to its own capturing register. Both count from the mean register arrival above.
The minimum is 0 ns on every port. No input may change before that edge, and the block's outputs hold until after
it. Clock uncertainty is 0.25 ns on ``clk`` and 0.6 ns on ``hclk`` for setup, and 0.05 ns on both for hold, with 5
% OCV.

======  ===================================================  =====  ============  ============
edge    ports                                                clock  functional    shift
======  ===================================================  =====  ============  ============
west    ``smp_tdata``, ``smp_tuser``, ``smp_tvalid``,        clk    4.0 ns        10.0 ns
        ``smp_tlast`` (in), ``smp_tready`` (out)
east    ``ext_tdata``, ``ext_tuser``, ``ext_tvalid``,        clk    3.0 ns        10.0 ns
        ``ext_tlast``, ``llr_tready`` (in), ``llr_tdata``,
        ``llr_tuser``, ``llr_tvalid``, ``llr_tlast``,
        ``ext_tready`` (out)
north   ``rpt_valid``, ``rpt_last``, ``rpt_data`` (out)      clk    3.6 ns        10.0 ns
north   ``ahb_*`` and ``hresetn`` (in), ``ahb_hrdata``,      hclk   9.0 ns        10.0 ns
        ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_irq`` (out)
south   ``scan_in``, ``scan_en``, ``test_mode`` (in),        clk    4.0 ns        10.0 ns
        ``scan_out[10:0]`` (out)
south   ``scan_out[11]`` (out)                               hclk   4.0 ns        10.0 ns
======  ===================================================  =====  ============  ============

The periods are 8.0 ns (``clk``) and 20.0 ns (``hclk``) in the functional mode and 40.0 ns for both in the shift
mode. ``rst_n`` has no clock. Its path to the reset synchronisers is bounded to 8.0 ns in the functional mode and
20.0 ns in the shift mode, and its assertion is not timed. ``hresetn`` also reaches the ``clk`` side through its
synchroniser, which is bounded to 17.0 ns (the AHB budget plus one ``clk`` period). In the functional mode
``scan_en`` and ``test_mode`` must be held at 0.

Resets
------

Both resets are active low. ``rst_n`` is the detector's reset. It asserts asynchronously and is released through a
two-flop synchroniser on ``clk``. After ``rst_n`` rises the synchroniser releases at the second rising edge of
``clk``, ``smp_tready`` and ``ext_tready`` are set at the third, and the first beat can be taken at the fourth.
``hresetn`` resets the AHB slave directly and must be released synchronously to ``hclk``, as AHB requires. The
slave takes an access in the first ``hclk`` cycle after ``hresetn`` rises.

Each reset must stay asserted for at least four cycles of each clock, which is 80.3 ns at the nominal ``hclk``,
and both clocks must run meanwhile. The two resets count as
applied together when one of them falls before the second rising edge of ``clk`` after the other rises. No stream
port accepts or offers a transfer while ``rst_n`` is asserted, and an LLR packet cut short by ``rst_n`` ends
without ``llr_tlast``. What each reset alone does is in the interface specification (Resets).

Scan
----

The block has full mux-D scan in 12 chains. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. To shift, hold
``scan_en`` and ``test_mode`` at 1 and run ``clk`` and ``hclk`` at 25 MHz in phase from one source, with both
resets inactive. ``test_mode`` routes the raw reset pins around the reset synchronisers, and ``scan_en`` drives its
own buffer tree inside the block.

=======  =====  ========================================================  ==================
chain    flops  clocks                                                    ``scan_out`` clock
=======  =====  ========================================================  ==================
0, 1     1135   ``clk``                                                   ``clk``
2 to 10  1134   ``clk``                                                   ``clk``
11       1134   592 ``clk`` flops, the lockup latch, 542 ``hclk`` flops    ``hclk``
=======  =====  ========================================================  ==================

A full load takes 1135 shift cycles. Chain 11 crosses from ``clk`` to ``hclk`` through a lockup latch
(``scan_lockup_latch``, ``sg13g2_dllrq_1``) that is open while ``clk`` is low, so the first ``hclk`` flop takes the
last ``clk`` flop's bit half a cycle later. This only works with the two clocks in phase at the block's pins.
Sign-off timed the shift mode with ideal, in-phase clocks at the pins, and the worst shift-mode hold slack at the
fast corner is +0.121 ns (base) and +0.079 ns (revision B), so skew between the chip's ``clk`` and ``hclk`` at the
block should stay well under that. The timing model has no shift mode. The chip times shift flat with the netlist,
SPEF and ``constraints/shift.sdc``, or relies on the block's figures. Revision B is placed from the same scan
netlist and keeps the same chains. A scan shift through all 12 chains passes on both revisions in simulation
(record own_checks).

Revision B
----------

Revision B frees a strip 218.40 um wide along the whole east edge, 2420.52 um high (0.529 mm2), from x = 2686.56 to
2904.96 um in the base's coordinates. Both revisions share the south-west origin, and with the block at the same
place the decoder can use that strip. The east pins keep their heights and their order from south to north, and
move 218.40 um west with the edge:

=================================  =====  ======================  =========  ==============
group                              pins   y (um)                  base x     revision B x
=================================  =====  ======================  =========  ==============
``ext_tdata`` to ``ext_tready``    145    463.68 to 645.12        2904.60    2686.20
``llr_tdata`` to ``llr_tready``    146    1778.70 to 1961.40      2904.60    2686.20
=================================  =====  ======================  =========  ==============

What the chip sees unchanged: the ports and cell name, every north, south and west pin with its coordinates and
layer, the die height, the supply straps that remain (the base's 35 westmost straps of each net, at the same x),
the port budgets and constraints, the scan chains, and the function, which is proved equal to the RTL on both
revisions. What changes: the width and the east pins' x, the clock insertion delays (``clk`` 3.200 against 2.645 ns
mean at slow), the timing model's values, the SPEF, the static drop and the GDS. Revision B has its own sign-off
(record run_d: SIGNOFF PASS, setup +0.287 ns at the slow corner and hold +0.105 ns at the fast corner).

Checks on the hand-off
----------------------

``make pin-compare`` compares the two revisions' pin lists. Every north, south and west pin must have the same
coordinates and layer, and every east pin must stand on revision B's east edge at the same height and in the same
order. On run D's views it compared 121 north, 30 south, 36 west and 291 east pins, and the largest move was 0.000
um, with the east edge 218.40 um in (method in record pin_compare).

``make views-check`` reads every view of both revisions back in fresh sessions (record views_readback). The LEF is
read with the kit's technology LEF and checked against the pin list and the netlist's ports. The netlist links
against the kit's cells. The routed database with the hand-off SPEF of each corner and the SDC gives the flow's own last
figures again (run D: base setup +0.054 ns at slow and hold +0.054 ns at fast, revision B +0.061 and +0.097 ns).
The timing model of each corner, as the only cell of a wrapper, gives the routed block's port slacks within 0.009
ns. The GDS is not read back by these checks, and
sign-off's DRC and LVS read it.
