===============================================
Gate-level simulation: the divided-clock race
===============================================

Run gatesim-1 ran the sign-off's gate-level check on the synthesized netlist of commit 661d22d
(cells from Liberty, no delays). Only the idle run passed. Every run that moves a frame stopped the
same way, from all four starts:

.. code-block:: text

   FAIL  gatesim      1 of 13 items passed, 282 s
   fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL workload: no demapper
   transfer for 120000 core cycles, 0 of 4 frames received (core cycle 346301, 3463010000)

clk_half and clk_qtr come from flip-flops on clk_core. With no delays, those flip-flops change in the
same simulation step as every other clk_core register, so a divided-clock register samples a
clk_core value on the very edge that launched it, one cycle too early. In silicon the divided edge
reaches its registers together with the core edge (the trees are landed on each other), before any
core register output can change. The RTL keeps that order because the divider's clock registers are
written with blocking assignments, which synthesis cannot carry into the netlist.

The cause was checked on the RTL: with the two clock registers changed to non-blocking assignments,
as in the netlist, the workload run of the RTL bench fails with exactly the same message.

The miss is listed. Two ways out, neither taken yet: a delay on every register's clock-to-output in
the gate-level models (the check gives cells no delay), or crossings whose clk_core side changes only
in the core cycle after a divided edge, so that nothing a divided register samples changes on its
own edge. The second is an RTL change to the memory steering, the frame writer and the drain, and
needs the bench and a new mutation run.
