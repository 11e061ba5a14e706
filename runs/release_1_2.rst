===========
Release 1.2
===========

Release 1.2 keeps release 1.1's RTL and layout and corrects its hand-off views. The final stages
scaled the fast corner's extraction against the slow one's, so the fast SPEF held 0.786 times the
nominal capacitance instead of the sign-off's 0.88, and the fast Liberty was characterized on it.
The final stage and ECO 1's stage now give each corner its factor against the nominal extraction,
and the views' read-back judges each SPEF's total capacitance. The flow's repeated blocks became
shared procedures, and the README was cut down to the release to hand off. **The block is not signed
off**: the whole-design mutant draw stays at 25 of 30 against 85%.

The release run itself, ``make signoff`` on a clean clone with an empty build folder followed by
``signoff run signoff/tetbury_ce_eco1.toml --release`` on the same build, has not been made. This
record holds the runs that prepare it.

What changed
============

* Views. flow/extract.tcl gives each corner's factor against the nominal extraction (1.12 at slow,
  0.88 at fast). The final stage and ECO 1's stage write their SPEF that way, so ``make views`` and
  ``make views-1.0`` hold 1.12, 1.0 and 0.88 of the nominal and characterize each corner's Liberty on
  its own SPEF. The views were formerly redone by date and now by the content of their inputs.
* The closure stages' estimate. The two ECO rounds keep release 1.0's fast estimate, 0.786 of the
  nominal, by asking flow/extract.tcl for it by name, because a correction would change the released
  databases. Its effect on the fast hold slack was measured on release 1.1's final database (run
  fasthold-1, integration notes, Views).
* Views check. scripts/views_check.py extracts the final database at the nominal rules and judges
  each SPEF's total capacitance against it, within 0.5% of its factor. On release 1.1's views of
  commit c9e4ae5 it fails at fast (run viewscheck-1)::

     FAIL: tetbury_ce_fast.spef: 1323.205 pF on 143284 nets, 0.7857 times the nominal extraction, expected 0.88 within 0.5%

* Scripts. The repeated blocks of the ECO, hold, antenna and final stages are shared procedures in
  flow/eco_cells.tcl and flow/handoff.tcl (below). ECO 1's final stage writes a layout picture, which
  is now runs/layout.png.
* Makefile. The stage stamps name the checkout's files by relative path, and ECO 1's synthesis stamp
  hashes release 1.0's synthesized database instead of its netlist, whose source attributes name the
  checkout's folder, so that neither synthesis is redone in a clone in another folder. Release 1.1's
  links under release 1.0's names are marked by a file of their own, since the links kept ECO 1's
  database's date and were made again by every make. ECO 1's stage folder keeps the SPEF and the logs and lists that its
  reports name, and drops its intermediate databases, DEFs and netlist dumps. ``make power-table`` and
  the new ``make fast-hold`` read release 1.1.
* Documents. The README describes the release to hand off; release 1.0's and 1.1's histories and
  figures are in their records.

What did not change
===================

Run proof-1 built commit 4d00894, whose flow scripts are this release's, at 8 threads on a copy of
run signoff-19's build folder, the release build of commit c9e4ae5. The new synthesis stamp redid
synthesis, which gave the same database, so the flow picked up at the first ECO round, the first stage
whose scripts changed, and built every later stage of both releases, their GDS and their views. It
took 2 h 33 min (9,151 s), and make's exit status was 0. Stages ended at these times from the start:

.. code-block:: text

   synthesis 0:03   ECO round 1 0:40   clock ECO 0:49   ECO round 2 1:22   hold 1:36
   antenna 1:47   final 1:48   GDS 1:51   ECO 1 synthesis 2:04   ECO 1 stage 2:20
   ECO 1 GDS 2:25   release 1.1's views 2:33

Every database, DEF and netlist is the same file as signoff-19's, and so are the stage reports of
every stage but the final ones. The table holds the md5 sums, the same in both builds.

