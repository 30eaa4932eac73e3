Runs
====

Every run that decided something, newest last. Setup and hold slack are at the slow corner with 5 % derates
and the specification's uncertainties. Until the clock tree exists, clocks are ideal, so hold figures before it
say little. Overflow is the global router's count of tracks short (gcell edges over capacity in parentheses).
Area is the standard-cell area without macros. Each row names the record that explains it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells, area
     - record
   * - first placement, two lanes
     - 8868466
     - base
     - placement
     - -0.012
     - 
     - +0.052
     - about 3 % of the die (estimate)
     - 
     - 203,786, 2.96 mm2
     - congestion
   * - first placement, two lanes
     - 8868466
     - revision B
     - placement
     - +0.093
     - 0
     - +0.052
     - about 4 % (estimate)
     - 
     - 203,786, 2.96 mm2
     - congestion
   * - exp0, tie groups, global route
     - working tree
     - base
     - global route
     - -0.498
     - 
     - 
     - 43,998 (11,179)
     - 
     - 181,504
     - congestion
   * - exp6, corridor and bounds
     - working tree
     - base
     - global route
     - +0.476
     - 0
     - 
     - 965 (505)
     - 
     - 181,504
     - congestion
   * - exp9, east strip 250 um
     - working tree
     - base
     - global route
     - +0.282
     - 0
     - -0.203
     - 1,574 (1,134)
     - 
     - 188,946
     - congestion
   * - trial synthesis
     - 06339ae
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 180,153 at two lanes, 122,104 at one
     - trial_synthesis
   * - one lane, placement
     - 48ba970
     - base
     - placement
     - -0.257
     - -1.2
     - +0.067
     - 
     - 
     - 125,599, 1.906 mm2 frozen
     - placement_one_lane
   * - one lane, global route
     - 48ba970
     - base
     - global route
     - +0.029
     - 0
     - -0.255
     - 399 (235)
     - 
     - 125,599
     - placement_one_lane
   * - one lane, placement
     - 48ba970
     - revision B
     - placement
     - +0.195
     - 0
     - +0.077
     - 
     - 
     - 125,599, 1.906 mm2 frozen
     - placement_one_lane
   * - one lane, global route
     - 48ba970
     - revision B
     - global route
     - +0.159
     - 0
     - -0.307
     - 621 (409)
     - 
     - 125,599
     - placement_one_lane
   * - routing run 14, clock tree and routing
     - 3d55af3
     - base
     - routed, extracted
     - +0.418
     - 0
     - -0.030
     - 350 (228) at global route
     - 0
     - 142,103, 2.111 mm2
     - routing
   * - routing run 14, clock tree and routing
     - 3d55af3
     - revision B
     - routed, extracted
     - -0.256
     - -0.9
     - -0.036
     - 383 (259) at global route
     - 0
     - 142,223, 2.084 mm2
     - routing
   * - first whole sign-off
     - c8951ae
     - base
     - sign-off (run 11 layout)
     - +0.282
     - 0
     - +0.085
     - 
     - router 0; KLayout 552 NW.b1
     - 125,680 synthesized, 2.085 mm2
     - signoff_base_1
   * - ECO run 6
     - 1cd97b8
     - base
     - ECO, extracted
     - +0.252
     - 0
     - +0.106
     - 144 (99) at global route
     - 0
     - 143,878
     - eco
   * - ECO run 6
     - 1cd97b8
     - revision B
     - ECO, extracted
     - +0.084
     - 0
     - +0.099
     - 218 (157) at global route
     - 0
     - 146,206
     - eco
   * - second whole sign-off
     - 1cd97b8
     - base
     - sign-off (ECO run 6)
     - +0.306
     - 0
     - +0.119
     - 
     - router 0; KLayout 551 NW.b1
     - 125,680 synthesized, 2.105 mm2
     - signoff_base_2
   * - run A, pair gap and no channel stripes
     - 7aed21a
     - base
     - ECO, extracted
     - +0.118
     - 0
     - +0.079
     - 87 (74) at global route
     - router 0; KLayout 0 (extra rules on)
     - 146,806
     - wells_and_grid
   * - run A, pair gap and no channel stripes
     - 7aed21a
     - revision B
     - ECO, extracted
     - +0.207
     - 0
     - +0.055
     - 291 (244) at global route
     - router 0
     - 145,819
     - wells_and_grid
   * - recorded whole sign-off
     - 0b7cecc
     - base
     - sign-off (run A layout)
     - +0.217
     - 0
     - +0.101
     - 
     - router 0; KLayout 0
     - 125,684 synthesized, 2.145 mm2
     - signoff_both
   * - recorded whole sign-off
     - 0b7cecc
     - revision B
     - sign-off (run A layout)
     - +0.307
     - 0
     - +0.107
     - 
     - router 0; KLayout 0
     - 125,684 synthesized, 2.115 mm2
     - signoff_both
   * - clock tree attempt 1, strong cells, evened by slack
     - working tree
     - base
     - clock tree
     - +0.393
     - 0
     - +0.055
     - 
     - 
     - 143,030
     - clock_tree
   * - placer's trial repair left out
     - working tree
     - base
     - clock tree
     - -1.069
     - -23.3
     - +0.049
     - 
     - 
     - 140,391
     - cells_added
   * - clock tree attempt 2, fences first, evened by skew
     - working tree
     - base
     - ECO
     - +0.174
     - 0
     - +0.107
     - 145 (103) at global route
     - router 0
     - 144,368
     - clock_tree
   * - clock tree attempt 2, fences first, evened by skew
     - working tree
     - revision B
     - ECO
     - +0.062
     - 0
     - +0.059
     - 236 (191) at global route
     - router 0
     - 144,556
     - clock_tree
   * - run B, SRAM clock pins trimmed
     - d9b327c
     - base
     - ECO
     - +0.448
     - 0
     - +0.111
     - 126 (96) at global route, 141 (107) after routing
     - router 0
     - 146,593, 2.120 mm2
     - clock_tree
   * - run B, SRAM clock pins trimmed
     - d9b327c
     - revision B
     - ECO
     - +0.235
     - 0
     - +0.053
     - 228 (194) at global route, 238 (190) after routing
     - router 0
     - 144,789, 2.095 mm2
     - clock_tree
   * - recorded whole sign-off, run B
     - de5b1c5
     - base
     - sign-off
     - +0.023
     - 0
     - +0.121
     - 
     - router 0; KLayout 0
     - 146,593, 2.120 mm2
     - signoff_runb
   * - recorded whole sign-off, run B
     - de5b1c5
     - revision B
     - sign-off, slack failed
     - -0.173
     - -0.17
     - +0.062
     - 
     - router 0; KLayout 0
     - 144,789, 2.095 mm2
     - signoff_runb
   * - release run of 1.0
     - 21fbed9
     - revision B
     - sign-off, slack failed
     - -0.173
     - -0.17
     - +0.062
     - 
     - router 0; KLayout 0
     - 144,789, 2.095 mm2
     - release_1_0
   * - run C, ECO on sign-off's corner capacitance
     - 5ed75ee
     - base
     - ECO; sign-off timing only
     - +0.168
     - 0
     - +0.110
     - 
     - router 0
     - 146,648
     - eco_corners
   * - run C, ECO on sign-off's corner capacitance
     - 5ed75ee
     - revision B
     - ECO; sign-off timing only
     - +0.329
     - 0
     - +0.079
     - 
     - router 0
     - 144,836
     - eco_corners
   * - recorded whole sign-off, run C
     - 5a256b4
     - base
     - sign-off
     - +0.168
     - 0
     - +0.110
     - 149 (111) after the ECO
     - router 0; KLayout 0
     - 146,648, 2.120 mm2
     - signoff_runc
   * - recorded whole sign-off, run C
     - 5a256b4
     - revision B
     - sign-off
     - +0.329
     - 0
     - +0.079
     - 243 (195) after the ECO
     - router 0; KLayout 0
     - 144,836, 2.095 mm2
     - signoff_runc
   * - release run of 1.1
     - 7c5dfda
     - base
     - sign-off, release
     - +0.168
     - 0
     - +0.110
     - 
     - router 0; KLayout 0
     - 146,648, 2.120 mm2
     - release_1_1
   * - release run of 1.1
     - 7c5dfda
     - revision B
     - sign-off, release
     - +0.329
     - 0
     - +0.079
     - 
     - router 0; KLayout 0
     - 144,836, 2.095 mm2
     - release_1_1
   * - functional ECO, leaf bound
     - d6f0a7e
     - base, ECO'd
     - routed, partial sign-off
     - -0.077 flow, -0.034 sign-off
     - -0.3
     - +0.100
     - 305 (1,165 at GR)
     - router 0
     - +23,585, -15,294 cells
     - function_eco
   * - functional ECO, proved cones, frozen nets kept
     - 16f6b94
     - base, ECO'd
     - sign-off, killed at its end
     - +0.152 flow, +0.182 sign-off
     - 0
     - +0.085
     - 294 (1,322 at GR)
     - router 0; sign-off DRC not ended
     - +15,626, -7,871 cells
     - function_eco
   * - functional ECO, proved cones
     - e5114b8
     - revision B, ECO'd
     - sign-off, recorded: SIGNOFF PASS
     - -0.117 flow, +0.047 sign-off
     - -1.7
     - +0.097
     - 580 (1,934 at GR)
     - router 0; KLayout 0
     - +16,147, -7,835 cells
     - function_eco
   * - release 1.2's whole run
     - aa49a10
     - base, ECO'd
     - sign-off, recorded: SIGNOFF PASS
     - +0.152 flow, +0.182 sign-off
     - 0
     - +0.101
     - 294 (1,322 at GR)
     - router 0; KLayout 0
     - 154,403, 2.212 mm2
     - release_1_2
   * - run D, first layout of the centroid fit in the RTL
     - ae6278e
     - base
     - flow to views
     - +0.211
     - 0
     - +0.068
     - 236 after routing (220 at GR)
     - router 0
     - 149,976, 2.164 mm2
     - run_d
   * - run D, first layout of the centroid fit in the RTL
     - ae6278e
     - revision B
     - flow to views
     - +0.111
     - 0
     - +0.083
     - 266 after routing (234 at GR)
     - router 0
     - 149,640, 2.171 mm2 after routing
     - run_d
   * - run D's second layout, before R57 and the capacitance buffer
     - 82fa077
     - base
     - flow to views
     - +0.222
     - 0
     - +0.095
     - 175 (161 at GR, 154 after routing)
     - router 0
     - 151,021, 2.181 mm2
     - run_d
   * - run D's second layout, before R57 and the capacitance buffer
     - 82fa077
     - revision B
     - flow to views
     - +0.318
     - 0
     - +0.059
     - 229 (205 at GR, 196 after routing)
     - router 0; one capacitance miss (0.31 pF on 0.30)
     - 149,951, 2.170 mm2
     - run_d
   * - run D
     - 521f9b5
     - base
     - flow to views
     - +0.054
     - 0
     - +0.054
     - 231 (224 at GR, 243 after routing)
     - router 0
     - 150,170, 2.168 mm2
     - run_d
   * - run D
     - 521f9b5
     - revision B
     - flow to views
     - +0.061
     - 0
     - +0.097
     - 321 after routing (249 at GR)
     - router 0
     - 149,804, 2.161 mm2
     - run_d
   * - run D, whole recorded run
     - 08bfc45
     - base
     - sign-off, recorded: SIGNOFF PASS
     - +0.054 flow, +0.368 sign-off
     - 0
     - +0.102
     - 231
     - router 0; KLayout 0
     - 150,170, 2.168 mm2
     - run_d
   * - run D, whole recorded run
     - 08bfc45
     - revision B
     - sign-off, recorded: SIGNOFF PASS
     - +0.061 flow, +0.287 sign-off
     - 0
     - +0.105
     - 321 after routing
     - router 0; KLayout 0
     - 149,804, 2.161 mm2
     - run_d

The model runs that changed the estimator (estimator_fit), and the sign-off command's function checks
(function_checks: bench 15 of 15, mutants 29 of 30 and 15 of 20 in control, since then 30 of 30 and 16 of 20 with
the bench of 6146e74 and 30 of 30 and 17 of 20 with that of 0b7cecc), and the project's own layout, flow and clock
checks on both levels (own_checks), have records of their own. So do the estimator ECO's offset study
(estimator_eco_range) and its layout stage (function_eco: the ECO'd base of commit 16f6b94 and revision B of
e5114b8, both proved equal to the patched RTL, with their whole sign-off runs).

Pictures
--------

``make pictures`` draws them from the DEFs. ``levels.png`` holds both routed levels whole at one scale (base on the
left, revision B on the right), and ``kangri_mud_die.png`` and ``kangri_mud_revb_die.png`` are its halves. The
pictures ``*_placed.png`` and ``*_routed.png`` are windows of 220 x 160 um at the east mouth of the middle sample
channel of each level, placed and routed, and show no whole level.
