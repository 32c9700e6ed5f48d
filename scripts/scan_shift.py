#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain trace and shift simulation
# ============================================================================
"""Traces every scan chain of a netlist and shifts two loads through all chains at once."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")

# Shift clock of 200 MHz, in ns
HALF_PERIOD = 2.5

# Gate netlists warn on every unused pin, on the clock gates' latches and on
# feedback through cells, none of which matters to a shift.
VERILATOR_WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-MULTIDRIVEN"]

# On the routed top, Verilator's DFG passes took 8 of the 17 minutes of the
# build and gcc at -Os another 4, while the shift itself ran in seconds, so
# both are turned off.
VERILATOR_SPEED = ["-fno-dfg", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]


class Report:
    def __init__(self):
        self.failures = 0

    def fail(self, message):
        self.failures += 1
        print(f"FAIL  {message}")

    def ok(self, message):
        print(f"ok    {message}")


# ============================================================================
# Trace
# ============================================================================
def reach(flat, outputs, net):
    """Scan inputs and ports behind a net, through buffers and inverters, with their inversion."""
    found, seen, queue = [], {net}, [(net, 0)]
    while queue:
        current, inverted = queue.pop()
        drivers = [owner for owner, pin in flat.loads[current]
                   if owner != "PORT" and pin in outputs.get(flat.cells[owner][0], ())]
        if len(drivers) > 1:
            found.append(("DRIVERS", current, drivers))
        for owner, pin in flat.loads[current]:
            if owner == "PORT":
                found.append(("PORT", pin, inverted))
                continue
            master = flat.cells[owner][0]
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append((owner, pin, inverted))
            elif PASS_THROUGH.match(master) and pin not in outputs.get(master, ()):
                following = flat.pins.get((owner, "Y"))
                if following and following not in seen:
                    seen.add(following)
                    queue.append((following, inverted ^ bool(INVERTING.match(master))))
    return found


def trace(flat, outputs, chains, report):
    """Length and inversion of each chain, or None where it breaks, and its flops in order."""
    traced = {}
    members = {}
    on_chain = {}
    for chain in range(chains):
        members[chain] = []
        port = f"scan_in[{chain}]"
        net = flat.port_nets.get(port)
        if net is None:
            report.fail(f"chain {chain}: no port {port}")
            traced[chain] = None
            continue
        length, inverted, result, last = 0, 0, None, port
        while True:
            found = [item for item in reach(flat, outputs, net) if item[:2] != ("PORT", port)]
            for _, shorted, drivers in [item for item in found if item[0] == "DRIVERS"]:
                report.fail(f"chain {chain}: net {shorted} has {len(drivers)} drivers ({', '.join(sorted(drivers))})")
            found = [item for item in found if item[0] != "DRIVERS"]
            flops = [item for item in found if item[0] != "PORT"]
            ends = [item for item in found if item[0] == "PORT" and item[1].startswith("scan_out")]
            if ends:
                names = [item[1] for item in ends]
                if names != [f"scan_out[{chain}]"] or flops:
                    report.fail(f"chain {chain}: reaches {names + [item[0] for item in flops]} after {length} flops")
                else:
                    result = (length, inverted ^ ends[0][2])
                break
            if len(flops) != 1:
                report.fail(f"chain {chain}: {len(flops)} scan loads after {length} flops (last {last})")
                break
            flop, _, step = flops[0]
            if flop in on_chain:
                report.fail(f"chain {chain}: {flop} is already on chain {on_chain[flop]}")
                break
            on_chain[flop] = chain
            last = flop
            length += 1
            inverted ^= step ^ 1
            members[chain].append((flop, inverted))
            net = flat.pins.get((flop, "QN"))
            if net is None:
                report.fail(f"chain {chain}: {flop} drives nothing from QN")
                break
        traced[chain] = result
    scan_flops = [name for name, (master, _) in flat.cells.items() if SCAN_FLOP.match(master)]
    missing = sorted(set(scan_flops) - set(on_chain))
    if missing:
        report.fail(f"{len(missing)} of {len(scan_flops)} scan flops on no chain, such as {missing[0]}")
    plain = sorted(name for name, (master, _) in flat.cells.items() if re.match(r"^(DFF|DHL|DLL)", master))
    if plain:
        report.fail(f"{len(plain)} flops or latches are not scan flops, such as {plain[0]}")
    return traced, members, len(scan_flops)


# ============================================================================
# Patterns
# ============================================================================
# All chains shift in parallel, three loads of the longest chain's length:
# the flush pattern 0011, a walking one, and the flush pattern again while
# the walking one is unloaded. The flush pattern takes both values and both
# transitions through every flop and link, so a stuck link or a flop that
# misses its scan input spoils it within four bits. Alone it cannot tell an
# inversion from a shift by two flops. The walking one can, since it must
# reach scan_out exactly after the traced length with the traced polarity,
# and it enters chain k in cycle k, so the chains' ones differ.
def streams(chains, longest):
    """Bits on each scan_in, one per cycle, and one spare for the last cycle."""
    flush = [(cycle >> 1) & 1 for cycle in range(longest)]
    return [flush + [int(cycle == chain) for cycle in range(longest)] + flush + [0] for chain in range(chains)]


# ============================================================================
# Simulation
# ============================================================================
def testbench(top, ports, chains, cycles, pattern_file, holds, load, snapshot):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  reg clk;", f"  reg [{chains - 1}:0] scan_in = 0;",
             f"  wire [{chains - 1}:0] scan_out;", f"  reg [{chains - 1}:0] pattern [0:{cycles}];", "  integer cycle;", ""]
    connections = []
    for port, direction, bits in ports:
        if port in ("clk", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            value = holds.get(port, 0)
            connections.append(f".{port}({len(bits)}'d{value})")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {top} dut (")
    lines.append("    " + ",\n    ".join(connections))
    lines.append("  );")

    # Each flop's QN after the first load, first flop from scan_in first
    held = []
    for chain, references in sorted(snapshot.items()):
        if references:
            held.append(f"        $display(\"LOAD {chain} %b\", {{\n          "
                        + ",\n          ".join(references) + "});")

    lines += [
        "",
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        "    scan_in = pattern[0];",
        "    #0.5 clk = 1'b0;",
        "    #0.5 $display(\"SHIFT 0 %b\", scan_out);",
        f"    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin",
        f"      #{HALF_PERIOD - 1} clk = 1'b1;",
        f"      #{HALF_PERIOD} clk = 1'b0;",
        "      $display(\"SHIFT %0d %b\", cycle, scan_out);",
        f"      if (cycle == {load}) begin",
    ] + held + [
        "      end",
        "      scan_in = pattern[cycle];",
        "      #1;",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def run_step(command, log, timeout):
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, time.time() - started
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result, time.time() - started


def simulate(options, flat, members, longest, report):
    os.makedirs(options.work, exist_ok=True)
    patterns = streams(options.chains, longest)
    cycles = 3 * longest
    pattern_file = os.path.join(options.work, "pattern.mem")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles + 1):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(options.chains))) + "\n")

    snapshot = {chain: ["dut." + "".join(f"\\{name} ." for name in flat.scopes[flop]) + "QN" for flop, _ in flops]
                for chain, flops in members.items()}
    holds = {"scan_en": 1, "test_mode": 1}
    bench = os.path.join(options.work, "scan_shift_tb.v")
    with open(bench, "w") as handle:
        handle.write(testbench(options.top, flat.top.port_bits(), options.chains, cycles,
                               os.path.abspath(pattern_file), holds, longest, snapshot))

    # The time-out covers the build and the run together.
    if options.simulator == "verilator":
        objects = os.path.join(options.work, "verilator")
        shutil.rmtree(objects, ignore_errors=True)
        build = [options.verilator, "--binary", "--timing", "-j", str(options.jobs), *VERILATOR_WARNINGS, *VERILATOR_SPEED,
                 "--top-module", "scan_shift_tb", "--Mdir", objects, "-o", "scan_shift", bench,
                 *options.models, *options.netlist]
        command = [os.path.join(objects, "scan_shift")]
    else:
        binary = os.path.join(options.work, "scan_shift.vvp")
        build = [options.iverilog, "-g2012", "-o", binary, "-s", "scan_shift_tb", bench,
                 *options.models, *options.netlist]
        command = [options.vvp, "-n", binary]

    result, built = run_step(build, os.path.join(options.work, "build.log"), options.timeout)
    if result is None:
        report.fail(f"the {options.simulator} build ran past the {options.timeout} s time-out")
        return None, None, patterns
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-3000:])
        report.fail(f"{options.simulator} could not build the shift simulation")
        return None, None, patterns

    result, simulated = run_step(command, os.path.join(options.work, "scan_shift.log"), options.timeout - built)
    if result is None:
        report.fail(f"the shift simulation ran past the {options.timeout} s time-out ({built:.0f} s to build)")
        return None, None, patterns
    samples, loads = {}, {}
    for line in result.stdout.splitlines():
        found = re.match(r"^(SHIFT|LOAD) (\d+) ([01xzXZ]+)$", line)
        if found and found.group(1) == "SHIFT":
            samples[int(found.group(2))] = found.group(3).lower()
        elif found:
            loads[int(found.group(2))] = found.group(3).lower()
    if result.returncode != 0 or len(samples) != cycles + 1:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        report.fail(f"the shift simulation printed {len(samples)} of {cycles + 1} samples")
        return None, None, patterns
    print(f"scan_shift: {options.simulator} build {built:.0f} s, {cycles} shift cycles simulated in {simulated:.0f} s")
    return samples, loads, patterns


# ============================================================================
# Comparison
# ============================================================================
def emergence(stream, pattern):
    """Delay and polarity after which the whole pattern comes out of scan_out, if any."""
    cycles = len(stream) - 1
    for offset in range(1, cycles - len(pattern) // 3 + 1):
        for inverted in (0, 1):
            if all(stream[cycle] == str(pattern[cycle - offset] ^ inverted) for cycle in range(offset, cycles + 1)):
                return f"simulated loads emerge after {offset} cycles ({'inverted' if inverted else 'true'})"
    return "simulated loads never emerge"


def compare(samples, loads, patterns, traced, members, longest, report):
    cycles = max(samples)
    for chain, pattern in enumerate(patterns):
        stream = [samples[cycle][-1 - chain] for cycle in range(cycles + 1)]
        if traced[chain] is None:
            report.fail(f"chain {chain}: broken in the trace, {emergence(stream, pattern)} at scan_out[{chain}]")
            continue
        length, inverted = traced[chain]
        polarity = "inverted" if inverted else "true"
        wrong = [cycle for cycle in range(length, cycles + 1) if stream[cycle] != str(pattern[cycle - length] ^ inverted)]
        held = loads.get(chain, "")
        misloaded = [position for position, (_, parity) in enumerate(members[chain], 1)
                     if held[position - 1:position] != str(pattern[longest - position] ^ parity)]
        if not wrong and not misloaded:
            report.ok(f"chain {chain}: {length} flops, {polarity}, {cycles - length + 1} bits out as shifted in, "
                      f"every flop loaded")
            continue
        if wrong:
            load = ("flush", "walking one", "second flush")[min((wrong[0] - length) // longest, 2)]
            unknown = sum(1 for cycle in wrong if stream[cycle] not in "01")
            report.fail(f"chain {chain}: traced {length} flops ({polarity}), {len(wrong)} of {cycles - length + 1} "
                        f"bits at scan_out[{chain}] wrong ({unknown} unknown), the first in cycle {wrong[0]} "
                        f"({load} load); {emergence(stream, pattern)}")
        if misloaded:
            position = misloaded[0]
            report.fail(f"chain {chain}: {len(misloaded)} of {length} flops hold the wrong bit after the flush load, "
                        f"the first at position {position} from scan_in ({members[chain][position - 1][0]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then any netlists it instantiates")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--work", required=True, help="folder for the testbench and logs")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator",
                        help="Verilator wants two-state models, Icarus the four-state ones")
    parser.add_argument("--jobs", type=int, default=3, help="Verilator build jobs")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--iverilog", default="iverilog")
    parser.add_argument("--vvp", default="vvp")
    options = parser.parse_args()

    report = Report()
    modules = netlist.read_modules(options.netlist)
    flat = netlist.Flat(modules, options.top)
    outputs = netlist.pin_directions(options.models)
    traced, members, flop_count = trace(flat, outputs, options.chains, report)
    lengths = [item[0] for item in traced.values() if item]
    print(f"scan_shift: {options.top}, {len(flat.cells)} cells, {flop_count} scan flops, "
          f"traced lengths {[item[0] if item else None for item in traced.values()]}")

    longest = max(lengths) if lengths else flop_count
    samples, loads, patterns = simulate(options, flat, members, longest, report)
    if samples is not None:
        compare(samples, loads, patterns, traced, members, longest, report)

    if report.failures:
        print(f"scan_shift: FAIL, {report.failures} failures")
        return 1
    print(f"scan_shift: PASS, {options.chains} chains hold all {flop_count} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
