.. ===========================================================================
.. clean_build.rst : make signoff from a clean checkout
.. ===========================================================================

==================================
make signoff from a clean checkout
==================================

1. Run
======

``make signoff`` was started at 11:42 UTC on a fresh clone of commit
00d72b5, with ``build/`` a link to an empty folder and the committed thread
counts (8 for the bank's stages, 4 for the top's placement, 8 for the top's
stages from the clock tree on, 8 for ``signoff``). Other runs shared the
machine's 15 cores during it (two or three top placements of 4 threads each
from 14:00).

``make signoff`` runs, in order, ``signoff-bank`` (every bank stage from
synthesis to GDS and views, then ``signoff run signoff/hfe_bank.toml
--record``), ``checks-final-bank``, ``signoff-top`` and ``checks-final-top``.

2. Bank
=======

===========================  ==========================================
Step                         Result
===========================  ==========================================
``signoff-bank``             make target passed in 11,422 s; SIGNOFF OPEN
Bank stages                  10,144 s in all: detailed route 3,892 s,
                             ECO 2,723 s, global route 1,162 s, global
                             placement 468 s, clock tree 452 s, ECO
                             repair 425 s
``signoff`` run              24 checks pass; open: slack, drc (55
                             markers of V1.S.3), ir (2.63% and 2.52%)
``checks-final-bank``        PASS in 348 s: scan shift through 8 chains
                             (6,661 flops), reset in 4 orders, SLVT 24.0%,
                             clock tree 287.2 ps
===========================  ==========================================

The clean build repeats the build folder's bank: the ECO's change list, the
final netlist, the final DEF, the slow-corner Liberty view and the abstract
LEF are byte for byte the same, the GDS differs only in the structures'
date stamps (1,164 bytes, same length), and ``runs/signoff.csv`` was left
unchanged by the run's ``--record``. The open items are those of
``signoff/pending``.

3. Top
======

The top's synthesis, floorplan, grid, scan and placement ran (890 s; the
placed slack at SS with ideal clocks is -24.2 ps, TNS -74.9 ps, hold
+11.5 ps), then its clock tree (1,071 s) and hold repair (223 s) on the
bank's final views. Its global route started at 15:35 and was stopped at
15:36 UTC, in pin access, by ending the run's process group: that stage
overflows on the committed floorplan (top_routing.rst section 7), so
``signoff-top`` and ``checks-final-top`` did not finish and did not report.

=========================================  ==============================
Figure after hold repair (stage report)    Value
=========================================  ==============================
Bank clock pins (ps)                       200.7 to 218.4
Registers on clk (ps)                      87.3 to 522.8, mean 460.7
Registers on cfg_clk (ps)                  497.7 to 522.8, mean 507.6
Setup WNS at SS (ps)                       -232.2 (451 endpoints)
Hold WNS at FF, functional (ps)            -28.0 (stage report);
                                           -42.3 with the scan enable free
Slew limits broken                         416
=========================================  ==============================

These are on the bank's final views; the build folder's earlier tree
(top_routing.rst section 6.4) was built on the views before the bank's ECO.

4. Open
=======

``make signoff`` has therefore run from a clean checkout for the bank only;
the top part has to be run again once its global route is cleared.
