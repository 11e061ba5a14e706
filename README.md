# Tetbury-CE

Tetbury-CE is the decision-directed channel refinement and equalizer block of a DTMB vehicular
demodulator, in IHP SG13G2 at 100 MHz. For each frame it removes the PN header's spill from the
body, restores the body's cyclic tail, runs a 3,780-point prime-factor transform, equalizes and
slices every subcarrier (4- to 64-QAM), correlates the decisions against the received spectrum to
refine the 256-tap channel response, and equalizes again with the refined response. Ten SRAM macros
hold two received frames, the transform workspace, the channel response, the decisions and the
impulse responses. The block is built flat: ORFS synthesis, then the project's own OpenROAD stages
through scan stitching, clock trees, routing and GDS.

![Routed layout of final-16, the release 1.0 build of commit b12da62 from an empty build folder: the macro ring, with the logic and its wiring in the middle band](runs/layout.png)

## Release 1.0

Release 1.0 is commit b12da62. **The block is not signed off**: one item stays open, the
whole-design mutant draw at 25 of 30 against 85%.

On a clean clone of that commit with an empty build folder, `make signoff` with `--record` (run
signoff-18) rebuilt every stage from synthesis to GDS at 8 threads, the ECO's two rounds with the
clock ECO between them and the hold and antenna stages included (final-16), built the views, and ran
the whole sign-off beside the project's own checks (own-14): 4 hours in all, of which 2 h 55 min to
GDS, 6 minutes for the views and 59 minutes for the sign-off and the own checks (14,449 s). Its
verdict: SIGNOFF OPEN; 27 checks pass, the mutants are open on the pending list, and lock, frozen,
rebuilt, levels, faults and record are not applicable (the clone had no lock beside it to compare
with, and the record's figures are written, not compared). Every own check passed, and make's exit
status was 0. `signoff run --release` then ran on the same build with the lock beside it (run
release-3): SIGNOFF FAIL, on the mutants alone; 29 checks pass, the lock check among them, and frozen, rebuilt, levels and faults are not applicable, in 53 minutes. runs/release.rst is the release record, with what was not run.

## Release 1.1, with ECO 1: the release to hand off

Release 1.1 is commit c9e4ae5, and it is the one to hand off. It is release 1.0 with ECO 1, which
changes one rule of the register port: a write that clears FRAMES_DONE, FRAMES_DROPPED,
PHASE_MISMATCHES or REALIGNMENTS in the cycle of an event now keeps that event, so the counter reads
1 (the interface document's "Where requests meet"). Release 1.0's RTL and scripts are unchanged; the
change is the patch eco/eco1.patch, which make applies to a copy, and the stage `make eco1` on
release 1.0's final database. **The block is not signed off**: the same item as in release 1.0 stays
open, the whole-design mutant draw at 25 of 30.

On a clean clone of c9e4ae5 with an empty build folder and the lock beside it, `make signoff` with
`--record` (run signoff-19) rebuilt release 1.0 from synthesis to GDS at 8 threads (final-18, 2 h 42
min), wrote its views, ran ECO 1 on its final database (eco1-stage-2, 19 minutes with the patched
copy's synthesis) and wrote release 1.1's views; then it ran release 1.0's whole sign-off beside the
own checks and the monitor bench, and ECO 1's whole sign-off beside the own checks on release 1.1.
It took 4 h 53 min (17,578 s). Release 1.0's sign-off (signoff-19a) gave SIGNOFF OPEN: 28 checks
pass, the lock among them, and the mutants are open. ECO 1's sign-off (eco1-2) gave **SIGNOFF OPEN**:
29 checks pass, lock, frozen and goals among them, and the mutants are open on the same five
survivors. Every own check passed on both releases (own-15, own-eco1-2), the monitor bench passed
(rules-2), and make's exit status was 0. runs/release_1_1.rst is the release record, with the
before-and-after table and what was not run; runs/eco1.rst derives the change and describes the stage.

ECO 1 added four sg13g2_a21o_1 gates, removed none, moved no cell and rerouted 16 nets, no clock net
among them, as derived before its first run (4 added, 0 removed, 16 rerouted). It is a functional
ECO: release 1.0 has no spare cells. `make views` writes release 1.1's views from ECO 1's database;
`make views-1.0` writes release 1.0's.

## Targets and results

Release 1.0's column gives the figures of its release build, final-16 (commit b12da62, the RTL of
commit 9ee9809), and release 1.1's those of ECO 1's database in run signoff-19 (commit c9e4ae5),
unless another run is named; each names its run. In signoff-19, release 1.0 rebuilt as final-18
gave the same figures as final-16 (signoff-19a, own-15). The power table comes from final-17 (release
1.0 rebuilt at commit 154dd9a) and commit 2259827's scripts.

| Target | Limit | Release 1.0 | Release 1.1 (ECO 1) | Runs, 1.0; 1.1 |
|---|---|---|---|---|
| Frame with one refinement, sample 254 of the next header to the last soft symbol | at most 52,000 core cycles | 48,650 | 48,650 | signoff-18; eco1-2 |
| Bit-exact output against the reference model | every soft symbol and channel state | every bench run and case passes | every bench run and case passes, ECO 1's new case among them | signoff-18; eco1-2 |
| Gate-level simulation, zero delay | every run on both netlists | 24 of 24 | 24 of 24 | signoff-18; eco1-2 |
| Coverage of the RTL | 90% of lines and branches | 95.47% of lines, 90.39% of branches | 95.47% of lines, 90.39% of branches | signoff-18; eco1-2 |
| Mutants caught | 85% of 30, 70% of 20 | 25 of 30 (83%), open (11 a plain miss; 6, 17, 30 and 31 undecided by the command's analyses, 'tool:'); control logic 14 of 20 (70%), passes | 25 of 30 (83%), open, the same five survivors; control logic 14 of 20, passes | signoff-18, mutants-5, mutants-7; eco1-2 |
| The specification's power and unit rules, monitor bench | every run passes; each survivor fails it | passes; catches all five survivors | not run on the patched RTL (ECO 1 changes only counter bits that no rule reads) | rules-1, rules-2; none |
| Setup, extracted | 0 ns or more | func +0.110 ns slow, +3.962 typical, +4.247 fast; shift +16.405, +17.273, +17.775 | func +0.110 ns slow, +3.962 typical, +4.247 fast; shift +16.405, +17.273, +17.775 | signoff-18; eco1-2 |
| Hold, extracted | 0 ns or more | func +0.140 ns slow, +0.116 typical, +0.043 fast; shift +0.140, +0.116, +0.043 | func +0.140 ns slow, +0.116 typical, +0.043 fast; shift +0.140, +0.116, +0.043 | signoff-18; eco1-2 |
| Slew, capacitance and fanout limits | none over | 0 pins over at every corner in both modes | 0 pins over at every corner in both modes | signoff-18; eco1-2 |
| Insertion delay, clk_core | at most 3.0 ns | 2.990 ns, at the transform engine's registers | 2.990 ns, at the same registers | own-14; own-eco1-2 |
| Insertion delay, clk_half and clk_qtr, from the clk_core pin | at most 3.6 ns | 2.809 and 2.725 ns | 2.809 and 2.725 ns | own-14; own-eco1-2 |
| Skew within clk_core | at most 0.5 ns | 0.330 ns | 0.330 ns | own-14; own-eco1-2 |
| Skew within clk_half and clk_qtr | at most 0.5 ns | 0.134 and 0.169 ns | 0.134 and 0.169 ns | own-14; own-eco1-2 |
| Skew between core and divided arrivals at the crossing register pairs | at most 0.6 ns | 0.342 ns | 0.342 ns | own-14; own-eco1-2 |
| Clock slew, port skew | 150 ps at the typical corner; registers on port paths within 3% of the period of their mean (1.2 ns in shift) | passes: clock slew 49 ps; port skew at most 0.107 ns in func, 0.557 ns in shift at the slow corner | passes: clock slew 49 ps; port skew at most 0.557 ns in shift at the slow corner | signoff-18; eco1-2 |
| Detailed routing, Metal2 to Metal5 | no violation, no open net | 0 violations, 0 of 151,726 signal nets open, 0 shorts | 0 violations, 0 of 151,730 signal nets open, 0 shorts | signoff-18; eco1-2 |
| LVS | no mismatch | passes: 894,718 instances, 151,728 nets and 165 ports compared; the SRAM macros are the kit's black boxes | passes: 894,710 instances (4 gates added, 12 fill cells fewer), 151,732 nets and 165 ports compared | signoff-18; eco1-2 |
| Antennas | none | 0 nets | 0 nets | signoff-18; eco1-2 |
| DRC | no marker | 0 markers (590 rules; the kit's extra rules left out above 10,000 cells, density not checked) | 0 markers (590 rules; the same rules left out) | signoff-18; eco1-2 |
| Scan chains | eight, none ending on a synchronizer's first stage | eight: six of 2,940 flops, one of 562 with one lockup latch, one of 50; shift simulation passes on the final netlist; crossings check passes | the same eight; shift simulation passes on release 1.1's netlist; crossings check passes | own-14, signoff-18; own-eco1-2, eco1-2 |
| Control outputs known after reset, four-state simulation of the RTL | no X or Z | dmp_valid, dmp_first, reg_ack known | the same, on the patched RTL | own-14; own-eco1-2 |
| Utilization at the floorplan, aspect ratio | 52%, 1.4:1 | 51.97%, 1.399 | 51.97%, 1.399 (ECO 1 keeps release 1.0's floorplan) | own-14; own-eco1-2 |
| Cells | setting 235,000 (twice the measured size); the size check allows 352,500 | 117,521 with buffers and ties aside (132,816 synthesized), passes | 117,521 by the size check's count, 154,924 placed (4 more than release 1.0's 154,920), passes | signoff-18; eco1-2 |
| Outline | frozen at the die of final-6, at most 8,370,000 um2 | 3,408.96 x 2,453.22 um (8,362,929 um2), passes | the same; the frozen check finds no change to ports, pins, pin order, outline, clock tree or placement | signoff-18; eco1-2 |
| Idle power, standard cells, extracted | at most 15% of full load | 5.74% at the slow corner, with gate-level activity on every pin (5.77% typical, 5.83% fast) | 5.74% at the slow corner (workload 92.764 mW at slow, 0.0002 mW under release 1.0's in the same run) | power-table-1; own-eco1-2 |
| Static IR drop | at most 3% per rail | 0.047% on VDD (0.558 mV), 0.042% on VSS (0.50 mV), fed only where the chip's TopMetal2 straps (150 um pitch) cross the TopMetal1 stripes | 0.047% on VDD (0.558 mV), 0.042% on VSS (0.50 mV) | signoff-18; eco1-2 |
| Power, workload run, cells and SRAMs, typical corner | none stated | 112.5 mW with the SRAMs' accesses counted (92.8 slow, 138.1 fast; SRAM part an estimate); the sign-off's 101.98 mW takes the SRAMs at OpenSTA's 7.65 mW (see the integration notes' Power section) | the sign-off's 101.98 mW; the power table was not run | power-table-1, power-1; eco1-2 |
| ECO 1: cells added, removed, moved, resized; nets rerouted | at most 12, 8 added and removed, 16 nets (derived) |  | 4, 0, 0, 0; 16 nets, no clock net or other net's wires changed | eco1-2, eco1-stage-2 |
| Hand-off views read back | every view | passes: the chip harness, clocked at the block's mean arrivals, meets every port budget at the slow, typical and fast corners | passes, on release 1.1's views | own-14; own-eco1-2 |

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
two rounds on the routed database that keeps every untouched wire, with a clock ECO between them that
holds clk_core's insertion delay under its limit, a hold stage at the fast corner alone and an
antenna stage; the hand-off views (`make views`) with the clocks' mean arrivals for the chip's tree,
and their read-back check; `make signoff`; the project's own checks; `make ci`, which runs the
function checks beside the flow through placement; and release 1.0. On final-16 every sign-off
check passes but the mutants (signoff-18), and every own check passes (own-14).

Closed since release 1.0: the monitor bench of the specification's power and unit rules; ECO 1's
patch, stage, configuration, sign-off and views; the power account at three corners in the
integration notes; release 1.1 (commit c9e4ae5, run signoff-19).

Open, with its figure in signoff/pending:

* Release 1.1's mutant draw, the same 25 of 30 with the same five survivors as below (run eco1-2,
  pending row `tetbury_ce_eco1:mutants:all`).

* The whole-design mutant draw at 25 of 30 (83%, at least 85%; run mutants-5 on release 1.0's RTL).
  None of the five survivors changes a port. Survivor 11 is a plain miss: the sign-off's analysis
  decided that it changes the workspace's A_DIN in read cycles. Survivors 6, 17, 30 and 31 are
  'tool:' items: they are of the classes that the command proves or sets aside, and both its analyses
  stopped undecided at their CPU limits. The rules that the five break are checked by the monitor
  bench (`make rules`), which catches each of them (run rules-1; runs/mutants.rst). This item alone
  keeps the block from sign-off and fails the release bars.

Weak points, none of them a failed check:

* The flow's fast extraction (final_fast.spef, also in the views) holds 0.786 times the nominal
  capacitance instead of 0.88, because flow/extract.tcl scales each corner against the one before
  it while adjust_rc starts again from the extraction. The sign-off extracts its own parasitics, so
  its figures are not affected; the flow's fast timing and the fast views are. It is a release 1.0
  script and was not changed.
* The SRAMs' power rests on scalar access energies, so its figures are estimates, and the sign-off's
  power figure counts them lower than the accesses that the simulation sees (integration notes,
  Power).

* clk_core's insertion delay is 10 ps under its limit, at the transform engine's registers, whose
  branch has no balancing cell left to take out; its depth is the one that the library's fanout limit
  of eight sets, so a change to those leaves could take it over again (runs/clock_tree_designed.rst).
* The hold stage repairs the functional mode alone; shift hold passes at every corner but is
  repaired only in the ECO's two-corner sessions.
* The synthesis stage's input record holds absolute paths, so a clone in another folder redoes
  synthesis once even with a build folder copied beside it.

## Use

The tools are those of the IHP SG13G2 machine image: OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
installed `signoff` command, which is the project's sign-off. Only its SIGNOFF PASS signs the block
off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the lock, design, bench, coverage and mutation checks of `signoff`, the model's self-check, the flow through placement, `signoff run --early` on the placed database and the floorplan and chain check, the monitor bench, and the design and bench checks of ECO 1's configuration on its patched copy |
| `make rules`, `make rules-survivors` | the monitor bench of the specification's power and unit rules on the RTL; the same bench on copies of rtl/ with each surviving mutant applied, which passes only when every one of them fails it |
| `make eco1-src` | ECO 1's patched copy of rtl/ and tb/ (`eco/eco1.patch`) with its design.json, in `build/tetbury_ce/eco1/src` |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the flow up to each stage; a stage is redone only when the content of its inputs changes |
| `make eco`, `make clock_eco`, `make eco2`, `make hold`, `make antenna` | the ECO stage's two rounds on the routed database with the clock ECO between them (clk_core's insertion delay), then hold in func at the fast corner alone as the sign-off times it, then antenna rounds until OpenROAD's check finds none; `final` takes its views from the last |
| `make eco1-synth`, `make eco1`, `make eco1-gds` | ECO 1: the patched copy synthesized and compared with release 1.0's netlist, the stage on release 1.0's final database, and its GDS, in `build/tetbury_ce/eco1` |
| `make views-1.0` | release 1.0's views in `build/tetbury_ce/views` |
| `make power-table` | workload and idle power at three corners from a gate-level simulation of the final netlist, in `build/own/power_table` (about 20 minutes) |
| `make views` | release 1.1's views, from ECO 1's database, in `build/tetbury_ce/eco1/release/views`; otherwise as release 1.0's: the views for chip integration (GDS, abstract, netlists, Liberty, parasitics and the clocks' mean arrivals at three corners, constraints of both modes) in `build/tetbury_ce/views`, from the final database and GDS |
| `make signoff` | release 1.0 to GDS and its views, then ECO 1 and release 1.1's views; then the whole `signoff` run and the project's own checks side by side on release 1.0, and the same with ECO 1's configuration on release 1.1 (`SIGNOFF_JOBS` sets the command's parallel checks, 6 by default); each part runs even when another fails |
| `make release` | every stage to GDS and the views, then `signoff run --release`, whose bars leave nothing open |
| `python3 model/generate_cases.py` | rewrites the test cases in `tests/cases/` |
| `python3 model/check_model.py` | checks the model and that the committed cases are current |
| `openroad -no_init -no_splash -exit scripts/power_sources.tcl` | rewrites the IR drop's feed points at the end of `signoff/tetbury_ce.common.toml`, where the chip's straps cross the TopMetal1 stripes of `pdn.odb`; rerun it after a change to the grid or the outline |

The project's own checks, each of which fails when it can't run:

| Check | What it judges |
|---|---|
| `scripts/scan_shift.py NETLIST BUILD` | traces the eight chains in the netlist and shifts a pseudo-random stream through each in Icarus |
| `scripts/reset_check.py BUILD` | a four-state Icarus simulation of the RTL (elaborated by Yosys, since Icarus can't read some of its constructs) in which no control output is unknown after reset |
| `scripts/idle_power.py` | standard-cell power of the idle run against the workload run on the final netlist with its parasitics, at most 15% |
| `scripts/clock_report.tcl` | insertion delay, skew within each domain and skew at every crossing, from the routed database |
| `scripts/check_floorplan.tcl` | utilization, aspect ratio, macro places and keep-outs, pin sides and layers, scan flops and chains |
| `scripts/views_check.py BUILD OUT` | reads every view back: the GDS in KLayout, the abstract and each corner's Liberty in a chip-level harness against the block's own port timing, both netlists and each SPEF in OpenSTA, and the constraints on the abstract |

`make signoff` and `make release` must run one at a time: side by side on a 47 GB machine the out-of-memory killer stopped both (runs signoff-11 and release-1). From an empty build folder at 8 threads, `make signoff` takes about 5 hours: 2 h 42 min to release 1.0's GDS, the views and ECO 1 in half an hour, then 52 minutes of checks on each release (signoff-19); `make release` on a built folder about an hour.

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
