.. ===========================================================================
.. bank_placement.rst : placed timing of the bank partition
.. ===========================================================================

==============================
Bank placement and timing
==============================

1. Runs
=======

``make bank-place`` ran the own OpenROAD stages from the synthesized netlist:
floorplan, macros, taps, pins, grid, scan swap and stitching, timing-driven
global placement, repair and detailed placement. Timing is at SS with 5%
derates on cells and nets, 10% on the macro, 27 ps setup uncertainty, scan
flops and clock gates, and ideal clocks (40 ps slew, no latency).

2. Cause and fix
================

The first two RTL versions missed badly after repair (-166 ps, then -120 ps),
both on the path from the feature register through the 16:1 base mux and the
40-bit add into the result FIFO. The row-index multiply now starts in the
second row-hash cycle, which the specification allows, so the lookup and the
add each have a cycle of their own.

3. Figures
==========

The table gives the placed results of the RTL versions.

===============  =========  =========  ===========  ==============
RTL              WNS (ps)   TNS (ps)   Hold (ps)    Utilization
===============  =========  =========  ===========  ==============
first            -166       --         --           --
second           -120       --         --           --
third            -5.5       -20.9      -16.7        57.3%
final, depth 11  -7.0       -23.0      -17.5        57.2%
===============  =========  =========  ===========  ==============

The last row is the committed RTL (depth 11, ``res_ready`` limit five), placed
from CI's globally placed database on a clean clone. Its core is
137.376 x 92.880 um.

The worst paths of the third run are the row-index partial products
(-5.5, -3.2, -2.8 ps) and ``u_row_hash/hash[63]`` (-2.1 ps). The sketch forward
path into the macro write data is at -0.3 ps. Input paths have 7 ps to spare
and outputs 66 ps. Hold is negative only from ``scan_in`` and ``reg_wdata``
with a zero minimum input delay, and is repaired after the clock tree.

.. code-block:: text

   Startpoint: u_row_index/slice[2]$_DFF_P_
   Endpoint: u_row_index/low_product[21]$_DFF_P_
                             853.8   data arrival time
                             848.2   data required time
                              -5.5   slack (VIOLATED)

The floorplan is a 138.240 x 97.200 um die with a 138.240 x 92.880 um core
(53.0% at the floorplan, 1.49:1). The Vt mix is LVT 27.5%, RVT 50.2% and SLVT
22.4% of cells. The picture ``hfe_bank_placed.png`` is of the final run.

4. Not checked
==============

No clock tree, routing, hold repair or multi-corner repair was run. The
abstract views written from this placement (LEF and SS and FF Liberty) have
ideal clocks and are estimates.
