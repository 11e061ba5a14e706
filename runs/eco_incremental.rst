==========================================
An ECO that keeps the untouched wires
==========================================

The ECO stage of the flow removes every signal wire and routes the whole design again, clock nets
included, because the detailed router could not read back its own jogs to off-grid macro and port
pins (DRT-1010) after an incremental attempt, and because the legalizer had moved existing cells
under kept wires (1,430,888 violations in the first incremental pass of eco-7). Both causes lie in
how that attempt was built:

* its database had been written after ``extract_parasitics``, which drops the router's patches, so
  the jogs that the router had written were gone when it read the wires back;
* every cell was free during ``detailed_placement``, so the legalizer moved existing cells to make
  room for new ones, under wires that were kept.

Trial eco-11 ran an ECO built against both causes on the routed database of route-7, in a scratch
folder with 4 threads, in the functional mode only:

1. the routed wires are extracted in a session of their own, which writes the slow and fast SPEF
   (scaled as the sign-off scales them) and no database;
2. a second session reads route.odb and that SPEF, removes the fill, holds every placed cell FIRM,
   opens incremental global routing, and repairs slew, capacitance, setup and hold;
3. the cells that the repair added or resized are set free and legalized alone, into free sites, and
   every other cell is set back to PLACED;
4. the wires of every net that reaches a new or resized cell are removed, incremental global routing
   is closed, fill is placed again, and the router runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-7
     - eco-11
   * - new or resized cells
     -
     - 555
   * - nets routed again
     -
     - 1,170 of about 150,000
   * - setup, slow corner, before the router (new nets estimated)
     - -1.305 ns
     - -0.175 ns
   * - hold, fast corner, before the router
     - -0.080 ns
     - +0.050 ns
   * - router violations after its first iteration
     - 35,417 (full route)
     - 5,255
   * - router iterations to no violation, time
     - 5, 62 min on 8 threads (full route)
     - 5, 31 min on 4 threads
   * - DRT-1010 or other router errors
     -
     - none
   * - antenna nets by check_antennas after the router
     - 61 pin violations
     - 113 nets, 121 pins (no antenna round in the trial)
   * - setup, slow corner, extracted after the router (flow's final stage, scaled as the sign-off)
     - -1.305 ns
     - -0.162 ns, in the spill convolver's correction queue
   * - hold, fast corner, extracted after the router
     - -0.080 ns
     - -0.069 ns, ``scan_in[6]`` to u_half_sync's first stage
   * - pins over the slew and capacitance limits (flow's report, slow corner)
     - 71 and 10 (signoff-4)
     - 26 and 7

The router read every kept wire back and reached no violation in five iterations: the two causes are
gone. The trial left out shift's hold and the antenna round, and the fill was placed again before the
router. The flow's ECO stage now follows the trial: an extraction session that writes only SPEF; a
shift session that reads route.odb and that SPEF, holds the placed cells, repairs hold, legalizes the
new cells alone and lists the nets they reach; and the functional session, which opens incremental
global routing, takes those nets as changed, repairs, legalizes again, removes the wires of every
changed net, closes global routing, places fill, routes, and runs one antenna round the same way.
The shift session and the antenna round in that form have not run yet. The stage also routes again
every net whose pins changed, found by comparing each net's pins before and after the repair: a
removed buffer or a pin swap changes nets whose cells all stay as they were, and the trial, which
took only the nets of new and resized cells, would have left such a net with its old wires (its repair
removed no buffer). That comparison was seen to take a net whose pin was disconnected, with no cell
changed, on the database of cts-12; it has not run in an ECO.

eco-12: the stage end to end, and 340 open nets
===============================================

eco-12 ran the stage as committed then (``make gds`` on route-7, 8 threads): extraction 162 s, the
shift session 284 s, the functional session 61 min, then final and GDS.

* The shift session changed 377 cells (hold repair at a margin of 0.05 ns) and 753 nets.
* The functional session repaired 209 nets for slew, capacitance and fanout (43 cells resized,
  186 buffers), took setup from -1.305 to -0.175 ns (45 cells resized, 32 pin swaps; it could not
  buffer the last kernel20 drivers, RSZ-0075, and stopped with RSZ-0062), and added 6 hold buffers:
  278 cells and 671 nets. With the shift nets, 1,423 nets were routed again.
* The router reached no violation in four iterations. check_antennas then found 112 nets; the
  antenna round inserted 158 diodes, 14 jumpers on 7 nets and one more diode, the router reached no
  violation again (11 min), and 5 antenna nets remained.

The whole sign-off run on its GDS (signoff-5) found the layout open:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 340 of 141806 loaded nets have no or partial parasitics (unrouted or open?)
   FAIL  routing      5 of 6 items passed
           fail opens: 340 of 150252 signal nets open
   FAIL  lvs          11 of 12 items passed
           fail opens: 340 opens

All 340 nets are among the 753 that the shift session changed. In that session's database none of
the 753 had a wire, 412 still had their guides from the first routing, and 341 had neither. Global
routing, opened in the functional session, takes a net that
is reconnected there as changed only when the net already has guides: a test on the shift
database with five of the nets left all five without guides after ``global_route
-start_incremental``, a reconnection of each and ``-end_incremental``. The nets with guides were
routed, and one net without was changed again by the functional repair. The shift session now opens incremental global
routing around its own repair, as the functional session does: in a test on route-7, all 753
changed nets left it with guides and without wires. The functional session's router then routes them
with its own. The stage also fails now when any signal net of two or more pins has no wire after
the antenna round; that check finds the 340 nets on eco-12's final database and none on route-7.

Apart from the open nets, signoff-5 read, on extraction from the layout as drawn: setup -0.151 ns at 3
endpoints in the transform engine's 20-point kernel (TNS -0.30 ns), hold -0.025 ns at one endpoint at
the fast corner in both modes, 37 pins over the slew limit and 7 over capacitance, 5 antenna nets, and
the same clock misses as signoff-4. Those figures include the 340 open nets without their wires, so
they are not the figures of a closed layout.

eco-13: the mended stage on route-8
===================================

eco-13 ran the mended stage (flow of commit bd1f99c, 8 threads, beside other runs) on route-8, the
routed database of the third clock tree:

* the shift session, now inside incremental global routing, changed 438 cells and 876 nets in 401 s;
* the functional session repaired 224 nets for slew, capacitance and fanout (38 cells resized, 202
  buffers), took setup from -1.154 to -0.185 ns (22 cells resized, 17 pin swaps; again stopped at the
  kernel20 lane's carry chain, RSZ-0062), and added 8 hold buffers: 269 cells, 618 nets, and with the
  shift nets 1,493 nets routed again;
* the router reached no violation in five iterations (4,441 after the first); check_antennas found 101
  nets, the antenna round inserted 151 diodes and 6 jumpers on 4 nets, and its router fell to 10
  violations by the seventh iteration, stayed there for about 35 iterations and then reached none;
* 3 antenna nets remained, and no net of two or more pins was left without a wire. The session took
  82 minutes.

The final stage then read setup -0.106 ns and hold -0.072 ns (fast corner, func) on its own
extraction, and the clock report on the final database (own-6) read clk_core insertion 3.20 ns, skew
0.49 ns and crossing skew 0.46 ns.

A partial sign-off run on final-8 (signoff-6, the slack, clocks, electrical, antenna, parasitics,
routing, LVS and DRC checks) found every loaded net annotated, so the parasitics check passes where
it failed on eco-12. It read setup -0.106 ns at 3 endpoints in the 27-point kernel (TNS -0.16 ns),
hold -0.092 ns at one scan-data endpoint from the memory steering's capture registers at the fast
corner, 66 pins over the slew limit and 14 over capacitance (the worst a buffer from the ECO's repair
driving 498 fF), and 3 antenna nets. Its routing and LVS checks pass: no signal net is open, and the
layout matches the netlist. The DRC check had not finished at the time of writing.

eco-14: a second round on eco-13
================================

signoff-6's worst paths showed why eco-13 left slew, capacitance and setup misses. The functional
session's repair sizes every buffer that it adds on a net without parasitics (EST-0027, wire-load
models), so its new buffers are sized for no wire at all. Routed, fanout33225 (sg13g2_buf_1) drove
329 fF with a 2.07 ns slew on the 27-point kernel's worst path, and fanout33199 (sg13g2_buf_1) drove
321 fF with a 2.02 ns slew in the core reset's tree:

.. code-block:: text

        8  328.7578    2.0688    1.6652    5.5147 ^ fanout33225/X (sg13g2_buf_1)
        1  136.4476    1.7467    1.4042   11.6177 ^ u_transform_engine/u_kernel27/u_stage1/u_butterfly/_5561_/Y (sg13g2_xnor2_1)
                                          -0.1059   slack (VIOLATED)

The stage therefore runs twice. The second round (eco2) takes the first round's database and repeats
extraction, shift's hold, the functional repair, routing of the changed nets and the antenna round,
now on the wires that the first round routed. eco-14 ran that round outside make on eco-13 (the scripts of
commit 930249f, 4 threads, beside the flow of place-8 onwards and the views' check), and final-9 and
its GDS followed:

* extraction 174 s; the shift session repaired 70 hold endpoints with 68 buffers (136 nets) in 219 s;
* the functional session found 33 slew, 9 fanout and 18 capacitance violations (15 cells resized, 32
  buffers in 45 nets). Setup then missed at 2 endpoints by at most 0.042 ns and was repaired to
  +0.013 ns with one pin swap, and 2 hold buffers were added: 49 cells, 84 nets, and with the shift
  nets 220 nets routed again;
* the router went from 1,647 violations to none in five iterations; check_antennas found 11 nets,
  the antenna round inserted 16 diodes, and its router reached none in four iterations. No antenna
  net and no net without a wire remained. The session took 111 minutes, about 12 of them for each
  router pass over the die at 4 threads.

.. list-table::
   :header-rows: 1

   * - Final stage's own extraction
     - final-8 (eco-13)
     - final-9 (eco-14)
   * - Setup, slow
     - -0.106 ns
     - -0.037 ns
   * - Hold, fast
     - -0.072 ns
     - +0.050 ns
   * - Antenna nets after the stage
     - 3
     - 0

The clock report on final-9 (own-7) reads as on final-8: clk_core insertion 3.20 ns, skew 0.49 ns,
crossing skew 0.46 ns.

eco-16 and eco-17: both rounds on the new RTL's layout
======================================================

``make gds`` ran both rounds on route-9 (the RTL of commit 9ee9809) with the stage of commit 6457293,
which keeps sg13g2_buf_1, sg13g2_buf_2 and the delay cells out of the slew, capacitance and setup
repair and lifts the case analysis for the slew and capacitance repair (8 threads).

.. list-table::
   :header-rows: 1

   * - Round
     - Shift session
     - Functional repair
     - Routing
     - After the round
   * - eco-16
     - 373 hold endpoints (worst -0.250 ns), 369 cells, 738 nets, 506 s
     - 180 slew, 29 fanout, 90 capacitance violations: 45 resized, 224 buffers in 245 nets; setup -0.480 ns at 18 endpoints, 21 resized, 17 pin swaps; 291 cells, 668 nets
     - 1,405 nets; 88 antenna nets, 162 diodes; 106 minutes
     - setup -0.315 ns, hold +0.051 ns (the second round's extraction); 4 antenna nets in signoff-8
   * - eco-17
     - 25 hold buffers, 50 nets, 359 s
     - 8 slew, 14 capacitance violations: 26 buffers in 34 nets; setup at 6 endpoints to +0.003 ns on the estimate
     - 8 antenna nets, 15 diodes, 0 in OpenROAD's check; 103 minutes
     - setup -0.237 ns at 5 endpoints, hold passes (signoff-9); 2 antenna nets in signoff-9

signoff-9 finds no slew or capacitance pin over its limit: keeping the smallest buffers out of the
repair closed that class. Setup is worse than on the older RTL's layout. The worst path runs in the
20-point kernel's lane 1 from out_copy_bank[20] through five fanout buffers and a chain of
single-drive gates (an sg13g2_nand3_1 at 0.89 ns and an sg13g2_xnor2_1 at 1.12 ns), and its capture
clock arrives 0.34 ns before its launch clock (2.65 against 2.99 ns). The repair read +0.003 ns
there on its estimate, and the routed wires took it back, as in earlier rounds. The sign-off's
antenna check finds 2 nets that OpenROAD's own check passed after the antenna round (ratios 390 and
266 against 200). Neither was studied further in this pass.

eco-18 and eco-19: margins, an antenna round every time, and two stages after them
==================================================================================

The flow was built again from synthesis on a new machine (place-10 to route-11, the same stage inputs
as place-9 to route-10, with the same figures: global route +0.027 ns setup, +0.043 ns hold, 35
antenna nets after the router). Two changes went into the ECO stage first (commit d090bc2), each
from the figures of eco-17 and signoff-9:

- The setup repair keeps a margin of 0.2 ns. eco-17 had repaired its worst endpoints to +0.003 ns on
  its estimate, and the extraction after its routing read -0.237 ns at the same endpoints: a repaired
  net is sized before it has a route, and its route is longer than the estimate.
- The antenna repair runs in every round, with its ratio margin of 30%, and the router runs again
  where it placed a diode or the check found a violation. Before, it ran only when OpenROAD's check
  found a violation, so the margin never applied once that check read 0.

Each step's start is now in the log. Both rounds ran with ``make gds`` at 8 threads, alone on the
machine.

.. list-table::
   :header-rows: 1

   * - Round
     - Shift session
     - Functional repair
     - Routing
     - After the round
   * - eco-18
     - 326 hold endpoints, 101 hold buffers, 305 cells, 610 nets
     - before: setup -0.782 ns, hold -0.074 ns; 147 slew, 24 fanout, 54 capacitance violations: 38
       resized, 180 buffers in 183 nets; setup at 144 endpoints to +0.200 ns on the estimate (98
       resized, 30 pin swaps); 26 hold buffers; 341 cells, 753 nets
     - 1,360 nets; antenna round: 59 nets over the ratio, 95 diodes; 6 nets left; 32 minutes in all
       (extraction 2, shift 2, repair 1, routing 9, antenna round 15)
     - setup +0.124 ns, hold +0.053 ns (the second round's extraction)
   * - eco-19
     - 34 hold endpoints, 14 hold buffers, 32 cells, 64 nets
     - 5 slew, 10 fanout, 2 capacitance violations: 13 buffers in 17 nets; setup at 6 endpoints to
       +0.209 ns on the estimate (3 resized, 3 pin swaps); 16 cells, 37 nets
     - 101 nets; antenna round: 8 nets, 21 diodes; 1 net left; 31 minutes
     - setup +0.110 ns, hold +0.043 ns (final-12)

The margin closed setup: +0.110 ns at the slow corner in final-12, where eco-17 gave -0.237 ns. The
whole stage now takes about an hour for both rounds on this machine, against 3.5 hours for eco-16 and
eco-17, which ran beside other runs on the earlier machine.

A partial sign-off run on final-12 (signoff-10a: slack, clocks, antenna, electrical, -j 8) then read:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 112 s
         fail nets: 1 nets break an antenna rule: u_memory_steering/_0902_ on Metal3 at
         u_memory_steering/_2803_/A (ratio 648.63, at most 200.00)
   PASS  electrical   19 of 19 items passed, 524 s
   OPEN  slack        41 of 42 items passed, 524 s
         fail hold/func/fast_1p32V_m40C: -0.005791 ns (at least 0), syn_cir_re[3] to
         u_frame_writer/cir_re[3]$_DFF_PN0_/D; 1 of 37934 endpoints miss
   FAIL  clocks       22 of 23 items passed, 722 s
         fail pending/*: nothing fails under the pending row tetbury_ce:clocks: remove the row

The antenna net is the one that eco-19's own check left (same net, same ratio): the sign-off and
OpenROAD's check now agree. The clocks row is in the clock tree record. Two stages follow the ECO's
second round from commit 5b9746d and 4b5e805:

- **hold** (flow/hold.tcl): the hold miss is on a port path that the ECO's two-corner sessions read
  at +0.05 ns. With both corners loaded, the port budgets' reference register (the register nearest
  the mean clock arrival at every loaded corner) and the divided clocks' latency are taken over both
  corners; the sign-off times one corner a session. The stage extracts the second round's database
  at the fast corner alone, in a session of its own, and repairs func hold with only the fast
  libraries and that extraction loaded (``CORNERS = fast`` for the stage). hold-1 found 42 endpoints
  under the 0.05 ns margin, inserted 5 hold buffers (41 cells new or resized, 82 nets routed again).
- **antenna** (flow/antenna.tcl): antenna rounds repeat on the hold stage's database until
  OpenROAD's check finds no net, at most three times. antenna-2 found 1 net, placed 1 diode, and
  its check then read 0 after one round.
