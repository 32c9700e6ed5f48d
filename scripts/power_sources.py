#!/usr/bin/env python3
# ============================================================================
# power_sources.py : the top's IR feed points from its bump sites
# ============================================================================
"""Write the [power] block of signoff/hfe_top.toml from the floorplan's bumps.

The top's power grid stage writes build/hfe_top/bumps.csv, one row for each
M9 strap of a bump's rail that lies under its 16 um pad: the bump's centre,
its rail and that strap. Each such strap is fed at three points, level with
the bump's centre and 6 um to either side. The block between the marker
lines of the configuration is replaced; the rest of the file is left as it
is.

usage: power_sources.py BUMPS_CSV TOML
"""

import csv
import sys

BEGIN = "# >>> power sources, written by scripts/power_sources.py from build/hfe_top/bumps.csv"
END = "# <<< power sources"
OFFSETS_UM = (-6.0, 0.0, 6.0)


def block(bumps_csv):
    points = {"VDD": [], "VSS": []}
    with open(bumps_csv, newline="") as handle:
        for row in csv.DictReader(handle):
            net = row["net"]
            if net not in points:
                raise SystemExit(f"power_sources.py: unknown rail {net} in {bumps_csv}")
            x = float(row["m9_strap_x_um"])
            y = float(row["y_um"])
            for offset in OFFSETS_UM:
                points[net].append(f'["M9", {x:.3f}, {y + offset:.1f}]')
    if not points["VDD"] or not points["VSS"]:
        raise SystemExit(f"power_sources.py: no bump of each rail in {bumps_csv}")
    lines = [BEGIN, "[power]"]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        lines.extend(f"  {point}," for point in points[net])
        lines.append("]")
    lines.append(END)
    return "\n".join(lines)


def main(argv):
    if len(argv) != 2:
        sys.stderr.write(__doc__)
        return 2
    bumps_csv, toml = argv
    with open(toml) as handle:
        text = handle.read()
    if BEGIN not in text or END not in text:
        raise SystemExit(f"power_sources.py: no marker lines in {toml}")
    head, rest = text.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    with open(toml, "w") as handle:
        handle.write(head + block(bumps_csv) + tail)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
