.. ===========================================================================
.. top_stall_rtl.rst : dispatch stall and register read data off bank pins
.. ===========================================================================

=========================================
Dispatch stall and register read data
=========================================

1. Cause
========

The top's clock tree runs at SS (top routing record, sections 6.3 and 6.4)
failed on paths that start at a bank output and end deep in the top. A bank's
``req_dequeue`` is registered in the bank but reaches its pin about 440 ps
after the bank's clock pin. It selected the dispatcher's credit check, whose
outcome was both the enable of every upstream stage (``advance``, about 600
registers behind clock gates in the input slice, cross builder and hash
unit) and the enable of the four request-copy gates.

.. code-block:: text

   442.5   648.6 v u_bank2/req_dequeue (hfe_bank)
   151.1   799.7 v wire13042/Y (BUFx16f_ASAP7_75t_SL)
     1.0  1400.8 ^ u_input_slice_u_skid_gate_u_cell_copy5/ENA (ICGx4_ASAP7_75t_L)
                -218.5   slack (VIOLATED)

   423.71  636.62 v u_bank3/req_dequeue (hfe_bank)
     2.0  1269.2 ^ u_dispatcher_g_request_0__u_request_gate_u_cell_copy1/ENA (ICGx4_ASAP7_75t_L)
                -125.8   slack (VIOLATED)

The top's part, about 750 ps from the bank pin to the gate enables, is far
beyond the 40% of the period that the bank's output budget leaves it. The
second failure came from the 48 um band trial (top routing record, section
7.4): ``u_bank2/reg_rdata[9]`` crossed about 250 um and the read-bank select
into ``u_reg_bridge.response_rdata[9]`` in one cycle, at -188.7 ps placed.

2. Fix
======

The stages in front of the dispatcher now advance on ``!skid_valid``, a
register. A beat that fails the credit check moves to a one-entry skid that
holds only its eight bank-select bits, and the stages behind it advance once
more and then wait. Its data is not copied, because every bank that the beat
sends a key to already holds it: a bank's request copy now loads when a beat
for it comes from the hash stage to the head, whether or not the beat leaves,
and keeps it while the beat waits. The beat's ticks are sent in that same
cycle, alone if it waits, which keeps them between the same keys at every
bank. ``req_dequeue`` now ends at the credits, tag counters, request valids
and ``skid_valid``. The valid flags of the cross builder and hash unit had no
use left and were removed, since an item with no beat and no ticks already
carries zeros.

In the register bridge each bank's ``reg_rdata`` is registered when the bank
answers, and the four registers are joined by an OR, since a read goes to one
bank and a bank drives 0 at every other time. The response registers load two
cycles after the capture, to stay in a core cycle that follows a ``cfg_clk``
edge, so a bank register access takes one ``cfg_clk`` cycle more.

``REQ_QUEUE_DEPTH``, the credit loop and the bank are unchanged.

3. Results
==========

The bench and synthesis figures before and after the change are given below.
Bench runs used ``-j 1``, synthesis ``HFE_THREADS=1``.

==========================================  ================  ================
Figure                                      Before            After
==========================================  ================  ================
``keys_per_cycle`` (``test=workload``)      3.586             3.583
``peak_keys_per_cycle`` (``test=peak``)     4.000             4.000
``conflict_free_latency_cycles``            17                17
Top bench runs (``make bench-top``)         14 of 14 pass     14 of 14 pass
Bank bench runs (``make bench-bank``)       not run           14 of 14 pass
Lines and branches covered, top             100%, 100%        100%, 100%
Lines and branches covered, bank            100%, 100%        100%, 100%
Mutants caught, all                         28 of 30          28 of 30
Mutants caught, control                     18 of 20          18 of 20
Top cells (logic)                           32,980 (29,864)   32,519 (29,436)
Top flip-flops                              7,568             7,701
Top clock gates                             57                59
==========================================  ================  ================

