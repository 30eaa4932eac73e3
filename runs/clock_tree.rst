Clock tree of run B
===================

Run A's clk tree spread its registers over 0.536 ns at the slow corner (revision B 0.384 ns), against the 0.15 ns
that the tree is built to (``clock_max_skew``). We measured the arrival of every clk register of the base at the
slow corner on run A's routed database and its extraction, and grouped them by the branch that drives them, the
fence they sit in and their place on the die. The spread had four parts:

* The scan lockup latch sat alone on a one-strength leaf and came at 3.037 ns, 0.24 ns after every other
  register. Without it the flops spread over 0.293 ns.
* The capture banks of the SRAMs, in their channel fences, came earliest (2.501 ns for ``u_soft_mem_6``'s bank).
  Their leaves were built outside the fences, where they may not stand, and moved in only after repair, and
  several shared the early branches that give the SRAM clock pins their 0.5 ns lead.
* The five gated branches, balanced within 0.03 ns at the tree stage, drifted 0.13 ns apart on their routes (mean
  2.627 ns for the estimator's branch, 2.757 ns for lane 0's user 1).
* Registers 200 um and more from their leaf in the north centre came up to 0.1 ns late.

Insertion did not depend on the distance from the south-edge root in any clear way: the mean of each quarter of
the die lay between 2.65 and 2.74 ns. The tree was already 0.36 ns wide on the placed wires, so routing was not
the main cause.

Changes
-------

Each attempt was built from the same frozen scan netlist in a build folder of its own and judged at the tree stage
on placed wires, then on the routed and extracted database:

1. Tree cells of strength four and up, with a 16-strength root, and the tree evened out on the placed wires,
   judged by slack. The lockup latch came into line, but the flops spread 0.507 ns on the placed wires, because
   slack, not spread, decided each round.
2. Leaves of the capture banks joined to their fences and legalised before the tree is evened out, judged by
   skew, and the tree evened out again on its routes in the ECO stage. The base spread fell to 0.385 ns routed,
   but the registers' mean arrival rose to 3.108 ns while the leaves that drive one SRAM alone stayed early, so
   six SRAMs led by up to 0.786 ns, outside the 0.3 to 0.7 ns that the capture banks' hold allows.
3. As 2, with each SRAM clock pin that leads by more than 0.1 ns over its aim trimmed by a buffer of its own
   (two passes, 12 buffers on the base, one on revision B). This is run B (commit d9b327c).

Results
-------

The flow's clock report on the ECO'd databases and their extraction (``make clock-report``), in ns:

======================================  ===============  ===============  ===============  ===============
figure                                  base, run A      base, run B      rev. B, run A    rev. B, run B
======================================  ===============  ===============  ===============  ===============
clk slow: min / mean / max              2.501 / 2.693 /  2.568 / 2.803 /  2.082 / 2.289 /  2.246 / 2.429 /
                                        3.037            2.988            2.466            2.609
clk slow: spread                        0.536            0.420            0.384            0.363
clk slow: SRAM lead                     0.414 to 0.629   0.368 to 0.631   0.376 to 0.651   0.327 to 0.619
clk fast: mean / spread                 1.198 / 0.173    1.227 / 0.144    1.024 / 0.155    1.067 / 0.147
clk fast: SRAM lead                     0.166 to 0.269   0.163 to 0.242   0.160 to 0.269   0.140 to 0.254
hclk slow: mean / spread                1.432 / 0.038    1.313 / 0.042    1.361 / 0.021    1.306 / 0.026
hclk fast: mean / spread                0.628 / 0.015    0.609 / 0.016    0.610 / 0.008    0.606 / 0.016
tree cells                              2,725            2,629            2,647            2,401
hold cells after the ECO                4,260            3,213            2,951            2,271
setup / hold after the ECO (flow)       +0.118 / +0.079  +0.448 / +0.111 +0.207 / +0.055  +0.235 / +0.053
======================================  ===============  ===============  ===============  ===============

Tree and hold cells are from ``make cell-classes`` (record cells_added). The tree is smaller in area as well
(57,008 um2 against 81,383 um2 on the base), because fewer of its cells are of strength 16.

What is left
------------

The spread is still 0.420 ns on the base and 0.363 ns on revision B, against 0.15 ns. On run B the earliest
registers are again capture banks, now those of the sample column (2.568 ns, on leaves of their own), and the
latest are registers of the slot manager and the report unit in the north centre on four-strength leaves
(2.988 ns). Between the first and the 99th percentile the base spreads 0.28 ns. The tree builder's own measure of
skew, which counts only pairs of registers joined by a path, gives 0.125 ns for the base before routing. The
global spread stays open in ``signoff/pending`` with these figures, after the three attempts above. Leaves of
eight and up, and a tree for the capture banks built apart from the SRAM branches, were not tried.
