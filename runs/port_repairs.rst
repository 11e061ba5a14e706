=========================
Port repairs and LANES 16
=========================

Three faults at the block's ports were found after release 1.1. Each is repaired in the RTL, and the
bench has a check for each that fails on release 1.1's RTL and passes on the repaired one. The
repairs go into one new layout from the repaired RTL, since the convolver's extra lanes can't be
added by an ECO. The sources also carry ECO 1's counter rule, which eco/eco1.patch applied to a copy
until then.

Phase jumps not counted
=======================

The sequencer compared a delivered phase with its prediction only at the start of step 6, and only
when response n+1 was complete at that moment. A response that came later, or any frame with
refinement off (steps 1, 2, 3 and 9), left the jump uncounted. The prediction now stays open until
it is compared. When step 6 does not compare it, it is compared at the clk_core edge at which frame
n+1's processing starts, and counted at the next edge. The prediction is lost when frame n+1 is
dropped, or when a new frame is written into its slot. A generation bit per slot, toggled by the
frame writer at each new frame, tells frame n+1 from a later frame in the same slot.

Frame budget under response traffic
===================================

The frame writer has priority at u_cir, and the response port may deliver a tap at every clk_qtr
edge, so a response that arrives during CONV stalls one read in four. At 12 lanes CONV's 5,665
cycles then grew to about 7,550, beyond T_H's 5,805, in both steps 1 and 6. LANES is now 16, the
figure that the requirements plan: CONV takes 4,137 cycles, and at most 5,516 under that traffic.

Demapper port cleared between clk_half edges
============================================

A realignment found at the clk_core edge S cleared the clk_half domain asynchronously at S + 1,
which is no clk_half edge, so ``dmp_valid`` and the symbol fell 10 ns before the demapper's edge at
S + 2. The five port registers are now reset by ``rst_core_n`` alone. While the divided domains are
held by a realignment (``divided_run`` low in the clock hub, from S + 1), they clear synchronously,
and the clk_half gate stays open for them, so they clear at the clk_half edge S + 2. A symbol shown
until then is taken at S + 2 when ``dmp_ready`` is high. The clear input is a clk_core register, so
the path into the port registers is timed as a clk_core to clk_half path.

The other clk_half and clk_qtr registers are still cleared at S + 1, and their crossings were
checked by reading each destination:

* No other output port is driven from a divided domain. ``reg_*`` lie in the clk_sys domain, which a
  realignment does not reset, and ``scan_out`` only moves in test mode.
