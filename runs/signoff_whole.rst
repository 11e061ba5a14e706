============================
The first whole sign-off run
============================

Run signoff-2 judged the routed database and GDS of run final-5 (flow of commit b3a9319) with every
check of the sign-off, in both modes at the slow, typical and fast corners. It was started with
``signoff run signoff/tetbury_ce.toml -D build=PATH --record -j 6``, where PATH held a copy of that
build's synthesized netlist, final database and GDS, so that the flow could go on in the build
folder meanwhile. It took 63 minutes and ended:

.. code-block:: text

   SIGNOFF OPEN tetbury_ce (not signed off): 21 passed; open: gatesim, size, antenna, power, ir,
   slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every check that failed is on the pending list with its figure, so the verdict is OPEN rather than
FAIL. The figures of the run are in signoff.csv (written by ``--record``).

What changed from signoff-1
===========================

signoff-1 had run the kit's extra DRC rules as well, one part a thread, and after more than two and
a half hours on the 3.4 x 2.4 mm die (870,000 instances, 716,000 of them fill) two parts had still
not finished. A release run leaves those rules out above 10,000 cells, and the configuration now
does the same (``[decks] extra_rules = false``), which every run prints:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2983 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked

The main rules and the two latch-up parts found no marker, and lvs passed all 12 items, so the
routed database, its GDS and its netlist agree. crossings now passes 9 of 9 with the entries of
commit 5d779c6.

Misses
======

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -0.724 ns slow (transform engine), hold -0.418 ns slow at SRAM address pins, -0.425 ns in
       shift at scan_in[6]
     - the final views come from the routed database before any repair on extracted wires
   * - electrical
     - 409 pins over the slew limit at the slow corner, worst 5.44 ns against 2.51 ns; 9 over the
       fanout limit
     - nets from the transform engine to the memory steering detour about three times their
       placed length; the landing buffer with 63 loads and the tree builder's top buffers of small
       gated trees (16 and 32 loads)
   * - clocks
     - port skew 2.98 ns at the divider's clock registers in func and 4.69 ns in shift; clock slew
       1.54 ns
     - the divider's clock registers sit on the early tap and take div_sync; the overloaded landing
       buffer
   * - antenna
     - 55 nets, ratio up to 274 against 200
     - no antenna repair on the routed wires yet
   * - gatesim, power, ir
     - 2 of 24 runs pass
     - the divided-clock race of gatesim_first.rst
   * - size
     - 117,430 cells against 93,000
     - the kernels' exact arithmetic, synthesis_first.rst

The second whole run
====================

