===============
Mutation checks
===============

The first mutation run (mutants-1) drew 30 mutants over all modules and 20 more in control logic.
Every run of the Yosys-read RTL first failed with no mutant on:

.. code-block:: text

   error run: with no mutant on, run test=workload of tetbury_ce_tb does not pass on the RTL as
   Yosys reads it: BENCH FAIL workload: no demapper transfer for 120000 core cycles

The divider's clock registers in clock_reset use blocking assignments, so that in zero-delay
simulation clk_half and clk_qtr rise before any clk_core register updates, as they do in silicon.
Yosys's reading turns them into ordinary registers, and then every clk_core to divided-clock
crossing captured the new value one edge early. clock_reset was put under mutants.keep, with that
reason, so it is simulated as written and holds no mutant.

The run then caught 24 of 30 and 14 of 20. One survivor could change an output: the soft symbol's
saturation constant, which no case reached. The deep_notch case, an equal-power echo whose nulls
saturate 16 soft-symbol parts, was added to the modes run and catches it (shown on a copy of the RTL
with that constant changed). After the transform engine's rework the draw moved a little, and run
ci-1 caught 26 of 30 and 14 of 20, which meets both bars.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - mutants-1
     - 24 of 30 (80%)
     - 14 of 20 (70%)
   * - ci-1
     - 26 of 30 (87%)
     - 14 of 20 (70%)
   * - ci-2
     - 26 of 30 (87%)
     - 15 of 20 (75%)

Each survivor of ci-1 was read against the RTL. One could change an output: a write to REALIGNMENTS
did not clear it (102). The realign run now writes every counter at its end and checks that each
reads 0, and that check fails on a copy of the RTL with the clear disabled; run ci-2 catches 102. No
input sequence at the
ports can show the other nine, for these reasons (argued from the RTL, not proved):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output changes
   * - 6, COPY's done held a second cycle
     - the second cycle falls while the sequencer launches the next step, which ignores copy_done and
       never uses the convolver
   * - 10, equalizer y_delay without reset
     - stale values leave the pipeline while their stage-valid bits are 0, and only valid stages write
   * - 16 and 28, read enable held during writes (u_ws1, u_cir)
     - the write-through reaches the capture register no earlier than two cycles after the write, and
       every unit takes read data only in the cycle its own read returns
   * - 92, convolver preload step with running stuck at 1
     - the preload count is non-zero only in the cycles after a start, when running is 1 anyway
   * - 94, 20-point output order loaded at any step
     - the order register is read two groups after it is loaded, and its source does not change in
       between
   * - 97, transform write_pass_last without reset
     - its stale value after a reset meets a cleared format-valid bit in the same cycle
   * - 101, variable_head held in a dropped frame
     - it is read only after SETUP, which is always entered through the branch that reloads it
   * - 107, the cir slot's case match inverted
     - while a frame starts, the ready slot always equals the slot being started, and the other slot
       cannot become ready before this one is released

clock_reset in the draw
=======================

Once the divider's clock registers were written with non-blocking assignments (gatesim_first.rst),
the reason for keeping clock_reset out of mutation no longer held, and the entry was removed. Run
mutants-2 on that RTL then caught 24 of 30 in the whole design, under the bar of 85%, and the control
draw still passed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1586 s
   fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)

The draw now reaches the clock hub. Its survivors are the core reset synchronizer's first stage
left without reset (28), which lets the core logic leave reset one edge early, and the workspace
clock gate's enable stuck on (30), which changes only power; the others are the spill copy's done
term (6), the estimator's spectrum delay line left without reset (11), and two SRAM read enables
(17, 31). The miss is listed in the pending file with its figure.

