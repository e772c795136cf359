#!/usr/bin/env python3
# ============================================================================
# spare_check.py : spare cell count, cover, ties and chains of a layout
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from hold_picture import read_def  # noqa: E402
from netlist import read_cells  # noqa: E402
from spare_sites import Floor, read_rows  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_([a-z]+\d*)$")
FLAVOUR = re.compile(r"^(\w+?)_ASAP7_75t_([A-Z]+)$")
TIES = {"one": "TIEHIx1", "zero": "TIELOx1"}

failures = []


def fail(group, message):
    failures.append(f"FAIL {group}: {message}")


def stop(message):
    print(f"FAIL spare check: {message}")
    sys.exit(1)


def read_nets(path):
    """Every net's pins, as {net: [(instance, pin)]}, from the NETS section"""
    nets = {}
    inside = False
    name = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                inside = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if not inside:
                continue
            if words[0] == "-":
                name = words[1]
                nets[name] = []
                pins_open = True
                text = line.split(None, 2)[2] if len(words) > 2 else ""
            elif name is not None and pins_open:
                text = line
            else:
                continue
            # Pins come first; routing and properties start with '+'
            head = text.split("+", 1)[0]
            nets[name].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
            if "+" in text or ";" in text:
                pins_open = False
    if not inside:
        stop(f"{path}: no NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="the layout with spares")
    parser.add_argument("--sites", required=True, help="the planned cluster places")
    parser.add_argument("--lef", nargs="+", required=True, help="standard cell LEF files")
    parser.add_argument("--mix", nargs="+", required=True, help="member=CELL of one cluster, such as flop0=SDFHx1")
    parser.add_argument("--flop", required=True, help="the one cell that a spare flop may be")
    parser.add_argument("--chains", required=True, help="the scan chain map of the layout")
    parser.add_argument("--radius", type=float, required=True, help="largest distance from a site to a cluster, um")
    parser.add_argument("--margin", type=float, nargs=2, required=True, metavar=("X", "Y"))
    parser.add_argument("--drop", type=int, default=None, help="fault case: leave this cluster out of the cover")
    args = parser.parse_args()

    mix = dict(item.split("=", 1) for item in args.mix)
    planned = [line.split() for line in open(args.sites) if line.startswith("cluster ")]
    if not planned:
        stop(f"{args.sites}: no cluster")
    cells = read_cells(args.lef)
    units, die, components = read_def(args.layout)
    nets = read_nets(args.layout)

    # ------------------------------------------------------------------------
    # Count by kind and cluster
    # ------------------------------------------------------------------------
    clusters = {}
    flavours = {}
    for name, (master, x, y, orient) in components.items():
        found = SPARE.match(name)
        if not found:
            if name.startswith("spare_"):
                fail("count", f"{name} is not named as a cluster member")
            continue
        cell = FLAVOUR.match(master)
        if not cell:
            fail("count", f"{name} is a {master}, not a cell of the kit's libraries")
            continue
        flavours[cell.group(2)] = flavours.get(cell.group(2), 0) + 1
        clusters.setdefault(int(found.group(1)), {})[found.group(2)] = (cell.group(1), master, x, y)
    if len(clusters) != len(planned):
        fail("count", f"{len(clusters)} clusters in the layout, {len(planned)} planned")
    for index, members in sorted(clusters.items()):
        kinds = {member: base for member, (base, _, _, _) in members.items()}
        if kinds != mix:
            missing = sorted(set(mix) - set(kinds))
            extra = sorted(set(kinds) - set(mix))
            wrong = sorted(f"{member} is {kinds[member]}" for member in set(kinds) & set(mix)
                           if kinds[member] != mix[member])
            fail("count", f"cluster {index}: missing {missing}, extra {extra}, {wrong}")
        for member, (base, master, _, _) in members.items():
            if member.startswith("flop") and base != args.flop:
                fail("count", f"spare_{index:02d}_{member} is a {master}; a spare flop must be {args.flop}")
    if len(flavours) != 1:
        fail("count", f"the spares mix threshold flavours: {flavours}")
    total = sum(len(members) for members in clusters.values())
    by_kind = {}
    for members in clusters.values():
        for base, _, _, _ in members.values():
            by_kind[base] = by_kind.get(base, 0) + 1
    print(f"figure spare_clusters {len(clusters)}")
    print(f"figure spare_cells {total}")
    print("figure spare_cells_by_kind " + " ".join(f"{kind}={count}" for kind, count in sorted(by_kind.items())))

    # ------------------------------------------------------------------------
    # Cover: every standard-cell site within the radius of a cluster's centre
    # ------------------------------------------------------------------------
    centres = []
    for index, members in sorted(clusters.items()):
        if index == args.drop:
            continue
        boxes = []
        for base, master, x, y in members.values():
            if master not in cells or cells[master].size is None:
                stop(f"no size for {master} in the LEF files")
            width, height = (round(value * units) for value in cells[master].size)
            boxes.append((x, y, x + width, y + height))
        centres.append(((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                        (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2))
    floor = Floor(read_rows(args.layout))
    worst, site = floor.worst(centres)
    print(f"figure spare_cover_um {worst / units:.2f} at site ({site[0] / units:.2f}, {site[1] / units:.2f})")
    if worst > args.radius * units:
        fail("cover", f"the site at ({site[0] / units:.2f}, {site[1] / units:.2f}) is {worst / units:.2f} um "
                      f"from the nearest cluster, over {args.radius} um")

    # ------------------------------------------------------------------------
    # Ties and open outputs
    # ------------------------------------------------------------------------
    on_net = {}
    for net, pins in nets.items():
        for pin in pins:
            on_net[pin] = net
    tied = 0
    for index, members in sorted(clusters.items()):
        stem = f"spare_{index:02d}"
        for member, (base, master, _, _) in members.items():
            name = f"{stem}_{member}"
            if master not in cells:
                stop(f"no pins of {master} in the LEF files")
            cell = cells[master]
            for pin, direction in [(pin, "INPUT") for pin in cell.inputs()] + [(pin, "OUTPUT") for pin in cell.outputs()]:
                net = on_net.get((name, pin))
                if direction == "OUTPUT" and base in TIES.values():
                    level = next(level for level, cell in TIES.items() if cell == base)
                    if net != f"{stem}_{level}":
                        fail("ties", f"{name}/{pin} drives {net}, not its cluster's {stem}_{level}")
                        continue
                    foreign = [p for p in nets[net] if not p[0].startswith(stem + "_")]
                    if foreign:
                        fail("ties", f"{net} reaches {foreign[0][0]}/{foreign[0][1]} outside its cluster")
                elif direction == "OUTPUT":
                    if net is not None and len(nets[net]) > 1:
                        fail("ties", f"{name}/{pin} is not open: it drives {net}")
                elif pin == "CLK":
                    if net is None or net.startswith("spare_"):
                        fail("ties", f"{name}/CLK is on {net}, not on a leaf of the clock tree")
                else:
                    if net not in (f"{stem}_one", f"{stem}_zero"):
                        fail("ties", f"{name}/{pin} is on {net}, not held by its cluster's tie cells")
                    else:
                        tied += 1
    print(f"figure spare_inputs_tied {tied}")

    # ------------------------------------------------------------------------
    # No spare flop in a scan chain
    # ------------------------------------------------------------------------
    chain_text = open(args.chains).read()
    chained = 0
    for index, members in sorted(clusters.items()):
        for member in members:
            if not member.startswith("flop"):
                continue
            name = f"spare_{index:02d}_{member}"
            if re.search(rf"(^|[\s{{}}]){re.escape(name)}($|[\s{{}}])", chain_text, re.M):
                fail("chains", f"{name} is in the chain map")
                chained += 1
            for pin in ("SI", "SE"):
                net = on_net.get((name, pin))
                if net is None or not net.startswith(f"spare_{index:02d}_"):
                    fail("chains", f"{name}/{pin} is on {net}, not on its cluster's tie")
                    chained += 1
    print(f"figure spare_flops_in_chains {chained}")

    for line in failures:
        print(line)
    if failures:
        sys.exit(1)
    print(f"pass spare check: {len(clusters)} clusters of {len(mix)} cells, every site within {worst / units:.2f} um "
          f"of one, {tied} inputs tied, outputs open, no spare flop in a chain")


if __name__ == "__main__":
    main()
