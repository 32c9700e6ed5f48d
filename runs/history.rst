.. ===========================================================================
.. history.rst : earlier status and open items of the README
.. ===========================================================================

=====================================
Earlier status and open items
=====================================

The README kept a long status and a list of open items until the ring's
regional clock trees (top record, section 16). They are kept here as they
stood at commit fa0c5e8, in the README's own Markdown, so that the figures
keep their runs. Newer figures are in the records that the README names.

1. Status at commit fa0c5e8
===========================

::


    The RTL is frozen (specification, section 1): it changes only for a reason
    from a report, a review or a failing test, given in the commit and the run
    records. CI runs signoff's coverage check (90% of lines and branches; 100%
    at both levels in the last CI run).

    The top now has a ring floorplan (specification, section 7.1; runs/
    top_routing.rst sections 15 and 16): the bank array stays compact with
    12 um channels, the upper banks face a north band and the lower banks (MX)
    a south band, and a west and an east strip join the bands; the die is
    405.000 x 270.000 um. The clock trunk runs down the vertical channel
    through two row islands, and the top's registers are clocked by eight
    regional trees, one for each half of every band and strip, each fed by a
    repeater chain of its own (specification, section 7.2). On ring 6 (placement
    density 0.45, the regional trees) setup reads -15.1 ps at SS after
    placement, -39.8 ps after the clock stage and -40.7 ps on global routes
    (TNS -2.15 ns, no overflow after 4 extra iterations), against -70.2,
    -242.1 and -135.8 ps on ring 5; the registers lie at 506.6 to 550.5 ps
    (5% to 95%) on global routes. Open on ring 6: the bank clock pins read up
    to 312.0 ps on global routes (the clock stage now holds them to 255 ps),
    the merged bank reset reaches `u_bank2` across the array (-40.7 ps), the
    lane merge's gate enables (-33.3 ps), and hold at FF (-74.6 ps). The
    ring has not been routed to the end or through `signoff`; the figures
    below from the clean run are those of the first floorplan.

    Both levels are placed at the specification's clock. The bank is routed
    from the committed flow with its new power grid (M2 rails beside the M1
    rails, M5 straps every 2.7 um) and its final database comes from the
    filled route, since the ECO stage lost setup (runs/bank_eco2.rst). With
    the request queue's write steering and the row index's arithmetic rebuilt,
    the queue's entry gates clocked 25 ps after the mean and a 20% slew margin
    in repair, its whole `signoff` run misses setup by 1.5 ps at SS on one
    endpoint (`u_queue/count[3]`, in `signoff/pending`) and has no slew miss;
    IR, DRC, LVS, routing and its own checks pass (runs/bank_closure.rst,
    runs/hfe_bank_signoff.txt, picture runs/hfe_bank_routed.png). The top's
    clock stages have run on these bank views once (ring 5, runs/top_routing.rst
    section 15.5).

    `make signoff` ran a second time from a clean checkout (commit 5fc5958,
    14 threads, runs/clean_build.rst section 5). Its bank is byte for byte the
    bank of the recorded sign-off run and its whole `signoff` run ends SIGNOFF
    OPEN, as recorded; its own checks pass. Its top went through every stage
    to GDS: no global-route overflow after 23 extra iterations, 11,153 router
    violations after the two bounded detailed-route iterations (6,281 in the
    band, 4,843 in the east strip), setup -218.1 ps at SS on the flow's
    extraction, worst from `u_bank2`'s outputs. Its whole top `signoff` run
    ends SIGNOFF FAIL with 18 checks passed: slack, electrical, IR (VSS 2.15%
    against 1.8%), clocks, routing, DRC, LVS (770 shorts) and levels miss, each
    in `signoff/pending` with this run's figures; rtl and equiv stopped on a
    configuration error, since fixed, and structure on a stale pending row
    (runs/clean_build.rst section 5.4, runs/hfe_top_signoff.txt, picture
    runs/hfe_top_routed.png). A fifth top chain (section 13) keeps M2 and M3 out of
    the channels in global routing, so that the lower banks' nets cross the
    upper banks on M7, and registers the BIST status in the sequencer: setup
    on its global routes read -262.1 ps at SS against -432.0 ps. The top's
    power grid has M8 and M9 pairs every 5 um, which reads 1.52% (VDD) and
    2.03% (VSS) in sign-off's IR check on a copy of a routed top
    (runs/top_power_grid.rst). The design is not signed off.


