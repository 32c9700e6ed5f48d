.. ===========================================================================
.. integration.rst : notes for placing hfe_top in the accelerator
.. ===========================================================================

==================================
Harlanbrook-HFE integration notes
==================================

1. Design
=========

Harlanbrook-HFE is the sparse-feature hashing and admission front end of a
recommendation training accelerator, which carries eight copies of it, one
per embedding shard. Each copy is one hard block, ``hfe_top``, built in ASAP7
for a 1.125 GHz core clock. It holds four hardened bank partitions
(``hfe_bank``) and 24 register-file macros. The block takes a 256-bit
AXI4-Stream beat of four field IDs on its west edge and returns a 256-bit
beat of four results on its east edge. Configuration and statistics use
AXI4-Lite, and test uses a TAP and eight scan chains, all on the north edge.
The function is given in the block specification, and the ports and
registers in the interface specification.

The block is not signed off. The current floorplan is a ring of top logic
around the compact bank array (block specification, section 7.1). It has
been placed, given its clock tree and routed globally, but it has not been
routed to the end. The sign-off figures were measured on the first
floorplan, a die of 393.282 x 262.170 um with every bank pin on the bank's
north edge under a 60 um band (Top clock tree and routing, section 15.1).
Each figure below names its floorplan and the run that made it, the run
being given by the title of its record and the section. Section 9 lists what
is open.

The figures of the block as a whole are given below.

===========================  ============================================  ==========  ==================================
Figure                       Value                                         Floorplan   Source
===========================  ============================================  ==========  ==================================
Outline                      405.000 x 270.000 um (109,350 um2), origin    ring        Top clock tree and routing 15.2
                             at the lower-left corner
Signal layers                M2 to M7, pins on M4 to M7                    ring        floorplan settings
Power layers                 M8 and M9 straps over the whole block,        ring        power grid script
                             supply pins on M9
Core clock ``clk``           1.125 GHz (888.9 ps)                          --          specification
Configuration clock          562.5 MHz, ``clk`` divided by 2 inside the    --          specification
                             block, no pin
Scan shift clock             200 MHz on ``clk``                            --          specification
Supply                       VDD and VSS, 0.70 V at TT                     --          kit Liberty
Power at the workload, TT    254.5 mW with the four banks                  first       make signoff from a clean checkout
                                                                                       5.4
Power of eight copies        about 2.04 W, computed from the row above     first       computed
===========================  ============================================  ==========  ==================================

M8 and M9 carry the block's supply straps over its whole area, and the block
uses every layer below them, so the chip routes no signal over a copy.

.. figure:: ../runs/hfe_top_placed.png
   :width: 90%

   The placed top of the ring floorplan (ring 5, Top clock tree and routing,
   section 15.5): the bank array with its channels, the west strip with the
   front end, the north and south bands beside the banks' pins, and the east
   strip with the four reorder macros along the east edge.

2. Pins
=======

2.1 Edges and layers
--------------------

Every signal pin is on the west, east or north edge, and the south edge has
none. The pins of each edge are listed below.

===============  ============================================  =====  =======  ====================================
Edge             Ports                                         Pins   Layers   Placement
===============  ============================================  =====  =======  ====================================
West, x = 0      ``s_axis_tdata[255:0]``, ``s_axis_tvalid``,   258    M4, M6   whole edge in bit order, by the
                 ``s_axis_tready``                                             floorplan script
East, x = 405    ``m_axis_tdata[255:0]``, ``m_axis_tvalid``,   258    M4, M6   whole edge, at the west edge's
                 ``m_axis_tready``                                             heights
North, y = 270   ``clk``                                       1      M5       x = 204.972 um over the vertical
                                                                               channel, by the floorplan script
North, y = 270   ``s_axil_*``, ``rst_n``, ``cfg_rst_n``,       139    M5, M7   x = 2.0 to 129.6 um, positions
                 ``tck``, ``tms``, ``tdi``, ``tdo``,                           chosen by the pin placer
                 ``test_mode``, ``scan_en``,
                 ``scan_in[7:0]``, ``scan_out[7:0]``
South, y = 0     none                                          0      --       --
===============  ============================================  =====  =======  ====================================

