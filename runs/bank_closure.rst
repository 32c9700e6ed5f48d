.. ===========================================================================
.. bank_closure.rst : bank setup and slew closure before routing
.. ===========================================================================

====================================
Bank setup and slew closure
====================================

1. Starting point
=================

The whole sign-off run on the bank's final database from the filled route
(runs/bank_eco2.rst section 6) failed setup at SS on 300 of 13,984 endpoints
and the slew limit on 21 pins. An own session on that database and its
extraction, one corner at a time, gave the same figures and sorted the
failing endpoints by start and end.

===================================================  =========  ==========
Group                                                Endpoints  Worst
===================================================  =========  ==========
``req_valid`` to the request queue's entries         219        -25.1 ps
``req_valid`` to the queue's cloned entry gates      64         -29.0 ps
``req_valid`` to ``u_queue/tail``                    2          -2.4 ps
``u_row_index/scaled`` to ``hashed``                 6          -29.0 ps
``u_row_index`` partial products and their sum       9          -20.2 ps
===================================================  =========  ==========

.. code-block:: text

   worst slack max -29.00
   tns max -2234.18
   u_row_index/_6521_/Y (MAJx2_ASAP7_75t_SL)      29.9    716.5
   u_row_index/_6536_/Y (OR5x1_ASAP7_75t_SL)      50.3   1003.1
   u_row_index/hashed[39]$_DFF_P_/D                       1076.1
   req_valid[0] (in)                                9.3    735.1
   u_queue/place2591/Y (BUFx12f_ASAP7_75t_SL)     19.2   1007.8
   u_queue_g_entry_1__u_gate_u_cell_copy0/ENA      8.8   1016.6

The 21 slew misses were all loads of one net in the register file,
``u_regs/net3509``, driven by a BUFx5 that placement repair had added for 54
loads. It passed on its global routes and read up to 329.7 ps against 320 ps
on the routed extraction.

2. Cause
========

Synthesis (``abc_speed``, whose ``&nf`` mapping does not read the delay
target) maps every path of a module to about the delay of its longest path,
and it takes each input of the module as arriving at the clock edge. On the
synthesized netlist at SS without wires every failing path of
``u_row_index`` arrived within 50 ps of the required time (hashed at -3.3
ps, the partial products at +3.5 ps, their sum at +46.1 ps), while the
read-modify-write paths kept 140 ps. The 24 x 12 half products set that
module's bound at about 850 ps, and the base add was mapped below it as a
ripple of two ``OA31x2``, 14 ``MAJx2`` and two ``OA21x2`` cells followed by
an OR lookahead over bits 24 to 39. Routing then took the 30.5 ps by which
the capture register is clocked before the launching one.

The request paths start at the ports 488.9 ps after the registers' mean
clock arrival (the 55% input budget). Synthesis sees them as starting at the
edge and so maps them to the queue's own bound. The entries and their cloned
gates were also clocked early. On the filled route the registers of
``g_entry[2]`` were clocked at 189.0 ps and the gates of ``g_entry[1]`` at
160.0 ps, against the reference register's 236.9 ps, and each gate's enable
also sees the 34 ps setup of an ICG.

3. Fix
======

The row index was rebuilt so that each cycle starts at its own registers and
has no long carry chain (specification section 3.6). Four 24 x 6 partial
products replace the two 24 x 12 ones, their sum keeps bits 47:24, and the
base add computes bits 23:0 beside ``BASE[f][39:24] + 1`` and takes the
upper bits by the carry out of bit 23. The latency is unchanged.

The request queue's valids now only steer the lane keys into four places
(the first to fourth key of the request) and count them. Each entry takes a
place by its distance from the tail, which comes from registers, and its
gate opens when more than that many keys arrive. Tag and time go to every
entry without a select.

The flow's gate-copy balance gained a level setting, and the bank clocks the
queue's cloned gates and their registers 25 ps after the mean
(``BANK_GATE_COPY_LATE``, one feed buffer a gate). The paths out of the
entries read the head entry into the dequeue register, with over 700 ps to
spare at synthesis.

