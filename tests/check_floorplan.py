#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
import json
import os
import re
import sys

# Targets of the specification
UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.03
ASPECT_RATIO = 1.2
ASPECT_TOLERANCE = 0.01
CHAINS = 16
CHAIN_TOLERANCE = 0.05
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYERS = {"M8", "M9"}
RAIL_LAYERS = {"M1", "M2"}
MACRO_STRAP_LAYER = "M5"
COPY_MACROS = 8
HELD_MACROS = 4
DESC_MACROS = 2
COPY_BITS = 64
DESC_EDGE_DISTANCE = 10.0

PIN_SIDES = [
    ("tiera_", "south"),
    ("tierb_", "north"),
    ("acc_", "west"),
    ("mmu_", "west"),
    ("desc_", "east"),
    ("s_axi_", "east"),
    ("scan_", "east"),
    ("test_mode", "east"),
    ("bist_", "east"),
    ("core_clk", "east"),
    ("core_rst_n", "east"),
    ("axi_rst_n", "east"),
    ("axi_clk_phase", "east"),
]

# DEF orientations whose pin edge (the macro's left edge in R0) faces east
EAST_FACING = {"FN", "S"}


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, condition, group, message):
        if condition:
            print(f"pass {group}: {message}")
        else:
            print(f"FAIL {group}: {message}")
            self.count += 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_report(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(.+?)\s{2,}(\S+)", line.rstrip())
            if match:
                values[match.group(1).strip()] = match.group(2)
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_sections(path):
    sections = {}
    current = None
    units = 1000
    die = None
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = numbers
            elif words[0] == "ROW":
                rows.append(words)
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) >= 2:
                current = words[0]
                sections[current] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            elif current:
                sections[current].append(line)
    return units, die, rows, sections


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def parse_components(lines, units):
    components = {}
    for statement in statements(lines):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if match:
            name, master, _, x, y, orientation = match.groups()
            components[name] = (master, int(x) / units, int(y) / units, orientation)
    return components


def parse_pins(lines, units):
    pins = {}
    for statement in statements(lines):
        name = re.match(r"-\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        if name and layer and place:
            pins[name.group(1)] = (layer.group(1), int(place.group(2)) / units, int(place.group(3)) / units,
                                   use.group(1) if use else "SIGNAL")
    return pins


def parse_nets(lines):
    nets = {}
    for statement in statements(lines):
        name = re.match(r"-\s+(\S+)", statement)
        if name:
            nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split(" + ")[0])
    return nets


def special_layers(lines, units):
    layers = set()
    m5_boxes = []
    for line in lines:
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)([^;]*)", line):
            # Via stacks and their fill patches are not straps
            if len(re.findall(r"\(", match.group(3))) < 2 or "DRCFILL" in match.group(3):
                continue
            layers.add(match.group(1))
            if match.group(1) == MACRO_STRAP_LAYER:
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", match.group(3))
                m5_boxes.append(points)
    return layers, m5_boxes


def apply_case(case, pins, die):
    for name, side in case.get("move_pins", {}).items():
        layer, x, y, use = pins[name]
        x0, y0, x1, y1 = die
        position = {"south": (x, y0), "north": (x, y1), "west": (x0, y), "east": (x1, y)}[side]
        pins[name] = (layer, position[0], position[1], use)


