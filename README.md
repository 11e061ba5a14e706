# Tetbury-CE

Tetbury-CE is the decision-directed channel refinement and equalizer block of a DTMB vehicular
demodulator, in IHP SG13G2 at 100 MHz. For each frame it removes the PN header's spill from the
body, restores the body's cyclic tail, runs a 3,780-point prime-factor transform, equalizes and
slices every subcarrier (4- to 64-QAM), correlates the decisions against the received spectrum to
refine the 256-tap channel response, and equalizes again with the refined response. Ten SRAM macros
hold two received frames, the transform workspace, the channel response, the decisions and the
impulse responses. The block is built flat: ORFS synthesis, then the project's own OpenROAD stages
through scan stitching, clock trees, routing and GDS.

![Routed layout after ECO eco-13 on route-8: the macro ring, with the logic and its wiring in the middle band](runs/layout.png)

## Targets and results

The flow was rerun from synthesis on the RTL of commit 73a9738 with the outline frozen and the clock
tree built by hand. Two passes followed, both from the placed database of place-7:

* eco-12 took the routed database of route-7 (the hand-built tree of commit 1a5627b) through the
  ECO stage as it then stood, final and GDS; the whole sign-off run on it (signoff-5) and the own
  checks (own-4) found 340 nets left open by the ECO's shift session. The stage has been mended
  since (runs/eco_incremental.rst).
