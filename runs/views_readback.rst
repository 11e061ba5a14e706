=========================
Views and their read-back
=========================

Run views-1 built the hand-off views with ``make views`` from a copy of the placed database of the
flow of commit 02f2560 (supplies connected by flow/supplies.tcl first, since the placed database's
repair buffers have none) and read them back with ``scripts/views_check.py``. No final database
existed, so the final SPEF copies, the typical extraction, the flat timing from extracted parasitics
and the propagated-clock arcs were not exercised. Clocks were ideal. The check took 3.5 minutes and
passed.

Two problems were found while the views were written:

* ``write_timing_model`` keeps arcs only for clocks that have a port, so every ``syn_*`` and
  ``dmp_*`` arc (97 port bits) was missing. clk_half and clk_qtr are now defined for the model on
  their multiplexers' outputs with clk_core as master, stopped at the port's loads so that clk_core's
  own registers are unaffected. With the port carrying more than one clock, the model loses clk_core's
  clock-tree path, so a first model written with the plain constraints supplies that pin group.
* The abstract's obstructions ended 22.7 um short of the outline, so the abstract session adds
  obstructions over the whole outline on Metal1 to TopMetal1 and leaves TopMetal2 free.

What each view showed on read-back:

* GDS (KLayout): one top cell ``tetbury_ce``, 34 layer and datatype pairs, nothing on TopVia2 or
  TopMetal2, extent inside the abstract's outline.
* LEF (OpenROAD): 163 signal pins on Metal2 or Metal3, VDD and VSS on TopMetal1 only, Metal1 to
  TopMetal1 obstructed over the whole outline.
* Liberty (OpenSTA, each corner alone): the ports equal the LEF's pins, the supply pins the
  abstract's, each file at its corner's temperature, all 143 functional port bits with arcs.
* Netlists (OpenSTA, and the supply netlist parsed): both link with 143,038 cells; every instance of
  the supply netlist connects to VDD and VSS.
* SPEF (OpenSTA): no loaded net without parasitics apart from 130 clock nets, which are allowed only
  while clocks are ideal.
* Boundary SDC: both modes read on the abstract with no name that matches nothing.

Port slacks in ns at the slow and fast corners: the flat block with its own constraints, the views
in the chip harness (the block's Liberty and LEF, a divide-by-4 and a divide-by-2 neighbour loaded
by ``div_sync``, a chip buffer on each clock), and the Liberty under the boundary SDC.

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - Block
     - Harness
     - Boundary
   * - syn_*
     - setup
     - 18.458 / 19.691
     - 17.985 / 19.494
     - 18.564 / 19.738
   * - syn_*
     - hold
     - 0.313 / 0.098
     - 0.583 / 0.204
     - 0.297 / 0.095
   * - dmp_ready
     - setup
     - 6.408 / 8.173
     - 5.971 / 7.975
     - 6.551 / 8.219
   * - dmp_ready
     - hold
     - 0.800 / 0.325
     - 1.074 / 0.446
     - 0.788 / 0.337
   * - dmp_* outputs
     - setup
     - 8.532 / 9.026
     - 8.713 / 9.088
     - 8.427 / 8.979
   * - dmp_* outputs
     - hold
     - 0.563 / 0.219
     - 0.066 / 0.013
     - 0.645 / 0.257
   * - div_sync
     - setup
     - 4.057 / 4.421
     - 3.970 / 4.371
     - 4.095 / 4.430
   * - div_sync
     - hold
     - 0.455 / 0.174
     - 0.308 / 0.117
     - 0.434 / 0.176
   * - reg_* inputs
     - hold
     - 0.363 / 0.116
     - 0.349 / 0.113
     - 0.354 / 0.115
   * - resets
     - setup
     - 9.446 / 9.780
     - 8.131 / 9.154
     - 9.450 / 9.771

In the harness the neighbours' divided clocks come out of a real divider register and buffer, about
0.45 ns (slow) or 0.2 ns (fast) after the clk_core edge, where the block's budgets count from the
ideal edge: the inputs lose that much setup and gain it as hold, and the ``dmp_*`` outputs gain setup
and lose hold at the demapper. ``div_sync`` and ``scan_in`` lose about 0.13 ns of hold to the 5%
derate on the clk_core pin's driver in the harness, which takes 1.3 ns here because the placed
block's clk_core pin still carries 1.13 pF of unbuffered clock net; the reset bound counts from the
same pin. The boundary constraints reproduce the block's own budgets within about 0.1 ns.

