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
+11.5 ps). The top's clock and routing stages were not finished: the run
was stopped by its process id in the stage given below, since the top's
global route overflows on the committed floorplan (top_routing.rst
section 7), so ``signoff-top`` and ``checks-final-top`` did not run.

STOPPED-AT

4. Open
=======

``make signoff`` has therefore run from a clean checkout for the bank only;
the top part has to be run again once its global route is cleared.
