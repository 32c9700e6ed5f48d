#!/usr/bin/env python3
# ============================================================================
# fanout_cone.py : registers reached combinationally from named netlist nets
# ============================================================================
"""Lists the flip-flop and clock-gate pins that nets matching a pattern reach
through logic alone, in a flat synthesized netlist, grouped by instance name.

    fanout_cone.py NETLIST PATTERN --liberty 'LIB_GLOB' [--liberty ...]

Pin directions come from the Liberty files. A cell missing from them (a
macro or a hardened block) ends the trace at every pin that a traced net
reaches, other than the start nets. A pattern that matches no net fails.
"""
import argparse
import collections
import glob
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(r"assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;")
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL")


def read_outputs(patterns):
    outputs = collections.defaultdict(set)
    for pattern in patterns:
        for path in glob.glob(pattern):
            opener = gzip.open if path.endswith(".gz") else open
            cell = pin = None
            with opener(path, "rt") as handle:
                for line in handle:
                    found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                    if found:
                        cell = found.group(1)
                        continue
                    found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                    if found:
                        pin = found.group(1)
                        continue
                    found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                    if found and cell and pin and found.group(1) == "output":
                        outputs[cell].add(pin)
    return outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("pattern")
    parser.add_argument("--liberty", action="append", required=True)
    arguments = parser.parse_args()

    outputs = read_outputs(arguments.liberty)
    text = open(arguments.netlist).read()

    # cells and the nets that they read
    cells = {}
    sinks = collections.defaultdict(list)
    for found in INSTANCE.finditer(text):
        kind, name, body = found.groups()
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (kind, pins)
        for pin, net in pins.items():
            if pin not in outputs.get(kind, ()):
                sinks[net].append((name, pin))

    aliases = collections.defaultdict(list)
    for target, source in ASSIGN.findall(text):
        aliases[source.replace(" ", "")].append(target.replace(" ", ""))

    # trace through logic, stop at registers and clock gates
    start = [net for net in set(sinks) | set(aliases) if re.search(arguments.pattern, net)]
    if not start:
        print(f"no net matches {arguments.pattern}")
        return 1
    seen = set(start)
    work = list(start)
    ends = collections.Counter()
    while work:
        net = work.pop()
        for alias in aliases.get(net.replace(" ", ""), []):
            if alias not in seen:
                seen.add(alias)
                work.append(alias)
        for name, pin in sinks.get(net, []):
            kind, pins = cells[name]
            if kind not in outputs:
                if net not in start:
                    ends[("box", pin, f"{name.lstrip(chr(92))} ({kind})")] += 1
                continue
            if kind.startswith(SEQUENTIAL):
                group = re.sub(r"\$_\w+$", "", name.lstrip("\\"))
                group = re.sub(r"\[\d+\]|_\d+_", "*", group)
                ends[(kind[:3], pin, group)] += 1
                continue
            for output in outputs[kind]:
                driven = pins.get(output)
                if driven and driven not in seen:
                    seen.add(driven)
                    work.append(driven)

    for (kind, pin, group), count in sorted(ends.items(), key=lambda item: (-item[1], item[0])):
        print(f"{count:6d}  {kind}  {pin:4s}  {group}")
    print(f"{sum(ends.values()):6d}  endpoints from {len(start)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
