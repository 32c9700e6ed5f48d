#!/usr/bin/env python3
# ============================================================================
# synth_cells.py : cell counts of synthesized netlists by module
# ============================================================================
"""Counts the cells of one or more Yosys netlists, with the hierarchy below a top."""

import argparse
import collections
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[\w$]+)")


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            found = MODULE.match(line)
            if found:
                current = modules.setdefault(found.group(1), collections.Counter())
                continue
            if current is None or line.lstrip().startswith("endmodule"):
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                current[found.group(1)] += 1
    return modules


def kind(cell):
    if cell.startswith(("BUFx", "HB")):
        return "buffer"
    if cell.startswith("TIE"):
        return "tie"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flop"
    if cell.startswith("ICG"):
        return "clock_gate"
    if "_ASAP7_" not in cell:
        return "macro"
    return "logic"


def flavour(cell):
    found = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return {"L": "LVT", "R": "RVT", "SL": "SLVT"}.get(found.group(1)) if found else None


def flatten(modules, name, memo):
    """Leaf cells of one copy of a module, its submodules included."""
    if name in memo:
        return memo[name]
    total = collections.Counter()
    for child, count in modules[name].items():
        if child in modules:
            for cell, inner in flatten(modules, child, memo).items():
                total[cell] += inner * count
        else:
            total[cell_name(child)] += count
    memo[name] = total
    return total


def cell_name(name):
    return name[1:] if name.startswith("\\") else name


def copies(modules, top):
    found = collections.Counter({top: 1})
    order = [top]
    index = 0
    while index < len(order):
        parent = order[index]
        index += 1
        for child, count in modules[parent].items():
            if child in modules:
                if child not in found:
                    order.append(child)
                found[child] += found[parent] * count
    return found, order


def summary(cells):
    by_kind = collections.Counter()
    by_flavour = collections.Counter()
    for cell, count in cells.items():
        by_kind[kind(cell)] += count
        if flavour(cell):
            by_flavour[flavour(cell)] += count
    total = sum(cells.values())
    logic = total - by_kind["buffer"] - by_kind["tie"] - by_kind["macro"]
    return total, logic, by_kind, by_flavour


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="LABEL=PATH")
    parser.add_argument("--output")
    options = parser.parse_args()

    lines = [f"{options.top}: synthesized cells (logic excludes buffers, ties and macros)", ""]
    lines.append(f"{'Netlist':<10} {'Cells':>7} {'Logic':>7} {'Flops':>6} {'Gates':>6} "
                 f"{'Buffers':>8} {'LVT %':>6} {'RVT %':>6} {'SLVT %':>7}")
    details = []
    for entry in options.netlist:
        label, _, path = entry.partition("=")
        modules = read_netlist(path)
        if options.top not in modules:
            sys.exit(f"synth_cells: {options.top} is not in {path}")
        memo = {}
        total, logic, by_kind, by_flavour = summary(flatten(modules, options.top, memo))
        share = {name: 100.0 * by_flavour[name] / max(1, sum(by_flavour.values())) for name in ("LVT", "RVT", "SLVT")}
        lines.append(f"{label:<10} {total:>7} {logic:>7} {by_kind['flop']:>6} {by_kind['clock_gate']:>6} "
                     f"{by_kind['buffer']:>8} {share['LVT']:>6.1f} {share['RVT']:>6.1f} {share['SLVT']:>7.1f}")
        if not details:
            details.append("")
            details.append(f"Modules of {label} ({path}), with their submodules")
            details.append("")
            details.append(f"{'Module':<28} {'Copies':>6} {'Cells':>7} {'Logic':>7} {'Flops':>6}")
            found, order = copies(modules, options.top)
            grouped = {}
            for name in order:
                base = cell_name(name).split("$")[0]
                total, logic, by_kind, _ = summary(flatten(modules, name, memo))
                entry = grouped.setdefault(base, [0, 0, 0, 0])
                for index, value in enumerate((found[name], total * found[name], logic * found[name], by_kind["flop"] * found[name])):
                    entry[index] += value
            for base, (count, total, logic, flops) in grouped.items():
                details.append(f"{base:<28} {count:>6} {total:>7} {logic:>7} {flops:>6}")

    text = "\n".join(lines + details) + "\n"
    if options.output:
        with open(options.output, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