The stream pins are spread from south to north in the order ``tdata[0]`` to
``tdata[127]``, ``tvalid``, ``tready``, ``tdata[128]`` to ``tdata[255]``. Pin n
of that order stands at y = 4.0 + 262 n / 257 um, on the nearest track of its
layer, and the layers alternate from M4, so every even data bit and
``tvalid`` are on M4 and every odd bit and ``tready`` on M6. The pins at the
ends and in the middle are given below, as read from the ring's placed
database (ring 5, Top clock tree and routing, section 15.5).

================  ======  ========
Pin               Layer   y (um)
================  ======  ========
``tdata[0]``      M4      3.996
``tdata[1]``      M6      5.008
``tdata[127]``    M6      133.456
``tvalid``        M4      134.508
``tready``        M6      135.504
``tdata[128]``    M4      136.524
``tdata[254]``    M4      264.972
``tdata[255]``    M6      266.000
================  ======  ========

The configuration, reset and test pins stand in a region of the north edge
from x = 2.0 um to the middle of ``u_bank0`` (129.6 um), which the floorplan
script sets. The pin placer chooses their positions after the first global
placement, so they can move from one placement to the next, and the hand-off
abstract gives the final ones. Their positions in the ring's placed database
(ring 5) are given below.

=================  ============================================  =====  =======  ==================
Group              Ports                                         Pins   Layers   x (um)
=================  ============================================  =====  =======  ==================
Addresses          ``s_axil_awaddr``, ``s_axil_araddr``          32     M5, M7   3.276 to 17.040
Handshakes         ``s_axil_awvalid``, ``s_axil_awready``,       6      M5, M7   15.632 to 20.460
                   ``s_axil_arvalid``, ``s_axil_arready``,
                   ``s_axil_wvalid``, ``s_axil_wready``
Handshakes         ``s_axil_rvalid``, ``s_axil_rready``,         4      M5       22.284 to 28.812
                   ``s_axil_bvalid``, ``s_axil_bready``
Read data          ``s_axil_rdata``                              32     M5, M7   2.124 to 40.720
Responses          ``s_axil_rresp[1]``, ``s_axil_bresp[1]``      2      M5, M7   27.276, 34.704
Mode, reset        ``test_mode``, ``cfg_rst_n``                  2      M7       35.984, 36.496
Enable, reset      ``s_axil_aclken``, ``rst_n``                  2      M5       41.772, 41.868
Write data         ``s_axil_wdata``, ``s_axil_wstrb``            36     M5, M7   38.672 to 51.084
Scan inputs        ``scan_in[7:0]``, ``scan_en``                 9      M5       127.404 to 128.172
Responses          ``s_axil_bresp[0]``, ``s_axil_rresp[0]``      2      M5       128.268, 128.460
Scan outputs, TAP  ``scan_out[7:0]``, ``tck``, ``tms``,          12     M5       128.364 to 129.516
                   ``tdi``, ``tdo``
=================  ============================================  =====  =======  ==================

Bit 0 of ``s_axil_bresp`` and of ``s_axil_rresp`` is always 0, because the
slave answers only OKAY or SLVERR. The pin shapes are given below.

======  ==============  ==================================
Layer   Size (um)       Pins
======  ==============  ==================================
M4      0.084 x 0.024   even stream bits and ``tvalid``
M6      0.070 x 0.032   odd stream bits and ``tready``
M5      0.024 x 0.400   ``clk``
M5      0.024 x 0.084   other north pins on M5
M7      0.032 x 0.069   north pins on M7
======  ==============  ==================================

2.2 Port timing
---------------

The budget that the constraints leave outside the block at each port is given
below. It counts from the mean clock arrival at the block's registers of the
port's clock, not from the ``clk`` pin (section 4.1), and holds in mode
``func`` unless the row says otherwise. Minimum delays are 0 both ways. Every input, ``clk`` among them, is timed as driven by
``BUFx4_ASAP7_75t_R``, and every output into 6 fF.

