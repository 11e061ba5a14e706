====
Runs
====

Each row is one run of the flow or of the sign-off checks. Records of the runs that decided something
are beside this file. layout.png is the routed picture of release 1.1, ECO 1's database in run
proof-1 (eco1-stage-3), written by flow/eco1_final.tcl and scaled to 640 pixels with ImageMagick
(``convert eco1.png -resize 640x -colors 32 PNG8:layout.png``).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS, slow
     - TNS, slow
     - Worst hold, fast
     - Overflow
     - DRC
     - Area (cells and macros)
     - Record
   * - synth-1
     - working tree of 18:37
     - synthesis
     -
     -
     -
     -
     -
     - 151,588 cells, 16,634 of them ABC buffers
     - synthesis_first.rst
   * - place-1
     - as synth-1
     - placement
     - -0.117 ns
     - not reported
     - -0.039 ns (not repaired)
     - not routed
     - not routed
     - 4.96 mm2
     - placement_first.rst
   * - place-2
     - working tree of 19:09
     - placement
     - +0.024 ns
     - 0
     - -0.104 ns (not repaired)
     - not routed
     - not routed
     - 4.32 mm2 before scan
     - placement_first.rst
   * - bench-1
     - working tree of 18:05, before the valid-line clear
     - testbench
     - 
     -
     -
     -
     -
     - 1 of 12 runs passed
     - bench_integration.rst
   * - bench-2
     - commit 8f483f9
     - testbench
     -
     -
     -
     -
     -
     - 12 of 12 runs passed, frame_cycles 47,980
     - bench_integration.rst
   * - mutants-1
     - working tree of 18:28
     - mutation check
     -
     -
     -
     -
     -
     - 24 of 30 and 14 of 20 caught (bars 85% and 70%)
     - mutants.rst
   * - ci-1
     - commit 0aa6d90
     - lock, design, bench, mutants
     -
     -
     -
     -
     -
     - bench 16 of 16, frame_cycles 48,650; mutants 26 of 30 and 14 of 20
     - mutants.rst
   * - place-3
     - commit 0aa6d90
     - placement
     - +0.009 ns
     - 0
     - -0.080 ns (not repaired)
     - not routed
     - not routed
     - 4.73 mm2 after scan and repair (58% of the core)
     - placement_first.rst
   * - size-1
     - commit 0aa6d90
     - size and coverage checks
     -
     -
     -
     -
     -
     - 117,430 logic cells (at most 93,000); branch coverage 88.9% (bar 90%, from RTL freeze)
     - synthesis_first.rst
   * - cts-1
     - commit 0aa6d90
     - clock tree and repair
     - +0.003 ns
     - 0
     - -3.728 ns
     - not routed
     - not routed
     - divided clocks 8.0 ns late at their registers (limit 3.6)
     - cts_first.rst
   * - ci-2
     - commit 1320edd, clean clone
     - lock, design, bench, mutants, model check, placement, early sign-off, floorplan check
     - +0.009 ns
     - 0
     - -0.080 ns (not repaired)
     - not routed
     - not routed
     - bench 16 of 16; mutants 26 of 30 and 15 of 20; placement identical to place-3
     - mutants.rst
   * - place-4
     - working tree of 21:39 (scan stitching, commit 661d22d without the clk_sys scan ports)
     - placement with scan chains
     - -3.804 ns (chain 7's ports timed against clk_core)
     - not read
     - -0.061 ns (not repaired)
     - not routed
     - not routed
     - eight chains, 18,247 flops
     - clock_tree_designed.rst
   * - place-5
     - commit 661d22d
     - placement with scan chains
     - -0.067 ns
     - not read
     - -0.061 ns (not repaired)
     - not routed
     - not routed
     - eight chains; shift simulation passes
     - clock_tree_designed.rst
   * - cts-2
     - working tree of 21:55, on place-4
     - clock tree, early tap
     - -0.67 ns at the start of repair (div_sync to the divider)
     -
     -
     - not routed
     - not routed
     - stopped at the shift constraints
     - clock_tree_designed.rst
   * - cts-3
     - working tree of 22:17
     - clock tree
     -
     -
     -
     - not routed
     - not routed
     - stopped three times (clone, dont_touch, shift constraints)
     - clock_tree_designed.rst
   * - cts-4
     - working tree of 22:57
     - clock tree and repair
     - -0.056 ns
     - -0.176 ns
     - +0.030 ns
     - not routed
     - not routed
     - four divided registers 2 ns early
     - clock_tree_designed.rst
   * - cts-5
     - commit 661d22d
     - clock tree and repair
     - -0.056 ns
     - -0.176 ns
     - +0.030 ns
     - not routed
     - not routed
     - crossing skew 0.30 ns; insertion 5.04, 4.69, 5.49 ns
     - clock_tree_designed.rst
   * - grt-4
     - working tree of 23:16, on cts-4
     - global route and antenna repair
     - -0.411 ns
     - not read
     - -0.189 ns
     - 0
     - not routed
     - 3,320 diodes at macro pins, 0 antenna violations after 4 rounds
     - routing_first.rst
   * - grt-5
     - commit 661d22d
     - global route and antenna repair
     - -0.085 ns (clk_half -0.262, clk_qtr -0.231)
     - not read
     - -0.136 ns
     - 0
     - not routed
     - 3,320 diodes at macro pins, 587 more from repair, 0 antenna violations
     - routing_first.rst
   * - route-5
     - commit 661d22d
     - detailed route with fill
     -
     -
     -
     - 0
     - 0 after 7 passes (35,493 after the first)
     - 10.75 m of wire, 1.06 million vias, 55 antenna nets, 37 min on 8 threads
     - routing_first.rst
   * - final-5
     - commit b3a9319
     - final views, extraction, GDS
     - -0.191 ns
     - -0.261 ns
     - -0.111 ns
     - 0
     - 0
     - 5.00 mm2 of cells and macros, 62% of the core; 353 pins over the slew limit
     - routing_first.rst
   * - eco-5
     - commit b3a9319, eco.tcl before its congestion fix
     - ECO on the routed database
     -
     -
     -
     - congestion (GRT-0116)
     -
     - 78 hold buffers, then stopped in incremental global routing
     - routing_first.rst
   * - eco-6
     - commit b3a9319
     - ECO on the routed database
     -
     -
     -
     -
     - stopped (DRT-1010)
     - 208 buffers for slew, 371 hold buffers, then stopped at non-orthogonal wires
     - routing_first.rst
   * - gatesim-1
     - commit 661d22d
     - gate-level simulation of the synthesized netlist
     -
     -
     -
     -
     -
     - 1 of 13 runs pass (idle); the RTL with the divider written non-blocking fails the same way
     - gatesim_first.rst
   * - ci-3
     - commit 79559ba, clean clone
     - lock, design, bench, coverage, mutants, model check, placement, early sign-off, floorplan and chain check
     - -0.067 ns
     -
     - -0.061 ns (not repaired)
     - not routed
     - not routed
     - 29 min 51 s; coverage 95.4% and 90.3%; mutants 26 of 30 and 15 of 20; placement identical to place-5
     - clock_tree_designed.rst
   * - own-1
     - commit 5d779c6, on final-5
     - the project's own checks
     -
     -
     -
     -
     -
     - scan shift passes (8 chains); reset check passes; clock report fails (insertion, skew); idle power 5.06% of the workload
     - signoff_first.rst
   * - eco-7
     - commit 8df0371, trial on the database of eco-6 before its detailed route
     - incremental detailed route
     -
     -
     -
     -
     - 1,430,888 after the first pass, stopped
     - 2,608 macro and port nets routed again; no DRT-1010
     - routing_first.rst
   * - signoff-1
     - commit b3a9319 database and GDS, configuration of commit 79559ba
     - whole sign-off run
     - -0.724 ns
     -
     - -0.418 ns (slow corner, SRAM pins)
     - 0
     - drc not finished
     - 25 checks finished: 16 pass, size open, 6 fail (gatesim, antenna, crossings, slack, electrical, clocks), 2 could not run (power, ir); routing, drc, lvs, goals, faults, record and levels had not finished
     - signoff_first.rst
   * - cross-3
     - commit 5d779c6, database of final-5
     - crossings
     -
     -
     -
     -
     -
     - 9 of 9 with the register port's synchronisers and held data listed
     - signoff_first.rst
   * - ci-4
     - commit 9d6a6b1, clean clone
     - lock, design, bench, coverage, mutants, model check, placement, early sign-off, floorplan and chain check
     - -0.067 ns
     -
     - -0.061 ns (not repaired)
     - not routed
     - not routed
     - 24 min 56 s, rc 0
     - signoff_first.rst
   * - eco-8
     - commit 8df0371 repair, then every signal wire removed (the stage as in the next commit), trial
     - ECO with a full detailed route
     - -0.026 ns
     - -0.049 ns
     - -0.007 ns
     -
     - 0 after 7 passes
     - 62 antenna nets; worst slew unchanged (5.14 ns)
     - routing_first.rst
   * - signoff-2
     - database and GDS of final-5, configuration of the next commit (the kit's extra DRC rules left out)
     - whole sign-off run, 63 min with 6 cores
     - -0.724 ns
     -
     - -0.425 ns (slow corner, shift)
     - 0
     - 0 (main rules)
     - SIGNOFF OPEN: 21 pass, 8 open (size, gatesim, power, ir, antenna, slack, electrical, clocks), 5 not applicable; figures in signoff.csv
     - signoff_whole.rst
   * - mutants-2
     - working tree of 05:00 (crossings changed in the cycle after a divided edge, div_sync registered, clock_reset in the draw)
     - design, structure, bench, coverage, mutants
     -
     -
     -
     -
     -
     - bench 12 of 12, coverage passes; mutants 24 of 30 (all, bar 85%) and control passes
     - mutants.rst
   * - gatesim-2
     - as mutants-2; final netlist of final-5
     - gate-level simulation
     -
     -
     -
     -
     -
     - 13 of 24: all 12 runs pass on the synthesized netlist, 11 fail on the old final netlist
     - gatesim_first.rst
   * - ci-5
     - commit 789b85a, clean clone
     - lock, design, bench, coverage, mutants, model check, placement, early sign-off, floorplan and chain check
     -
     -
     -
     - not routed
     - not routed
     - 28 min 27 s, rc 0; mutants 25 of 30 (all, open) and control passes
     - mutants.rst
   * - place-6
     - commit 73a9738 (the crossing change), flow of commit 9da7ed6
     - placement
     - -0.060 ns
     -
     - -0.067 ns (not repaired)
     - not routed
     - not routed
     -
     -
   * - cts-6
     - as place-6
     - clock trees, clock nets split to fanout 8
     - -0.098 ns
     -
     - +0.030 ns
     - not routed
     - not routed
     - no clock net over 8 loads
     - 
   * - grt-6
     - as place-6
     - global route with slew, setup and hold repair
     - -0.006 ns
     -
     - +0.034 ns
     - 0
     - not routed
     - 805 buffers for 525 slew and 259 capacitance misses, 475 hold buffers
     -
   * - eco-9
     - route-5 database (RTL before the crossing change), ECO of commit 9da7ed6 with three antenna rounds, trial
     - ECO to a full detailed route
     -
     -
     -
     - 0
     - 0
     - antenna nets 51, then 2, then 0 after the first and second rounds; 49 min for the route and 13 to 25 min a round on 4 threads
     - routing_first.rst
   * - route-6
     - as place-6; the final stage run by hand on the routed database, trial
     - detailed route, 30 min on 8 threads
     - -0.733 ns (scaled extraction)
     - -8.347 ns
     - -0.241 ns (SRAM address pin)
     - 0
     - 0
     - 32 antenna nets; 58 pins over slew, 9 over capacitance, 21 over fanout (409, 60 and 9 in signoff-2)
     - routing_first.rst
   * - eco-10
     - as place-6, ECO of commit 9da7ed6
     - ECO: shift hold, then func repair, full route and one antenna round, 61 min on 8 threads
     - +0.002 ns (estimate before the route)
     -
     - +0.051 ns (estimate before the route)
     - 0
     - 0
     - 75 shift hold buffers; 194 buffers for 174 slew, 59 capacitance and 20 fanout misses; 44 hold buffers; antenna nets 31, then 2
     - routing_first.rst
   * - final-6
     - as eco-10
     - final views, scaled extraction, GDS
     - -0.374 ns
     - -7.926 ns
     - -0.234 ns (SRAM pin)
     - 0
     - 0
     - 42 pins over slew, 19 over capacitance, 15 over fanout; 2 antenna nets
     - routing_first.rst
   * - own-2
     - final-6; the RTL of commit 6465a53 for the reset check
     - the project's own checks
     - 
     -
     -
     -
     -
     - scan shift passes (8 chains, 138 s); reset check passes; floorplan and chains pass; idle power 5.04% (bound 9.96%) passes; clock report fails: insertion 5.36, 4.50, 4.43 ns, skew 1.66 ns in clk_core and 0.59 ns in clk_qtr, crossing skew 1.25 ns, all at or beside the u_cir macro's clock pin
     - clock_tree_designed.rst
   * - signoff-3
     - database and GDS of final-6, configuration of commit 9da7ed6, RTL of commit 6465a53
     - whole sign-off run, 68 min with 10 cores
     - -0.374 ns
     - -7.926 ns
     - -0.660 ns (slow corner, u_cir inputs)
     - 0
     - 0 (main rules)
     - SIGNOFF FAIL only on the stale pending rows of gatesim, power and ir, which now pass their items (rows removed); 20 pass, 6 open (mutants, size, antenna, slack, clocks, electrical); power 113.0 mW, IR drop 0.06%; figures in signoff.csv
     - signoff_whole.rst
   * - ci-6
     - commit 653dcb2, clean clone
     - lock, design, bench, coverage, mutants, model check, placement, early sign-off, floorplan and chain check
     -
     -
     -
     - not routed
     - not routed
     - 24 min 42 s, rc 0; mutants 25 of 30 (all, open) and control passes
     - mutants.rst
   * - reset-2
     - working tree of 06:00 (RTL of commit 73a9738)
     - the own reset check
     -
     -
     -
     -
     -
     - fails: Yosys's elaboration stops on frame_writer's copies used before their declaration; passes after commit 6465a53
     - gatesim_first.rst
   * - bench-3
     - working tree of 09:02 (the bench's reset pulse as one task)
     - design, bench
     -
     -
     -
     -
     -
     - 12 of 12 runs pass, frame 48,650 core cycles
     -
   * - mutants-3
     - commit ad00b69
     - mutation check
     -
     -
     -
     -
     -
     - 25 of 30 (all, bar 85%) and 14 of 20; the same five survivors, each breaking a rule of the specification that the bench may not check inside the design
     - mutants.rst
   * - place-7
     - commit 02f2560 (RTL of 73a9738), outline frozen at final-6's
     - placement
     - -0.060 ns
     - not reported
     - -0.067 ns (not repaired)
     - not routed
     - not routed
     - 4.73 mm2, 58% of the core
     - clock_tree_designed.rst
   * - cts-7 to cts-11
     - place-7, trial clock stages in scratch folders
     - clock tree, before setup repair
     -
     -
     -
     - not routed
     - not routed
     - clk_core mean 3.69, 3.63 / 2.92, 2.77, 2.27, 2.27 ns after the leaf trees
     - clock_tree_designed.rst
   * - cts-12
     - commit 1a5627b
     - clock tree, both modes' repairs
     - -0.109 ns (2 endpoints)
     - -0.2 ns (end)
     - +0.031 ns
     - not routed
     - not routed
     - 442 hold buffers in shift, 280 in func; clock report (estimated): insertion 2.83, 2.53, 2.68 ns, skew 0.52 ns in clk_core, crossing skew 0.29 ns
     - clock_tree_designed.rst
   * - views-1
     - commit 02f2560, placed database
     - views and their read-back
     -
     -
     -
     -
     -
     - every view read back; port slacks of the harness within 0.5 ns of the block's (1.3 ns on the reset bound)
     - views_readback.rst
   * - ci-7
     - commit 9028d2f, clean clone
     - lock, design, bench, coverage, mutants and the model check beside placement, early sign-off, floorplan and chain check
     -
     -
     -
     - not routed
     - not routed
     - 39 min 19 s, rc 0, on a machine running the flow and another job beside it; mutants 1,312 s, placement 961 s; 25 of 30 (all, open), control passes
     -
   * - grt-7
     - commit 1a5627b
     - global route with repair
     - +0.048 ns
     - 0
     - +0.050 ns
     - 0
     - not routed
     - 3,320 antenna diodes at the macros
     - clock_tree_designed.rst
   * - route-7
     - commit 1a5627b
     - detailed route, 62 min; extracted by the final stage's script in a scratch folder, no ECO
     - -1.305 ns
     - not reported
     - -0.080 ns
     - 0
     - 0
     - 61 antenna pin violations by check_antennas
     - clock_tree_designed.rst
   * - own-3
     - route-7, extracted
     - the own clock report, scan shift and idle power
     -
     -
     -
     -
     -
     - clock report fails (clk_core insertion 3.18 ns, skew 0.80 ns); scan shift passes (208 s); idle power 3.97% passes
     - clock_tree_designed.rst
   * - signoff-4
     - route-7, extracted, configuration of commit 9028d2f
     - sign-off, only slack, clocks, electrical and antenna
     - -1.305 ns
     - -5.665 ns
     - -0.070 ns (func), -0.158 ns (shift)
     - 0
     -
     - 71 slew and 10 capacitance pins, 56 antenna nets; a partial run, no sign-off
     - clock_tree_designed.rst
   * - ir-1
     - route-7, copied to a scratch folder, configuration of commit 6bd33db
     - sign-off, only the IR check, with sources at the chip's strap crossings
     -
     -
     -
     - 0
     -
     - drop 0.050% on VDD, 0.036% on VSS (at most 3%)
     - ir_straps.rst
   * - eco-11
     - route-7, trial ECO in a scratch folder, func only, 4 threads
     - incremental ECO: 555 cells, 1,170 nets routed again
     - -0.175 ns before the router (new nets estimated)
     -
     - +0.050 ns before the router
     -
     - 0 after 5 router iterations, 31 min
     - 113 antenna nets (no antenna round); extracted afterwards: setup -0.162 ns, hold -0.069 ns, 26 slew and 7 capacitance pins
     - eco_incremental.rst
   * - eco-12
     - route-7, commit bd7e6ac (the stage's first whole run)
     - ECO: shift session 377 cells, functional session 278 cells, 1,423 nets routed again, antenna round (158 diodes, 14 jumpers), final, GDS
     - -0.151 ns (final stage)
     -
     - -0.010 ns (final stage)
     -
     - 0 after 4 router iterations, 0 after the antenna round
     - 5 antenna nets; 340 nets left without wires (found by signoff-5), the layout is open
     - eco_incremental.rst
   * - signoff-5
     - eco-12, configuration of commit bd7e6ac
     - whole sign-off run, 6 jobs, 96 min
     - -0.151 ns (3 endpoints)
     - -0.305 ns
     - -0.025 ns (func and shift)
     - 0
     - 0
     - SIGNOFF FAIL: routing, LVS and parasitics fail on the 340 open nets, record on figures that moved from signoff-3; open: mutants, antenna (5 nets), slack, clocks, electrical (37 slew, 7 capacitance pins); IR 0.050% on VDD; power 99.7 mW; gate-level simulation 24 of 24
     - eco_incremental.rst
   * - cts-13
     - commit bd7e6ac with the tree stage of the third attempt, first form, place-7's database
     - clock tree, stopped during subtree balancing
     - not reached
     -
     -
     - not routed
     - not routed
     - the balancing target rose with each overshoot: clk_core mean 2.33 to 2.93 ns, latest 3.43 ns, 190 to 250 delay cells a step
     - clock_tree_designed.rst
   * - cts-14
     - as cts-13, target held at its start
     - clock tree, both modes' repairs
     - +0.002 ns
     -
     - +0.031 ns
     - not routed
     - not routed
     - clock report (estimated): clk_core insertion 3.00 ns, skew 0.40 ns; 708 delay cells inside the trees; 448 hold buffers in shift, 228 in func
     - clock_tree_designed.rst
   * - cts-15
     - commit bd1f99c (tree stage), place-7's database
     - clock tree, both modes' repairs
     - +0.002 ns
     -
     - +0.030 ns
     - not routed
     - not routed
     - clock report (estimated): clk_core insertion 2.93 ns, skew 0.22 ns; clk_half 2.72, clk_qtr 2.95 ns; crossing skew 0.23 ns; 337 hold buffers in shift, 229 in func
     - clock_tree_designed.rst
   * - own-4
     - eco-12, commit bd7e6ac
     - the own checks after signoff-5 (``make signoff``)
     -
     -
     -
     -
     -
     - clock report fails (clk_core insertion 3.16 ns, skew 0.78 ns); scan shift passes (181 s); reset check passes; idle power 3.96% passes; floorplan and chain check passes (51.96%)
     - clock_tree_designed.rst
   * - views-2
     - eco-12's final database and GDS, commit bd7e6ac
     - views and their read-back (``make views``, scripts/views_check.py)
     -
     -
     -
     -
     -
     - fails: 340 loaded nets without parasitics in each corner's SPEF (the open nets of eco-12); every other view read back
     - eco_incremental.rst
   * - ci-8
     - commit b50d246, clean clone, empty HOME
     - ``.ci/run``: lock, design, bench, coverage, mutants and the model check beside placement, early sign-off, floorplan and chain check
     -
     -
     -
     - not routed
     - not routed
     - 33 min 1 s, rc 0, beside an ECO run of 8 threads; placement 885 s
     -
   * - grt-8
     - commit bd1f99c, from cts-15
     - global route with repair, 30 min
     - +0.024 ns
     -
     - +0.046 ns
     - 0
     - not routed
     - 3,320 antenna diodes at the macros
     - clock_tree_designed.rst
   * - route-8
     - commit bd1f99c
     - detailed route, 58 min beside other runs; extracted by the ECO stage's first session
     - -1.154 ns
     -
     - +0.028 ns
     - 0
     - 0
     - 45 antenna nets by check_antennas
     - clock_tree_designed.rst
   * - own-5
     - route-8, extracted, commit bd1f99c
     - the own clock report
     -
     -
     -
     -
     -
     - insertion clk_core 3.21 ns (fails), clk_half 2.71, clk_qtr 2.89 ns; skew 0.49, 0.06, 0.21 ns (passes); crossing skew 0.47 ns
     - clock_tree_designed.rst
   * - eco-13
     - route-8, commit bd1f99c (the mended stage)
     - ECO: shift session 438 cells inside incremental global routing, functional session 269 cells, 1,493 nets routed again, antenna round (151 diodes, 6 jumpers); final-8 and GDS
     - -0.106 ns (final stage)
     -
     - -0.072 ns (final stage)
     -
     - 0 after 5 router iterations; 0 after the antenna round's router, which stayed at 10 for about 35 iterations
     - 3 antenna nets; no net without a wire
     - eco_incremental.rst
   * - own-6
     - final-8 (eco-13), commit bd1f99c
     - the own clock report
     -
     -
     -
     -
     -
     - insertion clk_core 3.20 ns (fails), clk_half 2.71, clk_qtr 2.89 ns; skew 0.49, 0.06, 0.22 ns (passes); crossing skew 0.46 ns
     - clock_tree_designed.rst
   * - signoff-6
     - final-8 (eco-13), configuration of commit bd1f99c
     - sign-off, only slack, clocks, electrical, antenna, parasitics, routing, LVS and DRC; 8 jobs
     - -0.106 ns (3 endpoints)
     - -0.161 ns
     - -0.092 ns (func and shift)
     -
     - not finished at the time of writing
     - parasitics, routing and LVS pass (every loaded net annotated, no open net, no mismatch); clock slew passes; open: slack, electrical (66 slew, 14 capacitance pins), antenna (3 nets), clocks (port skew in shift 2.52 ns at the divider's two registers); DRC had not finished
     - eco_incremental.rst
   * - views-3
     - final-8 (eco-13), views scripts of commit bd1f99c
     - the views by the recipe of ``make views``, then their read-back check
     -
     -
     -
     -
     -
     - passes; every loaded net has parasitics; the chip harness, clocked at the middle of the Liberty's clock tree paths, read hold -0.67 ns at scan_in and -0.07 ns at the synchronizer inputs, on which the check did not then fail
     - views_readback.rst
   * - views-4
     - final-8 (eco-13), commit a520129
     - the views with the mean-arrival latency view, and the check with the harness clocked at it
     -
     -
     -
     -
     -
     - passes, every harness slack positive; fails on the old middle-of-tree latency
     - views_readback.rst
   * - eco-14
     - eco-13, ECO scripts of commit 930249f, run outside make, 4 threads
     - second ECO round: shift 68 hold buffers, functional 49 cells (32 buffers), 220 nets routed again, antenna round (16 diodes); final-9 and GDS
     - -0.037 ns (final stage)
     -
     - +0.050 ns (final stage)
     -
     - 0 after 5 router iterations; 0 after the antenna round's 4
     - 0 antenna nets; no net without a wire
     - eco_incremental.rst
   * - own-7
     - final-9 (eco-14)
     - the own clock report
     -
     -
     -
     -
     -
     - insertion clk_core 3.20 ns (fails), clk_half 2.71, clk_qtr 2.90 ns; skew 0.49, 0.06, 0.22 ns (passes); crossing skew 0.46 ns
     - clock_tree_designed.rst
   * - signoff-7
     - final-9 (eco-14); checkout of commit 930249f, so the function checks ran on the RTL of commit 9ee9809
     - the whole sign-off run, 6 jobs
     - -0.037 ns (3 endpoints)
     - -0.052 ns
     - passes (func and shift, every corner)
     -
     - passes (main rules)
     - SIGNOFF FAIL only on two pending rows with nothing failing under them (antenna, record; both removed); 23 checks pass, among them DRC, LVS, routing, parasitics, IR drop, gate-level simulation and equivalence; open: slack, electrical (29 slew, 3 capacitance pins), clocks (shift port skew 2.52 ns), mutants (25 of 30); 123 minutes; recorded in runs/signoff.csv
     - signoff_whole.rst
   * - own-8
     - final-9 (eco-14); reset check on the RTL of commit 9ee9809
     - scan shift, reset check, idle power
     -
     -
     -
     -
     -
     - scan shift passes (eight chains, 18,254 flops); reset check passes; idle power 4.13% (at most 8.64% with the workload's activity held), passes
     - signoff_whole.rst
   * - place-8
     - commit 9ee9809 (flow of commit 930249f)
     - synthesis (132,826 cells with ABC buffers) to placement, on a clean clone with an empty build folder
     - +0.009 ns
     -
     - -0.023 ns (not repaired)
     - not routed
     - not routed
     -
     -
   * - cts-16
     - as place-8
     - the hand-built tree; shift hold 421 buffers, func hold 252; 30 minutes
     - +0.001 ns
     -
     - +0.031 ns
     -
     -
     -
     - clock_tree_designed.rst
   * - grt-9
     - as place-8
     - global route with repair, 49 minutes
     - +0.007 ns
     -
     - +0.043 ns
     - 0
     -
     -
     -
   * - route-9
     - as place-8
     - detailed route, 76 minutes beside other runs
     -
     -
     -
     - 0
     - 0 violations
     - 50 antenna nets
     -
   * - ci-9
     - commit 70d09a8, clean clone, empty HOME
     - ``.ci/run``
     -
     -
     -
     -
     -
     - passes (rc 0) in 36 minutes: lock not applicable outside the project folder, design, bench, coverage, the model check, placement, early sign-off and the floorplan and chain check; mutants open on their pending row
     -
   * - eco-15
     - route-9, ECO scripts of commit 930249f
     - first ECO round: shift 369 cells (738 nets), functional 280 cells (649 nets), 1,386 nets routed again, antenna round (168 diodes); 87 minutes for the functional session. The second round was stopped at its start, since the stage's inputs changed afterwards (commit 6457293)
     - -0.480 ns before repair
     -
     -
     -
     - 0 after the antenna round
     - 5 antenna nets left for the second round; no net without a wire
     - eco_incremental.rst
   * - eco-16
     - route-9, flow of commit 3b0add7 (ECO scripts of commit 6457293), 8 threads
     - first ECO round: shift 369 cells (738 nets) for 373 hold endpoints; functional repair of 180 slew, 29 fanout and 90 capacitance violations (45 resized, 224 buffers) and of setup (-0.480 ns before, 21 resized, 17 pin swaps), 291 cells and 668 nets; 1,405 nets routed again, 162 diodes; 106 minutes for the functional session
     - -0.315 ns (extracted after the round)
     -
     - +0.051 ns (extracted after the round)
     -
     - 0
     - 4 antenna nets left for the second round
     - eco_incremental.rst
   * - final-10, signoff-8
     - eco-16, in a scratch folder, 4 threads
     - final stage and GDS on the first round alone, then a whole sign-off run (-j 6, beside eco-17) to see the new RTL's layout early
     - -0.315 ns
     - -0.55 ns
     - -0.160 ns (shift, at u_cir's A_DIN[9])
     -
     - DRC passes
     - FAIL: antenna (4 nets), electrical and record rows stale; open: setup, hold, shift port skew 2.63 ns, mutants 25 of 30; LVS, routing, IR, power and the function checks pass
     - eco_incremental.rst
   * - eco-17
     - eco-16, as eco-16
     - second ECO round: shift 25 hold buffers (50 nets); functional 8 slew and 14 capacitance violations (26 buffers in 34 nets), setup 6 endpoints repaired to +0.003 ns on the estimate; 8 antenna nets, 15 diodes, 0 left in OpenROAD's check; 103 minutes for the functional session
     - -0.237 ns (final-11)
     -
     - +0.050 ns (final-11)
     -
     - 0
     -
     - eco_incremental.rst
   * - final-11, signoff-9
     - eco-17 (make gds, flow of commit 3b0add7)
     - final stage and GDS, then the sign-off command (``make signoff-command``, -j 10, 93 minutes) beside views-5 and own-9
     - -0.237 ns, 5 endpoints
     - -0.36 ns
     - passes at every corner in both modes
     -
     - DRC passes
     - FAIL: antenna (2 nets), and the electrical and record rows are stale (electrical passes, so its pending row is removed; the record holds signoff-7's setup); open: setup, shift port skew 2.63 ns, mutants 25 of 30; DRC, LVS, routing, IR drop (0.045% VDD, 0.062% VSS), power 102.8 mW, hold, electrical, bench, coverage, gatesim, equiv, crossings, placement, grid, power, macros, parasitics, corners and sdc pass
     - eco_incremental.rst
   * - views-5, own-9
     - final-11
     - the views and their read-back; the own checks
     -
     -
     -
     -
     -
     - views check passes; scan shift passes (8 chains), reset check passes, idle power passes, floorplan check passes; clock report fails: clk_core insertion 3.425 ns and skew 0.734 ns (clk_half 2.844, clk_qtr 2.859 ns, crossing skew 0.390 ns pass)
     - clock_tree_designed.rst
   * - place-9, cts-17, grt-10, route-10
     - 9ee9809, flow of commit e553080 (divider clock flops off the chains), 8 threads, from synthesis on a new machine
     - routed: place 352 s, tree 678 + 93 + 45 s (582 hold buffers in shift), global route 1,206 s, detailed route 1,361 s; the divider flops have no timing path from a port in shift on grt-10's estimate (own OpenSTA query; a scan flop's SCE as control has one)
     - +0.027 ns (grt-10)
     -
     - +0.043 ns (grt-10)
     - 0
     - 0 (route-10), 35 antenna nets
     -
     - clock_tree_designed.rst
   * - ci-10
     - e553080, clean clone
     - .ci/run: function checks, model, flow through placement, early check, floorplan and chain check
     -
     -
     -
     -
     -
     - rc 0 in 16 min 52 s (machine beside route-10); floorplan check: 2 divider clock flops off the chains, 18,252 of 18,252 scan flops on the chains
     -
   * - mutants-4
     - 9ee9809 (commit c2fedb7), signoff 1.6d
     - the mutants check alone (``--only mutants``, -j 5), 823 s
     -
     -
     -
     -
     -
     - whole-design draw 25 of 30 (83%), the same five survivors (6, 11, 17, 30, 31); 25 mutants set aside by the tool's rule and redrawn; control logic 14 of 20, passes
     - mutants.rst
   * - place-10, cts-18, grt-11, route-11
     - 9ee9809, flow of commit c2fedb7 (the stage inputs of e553080), 8 threads, from synthesis on a new machine
     - routed: place 383 s, 194 and 582 hold buffers in the tree stage, global route 1,450 s, detailed route 1,549 s
     - +0.027 ns (grt-11)
     -
     - +0.043 ns (grt-11)
     - 0
     - 0 (route-11), 35 antenna nets
     -
     - eco_incremental.rst
   * - eco-18, eco-19
     - route-11, ECO scripts of commit d090bc2 (setup margin 0.2 ns, an antenna round every round), 8 threads
     - first round: setup -0.782 ns before, 144 endpoints repaired, 1,360 nets routed again, 95 diodes, 32 min; second round: 101 nets, 21 diodes, 31 min
     - +0.124 ns after eco-18; +0.110 ns (final-12)
     -
     - +0.043 ns (final-12)
     -
     - 0
     - 1 antenna net left by eco-19 (Metal3, 648.63 against 200)
     - eco_incremental.rst
   * - final-12, signoff-10a
     - eco-19
     - final stage and GDS, then the sign-off's slack, clocks, antenna and electrical checks (-j 8)
     - +0.110 ns
     -
     - -0.006 ns (func, fast, at the port syn_cir_re[3])
     -
     -
     - electrical passes; clocks passes, shift port skew 0.557 ns against 1.2 ns; antenna 1 net (the one eco-19 left); slack 1 hold endpoint
     - eco_incremental.rst, clock_tree_designed.rst
   * - ci-11
     - 4b5e805, clean clone
     - .ci/run: function checks, model, flow through placement, early check, floorplan and chain check
     -
     -
     -
     -
     -
     - no error, in 16 min 19 s (beside the hold stage)
     -
   * - antenna-1, hold-1, antenna-2, final-13, signoff-10b
     - eco-19, flow of commit 4b5e805 (antenna-1: the antenna stage of commit 5b9746d on eco-19 directly, 1 net, 1 diode, 0 left; superseded when the hold stage went in ahead of it)
     - hold in func at the fast corner alone: 42 endpoints, 5 hold buffers, 82 nets routed again; antenna stage: 1 net, 1 diode, 0 left after one round; final stage and GDS; then slack, clocks, antenna and electrical with --record (-j 8)
     - +0.110 ns
     -
     - +0.043 ns
     -
     -
     - slack, clocks, antenna and electrical pass; their pending rows are removed; runs/signoff.csv takes the period and both slacks
     - eco_incremental.rst
   * - views-6, own-10
     - final-13
     - the views and their read-back; the own checks, beside the whole sign-off run signoff-11 (``make signoff``)
     -
     -
     -
     -
     -
     - views check passes; scan shift passes (8 chains, 18,252 flops), reset check passes, idle power 4.18% passes, floorplan check passes; clock report fails on clk_core's insertion, 3.065 ns against 3.0 ns (skew within clk_core 0.404 ns, clk_half 2.809 ns, clk_qtr 2.725 ns, crossing skew 0.438 ns pass)
     - clock_tree_designed.rst
   * - signoff-11, release-1
     - final-13, commit bd57c0c
     - ``make signoff`` with ``--record`` (-j 6) and ``make release`` (-j 6) side by side; after 50 minutes the kernel's out-of-memory killer stopped both (the sign-off's main process of the first held 15 GB), so neither reached a verdict
     - slack passes (signoff-11)
     -
     - passes (signoff-11)
     -
     -
     - checks that finished in signoff-11: lock, design, size, structure, bench, equiv, antenna, placement, crossings, coverage, gatesim (24 of 24), parasitics, electrical, corners and slack (42 of 42) pass; release-1 had passed the same up to gatesim, and grid; the own checks of ``make signoff`` (own-10) finished
     -
   * - signoff-12
     - final-13, commit bd57c0c
     - the checks that signoff-11 had not finished, but the mutants: drc, lvs, routing, ir, power, grid, macros, clocks, sdc, constrained, exceptions, goals, levels, faults and record (-j 10, 34 minutes, alone)
     -
     -
     -
     -
     - DRC passes
     - every check passes but goals, which this partial run could not judge (its figures, the frame cycles and the die area, come from the bench and placement checks, not in this run); IR drop 0.047% VDD, 0.042% VSS; power 102.0 mW; record 7 of 7; levels and faults not applicable
     - signoff_whole.rst
   * - signoff-13
     - final-13, commit bd57c0c
     - bench, placement and goals (-j 6, 2 minutes), for the goals that signoff-12 could not judge
     -
     -
     -
     -
     -
     - bench, placement and goals pass: frame cycles 48,650, die 8,362,900 um2
     - signoff_whole.rst
   * - signoff-14
     - final-13, commit 0fbdca4 (the sign-off configuration of bd57c0c)
     - the rtl check alone (-j 8, 12 minutes), which signoff-11 had not finished and signoff-12 left out
     -
     -
     -
     -
     -
     - rtl passes, 6 of 6 (compared with scan_en and test_mode at 0; scan_out not compared)
     - signoff_whole.rst
   * - ci-12
     - 0fbdca4, clean clone
     - .ci/run: function checks, model, flow through placement, early check, floorplan and chain check
     -
     -
     -
     -
     -
     - rc 0 in about 17 minutes (beside signoff-14)
     -
   * - signoff-15
     - commit 0dbea1c, clean clone, empty build folder
     - ``make signoff`` with ``--record``: synthesis, floorplan, scan and supplies rebuilt byte for byte as in the build of final-13; placement stopped at its first report with ``[ERROR STA-0134] slow is not the name of a scene``, 9 minutes in
     -
     -
     -
     -
     -
     - the hold stage's ``CORNERS = fast`` was a target-specific variable, which make also gives to every prerequisite that it builds for that target, so from an empty folder placement (and the ECO rounds after it) would have run with the fast corner alone; the build of final-13 had its earlier stages from before the hold stage existed. Commit 6228c20 makes the stage variables private
     -
   * - release-2
     - final-13 in the build folder of the flow of commit 4b5e805, started from commit 0dbea1c
     - ``make release`` (``signoff run --release``, -j 6), alone beside the flow of signoff-16, 51 minutes; nothing was rebuilt
     - +0.110 ns
     -
     - +0.043 ns (shift), +0.043 ns (func)
     -
     - passes (main rules; the kit's extra rules are left out at a release of over 10,000 cells; density not checked)
     - SIGNOFF FAIL: 29 checks pass, the mutants fail (25 of 30, 83% against 85%); frozen, rebuilt, levels and faults not applicable. The first run on final-13 to reach a verdict with every check in one run
     - release.rst
   * - signoff-16
     - commit 6228c20, clean clone, empty build folder
     - ``make signoff`` with ``--record``: every stage from synthesis to GDS and the views rebuilt, byte for byte the same databases, netlists, Liberty and abstract as the working build of final-13 (GDS and SPEF differ only in their time stamps; KLayout's layout comparison finds the GDS geometry identical); the sign-off part was stopped when the machine was shut down
     -
     -
     -
     -
     -
     - no verdict
     - release.rst
   * - clock_eco-1
     - 9ee9809; eco-18's database (ECO first round of final-13), flow of the working tree after commit 6228c20
     - clock ECO at the slow corner, 10 minutes: one sg13g2_buf_2 taken out ahead of core gates 5 and 7; 2 clock nets routed again
     -
     -
     -
     -
     -
     -
     - clock_tree_designed.rst
   * - final-14
     - 9ee9809; clock_eco-1, then the second ECO round, the hold and antenna stages
     - GDS, 58 minutes from the clock ECO beside another flow run; the second round started at +0.124 ns setup, the hold stage buffered 82 nets, the antenna stage placed 1 diode and left none
     - +0.110 ns
     - 0
     - +0.043 ns
     -
     -
     -
     - clock_tree_designed.rst
   * - views-7
     - final-14
     - ``make views``, 346 s, rc 0
     -
     -
     -
     -
     -
     -
     -
   * - own-12
     - final-14
     - own clock report alone: insertion clk_core 2.990 ns, clk_half 2.809, clk_qtr 2.725; skew within clk_core 0.330 ns; crossing skew 0.342 ns; passes
     -
     -
     -
     -
     -
     -
     - clock_tree_designed.rst
   * - own-13
     - final-14
     - every own check (make -k -j 6, 283 s): clock report as own-12, scan shift, reset, idle power 4.18% (at most 8.66%), floorplan and views check pass
     -
     -
     -
     -
     -
     -
     -
   * - signoff-17
     - final-14
     - ``signoff run --only slack,clocks,electrical,antenna,corners`` (-j 4): SIGNOFF PARTIAL, every item passes; port skew in shift 0.557 ns, clock slew 49 ps
     - +0.110 ns
     -
     - +0.043 ns
     -
     -
     -
     -
   * - ci-13
     - b12da62, clean clone
     - .ci/run: function checks, model, flow through placement, early check, floorplan and chain check
     -
     -
     -
     -
     -
     - rc 0 in 961 s, beside the synthesis of signoff-18
     -
   * - final-16
     - 9ee9809; commit b12da62, clean clone, empty build folder (run signoff-18)
     - GDS, 2 h 55 min from an empty build folder at 8 threads: synthesis 4 min, placement 11, clock tree 26, global route 54, detailed route 1 h 18, first ECO round 1 h 50, clock ECO 1 h 59 (the same two balancing cells as clock_eco-1), second round 2 h 30, hold 2 h 42 (82 nets), antenna 2 h 51 (1 diode, 0 left)
     - see signoff-18
     -
     - see signoff-18
     -
     -
     -
     - release.rst
   * - views-8
     - final-16
     - ``make views`` in signoff-18, 6.5 minutes
     -
     -
     -
     -
     -
     -
     - views_readback.rst
   * - own-14
     - final-16
     - every own check in signoff-18 beside the sign-off command: clock report (insertion clk_core 2.990 ns, clk_half 2.809, clk_qtr 2.725; skew within clk_core 0.330 ns, clk_half 0.134, clk_qtr 0.169; crossing skew 0.342 ns), scan shift (eight chains, 18,252 flops), reset, idle power 4.18% (at most 8.66%), floorplan and the views' read-back: every one passes
     -
     -
     -
     -
     -
     -
     - views_readback.rst
   * - signoff-18
     - b12da62 (release 1.0), clean clone, empty build folder
     - ``make signoff`` with ``--record``: every stage from synthesis to GDS (final-16), the views (views-8), then the whole sign-off beside the own checks (own-14); times in release.rst
     - see release.rst
     - 0
     - see release.rst
     -
     - see release.rst
     - SIGNOFF OPEN; figures in release.rst
     - release.rst
   * - release-3
     - b12da62 (release 1.0), final-16 in the build folder of signoff-18
     - ``make release`` (``signoff run --release``) with nothing rebuilt; command, time and first start in release.rst
     - +0.110 ns
     -
     - +0.043 ns
     -
     - 0 markers (main rules; the rules left out are in release.rst)
     - SIGNOFF FAIL; figures in release.rst
     - release.rst
   * - ci-14
     - 6313034, clean clone
     - .ci/run: function checks, model, flow through placement, early check, floorplan and chain check
     -
     -
     -
     -
     -
     - rc 0 in 931 s, alone
     -
   * - mutants-5
     - release 1.0's RTL (commit ab5ccde), signoff 1.6d
     - the mutants check alone (``--only mutants``, -j 6), 784 s, beside the flow
     -
     -
     -
     -
     -
     - whole-design draw 25 of 30 (83%), the same five survivors; the proof stopped undecided on all five, the set-aside analysis decided 11 and 30 and stopped undecided on 6, 17 and 31; control logic 14 of 20, passes
     - mutants.rst
   * - mutants-6
     - as mutants-5, with a patience of 16 in a copy of the configuration outside the repository
     - the mutants check alone, 750 s
     -
     -
     -
     -
     -
     - the same verdicts; the analyses' CPU limits did not change with the patience, so the run was not kept
     - mutants.rst
   * - mutants-7
     - c9e4ae5 (release 1.0's RTL), signoff 1.6d
     - the mutants check alone (``--only mutants``, -j 4), 980 s, beside the release 1.1 run
     -
     -
     -
     -
     -
     - the same as mutants-5: 25 of 30, the same five survivors, the proof logs empty, 11 and 30 decided by the set-aside analysis, 6, 17 and 31 undecided; the 'tool:' parts stay
     - mutants.rst
   * - rules-1
     - 692bf29
     - ``make rules-survivors`` (-j 4, 531 s), then ``make rules`` (108 s), beside the flow
     -
     -
     -
     -
     -
     - SURVIVORS CAUGHT (each of the five fails the monitor bench); RULES PASS on the RTL
     - mutants.rst
   * - ci-15
     - cfd8364, clean clone
     - .ci/run: function checks, model, flow through placement, early check, floorplan and chain check, the monitor bench, and ECO 1's design and bench checks on its patched copy
     -
     -
     -
     -
     -
     - rc 0 in 1,264 s, beside the flow's hold stage and the ECO 1 trials; mutants 1,054 s, open on their pending row; RULES PASS; ECO 1's design 14 of 14 and bench 16 of 16
     -
   * - final-17, views-9
     - release 1.0 (flow of b12da62, working tree at 154dd9a)
     - ``make gds views`` from an empty build folder, 8 threads, 15:54 to 19:31 beside other runs
     - +0.110 ns
     - 0.000
     - +0.055 ns (flow's two-corner report)
     -
     -
     - 151,022 cells in the database; every stage rebuilt; power-1 reads the same figures as signoff-18 on final-16
     -
   * - power-1
     - final-17
     - ``signoff run --only power`` (-j 4), 452 s
     -
     -
     -
     -
     -
     - 101.98 mW: sequential 46.61, combinational 21.86, clock network 25.87, SRAMs 7.65, leakage 0.044
     - integration.rst, Power
   * - power-table-1
     - final-17, commit 2259827's script
     - ``make power-table``: the bench on the RTL and on the final netlist, OpenSTA at three corners, 1,153 s
     -
     -
     -
     -
     -
     - typical workload 112.48 mW (cells 94.33, SRAMs 18.15 estimate), slow 92.76, fast 138.10; idle 5.74% (slow), 5.77% (typical) and 5.83% (fast) of workload cell power; the check fails with --limit 1 as it should
     - integration.rst, Power
   * - eco1-stage-1
     - ECO 1's patch, scripts of b5f019a
     - ``make eco1 eco1-gds`` on final-17, 8 threads, 17 minutes
     - +0.110 ns
     - 0.000
     - +0.055 ns
     -
     - 0 router violations
     - 4 sg13g2_a21o_1 added, 0 removed, 16 nets rerouted, 0 other nets or clock nets changed; patched database proved equal to the patched synthesis at 57,917 endpoints
     - eco1.rst
   * - views-10, own-eco1-1
     - as eco1-stage-1
     - ``make views`` (release 1.1's views) and the own checks on ECO 1's database, 4 threads
     -
     -
     -
     -
     -
     - views check passes; clk_core insertion 2.990 ns, skew 0.330 ns, crossing skew 0.342 ns; scan shift passes on 8 chains; reset check passes on the patched RTL; floorplan check passes
     - eco1.rst
   * - eco1-1
     - ECO 1 (b5f019a)
     - ``signoff run signoff/tetbury_ce_eco1.toml -j 6 --record``, 3,500 s beside other runs
     - +0.110 ns
     -
     - +0.043 ns
     -
     - 0 markers (main rules; extra rules left out; density not checked)
     - cells_added 4, cells_removed 0, nets_rerouted 16; SIGNOFF OPEN: 29 checks pass, frozen and goals among them; the mutants open (25 of 30, the same five survivors); rebuilt, levels, faults and record not applicable
     - eco1.rst
   * - ci-16
     - e31fb6a, clean clone
     - .ci/run: function checks, model, flow through placement, early check, floorplan and chain check, the monitor bench, and ECO 1's design and bench checks
     -
     -
     -
     -
     -
     - rc 0 in 924 s, alone; mutants open on their pending row; RULES PASS; ECO 1's design 14 of 14 and bench 16 of 16
     -
   * - ci-17
     - 4acd06d, clean clone
     - .ci/run: function checks, model, flow through placement, early check, floorplan and chain check, the monitor bench, and ECO 1's design and bench checks on its patched copy
     -
     -
     -
     -
     -
     - rc 0 in 775 s at a lower priority beside the release 1.1 run's flow; mutants 769 s, open on their pending row; RULES PASS; ECO 1's design 14 of 14 and bench 16 of 16
     -
   * - signoff-19 (final-18, views-11, eco1-stage-2, views-12)
     - c9e4ae5, clean clone, empty build folder
     - ``make signoff`` with ``--record`` for both configurations: release 1.0 from synthesis to GDS (final-18), its views, ECO 1's stage and release 1.1's views, then both sign-offs; parts and times in release_1_1.rst
     - see release_1_1.rst
     -
     - see release_1_1.rst
     -
     - see release_1_1.rst
     - see release_1_1.rst
     - release_1_1.rst
   * - signoff-19a, own-15, rules-2
     - as signoff-19, release 1.0's configuration on final-18
     - the whole sign-off beside the own checks and the monitor bench; time in release_1_1.rst
     - see release_1_1.rst
     -
     - see release_1_1.rst
     -
     - see release_1_1.rst
     - SIGNOFF OPEN; figures in release_1_1.rst
     - release_1_1.rst
   * - eco1-2, own-eco1-2
     - as signoff-19, ECO 1's configuration on release 1.1's database
     - the whole sign-off beside the own checks on release 1.1; time in release_1_1.rst
     - see release_1_1.rst
     -
     - see release_1_1.rst
     -
     - see release_1_1.rst
     - SIGNOFF OPEN; figures in release_1_1.rst
     - release_1_1.rst
   * - ci-18
     - 8bf5e7c, clean clone
     - .ci/run: function checks, model, flow through placement, early check, floorplan and chain check, the monitor bench, and ECO 1's design and bench checks on its patched copy
     -
     -
     -
     -
     -
     - rc 0 in 785 s, alone; mutants open on their pending row; RULES PASS; ECO 1's design 14 of 14 and bench 16 of 16
     -
   * - ci-19
     - 0e97b72, clean clone
     - .ci/run: function checks, model, flow through placement, early check, floorplan and chain check, the monitor bench, and ECO 1's design and bench checks on its patched copy
     -
     -
     -
     -
     -
     - rc 0 in 770 s, alone; mutants open on their pending row; RULES PASS
     -
