===========
Release 1.0
===========

Release 1.0 of Tetbury-CE is commit b12da62, with the RTL of commit 9ee9809. It goes out from the
routed database final-16, which `make signoff` rebuilt on a clean clone of that commit with an empty
build folder. **The block is not signed off.** One item stays open on the pending list, the
whole-design mutant draw, and the release bars leave nothing open. Release 1.1 (release_1_1.rst)
adds ECO 1 to this release and is the one to hand off.

The runs
========

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Commit
     - Time
     - Verdict
   * - signoff-18
     - ``make signoff SIGNOFF="signoff run signoff/tetbury_ce.toml --record"`` on a clean clone
       with an empty build folder, at 8 threads: every stage from synthesis to GDS, the ECO's two
       rounds with the clock ECO between them and the hold and antenna stages included (final-16),
       the views, then the whole sign-off run (-j 6) beside the project's own checks (own-14, with
       the views' read-back)
     - b12da62
     - 4 h 01 min (14,449 s)
     - SIGNOFF OPEN, on the mutants alone. Every own check passes, and make's exit status is 0
   * - release-3
     - ``make release`` (``signoff run signoff/tetbury_ce.toml --release -j 6``) on the same build
       folder, alone; nothing was rebuilt
     - b12da62
     - 53 minutes (3,164 s)
     - SIGNOFF FAIL, on the mutants alone

signoff-18's stages, as time from its start (the end of each stage's database):

.. code-block:: text

   synthesis 0:04   floorplan, scan, supplies 0:04   placement 0:11   clock tree 0:26
   global route 0:54   detailed route 1:18   ECO round 1 1:50   clock ECO 1:59
   ECO round 2 2:30   hold 2:42   antenna 2:51   final 2:51   GDS 2:55   views 3:01
   sign-off and own checks side by side 3:01 to 4:01 (59 minutes)

The clock ECO took out the same two balancing cells as clock_eco-1 (ahead of core gates 5 and 7),
the hold stage changed 82 nets and the antenna stage placed one diode and left no net over the
ratio, as in final-14, whose flow was the same.

The lock check was not applicable in signoff-18, because the clean clone had no lock beside it to
compare with, and the record check was not applicable because a run with ``--record`` writes the
figures instead of comparing them. release-3 ran with the lock in place, and its lock check passes.
A first start of release-3 a minute earlier, without the lock beside the clone, was stopped after
about a minute and started again with the lock in place.

signoff-18's verdict line:

.. code-block:: text

   SIGNOFF OPEN tetbury_ce (not signed off): 27 passed; open: mutants; not applicable: lock, frozen,
   rebuilt, levels, faults, record

release-3's verdict line and its mutant item:

.. code-block:: text

   SIGNOFF FAIL tetbury_ce (not signed off): 29 passed; failed: mutants; not applicable: frozen,
   rebuilt, levels, faults

   FAIL  mutants      1 of 2 items passed, 2621 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

Targets and results
===================

