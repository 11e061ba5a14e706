# Tetbury-CE

Tetbury-CE is the decision-directed channel refinement and equalizer block of a DTMB vehicular
demodulator, in IHP SG13G2 at 100 MHz. For each frame it removes the PN header's spill from the
body, restores the body's cyclic tail, runs a 3,780-point prime-factor transform, equalizes and
slices every subcarrier (4- to 64-QAM), correlates the decisions against the received spectrum to
refine the 256-tap channel response, and equalizes again with the refined response. Ten SRAM macros
hold two received frames, the transform workspace, the channel response, the decisions and the
impulse responses. The block is built flat: ORFS synthesis, then the project's own OpenROAD stages
through scan stitching, clock trees, routing, ECOs and GDS.

![Routed layout of release 1.1, ECO 1's database in run proof-1: the ten SRAM macros around the logic](runs/layout.png)

The layout to hand off is release 1.1 (commit c9e4ae5), release 1.0 (commit b12da62) with ECO 1,
which makes a clearing write keep an event counted in the same cycle (the interface document,
"Where requests meet"). This commit changes neither the RTL nor the layout. It writes the hand-off
views with each corner's parasitics at the sign-off's scale, and its flow rebuilds both releases'
databases, DEF and netlists byte for byte, and their GDS but for the write dates (run proof-1,
runs/release_1_2.rst). Its release run, `make signoff` on a clean clone, has not been made.
The release bars on ECO 1's configuration, run on the build of proof-1, give SIGNOFF FAIL on the
mutants alone; 30 checks pass, the record among them (run release-4).
**The block is not signed off**: the whole-design mutant draw stays at 25 of 30 against 85%.

## Targets and results

Each figure is release 1.1's and names its run. The sign-off figures are those of run eco1-2 in run
signoff-19 (commit c9e4ae5), whose databases this commit's flow rebuilds unchanged. runs/release.rst
and runs/release_1_1.rst hold the two releases' histories and release 1.0's figures.

| Target | Limit | Release 1.1 | Run |
|---|---|---|---|
| Frame with one refinement, sample 254 of the next header to the last soft symbol | at most 52,000 core cycles | 48,650 | eco1-2 |
| Bit-exact output against the reference model | every soft symbol and channel state | every bench run and case passes, ECO 1's case among them | eco1-2 |
| Gate-level simulation, zero delay | every run on both netlists | 24 of 24 | eco1-2 |
| Coverage of the RTL | 90% of lines and branches | 95.47% of lines, 90.39% of branches | eco1-2 |
| Mutants caught | 85% of 30, 70% of 20 | 25 of 30 (83%), open; control logic 14 of 20, passes | eco1-2 |
| Power and unit rules, monitor bench | every run passes, each survivor fails it | passes, and fails on each of the five survivors | rules-1, rules-2 |
| Setup, extracted | 0 ns or more | func +0.110 ns slow, +3.962 typical, +4.247 fast; shift +16.405, +17.273, +17.775 | eco1-2 |
| Hold, extracted | 0 ns or more | +0.140 ns slow, +0.116 typical, +0.043 fast, in func and in shift | eco1-2 |
| Slew, capacitance and fanout | none over | 0 pins over at every corner in both modes | eco1-2 |
| Insertion delay, clk_core; clk_half and clk_qtr | at most 3.0 ns; 3.6 ns | 2.990 ns; 2.809 and 2.725 ns | own-eco1-2 |
| Skew within clk_core; clk_half and clk_qtr | at most 0.5 ns | 0.330 ns; 0.134 and 0.169 ns | own-eco1-2 |
| Skew at the crossing register pairs | at most 0.6 ns | 0.342 ns | own-eco1-2 |
| Clock slew; port skew | 150 ps at typical; 3% of the period (1.2 ns in shift) | 49 ps; at most 0.557 ns, in shift at slow | eco1-2 |
| Detailed routing | no violation, no open net | 0 violations, 0 of 151,730 signal nets open | eco1-2 |
| LVS | no mismatch | 894,710 instances, 151,732 nets and 165 ports match | eco1-2 |
| Antennas; DRC | none | 0 nets; 0 markers (590 rules, the kit's extra rules and density not run) | eco1-2 |
| Static IR drop | at most 3% per rail | 0.047% on VDD, 0.042% on VSS | eco1-2 |
| Scan chains | eight, none ending on a synchronizer's first stage | eight (six of 2,940 flops, one of 562 with a lockup latch, one of 50); shift simulation and crossings check pass | own-eco1-2, eco1-2 |
| Control outputs after reset, four-state RTL simulation | no X or Z | dmp_valid, dmp_first and reg_ack known | own-eco1-2 |
| Utilization, aspect ratio | 52%, 1.4:1 | 51.97%, 1.399 | own-eco1-2 |
| Cells | setting 235,000, size check at most 352,500 | 117,521 by the size check's count (154,924 placed) | eco1-2 |
| Outline | at most 8,370,000 um2 | 3,408.96 x 2,453.22 um (8,362,929 um2), frozen since release 1.0 | eco1-2 |
| Idle power, standard cells | at most 15% of the workload's | 5.74% at slow, 5.77% typical, 5.83% fast | power-table-2 |
| Power, workload, typical corner | none stated | 112.48 mW with the SRAMs' accesses counted (92.76 slow, 139.91 fast); the sign-off's 101.98 mW takes the SRAMs at OpenSTA's lower figure (integration notes, Power) | power-table-2, eco1-2 |
| ECO 1: cells added, removed, moved; nets rerouted | at most 12, 8, none; at most 16 | 4, 0, 0; 16, no clock net | eco1-2 |
| Hand-off views read back | every view; each SPEF within 0.5% of 1.12, 1.0 and 0.88 of the nominal | passes on this commit's views; SPEF at 1.1200, 1.0000 and 0.8800 | own-16 |

## Status

Closed: the specification, interface, integration notes and review record; the bit-exact model; the
RTL and its testbench at 90% coverage; the constraints of both modes; the flow from synthesis to GDS
with scan, a hand-built clock tree, two ECO rounds with a clock ECO between them and the hold and
antenna stages; releases 1.0 and 1.1 with ECO 1; the monitor bench of the power and unit rules; the
power account at three corners; the hand-off views and their read-back in a chip-level harness.

Open, each with its figure in signoff/pending:

* The whole-design mutant draw, 25 of 30 on release 1.0's RTL (mutants-5, mutants-7) and on ECO 1's
  (eco1-2). No survivor changes a port. Survivor 11 is a plain miss, since the sign-off's set-aside
  analysis decided that it changes the workspace's write data in read cycles. 6, 17, 30 and 31 are
  'tool:' items. The command's proof stopped undecided on each, its set-aside analysis on 6, 17 and
  31, and on 30 that analysis found a difference that comes from the macro's read data, which it
  leaves free. The monitor bench (`make rules`) fails on each of the five (runs/mutants.rst).

Weak points, none of them a failed check:

* The two ECO rounds time the fast corner at 0.786 of the nominal capacitance, the estimate that
  release 1.0 was closed with, so that the released databases stay as they are. On release 1.1's
  final database it reads the worst fast hold slack at +0.053 ns in func and +0.055 ns in shift, where
  the sign-off's scale reads +0.043 ns (fasthold-1).
* Placement does not repeat itself to the byte: two runs on the same inputs mirrored 70,168 and
  70,167 instances. A build from an empty folder therefore differs in detail from the released
  layout, though its figures have so far agreed to the picosecond (signoff-19). For that reason the
  repeated blocks of the placement, clock tree and global route scripts were left as they are.
* The SRAMs' power rests on scalar access energies, so its figures are estimates.
* clk_core's insertion delay is 10 ps under its limit, and its latest branch has no balancing cell
  left to take out.
* The hold stage repairs func alone. Shift hold passes but is repaired only in the ECO rounds.

## Use

The tools are those of the IHP SG13G2 machine image: OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
installed `signoff` command, the project's sign-off, whose SIGNOFF PASS alone signs the block off.
Build results go to `build/`, and a stage is redone only when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | the test command: the function checks of `signoff` (lock, design, bench, coverage, mutants), the model's self-check, the flow through placement with `signoff run --early` and the floorplan check, the monitor bench, and ECO 1's design and bench checks |
| `make gds`, `make views-1.0` | release 1.0 from synthesis to GDS (`make synth` ... `make final` stop at a stage), and its views in `build/tetbury_ce/views` |
| `make eco1-gds`, `make views` | ECO 1 on release 1.0's final database, and release 1.1's views in `build/tetbury_ce/eco1/release/views`: the GDS, the LEF abstract, both netlists, Liberty, SPEF and the clocks' mean arrivals at three corners, and the boundary constraints of both modes |
| `make signoff`, `make release` | both releases and their views, then the whole sign-off and the own checks on release 1.0, then on release 1.1 with ECO 1's configuration (about 5 hours at 8 threads); the release bars on release 1.0 |
| `make power-table`, `make fast-hold` | power at three corners from a gate-level simulation of release 1.1's netlist; the flow's fast hold slack at the closure stages' and the sign-off's extraction scale |
| `make rules`, `make rules-survivors` | the monitor bench on the RTL, and on copies that carry each surviving mutant |

`git checkout c9e4ae5 && make signoff` rebuilds both releases with their views as first released,
at the former fast scale. Run `make signoff` and `make release` one at a time (up to 15 GB each).

The project's own checks fail when they can't run:

| Check | What it judges |
|---|---|
| `scripts/scan_shift.py` | the eight chains traced in the netlist and shifted in Icarus |
| `scripts/reset_check.py` | no control output unknown after reset, in a four-state simulation of the RTL |
| `scripts/idle_power.py` | idle against workload power of the standard cells on the final netlist, at most 15% |
| `scripts/clock_report.tcl` | insertion delay, skew within each domain and at every crossing |
| `scripts/check_floorplan.tcl` | utilization, aspect ratio, macros, keep-outs, pins, scan flops and chains |
| `scripts/views_check.py` | every view read back, the Liberty in a chip-level harness against the block's own port timing, and each SPEF's capacitance against a nominal extraction of the same database |

doc/ holds the specification, interface, integration notes and review record, runs/ the runs table.
