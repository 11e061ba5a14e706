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
* A late clear shows only in a realignment with ``dmp_ready`` low at E + 2, since with it high the
  port drops ``dmp_valid`` through an ordinary transfer (see Realignment clear at E + 2 below).
* The output-edge monitor resolves simulation time steps only, so in zero-delay simulation it can't
  order changes within a step.
* The phase cases check the counters, not the symbols, because their phases are the bench's own.

Realignment clear at E + 2
==========================

The bench at first ignored the demapper port after a realignment until it saw ``dmp_valid`` low, for
up to eight clk_half cycles, so it did not judge that the clear comes exactly at the clk_half edge
E + 2. It now does. With E the clk_core edge that samples the out-of-phase ``div_sync``, the port
must still show a symbol at E + 2 if one was held with ``dmp_ready`` low or the lost frame was in
mid-drain with ``dmp_ready`` high, a transfer at E + 2 belongs to the lost frame and is neither
counted nor compared, and ``dmp_valid`` must be low at E + 4. The core reset keeps its own window.

The bench's model of the demapper's divider was also wrong at E. The pulse loads the count one edge
late, so the count still steps at E, and clk_half rises there only if the count was odd. The model
had put a clk_half edge at E for every pulse, so for two of the four phases it took the E + 2 symbol
at E and let any output change at E pass.

Run bench-realign-1, on the RTL of this layout, with the check applied to copies of the RTL that are
not committed:

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - as committed
     - ``signoff run --only bench``: 16 of 16 items, every run passes (121 s); realign with seeds 1,
       2 and 3, realign_stall and core_reset pass
   * - port cleared one clk_half cycle late
     - realign fails: ``dmp_valid still high at E + 4, not cleared at E + 2 (realignment at core
       cycle E = 168348)``, and realign_stall the same way; the bench before the change passes it
   * - port cleared by the clk_half reset, between edges (the defect that the repair mended)
     - realign fails: ``demapper outputs changed (dmp_valid=0 symbol) at 783635.000 ns, 10.000 ns
       after the demapper's clk_half edge``
   * - port cleared at the clk_half edge E
     - realign fails: ``dmp_valid fell before E + 2 with a symbol due (realignment at core cycle
       E = 78363)``

Each realignment's phase offset is drawn at random, so no run pins every offset with and without a
stall. Only ``dmp_valid`` is judged at E + 4, not that the symbol fields are cleared, and the symbol
taken at E + 2 is not compared. The rule that a symbol is due at E + 2 rests on one symbol each
clk_half cycle while ``dmp_ready`` stays high, and would fail wrongly on a gap in ``dmp_valid`` just
before E, which no run showed. The bench's sample and response port model still puts a clk_qtr
edge at E for every pulse. From the divider's register equations in rtl/clock_reset.sv, not from a
simulation, the block's clk_qtr rises at E only in phase, and rises at E + 1 when the count stood at 1
or 2 before E, three clk_core cycles ahead of E + 4, while the realignment resets the clk_qtr domain.
The interface (Clocks) now states both.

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
branch, whose tree has no balancing cell between its tap and its gate. Release 1.1 ended at 2.990 ns
against the limit of 3.0 ns, after two cells were taken out. The tree estimate after the clock tree
stage read 2.848 ns at most, so the routed tree is about 0.5 ns later than its estimate in that
branch.

Clock ECO on final-19's first round
===================================

The late sinks were traced stage by stage on the first round's database with its slow extraction,
and on the clock tree stage's database with placement parasitics:

.. code-block:: text

   u_transform_engine/skew_lane0[376]$_DFF_PN0_/CLK     estimate   extracted (ns, arrival at output)
     g_core_gate[0] (sg13g2_slgcp_1)                      1.025      1.080
     clock_gate_8_direct (sg13g2_buf_16, 8 loads)         1.519      1.497
     leaf_clock_gate_8_direct_4_530096 (input)            1.703      2.040
     leaf_clock_gate_8_direct_4_530096 (output)           2.062      2.507
     two balancing sg13g2_buf_2                           2.559      3.082
     sink                                                 2.834      3.377

The free-running branch's direct driver, beside its gate in the middle of the band, drives eight
leaf-group buffers over one net of 4,946 um on Metal4 and Metal5 (0.79 pF and 3.3 kohm in all at
slow). Its four eastern loads see 0.47 to 0.54 ns of wire delay, against 0.18 ns estimated, and their
own delay grows with the slow edge. The tree's balancing cells below them were sized on the estimate,
so those sinks are late by about the wire's error. No other clock net has more than 0.22 ns of wire
delay.

