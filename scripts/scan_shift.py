#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain trace and shift simulation
# ============================================================================
"""Traces every scan chain of a netlist and shifts a pattern through it in Icarus."""

import argparse
import os
import random
import re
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
# Pattern bits compared after the longest chain has filled
MARGIN = 128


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
    """Length and inversion of each chain, or None where it breaks."""
    traced = {}
    on_chain = {}
    for chain in range(chains):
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
    return traced, len(scan_flops)


# ============================================================================
# Simulation
# ============================================================================
def testbench(top, ports, chains, cycles, pattern_file, holds):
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
        "      scan_in = pattern[cycle];",
        "      #1;",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def simulate(options, flat, cycles, report):
    os.makedirs(options.work, exist_ok=True)
    generator = random.Random(options.seed)
    patterns = [[generator.randint(0, 1) for _ in range(cycles + 1)] for _ in range(options.chains)]
    pattern_file = os.path.join(options.work, "pattern.mem")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles + 1):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(options.chains))) + "\n")

    holds = {"scan_en": 1, "test_mode": 1}
    bench = os.path.join(options.work, "scan_shift_tb.v")
    with open(bench, "w") as handle:
        handle.write(testbench(options.top, flat.top.port_bits(), options.chains, cycles,
                               os.path.abspath(pattern_file), holds))

    binary = os.path.join(options.work, "scan_shift.vvp")
    started = time.time()
    result = subprocess.run([options.iverilog, "-g2012", "-o", binary, "-s", "scan_shift_tb", bench]
                            + options.models + options.netlist, capture_output=True, text=True)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-3000:])
        report.fail("iverilog could not build the shift simulation")
        return None, patterns
    try:
        result = subprocess.run([options.vvp, "-n", binary], capture_output=True, text=True, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        report.fail(f"the shift simulation ran past {options.timeout} s")
        return None, patterns
    with open(os.path.join(options.work, "scan_shift.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    samples = {}
    for line in result.stdout.splitlines():
        found = re.match(r"^SHIFT (\d+) ([01xzXZ]+)$", line)
        if found:
            samples[int(found.group(1))] = found.group(2).lower()
    if len(samples) != cycles + 1:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        report.fail(f"the shift simulation printed {len(samples)} of {cycles + 1} samples")
        return None, patterns
    print(f"scan_shift: {cycles} shift cycles simulated in {time.time() - started:.0f} s")
    return samples, patterns


def compare(samples, patterns, traced, chains, report):
    cycles = max(samples)
    for chain in range(chains):
        stream = [samples[cycle][-1 - chain] for cycle in range(cycles + 1)]
        pattern = patterns[chain]
        emerges = None
        for offset in range(cycles - MARGIN + 1):
            for inverted in (0, 1):
                if all(stream[cycle] == str(pattern[cycle - offset] ^ inverted) for cycle in range(offset, cycles + 1)):
                    emerges = (offset, inverted)
                    break
            if emerges:
                break
        if traced[chain] is None:
            seen = f"pattern emerges after {emerges[0]} cycles" if emerges else "pattern never emerges"
            report.fail(f"chain {chain}: broken in the trace, {seen} at scan_out[{chain}]")
            continue
        length, inverted = traced[chain]
        polarity = "inverted" if inverted else "true"
        if emerges is None:
            unknown = sum(1 for value in stream[length:] if value not in "01")
            report.fail(f"chain {chain}: traced {length} flops ({polarity}), but scan_out[{chain}] never carries "
                        f"the pattern ({unknown} unknown samples after cycle {length})")
        elif emerges != (length, inverted):
            report.fail(f"chain {chain}: traced {length} flops ({polarity}), simulated {emerges[0]} "
                        f"({'inverted' if emerges[1] else 'true'})")
        else:
            report.ok(f"chain {chain}: {length} flops, {polarity}, {cycles - length + 1} bits out as shifted in")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then any netlists it instantiates")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--work", required=True, help="folder for the testbench and logs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--iverilog", default="iverilog")
    parser.add_argument("--vvp", default="vvp")
    options = parser.parse_args()

    report = Report()
    modules = netlist.read_modules(options.netlist)
    flat = netlist.Flat(modules, options.top)
    outputs = netlist.pin_directions(options.models)
    traced, flop_count = trace(flat, outputs, options.chains, report)
    lengths = [item[0] for item in traced.values() if item]
    print(f"scan_shift: {options.top}, {len(flat.cells)} cells, {flop_count} scan flops, "
          f"traced lengths {[item[0] if item else None for item in traced.values()]}")

    cycles = (max(lengths) if lengths else flop_count) + MARGIN
    samples, patterns = simulate(options, flat, cycles, report)
    if samples is not None:
        compare(samples, patterns, traced, options.chains, report)

    if report.failures:
        print(f"scan_shift: FAIL, {report.failures} failures")
        return 1
    print(f"scan_shift: PASS, {options.chains} chains hold all {flop_count} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