The figures are those of signoff-18 and own-14 on final-16 unless the table names another run, and
runs/signoff.csv holds signoff-18's recorded figures. Where a run's figures stand in its row of the
runs table, the table below refers to that run. Idle and workload power come from final-17, a
rebuild of release 1.0. Run signoff-19 rebuilt release 1.0 once more as final-18 and found the same
figures (release_1_1.rst).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
     - Run
   * - Frame with one refinement, sample 254 of the next header to the last soft symbol
     - at most 52,000 core cycles
     - 48,650
     - signoff-18
   * - Bit-exact output against the reference model
     - every soft symbol and channel state
     - every bench run and case passes
     - signoff-18
   * - Gate-level simulation, zero delay
     - every run on both netlists
     - 24 of 24
     - signoff-18
   * - Coverage of the RTL
     - 90% of lines and branches
     - 95.47% of lines, 90.39% of branches
     - signoff-18
   * - Mutants caught
     - 85% of 30, 70% of 20
     - whole design 25 of 30 (83%), open, with the five survivors of runs mutants-5 and mutants-7;
       control logic 14 of 20 (70%), passes
     - signoff-18, mutants-5, mutants-7
   * - The specification's power and unit rules, monitor bench
     - every run passes; each survivor fails it
     - passes and catches each of the five survivors, as in run rules-1; passes again in rules-2
       (release_1_1.rst)
     - rules-1, rules-2
   * - Setup, extracted
     - 0 ns or more
     - func +0.110 ns slow, +3.962 typical, +4.247 fast; shift +16.405, +17.273, +17.775
     - signoff-18
   * - Hold, extracted
     - 0 ns or more
     - func +0.140 ns slow, +0.116 typical, +0.043 fast; shift +0.140, +0.116, +0.043
     - signoff-18
   * - Slew, capacitance and fanout limits
     - none over
     - 0 pins over at every corner in both modes
     - signoff-18
   * - Insertion delay, clk_core
     - at most 3.0 ns
     - passes, with the latest arrival at the transform engine's registers, as in run own-14
     - own-14
   * - Insertion delay, clk_half and clk_qtr, from the clk_core pin
     - at most 3.6 ns
     - passes, as in run own-14
     - own-14
   * - Skew within clk_core
     - at most 0.5 ns
     - passes, as in run own-14
     - own-14
   * - Skew within clk_half and clk_qtr
     - at most 0.5 ns
     - passes, as in run own-14
     - own-14
   * - Skew between core and divided arrivals at the crossing register pairs
     - at most 0.6 ns
     - passes, as in run own-14
     - own-14
   * - Clock slew, port skew
     - 150 ps at the typical corner; registers on port paths within 3% of the period of their mean
       (1.2 ns in shift)
     - passes, with a clock slew of 49 ps and a port skew of at most 0.107 ns in func and 0.557 ns
       in shift at the slow corner
     - signoff-18
   * - Detailed routing, Metal2 to Metal5
     - no violation, no open net
     - 0 violations, 0 of 151,726 signal nets open, 0 shorts
     - signoff-18
   * - LVS
     - no mismatch
     - passes, with 894,718 instances, 151,728 nets and 165 ports compared; the SRAM macros are the
       kit's black boxes
     - signoff-18
   * - Antennas
     - none
     - 0 nets
     - signoff-18
   * - DRC
     - no marker
     - 0 markers of 590 rules, with the rules left out that are listed under What was not run
     - signoff-18
   * - Scan chains
     - eight, none ending on a synchronizer's first stage
     - eight, six of 2,940 flops, one of 562 with one lockup latch and one of 50; the shift
       simulation passes on the final netlist, and the crossings check passes
     - own-14, signoff-18
   * - Control outputs known after reset, four-state simulation of the RTL
     - no X or Z
     - dmp_valid, dmp_first and reg_ack known
     - own-14
   * - Utilization at the floorplan, aspect ratio
     - 52%, 1.4:1
     - 51.97%, 1.399
     - own-14
   * - Cells
     - setting 235,000 (twice the measured size); the size check allows 352,500
     - 117,521 with buffers and ties aside (132,816 synthesized), passes
     - signoff-18
   * - Outline
     - frozen at the die of final-6, at most 8,370,000 um2
     - 3,408.96 x 2,453.22 um (8,362,929 um2), passes
     - signoff-18
   * - Idle power, standard cells, extracted
     - at most 15% of full load
     - passes, with gate-level activity on every pin, as in run power-table-1 on final-17
     - power-table-1
   * - Static IR drop
     - at most 3% per rail
     - 0.047% on VDD (0.558 mV) and 0.042% on VSS (0.50 mV), fed only where the chip's TopMetal2
       straps (150 um pitch) cross the TopMetal1 stripes
     - signoff-18
   * - Power, workload run, cells and SRAMs, typical corner
     - none stated
     - as in run power-table-1, with the SRAMs' accesses counted (the SRAM part is an estimate); the
       sign-off's figure, with the SRAMs at OpenSTA's reading, as in run power-1 (the integration
       notes, Power)
     - power-table-1, power-1
   * - Hand-off views read back
     - every view
     - passes; the chip harness, clocked at the block's mean arrivals, meets every port budget at the
       slow, typical and fast corners
     - own-14

What was not run
================

* The kit's extra DRC rules: a design of over 10,000 cells leaves them out, and both runs say so
  (signoff-18: ``note: the kit's extra rules were not run: decks.extra_rules is false in a design of
  over 10,000 cells``; release-3: ``note: the kit's extra rules were not run: this is a release of
  over 10,000 cells``). Density was not checked either (``note: density was not checked``, in both).
* The rtl check compares the RTL with the netlist with scan_en and test_mode at 0; the scan outputs
  are not compared there. The scan chains are shifted on the final netlist by the own scan check.
* The flow's own ``make lvs`` is not used (it fails as installed); LVS is the sign-off's.
* The typical corner has no flat timing of the block in the views' read-back, so its Liberty is
  read back but its port slacks are not compared.

Open
====

* The whole-design mutant draw, with its figures in the targets table above (pending row
  ``tetbury_ce:mutants:all``). Survivor 11 is a plain miss, and survivors 6, 17, 30 and 31 are
  'tool:' items. The five survivors and the attempts to catch them are in mutants.rst.

Earlier attempts
================

* signoff-15 (commit 0dbea1c) stopped at placement: the hold stage's corner list was inherited by
  the stages that it depends on. Commit 6228c20 made the stage variables private.
* signoff-16 (commit 6228c20) rebuilt every stage from an empty build folder to the same databases
  as the working build of final-13, byte for byte from synthesis to the final database, netlists,
  Liberty and abstract, and GDS whose geometry KLayout's layout comparison found identical (the files
  differ only in their time stamps). Its sign-off part was stopped when the machine was shut down,
  and it has no verdict.
* release-2 (commit 0dbea1c, final-13, the flow before the clock ECO): SIGNOFF FAIL, 29 checks pass,
  the mutants fail (25 of 30); frozen, rebuilt, levels and faults not applicable; 51 minutes. Its
  setup, hold, IR drop, logic cell count and power (102.0 mW) are signoff-18's to the figure shown.
  The own clock report on final-13 (run own-10) found clk_core's insertion delay over its limit, and
  the clock ECO of commit b12da62 took it under the limit.
