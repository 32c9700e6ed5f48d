# Harlanbrook-HFE

Harlanbrook-HFE is the sparse-feature hashing and admission front end of a
recommendation training accelerator, in ASAP7 at 1.125 GHz. Each core cycle it
takes one 256-bit AXI4-Stream beat of four 64-bit field IDs, forms four keys,
counts them in four hardened count-min sketch banks (`hfe_bank`, instances
`u_bank0` to `u_bank3`) with sliding-window decay, and returns a row index,
count and age per key in beat order. Configuration uses AXI4-Lite on a divided
clock, and all 24 SRAM macros have memory BIST behind a TAP.

![hfe_top routed](runs/hfe_top_ring8_routed.png)

The routed top of the ring floorplan (ring 8, runs/top_routing.rst section
17): the bank array with its channels and the two trunk islands, the west
strip with the front end and the dispatcher, the north and south bands with
each bank's request copies and captures beside its pins, and the east strip
with the lane merge and the four reorder macros. The placed top is
runs/hfe_top_placed.png; the routed top of the first floorplan is
runs/hfe_top_routed.png.

## Status

The design is not signed off. The sign-off figures below come from ring 8's
route (commit c294c4c) and the records that they name; the changes since
(commits 274a533 to ee889f1 and later) were judged on rings 10, 12 and 14
at placement, clock tree and global route, and on ring 12's detailed route
with the project's own timing session (runs/top_routing.rst section 18).

- `hfe_bank` is routed to no router violation. Its whole `signoff` run
  misses only setup at SS, by 1.5 ps on one endpoint (`u_queue/count[3]`),
  and its own checks pass (runs/bank_closure.rst).
- `hfe_top` has the ring floorplan (specification, section 7.1) and eight
  regional register trees fed by repeater chains from the trunk
  (specification, section 7.2). Ring 8 reads in sign-off's partial run:
  setup -77.6 ps at SS, hold -23.0 ps at FF and -47.4 ps in shift, 71 slew
  misses, port skew 51.5 ps at SS, the router's 2 M7 spacing violations
  and no short; grid, LVS (traced, no short), power and IR (1.79% on VDD,
  1.64% on VSS, against 1.8%) pass (runs/top_routing.rst section 17.5);
  DRC on 222 of 1,107 windows misses one rule, M7.S.1, with 2 markers by
  a north-edge pin (section 18.4).
- Since then: the register port and the epoch shift reach the banks over
  two-cycle paths with an assertion each, the banks' BIST results and the
  statistics' events take a register stage, the clock stage balances the
  port registers, the hold stages take the shift mode's hold on the
  asynchronous inputs, and the global route keeps signals out of the M7
  strap gaps over the banks. Ring 12's detailed route ended at 0
  violations in 11 iterations (4,783 s on 12 threads); its extraction reads
  setup -104.1 ps at SS on 150 endpoints (the core reset into the east
  strip) and hold -42.6 ps at FF (section 18.4). The ring has had no whole
  `signoff` run; the last one, on the first floorplan, ended SIGNOFF FAIL
  (runs/clean_build.rst section 5).
- Open: the core reset's and the banks' merged reset copies' fan-out
  across the die, the dispatcher's tag return, hold at FF after the route,
  the AXI4-Lite inputs (setup in function against hold in shift), the M7
  pin spacing, and the whole sign-off. `signoff/pending` holds every miss
  of the last sign-off runs.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained keys per cycle, uniform workload | at least 3.5 | 3.565 (3.576 over seeds 1 to 8) | `make bench` (`signoff run --only lock,design,bench`, `test=workload`), in CI; runs/bench.rst section 7 |
