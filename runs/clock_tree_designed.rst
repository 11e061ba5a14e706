===========================================
Scan stitching and the designed clock tree
===========================================

Scan chains
===========

Run place-4 stitched the eight chains after global placement and budgeted every scan port against
clk_core, as the functional constraints then did. Chain 7 runs on clk_sys, so its two ports were
timed between unrelated clocks:

.. code-block:: text

   Endpoint: scan_out[7] (output port clocked by clk_core)
      -3.350   slack (VIOLATED)
   Startpoint: scan_in[7] (input port clocked by clk_core)
      -3.804   slack (VIOLATED)

The ports of chain 7 are now budgeted against clk_sys in both modes, a quarter of the period each
way. Run place-5 then met them, and clk_core's setup at the slow corner moved from +0.009 ns
(place-3, no chains) to -0.067 ns. The floorplan check traces all eight chains from ``scan_in`` to
``scan_out`` (18,247 of 18,247 flops), and fails on a database with one chain cut (chain 3 then
reaches nothing after one flop). The scan shift simulation passed on the netlist of place-5 in
100 s.

Clock tree
==========

Run cts-2 built the stock tree on the database of place-4 and then moved the divider's two clock
registers to a buffer at the clk_core pin. The divided trees came from 8.2 ns to 4.0 ns, and delay
cells at the two bypass multiplexers landed them on the core mean (4.7 ns). Setup repair then started
from -0.67 ns at ``u_clock_reset/qtr_clock/D``: ``div_sync`` arrives 5 ns after the mean clock
arrival and now met a capture edge 4.2 ns early. The delay cells therefore go on the early tap first,
which leaves ``div_sync`` more time, and only the rest at the multiplexers.

Run cts-3 took the repeaters from 100 um to 200 um apart and stopped three times:

.. code-block:: text

   Error: cts.tcl, 19 key "clone_1_u_clock_reset/u_half_mux" not known in dictionary
   [ERROR ODB-0370] Attempt to disconnect term A1 of dont_touch instance u_clock_reset/u_qtr_mux
   Error: tetbury_ce.shift.sdc, 42 syn_cir_first already has an input delay with a reference pin,
   which OpenSTA can't replace or unset

The builder's net repair cloned the clk_half multiplexer, and a clone carries no generated clock.
Marking the multiplexers dont_touch stops the builder, which moves their clk_core inputs, so each
multiplexer now drives one sg13g2_buf_8 beside it instead. The shift constraints can't be read over
the functional ones, so hold repair in shift runs in an OpenROAD session of its own.

Run cts-4 ran the whole stage. The tree as built left four divided registers, the two reset
synchronizers among them, on the root buffer about 2 ns ahead of their domains, where the builder
reports no timing path (CTS-0179). Run cts-5 gives every register more than 0.3 ns ahead of its
domain's mean delay cells of its own. Its landing log:

.. code-block:: text

   tree as built
     clk_core   17635 sinks  min  4.000  mean  4.527  max  5.004 ns
     clk_half     290 sinks  min  5.274  mean  7.553  max  7.586 ns
     clk_qtr      272 sinks  min  5.359  mean  7.094  max  7.520 ns
   divider on the early tap
     clk_half     290 sinks  min  1.303  mean  3.582  max  3.615 ns
     clk_qtr      272 sinks  min  1.358  mean  3.093  max  3.518 ns
     clk_half lands -0.148 ns before the core mean
     clk_qtr lands -0.149 ns before the core mean

Hold repair added 2,791 buffers in shift (mostly flop-to-flop scan paths across gated branches) and
415 more in func.

.. list-table::
   :header-rows: 1

   * - Figure (clock report, placement parasitics)
     - Limit
     - cts-1
     - cts-5
   * - insertion, clk_core
     - 3.0 ns
     - 4.7 ns
     - 5.04 ns
   * - insertion, clk_half and clk_qtr
     - 3.6 ns
     - 8.0 ns
     - 4.69 and 5.49 ns
   * - skew, clk_core, clk_half, clk_qtr
     - 0.5 ns
     - not measured
     - 0.95, 0.25, 1.13 ns
   * - crossing skew, 514 register pairs
     - 0.6 ns
     - about 3.5 ns
     - 0.30 ns
   * - setup, slow corner
     - 0 ns
     - +0.003 ns
     - -0.056 ns (TNS -0.176 ns)
   * - hold, fast corner
     - 0 ns
     - -3.728 ns
     - +0.030 ns

