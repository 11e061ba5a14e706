=======================================
ECO 1: a clearing write keeps its event
=======================================

ECO 1 changes how a register write that clears an event counter meets an event in the same core
cycle. In release 1.0 the write clears FRAMES_DONE, FRAMES_DROPPED, PHASE_MISMATCHES or
REALIGNMENTS and the event is lost. With ECO 1 the counter reads 1 afterwards. Saturation and every
other rule stay as they are. The change is made on release 1.0's routed database, and the RTL and
bench change is the patch in eco/, which make applies to a copy.

Derivation
==========

Each counter is 16 bits wide in ``u_register_port``. With ``clear`` the decoded write to the
counter's address and ``event`` its increment request, release 1.0 loads

.. code-block:: text

   count <= clear ? 0 : count + step          (step = event, or event while not saturated)

and ECO 1 loads

.. code-block:: text

   count <= clear ? {15'b0, event} : count + step

Bits 15 to 1 are 0 under ``clear`` in both, so their next state is unchanged. Bit 0 differs only
where ``clear`` and ``event`` are both 1: it was 0 and is now 1. So for each counter

.. code-block:: text

   d0(ECO 1) = d0(release 1.0) | (clear & event)

and the old logic can stay. Release 1.0's synthesized netlist already has a net for each counter's
``clear`` (the third input of the NOR3 that drives bit 0, shared by all 16 bits) and a net for each
``event``, so each counter needs one AND-OR gate (sg13g2_a21o_1) between its old bit-0 logic and
the flop's D pin, and no gate becomes unused.

Expected size, stated before the first run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Expected
     - Reason
   * - logic cells added
     - 4
     - one AND-OR gate for each counter
   * - logic cells removed
     - 0
     - the old bit-0 logic feeds the new gate
   * - fill cells removed and placed
     - at most 2 of each for each new gate
     - the fill in the new gate's sites is taken out and the rest of the gap is filled again
   * - nets rerouted
     - 16
     - for each counter the new gate's output, its old bit-0 net, and the ``clear`` and ``event``
       nets that gain a load

These set the goals of the ECO's sign-off configuration: at most 12 cells added, at most 8 removed
and at most 16 nets rerouted. The registers, the clock tree and every other cell stay where they
are.

The change needs new cells in the base layers, so it is a functional ECO. A metal-only version
would need spare gates already placed in release 1.0, with an AND-OR function or a NAND pair near
the register port, and release 1.0 has no spare cells.

The stage
=========

``make eco1`` runs on release 1.0's final database with nothing done by hand:

1. The patched copy (``make eco1-src``) is synthesized by the flow's own synthesis. Of 209 modules,
   208 come out identical to release 1.0's netlist and register_port alone differs.
2. Both netlists are compared at every register, macro input and output port (57,917 endpoints):
   4,096 random patterns, then a proof of each endpoint with ABC's ``cec``. Exactly the D inputs of
   the four bit-0 flops differ. Any other changed register stops the stage.
3. For each changed register the new next-state function is built from nets that the database
   already has, each candidate confirmed by ABC, and the smallest gate that joins them is added; a
   cone of the patched netlist would be copied, and its unused gates swept, only where no such nets
   exist. The patched database is then proved equal to the patched synthesis at every endpoint.
4. Every existing cell is held. Each new cell takes the nearest run of fill beside its register
   with no other net's Metal1 or Metal2 above it, and the leftover gap is filled again.
5. The changed nets are routed in a session read from the DEF, in which every other net is held as
   special wiring, and only their wires are taken over into the database. The flow's own incremental
   route is run first for comparison only.
6. Antennas are checked on the rerouted nets, the database, DEF and netlists are written, and the
   wires of every net are compared with release 1.0's DEF.

Run eco1-stage-1
================

Run eco1-stage-1 (commit b5f019a's scripts, 8 threads, 17 minutes, with release 1.0's final database
rebuilt from an empty build folder as final-17) gave the derived patch:

.. code-block:: text

   u_register_port/frames_done[0]: D from u_register_port/_0039_ to eco1_net0
     eco1_0 sg13g2_a21o_1 A1=event_frame_done A2=u_register_port/_0268_ B1=u_register_port/_0039_ X=eco1_net0
   u_register_port/frames_dropped[0]: D from u_register_port/_0055_ to eco1_net1
     eco1_1 sg13g2_a21o_1 A1=event_frame_dropped A2=u_register_port/_0229_ B1=u_register_port/_0055_ X=eco1_net1
   u_register_port/phase_mismatches[0]: D from u_register_port/_0000_ to eco1_net2
     eco1_2 sg13g2_a21o_1 A1=event_phase_mismatch A2=u_register_port/_0345_ B1=u_register_port/_0000_ X=eco1_net2
   u_register_port/realignments[0]: D from u_register_port/_0016_ to eco1_net3
     eco1_3 sg13g2_a21o_1 A1=realign_pulse A2=u_register_port/_0403_ B1=u_register_port/_0016_ X=eco1_net3

   patched database against the synthesis:
     simulation, 4096 patterns: 0 of 57917 endpoints differ
     ABC cec, round 1: 57917 endpoints, all equivalent

.. list-table::
   :header-rows: 1

   * - Figure
     - Derived
     - eco1-stage-1
   * - logic cells added
     - 4
     - 4 (sg13g2_a21o_1)
   * - logic cells removed
     - 0
     - 0
   * - fill cells removed and placed
     - at most 8 and 8
     - 16 removed, 4 placed
   * - nets rerouted
     - 16
     - 16, of which 12 came out with new wires
   * - other nets whose wires changed
     - 0
     - 0 (the flow's own incremental route had moved 1, u_spill_convolver/u_copy/net10512)
   * - clock nets and supply wires changed
     - 0
     - 0
   * - antenna nets over the ratio
     - 0
     - 0
   * - setup, slow, and hold, fast, in the stage's own extracted timing
     - as release 1.0
     - +0.110 ns and +0.055 ns, as release 1.0's final stage; paths through the new cells +6.30 ns
       setup and +0.185 ns hold at least

The derivation underestimated the fill. An sg13g2_a21o_1 is wider than two of the 1- and 2-site
fill cells that lie beside the registers, so each new cell took the place of four of them.

The sign-off counts cells and nets without the fill, and reads the derived figures exactly.

Sign-off run eco1-1
===================

Run eco1-1 (``signoff run signoff/tetbury_ce_eco1.toml -j 6 --record``, commit b5f019a, on the
database of eco1-stage-1) ran every check of the whole sign-off in 3,500 s:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 689 s
   PASS  goals        5 of 5 items passed, 0 s
   OPEN  mutants      1 of 2 items passed, 3012 s
   SIGNOFF OPEN tetbury_ce_eco1 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

The lock passes with the ECO's configuration, equivalence passes against the patched synthesis, and
the bench and gate-level simulation pass on the patched bench, its new case included. The mutant
draw on the patched RTL finds the same five survivors as release 1.0's, so the ECO's pending row
repeats release 1.0's item and adds none. The project's own checks on the ECO's database (run
own-eco1-1) all pass: the clock report, scan shift through all eight chains, the reset check on the
patched RTL, the floorplan check and the views' read-back on release 1.1's views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-18; final-17 in power-1)
     - ECO 1 (eco1-1, own-eco1-1)
   * - cells added, removed, moved, resized
     -
     - 4, 0, 0, 0 (goals: at most 12, 8 and, for nets, 16)
   * - nets rerouted
     -
     - 16; no other net's wires and no clock net changed
   * - setup, func, slow / typical / fast
     - +0.110 / +3.962 / +4.247 ns
     - +0.110 / +3.962 / +4.247 ns
   * - setup, shift, slow / typical / fast
     - +16.405 / +17.273 / +17.775 ns
     - +16.405 / +17.273 / +17.775 ns
   * - hold, func, slow / typical / fast
     - +0.140 / +0.116 / +0.043 ns
     - +0.140 / +0.116 / +0.043 ns
   * - hold, shift, slow / typical / fast
     - +0.140 / +0.116 / +0.043 ns
     - +0.140 / +0.116 / +0.043 ns
   * - insertion delay, clk_core / clk_half / clk_qtr
     - 2.990 / 2.809 / 2.725 ns (own-14)
     - 2.990 / 2.809 / 2.725 ns
   * - skew within clk_core, crossing skew
     - 0.330, 0.342 ns (own-14)
     - 0.330, 0.342 ns
   * - static IR drop, VDD
     - 0.047% (0.558 mV)
     - 0.047% (0.558 mV)
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - LVS
     - passes
     - passes
   * - antenna nets
     - 0
     - 0
   * - power, workload, typical (sign-off)
     - 101.98 mW
     - 101.98 mW
   * - mutants, whole design
     - 25 of 30
     - 25 of 30, the same five survivors

Not run for ECO 1: the release bars (``signoff run --release``) and the power table at three corners.

Release 1.1
===========

Release 1.1 is commit c9e4ae5. Run signoff-19, ``make signoff`` on a clean clone of that commit with
an empty build folder, rebuilt release 1.0, ran this stage on it (eco1-stage-2: the same four gates
on the same nets, 16 nets rerouted, no other wire changed) and both sign-offs. ECO 1's sign-off
(eco1-2) gave SIGNOFF OPEN with the same figures as eco1-1; release_1_1.rst is the record, with the
before-and-after table.
