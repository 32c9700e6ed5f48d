.. ===========================================================================
.. top_power_grid.rst : static drop of the top and its grid
.. ===========================================================================

==============================
Top power grid and static drop
==============================

1. Runs
=======

The first whole sign-off run on the routed top (Top routing, section 10.2)
read 9.92% on VDD (69.5 mV) and 11.76% on VSS (82.3 mV) at ``u_bank2``,
against the specification's 1.8%, with 252.8 mW and each bank at 48.42 mW.
The own check (``make check-ir-top``) on the same database read 7.836% and
9.245% at 1.25 times power against 2.25%, with every bank over.

The drop was split by layer with the sign-off solver's own script, layer
resistances, power and feed points, on a copy of that database without
fillers, which reads the same 69.46 mV on VDD. The resistance of each layer
and its vias was set near zero from M9 down, one step at a time. Grid
candidates were built from the floorplan database by ``flow/top/pdn.tcl``,
and their M5 to M9 straps and V4 to V8 vias replaced those of a copy of the
routed database. Only the supply nets change there, so both checks read that
copy as they read a routed one. Where the candidate moved M5 or M7 straps,
the copy has supply straps over signal wires, and it serves the drop
analysis only.

2. Cause
========

The bank array was fed from the bumps through one 1.6 um strap of each rail
on M8 and on M9 every 50 um, and through M7 straps up to 25 um long between
them. The sign-off solver gives M8 and M9 the sheet resistance of M7 (0.401
ohm a square), so each bump strap had 0.25 ohm/um and carried up to 18 mA.
The solver also feeds a hardened block at the centre of each of its pin
shapes, which for a bank is both ends and the middle of every M6 pin strap,
and these points lay up to 6.7 um of M6 from the nearest M7 strap. Vias are
not a cause. Every bank pin crossing has 21 cuts of V6 (0.39 ohm), and every
crossing of M7 with M8 and of M8 with M9 has 140 and 196 cuts, but there were
only 185 and 35 such crossings on each rail.

The drop at ``u_bank2`` on VDD splits as follows.

==========================  =========  =====
Part                        Drop (mV)  Share
==========================  =========  =====
M9 and V8                   19.80      29%
M8 and V7                   27.12      39%
M7                          17.25      25%
V6 at the bank pins         0.50       1%
M6 pins to the M7 straps    4.79       7%
Total                       69.46
==========================  =========  =====

The bump straps were also 0.4 um apart, where the deck asks for 1 um beside
a strap of 1 um or wider (M8.S.8 and M9.S.8, 5 and 7 markers in that run).

3. Fix
======

M8 and M9 carry VDD and VSS straps of 1.5 um, 1 um apart, a pair every 5 um
over the whole die, so that every 16 um pad lies over three straps of its
rail on M9. Each rail then has about 1,900 crossings of M7 with M8 and 4,060
of M8 with M9. The banks' grid draws their M7 straps, 13 pairs across a bank
with a pair at both edges and on the centre line, as many as the top's
pitch gave before. Each reorder macro has M5 pairs every 1.08 um, M6 pairs
every 2.7 um and an M7 pair over its middle, where its supply pins met one
M5 strap before. The feed points follow from the straps under each pad
(``bumps.csv`` and ``scripts/power_sources.py``).

4. Figures
==========

Each candidate was solved as in section 1 on the copy without fillers, at
the workload's power. Figures are on VDD unless marked. That copy reads up
to 1.3 mV less than sign-off on VSS and up to 1.4 mV more at some cells.

===============================================  =========  ===========  ==========
Grid                                             u_bank2    Reorder      Worst
===============================================  =========  ===========  ==========
first routed top                                 69.46 mV   43.13 mV     9.92%
M8, M9 1.6 um pairs every 6.25 um                19.34 mV   18.00 mV     2.76%
M8, M9 1.5 um pairs every 5 um                   15.40 mV   16.16 mV     2.31%
and dense M5 over the reorder macros             15.40 mV   10.35 mV     2.20%
and the banks' own M7                            10.32 mV   10.44 mV     1.76%
and M6, M7 over the reorder macros (adopted)     10.32 mV   10.14 mV     1.71%
adopted, VSS                                     12.12 mV   13.23 mV     1.89%
M8, M9 2.0 um pairs every 6.25 um, VSS           11.82 mV   13.48 mV     1.93%
===============================================  =========  ===========  ==========

Five feed points on each strap under a pad, in place of three, moved
``u_bank2`` by 0.2 mV. The adopted grid's drop on VSS splits as follows, by
the same steps as in section 2, with the vias also taken alone.

=================================  =========  ===========================
Part                               u_bank2    ``u_reorder_sram0.u_macro``
=================================  =========  ===========================
M9 and V8                          8.11 mV    8.09 mV
M8 and V7                          2.04 mV    3.56 mV
M7 down to the pins                1.97 mV    1.58 mV
Total                              12.12 mV   13.23 mV
V8 alone                           1.44 mV    1.93 mV
V6 alone                           0.71 mV    0.31 mV
=================================  =========  ===========================

What remains is spreading in M8 and M9 from the bumps and the V8 arrays
between them, whose cuts already fill each crossing at the deck's pitch.

Sign-off's own check (``signoff run signoff/hfe_top.toml --only ir``) on the
copy with the adopted grid read the following.

=====================  ==================================  =================================
Database               VDD                                 VSS
=====================  ==================================  =================================
first routed top       9.92%, 69.5 mV at ``u_bank2``       11.76%, 82.3 mV at ``u_bank2``
adopted grid           1.52%, 10.6 mV at ``u_bank2``       2.03%, 14.2 mV at
                                                           ``u_reorder_sram0.u_macro``
=====================  ==================================  =================================

On VSS the adopted grid reads 13.41 mV (1.92%) at ``u_bank2`` and 13.61 mV
at the output buffers in the south-east corner. The own check at 1.25 times
power read the following.

==================================  ==================  ==================  ================
Grid                                VDD                 VSS                 Banks, own added
==================================  ==================  ==================  ================
first routed top                    7.836% (u_bank2)    9.245% (u_bank2)    8.388%, 9.837%
M8, M9 1.5 um pairs every 5 um      2.101% (u_bank2)    2.677% (u_bank2)    2.654%, 3.270%
adopted                             1.918% (cell)       2.318% (cell)       2.067%, 2.336%
==================================  ==================  ==================  ================

The limits are 2.25% for the top and 3% with a bank's own drop added. With
the adopted grid every bank passes on both rails, and the top misses on
VSS at the west end of the north band (``hold14346`` at (8.0, 242.7)), the
north-west corner, whose corner bump is also VDD. The worst VDD cell is a
clock buffer at (41.0, 214.9).

5. Open
=======

VSS stays over 1.8% at the south-east corner and at ``u_bank2``. All four
corner bumps of the array are VDD, so the nearest VSS bumps to the reorder
macro at (383.1, 32.5) are 75 um and 85 um away. M8 and M9 are near the most
metal that the deck's 1 um spacing and 2 um width allow (2.0 um straps read
worse, section 4), and wider VSS than VDD straps would move the miss to VDD.
The remaining choices are more M7 in the east strip, or a share of the 2.4%
between top and bank that follows the bank's own drop, 0.44% on VDD and
0.47% on VSS at the workload's power.

A fourth top chain took the grid through placement, the clock stages and
global routing without overflow (Top routing, section 12). Not run: a
detailed route with this grid had not ended when this record was written,
so no DRC, LVS or routing check has seen the new grid. The candidate with wider
VSS than VDD straps on M8 and M9 stopped in ``pdngen`` at PSM-0069 (VSS not
connected) and was not measured.
