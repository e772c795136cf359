#!/usr/bin/env python3
# ============================================================================
# bist_map.py : BIST fail bits, macros and their placement
# ============================================================================

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError, read_cells  # noqa: E402

FAIL_FLOP = re.compile(r"bist\.fail_bits\[(\d+)\]")
ERROR_FLOP = re.compile(r"(.*)\.bist_error(\$.*)?")

# The controller drives the two-port macros from one bus (group 0) and the
# single-port macros from another (group 1).
KINDS = {
    "fakeregfile_128x64": ("two-port 128x64", 0),
    "fakeram_256x64": ("single-port 256x64", 1),
}


class MapError(Exception):
    pass


def contents(instance):
    match = re.fullmatch(r"copy\.buffer\[(\d+)\]\.memory\.macro", instance)
    if match:
        k = int(match.group(1))
        return f"copy-buffer bytes {8 * k} to {8 * k + 7}"
    match = re.fullmatch(r"held_queue\.memory\[(\d+)\]\.entries\.macro", instance)
    if match:
        k = int(match.group(1))
        data = "held headers" if k % 2 == 0 else "next pointers"
        first = 128 * (k // 2)
        return f"{data}, entries {first} to {first + 127}"
    match = re.fullmatch(r"desc_queue\.bank\[(\d+)\]\.memory\.macro", instance)
    if match:
        half = int(match.group(1))
        return f"descriptor bits {64 * half + 63} to {64 * half}"
    raise MapError(f"macro {instance} belongs to no known memory")


def cone(netlist, instance, pin):
    """Registers, macros and ports that reach one input pin through logic alone."""
    reached = set()
    seen = set()
    pending = [netlist.net_of(instance, pin)]
    while pending:
        net = pending.pop()
        if net in seen or net.startswith("constant "):
            continue
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None:
            raise MapError(f"net {net} in the cone of {instance}/{pin} has no driver")
        if source[0] == "port":
            reached.add(("port", source[1]))
        elif source[0] == "assign":
            pending.append(source[1])
        else:
            driver = source[1]
            cell = netlist.cell_of(driver)
            if cell.is_sequential():
                reached.add(("block" if cell.kind == "BLOCK" else "register", driver))
            else:
                pending.extend(netlist.net_of(driver, input_pin) for input_pin in cell.inputs())
    return reached


def read_placements(path, cells):
    units = None
    placements = {}
    section = False
    with open(path) as design:
        for line in design:
            if not section:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                section = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if len(words) < 3 or words[0] != "-" or words[2] not in cells or cells[words[2]].kind != "BLOCK":
                continue
            match = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if not match:
                raise MapError(f"macro {words[1]} has no placement on its DEF line")
            name = re.sub(r"\\(.)", r"\1", words[1])
            placements[name] = (words[2], int(match.group(2)), int(match.group(3)), match.group(4), match.group(1))
    if units is None or not section:
        raise MapError(f"{path} has no units or no components")
    return units, placements


def main():
    parser = argparse.ArgumentParser(description="BIST fail bits and macro placement")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        cells = read_cells(args.lef)
        netlist = Netlist(args.netlist, cells)
        units, placements = read_placements(args.design, cells)

        macros = {name for name, (cell, _) in netlist.instances.items() if cells[cell].kind == "BLOCK"}
        if macros != set(placements):
            raise MapError(f"netlist macros {sorted(macros ^ set(placements))} are not placed in the DEF, or the reverse")

        fail_flops = {}
        for name in netlist.instances:
            match = FAIL_FLOP.match(name)
            if match:
                bit = int(match.group(1))
                if bit in fail_flops:
                    raise MapError(f"fail bit {bit} has two registers")
                fail_flops[bit] = name
        if sorted(fail_flops) != list(range(len(macros))):
            raise MapError(f"fail bits {sorted(fail_flops)} for {len(macros)} macros")

        # Fail bit, collar error register, macro
        rows = []
        for bit, flop in sorted(fail_flops.items()):
            errors = [driver for kind, driver in cone(netlist, flop, "D")
                      if kind == "register" and ERROR_FLOP.fullmatch(driver)]
            if len(errors) != 1:
                raise MapError(f"fail bit {bit} is set from {len(errors)} collar error registers: {errors}")
            blocks = [driver for kind, driver in cone(netlist, errors[0], "D") if kind == "block"]
            if len(blocks) != 1:
                raise MapError(f"error register {errors[0]} compares {len(blocks)} macros: {blocks}")
            macro = blocks[0]
            prefix = ERROR_FLOP.fullmatch(errors[0]).group(1)
            if not macro.startswith(prefix + "."):
                raise MapError(f"error register {errors[0]} compares {macro}, outside its own collar")
            cell, x, y, orientation, status = placements[macro]
            width, height = cells[cell].size
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            kind, group = KINDS[cell]
            rows.append({
                "bit": bit,
                "register": f"BIST_FAIL[{bit}]",
                "instance": macro,
                "cell": cell,
                "kind": kind,
                "group": group,
                "contents": contents(macro),
                "error_register": errors[0],
                "x_um": f"{x / units:.3f}",
                "y_um": f"{y / units:.3f}",
                "width_um": f"{width:.3f}",
                "height_um": f"{height:.3f}",
                "orientation": orientation,
                "status": status,
            })
        mapped = [row["instance"] for row in rows]
        if len(set(mapped)) != len(mapped) or set(mapped) != macros:
            raise MapError(f"fail bits map to {len(set(mapped))} distinct macros of {len(macros)}")
    except (OSError, KeyError, NetlistError, MapError) as error:
        print(f"FAIL bist map: {error}")
        return 1

    temporary = args.out + ".tmp"
    with open(temporary, "w", newline="") as out:
        table = csv.DictWriter(out, fieldnames=list(rows[0]), lineterminator="\n")
        table.writeheader()
        table.writerows(rows)
    os.replace(temporary, args.out)

    for row in rows:
        print(f"figure bit {row['bit']:2d}: {row['instance']:40s} group {row['group']} "
              f"at {row['x_um']}, {row['y_um']} {row['orientation']}")
    print(f"pass bist map: {len(rows)} fail bits, each on its own macro through its collar's error register")
    return 0


if __name__ == "__main__":
    sys.exit(main())
