#!/usr/bin/env python3
# ============================================================================
# check_top_floorplan.py : top ring floorplan targets on DEF
# ============================================================================
"""Holds the top's floorplan DEF to the bank array, band and port targets."""

import argparse
import re
import sys

from check_floorplan import ORIENTATIONS, Report, box_of, read_def, read_lefs

BANKS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3")
# The specification's largest gap between neighbouring partitions, in um
MAX_CHANNEL = 12.0
# Rows must stand this far beyond a pin edge, in um
MIN_BAND = 20.0
# A stream bus covers at least this share of its edge
MIN_SPREAD = 0.8
ASPECT = 1.5


# ============================================================================
# Readers
# ============================================================================
def read_pins(path, macro):
    """Signal pin boxes of one LEF macro, in um, in its own frame."""
    pins = {}
    inside = pin = None
    use = "SIGNAL"
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "PIN":
                pin, use = words[1], "SIGNAL"
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "RECT" and pin and use == "SIGNAL":
                numbers = [float(word) for word in words[1:5]]
                pins.setdefault(pin, numbers)
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
    return pins


def transform(box, orient, width, height):
    x1, y1, x2, y2 = box
    if orient == "MX":
        y1, y2 = height - y2, height - y1
    elif orient == "MY":
        x1, x2 = width - x2, width - x1
    elif orient == "R180":
        x1, y1, x2, y2 = width - x2, height - y2, width - x1, height - y1
    return x1, y1, x2, y2


# ============================================================================
# Checks
# ============================================================================
def check_array(report, design, masters):
    units = design["units"]
    missing = [name for name in BANKS if name not in design["components"]]
    if missing:
        report.fail("array", f"no placed {', '.join(missing)}")
        return None
    boxes = {name: box_of(design, masters, name) for name in BANKS}
    pairs = (("u_bank0", "u_bank1", 0), ("u_bank2", "u_bank3", 0),
             ("u_bank2", "u_bank0", 1), ("u_bank3", "u_bank1", 1))
    for low, high, axis in pairs:
        gap = (boxes[high][axis] - boxes[low][axis + 2]) / units
        direction = "east" if axis == 0 else "north"
        if gap <= 0.0:
            report.fail("array", f"{high} does not stand {direction} of {low}")
        elif gap > MAX_CHANNEL + 1e-6:
            report.fail("array", f"{low} and {high} stand {gap:.3f} um apart, more than {MAX_CHANNEL} um")
    report.note("array", "four banks in a 2 x 2 array with channels of at most "
                f"{MAX_CHANNEL} um")
    return boxes


def check_pin_edges(report, design, masters, boxes, bank_pins):
    units = design["units"]
    array = (min(box[0] for box in boxes.values()), min(box[1] for box in boxes.values()),
             max(box[2] for box in boxes.values()), max(box[3] for box in boxes.values()))
    for name in BANKS:
        component = design["components"][name]
        width, height = masters[component["master"]]["size"]
        orient = ORIENTATIONS.get(component["orient"], component["orient"])
        x0, y0 = boxes[name][0] / units, boxes[name][1] / units
        edges = set()
        span = [None, None]
        for box in bank_pins.values():
            x1, y1, x2, y2 = transform(box, orient, width, height)
            if y2 >= height - 1e-3:
                edges.add("north")
            elif y1 <= 1e-3:
                edges.add("south")
            elif x1 <= 1e-3:
                edges.add("west")
            else:
                edges.add("east")
            span[0] = x0 + x1 if span[0] is None else min(span[0], x0 + x1)
            span[1] = x0 + x2 if span[1] is None else max(span[1], x0 + x2)
        if len(edges) != 1:
            report.fail("pin edges", f"{name} has pins on its {', '.join(sorted(edges))} edges")
            continue
        edge = edges.pop()
        outer = {"north": boxes[name][3] == array[3], "south": boxes[name][1] == array[1]}.get(edge, False)
        if not outer:
            report.fail("pin edges", f"{name}'s pins face {edge}, into the array")
            continue
        if edge == "north":
            band = (boxes[name][3] / units, boxes[name][3] / units + MIN_BAND)
        else:
            band = (boxes[name][1] / units - MIN_BAND, boxes[name][1] / units)
        covered = 0.0
        for x1, y1, x2, y2, _ in design["rows"]:
            if y1 / units >= band[0] - 1e-6 and y2 / units <= band[1] + 1e-6:
                overlap = min(x2 / units, span[1]) - max(x1 / units, span[0])
                covered = max(covered, overlap)
        if covered < 0.9 * (span[1] - span[0]):
            report.fail("pin edges", f"{name}'s {edge} pin edge has no band of rows within {MIN_BAND} um")
    report.note("pin edges", "every bank's pins on its outer edge, against a band of rows")


def check_ports(report, design):
    units = design["units"]
    die = design["die"]
    edges = {"west": [], "east": [], "north": []}
    misplaced = {"west": [], "east": [], "north": []}
    groups = {"west": re.compile(r"^s_axis_"), "east": re.compile(r"^m_axis_"), "north": re.compile(r"^s_axil_")}
    for name, pin in design["pins"].items():
        for edge, pattern in groups.items():
            if not pattern.match(name):
                continue
            if not pin["ports"] or pin["ports"][0]["place"] is None:
                report.fail("ports", f"{name} is not placed")
                continue
            x, y, _ = pin["ports"][0]["place"]
            x1, y1, x2, y2 = pin["ports"][0]["box"]
            on_edge = {"west": x + x1 <= die[0], "east": x + x2 >= die[2], "north": y + y2 >= die[3]}[edge]
            if not on_edge:
                misplaced[edge].append(name)
            edges[edge].append(y if edge in ("west", "east") else x)
    for edge, names in misplaced.items():
        if names:
            report.fail("ports", f"{len(names)} ports off the {edge} edge, such as {sorted(names)[0]}")
    for edge in ("west", "east"):
        if not edges[edge]:
            report.fail("ports", f"no stream port on the {edge} edge")
            continue
        spread = (max(edges[edge]) - min(edges[edge])) / (die[3] - die[1])
        if spread < MIN_SPREAD:
            report.fail("ports", f"the {edge} stream ports cover {100 * spread:.0f}% of the edge, "
                        f"less than {100 * MIN_SPREAD:.0f}%")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    if abs(aspect - ASPECT) > 0.01 * ASPECT:
        report.fail("outline", f"aspect ratio {aspect:.3f}, not {ASPECT}")
    report.note("outline", f"{(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, "
                f"aspect ratio {aspect:.3f}")
    report.note("ports", "stream ports spread over the west and east edges, AXI4-Lite on the north edge")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and bank LEFs")
    parser.add_argument("--bank-lef", required=True, help="the bank's LEF, for its pins")
    parser.add_argument("--floorplan", required=True, help="DEF written at the top's floorplan")
    options = parser.parse_args()

    masters, _ = read_lefs(options.lef + [options.bank_lef])
    bank_pins = read_pins(options.bank_lef, "hfe_bank")
    design = read_def(options.floorplan, masters)
    report = Report()
    if not bank_pins:
        report.fail("pin edges", f"no signal pin of hfe_bank in {options.bank_lef}")

    boxes = check_array(report, design, masters)
    if boxes and bank_pins:
        check_pin_edges(report, design, masters, boxes, bank_pins)
    check_ports(report, design)

    if report.failures:
        print(f"check_top_floorplan: {len(report.failures)} failures")
        return 1
    print("check_top_floorplan: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