The crossings now meet their skew limit and hold is repaired, but the insertion delays and the
skew within clk_core and clk_qtr do not meet the targets. The core tree passes through the root
clock gate (0.57 ns on sg13g2_slgcp_1, the only size the library offers) and, in the transform
engine, a second gate with a tree of its own, and the builder pads the shallower branches with about
170 delay buffers to balance them. Meeting 3.0 ns needs a trunk built by hand from the south hub,
with the local gates' subtrees kept to one level, which is not done.

Second pass (own-2 on final-6)
==============================

With the clock nets held to eight loads and the early divided sinks grouped behind buffers, the
divided trees' spread fell (skew 0.19 ns in clk_half, against 0.52 ns in own-1), but the clock
report now fails on the u_cir macro's clock pin, which arrives at 5.36 ns against a clk_core mean
near 4.5 ns:

.. code-block:: text

   insertion clk_core          5.360 ns  3.000 ns  FAIL  u_cir/u_macro/A_CLK
   skew clk_core               1.661 ns  0.500 ns  FAIL  u_cir/u_macro/A_CLK 5.360, ...
   crossing skew               1.247 ns  0.600 ns  FAIL  clk_qtr u_frame_writer/cir_req$_DFF_PN0_/CLK 4.114 to clk_core u_cir/u_macro/A_CLK 5.360

