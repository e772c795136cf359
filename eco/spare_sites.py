#!/usr/bin/env python3
# ============================================================================
# spare_sites.py : spare cell cluster places from the floorplan
# ============================================================================

import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_picture import macro_sizes, read_def  # noqa: E402


def fail(message):
    print(f"FAIL spare sites: {message}")
    sys.exit(1)


def read_rows(path):
    """Rows as (x, y, sites, step) in DEF units"""
    rows = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if words[:1] == ["ROW"]:
                if len(words) < 11 or words[6] != "DO" or words[10] != "STEP":
                    fail(f"{path}: row line not understood: {line.strip()}")
                rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
    if not rows:
        fail(f"{path}: no rows")
    return rows


def macro_boxes(components, sizes, units):
    boxes = {}
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            continue
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    if not boxes:
        fail("no macro in the layout")
    return boxes


class Floor:
    """Row sites of the core, and the test whether a point lies on one"""

    def __init__(self, rows):
        self.rows = rows
        heights = sorted({y for _, y, _, _ in rows})
        self.height = min(high - low for low, high in zip(heights, heights[1:]))
        xs = []
        ys = []
        for x, y, sites, step in rows:
            xs.append(x + step * (numpy.arange(sites) + 0.5))
            ys.append(numpy.full(sites, y + self.height / 2))
        self.x = numpy.concatenate(xs)
        self.y = numpy.concatenate(ys)
        self.by_y = {}
        for x, y, sites, step in rows:
            self.by_y.setdefault(y, []).append((x, x + sites * step))

    def on_site(self, x, y):
        for low_y, spans in self.by_y.items():
            if low_y <= y < low_y + self.height:
                return any(low <= x < high for low, high in spans)
        return False

    def worst(self, places):
        """Largest distance, along x plus along y, from a site to its nearest place, and that site"""
        nearest = numpy.full(self.x.shape, numpy.inf)
        for x, y in places:
            numpy.minimum(nearest, numpy.abs(self.x - x) + numpy.abs(self.y - y), out=nearest)
        index = int(numpy.argmax(nearest))
        return float(nearest[index]), (float(self.x[index]), float(self.y[index]))


def channel_ends(boxes, core, floor, widest, step_out):
    """Both ends of every gap of at most 'widest' between two facing macro edges, or a macro
    edge and the core's, that holds sites; each end is moved out of the band onto a site"""
    x0, y0, x1, y1 = core
    sides = dict(boxes)
    sides["core west"] = (x0 - 1, y0, x0, y1)
    sides["core east"] = (x1, y0, x1 + 1, y1)
    sides["core south"] = (x0, y0 - 1, x1, y0)
    sides["core north"] = (x0, y1, x1, y1 + 1)
    ends = []
    gaps = []
    names = sorted(sides)
    for first in names:
        for second in names:
            if first == second or (first.startswith("core") and second.startswith("core")):
                continue
            a = sides[first]
            b = sides[second]
            for axis in (0, 1):
                across = 1 - axis
                gap = b[axis] - a[axis + 2]
                low = max(a[across], b[across])
                high = min(a[across + 2], b[across + 2])
                if gap <= 0 or gap > widest or high <= low:
                    continue
                middle = (a[axis + 2] + b[axis]) / 2
                inside = [(middle, (low + high) / 2)] if axis == 0 else [((low + high) / 2, middle)]
                if not any(floor.on_site(*point) for point in inside) and not gap_has_sites(floor, a, b, axis, low, high):
                    continue
                gaps.append((a[2], low, b[0], high) if axis == 0 else (low, a[3], high, b[1]))
                for start, direction in ((low, -1), (high, 1)):
                    end = step_onto_site(floor, middle, start, direction, axis, step_out)
                    if end is not None:
                        ends.append((end, f"{first} / {second}"))
    return ends, gaps


def gap_has_sites(floor, a, b, axis, low, high):
    if axis == 0:
        inside = (floor.x > a[2]) & (floor.x < b[0]) & (floor.y > low) & (floor.y < high)
    else:
        inside = (floor.y > a[3]) & (floor.y < b[1]) & (floor.x > low) & (floor.x < high)
    return bool(inside.any())


