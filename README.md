# Tetbury-CE

Tetbury-CE is the decision-directed channel refinement and equalizer block of a DTMB vehicular
demodulator, in IHP SG13G2 at 100 MHz. For each frame it removes the PN header's spill from the
body, restores the body's cyclic tail, runs a 3,780-point prime-factor transform, equalizes and
slices every subcarrier (4- to 64-QAM), correlates the decisions against the received spectrum to
refine the 256-tap channel response, and equalizes again with the refined response. Ten SRAM macros
hold two received frames, the transform workspace, the channel response, the decisions and the
impulse responses. The block is built flat: ORFS synthesis, then the project's own OpenROAD stages
through scan stitching, clock trees, routing and GDS.

![Routed layout of final-13, after the ECO's two rounds and the hold and antenna stages on the RTL of commit 9ee9809: the macro ring, with the logic and its wiring in the middle band](runs/layout.png)

## Targets and results

The figures below come from the latest pass of the flow, on the RTL of commit 9ee9809, built from an
empty build folder on one machine at 8 threads: place-10 to route-11 with the stage inputs of commit
c2fedb7, the ECO's two rounds eco-18 and eco-19 with those of commit d090bc2, and the hold and
antenna stages (hold-1, antenna-2) and final-13 with those of commit 4b5e805; the flow has not
changed since. No single whole sign-off run reached its verdict on this pass: signoff-11 (`make
signoff`) was stopped by the out-of-memory killer after 50 minutes, beside the release run, and
signoff-12 then ran every check that it had not finished but the mutants and the rtl check,
signoff-13 the goals with the bench and placement checks that measure their figures, and signoff-14
the rtl check. Between them every check of the sign-off passed on final-13 but the mutants, open at
25 of 30 (mutants-4 on the same RTL). These runs used the sign-off configuration of commit bd57c0c;
later commits changed only the pending list's clock_tree row, which is the own clock report's. The views' read-back (views-6)
and the own checks (own-10) ran with signoff-11. runs/README.rst lists every run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Frame with one refinement, sample 254 of the next header to the last soft symbol | at most 52,000 core cycles | 48,650 | signoff-13 |
| Bit-exact output against the reference model | every soft symbol and channel state | every bench run and case passes | signoff-11, ci-11 |
| Gate-level simulation, zero delay | every run on both netlists | 24 of 24 | signoff-11 |
| Coverage of the RTL | 90% of lines and branches | passes (signoff-11); 95.47% of lines, 90.39% of branches on the same RTL and bench (signoff-9) | signoff-11, signoff-9 |
| Mutants caught | 85% of 30, 70% of 20 | 25 of 30; control logic 14 of 20, passes | mutants-4, ci-11 |
| Setup, extracted | 0 ns or more | +0.110 ns at the slow corner | signoff-10b, signoff-11 |
| Hold, extracted | 0 ns or more | passes at every corner in both modes, worst +0.043 ns | signoff-10b, signoff-11 |
| Slew, capacitance and fanout limits | none over | passes | signoff-10b |
| Insertion delay, clk_core | at most 3.0 ns | 3.065 ns, at the memory steering's capture registers | own-10 |
| Insertion delay, clk_half and clk_qtr, from the clk_core pin | at most 3.6 ns | 2.809 and 2.725 ns | own-10 |
| Skew within clk_core | at most 0.5 ns | 0.404 ns | own-10 |
| Skew within clk_half and clk_qtr | at most 0.5 ns | 0.134 and 0.167 ns | own-10 |
| Skew between core and divided arrivals at the crossing register pairs | at most 0.6 ns | 0.438 ns | own-10 |
| Clock slew, port skew | 150 ps at the typical corner; registers on port paths within 3% of the period of their mean (1.2 ns in shift) | passes; in shift 0.557 ns at the slow corner | signoff-10b |
| Detailed routing, Metal2 to Metal5 | no violation, no open net | 0 violations; no open net, the routing check passes | signoff-12 |
| LVS | no mismatch | passes | signoff-12 |
| Antennas | none | none | signoff-10b |
| DRC | no marker | passes (main rules; the kit's extra rules left out as at a release) | signoff-12 |
| Scan chains | eight, none ending on a synchronizer's first stage | eight, shift simulation passes on the final netlist | own-10 |
| Control outputs known after reset, four-state simulation of the RTL | no X or Z | dmp_valid, dmp_first, reg_ack known | own-10 |
| Utilization at the floorplan, aspect ratio | 52%, 1.4:1 | 51.97%, 1.399 | own-10 |
| Cells | setting 235,000 (twice the measured size); the size check allows 352,500 | 117,500 with buffers and ties aside, passes | signoff-7 |
| Outline | frozen at the die of final-6, at most 8,370,000 um2 | 3,408.96 x 2,453.22 um (8,362,929 um2), passes | signoff-13, views-6 |
| Idle power, standard cells, extracted | at most 15% of full load | 4.18%, at most 8.67% with the workload's propagated activity held still | own-10 |
| Static IR drop | at most 3% per rail | 0.047% on VDD (0.558 mV), 0.042% on VSS (0.50 mV), fed only where the chip's TopMetal2 straps (150 um pitch) cross the TopMetal1 stripes | signoff-12 |
| Power, workload run, all cells and macros | none stated | 102.0 mW | signoff-12 |
| Hand-off views read back | every view | passes; the chip harness, clocked at the block's mean arrivals, meets every port budget at the slow and fast corners | views-6 |

## Status

The block is not signed off. RTL freeze was declared at the RTL of commit 0aa6d90. Three RTL changes
followed it, each with its reason in the commit message: commit 73a9738 (the gate-level race of
sign-off runs signoff-1 and signoff-2, and the port skew at the divider), commit 6465a53
(declarations that the reset check's elaboration refused; no logic changed), and commit 9ee9809 (the
divider's clock registers no longer take the reset port in test_mode, for the port skew in shift).
Every later RTL change needs such a reason too.

Closed: the specification, interface, integration notes and review record in doc/; the bit-exact
reference model and its cases; the full RTL at LANES = 12; the self-checking testbench with the
workload figure, at 90% coverage; the constraints for both modes; the size setting corrected to the
measured 117,500 cells and the outline frozen at the die of final-6; the flow from synthesis to GDS
with scan stitching, a clock tree built by hand (a repeater chain from the clk_core pin to each root
gate and tap, gates at their sinks' centre behind a strong buffer, trees by place eight loads a level
in groups of bounded span, subtrees balanced inside each tree and then the branches and taps by delay
cells, the divider and both bypass multiplexers on the early tap, clock nets on Metal4 and Metal5),
repair at global route, antenna diodes at the macros, routing and fill, an incremental ECO stage in
two rounds on the routed database that keeps every untouched wire, a hold stage at the fast corner
alone and an antenna stage; the hand-off views (`make views`) with the clocks' mean arrivals for the
chip's tree, and their read-back check; `make signoff`; the project's own checks; and `make ci`,
which runs the function checks beside the flow through placement. On final-13 every sign-off check passes but the
mutants (signoff-11 to signoff-14 together), and so do the own checks but the
clock report's insertion delay (own-10).

Open, each with its figure in signoff/pending:

* clk_core's insertion delay on final-13: 3.065 ns against 3.0 ns, at the memory steering's capture
  registers (own-10). The flow now has a clock ECO between the ECO's two rounds (`make clock_eco`,
  runs/clock_tree_designed.rst), which takes balancing cells out of the branches later than 2.95 ns.
  On final-14, the same RTL and stages with that ECO, the own clock report passes: 2.990 ns at the
  transform engine's registers, 10 ps under the limit, skew within clk_core 0.330 ns, crossing skew
  0.342 ns (own-13, with every other own check passing), and signoff-17's timing, clock, electrical,
  antenna and corner checks pass with the same slacks as final-13. The pending row is removed; the
  figures in the table above stay final-13's until a whole run on this flow replaces them.
* The whole-design mutant draw at 25 of 30: the five survivors break rules that the specification
  now states, but the sign-off's design check refuses a bench that reaches inside the design, and the
  ports can't show them (runs/mutants.rst).
* Release 1.0 has not been made: no whole `make signoff` has reached its verdict on one commit. On
  this pass the whole run and the release run, started side by side, were stopped by the
  out-of-memory killer. The flow from an empty build folder to GDS now takes about three hours at 8
  threads (the ECO's two rounds about an hour), and a whole sign-off run about 95 minutes alone.

## Use

The tools are those of the IHP SG13G2 machine image: OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
installed `signoff` command, which is the project's sign-off. Only its SIGNOFF PASS signs the block
off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the lock, design, bench, coverage and mutation checks of `signoff`, the model's self-check, the flow through placement, `signoff run --early` on the placed database and the floorplan and chain check |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the flow up to each stage; a stage is redone only when the content of its inputs changes |
| `make eco`, `make clock_eco`, `make eco2`, `make hold`, `make antenna` | the ECO stage's two rounds on the routed database with the clock ECO between them (clk_core's insertion delay), then hold in func at the fast corner alone as the sign-off times it, then antenna rounds until OpenROAD's check finds none; `final` takes its views from the last |
| `make views` | the views for chip integration (GDS, abstract, netlists, Liberty, parasitics and the clocks' mean arrivals at three corners, constraints of both modes) in `build/tetbury_ce/views`, from the final database and GDS |
| `make signoff` | every stage to GDS and the views, then the whole `signoff` run and the project's own checks side by side, each run even when another fails (`SIGNOFF_JOBS` sets the command's parallel checks, 6 by default) |
| `make release` | every stage to GDS and the views, then `signoff run --release`, whose bars leave nothing open |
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

`make signoff` and `make release` must run one at a time: side by side on a 47 GB machine the out-of-memory killer stopped both (runs signoff-11 and release-1).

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