Three remedies were tried on that database:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - clk_core at slow, latest; skew
     - Kept
   * - clock_eco-2
     - balancing cells taken out along the latest sinks' own clock paths, nearest the sink first,
       while no sink below a cell falls under 2.55 ns (flow/clock_eco.tcl): 203 cells, 22 minutes
       with the extraction
     - 3.153 ns; 0.545 ns (clock report on its database with the second round's slow extraction),
       against 2.950 ns expected from the cells' own delays
     - yes
   * - clock-wide-1
     - the 4,946 um net routed again at twice the width and spacing on Metal4 and Metal5, before the
       balancing
     - the net's wire delay rose to 0.65 ns: the router moved 1,038 um of it to Metal3, where the
       rule does not apply; latest 3.490 ns before the balancing
     - no, stopped
   * - clock-copy-1
     - on clock_eco-2's database, a copy of the net's driver beside it, on the gate's output, takes
       the four eastern loads
     - 3.157 ns, now at a kernel 7 register of the transform engine; 0.589 ns, with the earliest
       sink 41 ps earlier
     - no

Taking a cell out saved less than its own delay on the paths traced, because the cell before it then
drives the next buffer's larger input: the gate's own delay rose from 0.247 to 0.298 ns once it drove
the direct sg13g2_buf_16 in place of a balancing sg13g2_buf_2. The balancing alone therefore stopped
0.2 ns short of its target.

What the tree needs is a faster path to the free-running branch's eastern half, which the ECO can't
give without a stage that costs what it saves. The tree's own stage is where that belongs: a tap
for the eastern half in the clock tree stage, or an estimate for long clock nets that the extraction
confirms. That means a new run from the clock tree stage, which was not started.

Final-20: from the clock ECO to GDS
===================================

Run final-20 is final-19's databases through the first ECO round, then clock_eco-2 and the flow's
later stages at 8 threads, on the flow of commit 85bb0b7.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup, slow
     - Hold, fast
     - Other
   * - second ECO round
     - 78 min
     - -0.250 ns on clock_eco-2's extracted wires, +0.206 ns on the repair's estimate (9 cells
       resized)
     - +0.013 ns before; 35 hold buffers in shift, 1 in func
     - 20 buffers on 40 slew nets; one antenna round, 14 nets, 55 diodes; 0 violations
   * - hold stage
     - 25 min
     -
     - 8 hold buffers, 16 nets rerouted
     - 0 violations
   * - antenna stage
     - 22 min
     -
     -
     - 4 nets over the ratio, 7 diodes and 2 jumpers, 0 left after one round
   * - final
     - 11 min with the GDS
     - -0.077 ns (the final stage's extraction)
     - +0.050 ns
     - 61% of the core in cells and macros

The final stage's worst setup path runs from the spill convolver's correction registers
(``u_spill_convolver/u_correction/tap_select[2]`` to ``queue[8]``, 9.3 ns of logic through weak
and-or cells that the repair could not buffer, RSZ-0075) with its launch clock at 2.821 ns and its
capture clock at 2.565 ns, 0.26 ns of skew against the path. The second round repaired the same
endpoints to +0.206 ns on its estimate and could not buffer their drivers. Whether the capture
register's earlier clock comes from clock_eco-2 was not traced.

The sign-off of final-20 (signoff-20) reads SIGNOFF FAIL on that setup miss alone, with the mutant
draw open on its pending row: 27 checks pass, DRC, LVS, routing, the gate-level runs (24 of 24),
equivalence, IR drop and antennas among them, and hold reads +0.050 ns at fast. The own checks
(own-20) pass but for the clock report, whose clk_core latest sink reads 3.108 ns against 3.0 ns
with the skew at 0.499 ns. The setup miss has since been listed in signoff/pending, so a later run
of the same layout reads it as open.

Final-21: the wire ECO
======================

Final-20's worst path was read stage by stage on its final database with the final stage's slow
extraction (``tap_select[2]`` to ``queue[8]``). The logic of the correction queue sits in two places,
about x = 1,720 um and x = 2,230 um, and the path crosses between them three times through weak
cells:

.. code-block:: text

   driver                      cell             wire to the path's next pin   net    delay
   _5365_  (x 1,803 um)        sg13g2_a22oi_1   444 um                        0.11 pF  1.170 ns
   _5493_  (x 2,206 um)        sg13g2_nor3_2    489 um                        0.12 pF  1.125 ns
   _5784_  (x 1,720 um)        sg13g2_nand2_2   534 um                        0.18 pF  0.713 ns

These are the drivers that the second ECO round could not buffer (RSZ-0075). The wire ECO stage
(flow/wire_eco.tcl, commit e99d790) walks every path within 0.1 ns of a setup miss on the antenna
stage's database, extracted at the slow corner, and puts a sg13g2_buf_8 beside each driver of
strength 1 or 2 whose next pin on the path is over 250 um away. On final-20's databases it found 37
such endpoints and these three nets, and nothing else.

Run final-21 is final-20's databases through the antenna stage, then the wire ECO, final and GDS, on
the flow of commit e99d790 at 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup, slow
     - Hold, fast
     - Other
   * - wire ECO
     - 204 s of extraction, 1,994 s of buffering and routing
     - -0.077 ns before
     -
     - 3 buffers, 6 nets routed again, 0 violations; no antenna violation, so no antenna round
   * - final
     - 392 s, and the GDS
     - +0.185 ns (the final stage's extraction), now on a transform engine path
       (``g_lane[0].u_kernel7/y_re[1]`` to ``format_re[11]``)
     - +0.050 ns, unchanged
     - 61% of the core in cells and macros

The detailed router's first passes take most of the stage's time, though only six nets changed.

The wire ECO touches no clock net, so the clock report of final-21 (own-21) reads what final-20's
did: clk_core's latest sink at 3.108 ns against 3.0 ns, skew 0.499 ns. The late sinks were counted
on final-20's database with its slow extraction: 1,612 of the 17,868 clk_core sinks arrive after
3.0 ns (279 after 3.05 ns, 38 after 3.1 ns), all below the root gate g_core_gate[0]. 986 of them,
the latest among them, lie below two of the eight leaf-group buffers of its free-running branch's
direct net (948 and 38), and the other 626 below eight second-level buffers of the same gate's gated
branch (``clock_gate_8_gated``), in the transform engine's kernels. The two leaf-group buffers stand
at the far east end of the direct net:

.. code-block:: text

   leaf-group buffer input       arrival   slew     sinks below   their arrivals
   x 2,228 um, y 1,055 um        1.918     0.976    1,367         2.920 to 3.108 ns
   x 2,400 um, y 1,610 um        1.881     0.917    1,085         2.912 to 3.030 ns
   the other two eastern ones    1.84-1.88 0.86-0.91              at most 2.992 ns
   the four western ones         1.59-1.69 0.46-0.61              at most 2.998 ns

The direct driver (a sg13g2_buf_16 beside the gate) puts out its edge at 1.412 ns, and the net,
0.88 pF in all (0.75 pF of wire), reaches the far buffers half a nanosecond later with a slew near
1 ns, which also makes those sg13g2_buf_16 take 0.455 ns where the western ones take about 0.35 ns.
The gate itself, a sg13g2_slgcp_1, drives the direct buffer's input in 0.298 ns.

The sign-off of final-21 (signoff-21, 5,272 s at 10 jobs) reads SIGNOFF OPEN: 28 checks pass, DRC,
LVS, routing, the gate-level runs (24 of 24), equivalence, IR drop, antennas and slack among them,
with setup at +0.185 ns at slow and hold at +0.050 ns at fast, and the whole-design mutant draw stays
open on its pending row with the same five survivors. A first attempt of the same run was stopped by
the kernel's out-of-memory killer after 4,362 s, while two clock experiments routed beside it, and
was run again from the start with nothing else of that size beside it. The own checks (own-21) pass
but for the clock report above. The views (views-21) read back in the harness with every port budget
met, the fast hold script (fast-hold-21) reads +0.037 ns at the sign-off's scale on the output hold
of ``scan_out[2]`` (a removal check from the frame reset, printed first in its report, reads
+0.350 ns, as in the sign-off), and the power account (power-table-21) gives 92.70, 112.38 and 139.80 mW at
slow, typical and fast with idle at 5.79% to 5.90% of the workload's cell power.

One more remedy was tried on final-21's database after the sign-off (clock-split-2, not kept): a
sg13g2_buf_16 at the centre of the direct net's four eastern loads takes them over, so that the
direct driver sees one input at the east end of its net in their place. Routed and extracted, it
brings clk_core's latest sink to 3.037 ns, now in the gated branch at a kernel 20 register, and the
skew to 0.428 ns. The direct branch's far sinks therefore gain at least 0.07 ns, and the gated
branch's 626 late sinks are left at up to 3.037 ns. The change moves the arrivals of over a quarter of the
sinks, so it would need the setup and hold repairs again, and the gated branch would still be late.
It belongs in the clock tree stage with the rest of the mend.

Final-22: the clock ECO in passes
=================================

The old clock ECO stopped at the first sink that it could not mend. On final-21's database
(clock-dry-1) that was a register below the direct net's far-east leaf-group buffer at 3.108 ns, and
its clock path shows where the time goes (slow, with the 5% late derate):

.. code-block:: text

   pin                                            arrival   slew
   g_core_gate[0] clock gate, CLK                 0.833
   its output, GCLK                               1.131
   clock_gate_8_direct (buf_16), X                1.412
   leaf-group buffer at x 2,239, y 1,057 um, A    1.918     0.976
   the same buffer, X                             2.373
   third-level buffer, X                          2.668
   second-level buffer, X                         2.967
   first-level buffer, X                          3.106
   u_transform_engine/skew_lane0[73], CLK         3.108

The latest register outside that net, in kernel 20, lay behind a local gate whose sg13g2_buf_8
drove a second-level buffer over 1 mm away (0.217 ns of wire, 0.485 ns of slew), below the gated
branch's net (0.199 ns of wire). Neither path has a balancing cell left that the floor allows to be
taken out. The clock ECO now gives each load of such a long net a driver of its own beside the
old driver, passes over sinks that it can't mend, and works in passes on the routed result (plan,
Repair after the tree).

The own clock report times arrivals with the functional constraints, so it includes their 5% late
derate and the ports' driving cells. Without the derate final-21's latest sink reads 2.960 ns and
the skew 0.476 ns (clock-derate-1), and the views' Liberty, written without derates or input
drivers, gives a clock tree path of 2.848 ns. The project keeps the derated figure as the one judged
against the 3.0 ns limit.

Run final-22 is final-21's databases through the first ECO round, then the new clock ECO and the
flow's later stages to GDS (flow of commit cff4acb).

.. list-table::
   :header-rows: 1

   * - Pass
     - clk_core on its input
     - Changes
     - Time
   * - 1
     - earliest 2.672 ns, latest 3.377 ns
     - seven long nets fed, 51 sg13g2_buf_16 (the engine's direct net, 0.543 ns of wire, its gated net,
       0.200 ns, four other gates' or groups' nets and one local gate's), 29 balancing cells out,
       63 nets routed again
     - 33 min
   * - 2
     - earliest 2.598 ns, latest 3.107 ns (the response SRAM u_cir, below the root gate g_core_gate[7])
     - 47 balancing cells out, 44 nets routed again
     - 28 min
   * - 3
     - earliest 2.598 ns, latest 2.954 ns
     - one balancing cell out, for a kernel 20 register 4 ps over the target
     - 30 min

The later stages then ran on the clock ECO's result:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - second ECO round
     - 73 min (34 min of it in the antenna round)
     - setup in func from -0.296 ns on the clock ECO's extracted wires to +0.202 ns on the repair's
       estimate, 61 endpoints, the correction queue's weak drivers again not buffered (RSZ-0075);
       580 nets routed again, 57 diodes
   * - hold
     - 29 min
     - 15 endpoints at fast, 4 hold buffers, 29 nets routed again
   * - antenna
     - 29 min
     - 4 nets over the ratio, one round, 7 diodes, none left
   * - wire ECO
     - 70 min, of it 24 min for the buffers' nets and 41 min for one antenna round
     - setup -0.197 ns before; six weak drivers of 317 to 534 um buffered, the correction queue's
       three of final-21 and three in the transform engine; 12 nets routed again, one antenna round, 1 diode
   * - final
     - 8 min, and the GDS
     - setup +0.101 ns in func at slow (a transform engine path to ``format_re[14]``), hold +0.048 ns
       at fast, in the final stage's extraction; 61% of the core in cells and macros

The final database's clock report (own-clocks-22) passes every figure:

.. code-block:: text

   insertion clk_core          2.953 ns  3.000 ns  ok    u_transform_engine/u_kernel20/spectrum[612]$_DFF_PN0_/CLK
   insertion clk_half          2.754 ns  3.600 ns  ok    u_clock_reset/u_half_sync/meta$_DFF_PN0_/CLK
   insertion clk_qtr           2.714 ns  3.600 ns  ok    u_frame_writer/tap[6]$_DFFE_PN0P_/CLK
   skew clk_core               0.351 ns  0.500 ns  ok
   skew clk_half               0.070 ns  0.500 ns  ok
   skew clk_qtr                0.238 ns  0.500 ns  ok
   crossing skew               0.275 ns  0.600 ns  ok

The latest sink is 47 ps inside the limit, 1 ps earlier than the clock ECO's last measurement before
its third pass (2.954 ns), and the earliest (2.602 ns) is in kernel 27. Not run on final-22 in this record: the sign-off, the views and
their read-back, the other own checks, the power account and the fast hold script. The wire ECO's
antenna round routed the whole die's first passes again for one net, so the stage took 70 minutes.
