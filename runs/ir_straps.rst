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

Run ir-1 ran the IR check alone with these sources on route-7, the routed database of the hand-built
tree (flow of commit 1a5627b, before any ECO), copied into a scratch folder as its final database.
The check extracted it and took the workload's power, 99.7 mW:

.. code-block:: text

   drop/VDD  pass  0.050167 % (at most 3), 0.602 mV at leaf_clock_gate_8_direct_1_114028120 (1981.4, 774.447)
   drop/VSS  pass  0.036167 % (at most 3), 0.434 mV at clock_branch_7_2 (1999.44, 778.29)

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Supplies
     - Power
     - VDD
     - VSS
   * - signoff-3
     - final-6
     - ideal over the 95 and 94 TopMetal1 pin shapes
     - 113.0 mW
     - 0.06% (0.72 mV), worst of both rails
     -
   * - ir-1
     - route-7, no ECO
     - 1,488 and 1,504 strap crossings
     - 99.7 mW
     - 0.050% (0.602 mV)
     - 0.036% (0.434 mV)

Both worst points lie near (1,990, 776) um, on the rails under a row of leaf clock gates, clock
buffers and repair buffers that draws more current than its neighbors. That drop is in the Metal1
rails and the stacked vias, not in the TopMetal1 stripes between the straps. The mean drop of the
cells on VDD ranges from 0.069 mV within 15 um of a strap to 0.085 mV between two straps, and VSS is
alike. The worst drop is a sixtieth of the limit at this strap pitch, so the grid was left as it is.

A first attempt on the placed database place-7 stopped in the check's extraction, which found no
routed net, because the check takes its power from the extracted wires. The ECO and the final stage
still add and resize cells, so the figure is to be taken again on the final database.
