#!/usr/bin/env python3
# ============================================================================
# spare_picture.py : map of the spare cell clusters over the core
# ============================================================================
# Draws the die, the macros, the released cells dimmed, each spare cluster's
# box and its spare flops, from the routed DEF with the spares.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_picture import COLOURS, SCALE, Image, macro_sizes, read_def  # noqa: E402

CELL_COLOUR = (105, 105, 112)
CLUSTER_COLOUR = (70, 170, 255)
FLOP_COLOUR = (255, 255, 255)
SPARE = re.compile(r"^spare_(\d+)_")
FILL_PREFIXES = ("FILLER", "TAP", "DECAP")


def fail(message):
    print(f"FAIL spare picture: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--margin", type=float, nargs=2, required=True, metavar=("X", "Y"),
                        help="core margins in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.macro_lef)
    units, die, components = read_def(args.layout)

    def pixel(value):
        return int(round(value / units * SCALE))

    image = Image(pixel(die[2] - die[0]) + 1, pixel(die[3] - die[1]) + 1)
    margin_x, margin_y = (int(round(value * SCALE)) for value in args.margin)
    image.box(margin_x, margin_y, image.width - 1 - margin_x, image.height - 1 - margin_y, COLOURS["core"])

    macros = 0
    clusters = {}
    flops = []
    for name, (master, x, y, orient) in sorted(components.items()):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            image.box(pixel(x), pixel(y), pixel(x) + int(width * SCALE), pixel(y) + int(height * SCALE),
                      COLOURS["macro"])
            macros += 1
            continue
        found = SPARE.match(name)
        if found:
            clusters.setdefault(found.group(1), []).append((x, y))
            if master.startswith("SDF"):
                flops.append((x, y))
        elif not master.startswith(FILL_PREFIXES):
            image.box(pixel(x), pixel(y), pixel(x), pixel(y), CELL_COLOUR)

    # Each cluster as a box two pixels round its cells' origins
    for places in clusters.values():
        x0 = min(x for x, _ in places)
        y0 = min(y for _, y in places)
        x1 = max(x for x, _ in places)
        y1 = max(y for _, y in places)
        image.box(pixel(x0) - 2, pixel(y0) - 2, pixel(x1) + 2, pixel(y1) + 3, CLUSTER_COLOUR)
    for x, y in flops:
        image.box(pixel(x), pixel(y), pixel(x) + 1, pixel(y) + 1, FLOP_COLOUR)
    if not clusters or not flops or macros == 0:
        fail(f"nothing to draw: {len(clusters)} clusters, {len(flops)} spare flops, {macros} macros")

    image.write(args.out)
    print(f"pass spare picture: {args.out}, {macros} macros, {len(clusters)} clusters, {len(flops)} spare flops")


if __name__ == "__main__":
    main()