Each check was seen to fail once on a damaged copy of the views: a deleted file, a TopMetal2 shape in
the LEF or the GDS, a gap in an obstruction, a pin moved to another layer, a truncated Liberty, a
Liberty written with the plain constraints, one port bit without arcs, a Liberty at the wrong
corner, a missing supply pin, a renamed top cell, a SPEF without one net, a netlist without one
instance or one supply connection, and a misspelt port in the boundary SDC.

Views from final-8, and the chip tree's latency
===============================================

views-3 built the views from final-8 (eco-13) by the recipe of ``make views`` with the scripts of
commit bd1f99c, and the check passed: every view was read back, and every loaded net has parasitics
in the three SPEF files (8,446 unloaded nets have none). Its harness table showed chip-level hold
misses that the block does not have, while the check itself did not fail on them:

.. code-block:: text

   | syn_inputs | hold | slow |    0.452 |   -0.070 |   -0.523 |    1.038 |
   | div_sync | hold | fast |    0.355 |   -0.058 |   -0.413 |    0.621 |
   | scan_inputs | hold | slow |    0.244 |   -0.674 |   -0.918 |    0.320 |
   chip tree at slow: clk_core 1.541, clk_sys 0.954

The harness set its chip tree to the middle of the clk_core pin's clock tree paths in the Liberty,
1.54 ns at the slow corner. The minimum of those paths is the divider's early tap, so the middle lies
about 1.1 ns ahead of the mean arrival at the block's registers, from which every port budget counts.
The neighbours were clocked that much too early.

The views now carry that mean arrival for each clock and corner, in a ``.latency`` view and in a
comment of the Liberty's cell, and the integration notes give it as the target of the chip's tree.
The harness puts the neighbours' dividers on an early chip tap and delivers each clock at its target,
and the check fails on any negative harness slack at the slow or fast corner. views-4 (commit
a520129, on final-8) passes with every harness slack positive, within 0.26 ns of the block's own
hold at every port group. On a copy of the views with the old middle-of-tree latency the check
failed:

.. code-block:: text

   FAIL: harness slow: syn_inputs hold slack -0.449 ns
   FAIL: harness slow: scan_inputs hold slack -0.675 ns
   FAIL: harness fast: div_sync hold slack -0.059 ns
   views check: FAIL

.. list-table:: Mean arrival at the block's registers, views-4
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - clk_core
     - 2.675 ns
     - 1.770 ns
     - 1.212 ns
   * - clk_half, from clk_core
     - 2.454 ns
     - 1.576 ns
     - 1.050 ns
   * - clk_qtr, from clk_core
     - 2.532 ns
     - 1.620 ns
     - 1.079 ns
   * - clk_sys
     - 0.962 ns
     - 0.630 ns
     - 0.429 ns


views-6 on final-13
===================

``make views`` built the views from final-13 (the flow of commit 4b5e805), and ``make signoff`` ran
the read-back (``scripts/views_check.py``) as its own-views part: it passes. The GDS reads in KLayout
with top cell tetbury_ce, extent 3,408.96 x 2,453.22 um and 35 layers, none of them TopMetal2; the
netlist with supply pins has 894,691 instances, each with VDD and VSS; each corner's SPEF leaves only
the 8,446 unloaded nets without parasitics. The harness drives clk_core and ``div_sync``, models the
neighbours' dividers, and its chip tree delivers each clock at the block's mean arrival from the
latency view (slow: clk_core 2.557, clk_half 2.529, clk_qtr 2.393, clk_sys 0.947 ns). Port slacks in
ns, the block's own flat timing against the abstract in the harness, at the slow and fast corners
(the typical corner has no flat timing of the block to compare):

