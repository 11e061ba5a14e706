===========
Release 1.0
===========

Release 1.0 of Tetbury-CE is commit b12da62. It goes out from the routed database that `make
signoff` rebuilt on a clean clone of that commit with an empty build folder, with one item open on
the pending list. **The block is not signed off**: the whole-design mutant draw stays at 25 of 30
against 85%, and the release bars leave nothing open.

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
     - SIGNOFF OPEN: 27 checks pass, the mutants are open; lock, frozen, rebuilt, levels, faults and record not applicable. Every own check passes; make's exit status 0
   * - release-3
     - ``make release`` (``signoff run signoff/tetbury_ce.toml --release -j 6``) on the same build
       folder, alone; nothing was rebuilt
     - b12da62
     - 53 minutes (3,164 s)
     - SIGNOFF FAIL: 29 checks pass, the mutants fail (25 of 30, 83% against 85%); frozen, rebuilt, levels and faults not applicable

signoff-18's stages, as time from its start (the end of each stage's database):

.. code-block:: text

   synthesis 0:04   floorplan, scan, supplies 0:04   placement 0:11   clock tree 0:26
   global route 0:54   detailed route 1:18   ECO round 1 1:50   clock ECO 1:59
   ECO round 2 2:30   hold 2:42   antenna 2:51   final 2:51   GDS 2:55   views 3:01
   sign-off and own checks side by side 3:01 to 4:01

The clock ECO took out the same two balancing cells as clock_eco-1 (ahead of core gates 5 and 7),
the hold stage changed 82 nets and the antenna stage placed one diode and left no net over the
ratio, as in final-14, whose flow was the same.

The lock check was not applicable in signoff-18, because the clean clone had no lock beside it to
compare with; release-3 ran with the lock in place, and its lock check passes.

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

Figures against the README
==========================

The README's targets table gives signoff-18's and own-14's figures on final-16 and names the run
of each. The sign-off figures that
release-2 gave on final-13, the flow before the clock ECO, are the same here to the figure shown:
setup +0.110 ns at slow and hold +0.043 ns at fast, power 102.0 mW, IR drop 0.047% on VDD (0.558
mV), 117,521 logic cells. The own clock report moved with the clock ECO: clk_core's insertion delay
from 3.065 ns (own-10) to 2.990 ns, the skew within clk_core from 0.404 ns to 0.330 ns and the
crossing skew from 0.438 ns to 0.342 ns. runs/signoff.csv holds signoff-18's recorded figures.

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

* The whole-design mutant draw: 25 of 30 (83%) against 85%; pending row
  ``tetbury_ce:mutants:all``. The five survivors and the attempts to catch them are in mutants.rst.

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
  the mutants fail (25 of 30); frozen, rebuilt, levels and faults not applicable; 51 minutes. The own
  clock report found 3.065 ns of insertion delay on final-13 (own-10), which the clock ECO of commit
  b12da62 took under the limit.