* Every path from a divided register to a clk_core register is timed over one clk_core cycle, and
  the clk_core frame logic that reads them (frame writer's core side, drain control, sequencer) is
  reset at the same edge by the frame reset, which stays asserted until S + 5.
* The divided registers feed each other only while all of them are in reset, until their release at
  S + 8 (clk_half) and S + 12 (clk_qtr), which the synchronizers time.
* The frame writer's write requests reach the macros through the memory steering on clk_core, which
  a realignment does not reset. A request that the clear cuts at S + 1 is taken at S + 2 as a
  cleared request, a path of one clk_core cycle through the clear arc, which static timing leaves
  untimed. At worst it writes a word of a frame that the realignment has lost.

So the demapper outputs were the only place where the clear was seen outside the block.

Bench checks
============

Each check was added to an existing run (the bench keeps twelve runs). Run bench-tests-1 is the
bench on the RTL of commit 422e2d4 (release 1.1's with ECO 1), run bench-rtl-1 and fn-1 the bench on
the repaired RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Release 1.1's RTL (bench-tests-1)
     - Repaired RTL (fn-1)
   * - PHASE_MISMATCHES counts one jump, responses at sample 10 and at 3,000, REFINE on and off,
       PN420 and PN945
     - phase_jump, norefine
     - fails with the response at 3,000 and with REFINE off: ``register 0x05 reads 0x0000,
       expected 0x0001``
     - passes
   * - frame 0 with frame 1's responses back to back from its sample 20, each header mode
     - modes
     - fails: ``frame 0 of pn595_16qam takes 52226 core cycles with responses back to back, the
       limit is 52000`` (52,226 in every mode)
     - passes, worst 48,184
   * - twelve PN420 frames with back-to-back responses and 3,000-cycle stalls
     - stall
     - fails: ``FRAMES_DROPPED after stalled frame 7: register 0x04 reads 0x0002, expected 0x0000``
     - passes, twelve frames drained
   * - demapper outputs change only after the demapper's clk_half edges, across a realignment in
       mid-drain with ``dmp_ready`` high and low
     - realign
     - fails: ``demapper outputs changed (dmp_valid=0 symbol) at 788245.000 ns, 10.000 ns after the
       demapper's clk_half edge``
     - passes

Every run prints its worst frame time as ``FIGURE frame_cycles``, and signoff/tetbury_ce.toml holds
the figure bench_max_frame_cycles, the worst over the runs, to 52,000 cycles beside the locked goal
on the workload run's figure.

Known weaknesses of these checks:

* The sign-off drops the figures of a failing run, so on release 1.1's RTL bench_max_frame_cycles
  read 48,650. The miss showed as the failed bench check alone.
* After a realignment the bench ignores the port until it sees ``dmp_valid`` low, for at most eight
  clk_half cycles. It judges the edge of every output change, but not that the clear comes exactly
  at S + 2.
* The output-edge monitor resolves simulation time steps only, so in zero-delay simulation it can't
  order changes within a step.
* The phase cases check the counters, not the symbols, because their phases are the bench's own.

The new layout
==============

Run final-19 builds the repaired RTL from synthesis at 8 threads, with the flow of this commit and
release 1.1's outline, beside the bench and CI runs above. The outline holds the 16 lanes: the
floorplan's utilization is 52.28% against 52.0% at the freeze.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup, slow
     - Hold, fast
     - Other
   * - placement
     - 786 s
     - +0.011 ns after repair (-1.896 ns before, in the spill copy's write address)
     -
     - 70,146 instances mirrored
   * - clock tree
     - 1,281 + 215 + 91 s
     - +0.001 ns
     - +0.030 ns
     -
   * - global route
     - 2,525 s
     - -0.255 ns (TNS -0.272 ns), a transform-engine path from kernel 7 into the output format
     - +0.038 ns
     - 0 overflow after 13 extra iterations; 3,320 antenna diodes at the macros
   * - detailed route
     - 3,071 s
     -
     -
     - 0 violations, 50 antenna nets
   * - first ECO round
     - 77 min
     - -1.114 ns on the extracted wires before repair, +0.203 ns after it
     - +0.019 ns before, 6 hold buffers
     - 1,273 nets rerouted, 112 antenna diodes in one antenna round, 0 violations
   * - clock ECO
     - 1,136 s
     -
     -
     - clk_core's sinks from 2.672 to 3.377 ns at slow, target 2.950 ns; 6 balancing cells taken out
       of five gated branches, none left to take out of the free-running branch (13,326 sinks, up to
       3.377 ns)

Global route read setup 0.28 ns worse than release 1.0's grt-11 (+0.027 ns), on a path that the
repair does not touch, and the first ECO round repaired it on the extracted wires, as the flow
expects.

The clock ECO found clk_core's latest sink at 3.377 ns on the slow extraction, in the free-running
branch, whose tree has no balancing cell to take out. Release 1.1 ended at 2.990 ns against the
limit of 3.0 ns, after two cells were taken out. The tree estimate after the clock tree stage read
2.848 ns at most, so the routed tree is about 0.5 ns later than its estimate in that branch. Unless
the second round changes it, this layout misses the insertion delay limit, and the tree's
free-running branch is the next thing to work on.

The second ECO round read -0.250 ns on the first round's routed wires and repaired it to +0.200 ns
on its estimate, and was in its antenna round when this record was written. The hold and antenna
stages, the GDS, the views and the sign-off of this layout have not been run.