.. list-table::
   :header-rows: 1

   * - File
     - md5, signoff-19 (c9e4ae5) and proof-1
   * - eco/eco.odb
     - 37b3b75dffc6ee044d57d5b0137ef247
   * - clock_eco/clock_eco.odb
     - 61813f12a58bdfa3cb49aab31a946758
   * - eco2/eco.odb
     - 18ef208dfc14c78fd7ecaddd57529ff5
   * - hold/hold.odb
     - ca5b2a47c2f51d2c905b78743f4d2d96
   * - antenna/antenna.odb, final/final.odb
     - 9d755d265857cabaab335e2afd247033
   * - final/final.def
     - faaacf89d1fe609f7d7d1ea9d767e78e
   * - final/final.v
     - a7852197b15aa799186eb2201a2b9568
   * - final/final_pg.v
     - 2c0bdf30df3ad50283c6e5011d8f112f
   * - eco1/synth/1_synth.odb
     - c6d696b01956ec07d38922c936d9ef49
   * - eco1/eco1.odb
     - 006ebd90392ca9dbde4ac33d920f93e4
   * - eco1/eco1.def
     - 72c0e2ba6c0158bcd6a56c926c94a917
   * - eco1/eco1.v
     - 6692c62a23bc8c8139529f2267de7df8
   * - eco1/eco1_pg.v
     - b99b40771a5c7934120d322a93fb6af4

The two GDS files of each release differ in 1,686 bytes, and every one of them is in the date words
of the library's and the 280 structures' BGNLIB and BGNSTR records, which KLayout writes with the
time of writing. KLayout's strmcmp finds the layouts identical (exit status 0). On a copy of the new
GDS with one byte of a path's coordinates changed, the same byte comparison places that byte outside
the date words, and strmcmp fails with "Layouts differ". The GDS md5 sums are
6c7eb486529349adb4943b6570884b89 (signoff-19) and 5e6615468ef809e0a0407d52078babff (proof-1) for
release 1.0, and 11eb499df88cd50e038b116777d5eb34 and 8e2b179a632b56f02ed5d13a9b4d859d for release
1.1.

Stage reports compared to the byte, all the same: the sizes, slack and DRC logs, antenna reports and
changed-net lists of both ECO rounds, the clock ECO's log and DRC report, the hold and antenna
stages' logs and reports, and ECO 1's patch, equivalence, wire and size reports. The slow SPEF of
both releases is the same but for its date line.

