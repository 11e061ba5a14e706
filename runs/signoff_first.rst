======================
First whole sign-off
======================

Run signoff-1 was the whole ``signoff run signoff/tetbury_ce.toml --record`` on the database and
GDS of run final-5 (commit b3a9319 for the flow, RTL of commit 0aa6d90, sign-off configuration of
commit 79559ba), in both modes at the slow, typical and fast corners. Run own-1 ran the project's own checks on the same netlist and database.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, design, bench, coverage, mutants
     - pass
     - 12 of 12 runs; 95.4% of lines and 90.3% of branches; 26 of 30 and 15 of 20 mutants
   * - size
     - open
     - 117,430 logic cells against at most 93,000
   * - equiv, rtl, structure
     - pass
     - the final netlist equals the synthesized one and the RTL; the lockup latch is listed
   * - crossings
     - fail, then pass
     - the register port's synchronisers and held data were not listed, and the reg_req port was
       wrongly listed as asynchronous; with the entries mended, run cross-3 passes 9 of 9
   * - gatesim
     - fail
     - 2 of 24 runs pass (idle on both netlists), see gatesim_first.rst
   * - power, ir
     - could not run
     - the workload fails on the final netlist for the same reason as gatesim
   * - placement, grid, macros, parasitics, corners
     - pass
     -
   * - sdc, constrained, exceptions
     - pass
     -
   * - antenna
     - fail
     - 55 nets, ratio up to 274 against 200, on Metal4 near the transform engine
   * - slack
     - fail
     - setup -0.724 ns at the slow corner (28 endpoints); hold -0.418 ns at the slow corner at SRAM
       address pins (110 endpoints), -0.143 ns at the fast one; shift hold -0.425 ns
   * - electrical
     - fail
     - 409 pins over the slew limit at the slow corner (worst 5.44 ns against 2.51 ns); 60 over
       capacitance; 9 over the fanout limit of 8, among them a landing buffer with 63 loads
   * - clocks
     - fail
     - the divider's clock registers, on the early tap 3.0 ns ahead of the core mean, take
       ``div_sync`` and so count as port registers; clock slew 1.54 ns behind the overloaded
       landing buffer

The routing, drc, lvs, goals, faults, record and levels checks had not finished when this record was
written. The kit's DRC deck runs flat on one thread for each of its parts: two of the latch-up parts
took 31 and 36 minutes and found nothing, and the main part had run for more than 100 minutes on the
3.4 mm by 2.4 mm die, whose 870,000 instances include about 716,000 fill cells. The layout
extraction for LVS had finished. The run's figures are therefore not yet recorded in
runs/signoff.csv.

The project's own checks (run own-1):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - scan shift simulation on final.v
     - pass
     - eight chains (2,939 or 2,940 flops six times, 562 with one lockup latch, 50), 144 s
   * - four-state reset simulation
     - pass
     - dmp_valid, dmp_first and reg_ack known in every sample after reset; reg_rdata, which has no
       reset, stays unknown until the first read
   * - clock report from the routed database
     - fail
     - insertion 4.75 ns (clk_core), 4.79 and 4.41 ns (clk_half, clk_qtr); skew 0.74 ns within
       clk_core and 0.52 ns within clk_half; crossing skew 0.57 ns passes
   * - idle power with final.spef
     - pass
     - 7.85 mW idle against 155.0 mW over the workload's frames, 5.06%
   * - floorplan and chains (run ci-3 on the placed database)
     - pass
     - utilization 52.0%, aspect ratio 1.401, 18,247 of 18,247 flops on the eight chains

The idle-power figure maps the RTL bench's activity onto the netlist by register, port and
clock-gate names, and sets every gated clock tree to its gate's simulated activity. OpenSTA
propagates the rest, and that propagation runs high in the adders: on the placed netlist the
workload read 61% above a traced gate-level run over the same 500 us, while idle agreed within
1.4%. The true idle share is therefore higher than 5.06%, probably near 8%. The script also gives
the ratio with every unsimulated net of the workload held still (9.82%) and passes only when both
are within the limit.