The "before" bench row was run on the parent commit in this build folder,
and its coverage and mutant rows are those of the bench record. The dispatch
rule is unchanged, but the input takes one more beat during a stall, which
moves the acceptance cycles at the ends of the workload's measuring window.
The 0.003 fall in ``keys_per_cycle`` is of that size. The queueing model, changed to the same skid, gives 3.571 keys per cycle at
depth 11 as before (queueing model record, section 8).

``make mutants`` (``-j 1``, 2,340 s) passed both bars with the same four
survivors as the bench record: the BIST read enable of a row macro, bit 2 of
``top_index``, bit 30 of ``ADMITTED``, and the bridge's ``access_local``.
The new RTL's own mutants that were drawn were caught, among them
``skid_valid`` stuck at 0 in the hash unit's enable (``test=backpressure``)
and a stuck bank compare on ``head_banks`` (``test=hazards``). No new
survivor appeared, so no test was added.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2340 s
   all pass 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   PASS  coverage     3 of 3 items passed, 207 s
   lines 100 % (at least 90), 914 of 914 covered
   branches 100 % (at least 90), 414 of 414 covered

The RTL adds 139 flip-flops (128 read-data registers, nine in the skid and
two in the bridge's stage counter) and removes five (three valid flags and
two read-bank bits). The netlist holds 133 more, because synthesis merges
the statistics' stall event register with ``skid_valid``, which takes the
same value. Logic fell by 428 cells. The netlist is flat, so the count gives no split by module. The likely cause is that the mapper no longer has
to speed up the path from ``req_dequeue`` to the stage enables, which it
upsized and duplicated before.

``scripts/fanout_cone.py`` lists the register and clock-gate pins that a net
reaches through logic alone in the synthesized netlist. Run on both
netlists with the SS Liberty files, it gives:

=========================================  ===================  ===================
Nets traced                                Before               After
=========================================  ===================  ===================
``req_dequeue[3:0]``, register D pins      86, in 5 modules     48, dispatcher only
``req_dequeue[3:0]``, clock-gate enables   9                    0
``reg_rdata[127:0]``, endpoints            32 response bits     128 capture bits
=========================================  ===================  ===================

Before, the pulse reached the gates of the input slice, cross builder, hash
unit and request copies and every tick and valid register of those stages.
After, it ends at the credits (16), request valids (16), tag counter (8),
next tag (7) and ``skid_valid``. Each ``reg_rdata`` bit now goes straight
to the D pin of its capture register, with no logic between.

.. code-block:: text

   python3 scripts/fanout_cone.py build/hfe_top/synth.v req_dequeue \
       --liberty '$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*'
       16  DFF  D     u_dispatcher.credits*
       16  DFF  D     u_dispatcher.req_valid*
        8  DFF  D     u_dispatcher.tags_in_flight*
        7  DFF  D     u_dispatcher.next_tag*
        1  DFF  D     u_dispatcher.skid_valid
       48  endpoints from 4 nets

4. Not run
==========

No placement, clock tree or timing was run on the new RTL, so the two paths
above are removed by construction but not yet measured. The remaining
``req_dequeue`` paths end at 48 flip-flops of the dispatcher and go
through the same credit logic as before, so their slack has to be read at
the next clock-tree run. The ``size`` check of ``signoff`` needs the bank's
views, which this build folder does not have, and was not run. Gate-level
simulation, the four-state reset simulation and the scan shift simulation
were not run on the new netlist.

5. Measured after placement and the clock tree
==============================================

The new RTL was then synthesized, placed and given its clock stages by the
committed top flow in a scratch build folder (chain ``t48n`` of the top
routing record, section 8.3, on the views of the bank routed with its old
grid). Against the same flow on the earlier RTL (chain ``t48c``):

=========================================  ==============  ==============
Figure (SS setup, FF hold)                 Earlier RTL     Skid RTL
=========================================  ==============  ==============
Placed setup WNS, ideal clocks             -168.5 ps       -33.9 ps
Placed setup TNS                           -3,829.1 ps     -395.0 ps
Setup WNS after the clock stages           -287.3 ps       -68.8 ps
Endpoints missing setup                    881             167
=========================================  ==============  ==============

The worst path after the clock stages now ends at the dispatcher's own
credit registers, from ``u_bank3/req_dequeue``, as expected above.
