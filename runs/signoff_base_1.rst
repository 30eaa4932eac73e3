First whole sign-off run of the base
====================================

The base was taken through a whole run of the sign-off command on the routed design of routing run 11, copied to a
snapshot folder so that the running flow could not change it under the check. The configuration was a copy of
``signoff/kangri_mud.toml`` whose [files] named that snapshot, with the extra DRC rules off. It took 39 minutes at
six cores, beside two layout runs. Its verdict lines are in runs/excerpts/signoff_base_1.txt.

24 checks passed, among them bench, coverage, mutants, gate-level simulation (22 of 22), equivalence with the
synthesized netlist, slack in both modes at all three corners (setup +0.282 ns, hold +0.085 ns), constraints and
exceptions, antennas, the grid, the static drop, routing and LVS. The figures: 125,680 synthesized cells, cell area
2.085 mm2, die 7.03 mm2 at 1.2001:1, 114.6 mW on the workload run.

.. list-table::
   :header-rows: 1

   * - check
     - what failed
     - cause and fix
   * - crossings
     - chain 4 ended on u_host_reset_sync.stage1 (scan_out[4])
     - stitching did not count a reset synchroniser's first stage; fixed in flow/scan.tcl
   * - electrical
     - 15 SRAM address pins over their slew limit at the slow corner (worst 1.445 ns against 0.595); 117 ports with no buffer
     - the address nets cross the channels unbuffered; no port buffers in the flow; open
   * - clocks
     - 4 of 13,611 clock pins at 220 ps against 150 (typical)
     - a weak leaf of the tree; open
   * - drc
     - 552 NW.b1 markers near (1922, 1360) um
     - not yet traced; open
   * - rtl
     - hresetn declared as released synchronously with "sync": true
     - the description was wrong: hresetn resets asynchronously; design.json corrected
   * - record
     - no runs/signoff.csv
     - a run with --record is due

The rtl check rests 1,834 of its 45,617 compare points on 20,000 random cycles (the estimator's products), as its
note says. Revision B has not had a whole run. The open items stand in signoff/pending.
