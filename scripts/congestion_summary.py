#!/usr/bin/env python3
"""congestion_summary.py : global-route congestion report by floorplan region

Reads the report that `global_route -congestion_report_file` writes (one
entry per overflowing gcell and direction: capacity, usage, overflow, box)
and the level's floorplan.txt (region boxes as the floorplan stage writes
them), and prints for each region and direction the overflowing gcells and
their overflow, then the horizontal usage over capacity of the overflowing
gcells of the named region in 12 um columns.

    congestion_summary.py REPORT FLOORPLAN_TXT [--columns REGION]

A report without a single parsed entry fails, as does a line of the form
'violation type' that the pattern does not match.
"""
import argparse
import re
import sys
from collections import defaultdict

ENTRY = re.compile(
    r"violation type: (\w+) congestion\n"
    r"\s*srcs:[^\n]*\n"
    r"\s*comment: capacity:(\d+) usage:(\d+) overflow:(\d+)\s*\n"
    r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
BOX = re.compile(r"^(.*?)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$")


def read_regions(path):
    """Region boxes from floorplan.txt; the last matching box wins, so the
    list is ordered from the outline to the most specific region."""
    regions = []
    for line in open(path):
        match = BOX.match(line.rstrip())
        if not match or line.startswith("die"):
            continue
        name = match.group(1).strip()
        box = tuple(float(v) for v in match.groups()[1:])
        regions.append((name, box))
    if not regions:
        sys.exit(f"congestion_summary: no region boxes in {path}")
    return regions


def region_of(regions, x, y):
    found = "outside every region"
    for name, (x0, y0, x1, y1) in regions:
        if x0 <= x < x1 and y0 <= y < y1:
            found = name
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("floorplan")
    parser.add_argument("--columns", default="north band")
    args = parser.parse_args()

    text = open(args.report).read()
    entries = ENTRY.findall(text)
    headers = text.count("violation type:")
    if headers == 0 or len(entries) != headers:
        sys.exit(f"congestion_summary: parsed {len(entries)} of {headers} entries in {args.report}")
    regions = read_regions(args.floorplan)

    totals = defaultdict(lambda: [0, 0])
    columns = defaultdict(lambda: [0, 0, 0])
    for direction, capacity, usage, overflow, x0, y0, _x1, _y1 in entries:
        x, y = float(x0), float(y0)
        region = region_of(regions, x, y)
        totals[(region, direction)][0] += 1
        totals[(region, direction)][1] += int(overflow)
        if region == args.columns and direction == "Horizontal":
            column = columns[int(x // 12)]
            column[0] += int(capacity)
            column[1] += int(usage)
            column[2] += 1

    print(f"{len(entries)} overflowing gcell entries in {args.report}")
    print(f"{'region':28s} {'direction':11s} {'gcells':>7s} {'overflow':>9s}")
    for (region, direction), (count, overflow) in sorted(totals.items()):
        print(f"{region:28s} {direction:11s} {count:7d} {overflow:9d}")
    if columns:
        print(f"\nhorizontal usage over capacity in the {args.columns}, overflowing gcells, 12 um columns")
        for column in sorted(columns):
            capacity, usage, count = columns[column]
            print(f"x {column * 12:4d} um  gcells {count:4d}  usage/capacity {usage / capacity:5.2f}")


if __name__ == "__main__":
    main()
