.. ===========================================================================
.. top_routing.rst : clock tree and routing of the top level
.. ===========================================================================

==============================
Top clock tree and routing
==============================

1. Runs
=======

The top's stages after placement are ``flow/top/cts.tcl`` and the shared
global route, detailed route, fill, extraction, ECO and final stages, run by
``make top-final`` with the top's settings. The first tree below was built
on the globally placed database of a placement run that was stopped before
its repair, the later ones on the placed database of ``make top-place``
(WNS +0.2 ps at SS with ideal clocks). All ran in a scratch build folder
with 6 threads, and each clock stage took 10 to 25 minutes.

The bank's timing views available then were written from the placed bank,
whose clock net is still unbuffered. Its Liberty gives the clock pin
2,000 fF, which behind 115 um of estimated M5 wire delays a lower bank's pin
by about 6.5 ns. These runs therefore read a run-time copy of the views with
that one capacitance set to 3 fF, the input of a clock buffer. Their figures
are estimates and fix no result. The clock tree is run again in the build
folder once the routed bank writes its views.

2. Cause and fix
================

The first tree was built with the banks' and the reorder macros' clock
pins taken off, the divider still on the tree. The tree builder hung the
clock gates on a tree of their own (gates from 213 ps), built each gate's
subtree below it and delayed the free registers by 11 buffers (316 ps) to
match. The registers reached 578 ps on average and 1,156 ps at most.

.. code-block:: text

   53.93  346.72 ^ delaybuf_74_clk/Y (BUFx12_ASAP7_75t_L)
   38.70  385.43 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
   50.20  594.18 ^ clkbuf_leaf_6_clk/Y (BUFx12_ASAP7_75t_L)
  116.61 1516.90 ^ clone_1_u_input_slice.u_skid_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)

The gates' enable checks lost the depth of their subtrees, up to -491 ps.
The script now takes the builder's delay buffers out, replaces each leaf
buffer of a gate's subtree by a copy of the gate (59 gates) and puts a
buffer in the gate's place. A gate group still late against the free
registers of its own clock is moved up the builder's tree, and an early one
is delayed. In one run the configuration gates were moved onto the mux
output, which the AO22x1 mux then drove at 180 ps of slew, and the
configuration registers reached 763 ps. Moves now stop below the mux, and
the mux and the inverter behind the divider are sized up (AO22x2, INVx4).

3. Figures
==========

The table gives the clock figures at SS of the scratch runs.

==========================  ============  ============
Figure                      First tree    Gates cloned
==========================  ============  ============
Bank clock pins (ps)        --            193 to 204
Free registers, mean (ps)   578           418
Gated groups (ps)           --            -11 to +109
``cfg_clk`` registers (ps)  1,148         506
Mux shift input (ps)        --            252
==========================  ============  ============

After the tree, setup repair left -78.7 ps at SS (``u_bank2/req_hash[234]``,
315 endpoints), the lower banks' request pins as at placement. Hold repair
then found 7,536 endpoints at FF, worst -221.0 ps, and stopped after 8,416
buffers.

.. code-block:: text

   [INFO RSZ-0032] Inserted 8416 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Two causes were found in the paths. With both corners in one session the
divided clock takes the slow corner's latency to the divider at FF as well
(``cfg_clk`` registers at 428 ps at FF, from SS delays up to the mux), so
the scan inputs from core registers into configuration registers read down
to -221 ps, which sign-off, one corner at a time, does not see. The second is
real: a gate group's mean hides its spread. The output stage's skid
registers are clocked at 564 ps at SS behind a moved root buffer 135 ps
from its feed and one buffer level left below the gate copy, while their
scan neighbour ``u_reorder.read_tag[5]`` is clocked at 301 ps (hold -201 ps).

4. Not checked
==============

The clock stage did not complete, so no database was saved and global
routing, detailed routing, fill, the ECO stage, the GDS, the picture and
the whole sign-off run of the top were not reached. No tree was built on
the bank's routed views. The top's GDS needs the bank's GDS, and the
sign-off configuration needs a typical view of the bank
(``signoff run --only size,levels`` stops with "a macro's lib has no entry
for TT").
