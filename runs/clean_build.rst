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
the top part has to be run again once its global route is cleared. The
second run, section 5, went through the top's global route.

5. Second run
=============

5.1 Run
-------

``make signoff`` was started at 18:03 UTC on a fresh clone of commit
5fc5958, with ``build/`` a link to an empty folder and thread counts given
on the command line: ``BANK_THREADS=14 HFE_THREADS=14 TOP_ROUTE_THREADS=14
TOP_DETAIL_ROUTE_THREADS=14 SIGNOFF_CORES=12``. Other runs shared the
machine at the lowest priority (two top chains in a second build folder,
the fifth of runs/top_routing.rst section 13 and a trial after it), and a
CI run at raised priority number (``nice -n 5``).

5.2 Bank
--------

===========================  ==========================================
Step                         Result
===========================  ==========================================
``bank-final``               PASS in 5,450 s: detailed route 3,273 s,
                             global route 600 s, clock tree 445 s,
                             global placement 359 s, final database
                             153 s, three views 236 s
``signoff-bank``             PASS in 808 s; SIGNOFF OPEN, 25 checks
                             pass, open: slack (setup -29.0 ps at SS,
                             300 endpoints) and electrical (21 slews),
                             both in ``signoff/pending``; hold +5.4 ps,
                             power 48.365 mW
``checks-final-bank``        PASS in 223 s: scan shift through 8 chains
                             (6,661 flops), reset in 4 orders, SLVT
                             24.0% of cells, core utilization 62.2%,
                             clock insertion 207.3 to 261.3 ps on the
                             final extraction (limit 300 ps)
===========================  ==========================================

On 14 threads the bank came out as on 8: its synthesized and final
netlists, final DEF, slow-corner Liberty view and abstract LEF are byte
for byte those of the filled-route build of runs/bank_eco2.rst section 6,
the SPEF differs only in its date line, and the GDS only in its date
stamps (same length, 74,887,392 bytes). The sign-off figures are the same.

5.3 Top
-------

The top ran from synthesis on the bank's views of this run. Each stage's
own report (flow extraction for the final database) gives:

=====================================  ======================================
Stage                                  Result
=====================================  ======================================
Synthesis                              102 s; 32,340 cells (29,262 logic,
                                       7,684 flops), FSM encodings kept
Grid, scan, placement                  248 s, 11 s, 734 s
Clock tree and hold repair             794 s; 4 trunk repeaters, bank clock
                                       pins 306.1 to 320.8 ps (limit 295);
                                       registers on ``clk`` 121.8 to
                                       583.8 ps; setup -28.2 ps at SS
Global route                           2,466 s; no overflow after 23 extra
                                       iterations; setup -204.8 ps at SS,
                                       148 slew misses
Detailed route (two iterations)        6,170 s; 39,036 violations after
                                       iteration 0 (43 min 49 s), 11,153
                                       after iteration 1 (56 min 12 s):
                                       6,281 in the band, 4,843 in the east
                                       strip, 29 over the array; M2
                                       end-of-line keep-outs 2,355, M4 1,408,
                                       M3 spacing 1,377; no antenna miss
Fill, final database, GDS              28 s, 269 s, 42 s; setup -218.1 ps
                                       at SS (TNS -18.24 ns), -45.4 ps at
                                       FF, 892 slew misses
=====================================  ======================================

The worst setup paths of the final database start at ``u_bank2``'s
outputs: into ``u_lane_merge.res_ready`` (-218.1 ps), the lane merge's
result capture (-213.8 ps) and the BIST sequencer's fail bits
(-195.8 ps), the lower bank's nets of runs/top_routing.rst sections 12 and
13. The trunk chained four repeaters on this placement (the load
``u_bank1_clkbuf`` stood 83.3 um from its tap, past the 80 um reach), as on
the fourth chain, and the bank clock pins miss 295 ps by up to 25.8 ps.

5.4 Top sign-off
----------------

``signoff-top`` ran ``signoff run signoff/hfe_top.toml -j 12 --record`` on
this final database in 3,473 s and ended SIGNOFF FAIL: 18 checks pass
(lock, size, design, bench, coverage, crossings, placement, gatesim, grid,
mutants, macros, parasitics, corners, power, constrained, exceptions, sdc,
goals; excerpt in runs/hfe_top_signoff.txt, figures in
runs/signoff.csv). The checks that did not pass:

=============  ==========================================================
Check          Result
=============  ==========================================================
equiv, rtl     not run: the configuration named the banks' scan inputs
               (``u_bank*/scan_in*``) as inserted ports, which must be
               ports of the design; they are now held at 0 as instance
               pins under ``[[inserted]]`` and both checks were started
               again alone on this database (below)
structure      a stale row (the two constant outputs are listed under
               ``[[allow]]``); the row is removed