| Peak keys per cycle | at least 4.0 | 4.00 | same, `test=peak` |
| Conflict-free latency | at most 20 cycles | 17 | same, `test=peak` |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `make mutants` in CI, runs/bench.rst |
| Line and branch coverage | at least 90% | 100% at both levels | `make coverage` in CI, runs/bench.rst |
| `hfe_bank` synthesized cells (logic) | about 24,000 planned, ceiling 48,000 | 39,628 (35,943) | `make bank-synth`, runs/bank_closure.rst |
| `hfe_top` own synthesized cells (logic) | 33,000 planned, size bar 1.5 times the limits' 44,000 | 34,351 (31,261), 8,869 flip-flops | `make top-synth`, runs/bench.rst section 7 (size check not run, no bank Liberty in that build) |
| `hfe_bank` placed setup WNS at SS | no worse than -45 ps | +0.9 ps | `make bank-place`, runs/bank_closure.rst |
| `hfe_bank` clock tree, global route | per the specification | 197 to 281 ps, 84 ps skew, WNS +1.4 ps at global route, no overflow | `make bank-final` stages on 6 threads, runs/bank_closure.rst |
| `hfe_bank` detailed route, extracted | no violation; setup and hold met | 0 router violations (6,939 s, 6 threads); setup -1.7 ps at SS, hold +2.8 ps at FF, no slew miss | `make bank-final` on 6 threads, runs/bank_closure.rst |
| `hfe_bank` final database after the ECO stage (set aside since), extracted | setup and hold met; 300 ps tree; 35% SLVT | setup -50.8 ps at SS, hold +6.8 ps at FF, no slew miss; tree 234 to 287 ps, 52.9 ps skew; SLVT 24.5%; core 62.4% | same, `make checks-final-bank`, runs/bank_routing.rst section 8 |
| `hfe_top` clock tree (ring) | bank pins at most 295 ps; 595 ps to a core-clock flop; 100 ps skew flat | ring 8 final database (flow's extraction, SS): core-clock sinks 416.4 to 549.8 ps, bank pins 233.0 to 276.3 ps, through the divider 547.9 ps; the project's clock-tree check passes at the top (flat skew not run) | `make check-clock-top CHECK_TOP_CLOCK_STAGE=final`, runs/top_routing.rst section 17.5 (first floorplan, clean run: bank pins 306.1 to 320.8 ps, runs/clean_build.rst section 5.3) |
| `hfe_top` placed setup WNS at SS (ring) | no worse than -45 ps | -96.3 ps, TNS -0.82 ns on 20 endpoints (ring 14, the reorder's head into the dispatcher's tag count); -15.1 ps (ring 6, an older netlist, density 0.45, 4 threads) | `make top-place`, runs/top_routing.rst sections 18.4 and 16.3 |
| `hfe_top` global route (ring) | no overflow | ring 14: 0, 15.3% of the routing resources; setup -53.0 ps at SS (TNS -4.05 ns; the reorder's head into the dispatcher's tag count), 172 slew misses. Ring 12: 0, 15.1%; setup -135.1 ps at SS (TNS -1.45 ns; a merged bank BIST-run register into `u_bank3`), 58 slew misses; hold at FF alone -38.9 ps after the hold stage (guarded AXI4-Lite inputs). Ring 8: 0; -43.0 ps (TNS -2.46 ns), 36 slew misses, hold -28.0 ps | rings 14, 12 and 8 on 6 threads, runs/top_routing.rst sections 18.4 and 17.4 (ring 6: -40.7 ps, section 16.3; first floorplan, clean run: 0 after 23 extra iterations, runs/clean_build.rst section 5.3) |
| `hfe_top` detailed route (ring 12) | no violation | 0 router violations after 11 iterations, 4,783 s on 12 threads; flow's extraction: setup -104.1 ps at SS on 150 endpoints, hold -42.6 ps at FF (project's own timing session, not sign-off) | ring 12, runs/top_routing.rst section 18.4 |
| `hfe_top` detailed route and sign-off's partial run (ring 8) | no violation; setup and hold met | 2 router violations (M7 spacing over `u_bank2`), 5,936 s on 12 threads; setup -77.6 ps at SS, hold -23.0 ps at FF (function) and -47.4 ps (shift), 71 slew misses, port skew 51.5 ps; grid, LVS, power and IR (1.79% VDD, 1.64% VSS) pass | ring 8, `signoff run --only routing,antenna,grid,slack,clocks,electrical,power,ir,lvs`, runs/top_routing.rst section 17.5 |
| `hfe_bank` whole `signoff` | SIGNOFF PASS | FAIL: setup -1.5 ps at SS on 1 endpoint, and the two slew rows of `signoff/pending` with nothing under them (removed since); no slew miss; IR, DRC, LVS, routing, gatesim pass; power 48.62 mW | `signoff run signoff/hfe_bank.toml -j 4 --record` on the final database of `make bank-final`, runs/bank_closure.rst |
| `hfe_top` global route with trunk repeaters and repair | no overflow | 0; setup -52.4 ps at SS, 76 slew misses; bank pins 279.8 to 287.2 ps at the tree stage | second chain, runs/top_routing.rst section 10.4 |
| `hfe_top` detailed route | no violation | 11,153 after two iterations (6,170 s, 14 threads); final database setup -218.1 ps at SS on the flow's extraction | `make signoff` from a clean checkout, runs/clean_build.rst section 5.3 |
| `hfe_top` whole `signoff` | SIGNOFF PASS | FAIL: setup -218.1 ps at SS, hold -128.9 ps at FF, 892 slew misses, IR VDD pass / VSS 2.15% against 1.8%, 770 LVS shorts, 15 DRC rules; power 254.5 mW | `make signoff` from a clean checkout (`signoff run signoff/hfe_top.toml --record`), runs/clean_build.rst section 5.4 |
| `hfe_top` insertion and skew (own script, final database, extracted) | 595 ps to core-clock sinks, 295 ps to bank pins, 714 ps through the divider, 100 ps skew flat | 103.6 to 600.2 ps; bank pins 297.0 to 488.8 ps (`u_bank2`'s clock routed through the channels); divider 562.8 ps; flat 103.6 to 806.3 ps, skew 702.7 ps | `make signoff` from a clean checkout (`checks-final-top`), runs/clean_build.rst section 5.6 |
| `hfe_top` flat timing (both levels' final databases) | setup and hold met, both modes, SS and FF | setup -302.8 ps (SS func), -9.6 ps (FF func); hold -103.0 ps (SS), -164.0 ps (FF) | `make signoff` from a clean checkout (`checks-final-top`), runs/clean_build.rst section 5.6 |
| `hfe_top` SLVT share, utilization | at most 35% | 6.4% of cells | `make signoff` from a clean checkout (`checks-final-top`), runs/clean_build.rst section 5.6 |
| `hfe_top` MBIST through the TAP, reset (final netlist) | pass | both pass (done read 944 cycles after the start; planted stuck bits found) | `make signoff` from a clean checkout (`checks-final-top`), runs/clean_build.rst section 5.6 |
| `hfe_top` scan shift (final netlist) | every chain flushes | PASS: 8 chains, 34,328 scan flops with the banks' segments, in Verilator (Icarus ran past its 1,800 s time-out on an earlier top) | `make signoff` from a clean checkout (`checks-final-top`), runs/clean_build.rst section 5.6; runs/top_routing.rst section 10.5 |

Figures that rest on the typical-only SRAM Liberty or on a bank abstract are
estimates. Placed timing uses ideal clocks.

## Test command

    make ci

This is what `.ci/run` calls. Two groups of steps run side by side. The first
runs, at both levels, `signoff run --only lock,design,bench` and `--only
coverage`, `signoff run --only mutants` at the top, and `make bench-preset`,
which runs `test=wrap` with the cycle counter and the bank statistics counters
loaded near their wraps by a testbench deposit. The second takes the
bank through global placement with the flow's own checks (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected supply)
and each check's planted fault, runs `signoff run --early` on the placed bank
and on the top's synthesized netlist, and runs `scripts/check_floorplan.py`,
`scripts/check_top_floorplan.py` and `scripts/vt_share.py` on their planted
bad inputs. The Murphi models
(`make model`) run outside CI.

`make signoff` takes both levels to GDS and runs their whole `signoff` and
the own checks (`mk/checks.mk`: scan shift, four-state reset, memory BIST
through the TAP, Vt share and utilization, insertion delay and skew, flat
timing, IR at 1.25 times power with the bump-to-grid report) on the final
databases. The bank is built first; its sign-off and checks then run beside
the top's build and sign-off. Once the top's final database is built,
`make handoff` (`mk/handoff.mk`) writes each level's hand-off views to
`build/handoff`: GDS, netlist, netlist with physical cells, abstract,
Liberty and SPEF at SS, TT and FF, and the modes' SDC, each listed with its
stage and sha256 in `build/handoff/MANIFEST.txt`. It reads the final
databases as they stand and never runs place and route. Thread counts are make variables (`BANK_THREADS`,
`TOP_ROUTE_THREADS`, `TOP_DETAIL_ROUTE_THREADS`, `SIGNOFF_CORES`), and a
run repeats exactly only at the same counts.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts, OpenROAD, Yosys with read_slang, Verilator and Python 3.
The Murphi models need the Debian package `rumur`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the macro simulation model |
| `model/` | reference model, queueing model, Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/`, `mk/` | synthesis settings, the own OpenROAD stages and the hand-off views |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `scripts/` | own checks (scan shift, four-state reset, memory BIST through the TAP, Vt share, clock tree, IR at 1.25 times with the bump report), netlist, fan-out cone and congestion report tools, hand-off manifest |
| `runs/` | run table and records |

## Open items

The open items are the rows of `signoff/pending`, the next steps at the end
of runs/top_routing.rst section 18, and the survivors of runs/bench.rst
section 8. Earlier status and open items are in runs/history.rst.
