# Tetbury-CE

Tetbury-CE is the decision-directed channel refinement and equalizer block of a DTMB vehicular
demodulator, in IHP SG13G2 at 100 MHz. For each frame it removes the PN header's spill from the
body, restores the body's cyclic tail, runs a 3,780-point prime-factor transform, equalizes and
slices every subcarrier (4- to 64-QAM), correlates the decisions against the received spectrum to
refine the 256-tap channel response, and equalizes again with the refined response. Ten SRAM macros
hold two received frames, the transform workspace, the channel response, the decisions and the
impulse responses. The block is built flat: ORFS synthesis, then the project's own OpenROAD stages
through scan stitching, clock trees, routing, ECOs and GDS.

![Routed layout of run final-22, the RTL with the port repairs: the ten SRAM macros around the logic](runs/layout.png)

This commit's RTL holds three repairs at the ports and ECO 1's counter rule, which release 1.1 added
by a patch (runs/port_repairs.rst):

* PHASE_MISMATCHES counts a phase jump whose response comes after step 6 starts, and every jump with
  refinement off.
* LANES is 16, so that a frame takes at most 48,184 cycles with responses back to back at the full
  tap rate, and the 3,000-cycle stall allowance holds under that traffic.
* The demapper port's outputs change only after clk_half edges, across a realignment too.

The repairs need a new layout, since the convolver's extra lanes can't be added by an ECO. That
layout is built from synthesis to GDS by this commit's flow, as run final-22 (RTL of commit
7f31732). It takes its databases through the first ECO round from final-21, and redoes the clock ECO,
which now gives each load of a long clock net a driver of its own and works in passes, and every
stage after it. In its final database's clock report clk_core's latest sink arrives at 2.953 ns
against 3.0 ns at slow, with the skew at 0.351 ns against 0.5 ns (run own-clocks-22), where
final-21 read 3.108 and 0.499 ns. The final stage's extraction reads setup at +0.101 ns and hold at
+0.048 ns. **final-22 has not been through the sign-off yet.** The last sign-off, signoff-21 of
final-21 (flow of commit e99d790), read SIGNOFF OPEN, with every check passing but the whole-design
mutant draw. Release 1.1 (commit c9e4ae5) is the last layout whose own checks all passed, and it has
the three faults that this RTL repairs. **The block is not signed off.**

## Targets and results

The function figures are this commit's RTL and bench (run ci-29 at commit 9810c84, whose RTL and
bench this commit keeps, run fn-1 at commit 7f31732 on the same RTL with the bench before its
realignment check was tightened, and the sign-off run signoff-21). The layout figures come from two
layouts of that RTL. Rows that name final-22 or own-clocks-22 are final-22's, the layout that this
commit's flow builds. Rows that name signoff-21 or own-21 are final-21's, built by the flow of commit
e99d790, whose clock ECO and later stages this commit changes. runs/release.rst and
runs/release_1_1.rst hold the two releases' histories.