The core_reset run now also releases the core reset just after a clk_core edge and gives a
``div_sync`` pulse at the second edge after the release, which the divider, still in reset, must
ignore, and then a proper one (the interface document's Resets section states the latency). It fails
on a copy of the RTL with mutant 28 applied by hand (``STATUS ... reads 0x0001, expected 0x0000``)
and passes on the RTL. The other five survivors can't be seen at the ports: the spill copy's done
pulse lasts a second cycle only while the sequencer has no copy pending and the convolver's clock is
gated, the delay line is always overwritten before a valid token reaches the correlator, the two
read enables only make writes write-through, which no unit samples (every read is taken at t+2
alone), and the clock gate's enable changes only power. With 28 caught the whole-design draw would
reach 25 of 30, still under the bar.

Survivors of run mutants-3
==========================

Run mutants-3 repeated the whole-design draw on commit ad00b69 and found the same five survivors as
ci-5 and ci-6. The draw names each mutation:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1643 s
   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   survivor 6 (all): rtl/spill_copy.sv:448: '!done' stuck at 1, in the logic of u_spill_convolver.u_copy.done
   survivor 11 (all): rtl/equalizer_estimator.sv:183: u_equalizer_estimator.y_delay is never reset
   survivor 17 (all): rtl/sram_1024x64.sv:13: u_ws1.read stuck at 1
   survivor 30 (all): rtl/tetbury_ce.sv:325: u_memory_steering.mem_active[5] stuck at 1 in
                      '|mem_active[MEM_WS1:MEM_WS0]', in the logic of u_clock_reset.core_gate_en
   survivor 31 (all): rtl/sram_512x32.sv:13: u_cir.we stuck at 0 in '~we', in the logic of u_cir.read

Each one breaks a rule that the specification now states in its Units and Power sections, and none
of them changes a port.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Rule broken
     - Where the change shows
   * - 6, COPY's done held a second cycle
     - a unit's done is high for exactly one cycle
     - only on copy_done, because the sequencer has already left WAIT and the convolver's gate enable
       falls at the same edge as before
   * - 11, y_delay without reset
     - every register of the frame-processing units is cleared by the core reset
     - the workspace data pins in the first read cycles of an EQ1 that follows a core reset
   * - 17, u_ws1's read enable stuck at 1
     - A_REN is high only in a cycle that reads the macro
     - u_ws1's A_REN pin
   * - 30, the u_ws gate enable stuck on
     - no macro clock pin toggles with no frame in hand
     - the clock pins of u_ws0 and u_ws1
   * - 31, u_cir's read enable high on writes
     - A_REN is high only in a cycle that reads the macro
     - u_cir's A_REN pin

The bench can't check these rules. The sign-off's design check fails a bench that reaches inside the
design, and the draw simulates a flattened netlist in which only the macros and kit cells keep their
names, so a hierarchical reference does not even compile there. Monitors bound to the macro and
clock-gate cells would compile on every netlist, but the design check counts each bind as a
reference inside the design:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 4 s
   fail bench/inside: 3 places where the bench reaches inside the design: tb/tetbury_ce_tb.sv:1690
   bind RM_IHPSG13_1P_1024x64_c2_bm_bist, tb/tetbury_ce_tb.sv:1691 bind RM_IHPSG13_1P_512x64_c2_bm_bist,
   tb/tetbury_ce_tb.sv:1692 bind RM_IHPSG13_1P_512x32_c2_bm_bist

The rules were therefore tried once, on a copy of the bench that is not committed. It has monitors
bound to the three macro types and to sg13g2_slgcp_1, a check of the copy_done net by its RTL name,
and a repeat of the deep_notch frame after two core resets at the end of the core_reset run. With no
mutant all 12 runs pass: no macro clock edge in the idle run, A_REN never high outside a read, the
same macro activity in both deep_notch passes, and every done a single pulse (44 in the workload
run). Each mutant was then applied by hand to a copy of the RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Monitor
     - First failing run and line
   * - 17
     - A_REN at every macro clock edge
     - every run, for example idle: ``u_ws1.u_macro.u_pins: read enable 1 with chip enable 0 and
       write enable 0``
   * - 31
     - A_REN at every macro clock edge
     - every run that writes a response, for example workload: ``u_cir.u_macro.u_pins: read enable 1
       with chip enable 1 and write enable 1``
   * - 30
     - macro clock edges over the idle run
     - idle: ``40430 macro clock edges while idle``
   * - 11
     - macro activity of two deep_notch passes after core resets
     - core_reset: ``macro accesses differ between two core resets``
   * - 6
     - copy_done at the sequencer, by its RTL name
     - every run with a frame, for example workload: ``done high for two cycles``

A signature of every macro pin at every macro clock edge, and of every clock gate's enable, is the
same with mutant 6 as without it in all 12 runs. Mutant 6 therefore shows at no pin that the draw's
netlist keeps, and no bench can catch it there. The other four would be caught by monitors on the
macro pins, at the cost of the two deep_notch passes (about 220,000 core cycles, which double the
core_reset run). The whole-design item stays open in the pending list.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - mutants-2
     - 24 of 30 (80%)
     - passes
   * - ci-5
     - 25 of 30 (83%)
     - passes
   * - mutants-3
     - 25 of 30 (83%)
     - 14 of 20 (70%)

What the sign-off concluded on each survivor
============================================

The sign-off tries two analyses on each survivor before it counts it. The first is a proof that the
mutant changes no output (from a start of zeros, with latches and instances cut out). The second
asks whether all that the mutant changes is set aside by rule (a RAM's pins while idle, reads that
no output uses, one address bit at every access). Run mutants-5 repeated the draw on commit ab5ccde,
whose RTL is release 1.0's, with the configuration's patience of 4, in 784 s:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 784 s
   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

mutants/mutants.csv lists the same five survivors as mutants-3 (6, 11, 17, 30 and 31), mutant 12 as
equivalent and mutant 25 (a byte-mask bit of u_dec) as set aside. Each analysis leaves a log in
mutants/proofs. The proof runs under ``prlimit --cpu=20`` (``proofN.log.cmd``) and the set-aside
analysis under ``prlimit --cpu=40`` (``spreadN.log.cmd``, ABC's ``pdr``). Their last lines:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Proof that no output changes
     - Set-aside analysis, last line of its log
   * - 6, COPY's done held a second cycle
     - undecided: the log is empty, stopped at its CPU limit
     - undecided: ``6 : 0 40 63 40 23 20 701 11 872 11.39 sec``, no verdict
   * - 11, y_delay without reset
     - undecided: the log is empty, stopped at its CPU limit
     - decided: ``Output 1 of miter "spread" was asserted in frame 15.``
   * - 17, u_ws1's read enable stuck at 1
     - undecided: the log is empty, stopped at its CPU limit
     - undecided: ``21 : ... 385 522 667 369 1683 69 1518 25.78 sec``, no verdict
   * - 30, the workspace clock gate's enable stuck on
     - undecided: the log is empty, stopped at its CPU limit
     - decided: ``Output 1 of miter "spread" was asserted in frame 9.``
   * - 31, u_cir's read enable high on writes
     - undecided: the log is empty, stopped at its CPU limit
     - undecided: ``160 : ... 48 49 63 49 58 616 286 509 35.66 sec``, no verdict

Run mutants-6 repeated the draw with a patience of 16, in a copy of the configuration outside the
repository, to see whether time alone stops the analyses. The command lines still held
``prlimit --cpu=20`` and ``--cpu=40``, so the patience does not reach these two analyses, and every
verdict was the same (11 and 30 decided in frames 15 and 9, the other logs again ending without a
verdict, for example ``... 58 622 299 509 46.26 sec`` for 31). The run took 750 s. It was not kept,
and the configuration's patience stays 4.

Run mutants-7 tried the 'tool:' parts again on a new machine (``signoff run
signoff/tetbury_ce.toml --only mutants -j 4``, signoff 1.6d as in mutants-5, commit c9e4ae5, 980 s
beside the flow). The draw, the verdict and the five survivors were the same: 25 of 30, one more
proved equivalent and one set aside. The command lines are unchanged (``prlimit --cpu=20`` for the
proof, ``--cpu=40`` for the set-aside analysis). The proof logs of all five are again empty;
the set-aside analysis again decided 11 (frame 15) and 30 (frame 9), and stopped without a verdict
for 6, 17 and 31, whose logs end ``... 32  1155     17.14 sec``, ``... 553  1577     29.42 sec`` and
``... 648    348   511     35.30 sec``. The 'tool:' parts of the pending row therefore stay.

Each survivor read again
------------------------

* **6, 17 and 31** belong to the classes that the command proves or sets aside: 6 changes no output
  by the record's reading, and 17 and 31 change only reads that no unit takes. Both analyses stopped
  undecided at their CPU limits, so on a design of this size the command did not decide them. Their
  part of the pending row starts with 'tool:', and the monitor bench below stands in for them.
* **30** is the power-saving enable that the proof is meant for, and the proof stopped undecided.
  The set-aside analysis decided that the mutant changes something in 9 cycles. The command prints
  no trace, so the cause was read from the RTL: the workspace gate clocks not only u_ws0 and u_ws1
  but also the two capture registers of the memory steering, which load the macro's output on every
  gated edge. The analysis cuts the macros out, so their outputs are free, and an extra edge then
  loads a new value. The macro keeps its output from one read to the next (A_REN is low on writes
  and while idle), so in the design the extra edge reloads the value the register already holds.
  The argument stands, but it rests on the macro's behaviour, which the analysis does not see. Its
  part of the pending row starts with 'tool:', for the undecided proof.
* **11** is decided: the mutant changes a pin that no rule sets aside. Read again, the stale delay
  line reaches the correlator's result, which the estimator puts on the workspace data pins (A_DIN)
  in every cycle, reads included. Writes carry only results of valid tokens, whose spectrum values
  travel with them through the delay line, so the stale values appear at A_DIN only in read cycles,
  which the macro ignores. That is a change at a macro pin, so the record's earlier claim that no
  pin the draw keeps shows it is withdrawn. No port shows the change, so no test at the ports can
  catch it. Mutant 11 is a plain miss of the bench, listed without 'tool:', and the monitor bench
  below checks the rule that it breaks.

The monitor bench
=================

The rules that the survivors break are checked by a bench of its own, outside design.json, so that
it may bind monitors into the RTL (tests/rules, ``make rules``). ``make ci`` and ``make signoff``
run it. It compiles the main bench unchanged with monitors bound to the three macro types and to the
frame sequencer, and adds a small top that runs the deep_notch frame, applies a core reset and runs
the frame again. Each run passes only when its last line is ``RULES PASS``; a main-bench run must
also print ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Rule, from the specification
     - Monitor
     - Runs
   * - A_REN is high only in a cycle that reads the macro (Power)
     - A_REN against A_MEN and A_WEN at every macro clock edge
     - modes, workload, core_reset, idle, repeat
   * - no macro clock pin toggles with no frame in hand and nothing arriving (Power)
     - macro clock edges from a core reset's release to the first transfer; the idle run must give
       at least 15,000 such cycles
     - idle, and the start of every run
   * - a unit's done is high for exactly one clk_core cycle (Units)
     - the sequencer's done inputs (transform, equalizer, convolver, COPY) and drain_done, each of
       which must also pulse at least once
     - modes, workload, repeat
   * - every macro pin is driven the same way after any core reset (Units)
     - A_MEN, A_WEN, A_REN, A_ADDR, A_DIN and A_BM of every macro at every edge of the two passes,
       timed from the reset's release, and both passes' 3,780 symbols against the case
     - repeat

Run rules-1 on commit 692bf29: ``make rules`` passes in 108 s beside the flow (the builds take
about a minute at -O0, the runs 2 to 56 s each), and ``make rules-survivors``, which applies each
survivor as a patch marked as a deliberate test bug to a copy of rtl/ and runs the bench on it,
ends with ``SURVIVORS CAUGHT`` in 531 s. The first failing line of each:

.. code-block:: text

   6   modes: RULE FAIL done pulse: tetbury_ce_tb.dut.u_frame_sequencer: copy_done high for a second
       clk_core cycle (694685 ns)
   11  repeat: RULE FAIL repeat: rules_repeat.dut.u_ws1.u_macro: edge 13375, 728580 ns after the reset
       release, A_MEN/A_WEN/A_REN 101: A_DIN 0x0 then 0xe845ebcfe1060727 (1824085 ns)
   17  modes: RULE FAIL read enable: tetbury_ce_tb.dut.u_ws1.u_macro: A_REN 1 with A_MEN 0 and A_WEN 0
       (614415 ns)
   30  modes: RULE FAIL idle clocks: tetbury_ce_tb.dut.u_ws0.u_macro: macro clock edge with no frame
       in hand (145 ns)
   31  modes: RULE FAIL read enable: tetbury_ce_tb.dut.u_cir.u_macro: A_REN 1 with A_MEN 1 and A_WEN 1
       (88465 ns)

Mutant 11's line shows a read (A_MEN 1, A_WEN 0, A_REN 1), as the reading above expects. Mutant 17's
patch sets the stuck read enable on u_ws1 alone, through a parameter of the wrapper, as the draw's
mutant does; the other four are edits of the named lines.

The bench's own limits:

* Rule 1 is sampled at macro clock edges only, not between them or while a gate is shut.
* Rule 2 covers the stretch from a core reset's release to the first transfer only. The ports do not
  show when a drained frame leaves nothing in hand, so idle time after a frame is not checked.
* Rule 3 catches a done held for a second cycle, not one that never falls or comes late.
* Rule 4 uses one case and one frame, so frame-buffer slot B is not used. The first pass starts from
  Verilator's all-zero state, so an unreset register that a frame leaves at zero is not seen. A
  random start can't be used, because an asynchronous reset net that starts low never falls in
  Verilator and the passes then differ falsely.
* The bench compiles at -O0 to keep its build near a minute, so its runs are about five times
  slower than the main bench's.
