.. ===========================================================================
.. bank_eco2.rst : second bank ECO on extracted parasitics
.. ===========================================================================

===========================================
Bank ECO on extracted parasitics
===========================================

1. Sign-off against the flow
============================

The bank's whole ``signoff`` run on the final database of the new grid
(runs/bank_routing.rst section 8) read setup -53.9 ps at SS on 280 of
13,984 endpoints. The flow's own final report on that same database reads
-50.8 ps (``reports/final.txt``), so the two differ by 3.1 ps. The -15.1 ps of
the run table's ECO row belongs to the old grid's final database (section
5.3 of the routing record), not to this layout.

The table compares the two timings of the worst path, ``req_valid[0]`` to
``u_queue/g_entry[3].stored[23]``.

===============================  ========================  ========================
Item                             Flow (final stage)        Sign-off
===============================  ========================  ========================
Parasitics                       ``final.spef``            ``parasitics/SS.spef``
Launch reference register        ``u_rmw/g_row[1].u_row``  ``u_queue/g_entry[9]``
                                 ``/u_expiry/previous``    ``.stored[59]``
                                 ``[102]``
Reference clock arrival          234.3 ps                  237.5 ps
Input external delay             488.9 ps                  488.9 ps
Data arrival at the D pin        1,092.7 ps                1,095.8 ps
Required time                    1,041.9 ps                1,041.9 ps
Slack                            -50.8 ps                  -53.9 ps
===============================  ========================  ========================

The parasitics are the same: after the date and the hierarchy divider, the
flow's ``final.spef`` and sign-off's SPEF of each corner are identical byte
for byte, because both extract with the kit's rules after the kit's
``setRC.tcl`` via resistances (17.2 ohm on V1 to V3), which sign-off also
sets. Both read the committed SDC with its 5% derates, 10% on the macro and
27 ps of setup uncertainty, and its port budgets (55% in, 60% out, BUFx4
drive, 30 fF) are the values of ``signoff/hfe_bank.toml``. The only
difference is the register that ``at_mean_arrival`` takes as the input
budgets' reference. The flow loads SS and FF in one session and sign-off
one corner a session, and they pick registers whose clocks differ by
3.2 ps, which moves every input path by that much.

The loss is inside the ECO stage itself. The filled route read -29.0 ps on
its own extraction. The ECO then repaired on global-route estimates, which
read slower than the extraction (its first pass took its own figure to
-41.7 ps), and judged its result at -55.1 ps. Among its changes is a BUFx2
(``u_queue/rebuffer9504``, 24.7 ps) on ``req_valid[0]`` ahead of the write
select's BUFx24, which drives 45 loads and reaches the far AO222 after
172.5 ps. After routing, the extraction read -50.8 ps.

.. code-block:: text

   HFE-ECO before: setup -29.0 ps, hold 5.6 ps, 21 slew and 0 capacitance violations
   1158* |  16 | 256 |  85 | 15 |  68 | +0.2% | -41.743 | ... | u_row_index/hashed\[39\]$_DFF_P_/D
   HFE-ECO after, changed nets on global routes: setup -55.1 ps, hold 8.0 ps, 0 slew and 0 capacitance violations

2. ECO round
============

``flow/common/eco_round.tcl`` is one session on the filled route (``make
bank-eco-round``, database ``eco_round.odb``). It reads the filled route,
its extraction for both corners and the SDC, and names placement as the
source of estimates for the nets that repair changes, so that every other
net keeps the extraction. Estimating before the SPEF is read stops repair
(EST-0104), and naming the detailed route as the source crashed the
resizer in ``makeBufferedNetGroute``. Placement estimates with the kit's
signal wire gave 0.57 of the extracted resistance and 0.99 of the
capacitance (median over the filled route's nets of 2 to 100 pins), so the
round estimates with 0.0567 kohm per um in place of 0.0323.

Repair fixes slew, then setup with a 10 ps margin, then hold with the scan
enable released and a 10 ps margin. Unchanged cells are locked for
detailed placement, so that only new and resized cells move. A net loses
its wire only if its pins changed or a cell on it is new, moved or of
another footprint. A cell that changed only its Vt keeps its pin shapes,
and its nets keep their wires.

The old stage's route took 71 minutes because the router's first three
iterations reroute every net in the die, whatever changed (2,926, 867 and
806 violations, then 20 and 0). In the round every kept net gets a copy of
its wire as special wires for the time of the route. The router never
routes a special net and treats its special wires as fixed obstacles, so
global and detailed routing see only the changed nets. The router ignores
the ordinary wire of a special net, and the old guides of those nets
stopped it (DRT-0218), so they are cleared. The route is stepped
(``detailed_route -single_step_dr`` and ``drt::step_dr``): one sweep that
follows the guides, then passes over the violations alone. The access
points that earlier routes saved in the database are taken out first, since
with them the router's last write crashed (section 3).

3. Runs
=======

Every run started from the filled route of the new grid in a copy of the
build folder, on 4 threads, as that copy's ``eco`` stage (the committed rule
names it ``eco_round``). Repair came out the same in all of them:

