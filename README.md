# Tetbury-CE

Tetbury-CE is the decision-directed channel refinement and equalizer block of a DTMB vehicular
demodulator, in IHP SG13G2 at 100 MHz. For each frame it removes the PN header's spill from the
body, restores the body's cyclic tail, runs a 3,780-point prime-factor transform, equalizes and
slices every subcarrier (4- to 64-QAM), correlates the decisions against the received spectrum to
refine the 256-tap channel response, and equalizes again with the refined response. Ten SRAM macros
hold two received frames, the transform workspace, the channel response, the decisions and the
impulse responses. The block is built flat: ORFS synthesis, then the project's own OpenROAD stages
through scan stitching, clock trees, routing and GDS.

![Routed layout of run final-5: the macro ring, with the logic and its wiring in the middle band](runs/layout.png)

## Targets and results

The physical figures come from the flow of commit b3a9319 (runs place-5, cts-5, grt-5, route-5 and
final-5; the stages up to routing are unchanged since commit 661d22d), the whole sign-off run
signoff-1 on that database and GDS with the configuration of commit 79559ba, and the own checks of
run own-1. The function figures come from run ci-3 on a clean clone of commit 79559ba. The RTL and
bench are the same in all of them. runs/README.rst lists every run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Frame with one refinement, sample 254 of the next header to the last soft symbol | at most 52,000 core cycles | 48,650 | ci-3, bench run workload |
| Bit-exact output against the reference model | every soft symbol and channel state | 12 of 12 bench runs pass, 7 cases | ci-3 |
| Coverage of the RTL | 90% of lines and branches | 95.4% of lines, 90.3% of branches | ci-3 |
| Mutants caught | 85% of 30, 70% of 20 | 26 of 30, 15 of 20 | ci-3 |
| Setup, extracted | 0 ns or more | -0.724 ns at the slow corner with maximum RC, 28 endpoints (sign-off); -0.191 ns with the flow's nominal extraction | signoff-1, final-5 |
| Hold, extracted | 0 ns or more | -0.418 ns at the slow corner at SRAM address pins and -0.143 ns at the fast one (sign-off); -0.111 ns fast in the flow | signoff-1, final-5 |
| Insertion delay, clk_core | at most 3.0 ns | 4.75 ns | own-1, clock report on final-5 |
| Insertion delay, clk_half and clk_qtr, from the clk_core pin | at most 3.6 ns | 4.79 and 4.41 ns | own-1 |
| Skew within clk_core, clk_half, clk_qtr | at most 0.5 ns | 0.74, 0.52, 0.34 ns | own-1 |
| Skew between core and divided arrivals at 514 crossing register pairs | at most 0.6 ns | 0.57 ns | own-1 |
| Utilization at the floorplan, aspect ratio | 52%, 1.4:1 | 52.0%, 1.401 | place-5, floorplan check |
| Scan chains | eight, none ending on a synchronizer's first stage | eight, 18,247 flops, shift simulation passes on the final netlist | own-1 |
| Control outputs known after reset, four-state simulation of the RTL | no X or Z | dmp_valid, dmp_first, reg_ack known | own-1 |
| Detailed routing, Metal2 to Metal5 | no violation | 0 violations, 10.75 m of wire | route-5 |
| Antennas | none | 55 nets over the ratio after routing | route-5, signoff-1 |
| Cells | about 31,000 planned; the size check allows 93,000 | 117,430 with buffers and ties aside | signoff-1 |
| Idle power, standard cells, typical corner, extracted | at most 15% of full load | 5.06% (7.85 mW against 155.0 mW); at most 9.8% with the workload's propagated activity held still | own-1 |
| Static IR drop | at most 3% per rail | not measured (the workload fails on the netlist) | signoff-1 |

## Status

The block is not signed off. RTL freeze is declared at the RTL of commit 0aa6d90, which is also the
RTL of every later commit here; from now on an RTL change needs a reason from a report, a review or
a failing test, named in its commit message.

Closed: the specification, interface and review record in doc/; the bit-exact reference model and
its cases; the full RTL at LANES = 12; the self-checking testbench with the workload figure, at 90%
coverage; the constraints for both modes; the flow from synthesis to GDS with scan stitching, the
designed clock tree (early divider tap, divided trees landed on the core tree), hold repair in
both modes, antenna diodes at the macros, routing and fill; `make signoff`; the project's own
checks; and `make ci`, which runs coverage and mutants as well.

The whole sign-off run signoff-1 finished 25 of its 34 checks, and two had nothing to judge; routing, drc, lvs, goals, faults,
record and levels were still running (the kit's DRC deck runs flat on one thread) when this state
was committed, so they are neither passed nor listed.

Open, each with its figure in signoff/pending: the gate-level simulation, power and IR drop, which
all stop on a zero-delay race between the divider's clock registers and the core registers
(runs/gatesim_first.rst); setup, hold, slew and antennas on the routed database, which the ECO
stage is meant to close (its trial eco-8, with a full detailed route, brought setup to -0.026 ns and
hold to -0.007 ns, but the final views don't yet come from it, see runs/routing_first.rst); the clock-tree
insertion delays and the skew within clk_core and clk_half (runs/clock_tree_designed.rst);
and the size, which is about four times the planned cell count and needs a cheaper
kernel arithmetic in the specification (runs/synthesis_first.rst).

## Use

The tools are those of the IHP SG13G2 machine image: OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
installed `signoff` command, which is the project's sign-off. Only its SIGNOFF PASS signs the block
off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the lock, design, bench, coverage and mutation checks of `signoff`, the model's self-check, the flow through placement, `signoff run --early` on the placed database and the floorplan and chain check |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the flow up to each stage; a stage is redone only when the content of its inputs changes |
| `make eco` | the ECO stage on the routed database (run only as trial eco-8, and not yet used by `final`) |
| `make signoff` | every stage to GDS, then the whole `signoff` run and the project's own checks, each run even when another fails |
| `python3 model/generate_cases.py` | rewrites the test cases in `tests/cases/` |
| `python3 model/check_model.py` | checks the model and that the committed cases are current |

The project's own checks, each of which fails when it can't run:

| Check | What it judges |
|---|---|
| `scripts/scan_shift.py NETLIST BUILD` | traces the eight chains in the netlist and shifts a pseudo-random stream through each in Icarus |
| `scripts/reset_check.py BUILD` | a four-state Icarus simulation of the RTL (elaborated by Yosys, since Icarus can't read some of its constructs) in which no control output is unknown after reset |
| `scripts/idle_power.py` | standard-cell power of the idle run against the workload run on the final netlist with its parasitics, at most 15% |
| `scripts/clock_report.tcl` | insertion delay, skew within each domain and skew at every crossing, from the routed database |
| `scripts/check_floorplan.tcl` | utilization, aspect ratio, macro places and keep-outs, pin sides and layers, scan flops and chains |

Build results go to `build/`, which is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`) and the review record |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, the link model and the case generator |
| `tests/cases/` | generated stimulus and expected outputs |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | ORFS synthesis settings and the project's stages from floorplan to final views |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `runs/` | the table of runs, a record of each run that decided something, and the layout picture |