====================================================  =========  ============  ==============================
Ports                                                 Direction  Clock         Outside (ps)
====================================================  =========  ============  ==============================
``s_axis_tdata``, ``s_axis_tvalid``                   in         ``clk``       400
``s_axis_tready``                                     out        ``clk``       400
``m_axis_tready``                                     in         ``clk``       445
``m_axis_tdata``, ``m_axis_tvalid``                   out        ``clk``       445
``s_axil_*`` data and handshakes                      in         ``clk``       710, one core period
``s_axil_*`` data and handshakes                      out        ``clk``       710, two core periods from
                                                                               ``cfg_clk``
``s_axil_aclken``                                     out        ``clk``       710
``test_mode``, ``scan_en``, ``scan_in``               in         ``clk``       444.45
``tdo``, ``scan_out``                                 out        ``clk``       444.45
``rst_n``, ``cfg_rst_n``, ``tck``, ``tms``, ``tdi``   in         none          888.9 to the first
                                                                               synchronizer stage, no hold
                                                                               check
every port, mode ``shift``                            in, out    ``scan_clk``  2,000
====================================================  =========  ============  ==============================

Sign-off also holds every register on a port path within 44.4 ps (5% of the
period) of that mean arrival, at every corner.

3. Hand-off views
=================

3.1 Views
---------

The views are to be written by a ``make handoff`` target, which is not yet in
this revision's Makefile, into ``build/handoff/LEVEL/`` for each level
(``hfe_top`` and ``hfe_bank``), with the hand-off's manifest in
``build/handoff/MANIFEST.txt``. The chip needs the views of ``hfe_top``.
Those of ``hfe_bank`` serve a flow that reads the bank by its own views under
the top, as the top's sign-off does. The views of each level are listed below.

======================  ==========================================================
File                    View
======================  ==========================================================
``LEVEL.gds``           layout, with the banks' layout inside that of ``hfe_top``
``LEVEL.v``             netlist
``LEVEL.lvs.v``         netlist for LVS
``LEVEL.lef``           abstract with outline, pins and obstructions
``LEVEL_ss.lib``        timing model at SS
``LEVEL_tt.lib``        timing model at TT
``LEVEL_ff.lib``        timing model at FF
``LEVEL_CORNER.spef``   extracted parasitics, one file for each of SS, TT and FF
``LEVEL.func.sdc``      constraints of mode ``func``
``LEVEL.shift.sdc``     constraints of mode ``shift``
======================  ==========================================================

The kit has no layout for the ``fakeregfile_128x64`` macro, so its cell in the
GDS is empty and only its LEF abstract describes it. Views written before
sign-off carry the open items of section 9.

3.2 Corners
-----------

The corners are those of the sign-off configuration, which lists none of its
own and so takes the kit's three. They are given below.

======  ========  ==========  ===============
Corner  Role      Supply (V)  Temperature (C)
======  ========  ==========  ===============
SS      slow      0.63        100
TT      typical   0.70        25
FF      fast      0.77        0
======  ========  ==========  ===============

Setup, hold, port skew and slew are read at all three corners, and power, IR
drop and clock-pin slew at TT. Every corner carries 5% derates on cells and
nets, early and late, and 10% on the macro, because its Liberty is typical
only, so timing through a macro is an estimate at SS and FF. Setup uncertainty is 27 ps and hold uncertainty 8 ps. The kit has one
set of RC values, which every corner's extraction uses.

4. Clocks
=========

4.1 Insertion at ``clk``
------------------------

The chip's tree drives the ``clk`` pin at the north edge. Inside, a trunk
buffer at the vertical channel's north mouth feeds the upper banks' clock
pins, the top's register tree and a spine of repeaters down the channel to
the lower banks' clock pins (block specification, section 7.2). The
specification caps the insertion from the pin at 595 ps to any core-clock
flip-flop or macro pin and at 714 ps through the divider, with at most 100 ps
of skew over all core-clock sinks, flat. Of the 595 ps, the top's path to a
bank's clock pin takes at most 295 ps and the bank's own tree at most 300 ps.
The measured figures are given below, all at SS.

=========================  =============  ===========================  ===========  ====================================
Sinks                      Limit (ps)     SS (ps)                      Layout       Run
=========================  =============  ===========================  ===========  ====================================
Top core-clock sinks       595, skew 100  437.2 to 528.6, skew 91.4    ring 15,     Top clock tree and routing 19.4,
                                                                       extracted    flow's extraction
Bank clock pins            295            222.7 to 271.8               ring 15,     Top clock tree and routing 19.4
                                                                       extracted
