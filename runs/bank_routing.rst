.. ===========================================================================
.. bank_routing.rst : clock tree and routing of the bank partition
.. ===========================================================================

==============================
Bank clock tree and routing
==============================

1. Runs
=======

``make bank-final`` runs the bank from its placed database through the stages
in ``flow/common``: clock tree with repair at SS and FF, global routing with
repair and antenna check, detailed routing with fill, extraction, the ECO
stage, the final database, the GDS and the views. Every run used 8 threads.
Timing is at SS for setup and FF for hold, with propagated clocks, 5% derates,
10% on the macro and the port budgets counted from the registers' mean clock
arrival. Hold was repaired with the scan enable released, so that the scan
inputs were covered.

This record ends at detailed routing. A second global route, with the
cloned gates placed again on the routed wires, ended at -45.2 ps at SS and
+9.4 ps of hold at FF. Detailed routing from it finished with no violation of
the router's rules and no antenna violation after 4,513 s on 8 threads. Fill
(16 s) and extraction (41 s) followed. On the extracted layout the ECO stage
read setup -29.6 ps at SS, hold -0.0 ps at FF, and no slew or capacitance
violation, and then stopped in its incremental global route:

.. code-block:: text

   HFE-ECO before: setup -29.6 ps, hold -0.0 ps, 0 slew and 0 capacitance violations
   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_row_index/scaled\[0\]$_DFF_P_/QN' and net 'u_row_index/_0176_' ...
   found route to 1 pins, expected 4

So the final database, the GDS, the views and the whole sign-off run were not
reached, and none of their figures is in this record. An earlier detailed route had also ended clean (84
minutes), but its database was lost because fill in the same session found
no filler for the RVT rows. Fill is now a stage of its own with the fillers
of every flavour.

2. Cause and fix
================

2.1 Delay cells on the request queue
------------------------------------

After the first tree, repair left -192.7 ps on the request queue's entry
inputs. The worst path ran from ``req_valid[2]`` through three HB delay cells
(90.8, 47.7 and 139.7 ps) that the placement stages had used as ordinary
buffers, because they set no cell restrictions. The port buffers alone were
367 ``HB3xp67`` cells on the inputs and 122 on the outputs.

.. code-block:: text

   u_queue/place4299/Y (HB2xp67_ASAP7_75t_SL)      90.8    906.8
   u_queue/place2561/Y (HB3xp67_ASAP7_75t_SL)     139.7   1219.6
   slack (VIOLATED)                                        -192.7

Global placement and repair now read the synthesis cell restrictions. The
placed setup WNS with ideal clocks went from -4.1 to -27.2 ps, and no delay
cell is left on a data path.

2.2 Clock gates of the request queue
------------------------------------

Each of the 11 entry gates takes its enable from ``req_valid`` in the same
cycle. The tree builder put the gates about 115 ps ahead of their registers
(gate at 133 ps, register mean at 248 ps), and the gating check failed by
131.6 ps. In a trial, repair alone reached -41.6 ps. Driving the 81 to 88
registers of an entry from one large gate did not work, because the registers
are spread along the queue (they came out 92 ps late). Each gate is now copied
at the 8 leaves of its subtree (``ICGx4`` SLVT, for the setup time), fed
through a chain of tree buffers that puts the registers back within 15 ps of
the mean. The gating check then started repair at -105 ps and was no longer
the worst path after it.

2.3 Macro clock pins
--------------------

The macros' clock pins are cut before the tree and hung on the register tree
after it. Hung on the input net of their nearest leaf buffer, the macros'
50 fF slowed that net's other leaves, and the registers' 95th percentile rose
from 245.6 to 263.8 ps. Each macro now has a tree buffer of its own, fed one
level above its nearest leaf, which clocks the macros at 220 ps against the
registers' mean of 236 ps (estimate before routing). That earlier clock gives
the macros' 50 ps input hold time some of its margin.

2.4 Tie cell fanout
-------------------

One TIEHI drove the 256 write-mask gates of the sketch macros at 493 ps of
slew, which left 128 slew violations after the tree. The global routing stage
now gives each load its own tie cell, and the violations are gone.

2.5 Scan enable
---------------