def side_of(x, y, die):
    x0, y0, x1, y1 = die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def chain_loads(net, nets, components, terminal_of):
    """Scan inputs and ports that a net reaches, through buffers."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for instance, pin in nets.get(current, []):
            master = components.get(instance, ("",))[0]
            if instance == "PIN":
                found.append(("PIN", pin))
            elif pin == "SI" and master.startswith("SDFH"):
                found.append((instance, pin))
            elif pin == "A" and master.startswith("BUF"):
                pending.append(terminal_of.get((instance, "Y")))
    return found


def trace_chain(index, nets, components, terminal_of):
    length = 0
    last = None
    net = terminal_of.get(("PIN", f"scan_in[{index}]"))
    seen = set()
    while net is not None:
        loads = [load for load in chain_loads(net, nets, components, terminal_of) if load[0] != "PIN" or load[1] == f"scan_out[{index}]"]
        if ("PIN", f"scan_out[{index}]") in loads:
            return length, last, True
        flops = [instance for instance, _ in loads if instance != "PIN"]
        if len(flops) != 1 or flops[0] in seen:
            return length, last, False
        last = flops[0]
        seen.add(last)
        length += 1
        net = terminal_of.get((last, "QN"))
    return length, last, False


def main():
    parser = argparse.ArgumentParser(description="placed design against floorplan and scan targets")
    parser.add_argument("--build", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--case", help="fault case: edits applied to the placed design before checking")
    arguments = parser.parse_args()

    failures = Failures()
    def_path = os.path.join(arguments.build, "place", "pme.def")
    for path in (def_path, arguments.settings,
                 os.path.join(arguments.build, "floorplan", "floorplan.rpt"),
                 os.path.join(arguments.build, "scan_swap", "scan_swap.rpt")):
        if not os.path.exists(path):
            print(f"FAIL input: {path} is missing")
            return 1

    settings = read_settings(arguments.settings)
    report = read_report(os.path.join(arguments.build, "floorplan", "floorplan.rpt"))
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in os.listdir(platform)
            if name.startswith("asap7sc7p5t_28_") or name.startswith("fake")]
    sizes = read_lef_sizes(lefs)
    units, die_numbers, rows, sections = def_sections(def_path)
    die = [value / units for value in (min(die_numbers[0::2]), min(die_numbers[1::2]),
                                       max(die_numbers[0::2]), max(die_numbers[1::2]))]
    components = parse_components(sections["COMPONENTS"], units)
    pins = parse_pins(sections["PINS"], units)
    nets = parse_nets(sections["NETS"])
    supply_layers, m5_boxes = special_layers(sections["SPECIALNETS"], units)
    if arguments.case:
        with open(arguments.case) as handle:
            apply_case(json.load(handle), pins, die)

    # Settings of the flow
    failures.check(float(settings["utilization"]) == UTILIZATION, "settings", f"utilization {settings['utilization']}")
    failures.check(float(settings["aspect_ratio"]) == ASPECT_RATIO, "settings", f"aspect ratio {settings['aspect_ratio']}")
    low, high = settings["signal_layers"].split("-")
    failures.check(int(low[1:]) >= 1 and int(high[1:]) == TOP_SIGNAL_LAYER, "settings", f"signal layers {settings['signal_layers']}")
    failures.check(int(settings["scan_chains"]) == CHAINS, "settings", f"{settings['scan_chains']} scan chains")
    failures.check(float(settings["scan_tolerance"]) <= CHAIN_TOLERANCE, "settings", f"chain tolerance {settings['scan_tolerance']}")

    # Outline
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    ratio = die_width / die_height
    failures.check(abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO, "outline",
                   f"die {die_width:.3f} x {die_height:.3f} um, ratio {ratio:.4f}")
    core_x0 = float(report["core x0"])
    core_y0 = float(report["core y0"])
    core_width = float(report["core width"])
    core_height = float(report["core height"])
    core = (core_x0, core_y0, core_x0 + core_width, core_y0 + core_height)
    row_x = [int(row[3]) / units for row in rows]
    row_y = [int(row[4]) / units for row in rows]
    failures.check(min(row_x) >= core[0] - 1e-6 and min(row_y) >= core[1] - 1e-6, "outline", "rows inside the core")

    # Utilization: placed cells and macros, plus the growth still to come (tree and macro hold buffers)
    macros = {name: value for name, value in components.items() if value[0] in ("fakeregfile_128x64", "fakeram_256x64")}
    cell_area = 0.0
    macro_area = 0.0
    for name, (master, _, _, _) in components.items():
        if master not in sizes:
            print(f"FAIL input: no size for {master}")
            return 1
        width, height = sizes[master]
        if name in macros:
            macro_area += width * height
        elif not master.startswith(("FILLER", "DECAP")):
            cell_area += width * height
    core_area = core_width * core_height
    placed = (cell_area + macro_area) / core_area
    later = float(report["growth, macro hold"]) + float(report["cells, synthesized"].split()[0]) * float(settings["growth_tree"])
    projected = (cell_area + later + macro_area) / core_area
    failures.check(abs(float(report["utilization, planned"]) - UTILIZATION) <= 0.005, "utilization",
                   f"planned {report['utilization, planned']}")
    failures.check(abs(projected - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
                   f"placed {placed:.3f}, with tree and hold buffers to come {projected:.3f}")

    # Macros
    halo = float(settings["halo"])
    boxes = {}
    for name, (master, x, y, orientation) in macros.items():
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
        inside = x >= core[0] and y >= core[1] and x + width <= core[2] + 1e-6 and y + height <= core[3] + 1e-6
        failures.check(inside, "macros", f"{name} inside the core")
    regfiles = sorted((name for name in macros if macros[name][0] == "fakeregfile_128x64"), key=lambda name: macros[name][1])
    rows_by_y = {}
    for name in regfiles:
        rows_by_y.setdefault(round(macros[name][2], 3), []).append(name)
    copy_row = max(rows_by_y.values(), key=len)
    copy_row.sort(key=lambda name: macros[name][1])
    held = [name for name in regfiles if name not in copy_row]
    descriptors = [name for name in macros if macros[name][0] == "fakeram_256x64"]
    failures.check(len(copy_row) == COPY_MACROS, "macros", f"{len(copy_row)} copy-buffer macros in one row")
    failures.check(len(held) == HELD_MACROS, "macros", f"{len(held)} held-queue macros")
    failures.check(len(descriptors) == DESC_MACROS, "macros", f"{len(descriptors)} descriptor macros")
    middle = (core[1] + core[3]) / 2
    if copy_row:
        box = boxes[copy_row[0]]
        failures.check(box[1] < middle < box[3], "macros", "copy-buffer row across the middle")
    for index, name in enumerate(copy_row):
        facing = "east" if macros[name][3] in EAST_FACING else "west"
        expected = "east" if index % 2 == 0 else "west"
        failures.check(facing == expected, "orientation", f"copy macro {index} pins face {facing}")
    for index in range(0, len(copy_row) - 1, 2):
        channel = boxes[copy_row[index + 1]][0] - boxes[copy_row[index]][2]
        failures.check(channel >= 2 * halo, "orientation", f"copy pair {index // 2} shares a {channel:.2f} um pin channel")
    for name in held:
        failures.check(boxes[name][2] <= (die[0] + die[2]) / 2, "macros", f"held macro {name} in the west half")
    for name in descriptors:
        failures.check(core[2] - boxes[name][2] <= DESC_EDGE_DISTANCE and macros[name][3] in ("N", "FS"), "macros",
                       f"descriptor macro {name} at the east edge, pins west")

    # Keep-outs: no cell within a macro's halo
    intruders = 0
    for name, (master, x, y, _) in components.items():
        if name in macros:
            continue
        width, height = sizes[master]
        for box in boxes.values():
            if x < box[2] + halo - 1e-3 and box[0] - halo + 1e-3 < x + width and y < box[3] + halo - 1e-3 and box[1] - halo + 1e-3 < y + height:
                intruders += 1
    failures.check(intruders == 0, "keep-out", f"{intruders} cells within {halo} um of a macro")

    # Pin sides
    wrong = []
    unassigned = []
    for name, (layer, x, y, use) in pins.items():
        if use != "SIGNAL":
            continue
        expected = next((side for prefix, side in PIN_SIDES if name.startswith(prefix)), None)
        if expected is None:
            unassigned.append(name)
        elif side_of(x, y, die) != expected:
            wrong.append(f"{name} on the {side_of(x, y, die)} edge")
    failures.check(not unassigned, "pin side", f"{len(unassigned)} ports of no interface {unassigned[:5]}")
    failures.check(not wrong, "pin side", f"{len(wrong)} ports on a wrong edge {wrong[:5]}")

    # Tier data pins over their copy-buffer column
    for bus in ("tiera_rdata_data", "tiera_wdata", "tierb_rdata_data", "tierb_wdata"):
        for column, name in enumerate(copy_row):
            xs = [pins[f"{bus}[{bit}]"][1] for bit in range(column * COPY_BITS, (column + 1) * COPY_BITS)
                  if f"{bus}[{bit}]" in pins]
            centre = (boxes[name][0] + boxes[name][2]) / 2
            failures.check(len(xs) == COPY_BITS and min(xs) <= centre <= max(xs), "pin order",
                           f"{bus} column {column} over copy macro {column}")

    # Layers
    for name, (layer, _, _, use) in pins.items():
        number = int(layer[1:]) if layer.startswith("M") else 99
        if use == "SIGNAL" and number > TOP_SIGNAL_LAYER:
            failures.check(False, "layers", f"signal pin {name} on {layer}")
        if use in ("POWER", "GROUND") and layer not in SUPPLY_LAYERS:
            failures.check(False, "layers", f"supply pin {name} on {layer}")
    allowed = SUPPLY_LAYERS | RAIL_LAYERS | {MACRO_STRAP_LAYER}
    failures.check(supply_layers <= allowed, "layers", f"supply wires on {sorted(supply_layers)}")
    stray = 0
    for points in m5_boxes:
        xs = [int(x) / units for x, _ in points if x != "*"]
        ys = [int(y) / units for _, y in points if y != "*"]
        if not any(b[0] - halo <= min(xs) and max(xs) <= b[2] + halo and b[1] - halo <= min(ys) and max(ys) <= b[3] + halo
                   for b in boxes.values()):
            stray += 1
    failures.check(stray == 0, "layers", f"{stray} M5 supply straps away from the macros")

    # Scan chains
    terminal_of = {}
    for net, terminals in nets.items():
        for instance, pin in terminals:
            terminal_of[(instance, pin)] = net
    synchronizers = set()
    with open(os.path.join(arguments.build, "scan_swap", "scan_swap.rpt")) as handle:
        for line in handle:
            match = re.match(r"^synchronizer first\s+(\S+)", line)
            if match:
                synchronizers.add(match.group(1))
    lengths = []
    for index in range(CHAINS):
        length, last, reaches_out = trace_chain(index, nets, components, terminal_of)
        failures.check(length > 0 and reaches_out, "chains", f"chain {index}: {length} flops from scan_in to scan_out")
        failures.check(last not in synchronizers, "chains", f"chain {index} ends on {last}")
        lengths.append(length)
    if lengths and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        failures.check(spread <= CHAIN_TOLERANCE, "chains", f"lengths {min(lengths)} to {max(lengths)}, spread {100 * spread:.2f}%")

    print(f"{failures.count} failures")
    return 1 if failures.count else 0


if __name__ == "__main__":
    sys.exit(main())