Divided clock              714            515.0                        ring 15,     Top clock tree and routing 19.4
                                                                       extracted
Bank registers and macros  300 from the   210.8 to 260.2               bank,        Top clock tree and routing 19.4
                           bank's pin                                  extracted
Core-clock sinks, flat     595, skew 100  411.7 to 528.6, skew 116.9   ring 15,     Top clock tree and routing 19.4,
                                                                       extracted    sign-off's extraction
=========================  =============  ===========================  ===========  ====================================

No recorded run gives the insertion at TT or FF. The top's registers are
clocked by eight regional trees (block specification, section 7.2). The flat
skew misses its limit because the banks' registers reach down to 411.7 ps
while the top's latest register stands at 528.6 ps.

For the chip's tree a copy is one sink at its ``clk`` pin. The port budgets
of section 2.2 assume that the neighbours' registers are clocked at the mean
arrival of the block's own registers, so the chip's tree must reach each
copy's ``clk`` pin earlier than the neighbours' registers by that mean. On
ring 15's extraction the mean over the port registers is 450.8 ps at SS.

4.2 Divided clock and ``s_axil_aclken``
---------------------------------------

``cfg_clk`` is ``clk`` divided by 2 inside the block. ``s_axil_aclken`` is high
in the core cycle that ends at a rising ``cfg_clk`` edge, and it is the
divided clock's phase at the boundary. An AXI4-Lite master on ``clk`` uses it
as its clock enable (section 6). It comes from a dedicated SLVT flip-flop
beside its pin, with an output budget of 710 ps on ``clk``, and it stays low
while the configuration domain is in reset. A configuration reset alone
leaves the divider running, and ``s_axil_aclken`` resumes in its old phase.
Only both resets together (power-on) hold the divider and set the phase
anew.

The AXI4-Lite data ports are timed against the core clock's mean arrival,
as ``s_axil_aclken`` is, since the master runs on ``clk``. The slave registers
its inputs on ``clk`` at the edge after the master's, so they have one core
period. Its outputs leave ``cfg_clk`` registers, whose mean arrival lies after
that of the core clock's registers, and the master samples them two core
cycles after their launch. The recorded figures are given below.

================================  ==================  ===========  ====================================
Figure                            SS (ps)             Layout       Run
================================  ==================  ===========  ====================================
Means of the port registers on    466.5 and 450.8     ring 15,     Top clock tree and routing 19.3
``cfg_clk`` and ``clk``                               extracted
Divided-clock sinks               489.7 to 515.0      ring 15,     Top clock tree and routing 19.4
                                                      extracted
================================  ==================  ===========  ====================================

5. Reset
========

Both resets are asynchronous and active low at the pins, and each is
synchronized on ``clk`` inside the block, so the chip can drive them from any
source. ``clk`` must run while either reset is low. The minimum low times are
the block specification's (section 4.3) and are listed below with the time
to stop and the time to ready.

====================  ================  =================================  ==============================
Reset                 Minimum low time  After the pin falls                After the release
====================  ================  =================================  ==============================
``rst_n`` alone       4 core cycles     ``s_axis_tready`` and              ``s_axis_tready`` rises within
                                        ``m_axis_tvalid`` low from 4 core  6 core cycles
                                        cycles, and a beat accepted
                                        before then is dropped with the
                                        flush
``cfg_rst_n`` alone   4 core cycles     ``s_axil_aclken`` low from 4 core  ``s_axil_aclken`` resumes
                                        cycles, ``s_axil_bvalid`` and      within 10 core cycles
                                        ``s_axil_rvalid`` from 7, while
                                        the configuration domain is in
                                        reset
both (power-on)       4 core cycles     both of the above                  both of the above
====================  ================  =================================  ==============================

At power-on both resets are asserted together with ``clk`` running. This holds
the divider at 0 and returns the TAP to Test-Logic-Reset. They are then
released together, or ``cfg_rst_n`` first by up to three core cycles. These are
the orders in which the four-state reset simulation of the final netlist
released them from an unknown state, with every control output known by the
third cycle after the release (make signoff from a clean checkout, section
5.6, first floorplan). ``rst_n`` may also be released first. The four-state
simulation covers only the orders above.

