===========
Release 1.1
===========

Release 1.1 of Tetbury-CE is commit c9e4ae5, and it is the release to hand off. It is release 1.0
(commit b12da62) with ECO 1, which changes one rule of the register port. A write that clears
FRAMES_DONE, FRAMES_DROPPED, PHASE_MISMATCHES or REALIGNMENTS in the cycle of an event now keeps
that event, so the counter reads 1 (the interface document, "Where requests meet"). ECO 1 leaves
release 1.0's RTL and flow scripts unchanged. The change is the patch eco/eco1.patch, which make
applies to a copy, and the stage ``make eco1`` on release 1.0's final database. ECO 1 is a
functional ECO, because release 1.0 has no spare cells. eco1.rst derives the change and describes
the stage.
``make views`` writes release 1.1's views from ECO 1's database, and ``make views-1.0`` writes
release 1.0's.

Release 1.1 goes out from ECO 1's database, which `make signoff` built on a clean clone of that
commit with an empty build folder, by rebuilding release 1.0 from synthesis to GDS and then running
the ECO stage on its final database. ECO 1's sign-off gives SIGNOFF OPEN, and every check passes
but the whole-design mutant draw. It is the item that stays open in release 1.0 and the one item on
ECO 1's pending list. **The block is not signed off.**

The run
=======

Run signoff-19: ``make signoff THREADS=8 SIGNOFF="signoff run signoff/tetbury_ce.toml --record"
SIGNOFF_ECO1="signoff run signoff/tetbury_ce_eco1.toml --record"`` on a clean clone of commit
c9e4ae5, with an empty build folder and the lock beside the clone, alone on the machine but for
the mutants check of mutants-7 (from 0:01 to 0:17) and CI run ci-17 (from 0:28 to 0:41). It took
4 h 53 min (17,578 s), and make's exit status was 0.

.. list-table::
   :header-rows: 1

   * - Part
     - What
     - Time from the start
     - Verdict
   * - final-18
     - release 1.0 from synthesis to GDS: every stage, the ECO's two rounds with the clock ECO
       between them, the hold and antenna stages
     - 0:00 to 2:42
     - setup +0.110 ns at slow and hold +0.055 ns at fast in the final stage's own report, as final-16
   * - views-11
     - release 1.0's views (``make views-1.0``)
     - 2:42 to 2:48
     -
   * - eco1-stage-2
     - ECO 1: the patched copy synthesized and compared, the stage on final-18's database, its GDS
     - 2:48 to 3:07
     - 4 sg13g2_a21o_1 added, 0 removed, 16 nets rerouted (12 with new wires), 0 other nets, clock
       nets or supply wires changed; the patched database proved equal to the patched synthesis at
       57,917 endpoints
   * - views-12
     - release 1.1's views (``make views``)
     - 3:07 to 3:13
     -
   * - signoff-19a, own-15, rules-2
     - the whole sign-off of release 1.0 (signoff/tetbury_ce.toml, -j 6) beside the own checks on
       final-18 and the monitor bench
     - 3:13 to 4:05
     - SIGNOFF OPEN, on the mutants alone, with the lock check passing. Every own check passes;
       RULES PASS
   * - eco1-2, own-eco1-2
     - the whole sign-off of ECO 1 (signoff/tetbury_ce_eco1.toml, -j 6) beside the own checks on
       release 1.1's database, views and patched RTL
     - 4:05 to 4:53
     - SIGNOFF OPEN, on the mutants alone, with the lock, frozen and goals checks passing. Every own
       check passes