.. code-block:: text

   | Ports | Check | Corner | Block | Abstract, harness | Difference | Abstract, boundary |
   | syn_inputs | setup | slow |   18.812 |   18.963 |    0.152 |   21.361 |
   | syn_inputs | setup | fast |   20.145 |   20.195 |    0.050 |   21.225 |
   | syn_inputs | hold | slow |    0.497 |    0.529 |    0.032 |    1.071 |
   | syn_inputs | hold | fast |    0.073 |    0.100 |    0.027 |    0.377 |
   | dmp_ready | setup | slow |    6.513 |    6.711 |    0.198 |    9.250 |
   | dmp_ready | setup | fast |    8.341 |    8.413 |    0.072 |    9.519 |
   | dmp_ready | hold | slow |    0.785 |    0.852 |    0.067 |    1.265 |
   | dmp_ready | hold | fast |    0.235 |    0.268 |    0.033 |    0.477 |
   | dmp_outputs | setup | slow |    7.944 |    7.685 |   -0.259 |    8.098 |
   | dmp_outputs | setup | fast |    8.826 |    8.713 |   -0.113 |    8.922 |
   | dmp_outputs | hold | slow |    1.112 |    0.849 |   -0.264 |    3.389 |
   | dmp_outputs | hold | fast |    0.426 |    0.310 |   -0.117 |    1.415 |
   | div_sync | setup | slow |    3.613 |    3.771 |    0.158 |    6.340 |
   | div_sync | setup | fast |    4.281 |    4.345 |    0.064 |    5.496 |
   | div_sync | hold | slow |    0.351 |    0.474 |    0.124 |    0.861 |
   | div_sync | hold | fast |    0.081 |    0.137 |    0.056 |    0.305 |
   | reg_inputs | setup | slow |   19.988 |   20.083 |    0.095 |   20.164 |
   | reg_inputs | setup | fast |   20.578 |   20.614 |    0.036 |   20.658 |
   | reg_inputs | hold | slow |    0.243 |    0.275 |    0.033 |    0.336 |
   | reg_inputs | hold | fast |    0.072 |    0.090 |    0.018 |    0.119 |
   | reg_outputs | setup | slow |   20.297 |   20.295 |   -0.003 |   20.256 |
   | reg_outputs | setup | fast |   20.679 |   20.678 |   -0.001 |   20.663 |
   | reg_outputs | hold | slow |    0.465 |    0.469 |    0.003 |    0.451 |
   | reg_outputs | hold | fast |    0.159 |    0.160 |    0.001 |    0.160 |
   | scan_inputs | setup | slow |    4.642 |    5.160 |    0.518 |    7.730 |
   | scan_inputs | setup | fast |    5.920 |    6.308 |    0.388 |    7.458 |
   | scan_inputs | hold | slow |    0.243 |    0.259 |    0.016 |    0.319 |
   | scan_inputs | hold | fast |    0.058 |    0.073 |    0.015 |    0.102 |
   | scan_outputs | setup | slow |    5.858 |    5.863 |    0.005 |    5.986 |
   | scan_outputs | setup | fast |    6.754 |    6.757 |    0.003 |    6.806 |
   | scan_outputs | hold | slow |    0.441 |    0.439 |   -0.002 |    0.489 |
   | scan_outputs | hold | fast |    0.130 |    0.130 |   -0.000 |    0.172 |
   | resets | setup | slow |    6.690 |    8.928 |    2.238 |    9.965 |
   | resets | setup | fast |    8.567 |    9.545 |    0.978 |   10.007 |

The differences are those that the check explains line by line, as in views-5: the Liberty's check
arcs hold the block's delays without derates, which loosens the harness by about 5% of each arc; the
demapper outputs lose 0.11 to 0.26 ns in the harness, which takes the neighbour's whole clk_half
arrival as source latency; the resets' 10 ns bound is net of the capture latency in the Liberty.
Every harness slack is positive at both corners.


views-8 on final-16, release 1.0
================================

The whole run signoff-18 on commit b12da62 built the views from final-16 with ``make views`` and ran
the read-back (``scripts/views_check.py``) as its own-views part (own-14): it passes. Each view, as it
was read back:

* GDS, in KLayout: top cell tetbury_ce, extent 3,408.96 x 2,453.22 um, 35 layers, none of them
  TopVia2 or TopMetal2.
* LEF and Liberty, in OpenROAD and OpenSTA: the abstract and each corner's Liberty in the chip-level
  harness, which drives clk_core and ``div_sync``, models the neighbours' divide-by-2 and
  divide-by-4 dividers, and delivers each clock at the block's mean arrival from the latency view
  (slow: clk_core 2.556, clk_half 2.529, clk_qtr 2.393, clk_sys 0.947 ns; typical and fast as in
  the integration notes); every harness slack is positive at the slow, typical and fast corners.
* Netlists, in OpenSTA and parsed: the netlist with supply pins has 894,718 instances, each with VDD
  and VSS.
* SPEF, in OpenSTA: at each corner only the 8,446 unloaded nets have no parasitics; no clock net and
  no other net lacks them.
* Boundary SDC: both modes read on the abstract.