2. Open items at commit fa0c5e8
===============================

::


    - The bank is 38,995 cells after synthesis against a planned 24,000. The
      expiry flags (2,048 flip-flops, about 9,000 cells) and the 16-entry feature
      table account for most of the difference. Nothing was padded or cut.
    - The top's own synthesis is 34,351 cells against the planned 33,000. The
      twelve-entry lane queues that `res_ready` from registers needs added 1,156
      flip-flops and 1,668 cells (runs/bench.rst section 7).
    - Four mutants survive signoff's mutants check at the top (runs/bench.rst
      section 8). `top_index[2]` and the register bridge's `access_local` are
      proved equivalent, bit 30 of `ADMITTED` is caught only by the preset run,
      which the check does not count, and the BIST read enable is equivalent at
      the ports by argument, without a proof.
    - The top's placed design has 191 slew misses on estimated parasitics, on nets
      that cross a bank and on scan-enable pins; they are left to the repair after
      global routing.
    - The bank's routed chain of the previous record could not be rebuilt from
      the committed flow (its global route read -45.2 ps, the committed flow's
      -35.7 ps at any thread count), so it was set aside and the bank was routed
      again (runs/bank_routing.rst section 5). Its remaining setup misses are on
      `req_valid` into the request queue entries, and its 80 ps of skew leaves
      the top 20 ps of the specification's 100 ps flat limit.
    - The ECO stage (repair on a copy without wires, changes applied to the
      routed database) repairs on global-route estimates. On the bank's new grid
      it took setup from -29.0 to -50.8 ps on the extraction in 82 minutes, so
      the bank's final database comes from the filled route (`BANK_FINAL_FROM`),
      as the top's does. An ECO round on the extraction that routes only the
      changed nets (`make bank-eco-round`) held hold at +10 ps but did not move
      the worst setup endpoint, and its route stalled near 1,000 violations with
      nets unrouted, so it saves no database (runs/bank_eco2.rst).
    - The top's worst setup paths after the clock tree ran from a bank's
      `req_dequeue` through the dispatcher's credit logic to the clock-gate
      enables of the request copies and of the input slice (-287.3 ps at SS in
      chain `t48c`). The RTL now holds a waiting beat in a skid at the
      dispatcher, so `req_dequeue` reaches only the dispatcher's own registers,
      and it registers each bank's read data before the bridge's select (record
      "Dispatch stall and register read data"). On that RTL the top read
      -33.9 ps placed and -68.8 ps after the clock stages (chain `t48n`), the
      worst path ending at the dispatcher's credit registers.
    - The top's global route ends without overflow on the 60 um band after
      12 extra iterations (10 min 29 s), once hold repair stopped adding about
      4,000 cells that sign-off does not ask for (runs/top_routing.rst
      section 9). After the clock stages, three bank clock pins are later than
      295 ps (up to 307.0 ps), the divided clock's registers are about 70 ps
      later than the core clock's, which leaves the AXI4-Lite inputs up to
      28.1 ps short of setup, and `req_dequeue` into the dispatcher is 51.5 ps
      short.
    - The repair after global routing is back in the top's stage, with clock
      trunk repeaters at most 80 um apart (review R26): on a second chain its
      incremental route ended without overflow and the global routes read
      -52.4 ps at SS with 76 slew misses, on nets that cross `u_bank1` on M7
      from the vertical channel's mouth to the east strip (runs/top_routing.rst
      section 10.4). Its bounded detailed route left 9,374 violations, and its
      final database reads setup -99.8 ps at SS with 828 slew misses on the
      flow's own extraction. It has no sign-off run yet: the recorded run is on
      the earlier chain, without that repair or the repeaters.
    - The top's detailed route ends after two iterations by setting
      (`TOP_DETAIL_ROUTE_END_ITER`, about 80 minutes each on 8 threads), and
      its final database comes from the filled route without the ECO stage,
      whose own detailed route has no such end. Its 9,956 violations lie in the
      band (5,999) and the east strip (3,957), densest at the band's west end
      under the 256-bit stream input's pins and between the middle reorder
      macros; the pins' spread and the strip's congestion are the next causes
      to work on (section 10.1).
    - The top's clock tree is balanced on M5 estimates. On the flow's own
      extraction of the final databases the bank pins are at 256.6 to 352.3 ps
      on the first chain and 241.8 to 289.9 ps on the second (trunk
      repeaters), against 295 ps, but the core-clock sinks spread over 390 to
      634 ps in the tree as built (dispatcher, hash unit and input slice),
      against 595 ps and 100 ps of skew. Sign-off reads 109.1 ps of port skew
      and 200.1 ps of clock slew at TT on the first chain.
    - The top's IR read 9.9% (VDD) and 11.8% (VSS) at `u_bank2` against 1.8%
      in sign-off, mostly in the single M8 and M9 strap of each rail every
      50 um. The grid now has M8 and M9 pairs every 5 um, the banks' own M7
      and denser straps over the reorder macros: on a copy of the routed
      database with that grid, sign-off's IR check reads 1.52% (VDD) and 2.03%
      (VSS, at `u_reorder_sram0`), and the own check at 1.25 times power
      1.918% and 2.318% against 2.25%, every bank within 3%
      (runs/top_power_grid.rst). On the clean run's routed top, the first
      detailed route with this grid, sign-off reads VDD within the limit and
      VSS at 2.15% (15.0 mV at a dispatcher register in the east strip at
      the die's east edge), which stays open (runs/clean_build.rst section 5.4).
    - Synthesis re-encoded the AXI4-Lite slave's state as one-hot, which failed
      sign-off's rtl check on 389 registers; the top's synthesis now keeps FSM
      encodings (`-nofsm`), and on the clean run's final netlist `rtl` and
      `equiv` find every register's next state and every bank input equal to
      the RTL's, with the banks' scan inputs held at 0 (runs/clean_build.rst
      section 5.5).
    - Flat timing on the clean run's final databases of both levels fails in
      all four sessions (setup -302.8 ps at SS, hold -164.0 ps at FF), and the
      own clock-tree script on the extraction reads core-clock sinks at 103.6
      to 600.2 ps, `u_bank2`'s clock pin at 488.8 ps and 702.7 ps of flat
      skew: that bank's clock net, like its signals, was routed east through
      the row channel and north through the column channel on M2 to M4, which
      the fifth chain's channel setting keeps off M2 and M3
      (runs/clean_build.rst section 5.6).
    - `make signoff` ran from a clean checkout twice. The first run (commit
      00d72b5) stopped at the top's global route. The second (commit 5fc5958,
      14 threads for every flow stage, 12 for `signoff`) built the bank in
      5,450 s (detailed route 3,273 s) and ran its sign-off (808 s) and own
      checks (223 s) beside the top's build, whose stages took about 3.2 hours
      to GDS (detailed route 6,170 s, global route 2,466 s), then the top's
      sign-off (3,473 s) and own checks: 383 minutes in all, more than a
      session's six hours of runs (runs/clean_build.rst section 5). The top's
      own IR check at 1.25 times power reads VDD 1.868% and VSS 2.441% against
      2.25%, every bank within 3%.
    - The bank's one setup miss (-1.5 ps at SS) is the request queue's key
      count, clocked 39.3 ps before the input budget's reference register:
      clocking the queue's ungated registers late as well, or choosing the next
      count from precomputed sums, is the next step (runs/bank_closure.rst).
      Its hold at FF is +2.8 ps, below the 4 to 6 ps that flat timing has taken
      from a bank.
    - The IR script's first run on development power (0.1 activity, 47 mW a bank)
      read 3.2% of drop in the bank against its 0.75% share and 9.9% at the top's
      bank pins against 2.25%, on short row pieces above the timestamp macro and
      on the 1.6 um M8 and M9 straps. The grids have to be checked with the
      workload's power before they are changed.
    - The bank's own checks on its final database pass (`make
      checks-final-bank`: scan shift through all 8 chains, four-state reset,
      SLVT 20.8%, insertion 210.8 to 260.2 ps on the extraction; `make
      check-ir-bank`: 0.580% on VDD and 0.612% on VSS at 1.25 times power
      against 0.75%; runs/bank_closure.rst). The top's whole run is in section 10 of runs/top_routing.rst.
