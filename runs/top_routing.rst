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

5. Copies balanced alone, hold at the fast corner alone
=======================================================

5.1 Changes
-----------

The clock stage is now three sessions. ``flow/top/cts.tcl`` builds and
balances the tree and repairs setup with both corners loaded and writes
``cts_tree.odb``. ``flow/top/hold.tcl`` repairs hold with only the FF
libraries read, so that the divided clock takes its own corner's latency
up to the divider, and writes ``cts_hold.odb``. ``flow/top/cts_check.tcl``
reads only the SS libraries, reports setup, the bank pins and the spread of
each clock's registers, and writes ``cts.odb``.

In the cloning step, a leaf buffer that drives registers and buffers
becomes a copy for its registers, and the buffers below it are moved onto
the copy's feed net and handled in turn, so no buffer is left below a
copy. Delay buffers are then counted for each copy from its own registers,
in two passes, in place of one chain per gate group.

5.2 Runs
--------

Both runs started from the placed database of ``make top-place`` in a
scratch folder, with the run-time copy of the bank's views described in
section 1 and 4 threads.

The first run also moved each late copy up the builder's tree on its own.
Up to 83 copies then landed on one leaf net (227 fF, 202 ps), their gates
took up to 412 ps, and the skid registers were clocked at 844 ps at SS.
Hold at FF read -471 ps before repair, and the run was stopped there. Late
groups now move their root buffer, as before, and copies are only
delayed.

The second run balanced as follows.

.. code-block:: text

   HFE-CTS free registers on clk 364.6 ps, its 571 gate copies -4.8 to +214.6 ps from them (latest u_dispatcher_g_request_2__u_request_gate_u_cell_copy20)
   HFE-CTS free registers on cfg_clk 491.2 ps, its 32 gate copies +21.0 to +28.8 ps from them (latest u_register_file_g_salt_3__u_salt_gate_u_cell_copy1)
   HFE-CTS registers on clk 475.7 ps behind 0 delay buffers (target 426.2 ps: bank pins plus 251.8 less 20)

Almost every copy was late, so only 17 delay buffers were added. The late
copies sit behind moved root buffers. The request gate of ``u_bank2`` is
typical: its root buffer, still at the gate's old place, drives 152 ps of
wire to its subtree, and the two upper tree buffers it joined went from 2
to 4 and 7 loads (96 ps and 115 ps). Setup repair then ended at -110.9 ps
(``u_bank2/req_hash[234]``, 472 endpoints).

The hold and check sessions of this run read the clock wires with the
kit's default resistance, not the M5 values with which the tree was built
and balanced. The same tree then read the bank pins at 236 to 288 ps
instead of 190 to 204 ps, and setup at -315.4 ps instead of -110.9 ps.
Hold repair at FF started at -319.1 ps (8,525 endpoints), inserted 3,586
buffers and stopped at -283.8 ps with RSZ-0064, while setup at FF read
-126.2 ps. Both sessions now set the clock wires as the tree stage does,
and the hold and check sessions were run again on the same tree.

5.3 Request pins of the lower banks
-----------------------------------

In the second run's first check session, with the kit's default clock
wires, the worst request path launches from a request register clocked
at 666 ps, through the moved root buffer (152 ps)
and a gate copy (140 ps). Its data takes 330 ps to the pin of
``u_bank2``, whose clock arrives at 247 ps, and the bank's view asks for
300.4 ps of setup there.

.. code-block:: text

   152.3  488.5 ^ u_dispatcher_g_request_2__u_request_gate_u_cell_root/Y (BUFx12_ASAP7_75t_L)
   139.6  663.8 ^ u_dispatcher_g_request_2__u_request_gate_u_cell_copy8/GCLK (ICGx4_ASAP7_75t_L)
   106.5  996.2 ^ u_bank2/req_hash[234] (hfe_bank)
  -300.4  813.8   library setup time
                 -182.4   slack (VIOLATED)

Most of the loss is in the bank's view. It was written from the placed
bank with ideal clocks, so its arcs count from a register clock at the
pin. The request setup (300 ps) and the clock to ``reg_rvalid`` (223 ps at
SS) are both shorter than the view's own latency of 251.8 ps, which they
would include with a propagated clock. Against this view, the top's
registers, set 232 ps behind the bank pins to stand with the bank's
registers, give that time away. On a view written after the bank's tree
the setup arc falls by the bank's latency and the time returns.

No flow change was made for it. The request registers' own inputs have
52.7 ps of slack at the worst, so a launch earlier than that would only
move the miss, and the specification's 100 ps skew over all core-clock
sinks leaves no room to clock them a bank latency early. The part of the
loss that the tree causes (the late request copies, 200 ps) is the moved
root buffer described above.

