===========
Release 1.1
===========

Release 1.1 of Tetbury-CE is commit c9e4ae5. It is release 1.0 (commit b12da62) with ECO 1, which
keeps the event of a clearing write's cycle in the four event counters (eco1.rst). It goes out from
ECO 1's database, which `make signoff` built on a clean clone of that commit with an empty build
folder, by rebuilding release 1.0 from synthesis to GDS and then running the ECO stage on its final
database. ECO 1's sign-off gives SIGNOFF OPEN: every check passes but the mutants, whose draw stays
at 25 of 30 against 85%, the one item on its pending list. **The block is not signed off.**

The run
=======

Run signoff-19: ``make signoff THREADS=8 SIGNOFF="signoff run signoff/tetbury_ce.toml --record"
SIGNOFF_ECO1="signoff run signoff/tetbury_ce_eco1.toml --record"`` on a clean clone of commit
c9e4ae5, with an empty build folder and the lock beside the clone, alone on the machine but for
the mutants check of mutants-7 (4 cores, from 0:01 to 0:17) and CI run ci-17 (at a lower
priority, from 0:28 to 0:41). It took 4 h 53 min (17,578 s), and make's exit status was 0.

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
     - SIGNOFF OPEN: 28 checks pass, the mutants are open; frozen, rebuilt, levels, faults and record
       not applicable. Every own check passes; RULES PASS
   * - eco1-2, own-eco1-2
     - the whole sign-off of ECO 1 (signoff/tetbury_ce_eco1.toml, -j 6) beside the own checks on
       release 1.1's database, views and patched RTL
     - 4:05 to 4:53
     - SIGNOFF OPEN: 29 checks pass, lock, frozen and goals among them, the mutants are open;
       rebuilt, levels, faults and record not applicable. Every own check passes

Stages of final-18 and ECO 1, as time from the start (the end of each stage's database):

.. code-block:: text

   synthesis 0:04   floorplan, scan, supplies 0:04   placement 0:11   clock tree 0:27
   global route 0:48   detailed route 1:10   ECO round 1 1:40   clock ECO 1:50
   ECO round 2 2:17   hold 2:29   antenna 2:38   final 2:38   GDS 2:42   views 2:48
   ECO 1 synthesis 2:51   ECO 1 stage 3:04   ECO 1 GDS 3:07   release 1.1's views 3:13

Release 1.0 came out as before: signoff-19a wrote the same 18 figures to runs/signoff.csv as
signoff-18 did on final-16 (the file did not change), and its setup and hold at every corner, power,
IR drop, cell count and LVS counts are those in the README. Its own checks (own-15) read the same
insertion delays and skews as own-14, and the ECO stage made the same four gates on the same nets as
eco1-stage-1.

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
     - 4, 0, 0, 0 (derived 4 and 0; goals at most 12 and 8)
   * - nets rerouted
     -
     - 16 (derived 16, goal at most 16); 12 came out with new wires; no other net's wires, no clock
       net and no supply wire changed (the stage's own comparison)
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
     - 2.990 / 2.809 / 2.725 ns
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
     - passes
   * - antenna nets
     - 0
     - 0
   * - power, workload, typical (sign-off)
     - 101.983 mW
     - 101.983 mW
   * - idle power, slow (own check)
     - 5.74% (workload cells 79.015 mW)
     - 5.74% (workload cells 79.014 mW)
   * - mutants, whole design; control logic
     - 25 of 30; 14 of 20
     - 25 of 30, the same five survivors; 14 of 20

Every slack above agrees between the two columns to the picosecond; the largest difference in
the reports' unrounded figures is 0.05 ps (func setup at fast). The frozen check found no change to
the ports, pins, pin order, outline, clock tree or placement of release 1.0's cells.

What was not run
================

* The release bars (``signoff run --release``) on ECO 1. Release 1.0's bars failed on the mutants
  alone (release-3), and ECO 1's mutant draw gives the same 25 of 30.
* The monitor bench on ECO 1's patched RTL: ``make signoff`` runs it on rtl/, release 1.0's RTL.
  ECO 1 changes only bit 0 of four counters, which the bench's rules do not read.
* The power table at three corners on ECO 1 (``make power-table`` reads release 1.0's build). The
  sign-off's power check and the own idle check ran on both releases.
* The kit's extra DRC rules and the density check, which the sign-off leaves out above 10,000
  cells in both runs.
* The flow's own ``make lvs`` (it fails as installed); LVS is the sign-off's.

Open
====

* The whole-design mutant draw: 25 of 30 (83%) against 85%, in both configurations (pending rows
  ``tetbury_ce:mutants:all`` and ``tetbury_ce_eco1:mutants:all``); survivor 11 is a plain miss, and
  6, 17, 30 and 31 are 'tool:' items (mutants.rst).