The path to that pin shows the cause: the root clock gate of the u_cir group (an sg13g2_slgcp_1,
the library's only size) drives a long wire to the tree's first buffer, and takes 1.47 ns where the
other gates take about 0.6 ns.

.. code-block:: text

   0.135    2.840 ^ u_clock_reset/delaybuf_109_clk_core/X (sg13g2_buf_16)
   1.474    4.313 ^ u_clock_reset/g_core_gate[7].u_gate/u_cell/GCLK (sg13g2_slgcp_1)
   0.621    4.934 ^ delaybuf_67_clk_core/X (sg13g2_buf_16)

The fix for the next pass is the one already used at the bypass multiplexers: a strong buffer
placed beside each root clock gate before the tree is built, so that the gate never drives the
trunk's wire. The builder's chain of more than ten delay buffers ahead of the gates also remains,
and with it the insertion delay.

Run signoff-3 on the same database found no port-skew miss in func any more, since ``div_sync`` is
now registered on the core tree before the divider. In shift it reported 564 divided-tree port
registers up to 8.21 ns against a mean of 4.06 ns at the slow corner. Each bypass multiplexer's
clk_core input is a sink of the core tree, so in shift the divided trees start at a core leaf,
about 4 ns late, where in func they start from the early tap. Moving those two inputs to the early
tap would bring shift within 0.4 ns of func (the divider's clock-to-output is skipped). The
divider's clock registers on the early tap also miss the clock slew limit at the typical corner
(289 ps against 150 ps), behind the tap's delay cells.

Tree built by hand
==================

The outline and the netlist of final-6 were placed again (place-7, setup -0.060 ns at the slow
corner with ideal clocks) and the tree was rebuilt by the flow's own clock stage, from a chain of
repeaters at the clk_core pin to each root gate and to the ungated registers. Trials cts-7 to cts-11
ran the stage on place-7 in scratch folders; the figures are the stage's own arrival report
(placement parasitics, slow corner, clk_core registers, divider aside) after the leaf trees and
before balancing.

Run cts-7 let the tree builder make every tree below the taps (``clock_tree_synthesis -clk_nets``).
Its trees are binary, with a buffer at each branch point and a repeater every 200 um, and the
transform engine's 9,770 registers span the whole middle band, so its direct tree was 17 buffers
deep. A register-bank gate that drove its group buffers across the engine took 0.94 ns with a
1.15 ns edge:

.. code-block:: text

     4    0.182    1.148    0.943    3.629 ^ u_transform_engine/u_kernel20/u_load_gate/u_cell/GCLK (sg13g2_slgcp_1)
     8    0.214    0.196    0.642    4.270 ^ local_gate_113_2_426220/X (sg13g2_buf_8)

Run cts-8 gave every register-bank gate a buffer beside it and compared the builder, with repeaters
500 um apart, against trees by place, eight loads a level behind a buffer at their centre. Run cts-9
kept the trees by place and gave each tap the shortest chain the pitch allows (three repeaters to
the transform engine, against eight before). Run cts-10 estimated and routed clock nets on Metal4 and
Metal5 (0.63 ohm/um against the platform's 2.49 for clock wires), which shortened the quadrant-wide
upper levels of the engine's tree from 0.75 to 0.3 ns. Its setup repair then started from -1.06 ns
at the memory steering's capture registers: a macro's clock pin shared a group buffer with registers
across the band, and its edge of 1.24 ns stretched the macro's access to 8.04 ns. Run cts-11 gave
each macro clock pin its own buffer and split the clk_half, clk_qtr and clk_sys roots into gated
and direct branches as at the transform engine; setup repair started from -0.42 ns at the same
endpoints.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - clk_core mean
     - clk_core max
   * - cts-7
     - builder below the taps, 200 um
     - 3.69 ns
     - 4.62 ns
   * - cts-8
     - builder at 500 um / trees by place
     - 3.63 / 2.92 ns
     - 4.27 / 3.57 ns
   * - cts-9
     - shortest chain to each tap
     - 2.77 ns
     - 3.43 ns
   * - cts-10
     - clock wires on Metal4 and Metal5
     - 2.27 ns
     - 2.77 ns
   * - cts-11
     - macro pins behind their own buffer, divided roots split
     - 2.27 ns
     - 2.77 ns

Balancing in cts-11 put eleven of the twelve taps behind delay cells (the transform engine sets the
target) and brought clk_core to a mean of 2.415 ns and a maximum of 2.766 ns, clk_half to 2.54 to
2.59 ns and clk_qtr to 2.33 to 2.64 ns after two landing cells.

Run cts-12 ran the committed stage in the flow. Hold repair in shift added 442 buffers (2,791 with
the builder's tree in cts-5) and 280 in func, and setup repair left -0.109 ns at two capture registers
of the memory steering. Global routing (grt-7) met setup (+0.048 ns) and hold (+0.050 ns) with no
overflow, and detailed routing (route-7) ended with no violation after 62 minutes, twice the time of
route-6, since every clock net now reaches Metal4.

The clock report on the routed database of route-7, extracted by the flow's final stage in a scratch
folder before any ECO (run own-3):

.. code-block:: text

   insertion clk_core          3.176 ns  3.000 ns  FAIL  u_transform_engine/u_kernel20/history[541]$_DFF_PN0_/CLK
   insertion clk_half          2.523 ns  3.600 ns  ok    u_frame_sequencer/drain/buffer[117]$_DFFE_PN0P_/CLK
   insertion clk_qtr           2.616 ns  3.600 ns  ok    u_frame_writer/fb_lanes[2]$_DFFE_PN0P_/CLK
   skew clk_core               0.798 ns  0.500 ns  FAIL  u_transform_engine/u_kernel20/history[541]$_DFF_PN0_/CLK 3.176, u_register_port/frames_done[7]$_DFF_PN0_/CLK 2.378
   skew clk_half               0.063 ns  0.500 ns  ok
   skew clk_qtr                0.301 ns  0.500 ns  ok
   crossing skew               0.343 ns  0.600 ns  ok    clk_qtr u_frame_writer/fb_data[28]$_DFFE_PN0P_/CLK 2.394 to clk_core u_fb0/u_macro/A_CLK 2.736

.. list-table::
   :header-rows: 1

   * - Figure (routed, extracted, slow corner)
     - Limit
     - own-2 (final-6)
     - own-3 (route-7)
   * - insertion, clk_core
     - 3.0 ns
     - 5.36 ns
     - 3.18 ns
   * - insertion, clk_half and clk_qtr
     - 3.6 ns
     - 4.50 and 4.43 ns
     - 2.52 and 2.62 ns
   * - skew, clk_core, clk_half, clk_qtr
     - 0.5 ns
     - 1.66, 0.19, 0.59 ns
     - 0.80, 0.06, 0.30 ns
   * - crossing skew
     - 0.6 ns
     - 1.25 ns
     - 0.34 ns

The divided trees and the crossings now meet their limits. clk_core misses by 0.18 ns of insertion
and 0.30 ns of skew: taps are balanced on their sinks' mean arrival, and inside the transform engine
the register banks behind their own gates land up to 0.8 ns after the earliest registers of the
ungated taps. Balancing on the latest arrival of each tap rather than the mean, and the engine's
gated branch against its direct one by the same rule, is the next step; it is not done.

Third attempt: groups by span, and subtrees balanced inside each tree
=====================================================================

The routed arrivals of route-7 (slow corner, extracted) were grouped by the head of the tree that
each register hangs from. The ungated taps, the unit gates and the engine's local gates all land
between 2.38 and 2.94 ns; the spread that fails the clock report is inside the engine's direct
branch, one tree of 9,770 registers behind ``clock_gate_8_direct``:

.. code-block:: text

   arrival (ns)   2.40  2.45  2.50  2.55  2.60  2.65  2.70  2.75  2.80  2.85  2.90 to 3.18
   registers       610  1522  1623  1381  1105   848  1111   736   586   134   114

Its 114 latest registers hang from eight first-level buffers under one second-level buffer. There a
first-level buffer (sg13g2_buf_8) drives 0.131 pF for five registers, against 0.019 pF for a typical
one, and its second-level buffer 0.283 pF: the halving by count had put registers several hundred
microns apart into one group. The clock slew failure of signoff-4 has the same cause, in the clk_qtr
tree: one first-level buffer drives u_qtr_sync's two registers near the hub and seven frame-writer
registers up to 1,200 um away (0.314 pF, 259 ps at its output at the slow corner).

Two changes follow from this, both in the clock-tree stage:

* a group of loads is halved again while its bounding box's half perimeter exceeds 200 um at the first
  level (600 um at the second, and so on), so a far register gets a buffer of its own;
* inside each tree, the subtrees under its second level (its first, in a tree of two levels) are
  balanced to the latest one by delay cells ahead of their buffers, the engine's 115 local gates
  first inside each tree and then against each other, before the gated and direct branches and the
  taps are balanced as before. The tolerance is 0.06 ns, about half the delay of the smallest delay
  cell.

The three trials, each on the placed database of place-7 and judged at the clock-tree stage on
estimated parasitics (scripts/clock_report.tcl with CLOCK_DB on cts.odb):

* cts-13 set the balancing target afresh at each step to the latest mean. A delay cell that
  overshot by less than the tolerance then became the new target, and the next step delayed the
  others again: the spread of subtree means stayed at 0.098 ns while 190 to 250 cells were added at
  each step, and clk_core's mean rose from 2.33 to 2.93 ns and its latest arrival to 3.43 ns. The
  run was stopped.
* cts-14 kept the target at the latest mean at the start of balancing. The subtrees settled in four
  steps (708 delay cells), and the clock report read 3.004 ns insertion and 0.402 ns skew on
  clk_core. The remaining spread lay between the engine's local gates (2.63 to 3.00 ns), whose trees
  are one to three levels deep and were not balanced against each other, and a stale target raised
  both of the engine's branches once.
* cts-15 balances the local gates against each other as well, and lets the target fall with the
  latest mean but never rise above its start.

.. list-table::
   :header-rows: 1

   * - Figure (clock-tree stage, estimated, slow corner)
     - Limit
     - cts-12
     - cts-15
   * - insertion, clk_core
     - 3.0 ns
     - 2.832 ns
     - 2.926 ns
   * - skew, clk_core
     - 0.5 ns
     - 0.524 ns
     - 0.220 ns
   * - insertion, clk_half and clk_qtr
     - 3.6 ns
     - 2.534 and 2.683 ns
     - 2.722 and 2.949 ns
   * - skew, clk_half and clk_qtr
     - 0.5 ns
     - 0.021 and 0.308 ns
     - 0.021 and 0.159 ns
   * - crossing skew
     - 0.6 ns
     - 0.294 ns
     - 0.229 ns
   * - setup after the stage's repair, slow corner
     - 0 ns
     - -0.109 ns
     - +0.002 ns
   * - hold buffers, shift and func
     -
     - 442 and 280
     - 337 and 229

On route-7, routing and extraction added 0.34 ns to clk_core's insertion and 0.27 ns to its skew
against cts-12's estimate, so cts-15's insertion is not expected to meet 3.0 ns once routed: the
engine's registers sit four buffer levels below a gate that is itself three repeaters from the pin,
and the library's fanout limit of eight sets the depth.

Port skew in shift at the divider's clock registers
===================================================

signoff-4 fails the port skew in shift only at ``u_clock_reset/half_clock`` and
``u_clock_reset/qtr_clock`` (0.25 ns against a mean of 2.46 ns, 2.21 ns apart against 1.2 ns),
among 18,204 port registers. In ``test_mode`` every register's reset comes straight from its port
(``core_reset_n = test_mode ? rst_core_n : core_sync_n`` in rtl/clock_reset.sv), and shift budgets
every port, so in shift every register is a port register through its reset. The two divider
registers sit on the early tap on purpose: a divided clock leaves its register one clock-to-output,
an inverter and a multiplexer later than clk_core, and its tree of about 280 registers spread over
1.2 mm takes another 1.3 to 1.6 ns, so the divider must be clocked about 2 ns ahead of the core
tree for the divided trees to land within the crossing skew limit (0.6 ns, judged in func). Moving
the early tap to within 1.2 ns of the core mean would put the divided trees about 0.9 ns after the
core tree and fail the crossing skew.

No tree can meet both limits while the divider's registers take their reset from the port in
``test_mode``. In ``test_mode`` the bypass multiplexers ignore the divider, so its two clock
registers need no reset there: an RTL change that holds their reset inactive in ``test_mode``
would take them off the port paths in shift. That is an RTL change after freeze, with a full pass
from synthesis; it is not made.

Routed (route-8) and measured (own-5)
-------------------------------------

cts-15 was carried through global routing (grt-8: setup +0.024 ns, hold +0.046 ns, no overflow) and
detailed routing (route-8: no violation in 58 minutes, 45 antenna nets). The ECO stage's extraction
session wrote route-8's SPEF, and the clock report read it beside route-8's database:

.. code-block:: text

   insertion clk_core          3.206 ns  3.000 ns  FAIL  u_cir/u_macro/A_CLK
   insertion clk_half          2.707 ns  3.600 ns  ok    u_frame_sequencer/drain/word1[35]$_DFF_PN0_/CLK
   insertion clk_qtr           2.888 ns  3.600 ns  ok    u_frame_writer/fb_addr[0]$_DFFE_PN0P_/CLK
   skew clk_core               0.492 ns  0.500 ns  ok    u_cir/u_macro/A_CLK 3.206, u_register_port/frames_dropped[6]$_DFF_PN0_/CLK 2.715
   skew clk_half               0.063 ns  0.500 ns  ok
   skew clk_qtr                0.213 ns  0.500 ns  ok
   crossing skew               0.471 ns  0.600 ns  ok    clk_qtr u_frame_writer/cir_data[20]$_DFFE_PN0P_/CLK 2.735 to clk_core u_cir/u_macro/A_CLK 3.206

.. list-table::
   :header-rows: 1

   * - Figure (routed, extracted, slow corner)
     - Limit
     - own-3 (route-7)
     - own-5 (route-8)
   * - insertion, clk_core
     - 3.0 ns
     - 3.18 ns
     - 3.21 ns
   * - skew, clk_core, clk_half, clk_qtr
     - 0.5 ns
     - 0.80, 0.06, 0.30 ns
     - 0.49, 0.06, 0.21 ns
   * - crossing skew
     - 0.6 ns
     - 0.34 ns
     - 0.47 ns

The skew within clk_core now meets its limit, with 8 ps to spare; the latest sink is the u_cir
macro's clock pin, which has a buffer of its own. Insertion on clk_core still misses by 0.21 ns, as
the estimate at the tree stage foretold: this is the third attempt, each with its record here, and
the depth that the fanout limit sets is what limits it. Meeting 3.0 ns would need fewer levels below
the engine's gate, which the library's fanout limit of eight does not allow, or the clock pin and hub
nearer the engine, which the frozen floorplan and the interface fix.

Port skew in shift: the divider's clock flops off the chains (fourth attempt)
-----------------------------------------------------------------------------

signoff-8 and signoff-9, on the RTL of commit 9ee9809, still fail the port skew in shift at the same
two registers, 2.63 ns against 1.2 ns:

::

   clocks  port skew, shift, slow: u_clock_reset/half_clock and qtr_clock at 0.24 ns against a mean of 2.87 ns

Holding their reset inactive in ``test_mode`` took them off the reset ports' paths, but the shift
mode leaves ``scan_en`` free, and as scan flops their SCE pins take it; so they stay port registers.
They are the only registers on the early tap, and the tap must stay about 2 ns ahead of the core tree
for the divided trees to land (see above).

The fix: the divider's two clock flops are not scanned. Each generates a divided clock at a bypass
multiplexer's A0 input, which ``test_mode`` switches to clk_core, so in test mode their outputs reach
no register and they need no controllability or observability through a chain; clock-generating
flops are commonly left off scan chains for this reason. flow/scan.tcl finds them by query (the flop
behind A0 of each multiplexer that ``test_mode`` selects with clk_core on A1) and leaves them as
sg13g2_dfrbpq_1. The clock-tree stage accepts either flop cell where it looks for them. The two own
checks that judged "every flop a scan flop" now accept a non-scan flop only where it is such a
divider clock flop, and name it:

- scripts/check_floorplan.tcl on place-9: ``ok scan_flops 18254 flops, 2 divider clock flops off
  the chains``, ``ok chained_flops 18252 of 18252 scan flops on the chains``. On a copy of place-9
  with u_half_mux's S pin moved to ``scan_en`` it fails: ``FAIL scan_flops ... 1 others not
  sg13g2_sdfrbpq_1 {u_clock_reset/half_clock$_DFF_PN1_}``.
- scripts/scan_shift.py on place-9's netlist passes (eight chains, 88 s) and names the two flops;
  on the same netlist with u_half_mux's S pin on ``scan_en`` it fails: ``error 1 flops are not scan
  flops (u_clock_reset/half_clock$_DFF_PN1_)``.

The chains hold 18,252 flops instead of 18,254 (chain 6 and the clk_core chains are as before in
count: 2,940 each for chains 0 to 5, 562 for chain 6, 50 for chain 7).

Measured on final-12, the routed and extracted database of eco-19 on this flow (signoff-10a, clocks
check): the port skew in shift is met at every corner, and the clocks check passes with nothing under
its pending row, which is removed.

.. code-block:: text

   pass port_skew/shift/slow_1p08V_125C/clk_core: 0.55696 ns (at most 1.2),
        u_frame_writer/sample_re[0]$_DFF_PN0_/CLK at 2.098, mean 2.655; 0 of 18202 port registers over
   pass port_skew/shift/typ_1p20V_25C/clk_core: 0.37494 ns (at most 1.2)
   pass port_skew/shift/fast_1p32V_m40C/clk_core: 0.28587 ns (at most 1.2)

.. list-table::
   :header-rows: 1

   * - Port skew in shift, slow corner
     - Run
     - Registers over 1.2 ns
   * - 4.15 ns
     - own-2 (stock tree)
     - the divider's clock registers
   * - 2.63 ns
     - signoff-8, signoff-9 (third attempt: reset held inactive in test_mode)
     - the divider's two clock registers
   * - 0.557 ns
     - signoff-10a (fourth attempt: the two clock flops off the chains)
     - none of 18,202

The clock report on final-13 (own-10), the same tree with the ECO's margins, the hold stage and the
antenna stage after it:

.. code-block:: text

   insertion clk_core          3.065 ns  3.000 ns  FAIL  u_memory_steering/g_capture[6].capture[2]$_DFF_PN0_/CLK
   insertion clk_half          2.809 ns  3.600 ns  ok    scan_lockup_6/GATE_N
   insertion clk_qtr           2.725 ns  3.600 ns  ok    u_frame_writer/fb_data[19]$_DFFE_PN0P_/CLK
   skew clk_core               0.404 ns  0.500 ns  ok    ... capture[2] 3.065, u_transform_engine/g_multiplier[11].u_multiplier/b_q[9] 2.660
   crossing skew               0.438 ns  0.600 ns  ok    clk_qtr u_frame_writer/cir_data[2] 2.598 to clk_core u_cir/u_macro/A_CLK 3.036

own-9 read 3.425 ns and 0.734 ns on final-11, the previous pass with the same tree stage inputs.
The two passes differ from the ECO stage on; why the clock report moved by 0.36 ns between them was
not looked into. Skew within clk_core is within its limit again; the insertion delay misses by 65 ps
at the steering's capture registers. That miss was not worked on in this pass.

The clock path to that register on final-13, read with OpenSTA at the slow corner (final_slow.spef,
func constraints): the repeater chain from the pin reaches its tap at 1.19 ns; five balancing cells
then stand between the tap and the gate of g_core_gate[5] (an sg13g2_dlygate4sd2_1, an
sg13g2_dlygate4sd1_1 and three sg13g2_buf_2, 0.86 ns together); the gate's output reaches 2.26 ns, its
strong buffer 2.50 ns, and the leaf adds a first-level sg13g2_buf_16 (0.31 ns), a leaf balancing
sg13g2_buf_2 (clock_balance_29430370, 0.125 ns) and the sg13g2_buf_8 that drives the register
(0.13 ns), 3.065 ns in all. The balancing that delays this branch to meet the transform engine's
deeper branches therefore also sets the latest arrival. Taking a balancing stage off the latest leaves
would bring them earlier at the cost of skew against the engine's registers; this was not tried, and
it needs the routed database's extraction to judge.

Fourth attempt: a clock ECO between the ECO's rounds
====================================================

The stage ``clock_eco`` (flow/clock_eco.tcl) runs on the first ECO round's routed database with its
slow extraction. A root gate's branch whose latest sink arrives after 2.95 ns (the limit less 50 ps
for the later rounds) loses balancing cells between its tap and its gate, nearest the gate first, as
long as its earliest sink stays no earlier than the domain's earliest; only the changed clock nets
are routed again, and the second ECO round then repairs setup and hold on the new arrivals. It was
run as clock_eco-1 on eco-18's database (the ECO's first round of final-13, the RTL of commit
9ee9809), in 10 minutes, and took out one sg13g2_buf_2 ahead of each of two gates:

.. code-block:: text

   clk_core: 17650 sinks, earliest 2.660 ns, latest 3.065 ns, target 2.950 ns
   u_clock_reset/g_core_gate[0].u_gate/u_cell: 13326 sinks, 2.660 to 2.990 ns: expected 2.660 to 2.990 ns
   u_clock_reset/g_core_gate[5].u_gate/u_cell: 130 sinks, 2.921 to 3.065 ns: take out
       u_clock_reset/g_core_gate[5].u_gate/clock_balance_94431020, sg13g2_buf_2, 0.118 ns
   u_clock_reset/g_core_gate[7].u_gate/u_cell: 33 sinks, 2.869 to 3.036 ns: take out
       u_clock_reset/g_core_gate[7].u_gate/clock_balance_95031026, sg13g2_buf_2, 0.113 ns
   cells taken out 2, nets routed again 2

Gate 0, the transform engine's branch, is later than the target too, but it has no balancing cell
ahead of its gate and holds the domain's earliest sink, so it is left as it is. The second round,
the hold and antenna stages and the final stage followed (final-14, 58 minutes from the clock ECO to
GDS beside another flow run). The own clock report on final-14 (own-12, the clock report alone):

.. code-block:: text

   insertion clk_core          2.990 ns  3.000 ns  ok    u_transform_engine/cir_read_sample_q[5]$_DFFE_PN0P_/CLK
   insertion clk_half          2.809 ns  3.600 ns  ok    scan_lockup_6/GATE_N
   insertion clk_qtr           2.725 ns  3.600 ns  ok    u_frame_writer/fb_data[19]$_DFFE_PN0P_/CLK
   skew clk_core               0.330 ns  0.500 ns  ok    ... cir_read_sample_q[5] 2.990, ... g_multiplier[11].u_multiplier/b_q[9] 2.660
   crossing skew               0.342 ns  0.600 ns  ok    clk_qtr u_frame_writer/cir_data[2] 2.598 to clk_core u_cir/u_macro/A_CLK 2.940

The sign-off's slack, clocks, electrical, antenna and corners checks on final-14 (signoff-17, a
partial run) pass: setup +0.110 ns and hold +0.043 ns, as on final-13; port skew in shift 0.557 ns.
The latest clk_core sink is now the transform engine's, 10 ps under the limit; that branch's depth is
the one the library's fanout limit sets, so a later change to its leaves could take the figure over
the limit again.