5.4 Figures
-----------

The table compares the previous tree with the second run. Latencies are
the registers' rising arrivals at SS, from the tree stage's session, and
the last rows come from the hold and check sessions run again with the
M5 clock wires.

================================  ==============  ================
Figure                            Gates cloned    Copies balanced
================================  ==============  ================
Bank clock pins (ps)              193 to 204      190 to 204
Free registers on clk (ps)        418             365
Gate groups or copies (ps)        -11 to +109     -5 to +215
Registers on clk, mean (ps)       452             476
``cfg_clk`` registers, mean (ps)  506             506
Setup WNS at SS after tree (ps)   -78.7           -110.9
Hold WNS at FF, before (ps)       -221.0          -149.5
Hold endpoints before repair      7,536           6,455
Hold buffers                      8,416 (cap)     2,372
Hold WNS at FF, after (ps)        -206.7          -62.4
Setup WNS at SS after hold (ps)   --              -331.1
Register spread on clk (ps)       --              95 to 586
Register spread on cfg_clk (ps)   --              455 to 490
Wall time, tree / hold / check    1,000 s (6)     610 / 513 / 54 s (4)
================================  ==============  ================

The spread on ``clk`` runs from the divider register (95 ps) to the late
request copies (586 ps). Hold repair stopped with RSZ-0064 at -70.3 ps,
on scan inputs of ``u_lane_merge``, while setup at FF read -14.0 ps.

With only the FF corner loaded, hold repair cannot see setup at SS. It
strung ten or more BUFx2 hold buffers (about 30 ps each) on the enables
from ``u_lane_merge.captured[1]`` to the entry gates' copies, which took
setup at SS from -110.9 ps to -331.1 ps (3,276 endpoints).

.. code-block:: text

   29.6  489.4 v hold15058/Y (BUFx2_ASAP7_75t_R)
   29.9  724.8 v hold15060/Y (BUFx2_ASAP7_75t_R)
  -331.1   slack (VIOLATED)   u_lane_merge_g_lane_0__g_entry_0__u_entry_gate_u_cell_copy7

5.5 Open
--------

The clock stage is not closed. Setup at SS misses by 331.1 ps after hold
repair, hold at FF by 62.4 ps, and 585 slew limits are broken at SS. Hold
repair needs a setup guard at SS that the fast-corner session lacks, for
example setup repair again in a slow-corner session followed by a hold
check. The late gate groups need their moved root buffer placed near the
net that it joins, or near its copies, instead of at the gate's old place.
No later stage, no sign-off check and no routed bank view was run, and all
figures rest on the placed bank's patched views.


6. Gates split before the tree
==============================

6.1 Runs
--------