.. code-block:: text

   HFE-ECO eco before: setup -29.0 ps, hold 5.6 ps, 21 slew and 0 capacitance violations
   final |  18 | 506 | 125 | 23 | 115 | +0.3% | -30.686 | -1184.9 | -1397.2 | 574 | u_row_index/hashed\[39\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 127 hold buffers.
   HFE-ECO eco after, changed nets estimated: setup -30.6 ps, hold 10.0 ps, 0 slew and 0 capacitance violations
   HFE-ECO eco: 274 cells made, 80 resized, 13 moved; 776 nets to route again, 43830 kept

Hold reached its margin, but setup did not improve. Its worst endpoint is
``u_row_index/hashed[39]``, at the end of a ripple carry (two OA31x2, 14
MAJx2 and two OA21x2 cells, then five OR gates), all SLVT already, whose
capture register is clocked 30.5 ps before the launching one (193.5
against 224.0 ps). The request paths that sign-off failed come next
(-25.6 ps at the first queue entry gate's enable on the filled route).

The route was tried five ways. The table gives the router's violations
after its first sweep and each later pass.

=====================================  ============  ==========================
Kept nets                              Nets routed   Violations, result
=====================================  ============  ==========================
All special, 21 passes allowed         776           1,330, 1,067, 986, 965;
                                                     stopped by hand
Ordinary within 1 um of a changed      776 + 11,176  8,876 at 30% of the first
cell (M1 to M3 shapes)                               sweep; stopped
Ordinary where an M1 or M2 shape lies  776 + 1,323   5,381, then 5,020 at 40%
within 0.1 um of a changed cell                      of the next pass; stopped
All special, 3 passes                  776           1,330, 1,067, 986, 965;
                                                     signal 11 in the last step
All special, 3 passes, saved access    776           1,388, 1,172, 1,085, 1,025;
points taken out (committed)                         nets left unrouted
=====================================  ============  ==========================

The fourth run took 1,854 s to its crash (peak 15.2 GB): 3.2 minutes of
pin access, 5.7 minutes for the first sweep and 9.1, 2.3 and 2.3 minutes
for the passes, about 23 minutes of routing against the old stage's 71.
The violations stall near a thousand, mostly M2 shorts (184) and M2
end-of-line keep-outs (309), where the new cells' pins have no room beside
the held wires. Opening the nearby nets to the router gave it more, not
fewer, violations. The session then stopped in the router's last write:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 965.
   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)
    5# drt::TritonRoute::endFR()

A probe on the filled route, with every 200th net freed, the rest special
and one empty pass, crashed the same way with the access points of the
database kept, and ended cleanly with them taken out. The round was then
run once more with that change (fifth run below).

The fifth run wrote no crash. Its route took 1,473 s (pin access 2.9
minutes, the sweep 5.5, the passes 9.9, 2.7 and 3.0), and the session
1,949 s with a peak of 15.3 GB. It then stopped on its own check, because
some nets were still without wires, so again no database was saved:

.. code-block:: text

   HFE-ECO eco_round routed 776 nets in 1473 s, 1025 violations left
   Error: eco_round.tcl, 309 HFE-ECO nets are left unrouted

The round's stage stands in ``mk/flow.mk`` beside the committed ECO stage
and feeds nothing (section 6).

4. Figures
==========

The first column is the committed ECO stage of the routing record
(section 8) and the whole sign-off run on its final database. The second
is the fifth run of the round, which ended before its database was
written.

=====================================  ======================  ======================
Figure                                 Committed ECO           ECO round
=====================================  ======================  ======================
Extracted setup before the ECO (SS)    -29.0 ps                -29.0 ps
Repair's own setup, hold               -55.1 ps, +8.0 ps       -30.6 ps, +10.0 ps
                                       (global routes)         (placement, scaled)
Cells made                             225                     274 (127 for hold)
Buffers removed                        16                      18
Nets routed again                      1,074, whole die        776
Repair session                         670 s, 8 threads        about 9 minutes,
                                                               4 threads
Route session                          4,269 s, 8 threads      1,473 s of routing in
                                                               a 1,949 s session,
                                                               4 threads
Router violations at the end           0                       1,025, nets unrouted
Peak memory                            17.8 GB                 15.3 GB
Setup at SS, sign-off                  -53.9 ps, 280 ends      not reached
=====================================  ======================  ======================

The sign-off figures of the committed final database (whole run,
``build/signoff/hfe_bank``) are:

=============================  ==========  ==========  ==========
Mode, check                    SS          TT          FF
=============================  ==========  ==========  ==========
func, setup                    -53.9 ps    +25.7 ps    +61.3 ps
func, hold                     +20.6 ps    +12.9 ps    +6.8 ps
shift, setup                   +2,546 ps   +2,626 ps   +2,661 ps
shift, hold                    +20.6 ps    +12.9 ps    +6.8 ps
=============================  ==========  ==========  ==========

DRC passed with 0 markers of the judged rules and LVS with 0 shorts and 0
opens in that run.

5. Not run or not checked
=========================

No database came out of the round, so its final stage, GDS, views and the
``signoff run --only slack,electrical,routing,drc,lvs`` were not run, and
no sign-off figure of the round exists. Its setup and hold are the
repair's own, on the extraction with placement estimates for the changed
nets, and repair did not move the worst setup endpoint. Which nets were
left without wires was not listed. The retry after DRT-1231 was never
reached, so it is untested.

Two things are open. Held wires leave the new cells' pins too little room,
so the route needs a way to let the router move kept nets near the changes
without sweeping them all again. And repair alone cannot clear the carry
path into ``u_row_index/hashed``: useful skew at its capture registers, or
a faster adder from synthesis, is the next thing to try, with the request
paths behind it.

6. Final database from the filled route
=======================================

Since the committed ECO stage lost 21.8 ps of setup on the extraction and
took 82 minutes, the bank's final database now comes from the filled route
(``BANK_FINAL_FROM = fill``; ``eco`` brings the stage back). The final
stage, views, GDS and a whole ``signoff run signoff/hfe_bank.toml -j 6
--record`` ran on the filled route of this record in a copy of the build
folder, beside other runs (final 4 minutes, views 6 minutes, sign-off
1,560 s).

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 366 s
           fail slew/func/SS: 21 pins over; worst u_regs/_15236_/A2 0.3297 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed, 369 s
           fail setup/func/SS: -0.029002 ns (at least 0), u_row_index/scaled[0]$_DFF_P_/QN to
           u_row_index/hashed[39]$_DFF_P_/D; 300 of 13984 endpoints miss, by 2.234 ns in all
   SIGNOFF FAIL hfe_bank (not signed off): 25 passed; failed: electrical; open: slack

The two sign-off runs compare as follows.

=============================  ======================  ======================
Figure                         Final after the ECO     Final from the fill
=============================  ======================  ======================
Setup at SS (func)             -53.9 ps, 280 ends      -29.0 ps, 300 ends,
                                                       2.234 ns in all
Worst setup path               ``req_valid[0]`` to     ``u_row_index``
                               the request queue       carry into
                                                       ``hashed[39]``
Hold at FF                     +6.8 ps                 +5.4 ps
Slew at SS                     pass                    21 pins, worst
                                                       329.7 ps against 320
Power                          48.42 mW                48.36 mW
DRC, LVS, IR, routing          pass                    pass
Flow time after the fill       82 minutes (8 threads)  none
=============================  ======================  ======================

The 21 slew misses are on gate inputs in ``u_regs``, by at most 9.7 ps, and the ECO stage had cleared them. Both rows stand in
``signoff/pending``. The carry into ``u_row_index/hashed`` and these slews
are the next bank work.


7. Synthesis delay target for the carry (trial, set aside)
==========================================================

The carry into ``u_row_index/hashed[39]`` is mapped as a ripple of about
twenty ``MAJx2`` and ``OA21x2`` cells followed by an ``OR`` lookahead over
the upper bits, although synthesis hands ABC the kit's Kogge-Stone carry
unit. A bank synthesis with ``ABC_CLOCK_PERIOD_IN_PS = 600`` in place of the
period (888.9 ps) gave a netlist byte for byte equal to the committed one
(38,995 cells; ``cmp`` of the two ``synth.v`` files): the kit's
``abc_speed`` script maps with ``&nf`` and does not read the delay target.
The trial was stopped after synthesis and is not in the flow. A faster
carry needs the RTL or the adder's mapping changed, or useful skew on the
capture register.
