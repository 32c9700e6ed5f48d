.. ===========================================================================
.. top_placement.rst : placed timing of the top level
.. ===========================================================================

==============================
Top placement and timing
==============================

1. Runs
=======

``make top-place`` ran ORFS synthesis of ``hfe_top`` with the banks as black
boxes, then the own stages: floorplan with the 2 x 2 bank array, grid to M9,
scan, global placement, repair and detailed placement. Timing is at SS with 5%
derates, 10% on the reorder macros, 27 ps setup uncertainty and ideal clocks.
The first runs timed the banks with a Liberty estimate written from the bank's
unplaced netlist; the last two use the views written from the placed bank.

2. Cause and fix
================

Run 1 failed at -242.4 ps because ``m_axis_tready`` and ``s_axis_tvalid`` fed
32-bit statistics increments after their port budgets. The events are now
registered first. Run 2 failed at -176.7 ps from the south-west bank's
``res_valid`` across the die into the lane-queue write decode. The results are
now captured in a plain register in the east strip, with an empty-queue bypass
that keeps every macro write and ``res_ready`` in the same cycle. Run 3 left
-23.0 ps on the ``res_ready`` decision, with a bank estimate whose outputs had a
negative clock-to-output.

Runs 4 to 6, on the placed bank's views, fail at -333.3, -381.4 and
-166.1 ps. Run 6 adds a sizing-only repair after legalization. The
worst paths run from the dispatcher's request registers to the lower banks'
``req_time`` and ``req_tag`` pins.

.. code-block:: text

   u_dispatcher.req_time[81] CLK->QN (SDFHx4)          72.8
   INVx6, BUFx8 (fanout 5, 67 fF)                        55.6  -> 128.4
   BUFx24 driving the wire down over u_bank0 (M7)       318.8  -> 447.2
   BUFx6f, BUFx24 driving four slot pins on u_bank2     436.6  -> 883.9
   wire to u_bank2/req_time[9]                          176.9  -> 1060.8
   required (888.9 - 27 - 134.4 bank setup)                       727.5
   slack                                                          -333.3

The top drives all four slots' time and tag pins of a bank from one flip-flop
per bit, since synthesis merges the equal copies, and the bank spreads those
pins along its north edge. For a lower bank the net must first cross the upper
bank, about 110 um, where no repeater can stand. The upper banks meet timing on
the same bits. Two fixes are open: one time and one tag per request at the
bank's ports (an interface change of the bank), or request registers kept
apart per lower bank and placed over its column.

3. Figures
==========

The table gives the placed results at SS.

=====  =====================  =========  ===========  ==========
Run    Bank timing view       WNS (ps)   TNS (ps)     Hold (ps)
=====  =====================  =========  ===========  ==========
1      estimate               -242.4     --           --
2      estimate               -176.7     -257,600     --
3      estimate               -23.0      -23.4        +10.9
4      placed bank            -333.3     -5,006       +11.5
5      placed bank            -381.4     -11,631      +11.7
6      placed bank            -166.1     -4,269       +11.7
7      placed bank            +0.2       0            +11.3
=====  =====================  =========  ===========  ==========

Run 6 has 59 failing endpoints, all on ``req_time`` (47) and ``req_tag`` (12)
of ``u_bank2``, which arrive with about 780 ps of slew. Of its 192 slew
violations, 118 are on ``u_bank2``'s own output pins, which cross about 150 um
of row-free channel before the top can buffer them, so the bank needs stronger
output drivers there. ``s_axil_aclken`` meets its budget by +4.5 ps. In run 5
the top holds 34,043 standard cells (6,659 scan flops, 6,611 buffers),
35.3% row utilization, LVT 32.1%, RVT 62.2%, SLVT 5.6%. ``s_axil_aclken`` meets
its 710 ps output budget from its own flip-flop (run 3: +9.7 ps). The die is
345.492 x 230.310 um (1.50:1) in runs 4 to 6.

Run 7 holds 37,813 standard cells (7,568 scan flops, 7,947 buffers), 45.5% row
utilization, LVT 30.3%, RVT 66.2%, SLVT 3.5%, and its place stage took 460 s
on 4 threads. The die is 339.012 x 225.990 um (1.50:1), since the bank at
this RTL is 139.104 x 95.040 um. ``s_axil_aclken`` meets its output
budget by +1.1 ps. Of its 191 slew misses, with parasitics estimated from
placement, 42 are repeaters on nets that cross a bank, 33 are scan-enable
pins of the dispatcher's request copies, and the rest are single nets. They
are left to the repair after global routing, which times each net on the
layers that it takes. The picture ``hfe_top_placed.png`` is of run 7.

4. Not checked
==============

No clock tree, routing or hold repair. The bank views are placement views with
ideal clocks, so the top's figures are estimates.
