Cells added after the RTL freeze
================================

The frozen scan netlist holds 124,516 standard cells of 1.912 mm2. After the clock tree, repair and the ECO, run A
(commit 7aed21a, built again unchanged at 0b7cecc) holds 146,806 cells on the base and 145,819 on revision B, and
utilization as placed rises from 61.1 % to 64.5 % (revision B from 66.1 % to 69.3 %). We counted every standard cell
of the 19 stage databases of run A by class, to see which step adds what and which of it the flow could do
without. Fill cells and decap cells are left out, antenna diodes are counted.

How the cells are classed
-------------------------

``make cell-classes`` runs ``flow/cell_classes.tcl`` on each stage database in ``CELL_BUILD`` (by default
``build/``) and ``flow/cell_table.py`` gathers the results into the table below. A cell is compared by name with
the frozen netlist (``frozen.v`` of the base), and the first rule that matches decides its class. A cell that matches
none fails the run.

===============  =============.. list-table::
   :header-rows: 1

   * - change
     - cells (base / revision B)
     - basis
   * - Leave the trial repair of timing-driven placement out, so that repair buffers the netlist once
     - up to 9,500 / 10,400
     - rebuffer and fanout cells off the scan enable, over the least tree for fanout 8
   * - Keep the scan enable tree from placement on, as the clock tree stage does
     - 1,144 / 1,381 fewer, area +7,200 / +5,600 um2
     - 3,091 / 3,328 repair cells against the tree's 1,947, which is larger in area
   * - No hold repair at placement on ideal clocks
     - up to 232 / 189
     - the tree does not exist yet
   * - No hold repair at the ECO where the routed design meets hold
     - up to 1,142 / none
     - hold met at +0.025 ns before the ECO on the base, missed by 0.022 ns on revision B

The first row is the only large one. The fanout limit binds, so at least 4,556 buffers stay, and the repair would
add its own slew and timing buffers to those. The ECO's hold row depends on sign-off's hold, which the flow's
extraction reads some 0.02 ns worse than sign-off's on run A (base +0.079 ns against +0.101 ns). Hold cells into scan
inputs could be saved by ordering the chains by clock leaf after the tree, but that changes the frozen netlist and
is left alone. The clock tree, port buffers, ties, diodes and the ECO's SRAM pin buffers are needed as they are.

What was measured
-----------------

The class counts and areas were measured by ``make cell-classes`` on copies of run A's 19 stage databases, and their
totals agree with each stage log's own count except for the decap cells above. The root net of each repair buffer,
the endpoint of each hold chain and the least fanout tree were traced once from the same databases and the frozen
netlist, outside the flow. The causes are read from the stage logs and scripts. No stage was rebuilt, so no saving
in the last table has been seen in a layout, and the effect of any change on timing, congestion and sign-off was
not checked. A run of ``flow/cell_classes.tcl`` with a frozen netlist cut to half its lines failed as it should,
with 67,904 cells in no class.