``rst_n`` alone flushes the data path, leaves every sketch empty and keeps the
configuration. ``cfg_rst_n`` alone returns the registers to their defaults and
keeps the counts (block specification, section 4.2). While the core domain is
in reset, ``s_axis_tready`` and ``m_axis_tvalid`` are low, and while the
configuration domain is in reset, ``s_axil_aclken`` is low. An AXI4-Lite
access in flight when ``rst_n`` is asserted completes.

6. AXI4-Lite
============

The slave runs on ``cfg_clk``, and the chip's master runs on ``clk``. The
master transfers only at the ``clk`` edges that follow a cycle with
``s_axil_aclken`` high, which are the rising edges of ``cfg_clk``. It changes
its outputs only after such an edge and samples the slave's outputs only at one
(interface specification, section 4.1). Each transfer therefore spans two core
cycles (1,777.8 ps). The slave registers its inputs one core cycle after the
master's edge and its outputs are sampled two core cycles after their launch,
and 710 ps each way lie outside the block (section 2.2). ``s_axil_aclken``
itself is timed on ``clk`` with 710 ps outside, which the master has for taking
it into its enables.

The slave takes one transaction at a time, and ``s_axil_wstrb`` must be all
ones. The register map and the outcome of concurrent accesses are in the
interface specification, sections 4 and 6. Registers that change results are
written while ``STATUS.idle`` reads 1 where the first key to see the new value
must be known. A write at another time is allowed, with the outcome given in
the interface specification, section 6.

7. Power
========

7.1 Supply nets and bumps
-------------------------

The block has one supply of each kind, VDD and VSS, and no power domains. Its
supply pins are M9 straps, VDD and VSS pairs of 1.5 um straps 1 um apart, a
pair every 5 um over the whole block, with M8 pairs alike in the other
direction. Supply enters at the chip's 50 um area array of bumps, alternating
VDD and VSS, whose origin is the block's lower-left corner. The array over
the block is given below, as the power grid script and its settings draw it
on the ring's die.

======================  ============================================================
Item                    Value
======================  ============================================================
Bump pitch              50 um both ways
Origin                  the block's lower-left corner (0, 0)
Bump at (50 i, 50 j)    VDD when i + j is even, VSS when it is odd
Bumps over the block    i = 1 to 8 (x = 50 to 400 um) and j = 1 to 5 (y = 50 to 250
                        um), 40 in all, 20 of each rail
Pad                     16 um
M9 strap centres        VDD at x = 3.75 + 5 k um, VSS at x = 6.25 + 5 k um
M8 strap centres        VDD at y = 3.75 + 5 k um, VSS at y = 6.25 + 5 k um
Straps fed by a bump    the M9 straps of its rail that lie whole under its pad,
                        three, or two for a VSS bump at x = 400 um
Supply pins             81 VDD and 80 VSS straps on M9, counted in the ring's placed
                        database (ring 5)
======================  ============================================================

The drop has been analysed only in orientation R0, with the bump at the
block's origin taken as VDD. A copy in another orientation, or where the
chip's bump at its origin is VSS, has not been analysed. To keep a VDD bump
at every copy's origin, copies side by side stand at least 500 um apart, or
450 um with a 50 um offset in y, because the outline is not a multiple of
50 um wide. Copies above one another stand at least 300 um apart. The bumps
of the column at x = 400 um are 5 um inside the east edge, and their pads
reach 3 um past it.

7.2 IR drop
-----------

The specification allows 3% of the supply per rail at 1.25 times the
workload's power, with the drops of the levels added. A static solve is
linear in current, so this is 2.4% at the workload's power, shared as 1.8% at
the top and 0.6% in a bank. Sign-off's IR check solves the drop at the
workload's power, fed at the bumps. The project's own check restates it at
1.25 times the power with each macro at 2.5 mW, against 2.25% at the top,
0.75% in a bank and 3% with a bank's own drop added. The drops are shares of
the TT supply. The figures of ring 15 are given below.

======================  ====  =====  ========================================  =================================
Check                   Rail  Limit  Figure                                    Run
======================  ====  =====  ========================================  =================================
Sign-off, top           VDD   1.8%   1.663%, 11.6 mV at                        Top clock tree and routing 19.3
                                     ``u_reorder_sram0``, 251.81 mW with each
                                     bank at its own run's 48.59 mW