Electrical repair at placement and after global routing keeps a 20% slew
margin (``BANK_SLEW_MARGIN``). The outline is held at 139.104 x 95.040 um in
the settings, since the new netlist would have given another size; it gives
53.6% at the floorplan.

The ECO stage stays out of the final database (``BANK_FINAL_FROM = fill``).
It repairs on global-route estimates, which read slower than the extraction,
and it lost 21.8 ps of setup in 82 minutes. The round on the extraction
routes its changed nets only to about 1,000 violations (runs/bank_eco2.rst
sections 3 and 6). With setup and slew closed before routing, the filled
route needs no repair.

4. Runs
=======

Synthesis and placement ran with ``make bank-place BANK_THREADS=6
HFE_THREADS=6`` and the later stages with ``make bank-final`` at the same
counts, in the bank's build folder beside other runs on the machine.
Synthesis gave 39,628 cells against 38,995 (``hfe_bank_row_index`` 3,935
against 3,615, ``hfe_bank_queue`` 4,642 against 4,149), and 317 flip-flops
in the row index against 263. On that netlist at SS without wires
``u_row_index/hashed`` kept 137.2 ps and the product sum 152.1 ps. The bench
(``make bench-bank``) and ``signoff run --only coverage,mutants`` passed on
the new RTL with the same figures: 3.583 keys per cycle, 4.0 at peak, 17
cycles of latency, 27 of 30 and 17 of 20 mutants caught, 100% of lines and
branches.

.. code-block:: text

   HFE-FLOORPLAN cells and macros 6758.4 um2, die 139.104 x 95.040 um, core 139.104 x 90.720 um, utilization 53.6%, aspect 1.53
   hfe_bank placed, mode func, slow corner, ideal clocks
   setup WNS                           0.9 ps
   HFE-CLOCK u_queue_g_entry_2__u_gate_u_cell copies 1 buffers added, registers 22.9 ps from the mean
   BANK cts
   ss   setup  WNS       -3.2 ps   TNS         -3.2 ps
   BANK global_route
   ss   setup  WNS        1.4 ps   TNS          0.0 ps
   max slew violations        0

The one endpoint after the tree (``u_queue/g_entry[9].stored[33]``) carried
a hold buffer that the repair after it had added. After global routing the
worst paths were ``req_valid`` into ``u_queue/count`` (+1.4 ps) and
``req_hash`` into the entries (+2.5 ps).

A first chain of the same RTL without the later clocking of the queue's
gates read -0.0 ps after the tree and -14.0 ps (TNS -188.7 ps) after global
routing, with the cloned gates' enables worst. It was stopped at the start
of detailed routing.

Detailed routing ended without violations after 6,939 s on 6 threads
(16,188, 2,669, 1,974, 63, 11, 10, 10 and 0 violations by iteration), and no
antenna violation. The flow's final report on the extraction:

.. code-block:: text

   BANK final
   ss   setup  WNS       -1.7 ps   TNS         -1.7 ps
   ss   hold   WNS       17.8 ps   TNS          0.0 ps
   ff   setup  WNS      126.6 ps   TNS          0.0 ps
   ff   hold   WNS        2.8 ps   TNS          0.0 ps
   max slew violations        0

The whole ``signoff run signoff/hfe_bank.toml -j 4 --record`` on that final
database failed only on this one endpoint and on the two slew rows that the
run left with nothing under them:

.. code-block:: text

   FAIL  electrical   13 of 15 items passed, 332 s
           fail pending/slew/func/SS: nothing fails under the pending row hfe_bank:electrical:slew/func/SS: remove the row
   OPEN  slack        35 of 36 items passed, 335 s
           fail setup/func/SS: -0.001508 ns (at least 0), req_valid[1] to u_queue/count[3]$_SDFF_PP0_/D; 1 of 14092 endpoints miss, by 0.001508 ns in all
   SIGNOFF FAIL hfe_bank (not signed off): 26 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The last endpoint is the queue's key count, which is not behind a cloned
