#!/usr/bin/env python3
# ============================================================================
# vt_share.py : threshold flavour shares and utilization from DEF
# ============================================================================
"""Reports the share of each threshold flavour and the utilization of a placed DEF."""

import argparse
import collections
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lefs  # noqa: E402

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
# Taps, fillers and decaps carry no logic and take no part in the shares.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILLER = re.compile(r"^FILLER")

# The specification's SLVT limit, in percent of the cells
SLVT_LIMIT = 35.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    # extend: a second --lef adds to the first list instead of replacing it
    parser.add_argument("--lef", nargs="+", action="extend", required=True,
                        help="technology, cell and macro LEFs; may be given more than once")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT, help="percent of the cells")
    options = parser.parse_args()

    masters, _ = read_lefs(options.lef)
    design = read_def(options.def_file, masters)
    units = design["units"]

    counts = collections.Counter()
    areas = collections.Counter()
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    for component in design["components"].values():
        master = component["master"]
        if master not in masters:
            unknown.add(master)
            continue
        width, height = masters[master]["size"]
        if masters[master]["class"].startswith("BLOCK"):
            macro_area += width * height
            continue
        if not FILLER.match(master):
            cell_area += width * height
        if PHYSICAL.match(master):
            continue
        found = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        flavour = FLAVOURS.get(found.group(1), found.group(1)) if found else "other"
        counts[flavour] += 1
        areas[flavour] += width * height

    failures = []
    if unknown:
        failures.append(f"{len(unknown)} masters missing from the LEFs, such as {sorted(unknown)[0]}")
    total_count = sum(counts.values())
    total_area = sum(areas.values())
    if total_count == 0:
        failures.append("the DEF holds no standard cells")
    else:
        print(f"{'Flavour':<8} {'Cells':>8} {'Share':>7} {'Area um2':>11} {'Share':>7}")
        for flavour in sorted(counts, key=lambda name: -counts[name]):
            print(f"{flavour:<8} {counts[flavour]:>8} {100 * counts[flavour] / total_count:>6.1f}% "
                  f"{areas[flavour]:>11.1f} {100 * areas[flavour] / total_area:>6.1f}%")
        print(f"{'all':<8} {total_count:>8} {'':>7} {total_area:>11.1f}")
        share = 100 * counts["SLVT"] / total_count
        if share > options.slvt_limit:
            failures.append(f"SLVT is {share:.1f}% of the cells, above the limit of {options.slvt_limit:g}%")
        else:
            print(f"ok    SLVT is {share:.1f}% of the cells ({100 * areas['SLVT'] / total_area:.1f}% of their area), "
                  f"limit {options.slvt_limit:g}%")

    rows = design["rows"]
    if not rows:
        failures.append("the DEF has no rows")
    else:
        core = (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[2] for row in rows), max(row[3] for row in rows))
        core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
        row_area = sum((row[2] - row[0]) * (row[3] - row[1]) for row in rows) / units ** 2
        if core_area <= 0 or row_area <= 0:
            failures.append("the rows have no area (is the site's LEF among the LEFs?)")
        else:
            print(f"core utilization {100 * (cell_area + macro_area) / core_area:.1f}% "
                  f"(cells {cell_area:.1f} um2 and macros {macro_area:.1f} um2 over a core of {core_area:.1f} um2)")
            print(f"row utilization {100 * cell_area / row_area:.1f}% "
                  f"(cells over {row_area:.1f} um2 of rows)")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"vt_share: FAIL, {len(failures)} failures")
        return 1
    print("vt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