Sign-off, top           VSS   1.8%   1.603%, 11.2 mV                           Top clock tree and routing 19.3
Own, top                VDD   2.25%  1.911% at ``u_reorder_sram0``             Top clock tree and routing 19.4
Own, top                VSS   2.25%  1.935%                                    Top clock tree and routing 19.4
Own, bank and top       VDD   3%     1.563% at ``u_bank2``, the worst bank     Top clock tree and routing 19.4
Own, bank and top       VSS   3%     1.553% at ``u_bank3``, the worst bank     Top clock tree and routing 19.4
Sign-off, bank          both  0.6%   0.49%                                     Top clock tree and routing 19.3
Own, bank               VDD   0.75%  0.580%                                    Top clock tree and routing 19.4
Own, bank               VSS   0.75%  0.612%                                    Top clock tree and routing 19.4
======================  ====  =====  ========================================  =================================

The own check's rows are at 1.25 times the workload's power.

8. Test
=======

8.1 Test access port
--------------------

The TAP (``tck``, ``tms``, ``tdi``, ``tdo``) follows IEEE 1149.1 state
transitions, with a four-bit instruction register and no TRST pin. It is
sampled on ``clk`` through two-stage synchronizers, so ``clk`` must run while
it is used. TCK must stay at or below 1/16 of the core clock (70.3 MHz at
1.125 GHz), with each phase at least 8 core cycles. TMS and TDI must be
stable from 4 core cycles before a rising TCK until 4 core cycles after it.
TDO changes at most 4 core cycles after a falling TCK, so it is stable at the
next rising TCK. A core reset returns the TAP to Test-Logic-Reset, where
``IDCODE`` is selected. The Capture-IR value is 0b0001, and data registers
shift from TDI towards TDO with bit 0 leaving first. The instructions are
given below (interface specification, section 5).

================  =======  ========  ==================================================
Instruction       Code     DR bits   Function
================  =======  ========  ==================================================
``IDCODE``        0b0001   32        0x1A5E0001
``MBIST_RUN``     0b0100   1         entering Run-Test/Idle starts a BIST run
``MBIST_STATUS``  0b0101   26        bit 0 ``done``, bit 1 ``running``, bits 25:2 fail
``BYPASS``        0b1111   1         bypass, also every other code
================  =======  ========  ==================================================

8.2 Memory BIST
---------------

All 24 macros are tested in parallel by March C- controllers, one in each
bank and one at the top. A run holds the core domain as a core reset does, so
it is made without traffic, and the sketches are empty after it. The
procedure through the TAP is as follows.

1. With ``clk`` running, release both resets (section 5). The TAP is in
   Test-Logic-Reset. Move it to Run-Test/Idle. A data register scan here
   reads ``IDCODE``, 0x1A5E0001.
2. Shift ``MBIST_RUN`` (0b0100) into the instruction register and return to
   Run-Test/Idle. The run starts on entering Run-Test/Idle, ``s_axis_tready``
   falls and every beat in flight is dropped.
3. Shift ``MBIST_STATUS`` (0b0101) into the instruction register, and scan
   its bits 0 (``done``) and 1 (``running``) until ``done`` reads 1. A run
   takes under 1,000 core cycles.
4. Scan all 26 bits. A clean run reads 0x0000001. Bits 6:2 are bank 0's
   sketch rows 0 to 3 and its timestamp table, bits 11:7, 16:12 and 21:17
   are banks 1, 2 and 3 in the same order, and bits 25:22 are the top's
   reorder macros for lanes 0 to 3.
5. When the run has ended, the core domain is released, ``s_axis_tready``
   rises and the cycle counter restarts at 0. The status holds until the next
   run or a core reset, which also aborts a run in progress.

The project's check ran this procedure on the final netlist with TCK at 1/16
of the core clock. Its results are given below.

==============================================  ================  =========  ======================================
Case                                            Figure            Floorplan  Run
==============================================  ================  =========  ======================================
Clean run, ``MBIST_STATUS``                     0x0000001         first      make signoff from a clean checkout 5.6
Stuck bits in bank 2 row 1 and reorder lane 3   0x2002001         first      make signoff from a clean checkout 5.6
``done`` read after the start                   944 core cycles   first      make signoff from a clean checkout 5.6
==============================================  ================  =========  ======================================