Released for setup repair, the scan enable was timed at the functional period
through the 20-buffer chain that placement built for it (-830 ps on 7,561
endpoints). Only hold is now repaired with it released.

2.6 Queue registers at global routing
-------------------------------------

On the global routes setup ended at -60.6 ps, from ``req_valid`` into the
queue entries. The entry registers capture at 206.3 ps against 273.3 ps at the
register that the port budgets refer to, and the early and late derates make
about 25 ps of that difference. The global routing stage now places the cloned
gates in the tree again on the routed wires before repair. In the next run it
found each set of copies within 14 ps of the mean and added no buffer, so the
request paths into the queue remain open.

3. Figures
==========

The table gives the results of the run recorded here.

==============  =========  ==========  =========  ==============  ========  ======  ========  ===========
Stage           WNS (ps)   TNS (ps)    Hold (ps)  Insertion (ps)  Skew      SLVT    Overflow  Wall time
==============  =========  ==========  =========  ==============  ========  ======  ========  ===========
placement       -27.2      -126.9      +1.9       ideal           --        --      --        8.7 min
clock tree      -21.5      -258.5      +7.6       197 to 276      78.5 ps   23.6%   --        11.3 min
global route    -60.6      -7,904.8    +9.4       205 to 285      80.0 ps   24.0%   0         20.0 min
==============  =========  ==========  =========  ==============  ========  ======  ========  ===========

Insertion is the clock pin to register or macro clock pin, at SS. Hold is the
worst at FF in the functional mode. After global routing the bank has 44,063
cells (LVT 12,520, RVT 20,982, SLVT 10,561) and 5 macros at 62.1% of its
12,619.5 um2 core. The tree builder added 3,161 hold buffers after the tree,
most on scan inputs, and global routing added 122 more. Global routing used
23.5% of the resources on M2 to M6, with no overflow and 292,660 um of wire.

4. Not checked
==============

The skew of 80 ps leaves the top 20 ps of the 100 ps flat limit. Slack,
insertion and skew before detailed routing rest on estimated parasitics, and
every macro figure rests on its typical-only Liberty, so all are estimates.
No antenna rule exists in the kit's LEF, so the antenna check found nothing
to judge.

5. Routed chain set aside, ECO in two sessions
==============================================

5.1 The earlier routed chain does not repeat
--------------------------------------------

A ``make`` run started here found the bank's settings file newer than its
floorplan (the fill cells had been added to it after the placement) and
placed the bank again from the floorplan. The stages to the clock tree were
then run once more with 8 threads, and global routing from that tree was run
with 4 and with 8 threads into scratch folders. Both global routes were
identical to each other, and both differ from the one under the earlier
detailed route:

==========================  ===============  ===============
Figure at global routing    Earlier chain    Committed flow
==========================  ===============  ===============
Setup WNS at SS (ps)        -45.2            -35.7
Setup TNS at SS (ps)        -7,539.5         -6,171.6
Hold WNS at FF (ps)         +9.4             +10.0
Cells LVT / RVT / SLVT      12,520 / 20,982  12,505 / 21,095
                            / 10,561         / 10,512
Clock latency (ps)          204.9 to 284.9   205.2 to 284.9
==========================  ===============  ===============

So the detailed route, fill and extraction of section 1 cannot be rebuilt
from the committed sources, and nothing in the sign-off rests on them. They
are kept outside the build folder. The bank is routed again from the
committed flow's global route (``make signoff-bank``, 8 threads).

5.2 ECO on the routed database
------------------------------

The ECO stage was tried four times on the earlier chain's extracted layout
(setup -29.6 ps, hold -0.0 ps, 132 endpoints). Repair stopped with
RSZ-0074 each time the incremental global router was on: with it started
first, with a full global route before it, with placement parasitics read
before or after it, and with buffering left out of setup repair. Without
the incremental mode, the first pin swap crashed in the router's callback
(``grt::GlobalRouter::addDirtyNet``, signal 11).

The ECO is now two sessions. ``eco_repair.tcl`` takes the signal wires out
of a copy (44,255 nets), routes it globally, reads the extracted parasitics
over the estimates and repairs; it writes every cell and connection.
``eco.tcl`` applies them to the routed database and routes only the nets
whose pins changed. On the earlier chain the first session ran through:

