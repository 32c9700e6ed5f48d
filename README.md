# Harlanbrook-HFE

Harlanbrook-HFE is the sparse-feature hashing and admission front end of a
recommendation training accelerator, in ASAP7 at 1.125 GHz. Each core cycle it
takes one 256-bit AXI4-Stream beat of four 64-bit field IDs, forms four keys,
counts them in four hardened count-min sketch banks (`hfe_bank`, instances
`u_bank0` to `u_bank3`) with sliding-window decay, and returns a row index,
count and age per key in beat order. Configuration uses AXI4-Lite on a divided
clock, and all 24 SRAM macros have memory BIST behind a TAP.

![hfe_top placed](runs/hfe_top_placed.png)

The placed top level (run 5 of `make top-place`, banks from the bank's placed
abstract): four banks in a 2 x 2 array with 12 um channels, the north band and
the east strip with the four reorder macros.

## Status

The design is at the trial-netlist stage: full RTL, testbench, models,
constraints, synthesis and placement at both levels. It is not signed off.
Clock trees, routing, GDS and the whole `signoff` run are the next stage.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained keys per cycle, uniform workload | at least 3.5 | 3.586 | `make bench` (`signoff run --only lock,design,bench`, `test=workload`) |
| Peak keys per cycle | at least 4.0 | 4.00 | same, `test=peak` |
| Conflict-free latency | at most 20 cycles | 17 | same, `test=peak` |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | `make mutants` in CI, runs/bench.rst |
| `hfe_bank` synthesized cells (logic) | about 24,000 planned, ceiling 48,000 | 39,577 (35,681) at depth 11 | `make bank-synth` in CI, runs/bank_synthesis.rst |
| `hfe_top` own synthesized cells (logic) | about 15,000 planned, ceiling 30,000 | 30,369 (27,430) | `make top-synth`, runs/top_placement.rst |
| `hfe_bank` placed setup WNS at SS | no worse than -45 ps | -7.0 ps | `make bank-place` on CI's clean clone, runs/bank_placement.rst |
| `hfe_top` placed setup WNS at SS | no worse than -45 ps | -166.1 ps, missed | `make top-place`, runs/top_placement.rst |
| Clock insertion, skew, IR drop, DRC, LVS | per the specification | not run yet | |

Figures that rest on the typical-only SRAM Liberty or on a bank abstract are
estimates. Placed timing uses ideal clocks.

## Test command

    make ci

This is what `.ci/run` calls. It runs, at both levels, `signoff run --only
lock,design,bench`; `signoff run --only mutants` at the top; the bank through global placement with the flow's own
checks (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supply) and each check's planted fault; `signoff run
--early` on the placed bank and on the top's synthesized netlist; and
`scripts/check_floorplan.py` on the placed bank and on its planted bad input.
The Murphi models (`make model`) run outside CI.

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
| `flow/`, `mk/` | synthesis settings and the own OpenROAD stages |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |

## Open items

- The bank is 39,767 cells after synthesis against a planned 24,000. The
  expiry flags (2,048 flip-flops, about 9,000 cells) and the 16-entry feature
  table account for most of the difference. Nothing was padded or cut.
- The top misses placed timing by 166 ps on the placed bank's views. One
  dispatcher flip-flop per bit drives all four slots' time and tag pins of a
  lower bank across the upper bank, where no repeater can stand
  (runs/top_placement.rst). The fix is open: one time and tag per request at
  the bank's ports, or request registers kept apart per lower bank.
- The top's `res_ready` is decided in the cycle in which the banks' results
  arrive, across the die from the south-west bank, and is the next path to
  watch.
- Seven mutants survive (runs/bench.rst). Three are believed unobservable at
  the ports; four need better tests (the top address decode boundary, bit 30
  of `ADMITTED`, a tick at hash stage 1 during a dispatch stall, the divider
  hold while only the core reset is asserted).
- The 24-bit wrap of the cycle counter is not simulated (16.7 M cycles).
- Clock trees, routing, GDS, the whole `signoff` run in both modes, scan shift
  simulation, four-state reset simulation on the final netlist, flat timing,
  insertion delay and skew, and the IR report are not run yet.
