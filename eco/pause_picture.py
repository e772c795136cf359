#!/usr/bin/env python3
# ============================================================================
# pause_picture.py : map of the pause ECO's edits over the core
# ============================================================================
# Draws the die, the macros, the cells that the ECO removed, the cells it
# added and its new flops, from the release's routed DEF and the ECO's.

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_picture import COLOURS, SCALE, Image, macro_sizes, read_def  # noqa: E402

FLOP_COLOUR = (255, 255, 255)
FILL_PREFIXES = ("FILLER", "TAP", "DECAP")


def fail(message):
    print(f"FAIL pause picture: {message}")
    sys.exit(1)


def logic(components):
    return {name: value for name, value in components.items() if not value[0].startswith(FILL_PREFIXES)}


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
    release = logic(release)
    eco = logic(eco)

    def pixel(value):
        return int(round(value / units * SCALE))

    image = Image(pixel(die[2] - die[0]) + 1, pixel(die[3] - die[1]) + 1)
    margin_x, margin_y = (int(round(value * SCALE)) for value in args.margin)
    image.box(margin_x, margin_y, image.width - 1 - margin_x, image.height - 1 - margin_y, COLOURS["core"])

    macros = 0
    for name, (master, x, y, orient) in sorted(eco.items()):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            image.box(pixel(x), pixel(y), pixel(x) + int(width * SCALE), pixel(y) + int(height * SCALE),
                      COLOURS["macro"])
            macros += 1

    def dot(x, y, colour, size):
        image.box(pixel(x) - size, pixel(y) - size, pixel(x) + size, pixel(y) + size, colour)

    removed = [name for name in release if name not in eco]
    added = [name for name in eco if name not in release]
    flops = [name for name in added if eco[name][0].startswith("SDF")]
    moved = [name for name in eco if name in release and eco[name][1:3] != release[name][1:3]]
    for name in removed:
        dot(release[name][1], release[name][2], COLOURS["removed"], 2)
    for name in added:
        dot(eco[name][1], eco[name][2], COLOURS["added"], 2)
    for name in flops:
        dot(eco[name][1], eco[name][2], FLOP_COLOUR, 3)
    if not removed or not added or not flops or macros == 0:
        fail(f"nothing to draw: {len(removed)} removed, {len(added)} added, {len(flops)} flops, {macros} macros")
    if moved:
        fail(f"{len(moved)} released cells moved, first {moved[0]}")

    image.write(args.out)
    print(f"pass pause picture: {args.out}, {macros} macros, {len(removed)} cells removed, {len(added)} added, "
          f"{len(flops)} of them flops, none moved")


if __name__ == "__main__":
    main()