* The flow of commit bd1f99c (the clock-tree stage's third attempt and the mended ECO stage) ran
  from the clock tree to GDS: cts-15, grt-8, route-8, eco-13 and final-8. It was judged by a partial
  sign-off run on the slack, clocks, electrical, antenna, parasitics, routing, LVS and DRC checks
  (signoff-6) and by the own clock report (own-5 on route-8, own-6 on final-8); there was no time for
  a whole run on it.

Each row names its run. The function figures come from signoff-5 and from run ci-8 on a clean clone
of commit b50d246. runs/README.rst lists every run, and runs/signoff.csv still holds signoff-3's
figures.

| Target | Limit | Result | Run |
|---|---|---|---|
| Frame with one refinement, sample 254 of the next header to the last soft symbol | at most 52,000 core cycles | 48,650 | signoff-5, ci-8 |
| Bit-exact output against the reference model | every soft symbol and channel state | every bench run and case passes | signoff-5, ci-8 |
| Gate-level simulation, zero delay | every run on both netlists | 24 of 24 | signoff-5 |
| Coverage of the RTL | 90% of lines and branches | 95.5% of lines, 90.4% of branches | signoff-5 |
| Mutants caught | 85% of 30, 70% of 20 | 25 of 30, 14 of 20 | signoff-5, ci-8 |
| Setup, extracted | 0 ns or more | -0.106 ns at the slow corner, 3 endpoints (TNS -0.16 ns), in the transform engine's 27-point kernel, after the ECO (eco-13); -0.151 ns on eco-12 | signoff-6; signoff-5 |
| Hold, extracted | 0 ns or more | -0.092 ns at the fast corner at one scan-data endpoint, in func and in shift (eco-13); -0.025 ns on eco-12 | signoff-6; signoff-5 |
| Slew, capacitance and fanout limits | none over | 66 pins over slew (worst 3.16 ns against 2.51 ns), 14 over capacitance (worst 498 fF against 300 fF), after the ECO (eco-13); 37 and 7 on eco-12 | signoff-6; signoff-5 |
| Insertion delay, clk_core | at most 3.0 ns | 3.20 ns, at the u_cir macro's clock pin (3.16 ns on eco-12's older tree) | own-6, clock report on final-8; own-4 |
| Insertion delay, clk_half and clk_qtr, from the clk_core pin | at most 3.6 ns | 2.71 and 2.89 ns | own-6 |
| Skew within clk_core, clk_half, clk_qtr | at most 0.5 ns | 0.49, 0.06, 0.22 ns (0.78, 0.04, 0.30 ns on eco-12's older tree) | own-6; own-4 |
| Skew between core and divided arrivals at the crossing register pairs | at most 0.6 ns | 0.46 ns (0.34 ns on eco-12) | own-6; own-4 |
| Clock slew, port skew | 150 ps at the typical corner; registers on port paths within 3% of the period of their mean (1.2 ns in shift) | slew passes (188 ps at u_qtr_sync on eco-12's older tree); 2.52 ns in shift at the divider's two clock registers against 1.2 ns | signoff-6; signoff-5 |
| Detailed routing, Metal2 to Metal5 | no violation, no open net | 0 violations in 58 min (route-8), 0 after the ECO, and the routing check passes on eco-13; eco-12 was open at 340 nets | route-8, signoff-6; signoff-5 |
| LVS | no mismatch | passes on eco-13; failed on eco-12 with 340 opens | signoff-6; signoff-5 |
| Antennas | none | 3 nets over the ratio after the ECO's antenna round (eco-13), 45 before it on route-8; 5 on eco-12 | signoff-6; signoff-5 |
| Scan chains | eight, none ending on a synchronizer's first stage | eight, 18,254 flops, shift simulation passes on the final netlist | own-4 |
| Control outputs known after reset, four-state simulation of the RTL | no X or Z | dmp_valid, dmp_first, reg_ack known | own-4 |
| Utilization at the floorplan, aspect ratio | 52%, 1.4:1 | 51.96%, 1.399 | own-4, floorplan check |
| DRC | no marker | pass on eco-12 (main rules; the kit's extra rules left out as at a release) | signoff-5 |
| Cells | setting 235,000 (twice the measured size); the size check allows 352,500 | 117,500 with buffers and ties aside, passes | signoff-5 |
| Outline | frozen at the die of final-6, at most 8,370,000 um2 | 3,408.96 x 2,453.22 um (8,362,929 um2), passes | signoff-5 |
| Idle power, standard cells, extracted | at most 15% of full load | 3.96%; at most 8.5% with the workload's propagated activity held still | own-4 |
| Static IR drop | at most 3% per rail | 0.050% on VDD (0.60 mV), 0.036% on VSS, fed only where the chip's TopMetal2 straps (150 um pitch) cross the TopMetal1 stripes | signoff-5 |
| Power, workload run, all cells and macros | none stated | 99.7 mW | signoff-5 |

## Status

The block is not signed off. RTL freeze was declared at the RTL of commit 0aa6d90. Two RTL changes
followed it, each with its reason in the commit message: commit 73a9738 (the gate-level race of
sign-off runs signoff-1 and signoff-2, and the port skew at the divider), and commit 6465a53
(declarations that the reset check's elaboration refused; no logic changed). Every later RTL change
needs such a reason too.

Closed: the specification, interface, integration notes and review record in doc/; the bit-exact
reference model and its cases; the full RTL at LANES = 12; the self-checking testbench with the
workload figure, at 90% coverage; the constraints for both modes; the size setting corrected to the
measured 117,500 cells and the outline frozen at the die of final-6; the flow from synthesis to GDS
with scan stitching, a clock tree built by hand (a repeater chain from the clk_core pin to each root
gate and tap, gates at their sinks' centre behind a strong buffer, trees by place eight loads a level
in groups of bounded span, subtrees balanced inside each tree and then the branches and taps by delay
cells, the divider and both bypass multiplexers on the early tap, clock nets on Metal4 and Metal5),
repair at global route, antenna diodes at the macros, routing and fill, and an incremental ECO stage
on the routed database that keeps every untouched wire; the hand-off views (`make views`) and their
read-back check; `make signoff`; the project's own checks; and `make ci`, which runs the function
checks beside the flow through placement.

Open, each with its figure in signoff/pending:

* The ECO stage's first whole run (eco-12) left 340 nets open: the nets that its shift session
  changed had neither guides nor wires, and global routing in the next session never took them. The
  stage now opens incremental global routing in the shift session too, and fails when any net of two
  or more pins has no wire. In that form (eco-13) it left no net without a wire, and signoff-6 found
  every loaded net with parasitics. signoff-6's routing and LVS checks pass on eco-13 (no open net, no mismatch); its DRC check had
  not finished at the time of writing, and the views were read back only from
  eco-12 (views-2, which fails on the same nets). The record check fails because the figures moved
  from signoff-3's, which runs/signoff.csv still holds.
* clk_core's insertion delay, 3.20 ns against 3.0 ns on final-8: the transform engine's registers sit
  four buffer levels below a gate three repeaters from the pin, and the library's fanout limit of
  eight sets that depth. The third attempt at the tree brought the skew within clk_core from 0.80 to
  0.49 ns on the routed database, within its limit (runs/clock_tree_designed.rst).
* Port skew in shift at the divider's two clock registers (2.52 ns against 1.2 ns, signoff-6): in test_mode every
  register takes its reset from the port, so every register is a port register in shift, and the
  divider must be clocked about 2 ns ahead of the core tree for the divided trees to land. Holding the
  divider registers' reset inactive in test_mode would end this; it is an RTL change and not made.
  Clock slew, 188 ps at u_qtr_sync on eco-12's older tree, passes on eco-13 since groups are split by
  span.
* Setup, -0.106 ns at 3 endpoints in the transform engine's 27-point kernel after the ECO (signoff-6);
  on eco-12 the 20-point kernel's carry chain of about 8.9 ns, whose two xnor2_1 cells drive 106 and
  59 fF, read -0.151 ns, and the ECO's repair could not buffer it (RSZ-0075).
* Hold at one scan-data endpoint (-0.092 ns at the fast corner), 66 slew and 14 capacitance pins
  (buffers that the ECO's repair sized on estimated wires, some found driving up to 498 fF once
  routed), and 3 antenna nets, after the ECO of eco-13 (signoff-6).
* The whole-design mutant draw at 25 of 30: the five survivors break rules that the specification
  now states, but the sign-off's design check refuses a bench that reaches inside the design, and the
  ports can't show them (runs/mutants.rst).
* Release 1.0 has not been made: no whole `make signoff` has passed on one commit.

## Use

The tools are those of the IHP SG13G2 machine image: OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
installed `signoff` command, which is the project's sign-off. Only its SIGNOFF PASS signs the block
off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the lock, design, bench, coverage and mutation checks of `signoff`, the model's self-check, the flow through placement, `signoff run --early` on the placed database and the floorplan and chain check |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the flow up to each stage; a stage is redone only when the content of its inputs changes |
| `make eco` | the ECO stage on the routed database, from which `final` takes its views |
| `make views` | the views for chip integration (GDS, abstract, netlists, Liberty and parasitics at three corners, constraints of both modes) in `build/tetbury_ce/views`, from the final database and GDS |
| `make signoff` | every stage to GDS and the views, then the whole `signoff` run and the project's own checks, each run even when another fails |
| `python3 model/generate_cases.py` | rewrites the test cases in `tests/cases/` |
| `python3 model/check_model.py` | checks the model and that the committed cases are current |
| `openroad -no_init -no_splash -exit scripts/power_sources.tcl` | rewrites the IR drop's feed points at the end of `signoff/tetbury_ce.toml`, where the chip's straps cross the TopMetal1 stripes of `pdn.odb`; rerun it after a change to the grid or the outline |

The project's own checks, each of which fails when it can't run:

| Check | What it judges |
|---|---|
| `scripts/scan_shift.py NETLIST BUILD` | traces the eight chains in the netlist and shifts a pseudo-random stream through each in Icarus |
| `scripts/reset_check.py BUILD` | a four-state Icarus simulation of the RTL (elaborated by Yosys, since Icarus can't read some of its constructs) in which no control output is unknown after reset |
| `scripts/idle_power.py` | standard-cell power of the idle run against the workload run on the final netlist with its parasitics, at most 15% |
| `scripts/clock_report.tcl` | insertion delay, skew within each domain and skew at every crossing, from the routed database |
| `scripts/check_floorplan.tcl` | utilization, aspect ratio, macro places and keep-outs, pin sides and layers, scan flops and chains |
| `scripts/views_check.py BUILD OUT` | reads every view back: the GDS in KLayout, the abstract and each corner's Liberty in a chip-level harness against the block's own port timing, both netlists and each SPEF in OpenSTA, and the constraints on the abstract |

Build results go to `build/`, which is not committed. OpenROAD reads a stage's script while the stage runs, so
a script must not be edited until its stage has finished.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`) and the review record |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, the link model and the case generator |
| `tests/cases/` | generated stimulus and expected outputs |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | ORFS synthesis settings and the project's stages from floorplan to final views |
| `scripts/` | the project's own checks, the generator of the integration notes' pin table and the IR drop's feed points |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `runs/` | the table of runs, a record of each run that decided something, and the layout picture |
