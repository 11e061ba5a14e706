=====================================
IR drop fed at the chip's straps
=====================================

The sign-off's IR check took the block's whole TopMetal1 pin shapes as ideal sources, which read
0.06% in signoff-3 and says little. The block is fed only where the chip's TopMetal2 straps cross its
TopMetal1 stripes, so ``power.sources`` in the sign-off configuration now lists those crossings:
east-west straps at a 150 um pitch, VDD from 75 um and VSS from 150 um above the die's south edge (the
specification's Power section), one source where a strap meets a TopMetal1 shape of its own net. The
entries are written by scripts/power_sources.tcl from the power grid's database, 1,488 points on VDD
and 1,504 on VSS.

Run ir-1 ran the IR check alone with these sources on a routed database of the previous flow's clock
tree (the stages of commit ad00b69, routed in a scratch folder with 2 threads, no ECO), with the
workload's power:

.. code-block:: text

   drop/VDD  pass  0.050167 % (at most 3), 0.602 mV at leaf_clock_gate_8_direct_1_114028120 (1981.4, 774.447)
   drop/VSS  pass  0.036167 % (at most 3), 0.434 mV at clock_branch_7_2 (1999.44, 778.29)

The grid meets the limit by a wide margin with straps at this pitch, so it was left as it is. The
figure was not taken on the database of the hand-built tree; the grid and the outline are the same.