.. code-block:: text

   HFE-ECO before: setup -29.6 ps, hold -0.0 ps, 0 slew and 0 capacitance violations
   final |  2 | 235 | 30 | 7 | 31 | +0.1% | -31.201 | ... | 331 | u_row_index/hashed\[39\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 146 hold buffers.
   HFE-ECO applied: 270 cells made, 176 masters swapped, 300 cells moved, 2 removed,
   971 pins connected again, 939 nets to route again

Setup repair did not converge: nets that it changed are timed on their
global routes, which read slower than the extracted wires, and a new worst
endpoint appeared (``u_row_index/hashed[39]``). Hold reached +10.0 ps on the
same estimate. The detailed router then spent about 15 minutes on each of
its first iterations, sweeping the whole die although only 939 nets had no
wires (1,832 violations after the first, 607 after the second).

The worst extracted setup path of that chain runs from ``req_valid[0]``
through the request queue's decode into a BUFx10 that drives 39 entry
inputs. The wire to the farthest of them adds 72.3 ps at 219.6 ps of slew:

.. code-block:: text

    39   50.1   32.1   42.9  937.6 v u_queue/place2675/Y (BUFx10_ASAP7_75t_SL)
               219.6   72.3 1009.9 v u_queue/_5758_/A2 (AO21x1_ASAP7_75t_SL)
                             -29.6   slack (VIOLATED)

5.3 The bank routed from the committed flow
-------------------------------------------

``make signoff-bank`` took the bank from the committed flow's global route
(8 threads) through detailed routing, fill, extraction, the two ECO
sessions and the final stage.

==========================================  ==========================
Stage                                       Result
==========================================  ==========================
Global route                                no overflow, 23.5% of M2
                                            to M6, 292,873 um, 1,489 s
Detailed route                              0 violations, 0 antenna
                                            violations, 5,492 s
Fill, extraction                            16 s, 41 s
Extracted, before the ECO                   setup -21.6 ps at SS (84
                                            endpoints), hold +1.8 ps at
                                            FF, 16 slew misses
ECO repair (copy without wires)             1 slew buffer; setup repair
                                            of 84 endpoints ended at
                                            -31.7 ps on its own estimate;
                                            549 s
ECO applied                                 258 cells made, 137 masters
                                            swapped, 278 moved, 5
                                            removed, 848 nets routed
                                            again, 0 violations, 3,168 s
==========================================  ==========================

The detailed route ran beside the top's clock stages and the scratch runs,
up to 24 threads on 15 cores, so its wall times are longer than alone.

==========================================  ==========================
Final database, extracted                   Result
==========================================  ==========================
Setup WNS / TNS at SS                       -15.1 ps / -153.3 ps
Hold WNS at FF                              +3.0 ps
Slew and capacitance misses                 0 and 0
Clock latency at SS (rise)                  182.2 to 257.4 ps, skew
                                            75.2 ps
Cells LVT / RVT / SLVT                      12,461 / 21,264 / 10,640
                                            (SLVT 24.0%)
Utilization                                 62.3% of 12,619.5 um2
==========================================  ==========================

The ECO took setup from -21.6 to -15.1 ps and left hold at +3.0 ps, short
of its 10 ps margin, since both were repaired on global-route estimates.

6. Whole sign-off run
=====================

``signoff run signoff/hfe_bank.toml -j 8`` ran on the final database, GDS
and views of section 5.3 in 983 s. Its verdict was SIGNOFF FAIL: 24 checks
passed, and slack, drc, ir and record failed (record because no run had yet
been written to ``runs/signoff.csv``). The misses stand in
``signoff/pending``; the run was then repeated with ``--record``.

=====================================  ==================================
Item                                   Result
=====================================  ==================================
setup/func/SS                          -15.1 ps, 57 of 13,984 endpoints
                                       (``u_row_index/scaled[0]`` to
                                       ``hashed[39]``)
setup at TT and FF, func               +73.7 ps, +110.6 ps
hold, func and shift, SS / TT / FF     +15.0 / +8.7 / +3.0 ps
setup, shift, SS                       +2,588.8 ps
drc                                    55 markers of V1.S.3 (V1 corner
                                       spacing, 30 nm), on 36 of the
                                       die's 140 windows; 12,158 markers
                                       in 14 rules that stock blocks break
                                       too, not judged
ir, VDD / VSS                          2.63% (18.4 mV) / 2.52% against
                                       the specification's 0.6%, at the
                                       timestamp macro's clock buffer
power                                  48.2 mW on the workload (macros
                                       31.0 mW, clock 5.5 mW, leakage
                                       0.8 mW)
clock latency, skew (signoff)          215.8 ps, 40.0 ps
routing, lvs, antenna, grid, macros    pass (antenna: no rule in the kit)
gatesim, equiv, rtl, bench, mutants    pass
=====================================  ==================================

The drop is 4.4 times the bank's share, fed over the bank's 51 M6 pin
shapes a rail. Its worst point is the timestamp macro's clock buffer at
(129.1, 33.8) um. The voltage map was not read in this session, so the
cause and the change to the grid are open.

6.1 Own checks on the final database
------------------------------------

``make checks-final-bank`` ran the project's own checks on the final
database (3 threads).

===========================  ============================================
Check                        Result
===========================  ============================================
scan_shift.py                PASS: 8 chains of 832 to 833 flops hold all
                             6,661 scan flops; 961 shift cycles simulated
                             on the final netlist in 218 s
reset_sim.py                 PASS: every control output known from the
                             first cycle after release, for both resets
                             together and ``cfg_rst_n`` 1 to 3 cycles
                             before ``rst_n``
vt_share.py                  PASS: SLVT 24.0% of cells (19.1% of area),
                             limit 35%; core utilization 62.3%, rows 59.5%
clock_tree.tcl               PASS: 6,671 sinks, 238.6 to 287.2 ps at SS,
                             48.6 ps of skew, limit 300 ps; macros 244.0
                             to 256.4 ps. This check estimates the wires
                             from placement, not from the extraction.
===========================  ============================================

7. Bank grid for the IR limit (trials)
======================================

The bank's drop in its whole sign-off run is 2.63% (VDD) and 2.52% (VSS)
against the specification's 0.6%. The project's IR script
(``make -f mk/checks.mk check-ir-bank``: 1.25 times the sign-off run's
instance power, every macro at 2.5 mW, limit 0.75%) was run on copies of
sign-off's exported final database, in a scratch folder, with the grid
removed and built again by the bank's own grid commands in five variants.
The signal wires were left as they are, so the trials show the drop of each
grid and not whether it routes; shorts and lost tracks are not judged.

================================================  ========  ========
Grid (M6 straps unchanged)                        VDD       VSS
================================================  ========  ========
M1 rails, M5 straps at 5.4 um (committed)         3.291%    3.147%
M1 rails, M5 straps at 2.7 um                     1.438%    1.450%
M1 and M2 rails, M5 straps at 5.4 um              1.284%    1.024%
M1 and M2 rails, M5 straps at 3.6 um              0.774%    0.686%
M1 and M2 rails, M5 straps at 2.7 um              0.549%    0.527%
================================================  ========  ========

Every worst point is at ``u_stamp_sram_u_macro_clkbuf``. The committed
variant reads 3.291%, which is sign-off's 2.63% times 1.25. Only M2 rails
beside the M1 rails together with M5 straps at 2.7 um meet the limit; they
add an M2 rail at every row edge and put a pair of 0.12 um M5 straps every
2.7 um in place of every 5.4 um.
7.1 The new grid to global route
--------------------------------

The grid of M2 and M1 rails and M5 straps every 2.7 um was then built into
the flow (``flow/bank/pdn.tcl``, ``BANK_M5_STRAP_PITCH``), and the bank was
run from its floorplan to global route in a scratch build folder (8
threads; synthesis reused, since it does not depend on the grid).

==============================  ============  =============
Figure                          Old grid      New grid
==============================  ============  =============
Placed setup WNS at SS (ps)     -24.6         -33.0
Clock tree: setup WNS at SS     -21.6         -30.9
Global route overflow           0             0
M2 usage at global route        45.8%         48.9%
Setup WNS at SS, global route   -35.7         -46.6
Setup TNS at SS (ps)            -6,171.6      -8,158.6
Hold WNS at FF, global route    +10.0         +7.0
Global route stage (s)          1,489         959
==============================  ============  =============

The new grid routes globally without overflow and costs about 11 ps of
setup at global route. It is committed; the bank's detailed route, ECO,
final database, views and whole sign-off run with it are not yet made, so
the figures of sections 5 and 6 are of the old grid.

8. The new grid to GDS and sign-off
===================================

8.1 Run
-------

The bank was taken from the global route of section 7.1 through detailed
route, fill, extraction, the ECO stage, the final database, the three timing
views (one session a corner), the GDS and the picture in a second checkout of
the same flow, 8 threads, and the result was placed in the build folder.
Global route was run again first, with the routing layers now set by
``flow/common/route_layers.tcl``; the bank names no ceiling layer, and the
stage read exactly as before (-46.6 ps, no overflow, 919 s). The whole
``signoff run signoff/hfe_bank.toml --record`` then ran on it (8 cores,
1,538 s), followed by the own checks on the final database.

8.2 Figures
-----------

The table compares the committed old-grid chain (sections 5 and 6) with the
new grid.

=======================================  ==================  ==================
Figure                                   Old grid            New grid
=======================================  ==================  ==================
Detailed route (s), violations           5,492, 0            6,685, 0
Extracted before the ECO, setup at SS    -21.6 ps            -29.0 ps
Extracted before the ECO, hold at FF     +1.8 ps             +5.6 ps
ECO stage (repair and route, s)          --                  670 + 4,269
Final setup WNS at SS (sign-off)         -15.1 ps, 57 ends   -53.9 ps, 280 ends
Final hold WNS (sign-off)                +3.0 ps             +6.8 ps
IR drop, VDD / VSS (sign-off)            2.63% / 2.52%       0.44% / 0.47%
DRC markers (sign-off deck)              55 (V1.S.3)         0
Power, workload at TT                    48.2 mW             48.4 mW
Clock tree (own check), skew             182 to 257, 75.2    234 to 287, 52.9
SLVT share (own check)                   24.0%               24.5%
Core utilization (own check)             62.3%               62.4%
=======================================  ==================  ==================

The grid clears both IR rows and the V1 corner-spacing markers. The first
sign-off run on the new grid ended SIGNOFF FAIL only because the pending
rows for ir and drc no longer had a miss under them; those rows were
removed and the run repeated (1,512 s): SIGNOFF OPEN, 26 checks pass and
slack is open (runs/hfe_bank_signoff.txt). The own IR check at 1.25 times
the workload's power with each macro at 2.5 mW (``make check-ir-bank``)
then read 0.552% (VDD) and 0.592% (VSS) against the bank's 0.75%.

.. code-block:: text

   PASS  ir  drop/VDD: 0.44186 % (at most 0.6), 3.09 mV at u_stamp_sram_u_macro_clkbuf
   PASS  ir  drop/VSS: 0.47386 % (at most 0.6), 3.32 mV at u_stamp_sram_u_macro_clkbuf
   OPEN  slack  setup/func/SS: -0.053913 ns, req_valid[0] to u_queue/g_entry[3].stored[23]$_DFF_P_/D;
                280 of 13984 endpoints miss

8.3 Setup
---------

Setup is worse on the new grid. The worst path runs from ``req_valid[0]``
through the queue's write select into the entries, where a BUFx24 drives 45
loads and one AO222 input sees 172 ps of wire.

.. code-block:: text

   45   57.9   19.2   35.4  894.0 v u_queue/place3020/Y (BUFx24_ASAP7_75t_L)
    1    0.7   30.0  172.5 1066.5 v u_queue/_4475_/Y (AO222x2_ASAP7_75t_SL)
                           -50.8   slack (VIOLATED)

The M2 rails take a track from every row edge, and the detailed route took
22% longer. The ECO repairs on global-route estimates and judged its result
at -55.1 ps there; the extracted result is -53.9 ps. A second ECO round on
extracted parasitics, or a split of the write select's fan-out, is the next
step. The miss stands in ``signoff/pending``.
