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

This commit's RTL holds three repairs at the ports and ECO 1's counter rule, which release 1.1 added
by a patch (runs/port_repairs.rst):

* PHASE_MISMATCHES counts a phase jump whose response comes after step 6 starts, and every jump with
  refinement off.
* LANES is 16, so that a frame takes at most 48,184 cycles with responses back to back at the full
  tap rate, and the 3,000-cycle stall allowance holds under that traffic.
* The demapper port's outputs change only after clk_half edges, across a realignment too.

The repairs need a new layout, since the convolver's extra lanes can't be added by an ECO. That
layout (run final-19) has been placed, routed with no violation and taken through the first ECO
round and the clock ECO, but not yet to GDS, and it has not been signed off. Until it has, the last layout is release
1.1 (commit c9e4ae5), whose sign-off gives SIGNOFF OPEN on the mutant draw alone. Release 1.1 has the
three faults that this RTL repairs. **The block is not signed off.**

## Targets and results

The function figures are this commit's RTL and bench (run fn-1, at commit 7f31732, whose RTL and bench this commit keeps). The layout figures are release 1.1's, from
run eco1-2 in run signoff-19 (commit c9e4ae5), and hold for that layout alone. runs/release.rst and
runs/release_1_1.rst hold the two releases' histories.

| Target | Limit | Result | Run |
|---|---|---|---|
| Frame with one refinement, sample 254 of the next header to the last soft symbol | at most 52,000 core cycles | 47,980 in the workload run, 48,184 at worst over the runs (responses back to back in each header mode) | fn-1 |
| Bit-exact output against the reference model | every soft symbol and channel state | every bench run and case passes | fn-1 |
| Coverage of the RTL | 90% of lines and branches | 95.47% of lines, 90.34% of branches | fn-1 |
| Mutants caught | 85% of 30, 70% of 20 | 25 of 30 (83%), open; control logic 15 of 20, passes | fn-1 |
| Power and unit rules, monitor bench | every run passes, each survivor fails it | passes on this RTL, and fails on each of the five survivors applied to it | ci-22, rules-3 |
| Control outputs after reset, four-state RTL simulation | no X or Z | dmp_valid, dmp_first and reg_ack known | fn-1 (`make own-reset`) |
| Utilization at the floorplan, aspect ratio | 52%, 1.4:1 | 52.28% on release 1.1's outline, 1.399 | ci-22 |
| Gate-level simulation, zero delay, release 1.1 | every run on both netlists | 24 of 24 | eco1-2 |
| Setup, extracted, release 1.1 | 0 ns or more | func +0.110 ns slow, +3.962 typical, +4.247 fast; shift +16.405, +17.273, +17.775 | eco1-2 |
| Hold, extracted, release 1.1 | 0 ns or more | +0.140 ns slow, +0.116 typical, +0.043 fast, in func and in shift | eco1-2 |
| Slew, capacitance and fanout, release 1.1 | none over | 0 pins over at every corner in both modes | eco1-2 |
| Insertion delay, clk_core; clk_half and clk_qtr, release 1.1 | at most 3.0 ns; 3.6 ns | 2.990 ns; 2.809 and 2.725 ns | own-eco1-2 |
| Skew within clk_core; clk_half and clk_qtr, release 1.1 | at most 0.5 ns | 0.330 ns; 0.134 and 0.169 ns | own-eco1-2 |
| Skew at the crossing register pairs, release 1.1 | at most 0.6 ns | 0.342 ns | own-eco1-2 |
| Clock slew; port skew, release 1.1 | 150 ps at typical; 3% of the period (1.2 ns in shift) | 49 ps; at most 0.557 ns, in shift at slow | eco1-2 |
| Detailed routing, release 1.1 | no violation, no open net | 0 violations, 0 of 151,730 signal nets open | eco1-2 |
| LVS, release 1.1 | no mismatch | 894,710 instances, 151,732 nets and 165 ports match | eco1-2 |
| Antennas; DRC, release 1.1 | none | 0 nets; 0 markers (590 rules, the kit's extra rules and density not run) | eco1-2 |
| Static IR drop, release 1.1 | at most 3% per rail | 0.047% on VDD, 0.042% on VSS | eco1-2 |
| Scan chains, release 1.1 | eight, none ending on a synchronizer's first stage | eight (six of 2,940 flops, one of 562 with a lockup latch, one of 50); shift simulation and crossings check pass | own-eco1-2, eco1-2 |
| Cells, release 1.1 | setting 235,000, size check at most 352,500 | 117,521 by the size check's count (154,924 placed) | eco1-2 |
| Outline, release 1.1 | at most 8,370,000 um2 | 3,408.96 x 2,453.22 um (8,362,929 um2), frozen since release 1.0 | eco1-2 |
| Idle power, standard cells, release 1.1 | at most 15% of the workload's | 5.74% at slow, 5.77% typical, 5.83% fast | power-table-2 |
| Power, workload, typical corner, release 1.1 | none stated | 112.48 mW with the SRAMs' accesses counted (92.76 slow, 139.91 fast); the sign-off's 101.98 mW takes the SRAMs at OpenSTA's lower figure (integration notes, Power) | power-table-2, eco1-2 |
| ECO 1: cells added, removed, moved; nets rerouted, release 1.1 | at most 12, 8, none; at most 16 | 4, 0, 0; 16, no clock net | eco1-2 |
| Hand-off views read back, release 1.1 | every view; each SPEF within 0.5% of 1.12, 1.0 and 0.88 of the nominal | passes on release 1.1's views as written by the flow of be25d8b; SPEF at 1.1200, 1.0000 and 0.8800 | own-16 |

## Status

Closed: the specification, interface, integration notes and review record; the bit-exact model; the
RTL with the port repairs and its testbench at 90% coverage; the constraints of both modes; the flow
from synthesis to GDS with scan, a hand-built clock tree, two ECO rounds with a clock ECO between
them and the hold and antenna stages; releases 1.0 and 1.1 with ECO 1; the monitor bench of the
power and unit rules; the power account at three corners; the hand-off views and their read-back in
a chip-level harness.

Open:

* The layout of this commit's RTL, its views and its sign-off. Run final-19 reached the first ECO
  round: 52.28% utilization at the floorplan, setup +0.011 ns after placement repair and -0.255 ns
  on the global routes (a transform-engine path), 0 overflow, detailed routing with 0 violations and
  50 antenna nets, and setup +0.203 ns after the first round's repair on the extracted wires. The
  clock ECO left clk_core's latest sink at 3.377 ns at slow, against the limit of 3.0 ns, in the
  free-running branch, which has no balancing cell left to take out (runs/port_repairs.rst).
* The whole-design mutant draw, 25 of 30 on this RTL (fn-1), with the same five survivors as
  releases 1.0 and 1.1. No survivor changes a port. Survivor 11 is a plain miss, since the
  sign-off's set-aside analysis decided that it changes the workspace's write data in read cycles.
  6, 17, 30 and 31 are 'tool:' items, whose proofs stopped undecided again in fn-1. The monitor
  bench (`make rules`) fails on each of the five (runs/mutants.rst). The row is in signoff/pending.

Weak points, none of them a failed check:

* After a realignment the bench ignores the demapper port until it sees `dmp_valid` low, for at most
  eight clk_half cycles. It judges the clk_half edge of every output change, but not that the clear
  comes exactly at E + 2. The other weak points of the new checks are in runs/port_repairs.rst.
* The clk_half and clk_qtr registers other than the demapper port are still cleared one clk_core
  cycle after the realigning `div_sync` edge. Their destinations were read one by one, and none of
  them leaves the block (runs/port_repairs.rst).
* On release 1.1, the two ECO rounds time the fast corner at 0.786 of the nominal capacitance, which
  reads the worst fast hold slack at +0.053 ns where the sign-off's scale reads +0.043 ns
  (fasthold-1).
* Placement does not repeat itself to the byte: two runs on the same inputs mirrored 70,168 and
  70,167 instances, so a build from an empty folder differs in detail from a released layout.
* The SRAMs' power rests on scalar access energies, so its figures are estimates.
* On release 1.1, clk_core's insertion delay is 10 ps under its limit.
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