gate and so kept its place in the tree: it is clocked at 196.9 ps against
the reference register's 236.3 ps, and synthesis mapped its add of the
valids' count as six gates in a row after the valids' buffers.

.. code-block:: text

   req_valid[1] (in)                                   3.0    728.3
   u_queue/_3983_/Y (XOR2x1_ASAP7_75t_SL)             51.5    807.3
   u_queue/_7385_/Y (OA211x2_ASAP7_75t_SL)            44.2    964.6
   u_queue/_7559_/Y (AO21x1_ASAP7_75t_SL)             22.4   1041.9
   clock network delay (propagated)                  196.9   1085.8
   slack (VIOLATED)                                           -1.7

The bank's own checks on the final database (``make checks-final-bank
CHECKS_THREADS=3``) passed: scan shift through all 8 chains (6,715 scan
flops), the four-state reset in four release orders, SLVT 20.8% of cells
against 35%, core utilization 62.4%, and core-clock insertion 210.8 to 260.2
ps against 300 ps (49.4 ps of skew). ``make check-ir-bank`` on the sign-off run's layout and
power read, at 1.25 times the workload's power with each macro at 2.5 mW,
0.580% on VDD and 0.612% on VSS against 0.75%.

The slew rows were then removed from ``signoff/pending`` and the setup row
given this run's figure. ``signoff run --only slack,electrical`` on the same
database, with its own output folder, then passed electrical and left
slack open on that row alone:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 218 s
   OPEN  slack        35 of 36 items passed, 218 s
   SIGNOFF PARTIAL hfe_bank (not signed off): 1 passed; open: slack

5. Figures
==========

The table compares the whole sign-off runs on the final database from the
filled route before (runs/bank_eco2.rst section 6) and after this record.
The setup figures at TT and FF and the hold figures at SS and TT before
are from an own session on that database's extraction, one corner at a
time, since that run's report is not kept.

=================================  ======================  ======================
Figure                             Before                  After
=================================  ======================  ======================
Setup at SS (func)                 -29.0 ps, 300 ends      -1.5 ps, 1 end
Setup at TT, FF (func)             +52.1 ps, +80.4 ps      +91.5 ps, +127.1 ps
Hold at SS, TT, FF (func)          +16.8, +10.7, +5.4 ps   +17.8, +9.7, +2.8 ps
Slew over 320 ps at SS             21 pins, 329.7 ps       none, worst 262.3 ps
Synthesized cells (sign-off)       38,990                  39,623
Cell area, utilization             6,383.1 um2, 62.2%      6,411.5 um2, 62.4%
Die                                139.104 x 95.040 um     139.104 x 95.040 um
Latency (bench)                    17 cycles               17 cycles
Sustained rate (bench)             3.583 keys a cycle      3.583 keys a cycle
Power (sign-off)                   48.36 mW                48.62 mW
Core-clock insertion (own check)   --                      210.8 to 260.2 ps
Router violations, DRC, LVS        0, pass, pass           0, pass, pass
=================================  ======================  ======================

6. Not run or not checked
=========================

The bank is not signed off. ``u_queue/count[3]`` misses setup by 1.5 ps at
SS and stands in ``signoff/pending``. Its cause is the one that the gates
had: the register is clocked 39.3 ps before the reference register of the
input budget, and its add of the valids' count is mapped to the queue's
bound. Clocking the queue's ungated registers after the mean as well, or
choosing the next count from sums precomputed on the registers, are the
next things to try. Neither was run, since a run from the tree to sign-off
takes about three hours on 6 threads.

Hold at FF fell from +5.4 to +2.8 ps. The bank passes it alone, but flat
timing at the top has read hold inside a bank 4 to 6 ps worse than the bank
alone, and no flat run was made on this database. The top was not built
with this bank's views, whose pins and outline are unchanged. The ECO stage
and the ECO round were not run. A placement of the same flow with the old
queue RTL, in a scratch copy on 3 threads, read +0.5 ps at placement with
ideal clocks; it was not taken further, so the queue change is judged only
by the chain that includes it.