| Target | Limit | Result | Run |
|---|---|---|---|
| Frame with one refinement, sample 254 of the next header to the last soft symbol | at most 52,000 core cycles | 47,980 in the workload run, 48,184 at worst over the runs (responses back to back in each header mode) | fn-1, ci-29 |
| Bit-exact output against the reference model | every soft symbol and channel state | 16 of 16 bench items pass | ci-29, signoff-21 |
| Coverage of the RTL | 90% of lines and branches | 95.47% of lines, 90.34% of branches; passes again | ci-29, signoff-21 |
| Mutants caught | 85% of 30, 70% of 20 | 25 of 30 (83%), open; control logic 15 of 20, passes | ci-29, signoff-21 |
| Power and unit rules, monitor bench | every run passes, each survivor fails it | passes on this RTL, and fails on each of the five survivors applied to it | ci-25, rules-3 |
| Control outputs after reset, four-state RTL simulation | no X or Z | dmp_valid, dmp_first and reg_ack known | own-21 |
| Utilization at the floorplan, aspect ratio | 52%, 1.4:1 | 52.28%, 1.399 | own-21 |
| Gate-level simulation, zero delay | every run on both netlists | 24 of 24 | signoff-21 |
| Setup, extracted | 0 ns or more | +0.101 ns in func at slow in the final stage's report (final-22); +0.185 ns (signoff-21) | final-22, signoff-21 |
| Hold, extracted | 0 ns or more | +0.048 ns in the final stage's report (final-22); +0.050 ns (signoff-21) | final-22, signoff-21 |
| Slew, capacitance, fanout, corners, constraints | as the sign-off's bars | every item passes | signoff-21 |
| Insertion delay, clk_core; clk_half and clk_qtr | at most 3.0 ns; 3.6 ns | 2.953 ns; 2.754 and 2.714 ns, with the 5% late derate | own-clocks-22 |
| Skew within clk_core; clk_half and clk_qtr | at most 0.5 ns | 0.351 ns; 0.070 and 0.238 ns | own-clocks-22 |
| Skew at the crossing register pairs | at most 0.6 ns | 0.275 ns | own-clocks-22 |
| Antennas, power grid, parasitics, crossings | none over | every item passes | signoff-21 |
| DRC, LVS and routing | none | pass (the kit's extra rules and density not run; the SRAMs are black boxes) | signoff-21 |
| Scan chains | eight, none ending on a synchronizer's first stage | eight (six of 2,976 or 2,977 flops, one of 564 with a lockup latch, one of 50), shifted in simulation; the crossings check passes | own-21, signoff-21 |
| Outline | at most 8,370,000 um2 | 3,408.96 x 2,453.22 um (8,362,929 um2), frozen since release 1.0; the size check passes | signoff-21 |
| Idle power, standard cells | at most 15% of the workload's | 5.79% at slow | own-21 |
| Hand-off views read back | every view; each SPEF within 0.5% of 1.12, 1.0 and 0.88 of the nominal | passes | own-21 |

Release 1.1's sign-off (eco1-2, commit c9e4ae5) passed every check but the mutant draw, and its own
checks all passed; it has the three faults that this RTL repairs.

## Status

Closed: the specification, interface, integration notes and review record; the bit-exact model; the
RTL with the port repairs and its testbench at 90% coverage; the constraints of both modes; the flow
from synthesis to GDS with scan, a hand-built clock tree, two ECO rounds with a clock ECO in passes
between them, and the hold, antenna and wire ECO stages; releases 1.0 and 1.1 with ECO 1; the layout
of the port repairs to GDS (final-22), whose own clock report now meets clk_core's insertion delay
and skew targets (2.953 and 0.351 ns, own-clocks-22); the monitor bench of the power and unit
rules.

Open:

* The sign-off of final-22, and its own checks other than the clock report (scan, idle power,
  floorplan, views and their read-back in the harness), the power account and the fast hold script,
  none of which has run on it. final-21's sign-off (signoff-21) passed every check but the mutant
  draw, and its own checks (own-21) passed but for the clock report. The integration notes' power
  table, mean arrivals, scan lengths and harness figures are still final-21's, named as such.
* The whole-design mutant draw, 25 of 30 on this RTL (ci-29, fn-1, signoff-21), with the same five
  survivors as releases 1.0 and 1.1, and the sign-off's only open check (SIGNOFF OPEN). No survivor
  changes a port. Survivor 11 is a plain miss, since the sign-off's set-aside analysis decided that it
  changes the workspace's write data in read cycles. 6, 17, 30 and 31 are 'tool:' items, whose proofs
  stopped undecided again in signoff-21. The monitor bench (`make rules`) fails on each of the five
  (runs/mutants.rst). The row is in signoff/pending.

Weak points, none of them a failed check:

* After a realignment the bench judges that the demapper port clears at the clk_half edge E + 2, but
  a late clear shows only where `dmp_ready` is low at E + 2, and each realignment's phase is drawn at
  random. The other weak points of the new checks are in runs/port_repairs.rst.
* The bench's model of the sample and response ports puts a clk_qtr edge at every `div_sync` edge E.
  The block's clk_qtr rises at E only in phase, and out of phase it can rise at E + 1 instead
  (interface, Clocks), while the realignment keeps those ports closed.
* The clk_half and clk_qtr registers other than the demapper port are still cleared one clk_core
  cycle after the realigning `div_sync` edge. Their destinations were read one by one, and none of
  them leaves the block (runs/port_repairs.rst).
* The wire ECO buffers only drivers of strength 1 or 2 whose next pin on a path within 0.1 ns of a
  setup miss is over 250 um away. It routes the changed nets with the detailed router's full first
  passes, about half an hour even for six nets, and an antenna round doubles that.
* The clock ECO and the own clock report time arrivals with the functional constraints' 5% late
  derate, the stricter reading of the insertion delay target (final-21's latest sink read 2.960 ns
  without it, clock-derate-1). The clock ECO's last pass routes the nets that it changed, and nothing
  measures the result before the second ECO round, so a pass that still misses the target ends the
  stage without a warning.
* The two ECO rounds time the fast corner at 0.786 of the nominal capacitance. On final-21 that reads
  the worst fast hold slack in func at +0.044 ns, at a decisions SRAM data input, where the same
  script at the sign-off's scale of 0.88 reads +0.037 ns on the output hold of `scan_out[2]`
  (fast-hold-21). The sign-off reads that output hold at +0.063 ns and its hold figure at +0.050 ns
  (signoff-21); the 26 ps between the two readings of one path was not traced.
* Placement does not repeat itself to the byte: two runs on the same inputs mirrored 70,168 and
  70,167 instances, so a build from an empty folder differs in detail from a released layout.
* Every stage's stamp holds the thread count, so a make target run with another THREADS redoes the
  layout from synthesis.
* The SRAMs' power rests on scalar access energies, so its figures are estimates.
* The hold stage repairs func alone. Shift hold passes but is repaired only in the ECO rounds.

## Use

The tools are those of the IHP SG13G2 machine image: OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
installed `signoff` command, the project's sign-off, whose SIGNOFF PASS alone signs the block off.
Build results go to `build/`, and a stage is redone only when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | the test command: the function checks of `signoff` (lock, design, bench, coverage, mutants), the model's self-check, the flow through placement with `signoff run --early` and the floorplan check, and the monitor bench |
| `make gds`, `make views` | the layout from synthesis to GDS (`make synth` ... `make final` stop at a stage), and its views in `build/tetbury_ce/views`: the GDS, the LEF abstract, both netlists, Liberty, SPEF and the clocks' mean arrivals at three corners, and the boundary constraints of both modes |
| `make signoff`, `make release` | the layout and its views, then the whole sign-off beside the own checks and the monitor bench; the release bars |
| `make power-table`, `make fast-hold` | power at three corners from a gate-level simulation of the final netlist; the flow's fast hold slack at the closure stages' and the sign-off's extraction scale |
| `make rules`, `make rules-survivors` | the monitor bench on the RTL, and on copies that carry each surviving mutant |

Earlier releases are rebuilt from their own commits with `make signoff`: release 1.1 (release 1.0
with ECO 1) at c9e4ae5, or at be25d8b with its views at the sign-off's parasitic scale. ECO 1's
stage (flow/eco1*.tcl, scripts/eco1_*.py, eco/eco1.patch, signoff/tetbury_ce_eco1.toml) stays in
the tree for that purpose, outside the build and CI, since the sources now carry its change.

The project's own checks fail when they can't run:

| Check | What it judges |
|---|---|
| `scripts/scan_shift.py` | the eight chains traced in the netlist and shifted in Icarus |
| `scripts/reset_check.py` | no control output unknown after reset, in a four-state simulation of the RTL |
| `scripts/idle_power.py` | idle against workload power of the standard cells on the final netlist, at most 15% |
| `scripts/clock_report.tcl` | insertion delay, skew within each domain and at every crossing |
| `scripts/check_floorplan.tcl` | utilization, aspect ratio, macros, keep-outs, pins, scan flops and chains |
| `scripts/views_check.py` | every view read back, the Liberty in a chip-level harness against the block's own port timing, and each SPEF's capacitance against a nominal extraction of the same database |

doc/ holds the specification, interface, integration notes and review record, runs/ the runs table
and the records.