The top was placed again by ``make top-place`` (its settings file had a
newer date; the placement is the committed flow's), with the abstract and
the SS view of the routed bank. Four clock-tree variants then ran in scratch
folders from that placed database, with the bank's views written from its
routed database before the ECO (clock pin to registers 168 to 219 ps at SS),
and the last one in the build folder. All used 4 threads in the scratch
folders and 8 in the build folder.

The committed tree script, which cloned the gates at the leaves after the
tree, stopped on the new placement: the net of a gate's root buffer was not
found (``cts.tcl`` line 289, ``invalid command name "NULL"``).

6.2 Cause and fix
-----------------

The 57 clock gates clock 6,321 of the top's 7,568 registers, and a gate's
registers spread up to 240 by 135 um (``u_input_slice`` and the request
gates of ``u_dispatcher``). Each gate's registers are now cut into groups of
at most 20 by halving along the longer side, and each group gets a copy of
the gate at its centre before the tree is built (356 gates and copies).

The builder then put the copies on a tree of their own, 5 to 6 levels deep
with 342 um of wire a sink, and inserted 54 delay buffers to balance it
against the registers' tree. Kept, those buffers and 579 per-copy delay
buffers put the registers at 568 ps, 153 ps behind the target that the
banks' registers set (415 ps). With the copies kept off the tree and hung on
the net above their nearest leaf buffer instead, copies up to 183 um from a
leaf clocked their registers up to 1,359 ps late. The committed script takes
the builder's delay buffers out, delays the free registers' tree root to the
mean of the copies' registers (5 buffers), and then delays early copies one
by one.

Hold repair at FF with both corners loaded, for the setup guard, stopped
at its buffer limit (8,594 buffers, RSZ-0060) from -311.1 ps on 2,694
endpoints, since the divided clock takes the slow latency to its divider
there. Alone at FF it started from -203.4 ps on 1,965 endpoints; most were
scan inputs (``u_input_slice`` 286, ``u_register_file`` 170,
``u_axil_slave`` 132), and the worst the divider register, clocked at 52 ps
at FF, into the scan input of ``u_reset_gen.stretch_count[0]`` at 285 ps.
Guarding only the nets into endpoints short of setup let 5 hold buffers in
at each ``s_axil_wdata`` port, ahead of the input buffer, and setup at SS
went from +4 to -176.6 ps there. The tree stage now writes every net of
the worst path into each endpoint with less than 30 ps of SS setup slack
(1,544 nets), and the hold session leaves them alone.

6.3 Figures
-----------

Latencies are the registers' rising arrivals at SS, with placement
parasitics and the clock wires on M5.

====================================  ==================  ================
Figure                                Scratch (guard on   Build folder
                                      endpoint nets)      (path nets)
====================================  ==================  ================
Gates and copies                      356                 356
Copies from the free registers (ps)   -5.0 to +82.9       -5.0 to +82.9
Bank clock pins (ps)                  201 to 220          201 to 220
Registers on clk, mean (ps)           472                 472
Setup WNS at SS after tree (ps)       -127.4              -127.4
Hold WNS at FF before repair (ps)     -203.4              -203.4
Hold buffers                          6,500               6,127
Hold WNS at FF after, scan free (ps)  -11.4               -41.6
Setup WNS at SS after hold (ps)       -176.6              -134.8
Slew limits broken at SS              451                 451
====================================  ==================  ================

The worst setup path after the tree launches at ``u_bank3/req_dequeue``
(423.7 ps after the bank's clock pin in its view), through the dispatcher's
credit logic and a buffer tree to the enables of the request gate's 16
copies:

.. code-block:: text

   423.71  636.62 v u_bank3/req_dequeue (hfe_bank)
    23.8  1267.2 ^ clone13036/Y (BUFx12f_ASAP7_75t_SL)
     2.0  1269.2 ^ u_dispatcher_g_request_0__u_request_gate_u_cell_copy1/ENA (ICGx4_ASAP7_75t_L)
                -125.8   slack (VIOLATED)

6.4 Build folder, east column on the M5 pitch
---------------------------------------------

The first global route in the build folder stopped in pin access: no
access point for ``bist_done`` of ``u_bank1`` and ``u_bank3`` (DRT-0073).
The east bank column stood at 151.092 um, on the site grid but 0.75 of an
M5 pitch off the top's tracks, while the banks' north pins stand on their
own M5 tracks. The floorplan now snaps the column to the common multiple of
the site width and the M5 pitch (0.432 um): it stands at 150.768 um and the
vertical channel is 11.664 um. Pin access on the new power grid stage found
every bank pin. The top was then placed again (670 s, 4 threads) and its
clock stages run in the build folder (8 threads), with the bank's views
from its routed database before the ECO.

================================================  ==============
Figure (SS setup, FF hold, placement parasitics)  Value
================================================  ==============
Gates and copies                                  356
Builder's delay buffers removed                   33
Copies from the free registers on clk (ps)        -6.0 to +49.5
Bank clock pins (ps)                              206.1 to 227.4
Registers on clk (ps)                             95.4 to 567.2, mean 492.5
Registers on cfg_clk (ps)                         543.0 to 567.2, mean 552.5
Setup WNS after the tree (ps)                     -155.9
Nets guarded from hold repair                     2,723
Hold WNS before repair, scan enable free (ps)     -100.4 (2,140 endpoints)
Hold buffers                                      5,976
Hold WNS after repair, scan enable free (ps)      -44.8
Setup WNS after hold repair (ps)                  -218.5 (289 endpoints)
Slew limits broken                                428
Wall time, tree / hold / check (s)                965 / 208 / 40
================================================  ==============

The worst setup path after hold repair launches at ``u_bank2/req_dequeue``
(442.5 ps after the bank's clock pin in its view, at 121.9 ps of slew into
34.3 fF of wire) and runs through the dispatcher's credit logic to the
enables of the input slice's skid gate copies. The top's part of it,
752 ps from the bank pin to the enable, is deeper than the 40% of the
period that the bank's output budget leaves the top.

.. code-block:: text

   442.5   648.6 v u_bank2/req_dequeue (hfe_bank)
   151.1   799.7 v wire13042/Y (BUFx16f_ASAP7_75t_SL)
     1.0  1400.8 ^ u_input_slice_u_skid_gate_u_cell_copy5/ENA (ICGx4_ASAP7_75t_L)
                -218.5   slack (VIOLATED)

Global routing (M2 to M7, adjustment 0.25) overflowed after its first
pass and ran extra iterations for 68 minutes of the stage (pin access took
8 minutes of it) without clearing; it reached iteration 19 of 50 and was
stopped. A scratch global route of the same database with 5 congestion
iterations and congestion allowed was started for the congestion map. No
database was saved after the clock stages, and the top's detailed route,
GDS and whole sign-off run were not reached.

7. Global-route congestion: cause
=================================

7.1 Runs
--------

Each run below is one global route in a scratch folder (2 threads, about a
minute each without pin access): layers M2 to M7 at the flow's adjustment of
0.25, ``-congestion_iterations 0`` and ``-allow_congestion``, with the
congestion report written and summed by region with
``scripts/congestion_summary.py`` (the report lists at most 20,000 gcells,
so its region sums are lower bounds where it is full). The placed databases
of the wider north bands come from ``make top-place`` with
``TOP_BAND_HEIGHT`` (and in one run ``TOP_PLACE_DENSITY``) given on the
command line, in scratch build folders beside the bank's views; the
committed floorplan was not changed. Capacity and usage per layer and gcell
were read from the database's gcell grid after each route.

7.2 Cause
---------

Two causes were found.

The north band is too thin for the top's cells. The band was sized for the
plan's 15,000 top cells; the top synthesizes to 32,980 and holds 37,772
after placement (46,346 after the tree and hold repair). In the 24 um band
M2 alone is asked for 101% of its capacity over the whole die, and the
horizontal usage over capacity of the overflowing gcells rises from 1.1 at
the band's ends to 2.5 in its middle (x = 156 um), which is the profile of
traffic through the band rather than of local crowding.

The global router does not route over the banks on M7. With M7 as the top
routing layer, the gcell grid shows every M7 gcell over a bank as fully
used before any net is routed (capacity 9, usage 9 at each point sampled
across ``u_bank3`` at y = 60 um and over ``u_bank2``), while M7 in the
channels keeps its capacity (usage 3 of 9 from the adjustment). The bank's
abstract has obstructions on M1 to M6 only, and the top's M7 straps cover
14.1 um of the bank column's 139.1 um. Removing the abstract's M6
obstruction in a scratch session left M7 blocked. With M8 added to the
router's layers at an adjustment of 1.0 (no capacity), M7 over the banks
opens (usage 6 of 9 at the same points after routing), M8 takes no demand,
and M7's usable resource goes from 663,783 to 1,073,040. The lower banks'
nets, which the plan sends north over the upper banks on M7, were otherwise
routed over the banks on the blocked M5 (``req_hash[573]`` of ``u_bank2``
ran on M5 from y = 94.6 to 213.2 um), and made the vertical overflow over
``u_bank0`` and ``u_bank1``.

7.3 Figures
-----------

Total overflow is the router's final congestion report (sum over layers);
the last two columns are region sums of the congestion report.

=====================================  ========  =========  ======  ======  ==========  ==========
Database, north band, router layers    Cells     Overflow   M2 use  M7 use  Band H      Over banks
=====================================  ========  =========  ======  ======  ==========  ==========
after hold repair, 24 um, M2-M7        46,346    583,671    104.1%  9.6%    117,756     39,686
placed, 24 um, M2-M7                   37,772    558,658    101.2%  7.5%    114,675     39,021
placed, 48 um, M2-M7                   36,081    177,828    38.7%   0.9%    27,526      27,532
placed, 24 um, M2-M8, M8 no capacity   37,772    450,045    98.2%   22.0%   108,136     32,405
placed, 48 um, M2-M8, M8 no capacity   36,081    76,134     38.3%   13.5%   26,165      17,044
placed, 72 um, M2-M8, M8 no capacity   37,057    69,334     32.3%   10.2%   24,686      16,890
=====================================  ========  =========  ======  ======  ==========  ==========

A 48 um band makes the die 375.030 x 250.020 um (1.50:1) with an 85.2 um east
strip; 72 um makes it about 411 x 274 um. Going from 48 to 72 um took the
overflow down by only 9%: what is left sits along the upper banks' north
edge. In the 48 um run with M8 at no capacity, the band's horizontal
overflow is largest in its first 10 um (rows y = 202 to 212 um) and the
horizontal overflow over the upper banks lies in their last 5 um under the
north edge (rows y = 196.7 to 201.8 um), where the gcells are cut by the
bank's edge and have no horizontal capacity. That edge carries the upper
banks' own pins (about 490 each, on M5, 0.4 um deep) and the lower banks'
nets coming down from M7.

7.4 Further trials
------------------

The 48 um band placed at a target density of 0.40 in place of 0.60
(37,312 cells) spread the cells into the east strip's empty south end but
lengthened the wires: its overflow with M8 at no capacity was 116,137
(north band 33,810, over the banks 20,050), against 76,134 at 0.60. A
routing grid origin of (0, 0.18 um), meant to put a gcell edge on the upper
banks' north edge, left every figure of the 48 um run unchanged.

Placed slack at SS with ideal clocks (the stage's own report) went from
-30.5 ps in the build folder's 24 um placement to -188.7 ps with the 48 um
band (-212.2 ps at 72 um, -74.2 ps at 48 um and density 0.40). The worst
path in the 48 um run is the register read data of ``u_bank2``
(``reg_rdata[9]`` at 165.5 ps) through two wire repeaters of 97 and 291 ps
and the read-data select chain across the banks into
``u_reg_bridge.response_rdata[9]``.

7.5 Open
--------

No floorplan or flow change was committed from these runs. What they leave
for the next run:

- The router has to see M7 over the banks. M8 in the top's global-route
  layer range at no capacity, with detailed routing held to M7, did that in
  the trials; it changes the shared global-route stage, which the bank
  also runs.
- The north band needs more height than 24 um; 48 um took the overflow from
  450,045 to 76,134 with M7 open. The die, the bump array's power sources
  in the top's sign-off configuration and the specification's floorplan
  section follow from the band height.
- The remaining overflow sits along the upper banks' north edges, where
  their own pins and the lower banks' nets coming off M7 meet the band.
- A taller band lengthens the register read-data select chain across the
  banks (-188.7 ps placed); that path has to be shortened in the RTL or
  placed by the banks.

8. Taller band, M7 opened, routing strip
========================================

8.1 Changes
-----------

The north band is now 48 um (``TOP_BAND_HEIGHT``), which makes the die
375.030 x 250.020 um, and the bump feed points of the top's sign-off
configuration were written again from the new bump sites. Global routing
counts M8 with no capacity (``TOP_GR_CEILING_LAYER``, applied by
``flow/common/route_layers.tcl`` in the global route and ECO stages), and
detailed routing stays on M2 to M7. Placement estimates its routes on the
same layers and is routability-driven, and a soft placement blockage covers
the band's first 4 um above the bank array (``TOP_BAND_ROUTING_STRIP``), so
that the bank nets arriving off M7 can turn there. The layer adjustment is
0.15 in place of 0.25. The clock stage releases the mode pins while it
repairs nets, because the gate copies shared their gate's scan-enable net
at up to 1,233 ps of slew (344 slew misses after the tree, 54 after).

8.2 Single global routes
------------------------

Each figure below is the total overflow of one global route with
``-congestion_iterations 0`` and ``-allow_congestion`` (2 threads, scratch
folders), M8 at no capacity. "Per layer" is 0.25 on M2, 0.15 on M3 and 0.10
on M4 to M7.

=================================================  ==============  =========
Database                                           Adjustment      Overflow
=================================================  ==============  =========
48 um band, placed (section 7)                     0.25            76,134
same, after the tree and 5,131 hold buffers        0.25            89,170
same, after the tree and hold buffers              per layer       51,467
routability-driven placement                       0.25            69,545
routability-driven placement                       per layer       38,084
routability-driven, 4 um strip                     per layer       14,493
routability-driven, 4 um strip                     0.15            13,499
committed flow, after the tree and hold buffers    0.15            25,754
=================================================  ==============  =========

The lower adjustment adds about 13% of horizontal capacity on M4 and M6.
The strip removed most of the overflow along the upper banks' north edge.
In the committed flow's database after the tree, 16,047 of the overflow is
in the band, mostly between x = 48 and 144 um (input slice, cross builder,
hash unit and the request copies of ``u_bank0`` and ``u_bank2``) and
between y = 192 and 224 um. The rest is single gcells over ``u_bank0`` and
``u_bank1``, where M7 columns under the top's straps hold 3 tracks.

8.3 Runs of the committed flow
------------------------------

Three chains ran in scratch build folders on the views of the bank routed
with its old grid (bank routing record, sections 5 and 7): the 48 um band with
only the ceiling layer (``t48``), the committed flow on the RTL of the time
(``t48c``), and the committed flow on the RTL with the dispatcher skid and
registered register read data (``t48n``, dispatch stall record). Placement
ran on 3 or 4 threads and the clock stages on 6 or 4.

=========================================  ============  ============  ============
Figure (SS setup, FF hold)                 t48           t48c          t48n
=========================================  ============  ============  ============
Placed setup WNS (ideal clocks)            -188.7 ps     -168.5 ps     -33.9 ps
Setup WNS after the clock stages           -187.7 ps     -287.3 ps     -68.8 ps
Endpoints missing setup                    318           881           167
Hold WNS after repair                      +4.5 ps       -24.5 ps      -34.5 ps
Hold buffers                               5,131         6,477         6,469
Bank clock pins                            251 to 277    262 to 299    255 to 290
Registers on clk                           189 to 569    212 to 589    158 to 606
Registers on cfg_clk                       550 to 569    575 to 589    572 to 591
Slew misses after the clock stages         344           54            48
=========================================  ============  ============  ============

With the old RTL the worst paths are the ones the skid removes
(``u_bank3/req_dequeue`` to the request gate copies, -287.3 ps). With the
new RTL the worst path ends at the dispatcher's own registers:

.. code-block:: text

   Startpoint: u_bank3 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_dispatcher.credits[1]$_SDFFE_PN1P_
                               -68.8   slack (VIOLATED)

``u_bank3``'s clock pin at 299.2 ps in ``t48c`` breaks the specification's
295 ps, and in ``t48n`` the latest registers reach 605.7 ps against 595 ps.
Both are on the bank's old views, whose clock pin takes 156 ps of slew from
the top's trunk.

The global route of ``t48`` ran more than 30 of its 50 extra iterations in
an hour without reporting an end and was stopped. That of ``t48c`` (6
threads) ran all 50 extra iterations in 2 h 40 min and did not clear: the
router then took the non-default rule off one clock net and began another
50 iterations.

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 49/50
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_input_slice_u_main_gate_u_cell_copy14_gclk
   [INFO GRT-0102] Start extra iteration 1/50

The global route of ``t48n`` was at its 30th extra iteration at the same
time. Both were left running when this record was written, so no top
database has been routed, and the top's detailed route, GDS and whole
sign-off run are not reached. The overflow that the iterations cannot clear
sits in the band's west half (section 8.2), where the input slice, cross
builder and hash unit share the band with the request copies of the west
bank column; that region needs less logic or more room before the next run.

9. Hold repair sized, 60 um band
================================

9.1 Cause
---------

The hold stage of ``t48n`` inserted 6,469 buffers, most of them in the
band's west half, which is where global routing could not clear its
overflow. A fast-corner session on its tree database (scan enable released,
as in the stage) split the endpoints short of hold into three groups.

- The stream input ports. The SDC's port budgets count from the register
  clock pin nearest the registers' mean arrival, which ``at_mean_arrival``
  picks when the SDC is read. The tree and hold stages read the SDC before
  they estimated parasitics, so the pin was picked on an unloaded tree and
  stood 264.1 ps into a clock whose registers sit near 300 ps. Every
  ``s_axis_tdata`` bit lost that difference on its two capture registers
  (``s_axis_tdata[177]`` to ``u_input_slice.skid_fields[177]``: -63.1 ps
  as the stage read it, -49.1 ps with the SDC read after the estimate). The
  rest of that figure is real, because the locked input budget has a
  minimum of 0 and the capture registers stand about 48 ps after the mean.
- Scan inputs, 2,268 endpoints. Most of them are a few ps short, so the
  margin of 10 ps made up about half of the repair's total.
- Register file scan inputs fed from the clock domain (up to -97 ps),
  because the divided clock's registers sit about 140 ps after the core
  clock's at SS.

9.2 Fixes
---------

The tree, hold and global-route stages of the top now estimate parasitics
before they read the SDC. The top has its own global-route stage for this
(``flow/top/global_route.tcl``), so that the bank's routed database stays
current. The hold margin is 4 ps in place of 10. The repairs below ran on
the same tree database of ``t48n`` at the fast corner alone, one at a time.

=====================================================  ============  ==============
Hold repair on the ``t48n`` tree                       Hold buffers  Hold WNS after
=====================================================  ============  ==============
stage as committed (SDC first, margin 10, buffers)     6,469         -37.0 ps
SDC after the estimate, margin 10, delay cells         3,135         -37.0 ps
SDC after the estimate, margin 4, buffers              4,441         -37.0 ps
SDC after the estimate, margin 4, delay cells          2,101         -37.0 ps
=====================================================  ============  ==============

The -37.0 ps left in each is a scan input (``u_lane_merge``
``g_lane[1].g_entry[0].stored[65]``) whose net is on a path short of setup
at SS, which the stage leaves alone.

The kit's delay cells (``HB1xp67`` to ``HB4xp67``) do the most per cell,
but on the first run of the new floorplan they cost setup at SS, where the
hold session cannot look. An ``HB4xp67`` takes 165.7 ps there, and two of
them on the lane merge's write data into ``u_reorder_sram1`` gave -177.9 ps
(29 of 161 endpoints short of setup at SS had delay cells on their path).
The hold stage therefore runs twice. The scan pass repairs only scan inputs
fed by registers, whose paths never bind setup, with the delay cells
freed. The data pass repairs the rest with buffers. A hold repair with both
corners loaded, which would see SS, is no way out: the divided clock then
takes the slow latency up to its divider at the fast corner as well, and
hold between the two clocks read 117 ps worse (-297.8 ps against -180.3
ps) and took 3,158 buffers to a WNS of -124.1 ps. For the same reason the
top's global-route stage and its ECO repair leave hold between the core and
divided clocks out of their two-corner sessions (``flow/top/eco.sdc``).

==========================================  ============  ================  ============
Hold repair on the new floorplan's tree     Hold cells    Hold WNS at FF    SS setup WNS
==========================================  ============  ================  ============
one pass, delay cells everywhere            1,761         -25.7 ps          -177.9 ps
scan pass, delay cells                      1,129         -25.7 ps          --
then data pass, buffers                     +1,643        -25.7 ps          -51.5 ps
==========================================  ============  ================  ============

The SS setup WNS is the clock stage's report at the slow corner alone. The
-51.5 ps is the path from ``u_bank3/req_dequeue`` into the dispatcher's tag
and credit registers, which was -68.8 ps in ``t48n``.

The band is now 60 um (die 393.282 x 262.170 um, east strip 103.410 um).
Single global routes of the placed ``t60n`` database (scratch, 2 threads,
before the tree) with M8 at no capacity gave the following.

=========================================  ==========  ========  ========
Layer adjustment                           Iterations  Overflow  Runtime
=========================================  ==========  ========  ========
0.15 on M2 to M7                           0           10,850    17 s
0.15 on M2, 0.05 on M3 to M7               0           6,253     15 s
0 on M2 to M7                              0           1,111     16 s
0.15 on M2 to M7                           10          0         9 min 54 s
=========================================  ==========  ========  ========

The 48 um band's placed database gave 13,499 with the first setting
(section 8.2). The committed adjustment of 0.15 stays.
9.3 Run of the committed flow
-----------------------------

The top ran again in the build folder on the bank's views from its new-grid
routed database (bank routing record, section 8), with 8 threads from the
clock tree on. Synthesis gave the same 32,519 cells. The stages' own
reports give the following.

=========================================  ===================
Figure                                     Value
=========================================  ===================
Placed setup WNS at SS (ideal clocks)      +0.3 ps
Row utilization of the top region          15.6%
Setup WNS at SS after the clock stages     -51.5 ps, 145 ends
Hold WNS at FF after the hold stage        -25.7 ps
Hold cells (delay cells, buffers)          1,129, 1,643
Bank clock pins                            281.2 to 307.0 ps
Registers on clk                           161.9 to 594.8 ps
Registers on cfg_clk                       575.1 to 594.8 ps
Global-route overflow                      0 after 12 extra iterations
Global-route runtime                       10 min 29 s
=========================================  ===================

Placement took 1,060 s, the tree 883 s, the two hold passes 170 s and 125 s.
The global route ended without overflow at 21.95% use, against the 25,754
that the 48 um band started from after its tree. The same route on the
first hold repair of this floorplan (1,761 cells) also ended without
overflow, in 10 extra iterations; that stage then stopped on EST-0104,
because the parasitics had been estimated from placement before the
global route in the same session, and the stage now reads the SDC after
the routes' estimate.

Three of the bank clock pins are later than the specification's 295 ps.
The balance brings every pin to the latest, ``u_bank2`` at 284.6 ps, and
its delay buffers overshoot by up to 25 ps. Two groups of paths are short
of setup at SS after the tree. The bank's ``req_dequeue`` into the
dispatcher's tag and credit registers reads -51.5 ps. The AXI4-Lite inputs
read up to -28.1 ps, because their budget counts from the divided clock's
registers (586.9 ps mean) and they are captured on the core clock up to
140 ps earlier. The divider's clock buffer (``clk_divider``, BUFx4) takes
124.7 ps at SS, most of the divided clock's lateness.

9.4 Repair after global routing
-------------------------------

The stage's repair on the routes' parasitics, as in the bank's stage, ran on
the route of section 9.3 and took 65 minutes: repair_design fixed 522 slew
misses with 808 buffers and 215 resized cells, setup repair (both corners
in one session) took the worst of 856 endpoints from -166.3 to -72.8 ps,
and hold repair left -41.0 ps at ``u_bank0/req_hash[179]``. The
incremental route that closes the repair then failed.

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: global_route.tcl, 63 GRT-0116
   global_route 4731.40 s 3136176 kB

The top's global-route stage now routes, repairs antennas and stops, and
the top's timing repair after the tree is left to the ECO stage on
extracted parasitics. Its two-corner figures above carry the divided
clock's mixed latencies, so they are not the slow corner's alone.

9.5 Guides on the ceiling layer
-------------------------------

The first detailed route of the stage's database stopped while reading the
guides.

.. code-block:: text

   [ERROR DRT-0155] Guide in net s_axil_araddr[3] uses layer M8 (16) that is outside the allowed routing range [M2 (4), M7 (14)] with via access on [M1 (2)].

Twenty-two nets had one guide each on M8, all of them north-edge ports
(``s_axil_*``, ``scan_out``, ``test_mode``), whose pins are on M7. Each M8
guide covers the one gcell of the pin, which the net also has on M7. The
global-route stage now removes guides above M7 before it saves the
database. The same code was applied to the stage's saved database of this
run, which took out the same 22 guides, and detailed routing started again
from it.

9.6 Reorder macros off the M4 tracks
------------------------------------

The second detailed route stopped in its first iteration beside the top
reorder macro.

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_reorder_sram3.read_data\[22\] in worker of routeBox ( 375060 215460 ) ( 379050 219450 ).

The macro's signal pins are M4 stubs on its west edge at multiples of the
M4 pitch (0.048 um) from its origin, and the floorplan put the origins on
the row grid alone (y = 15.930, 81.270, 146.880 and 212.490 um), so three of
the four macros had every pin between two M4 tracks. The floorplan stage now
moves each origin to the nearest multiple of the M4 pitch. The same move
(+6, -6, 0 and +6 nm) was applied by script to the global-route database of
this run, whose cells stand at least the 2 um halo away, and detailed
routing started again from it. The power grid's M4 to M5 vias on the macros'
0.096 um rails were left where they were, 6 nm off the rails' centres.

9.7 Timing on the global routes
-------------------------------

With the repair after global routing taken out, the stage's database was
timed at SS alone on the routes' parasitics (scratch session, the SDC read
after the estimate). Setup reads -290.0 ps on 672 endpoints, and 1,825 pins
miss the 320 ps slew limit.

=============================================  ============================
Figure at SS on global routes                  Value
=============================================  ============================
Setup WNS, TNS                                 -290.0 ps, -25,295.5 ps
Endpoints short of setup                       672
Slew misses (pins)                             1,825
Slew misses by module (first six)              dispatcher 256, hash 135,
                                               input slice 131, register
                                               bridge 72, AXI4-Lite slave 49,
                                               cross builder 42
=============================================  ============================

The worst paths leave ``u_bank2`` by its BIST outputs (``bist_fail[0]``,
426.7 ps from its clock pin into 55.2 fF at 265.5 ps of slew), whose first
wire buffer stands beyond ``u_bank0`` after about 100 um of M7. The request
bits into the lower banks leave the dispatcher from single inverters
(``INVx1``) over the same distance. The clock trunk reaches the lower banks'
drivers at 694 ps of slew (``clk_delay2/A``, ``u_bank2_clkbuf/A``). The
stage's repair before its removal fixed 522 slew misses with 808 buffers
(section 9.4), so the next run needs that repair back on this route, with an
incremental route that converges, and a trunk that drives each bank branch
from its own buffer.

9.8 First detailed route
------------------------

The third start of the detailed route (8 threads) from the global route of
section 9.3, with the guides and macros of sections 9.5 and 9.6 fixed, gave
the following progress lines in its first iteration.

=====================  ==============  ==============
Share of iteration 0   Violations      Elapsed
=====================  ==============  ==============
50%                    16,093          23 min 32 s
60%                    20,300          32 min 31 s
70%                    23,385          37 min 52 s
80%                    25,871          53 min 56 s
=====================  ==============  ==============

The iteration ended after 1 h 19 min (10 h of CPU, 18.3 GB at its peak)
with 36,985 violations, most of them on M2 to M4.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 36985.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    664      0    348      0    119      0     22      0
   EOL                  0   1903      0    633      0    469      0     54      0     16      0      7
   Metal Spacing       51   1003      0   2675      0   1464      0    168      0     83      0     19
   Short                0   4527    223   1432     18   1604     49    203     37    339     12     25
   eolKeepOut           0   8433      0   2168      0   2620      0    255      0     75      0     24

The run was stopped at the start of its second iteration, since it could not
end within the session. The top's detailed route, its GDS and its whole
sign-off run are not reached in this record, and where the violations lie
was not read. The next run starts from the floorplan, because the macro origins
changed, with the repair after global routing back (section 9.7).
