# Harlanbrook-HFE

Harlanbrook-HFE is the sparse-feature hashing and admission front end of a
recommendation training accelerator, in ASAP7 at 1.125 GHz. Each core cycle it
takes one 256-bit AXI4-Stream beat of four 64-bit field IDs, forms four keys,
counts them in four hardened count-min sketch banks (`hfe_bank`, instances
`u_bank0` to `u_bank3`) with sliding-window decay, and returns a row index,
count and age per key in beat order. Configuration uses AXI4-Lite on a divided
clock, and all 24 SRAM macros have memory BIST behind a TAP.

![hfe_top routed](runs/hfe_top_ring15_routed.png)

The routed top of the ring floorplan (ring 15, runs/top_routing.rst section
19): the bank array with its channels and the two trunk islands, the west
strip with the front end and the dispatcher, the north and south bands with
each bank's request copies and captures beside its pins, and the east strip
with the lane merge and the four reorder macros. The placed top is
runs/hfe_top_placed.png.

## Status

The design is not signed off. The figures below come from ring 15, the
first layout of commit a510221, built from synthesis at both levels
(runs/top_routing.rst section 19), and from the whole `signoff` run of each
level on it.

- `hfe_bank` is routed to no router violation. Its whole `signoff` run
  ends SIGNOFF OPEN, missing only setup at SS by 1.5 ps on one endpoint
  (`u_queue/count[3]`), and its own checks pass.
- `hfe_top` ends SIGNOFF FAIL with 23 checks passing, and `routing`, `drc`
  and `clocks` failed only on pending rows with nothing under them, which
  are removed. Routing, DRC (222 of
  1,107 windows), LVS (traced), grid, power (251.81 mW with each bank at its
  own run's 48.59 mW) and IR (1.663% on VDD and 1.603% on VSS, against
  1.8%) pass, and so does port skew. Timing misses setup by 82.5 ps at SS
  and hold by 58.1 ps at SS, almost all on the AXI4-Lite inputs, which are
  registered one core cycle after the master's edge and have too narrow a
  window for both checks; the other misses are within 34 ps. 89 pins miss
  the slew limit at SS, and `levels` stays OPEN on the bank's run.
- The project's own checks pass at the top (scan, reset, MBIST, SLVT, the
  top's clock tree with 91.4 ps of skew, IR at 1.25 times power at 1.911%
  and 1.935%), except flat clock skew (116.9 ps) and flat timing.
- `signoff/pending` holds every miss of these runs.

## Targets and measured results

