=====================================
ECO 1: a clearing write keeps its event
=====================================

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