Port slacks in ns at the slow and fast corners, the block's own flat timing against the abstract in
the harness (the check also prints the typical corner, which has no flat timing of the block to
compare, and is left out here):

.. code-block:: text

   | Ports | Check | Corner | Block | Abstract, harness | Difference | Abstract, boundary |
   | syn_inputs | setup | slow |   18.811 |   18.963 |    0.152 |   21.360 |
   | syn_inputs | setup | fast |   20.145 |   20.194 |    0.050 |   21.224 |
   | syn_inputs | hold | slow |    0.493 |    0.526 |    0.033 |    0.998 |
   | syn_inputs | hold | fast |    0.075 |    0.102 |    0.027 |    0.379 |
   | dmp_ready | setup | slow |    6.513 |    6.711 |    0.198 |    9.250 |
   | dmp_ready | setup | fast |    8.341 |    8.413 |    0.072 |    9.519 |
   | dmp_ready | hold | slow |    0.785 |    0.852 |    0.067 |    1.194 |
   | dmp_ready | hold | fast |    0.235 |    0.268 |    0.033 |    0.477 |
   | dmp_outputs | setup | slow |    7.944 |    7.685 |   -0.259 |    8.027 |
   | dmp_outputs | setup | fast |    8.826 |    8.713 |   -0.113 |    8.922 |
   | dmp_outputs | hold | slow |    1.112 |    0.849 |   -0.264 |    3.389 |
   | dmp_outputs | hold | fast |    0.426 |    0.310 |   -0.117 |    1.415 |
   | div_sync | setup | slow |    3.614 |    3.772 |    0.158 |    6.340 |
   | div_sync | setup | fast |    4.282 |    4.345 |    0.063 |    5.496 |
   | div_sync | hold | slow |    0.350 |    0.474 |    0.124 |    0.790 |
   | div_sync | hold | fast |    0.081 |    0.137 |    0.056 |    0.305 |
   | reg_inputs | setup | slow |   19.988 |   20.083 |    0.095 |   20.164 |
   | reg_inputs | setup | fast |   20.578 |   20.614 |    0.036 |   20.658 |
   | reg_inputs | hold | slow |    0.243 |    0.275 |    0.033 |    0.336 |
   | reg_inputs | hold | fast |    0.072 |    0.090 |    0.018 |    0.119 |
   | reg_outputs | setup | slow |   20.297 |   20.295 |   -0.003 |   20.256 |
   | reg_outputs | setup | fast |   20.679 |   20.678 |   -0.001 |   20.663 |
   | reg_outputs | hold | slow |    0.465 |    0.469 |    0.003 |    0.451 |
   | reg_outputs | hold | fast |    0.159 |    0.160 |    0.001 |    0.160 |
   | scan_inputs | setup | slow |    4.643 |    5.161 |    0.518 |    7.730 |
   | scan_inputs | setup | fast |    5.921 |    6.308 |    0.387 |    7.458 |
   | scan_inputs | hold | slow |    0.242 |    0.259 |    0.017 |    0.319 |
   | scan_inputs | hold | fast |    0.058 |    0.073 |    0.015 |    0.102 |
   | scan_outputs | setup | slow |    5.857 |    5.862 |    0.005 |    5.916 |
   | scan_outputs | setup | fast |    6.753 |    6.757 |    0.004 |    6.806 |
   | scan_outputs | hold | slow |    0.442 |    0.440 |   -0.002 |    0.489 |
   | scan_outputs | hold | fast |    0.131 |    0.130 |   -0.000 |    0.172 |
   | resets | setup | slow |    6.691 |    8.928 |    2.237 |    9.965 |
   | resets | setup | fast |    8.567 |    9.545 |    0.978 |   10.007 |

The block and harness columns are within 4 ps of views-6 on final-13 (the clock ECO moved only two
gated branches of clk_core). The boundary column, the Liberty timed under the boundary SDC, moved by
up to 0.073 ns (syn_inputs hold at slow 1.071 to 0.998 ns, the demapper outputs' setup at slow 8.098
to 8.027 ns), about what the clock ECO took off clk_core's latest branch; that cause was not traced
further, and every boundary slack stays positive. The differences between block and harness are those that the check explains line by
line, as in views-5: the Liberty's check arcs hold the block's delays without derates, which loosens
the harness by about 5% of each arc; the demapper outputs lose 0.11 to 0.26 ns in the harness, which
takes the neighbour's whole clk_half arrival as source latency; the resets' 10 ns bound is net of
the capture latency in the Liberty.
