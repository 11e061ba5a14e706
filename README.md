# Tetbury-CE

Tetbury-CE is the decision-directed channel refinement and equalizer block of a DTMB vehicular
demodulator, in IHP SG13G2 at 100 MHz. For each frame it removes the PN header's spill from the
body, restores the body's cyclic tail, runs a 3,780-point prime-factor transform, equalizes and
slices every subcarrier (4- to 64-QAM), correlates the decisions against the received spectrum to
refine the 256-tap channel response, and equalizes again with the refined response. Ten SRAM macros
hold two received frames, the transform workspace, the channel response, the decisions and the
impulse responses. The block is built flat: ORFS synthesis, then the project's own OpenROAD stages
through scan stitching, clock trees, routing and GDS.

![Routed layout after trial ECO eco-11 on route-7: the macro ring, with the logic and its wiring in the middle band](runs/layout.png)

## Targets and results

The flow was rerun from synthesis on the RTL of commit 73a9738 with the outline frozen and the clock
tree built by hand (flow of commit 1a5627b, runs place-7 to route-7). That pass reached the routed
database; its ECO and final views were not reached in the time available, so its figures are those of
the routed database extracted by the final stage's script in a scratch folder: the clock report
(run own-3), a partial sign-off run on the slack, clocks, electrical and antenna checks (signoff-4),
the scan shift and the idle-power checks. Those figures come before any ECO. The figures that need
the whole run (gate-level simulation, equivalence, DRC, LVS, power) are still those of the
whole run signoff-3 on final-6 (flow of commit 9da7ed6, runs place-6 to eco-10), and each row names
its run. The function figures come from run ci-7 on a clean clone of commit 9028d2f. runs/README.rst
lists every run, and runs/signoff.csv holds signoff-3's figures.

| Target | Limit | Result | Run |
|---|---|---|---|
| Frame with one refinement, sample 254 of the next header to the last soft symbol | at most 52,000 core cycles | 48,650 | ci-7, bench run workload |
| Bit-exact output against the reference model | every soft symbol and channel state | 12 of 12 bench runs pass, 7 cases | ci-7 |
| Gate-level simulation, zero delay | every run on both netlists | 24 of 24 | signoff-3 |
| Coverage of the RTL | 90% of lines and branches | 95.5% of lines, 90.4% of branches | ci-7 |
| Mutants caught | 85% of 30, 70% of 20 | 25 of 30, 14 of 20 | ci-7 |
| Setup, extracted | 0 ns or more | -1.305 ns at the slow corner, 20 endpoints (TNS -5.67 ns), in the transform engine, before the ECO (route-7); -0.374 ns after the ECO in final-6 | signoff-4; signoff-3 |
| Hold, extracted | 0 ns or more | -0.087, -0.084 and -0.070 ns at the slow, typical and fast corners in func, -0.158 ns in shift, at the u_fb2 macro's inputs, before the ECO | signoff-4 |
| Slew, capacitance and fanout limits | none over | 71 pins over slew (worst 3.20 ns against 2.51 ns), 10 over capacitance, before the ECO | signoff-4 |
| Insertion delay, clk_core | at most 3.0 ns | 3.18 ns, in the transform engine (5.36 ns in final-6) | own-3, clock report on route-7 |
| Insertion delay, clk_half and clk_qtr, from the clk_core pin | at most 3.6 ns | 2.52 and 2.62 ns | own-3 |
| Skew within clk_core, clk_half, clk_qtr | at most 0.5 ns | 0.80, 0.06, 0.30 ns | own-3 |
| Skew between core and divided arrivals at 514 crossing register pairs | at most 0.6 ns | 0.34 ns | own-3 |
| Utilization at the floorplan, aspect ratio | 52%, 1.4:1 | 52.0%, 1.399 | own-2, floorplan check |
| Scan chains | eight, none ending on a synchronizer's first stage | eight, 18,254 flops, shift simulation passes on the routed netlist | own-3 |
| Control outputs known after reset, four-state simulation of the RTL | no X or Z | dmp_valid, dmp_first, reg_ack known | own-2 |
| Detailed routing, Metal2 to Metal5 | no violation | 0 violations, 62 min | route-7 |
| DRC and LVS | no marker, no mismatch | pass (main rules; the kit's extra rules left out as at a release) | signoff-3 |
| Antennas | none | 56 nets over the ratio before the ECO's antenna round (2 after it in final-6) | signoff-4; signoff-3 |
| Cells | setting 235,000 (twice the measured size); the size check allows 352,500 | 117,500 with buffers and ties aside | signoff-3 |
| Outline | frozen at the die of final-6, at most 8,370,000 um2 | 3,408.96 x 2,453.22 um (8,362,930 um2) | final-6 |
| Idle power, standard cells, extracted | at most 15% of full load | 3.97% (5.82 mW against 146.4 mW); at most 8.5% with the workload's propagated activity held still | own-3, on route-7 |
| Static IR drop | at most 3% per rail | 0.050% on VDD (0.60 mV), 0.036% on VSS, fed only where the chip's TopMetal2 straps (150 um pitch) cross the TopMetal1 stripes | ir-1 |
| Power, workload run, all cells and macros | none stated | 113.0 mW | signoff-3 |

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
gate and tap, gates at their sinks' centre behind a strong buffer, trees by place eight loads a level,
taps balanced by delay cells, the divider and both bypass multiplexers on the early tap, clock nets on
Metal4 and Metal5), repair at global route, antenna diodes at the macros, routing and fill, and an
ECO stage on the routed database (in its new form not yet run, see below); the hand-off views
(`make views`) and their read-back check, run so far on the placed database (views-1); `make
signoff`; the project's own checks; and `make ci`, which runs the function checks beside the flow
through placement.

With the new tree, the divided trees' insertion (2.52 and 2.62 ns), the skew within clk_half and
clk_qtr and the crossing skew (0.34 ns) meet their limits on the routed database, and shift's hold
repair after the tree fell from 2,791 to 442 buffers (runs/clock_tree_designed.rst). Open, each with
its figure in signoff/pending:

* clk_core's insertion (3.18 ns against 3.0) and skew (0.80 ns against 0.5): the transform engine's
  register banks behind their own gates land up to 0.8 ns after the earliest ungated registers.
* Setup, hold, slew, capacitance and antennas on the routed database of route-7 before any ECO
  (signoff-4): the pass did not reach the ECO stage. An ECO that keeps every untouched wire, clock nets
  included, was tried on route-7 in the functional mode (eco-11): 555 new or resized cells, 1,170 nets
  routed again, no router violation after 31 minutes and no DRT-1010; extracted afterwards, setup
  read -0.162 ns and hold -0.069 ns, with 26 slew pins (runs/eco_incremental.rst). The
  flow's ECO stage now works that way, with shift's hold and an antenna round added; in that form the
  stage has not run yet.
* IR drop fed only at the chip's TopMetal2 straps reads 0.050% (run ir-1) on route-7, before the
  ECO; it has not been repeated on a final database (runs/ir_straps.rst).
* The whole-design mutant draw at 25 of 30: the five survivors break rules that the specification
  now states, but the sign-off's design check refuses a bench that reaches inside the design, and the
  ports can't show them (runs/mutants.rst).
* Release 1.0 has not been made: no whole `make signoff` has run on one commit with the new tree.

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