Run signoff-3 judged final-6, the database of the changed RTL (gatesim_first.rst) after the repair
at global route and the ECO stage, with ``--record -j 10``. It took 68 minutes and ended:

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed, 577 s
           fail pending/*: nothing fails under the pending row tetbury_ce:gatesim: remove the row
   FAIL  power        4 of 5 items passed, 2305 s
   FAIL  ir           2 of 3 items passed, 3869 s
           note: static, with ideal supplies: VSS over its 94 pin shapes on TopMetal1; VDD over its 95 pin shapes on TopMetal1
   SIGNOFF FAIL tetbury_ce (not signed off): 20 passed; failed: gatesim, power, ir; open: mutants,
   size, antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The three failures are the pending file's own rows: gate-level simulation passed all 24 runs on both
netlists, and power (113.0 mW in the workload) and IR drop (0.72 mV, 0.06%) ran and passed, so the
rows were removed. The IR figure takes the supplies as ideal at the block's pin shapes, so it says
little about the chip's grid.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-2 (final-5)
     - signoff-3 (final-6)
   * - slack
     - setup -0.724 ns; hold -0.418 ns slow, -0.143 ns fast; shift -0.425 ns
     - setup -0.374 ns (48 endpoints); hold -0.660 ns slow, -0.421 ns typical, -0.263 ns fast, all at
       the u_cir macro's inputs
   * - electrical
     - 409 slew, 60 capacitance, 9 fanout pins
     - 42 slew, 19 capacitance, no fanout pin
   * - clocks
     - port skew 2.98 ns in func, 4.69 ns in shift; clock slew 1.54 ns
     - port skew in func passes; 4.15 ns in shift; clock slew 289 ps at the divider's clock registers
   * - antenna
     - 55 nets
     - 2 nets
   * - gatesim, power, ir
     - 2 of 24; not run
     - 24 of 24; pass
   * - mutants
     - 26 of 30 with clock_reset kept out
     - 25 of 30 with clock_reset in the draw

signoff-7 on final-9
====================

signoff-7 was the whole run on final-9, the final database after the ECO's second round (eco-14 on
eco-13), from a checkout of commit 930249f with 6 jobs, beside the flow of place-8 onwards. It took
123 minutes and wrote runs/signoff.csv with ``--record``. Its function checks ran on the RTL of
commit 9ee9809, whose only change holds the divider's two clock registers out of reset in test_mode.
The layout's netlist comes from the RTL before it, and equivalence, compared in func, passes.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5557 s
   PASS  lvs          12 of 12 items passed, 6242 s
   PASS  routing      6 of 6 items passed, 7380 s
   PASS  ir           2 of 2 items passed, 7190 s
   OPEN  slack        41 of 42 items passed, 3174 s
           fail setup/func/slow_1p08V_125C: -0.036764 ns (at least 0), u_spill_convolver/u_correction/tap_select[0]$_DFFE_PN0P_/Q
           to u_spill_convolver/u_correction/queue[14]$_DFFE_PN0P_/D; 3 of 37941 endpoints miss, by 0.05243 ns in all
   OPEN  electrical   11 of 19 items passed, 3160 s
           fail slew/func/slow_1p08V_125C: 29 pins over; worst test_enable_3_426462/A 2.987 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst fanout33353/X 443.5 fF (at most 300)
   OPEN  clocks       20 of 22 items passed, 5482 s
           fail port_skew/shift/slow_1p08V_125C/clk_core: 2.5174 ns (at most 1.2), u_clock_reset/half_clock$_DFF_PN1_/CLK at 0.2462
   OPEN  mutants      1 of 2 items passed, 6269 s
   SIGNOFF FAIL tetbury_ce (not signed off): 23 passed; failed: antenna, record; open: mutants, slack,
   clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

The two failures are pending rows with nothing failing under them: no antenna net is left, and the
record was written by this run. Both rows are removed, so the same run would now end open. The lock
check was not applicable because the checkout had no locked limits beside it; the project's own copy
of the limits was used.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-5 (eco-12, 340 open nets)
     - signoff-7 (eco-14)
   * - slack
     - setup -0.151 ns; hold -0.025 ns
     - setup -0.037 ns (3 endpoints); hold passes
   * - electrical
     - 37 slew, 7 capacitance pins
     - 29 slew, 3 capacitance pins
   * - antenna
     - 5 nets
     - passes
   * - routing, LVS, parasitics
     - fail on 340 opens
     - pass
   * - clocks
     - clock slew 188 ps; shift port skew 2.20 ns
     - clock slew passes; shift port skew 2.52 ns
   * - IR drop
     - 0.050% VDD, 0.036% VSS
     - 0.05% VDD (0.58 mV), 0.04% VSS (0.47 mV)
   * - power, workload
     - 99.7 mW
     - 102.3 mW

The 29 slew pins lie on five nets. The worst is the test enable's root, an sg13g2_or2_1 driving
473 fF to the four top buffers of its tree and four antenna diodes, 2.99 ns. That net is constant in
func and in shift, and the ECO's repair skips constant nets. Two are nets of the memory steering that
the second round split for fanout behind an sg13g2_buf_1 each (fanout33353 and fanout33355), sized
before the nets had wires: routed, the first spans about 2 mm down the west macros and loads its
buffer with 443 fF. The last two are a steering net at 2.58 ns and one data pin of u_fb2 at 0.66 ns
against the macro's 0.60 ns. A trial repair on eco-14 with the case analysis lifted and with sg13g2_buf_1,
sg13g2_buf_2 and the delay cells kept out sized the gate to sg13g2_or2_2 and the buffers to
sg13g2_buf_4 and sg13g2_buf_8. Without the delay cells kept out it picked sg13g2_dlygate4sd3_1 for
fanout buffers. The ECO stage now does both (commit 6457293). It has not run in that form.

The own checks on final-9 passed: scan shift through the eight chains (18,254 flops), the reset check
on the RTL of commit 9ee9809, and idle power at 4.13% of the workload (own-8). The clock report
(own-7) fails on clk_core's insertion delay alone, 3.20 ns.

signoff-11 and signoff-12 on final-13
=====================================

``make signoff`` (with ``--record``) and ``make release`` were started side by side on final-13, each
at -j 6. After 50 minutes the kernel's out-of-memory killer stopped the sign-off's main process of
the first (15 GB resident) and then the second, so neither reached a verdict:

.. code-block:: text

   Out of memory: Killed process 17771 (python3) total-vm:19593580kB, anon-rss:15357220kB

The checks that had finished in signoff-11 all passed: lock, design, size, structure, bench, equiv,
antenna, placement, crossings, coverage, gatesim (24 of 24), parasitics, electrical, corners and
slack (42 of 42). The own checks of ``make signoff`` finished (own-10). signoff-12 then ran the
remaining checks but the mutants, alone at -j 10, in 34 minutes:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 637 s
   PASS  power        4 of 4 items passed, 952 s
   PASS  exceptions   3 of 3 items passed, 1245 s
   PASS  constrained  19 of 19 items passed, 1245 s
   PASS  clocks       22 of 22 items passed, 1245 s
   PASS  sdc          23 of 23 items passed, 1246 s
   PASS  macros       15 of 15 items passed, 1248 s
   PASS  lvs          12 of 12 items passed, 1765 s
   PASS  ir           2 of 2 items passed, 1893 s
   PASS  drc          3 of 3 items passed, 1959 s
   PASS  routing      6 of 6 items passed, 2034 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       7 of 7 items passed, 0 s
   ERROR goals        0 of 2 items passed, 0 s
         error bench_frame_cycles: this run measured no figure bench_frame_cycles; ...
         error die_area_um2: this run measured no figure die_area_um2; ...

The goals check fails in a partial run that leaves out the checks measuring its figures. signoff-13
ran it with those checks (bench, placement and goals, 2 minutes): all three pass, with the frame at
48,650 core cycles and the die at 8,362,900 um2. signoff-11 had not finished the rtl check either, and
signoff-12 left it out; signoff-14 ran it alone (12 minutes): it passes, 6 of 6 items, compared with
scan_en and test_mode at 0 and the scan outputs left out, as the check notes. The mutants were not rerun on final-13: mutants-4, the same day on the same RTL
and bench, read 25 of 30. IR drop is 0.047% on VDD (0.558 mV) and 0.042% on VSS (0.50 mV), power
102.0 mW. No single run gives this pass's verdict; the next whole run must run alone.