8.3 Scan chains
---------------

Scan is full, and the clock gates pass the clock in shift. In mode ``shift``,
``test_mode`` and ``scan_en`` are 1, ``clk`` carries the 200 MHz shift clock,
and every register of both clock domains is on a chain. There are eight
chains, from ``scan_in[k]`` to ``scan_out[k]`` on the north edge, and each
starts and ends at a flip-flop beside its ports. The block is timed in modes
``func`` and ``shift`` only, and no capture mode is constrained.

On the ring, chain k runs through its share of the top's flip-flops and four
chains of the bank whose pins its part of the ring passes, each joined where
the chain comes nearest the bank chain's input. The block specification's
section 9 gives the first floorplan's order, in which chain k ran through
bank chain k of every bank. The chains are given below. The top's part was
traced in the ring's placed database (ring 5, Top clock tree and routing,
section 15.5), and the whole length is computed.

=====  =========  ==============================  ============
Chain  Top flops  Bank chains, in chain order     Flops in all
=====  =========  ==============================  ============
0      1,108      ``u_bank0`` 0, 1, 2, 3          about 4,465
1      1,109      ``u_bank0`` 4, 5, 6, 7          about 4,465
2      1,108      ``u_bank1`` 0, 1, 2, 3          about 4,465
3      1,109      ``u_bank1`` 4, 5, 6, 7          about 4,465
4      1,109      ``u_bank3`` 0, 1, 2, 3          about 4,465
5      1,108      ``u_bank3`` 4, 5, 6, 7          about 4,465
6      1,109      ``u_bank2`` 0, 1, 2, 3          about 4,465
7      1,109      ``u_bank2`` 7, 6, 5, 4          about 4,465
=====  =========  ==============================  ============

The top's parts hold all 8,869 of its flip-flops (Testbench figures and
mutants, section 7.3). The bank holds 6,715 scan flops in eight chains (Bank
setup and slew closure, section 4), about 840 a chain, and one load of a top
chain takes about 22.3 us at 200 MHz. The bank's chains were not traced in
this reading, and the ring's chains have not been simulated. On the first
floorplan's final netlists the eight chains held 4,290 to 4,295 flops each,
and every chain shifted (Top clock tree and routing, section 10.5, and make
signoff from a clean checkout, section 5.6).

9. Open items
=============

The block is not signed off. Ring 15, the latest layout, was taken through
the whole sign-off run of each level and the project's own checks
(Top clock tree and routing, section 19). The bank's run ends OPEN on one
endpoint, and the top's ends FAIL. The misses are given below, the sign-off
misses first.

====================  =============  ==============================================  ====================================
Item                  Limit          Figure                                          Run
====================  =============  ==============================================  ====================================
Bank setup at SS      0 ps           -1.5 ps on 1 of 14,092 endpoints                Top clock tree and routing 19.3
                                     (``u_queue/count[3]``)
Setup, ``func``       0 ps           -82.5 ps at SS (72 endpoints), -4.5 ps at TT,   Top clock tree and routing 19.3
                                     worst on the AXI4-Lite inputs
Hold, both modes      0 ps           -58.1 ps at SS, -44.9 ps at FF, worst on the    Top clock tree and routing 19.3
                                     AXI4-Lite inputs
Slew                  320 ps         89 pins at SS, 46 at TT, 41 at FF               Top clock tree and routing 19.3
Levels                PASS of the    the bank's run is OPEN                          Top clock tree and routing 19.3
                      bank's run
Flat clock skew       100 ps         116.9 ps                                        Top clock tree and routing 19.4
Flat timing           met            setup -67.6 ps at SS, hold to -80.3 ps          Top clock tree and routing 19.4
====================  =============  ==============================================  ====================================

The AXI4-Lite inputs are registered one core cycle after the master's edge,
so with 710 ps outside the block 178.9 ps remain, which the clock's
variation between the reference and capture registers exceeds for setup and
hold together. Registering them at the ``cfg_clk`` edge that ends the
transfer would give them two core cycles.
