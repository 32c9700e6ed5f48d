#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : bank floorplan and scan targets on DEF
# ============================================================================
"""Holds a bank's floorplan and placed DEF, and its flow settings, to the floorplan and scan targets."""

import argparse
import collections
import re
import sys

# The specification's routing limit for a bank
BANK_TOP_LAYER = "M6"

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
PAIRS = (("row0", "row1"), ("row2", "row3"))
MACRO_NAMES = {"row0": "u_row0_sram", "row1": "u_row1_sram", "row2": "u_row2_sram", "row3": "u_row3_sram",
               "stamp": "u_stamp_sram"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


# ============================================================================
# Readers
# ============================================================================
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^\s*([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    layers = []
    sites = {}
    for path in paths:
        current = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2 and current is None and re.match(r"^M\d+$", words[1]):
                    if words[1] not in layers:
                        layers.append(words[1])
                elif words[0] in ("MACRO", "SITE") and len(words) == 2 and current is None:
                    table = masters if words[0] == "MACRO" else sites
                    current = table.setdefault(words[1], {"class": "", "size": (0.0, 0.0)})
                elif current is not None and words[0] == "CLASS":
                    current["class"] = " ".join(words[1:]).rstrip(" ;")
                elif current is not None and words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif current is not None and words[0] == "END" and len(words) == 2 and words[1] in masters.keys() | sites.keys():
                    current = None
    masters.update({f"SITE {name}": site for name, site in sites.items()})
    return masters, layers


def statements(text):
    """DEF statements of each section, as word lists."""
    sections = collections.defaultdict(list)
    section = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and len(words) >= 2 and words[1] != "DESIGN":
            if words[1] == section:
                section = None
            words = words[2:]
            if not words:
                continue
        if section is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
            section = words[0]
            continue
        sections[section or "HEADER"].append(words)
    return sections


def read_def(path, masters):
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    sections = statements(text)
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "special_layers": collections.Counter(), "blockages": []}
    for words in sections["HEADER"]:
        if words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "ROW":
            x, y = int(words[3]), int(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x, step_y = int(words[11]), int(words[12])
            site_height = round(masters.get(f"SITE {words[2]}", {"size": (0.0, 0.0)})["size"][1] * design["units"])
            height = count_y * step_y if count_y > 1 else site_height
            design["rows"].append((x, y, x + count_x * max(step_x, 1), y + height, words[1]))
    for words in sections["COMPONENTS"]:
        if words[0] != "-":
            continue
        component = {"master": words[2], "place": None, "orient": None, "halo": None, "status": "UNPLACED"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index - 1] == "+":
                component["status"] = word
                component["place"] = (int(words[index + 2]), int(words[index + 3]))
                component["orient"] = words[index + 5]
            elif word == "HALO" and words[index - 1] == "+":
                start = index + 1
                if words[start] == "SOFT":
                    start += 1
                component["halo"] = tuple(int(value) for value in words[start:start + 4])
        design["components"][words[1]] = component
    for words in sections["PINS"]:
        if words[0] != "-":
            continue
        pin = {"net": None, "use": "SIGNAL", "special": False, "ports": []}
        port = {"layer": None, "box": None, "place": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "SPECIAL":
                pin["special"] = True
            elif word == "PORT" and port["layer"] is not None:
                pin["ports"].append(port)
                port = {"layer": None, "box": None, "place": None}
            elif word == "LAYER":
                port["layer"] = words[index + 1]
                numbers = [int(value) for value in words[index + 2:index + 12] if re.match(r"^-?\d+$", value)][:4]
                port["box"] = tuple(numbers)
            elif word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                port["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        if port["layer"] is not None:
            pin["ports"].append(port)
        design["pins"][words[1]] = pin
    for words in sections["NETS"]:
        if words[0] != "-":
            continue
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            members.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][words[1]] = members
    for words in sections["SPECIALNETS"]:
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                if re.match(r"^M\d+$", words[index + 1]):
                    design["special_layers"][words[index + 1]] += 1
    return design


# ============================================================================
# Checks
# ============================================================================
class Report:
    def __init__(self):
        self.failures = []

    def fail(self, area, message):
        self.failures.append(f"{area}: {message}")
        print(f"FAIL  {area}: {message}")

    def note(self, area, message):
        if not any(failure.startswith(f"{area}:") for failure in self.failures):
            print(f"ok    {area}: {message}")


def box_of(design, masters, name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    units = design["units"]
    x, y = component["place"]
    if ORIENTATIONS.get(component["orient"], "R0") in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def check_utilization(report, design, masters, settings):
    units = design["units"]
    rows = design["rows"]
    if not rows:
        report.fail("utilization", "the floorplan has no rows")
        return
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[3] for row in rows))
    width, height = (core[2] - core[0]) / units, (core[3] - core[1]) / units
    area = 0.0
    for component in design["components"].values():
        size = masters.get(component["master"], {"size": (0.0, 0.0)})["size"]
        area += size[0] * size[1]
    utilization = 100.0 * area / (width * height)
    target = float(settings["BANK_UTILIZATION"])
    aspect = width / height
    aspect_target = float(settings["BANK_ASPECT"])
    if abs(utilization - target) > 1.0:
        report.fail("utilization", f"{utilization:.1f}% at the floorplan, target {target:g}%")
    else:
        report.note("utilization", f"{utilization:.1f}% at the floorplan, core {width:.3f} x {height:.3f} um")
    if abs(aspect - aspect_target) > 0.05 * aspect_target:
        report.fail("aspect", f"{aspect:.2f}, target {aspect_target:g}")
    else:
        report.note("aspect", f"{aspect:.2f}")
    if design["die"] and (design["die"][0], design["die"][1]) != (0, 0):
        report.fail("outline", f"the die starts at {design['die'][:2]}, not at the origin")


def find_macros(report, design, masters):
    macros = {name: component for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    found = {}
    for role, pattern in MACRO_NAMES.items():
        named = [name for name in macros if pattern in name]
        if len(named) != 1:
            report.fail("macros", f"{len(named)} macros named like {pattern}, expected one")
        else:
            found[role] = named[0]
    if len(macros) != len(MACRO_NAMES):
        report.fail("macros", f"{len(macros)} macros, expected {len(MACRO_NAMES)}")
    return found


def check_macros(report, design, masters, settings, found):
    units = design["units"]
    south = design["die"][1] + round(float(settings["BANK_CORE_MARGIN_Y"]) * units)
    for role, name in found.items():
        component = design["components"][name]
        if component["place"] is None:
            report.fail("macros", f"{name} is not placed")
            return
        if component["place"][1] != south:
            report.fail("macros", f"{name} does not stand on the south edge of the core")
    wanted = {"row0": "MY", "row1": "R0", "row2": "MY", "row3": "R0"}
    for role, orientation in wanted.items():
        if role in found:
            actual = ORIENTATIONS.get(design["components"][found[role]]["orient"])
            if actual != orientation:
                report.fail("orientation", f"{found[role]} is {actual}, expected {orientation}")
    channel = float(settings["BANK_MACRO_CHANNEL"])
    for west, east in PAIRS:
        if west not in found or east not in found:
            continue
        west_box = box_of(design, masters, found[west])
        east_box = box_of(design, masters, found[east])
        gap = (east_box[0] - west_box[2]) / units
        if abs(gap - channel) > 0.2:
            report.fail("orientation", f"{west} and {east} stand {gap:.2f} um apart, expected a {channel:g} um channel")
        else:
            report.note("orientation", f"{west} and {east} face each other across {gap:.2f} um")


def check_keepouts(report, design, masters, settings, found):
    units = design["units"]
    halo_x = round(float(settings["BANK_MACRO_HALO_X"]) * units)
    halo_y = round(float(settings["BANK_MACRO_HALO_Y"]) * units)
    for role, name in found.items():
        component = design["components"][name]
        if component["place"] is None:
            continue
        halo = component["halo"]
        if halo is None or min(halo[0], halo[2]) < halo_x or min(halo[1], halo[3]) < halo_y:
            report.fail("keep-out", f"{name} has halo {halo}, expected at least {halo_x} by {halo_y}")
        box = box_of(design, masters, name)
        guard = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        for row in design["rows"]:
            if row[0] < guard[2] and guard[0] < row[2] and row[1] < guard[3] and guard[1] < row[3]:
                report.fail("keep-out", f"row {row[4]} runs into the keep-out of {name}")
                break
    if found:
        report.note("keep-out", f"{len(found)} macros checked for halos and cut rows")


def check_pins(report, design, settings):
    die = design["die"]
    layer = settings["BANK_PIN_LAYER"]
    power_layer = settings["BANK_POWER_PIN_LAYER"]
    width = die[2] - die[0]
    signals = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            for port in pin["ports"]:
                if port["layer"] != power_layer:
                    report.fail("pins", f"supply pin {name} has a port on {port['layer']}, expected {power_layer}")
                    break
            continue
        signals += 1
        if not pin["ports"] or pin["ports"][0]["place"] is None:
            report.fail("pins", f"{name} is not placed")
            continue
        port = pin["ports"][0]
        x, y, _ = port["place"]
        top = y + max(port["box"][1], port["box"][3])
        if top != die[3]:
            report.fail("pins", f"{name} is not on the north edge")
        if port["layer"] != layer:
            report.fail("pins", f"{name} is on {port['layer']}, expected {layer}")
        if name == "clk" and abs(x - (die[0] + width / 2)) > 0.02 * width:
            report.fail("pins", f"clk stands {abs(x - width / 2) / design['units']:.1f} um from the middle of the edge")
    report.note("pins", f"{signals} signal pins held to the north edge on {layer}")


def check_layers(report, design, settings, layers):
    limit = layers.index(BANK_TOP_LAYER) if BANK_TOP_LAYER in layers else 5
    for key in ("BANK_MAX_ROUTING_LAYER", "BANK_PIN_LAYER", "BANK_POWER_PIN_LAYER"):
        if settings.get(key) not in layers or layers.index(settings[key]) > limit:
            report.fail("layers", f"{key} = {settings.get(key)}, above {BANK_TOP_LAYER}")
    above = [layer for layer in design["special_layers"] if layer in layers and layers.index(layer) > limit]
    if above:
        report.fail("layers", f"supply wires on {', '.join(sorted(above))}, above {BANK_TOP_LAYER}")
    else:
        report.note("layers", f"routing and supply at or below {BANK_TOP_LAYER}")


def check_chains(report, design, settings):
    chains = int(settings["BANK_SCAN_CHAINS"])
    components = design["components"]
    flops = {name for name, component in components.items() if re.match(r"^(DFF|SDF)", component["master"])}
    loads = collections.defaultdict(list)
    for net, members in design["nets"].items():
        for owner, pin in members:
            loads[net].append((owner, pin))
    net_of = {}
    for net, members in design["nets"].items():
        for owner, pin in members:
            net_of[(owner, pin)] = net

    def reach(net):
        """SI loads and scan outputs behind a net, through buffers and inverters."""
        found, seen, queue = [], {net}, [net]
        while queue:
            current = queue.pop()
            for owner, pin in loads[current]:
                if owner == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI" and owner in flops:
                    found.append((owner, pin))
                elif pin == "A" and PASS_THROUGH.match(components.get(owner, {}).get("master", "")):
                    following = net_of.get((owner, "Y"))
                    if following and following not in seen:
                        seen.add(following)
                        queue.append(following)
        return found

    on_chain = collections.Counter()
    lengths = []
    for chain in range(chains):
        start = net_of.get(("PIN", f"scan_in[{chain}]"))
        if start is None:
            report.fail("chains", f"scan_in[{chain}] drives nothing")
            continue
        net, length, ended = start, 0, False
        while length <= len(flops):
            found = [item for item in reach(net) if item != ("PIN", f"scan_in[{chain}]")]
            scan_loads = [owner for owner, pin in found if owner != "PIN"]
            outputs = [pin for owner, pin in found if owner == "PIN" and pin.startswith("scan_out")]
            if outputs:
                if outputs != [f"scan_out[{chain}]"] or scan_loads:
                    report.fail("chains", f"chain {chain} reaches {outputs + scan_loads} after {length} flops")
                ended = True
                break
            if len(scan_loads) != 1:
                report.fail("chains", f"chain {chain} has {len(scan_loads)} scan loads after {length} flops")
                break
            on_chain[scan_loads[0]] += 1
            length += 1
            net = net_of.get((scan_loads[0], "QN")) or net_of.get((scan_loads[0], "Q"))
            if net is None:
                report.fail("chains", f"{scan_loads[0]} on chain {chain} drives nothing")
                break
        if ended:
            lengths.append(length)
    missing = sorted(flops - set(on_chain))
    repeated = sorted(name for name, count in on_chain.items() if count > 1)
    if missing:
        report.fail("chains", f"{len(missing)} flops on no chain, such as {missing[0]}")
    if repeated:
        report.fail("chains", f"{len(repeated)} flops on more than one chain, such as {repeated[0]}")
    plain = sorted(name for name in flops if components[name]["master"].startswith("DFF"))
    if plain:
        report.fail("chains", f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    if len(lengths) == chains and not missing and not repeated:
        report.note("chains", f"{chains} chains of {min(lengths)} to {max(lengths)} flops hold all {len(flops)} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="the bank's settings.mk")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--placed", required=True, help="DEF of the placed bank")
    options = parser.parse_args()

    settings = read_settings(options.settings)
    masters, layers = read_lefs(options.lef)
    floorplan = read_def(options.floorplan, masters)
    placed = read_def(options.placed, masters)
    report = Report()

    check_utilization(report, floorplan, masters, settings)
    found = find_macros(report, placed, masters)
    check_macros(report, placed, masters, settings, found)
    check_keepouts(report, placed, masters, settings, found)
    check_pins(report, placed, settings)
    check_layers(report, placed, settings, layers)
    check_chains(report, placed, settings)

    if report.failures:
        print(f"check_floorplan: {len(report.failures)} failures")
        return 1
    print("check_floorplan: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