slack          setup -218.1 ps at SS (354 endpoints, 17.94 ns), worst
               ``u_bank2/res_valid`` to ``u_lane_merge.res_ready``; -60.9 ps
               at TT; +31.7 ps at FF; hold -79.3 ps (SS), -88.7 ps (TT),
               -128.9 ps (FF) in function and -120.5 ps (SS) in shift, on
               the AXI4-Lite inputs and on requests into ``u_bank2``
               (``req_time``); output setup -63.7 ps at ``scan_out[1]``;
               three rows of the first top's run are stale and removed
electrical     892 slew misses at SS (worst 624.5 ps at ``wire17026/A``),
               73 at TT, 62 at FF; no capacitance miss, so those six rows
               are removed
ir             VSS 2.15% (15.0 mV at the dispatcher's registers over
               ``u_bank1``, limit 1.8%), VDD passes, power 254.5 mW
clocks         port skew 62.4 ps at SS against 44.4 ps (110 of 871 port
               registers, the input slice's skid registers late), clock
               slew 221.0 ps at TT on 24 pins of the request-gate leaves
routing, drc   10,042 router violations and 1,741 shorts in sign-off's
               reading; 15 of 18 DRC rules miss with 1,481 markers, most
               at the band's west end under the stream input's pins
lvs            770 shorts traced from the GDS
levels         the bank's run is OPEN
=============  ==========================================================

``signoff/pending`` now lists each of these with this run's figures, in
place of the first routed top's.

5.5 rtl and equiv after the configuration fix
---------------------------------------------

``signoff run signoff/hfe_top.toml -j 6 --only rtl,equiv`` (own ``--out``)
on the same final database, with the banks' scan inputs held at 0 under
``[[inserted]]``, compared every register's next state and every bank
input with the RTL and the synthesized netlist: nothing failed but the
three pending rows of the first top's run (``rtl:registers``,
``rtl:macros``, ``equiv:macros``), which are therefore removed. The
kept FSM encoding (``-nofsm``) cleared the 389 registers of that run.

5.6 Own checks on the top
-------------------------

``checks-final-top`` on this run's final databases of both levels:

===========================  ==============================================
Check                        Result
===========================  ==============================================
Scan shift (Verilator)       PASS: 8 chains, 34,328 scan flops with the
                             banks' segments
Four-state reset             PASS in 4 orders; every control output known
                             by cycle 3 after the release
Memory BIST through the TAP  PASS: clean run (``MBIST_STATUS`` 0000001)
                             and planted stuck bits in bank 2 row 1 and
                             reorder lane 3 found (2002001), done read 944
                             cycles after the start
Vt share                     PASS: SLVT 6.4% of the top's cells
Clock tree, top              FAIL: core-clock sinks 103.6 to 600.2 ps
                             (limit 595), divider 562.8 ps (limit 714),
                             bank clock pins 297.0 to 488.8 ps (limit 295)
Clock tree, flat             FAIL: 103.6 to 806.3 ps over 33,938 sinks,
                             skew 702.7 ps (limit 100 ps)
Flat timing                  FAIL in all four sessions: SS function setup
                             -302.8 ps (``u_bank2`` ``res_valid`` to
                             ``res_ready``), hold -103.0 ps (dispatcher
                             to ``u_bank2``'s queue); SS shift hold
                             -103.0 ps; FF function setup -9.6 ps, hold
                             -164.0 ps; FF shift hold -164.0 ps
IR at 1.25 times power       bank PASS (VDD 0.552%, VSS 0.592%, limit
                             0.75%); top FAIL: VDD 1.868% passes, VSS
                             2.441% at ``u_dispatcher.req_hash[835]``
                             against 2.25%; every bank with its own drop
                             within 3% (worst ``u_bank2``, VDD 2.065%,
                             VSS 2.335%), at 207.4 mW
===========================  ==============================================

The clock stage's report put ``u_bank2``'s clock pin at 306.1 ps on
placement estimates; on the extraction it is 488.8 ps. Its global route
(``u_bank2_clkbuf_clk``) runs from the pin east along the row channel on
M4 and M2 to x 140 um, north in the column channel on M3 to the band and
back west on M2, about 330 um on the low layers: the same choice of the
router as for the lower banks' signals (runs/top_routing.rst section 13).
On the fifth chain, with M2 and M3 held out of the channels, the same net
has one M7 guide straight over ``u_bank0``.

5.7 Open
--------

``make signoff`` ended at 00:26 UTC after 383 minutes (6 h 23 min),
having taken the committed flow from a clean checkout to GDS and both
levels' whole sign-off. The top's sign-off misses stand in
``signoff/pending``; its own clock-tree, flat-timing and IR checks at the
top are listed above as misses.