The table below gives ring 15's figures unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained keys per cycle, uniform workload | at least 3.5 | 3.565 (3.576 over seeds 1 to 8) | `make bench` (`signoff run --only lock,design,bench`, `test=workload`), in CI; runs/bench.rst section 7 |
| Peak keys per cycle | at least 4.0 | 4.00 | same, `test=peak` |
| Conflict-free latency | at most 20 cycles | 17 | same, `test=peak` |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `make mutants` in CI, runs/bench.rst |
| Line and branch coverage | at least 90% | 100% at both levels | `make coverage` in CI, runs/bench.rst |
| `hfe_bank` synthesized cells (logic) | about 24,000 planned, ceiling 48,000 | 39,623 (35,943) | whole `signoff` run of the bank, runs/top_routing.rst section 19.3 |
| `hfe_top` own synthesized cells (logic) | 33,000 planned, size bar 1.5 times the limits' 44,000 | 34,709 (31,564), 8,895 flip-flops | whole `signoff` run of the top (size passes) |
| `hfe_bank` detailed route | no violation | 0 after 8 iterations, 3,136 s on 8 threads | `make bank-final`, runs/top_routing.rst section 19.2 |
| `hfe_top` placed setup WNS at SS | no worse than -45 ps | +0.4 ps, TNS 0 | `make top-place`, runs/top_routing.rst section 19.2 |
| `hfe_top` global route | no overflow | 0 (15.29% of the resources); setup -54.9 ps at SS | `make top-final`, runs/top_routing.rst section 19.2 |
| `hfe_top` detailed route | no violation | 0 after 8 iterations, 2,410 s on 12 threads | `make top-final TOP_DETAIL_ROUTE_THREADS=12`, runs/top_routing.rst section 19.2 |
| `hfe_bank` whole `signoff` | SIGNOFF PASS | OPEN: setup -1.5 ps at SS on 1 endpoint; 27 checks pass; power 48.59 mW, IR 0.49% | `signoff run signoff/hfe_bank.toml --record`, runs/hfe_bank_signoff.txt |
| `hfe_top` whole `signoff` | SIGNOFF PASS | FAIL: setup -82.5 ps at SS (72 endpoints), -4.5 ps at TT; hold -58.1 ps at SS, -44.9 ps at FF, -56.8 ps in shift; 89 slew misses at SS; 23 checks pass | `signoff run signoff/hfe_top.toml --record`, runs/hfe_top_signoff.txt |
| IR drop at the workload's power, with the banks | 1.8% at the top | 1.663% VDD, 1.603% VSS at 251.81 mW | sign-off's `ir` and `power` in the whole run |
| IR drop at 1.25 times power | 3% per rail, 2.25% at the top, 0.75% in a bank | top 1.911% VDD, 1.935% VSS; worst bank with its own drop 1.563%; bank alone 0.580% and 0.612% | `make bump-report` on sign-off's outputs, runs/ring15_checks.txt |
| `hfe_top` clock tree, mode `top` | 595 ps to the top's core-clock sinks with 100 ps skew, 295 ps to bank pins, 714 ps through the divider | 437.2 to 528.6 ps (skew 91.4 ps), bank pins 222.7 to 271.8 ps, divider 515.0 ps | `make check-clock-top CHECK_TOP_CLOCK_STAGE=final` (flow's extraction) |
| Clock tree, flat | 595 ps, 100 ps skew over all core-clock sinks | 411.7 to 528.6 ps, skew 116.9 ps | `make check-clock-flat` (sign-off's extraction of both levels) |
| `hfe_bank` clock tree | 300 ps from the bank's pin | 210.8 to 260.2 ps | `make checks-final-bank` |
| Flat timing (both levels) | setup and hold met, both modes, SS and FF | setup -67.6 ps (SS func); hold -71.6 ps (SS func), -80.3 ps (SS shift), -56.2 ps (FF func), -61.4 ps (FF shift) | `make check-flat-timing` |
| SLVT share | at most 35% | bank 20.8%, top 7.5% of cells | `make checks-final-bank`, `make check-vt-top` |
| MBIST, reset, scan shift (final netlists) | pass | pass at both levels (top: 8 chains of 35,755 flops; MBIST done 944 cycles after the start) | `make checks-final-bank`, `make check-scan-top check-reset-top check-mbist-top` |

Figures that rest on the typical-only SRAM Liberty or on a bank abstract are
estimates. Placed timing uses ideal clocks. Earlier rings and the first
floorplan are recorded in runs/top_routing.rst, runs/clean_build.rst and
runs/history.rst.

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

The ECO stages stay in the Makefile outside the final database's path and
outside CI. The top's (`flow/top/eco_repair.tcl` with `flow/common/eco.tcl`,
targets `eco_setup_changes.txt` to `eco.odb`) last ran on ring 8's route at
commit 4ea9afa. The bank's (`flow/common/eco_repair.tcl`, `eco.tcl` and
`eco_round.tcl`, with `BANK_FINAL_FROM = eco`) last ran for runs/bank_eco2.rst,
before commit 108c946 took them out of the final database's path.

## Open items

The open items are the rows of `signoff/pending`, the list at the end of
runs/top_routing.rst section 19, and the survivors of runs/bench.rst
section 8. Earlier status and open items are in runs/history.rst.
