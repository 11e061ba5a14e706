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
