#!/usr/bin/env python3
# ============================================================================
# image.py : small layout picture of a placed DEF
# ============================================================================
"""Draws the placed cells of a DEF into a PNG, coloured by Vt, with macros, taps and pins."""

import argparse
import re
import struct
import zlib

BACKGROUND = (255, 255, 255)
COLOURS = {
    "L": (70, 110, 190),
    "R": (90, 170, 90),
    "SL": (230, 140, 40),
    "tap": (200, 200, 200),
    "macro": (90, 90, 90),
    "pin": (210, 30, 30),
    "die": (0, 0, 0),
}
TRANSPOSED = {"W", "E", "FW", "FE"}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    components = re.findall(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section)
    pins = []
    if "END PINS" in text:
        pin_section = text[text.index("\nPINS"):text.index("END PINS")]
        for statement in pin_section.split(";"):
            if "USE POWER" in statement or "USE GROUND" in statement:
                continue
            found = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if found:
                pins.append((int(found.group(1)), int(found.group(2))))
    return units, die, components, pins


def colour_of(master, sizes):
    if master.startswith("TAPCELL"):
        return COLOURS["tap"]
    found = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    if found:
        return COLOURS[found.group(1)]
    return COLOURS["macro"]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=900)
    options = parser.parse_args()

    sizes = read_sizes(options.lef)
    units, die, components, pins = read_def(options.def_file)
    scale = options.width / (die[2] - die[0])
    width = options.width
    height = max(1, round((die[3] - die[1]) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x1, y1, x2, y2, colour):
        left = max(0, int((x1 - die[0]) * scale))
        right = min(width, max(left + 1, int((x2 - die[0]) * scale)))
        top = max(0, int((die[3] - y2) * scale))
        bottom = min(height, max(top + 1, int((die[3] - y1) * scale)))
        for row in range(top, bottom):
            start = (row * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

    # Macros first, then the cells over them, so that a misplaced cell shows
    ordered = sorted(components, key=lambda component: component[1] in sizes and not re.search(r"_ASAP7_", component[1]), reverse=True)
    for name, master, x, y, orientation in ordered:
        if master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        if orientation in TRANSPOSED:
            cell_width, cell_height = cell_height, cell_width
        x, y = int(x), int(y)
        fill(x, y, x + cell_width * units, y + cell_height * units, colour_of(master, sizes))

    mark = 1.2 * units
    for x, y in pins:
        fill(x - mark / 3, y - mark, x + mark / 3, y + mark, COLOURS["pin"])

    for x1, y1, x2, y2 in ((die[0], die[1], die[2], die[1] + 1), (die[0], die[3] - 1, die[2], die[3]),
                           (die[0], die[1], die[0] + 1, die[3]), (die[2] - 1, die[1], die[2], die[3])):
        fill(x1, y1, x2, y2, COLOURS["die"])

    write_png(options.output, width, height, pixels)


if __name__ == "__main__":
    main()