Stages of final-18 and ECO 1, as time from the start (the end of each stage's database):

.. code-block:: text

   synthesis 0:04   floorplan, scan, supplies 0:04   placement 0:11   clock tree 0:27
   global route 0:48   detailed route 1:10   ECO round 1 1:40   clock ECO 1:50
   ECO round 2 2:17   hold 2:29   antenna 2:38   final 2:38   GDS 2:42   views 2:48
   ECO 1 synthesis 2:51   ECO 1 stage 3:04   ECO 1 GDS 3:07   release 1.1's views 3:13

Release 1.0 came out as before: signoff-19a wrote the same 18 figures to runs/signoff.csv as
signoff-18 did on final-16 (the file did not change), and its setup and hold at every corner, power,
IR drop, cell count and LVS counts are signoff-18's (release.rst, Targets and results). Its own
checks (own-15) read the same insertion delays and skews as own-14, and the ECO stage made the same
four gates on the same nets as eco1-stage-1.

Verdict lines:

.. code-block:: text

   signoff-19a:
   SIGNOFF OPEN tetbury_ce (not signed off): 28 passed; open: mutants; not applicable: frozen,
   rebuilt, levels, faults, record

   eco1-2:
   SIGNOFF OPEN tetbury_ce_eco1 (not signed off): 29 passed; open: mutants; not applicable: rebuilt,
   levels, faults, record

Release 1.0 against release 1.1
===============================

Both columns come from run signoff-19: release 1.0 is final-18 (signoff-19a, own-15), release 1.1
is ECO 1's database on it (eco1-2, own-eco1-2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (final-18)
     - Release 1.1 (ECO 1)
   * - cells added, removed, moved, resized
     -
     - 4, 0, 0, 0, within the goals derived in eco1.rst
   * - nets rerouted
     -
     - 16, within the goal derived in eco1.rst; the stage's own count is in the eco1-stage-2 row above
   * - placed cells, LVS instances and nets
     - 154,920; 894,718 and 151,728
     - 154,924; 894,710 and 151,732 (4 gates and 4 fill cells placed, 16 fill cells taken out)
   * - setup, func, slow / typical / fast
     - +0.110 / +3.962 / +4.247 ns
     - +0.110 / +3.962 / +4.247 ns
   * - setup, shift, slow / typical / fast
     - +16.405 / +17.273 / +17.775 ns
     - +16.405 / +17.273 / +17.775 ns
   * - hold, func, slow / typical / fast
     - +0.140 / +0.116 / +0.043 ns
     - +0.140 / +0.116 / +0.043 ns
   * - hold, shift, slow / typical / fast
     - +0.140 / +0.116 / +0.043 ns
     - +0.140 / +0.116 / +0.043 ns
   * - insertion delay, clk_core / clk_half / clk_qtr (own checks)
     - 2.990 / 2.809 / 2.725 ns
     - 2.990 / 2.809 / 2.725 ns, clk_core's latest arrival at the same registers as release 1.0's
   * - skew within clk_core, clk_half, clk_qtr; crossing skew (own checks)
     - 0.330, 0.134, 0.169; 0.342 ns
     - 0.330, 0.134, 0.169; 0.342 ns
   * - clock slew, typical; port skew, shift, slow
     - 49 ps; 0.557 ns
     - 49 ps; 0.557 ns
   * - static IR drop, VDD / VSS
     - 0.0465% (0.558 mV) / 0.0417% (0.50 mV)
     - 0.0465% (0.558 mV) / 0.0417% (0.50 mV)
   * - DRC markers (590 rules), router violations, open nets, shorts
     - 0, 0, 0 of 151,726, 0
     - 0, 0, 0 of 151,730, 0
   * - LVS
     - passes
     - passes, with 165 ports compared
   * - antenna nets
     - 0
     - 0
   * - power, workload, typical (sign-off)
     - 101.983 mW
     - 101.983 mW
   * - idle power, slow (own check)
     - 5.74% (workload cells 79.015 mW)
     - 5.74% (workload cells 79.014 mW); workload 92.764 mW, 0.0002 mW under release 1.0's
   * - mutants, whole design; control logic
     - 25 of 30; 14 of 20
     - 25 of 30, open, with the same five survivors; 14 of 20, passes

Every slack above agrees between the two columns to the picosecond; the largest difference in
the reports' unrounded figures is 0.05 ps (func setup at fast). The frozen check found no change to
the ports, pins, pin order, outline, clock tree or placement of release 1.0's cells.

Release 1.1's figures for the targets that the table above leaves out come from the same runs,
eco1-2 and own-eco1-2. Their limits are those of release 1.0's targets (release.rst, Targets and
results).

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1 (ECO 1)
     - Run
   * - Frame with one refinement, sample 254 of the next header to the last soft symbol
     - 48,650 core cycles
     - eco1-2
   * - Bit-exact output against the reference model
     - every bench run and case passes, ECO 1's new case among them
     - eco1-2
   * - Gate-level simulation, zero delay
     - 24 of 24
     - eco1-2
   * - Coverage of the RTL
     - 95.47% of lines, 90.39% of branches
     - eco1-2
   * - Slew, capacitance and fanout limits
     - 0 pins over at every corner in both modes
     - eco1-2
   * - Scan chains
     - release 1.0's eight; the shift simulation passes on release 1.1's netlist, and the crossings
       check passes
     - own-eco1-2, eco1-2
   * - Control outputs known after reset, four-state simulation of the RTL
     - known, on the patched RTL
     - own-eco1-2
   * - Utilization at the floorplan, aspect ratio
     - 51.97%, 1.399 (ECO 1 keeps release 1.0's floorplan)
     - own-eco1-2
   * - Cells
     - 117,521 by the size check's count, passes
     - eco1-2
   * - Outline
     - release 1.0's, passes
     - eco1-2
   * - Hand-off views read back
     - passes, on release 1.1's views
     - own-eco1-2

What was not run
================

* The release bars (``signoff run --release``) on ECO 1. Release 1.0's bars failed on the mutants
  alone (release-3), and ECO 1's mutant draw gives the same result.
* The monitor bench on ECO 1's patched RTL: ``make signoff`` runs it on rtl/, release 1.0's RTL.
  ECO 1 changes only bit 0 of four counters, which the bench's rules do not read.
* The power table at three corners on ECO 1 (``make power-table`` then read release 1.0's build; it
  ran on release 1.1 later as power-table-2, release_1_2.rst). The
  sign-off's power check and the own idle check ran on both releases.
* The kit's extra DRC rules and the density check, which the sign-off leaves out in both runs, as
  in release 1.0 (release.rst, What was not run).
* The flow's own ``make lvs`` (it fails as installed); LVS is the sign-off's.

Open
====

* The whole-design mutant draw, in both configurations, with its figures in the table above
  (pending rows ``tetbury_ce:mutants:all`` and ``tetbury_ce_eco1:mutants:all``). The five survivors
  are release 1.0's (release.rst, Open; mutants.rst).