The final stages' timing reports changed with the fast extraction, as intended. Their own slack
summary (final/sizes.log, and ECO 1's slack.log, which reads the same) moved as follows. The slow
figures of clk_half and clk_qtr move by 4 ps although the slow extraction is the same. The final
stage loads both corners in one session, where the divided clocks' latency is taken over both
corners (hold.tcl notes the same effect), which is the likely cause; it was not traced further. The
sign-off times one corner a session.

.. list-table::
   :header-rows: 1

   * - Final stage's own figure
     - signoff-19 (fast at 0.786)
     - proof-1 (fast at 0.88)
   * - setup, slow, clk_half; clk_qtr
     - +4.217; +5.270 ns
     - +4.221; +5.274 ns
   * - hold, fast, clk_core; clk_half; clk_qtr; clk_sys
     - +0.055; +0.056; +0.064; +0.062 ns
     - +0.043; +0.070; +0.058; +0.063 ns
   * - removal, fast, clk_qtr
     - +0.074 ns
     - +0.076 ns

The comparison was made with md5sum, cmp and strmcmp on the two build folders. ECO 1's stage folder
now holds 332 MB instead of 1.4 GB.

Views
=====

proof-1 wrote both releases' views (views-13 for release 1.0, views-14 for release 1.1), and run
stamps-1 wrote them again under the new content stamps (views-15, views-16). Against signoff-19's
views of the same releases (views-11, views-12), the fast SPEF, fast Liberty and fast latency view
changed, and nothing else but the SPEF files' date lines and the GDS's write dates. The slow and
typical Liberty and latency views, the netlists, the abstract and the constraints are the same files.
views-16 is views-14 again to the byte but for the typical SPEF's date line. The fast latency view
moved as below; both releases give the same figures.

.. list-table::
   :header-rows: 1

   * - Mean arrival at fast
     - views-12 (fast at 0.786)
     - views-16 (fast at 0.88)
   * - clk_core
     - 1.146 ns
     - 1.178 ns
   * - clk_half
     - 1.103 ns
     - 1.126 ns
   * - clk_qtr
     - 1.031 ns
     - 1.054 ns
   * - clk_sys
     - 0.422 ns
     - 0.430 ns

The views check (run own-16) passes on both releases' new views (views-15 and views-16). Its
judgement of the SPEF reads, for release 1.1::

   nominal extraction of the final database: 1684.079 pF on 143284 nets
   tetbury_ce_slow.spef: 1886.168 pF on 143284 nets, 1.1200 times the nominal extraction, expected 1.12 within 0.5%
   tetbury_ce_typ.spef: 1684.079 pF on 143284 nets, 1.0000 times the nominal extraction, expected 1.00 within 0.5%
   tetbury_ce_fast.spef: 1481.989 pF on 143284 nets, 0.8800 times the nominal extraction, expected 0.88 within 0.5%

In the chip-level harness only the fast rows moved. Hold at fast through the abstract, the worst of
each port group, in ns:

.. list-table::
   :header-rows: 1

   * - Ports
     - viewscheck-1 (views-12)
     - own-16 (views-16)
   * - syn_inputs
     - +0.102
     - +0.107
   * - dmp_ready
     - +0.268
     - +0.283
   * - dmp_outputs
     - +0.310
     - +0.312
   * - div_sync
     - +0.137
     - +0.167
   * - reg_inputs
     - +0.090
     - +0.098
   * - reg_outputs
     - +0.160
     - +0.157
   * - scan_inputs
     - +0.073
     - +0.073
   * - scan_outputs
     - +0.130
     - +0.112

Setup at fast through the abstract fell by 5 to 52 ps, and every group keeps at least 4.3 ns.

A second clone
==============

Run stamps-1 first brought the build folder of proof-1 up to commits 4170a4c and b873870 in its
clone. ECO 1's synthesis ran once more under its new stamp and gave the same database
(c6d696b01956ec07d38922c936d9ef49), and both releases' views were written under their new stamps.
Then a clone of b873870 in another folder, with a link named build to that build folder, ran ``make
gds views-1.0 eco1-gds views THREADS=8``. make printed nothing, ran no recipe and ended with status 0
after 8 seconds of hashing. Under c9e4ae5's stamps the synthesis stamp named the RTL by absolute path,
and ECO 1's synthesis stamp hashed release 1.0's netlist, whose source attributes name the checkout's
folder. proof-1 shows the effect: on signoff-19's build folder in another clone, both syntheses ran
again.

Repeated blocks
===============

The repeated blocks of flow/ and scripts/ at commit c9e4ae5 and now, found by reading the ECO and
final stages and by the ``duplicates`` listing of each folder (runs of six or more lines of the same
text or shape). Lines are those of c9e4ae5's files.

.. list-table::
   :header-rows: 1

   * - Block
     - At c9e4ae5
     - Now
   * - an ECO session's set-up: libraries, database, constraints, session settings, the input's
       extraction
     - eco_shift.tcl 1-9, hold.tcl 1-7, eco.tcl 1-10, clock_eco.tcl 9-15
     - ``eco_session`` in eco_cells.tcl
   * - hold repair inside incremental global routing
     - eco_shift.tcl 15-21, hold.tcl 15-22
     - ``hold_repair`` in eco_cells.tcl
   * - fill and supply connections again
     - hold.tcl 23-24, eco.tcl 43-44 and 60-61, clock_eco.tcl 163-164, antenna.tcl 18-19
     - ``refill`` in eco_cells.tcl
   * - one antenna repair with the fill taken out
     - eco.tcl 54-61, antenna.tcl 16-19
     - ``antenna_repair`` in eco_cells.tcl
   * - the stop on a net without a wire
     - hold.tcl 29-33, eco.tcl 71-75, clock_eco.tcl 170-174, antenna.tcl 28-32, eco1.tcl 195-198,
       eco1_final.tcl 32-35
     - ``require_wires`` in eco_cells.tcl
   * - closing checks of a routed database (placement, antenna report, wires)
     - eco.tcl 68-75, antenna.tcl 25-32, eco1.tcl 193-198, hold.tcl 27-33
     - ``routed_checks`` in eco_cells.tcl
   * - the end of the final stage: net renaming, the database, DEF and netlists, the extracted timing
       report, the picture
     - final.tcl 7-40, eco1_final.tcl 37-65
     - ``write_handoff``, ``report_extracted`` and ``save_layout`` in handoff.tcl
   * - walks through the clock tree's buffers, delay cells and gates
     - clock_root.tcl 1-18 (up), clock_trunk.tcl 36-56 (down), 164-177 (down) and 181-193 (up)
     - unchanged, see below
   * - the set-up of the clock tree's sessions
     - cts_hold.tcl 2-9 and cts_shift.tcl 1-10, cts.tcl 2-7 and place.tcl 1-6 (by shape)
     - unchanged, see below
   * - timing repair and its reports after the tree and at global route
     - cts_hold.tcl 12-22 and grt.tcl 69-79 (by shape)
     - unchanged, see below
   * - the global supply connections
     - pdn.tcl 5-10 and supplies.tcl 1-6
     - unchanged, see below
   * - the patch parser's precedence levels
     - scripts/eco1_netlist.py 91-97 and 106-112 (one more run)
     - unchanged
   * - argument and report handling of two ECO 1 scripts
     - scripts/eco1_patch.py 549-556 and 564-569, scripts/eco1_wires.py 162-168 (by shape)
     - unchanged
   * - the harness's two neighbour models
     - scripts/views_harness.v 6-11 and 21-26 (by shape)
     - unchanged

``duplicates`` lists nine pairs in flow/ at c9e4ae5 and four now, the four of the placement, clock tree,
global route and supply scripts. In scripts/ it lists the same four pairs before and after.

The blocks left in the placement, clock tree, global route and supply scripts are inputs of the
placement stage or of the stages that follow it up to routing. A change to them makes the next build
place the design again, and placement does not repeat itself to the byte. ci-19 (commit 0e97b72)
and final-18 (commit c9e4ae5) placed inputs of the same content, and optimize_mirroring mirrored 70,168 instances in one and
70,167 in the other, so one sg13g2_nand2_1 in the estimator's divider came out as S in one and FS in
the other. The proof below can therefore be given only for stages after routing, which start from a
routed database that both builds share. The three Python and Verilog repeats are left because each
is a few lines of the same shape with different operators, ports or arguments.


What was not run
================

* The release run: ``make signoff`` on a clean clone of the release commit with an empty build
  folder and the lock beside it, and ``signoff run signoff/tetbury_ce_eco1.toml --release`` on that
  build. It takes about six hours. Until it is made, the sign-off figures of the README are release
  1.1's (run eco1-2 in signoff-19), whose databases proof-1 rebuilt to the byte with this release's
  scripts.
* The release bars on a clean clone's build. They ran instead on the build folder of proof-1, whose
  databases are signoff-19's files (run release-4, ``signoff run signoff/tetbury_ce_eco1.toml
  --release -j 6`` with the lock beside the clone, 3,747 s beside other runs)::

     SIGNOFF FAIL tetbury_ce_eco1 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
     FAIL  mutants      1 of 2 items passed, 2983 s
             fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

  The one item that fails is the whole-design mutant draw, with the same five survivors (6, 11, 17,
  30 and 31). The control draw passes at the bar (14 of 20). Every other check passes, lock, frozen,
  goals and record among them, so the recorded figures of runs/signoff.csv hold on this build.
* The own checks other than the views check on proof-1's databases (clock report, scan shift,
  reset, idle power, floorplan). The databases and netlists are signoff-19's files, on which
  own-15 and own-eco1-2 passed.
* The placement, clock tree and global route stages with this release's scripts. Their scripts did
  not change, and proof-1 started from signoff-19's routed database.
* The kit's extra DRC rules and the density check, as in the earlier releases.
