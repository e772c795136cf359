# ============================================================================
# hold_picture.py : map of the hold-cell ECO's edits over the core
# ============================================================================
# Draws the die, the macros, the hold cells that the ECO keeps, those it
# removes and the delay cells it adds, from release 1.0's routed DEF and the
# ECO's, as a PNG written with the standard library alone.

import argparse
import re
import struct
import sys
import zlib

SCALE = 4  # pixels a micron

COLOURS = {
    "background": (24, 24, 24),
    "core": (70, 70, 76),
    "macro": (150, 190, 130),
    "kept": (235, 200, 60),
    "removed": (230, 60, 50),
    "added": (70, 170, 255),
}

HOLD = re.compile(r"^hold[0-9]+$")
DELAY = re.compile(r"^eco_delay_")


def fail(message):
    print(f"FAIL hold picture: {message}")
    sys.exit(1)


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        fail("no macro size in the LEF files given")
    return sizes


def read_def(path):
    """Units, die box and placed components (name, master, x, y) in DEF units"""
    units = None
    die = None
    components = {}
    inside = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = tuple(int(word) for word in words if word.lstrip("-").isdigit())
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-":
                found = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not found:
                    fail(f"{path}: component {words[1]} has no place on its line")
                components[words[1]] = (words[2], int(found.group(1)), int(found.group(2)), found.group(3))
    if units is None or die is None or len(die) != 4 or not components:
        fail(f"{path}: no units, die area or components")
    return units, die, components


class Image:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.rows = [bytearray(COLOURS["background"] * width) for _ in range(height)]

    def box(self, x0, y0, x1, y1, colour):
        """A filled box in pixels, y counted upward"""
        x0, x1 = max(0, min(x0, x1)), min(self.width - 1, max(x0, x1))
        y0, y1 = max(0, min(y0, y1)), min(self.height - 1, max(y0, y1))
        for y in range(y0, y1 + 1):
            row = self.rows[self.height - 1 - y]
            row[3 * x0:3 * (x1 + 1)] = bytes(colour) * (x1 - x0 + 1)

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--margin", type=float, nargs=2, required=True, metavar=("X", "Y"),
                        help="core margins in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.macro_lef)
    units, die, release = read_def(args.release_def)
    eco_units, eco_die, eco = read_def(args.eco_def)
    if (eco_units, eco_die) != (units, die):
        fail("the two layouts differ in units or die area")

    def pixel(value):
        return int(round(value / units * SCALE))

    image = Image(pixel(die[2] - die[0]) + 1, pixel(die[3] - die[1]) + 1)
    margin_x, margin_y = (int(round(value * SCALE)) for value in args.margin)
    image.box(margin_x, margin_y, image.width - 1 - margin_x, image.height - 1 - margin_y, COLOURS["core"])

    counts = {"macro": 0, "kept": 0, "removed": 0, "added": 0}
    for name, (master, x, y, orient) in sorted(eco.items()):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            image.box(pixel(x), pixel(y), pixel(x) + int(width * SCALE), pixel(y) + int(height * SCALE),
                      COLOURS["macro"])
            counts["macro"] += 1

    def dot(x, y, colour, size):
        image.box(pixel(x) - size, pixel(y) - size, pixel(x) + size, pixel(y) + size, colour)

    # Removed cells first, so that a kept or added cell beside one stays seen
    for name, (master, x, y, _) in sorted(release.items()):
        if HOLD.match(name) and name not in eco:
            dot(x, y, COLOURS["removed"], 1)
            counts["removed"] += 1
    for name, (master, x, y, _) in sorted(eco.items()):
        if HOLD.match(name):
            dot(x, y, COLOURS["kept"], 1)
            counts["kept"] += 1
    for name, (master, x, y, _) in sorted(eco.items()):
        if DELAY.match(name):
            dot(x, y, COLOURS["added"], 2)
            counts["added"] += 1
    if not counts["removed"] or not counts["added"] or counts["macro"] == 0:
        fail(f"nothing to draw: {counts}")

    image.write(args.out)
    print(f"pass hold picture: {args.out}, {counts['macro']} macros, {counts['kept']} hold cells kept, "
          f"{counts['removed']} removed, {counts['added']} delay cells added")


if __name__ == "__main__":
    main()