def step_onto_site(floor, middle, start, direction, axis, step_out):
    """From a channel's end, outward along it to the first site, then step_out further"""
    for count in range(1, 400):
        along = start + direction * count * floor.height / 2
        point = (middle, along) if axis == 0 else (along, middle)
        if floor.on_site(*point):
            along += direction * step_out
            point = (middle, along) if axis == 0 else (along, middle)
            return point if floor.on_site(*point) else None
    return None


def merge(ends, reach):
    """Ends within 'reach' of each other become one place, at their mean"""
    groups = []
    for point, label in ends:
        for group in groups:
            if any(abs(point[0] - other[0]) + abs(point[1] - other[1]) <= reach for other, _ in group):
                group.append((point, label))
                break
        else:
            groups.append([(point, label)])
    places = []
    for group in groups:
        x = sum(point[0] for point, _ in group) / len(group)
        y = sum(point[1] for point, _ in group) / len(group)
        places.append(((x, y), "; ".join(sorted({label for _, label in group}))))
    return places


def staggered_grid(core, pitch):
    """Rows of places 'pitch' apart, places two pitches apart along a row, alternate rows offset by one"""
    x0, y0, x1, y1 = core
    points = []
    row = 0
    y = y0 + pitch / 2
    while y < y1:
        x = x0 + pitch / 2 + (row % 2) * pitch
        while x < x1:
            points.append((x, y))
            x += 2 * pitch
        row += 1
        y += pitch
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="the release's routed DEF")
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--margin", type=float, nargs=2, required=True, metavar=("X", "Y"),
                        help="core margins in um")
    parser.add_argument("--radius", type=float, required=True, help="planned cover radius in um")
    parser.add_argument("--widest-channel", type=float, required=True, help="widest gap taken as a channel, um")
    parser.add_argument("--merge", type=float, required=True, help="ends this close become one place, um")
    parser.add_argument("--step-out", type=float, required=True, help="distance from the band's edge, um")
    parser.add_argument("--pitches", type=float, nargs="+", required=True, help="grid pitches tried, largest first")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, components = read_def(args.layout)
    floor = Floor(read_rows(args.layout))
    boxes = macro_boxes(components, macro_sizes(args.macro_lef), units)
    margin_x, margin_y = (round(value * units) for value in args.margin)
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    ends, gaps = channel_ends(boxes, core, floor, args.widest_channel * units, args.step_out * units)
    if not ends:
        fail("no macro channel found")
    channels = merge(ends, args.merge * units)
    print(f"channels: {len(ends)} ends, {len(channels)} places after merging")

    chosen = None
    for pitch in sorted(args.pitches, reverse=True):
        grid = []
        for point in staggered_grid(core, pitch * units):
            # A channel is left to the places at its ends
            if not floor.on_site(*point) or any(x0 < point[0] < x1 and y0 < point[1] < y1 for x0, y0, x1, y1 in gaps):
                continue
            if any(abs(point[0] - place[0]) + abs(point[1] - place[1]) <= args.merge * units for place, _ in channels):
                continue
            grid.append(point)
        places = [place for place, _ in channels] + grid
        worst, site = floor.worst(places)
        print(f"pitch {pitch:5.1f} um: {len(grid)} grid places, {len(places)} in all, "
              f"farthest site {worst / units:.2f} um at ({site[0] / units:.2f}, {site[1] / units:.2f})")
        if worst <= args.radius * units:
            chosen = (pitch, grid, worst, site)
            break
    if chosen is None:
        fail(f"no pitch of {args.pitches} covers every site within {args.radius} um")
    pitch, grid, worst, site = chosen

    with open(args.out, "w") as out:
        out.write("# Generated by eco/spare_sites.py from the release's routed DEF; not edited by hand\n")
        out.write(f"# pitch {pitch} um, {len(channels)} channel places, {len(grid)} grid places, "
                  f"farthest site {worst / units:.2f} um\n")
        index = 0
        for (x, y), label in channels:
            out.write(f"cluster {index} {x / units:.3f} {y / units:.3f} channel {label.replace(' ', '_')}\n")
            index += 1
        for x, y in grid:
            out.write(f"cluster {index} {x / units:.3f} {y / units:.3f} grid\n")
            index += 1
    print(f"figure clusters {index}")
    print(f"figure grid_pitch_um {pitch}")
    print(f"figure planned_radius_um {worst / units:.2f}")
    print(f"pass spare sites: {index} clusters, every site within {worst / units:.2f} um of one")


if __name__ == "__main__":
    main()
