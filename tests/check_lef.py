#!/usr/bin/env python3
# ============================================================================
# check_lef.py : abstract view against the routed DEF
# ============================================================================

import argparse
import os
import re
import sys

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
STRAP_LAYER = "M8"
SUPPLY_LAYER = "M9"
OBS_LAYERS = SIGNAL_LAYERS + [STRAP_LAYER, SUPPLY_LAYER]
AREA_TOLERANCE = 0.001
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/asap7_tech_1x_201209.lef")
EDGES = ["west", "east", "south", "north"]
NUMBER = r"-?\d+(?:\.\d+)?"


class ParseError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


# ----------------------------------------------------------------------------
# LEF reader
# ----------------------------------------------------------------------------
def read_lef(path):
    macro = {"name": None, "class": None, "size": None, "origin": (0.0, 0.0), "foreign": None,
             "pins": {}, "obs": []}
    context = []
    pin = None
    layer = None
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = " ".join(raw.split("#", 1)[0].split())
            if not line:
                continue
            words = line.rstrip(";").split()
            top = context[-1] if context else None

            if top is None:
                if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                    continue
                if line == "UNITS":
                    context.append("units")
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    if macro["name"] is not None:
                        raise ParseError(f"line {number}: second MACRO {words[1]}")
                    macro["name"] = words[1]
                    context.append("macro")
                    continue
                if line == "END LIBRARY":
                    continue
            elif top == "units":
                if re.fullmatch(r"DATABASE MICRONS \d+ ;", line):
                    continue
                if line == "END UNITS":
                    context.pop()
                    continue
            elif top == "macro":
                if words[0] == "CLASS" and len(words) == 2:
                    macro["class"] = words[1]
                    continue
                if words[0] == "FOREIGN":
                    macro["foreign"] = words[1]
                    continue
                match = re.fullmatch(rf"ORIGIN ({NUMBER}) ({NUMBER}) ;", line)
                if match:
                    macro["origin"] = (float(match.group(1)), float(match.group(2)))
                    continue
                match = re.fullmatch(rf"SIZE ({NUMBER}) BY ({NUMBER}) ;", line)
                if match:
                    macro["size"] = (float(match.group(1)), float(match.group(2)))
                    continue
                if words[0] in ("SYMMETRY", "SITE"):
                    continue
                if words[0] == "PIN" and len(words) == 2:
                    pin = Pin(words[1])
                    if pin.name in macro["pins"]:
                        raise ParseError(f"line {number}: pin {pin.name} given twice")
                    macro["pins"][pin.name] = pin
                    context.append("pin")
                    continue
                if line == "OBS":
                    context.append("obs")
                    continue
                if words == ["END", macro["name"]]:
                    context.pop()
                    continue
            elif top == "pin":
                if words[0] == "DIRECTION" and len(words) == 2:
                    pin.direction = words[1]
                    continue
                if words[0] == "USE" and len(words) == 2:
                    pin.use = words[1]
                    continue
                if words[0] == "SHAPE" or words[0].startswith("ANTENNA"):
                    continue
                if line == "PORT":
                    context.append("port")
                    layer = None
                    continue
                if words == ["END", pin.name]:
                    context.pop()
                    pin = None
                    continue
            elif top in ("port", "obs"):
                match = re.fullmatch(r"LAYER (\S+) ;", line)
                if match:
                    layer = match.group(1)
                    continue
                match = re.fullmatch(rf"RECT ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;", line)
                if match and layer is not None:
                    rect = tuple(float(value) for value in match.groups())
                    if top == "port":
                        pin.shapes.append((layer, rect))
                    else:
                        macro["obs"].append((layer, rect))
                    continue
                if line == "END":
                    context.pop()
                    layer = None
                    continue
            raise ParseError(f"line {number}: {raw.rstrip()}")
    if context:
        raise ParseError(f"file ends inside {context[-1]}")
    return macro


# ----------------------------------------------------------------------------
# DEF reader: die area and pins only
# ----------------------------------------------------------------------------
def transform(orientation, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]


def place_shapes(pin, location, orientation, shapes, units):
    if location is None:
        raise ParseError(f"pin {pin.name} has no placement")
    for layer, (x1, y1, x2, y2) in shapes:
        ax, ay = transform(orientation, x1, y1)
        bx, by = transform(orientation, x2, y2)
        rect = (min(ax, bx) + location[0], min(ay, by) + location[1],
                max(ax, bx) + location[0], max(ay, by) + location[1])
        pin.shapes.append((layer, tuple(value / units for value in rect)))


def read_def(path):
    units = None
    die = None
    pins = {}
    in_pins = False
    ended = False
    pin = None
    shapes = []
    location = None
    orientation = None
    layer_rect = re.compile(rf"\+ LAYER (\S+)(?: \+ MASK \d+)? \( ({NUMBER}) ({NUMBER}) \) \( ({NUMBER}) ({NUMBER}) \)")
    placement = re.compile(rf"\+ (?:FIXED|PLACED|COVER) \( ({NUMBER}) ({NUMBER}) \) (\w+)")
    with open(path) as design:
        for number, raw in enumerate(design, 1):
            line = " ".join(raw.split())
            if not in_pins:
                match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                if match:
                    units = int(match.group(1))
                elif line.startswith("DIEAREA"):
                    points = re.findall(rf"\( ({NUMBER}) ({NUMBER}) \)", line)
                    if len(points) != 2:
                        raise ParseError(f"line {number}: die area is not a rectangle: {line}")
                    die = [float(value) for point in points for value in point]
                elif re.fullmatch(r"PINS \d+ ;", line):
                    in_pins = True
                continue

            if line == "END PINS":
                if pin is not None:
                    place_shapes(pin, location, orientation, shapes, units)
                ended = True
                break
            if line.startswith("- "):
                if pin is not None:
                    place_shapes(pin, location, orientation, shapes, units)
                match = re.match(r"- (\S+) \+ NET \S+( \+ SPECIAL)? \+ DIRECTION (\w+) \+ USE (\w+)\s*;?$", line)
                if not match:
                    raise ParseError(f"line {number}: {line}")
                pin = Pin(match.group(1))
                pin.direction = match.group(3)
                pin.use = match.group(4)
                pins[pin.name] = pin
                shapes, location, orientation = [], None, None
                continue
            if pin is None:
                raise ParseError(f"line {number}: {line}")
            rest = line
            while rest:
                match = layer_rect.match(rest)
                if match:
                    shapes.append((match.group(1), tuple(float(value) for value in match.groups()[1:])))
                    rest = rest[match.end():].strip()
                    continue
                match = placement.match(rest)
                if match:
                    location = (float(match.group(1)), float(match.group(2)))
                    orientation = match.group(3)
                    rest = rest[match.end():].strip()
                    continue
                if rest.startswith("+ PORT"):
                    rest = rest[len("+ PORT"):].strip()
                    continue
                if rest == ";":
                    break
                raise ParseError(f"line {number}: {line}")
    if units is None or die is None:
        raise ParseError("no UNITS or DIEAREA before the pins")
    if not ended:
        raise ParseError("no complete PINS section")
    die = [value / units for value in die]
    return die, pins


# ----------------------------------------------------------------------------
# DEF special wiring on M8 and M9, with the vias it places
# ----------------------------------------------------------------------------
def read_tech_vias(path):
    vias = {}
    name = layer = None
    with open(path) as lef:
        for raw in lef:
            words = raw.split("#", 1)[0].replace(";", " ").split()
            if words[:1] == ["VIA"] and name is None:
                name, layer = words[1], None
                vias[name] = []
            elif name is not None and words == ["END", name]:
                name = None
            elif name is not None and words[:1] == ["LAYER"]:
                layer = words[1]
            elif name is not None and words[:1] == ["RECT"]:
                vias[name].append((layer, tuple(float(value) for value in words[1:5])))
    if not vias:
        raise ParseError(f"no VIA in {path}")
    return vias


def generated_via(name, line, number):
    options = dict((key, value.split()) for key, value in re.findall(r"\+ (\w+) ([^+;]*)", line))
    rects = re.findall(rf"\+ RECT (\S+) (?:\+ MASK \d+ )?\( ({NUMBER}) ({NUMBER}) \) \( ({NUMBER}) ({NUMBER}) \)", line)
    if rects and "VIARULE" not in options:
        return [(layer, tuple(float(value) for value in rect)) for layer, *rect in rects]
    if rects or set(options) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"}:
        raise ParseError(f"line {number}: via {name}: {line}")
    rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
    cut_x, cut_y = (float(value) for value in options["CUTSIZE"])
    space_x, space_y = (float(value) for value in options["CUTSPACING"])
    enclosure = [float(value) for value in options["ENCLOSURE"]]
    origin = [float(value) for value in options.get("ORIGIN", ["0", "0"])]
    offset = [float(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    shapes = []
    for side, layer in enumerate((options["LAYERS"][0], options["LAYERS"][2])):
        x = origin[0] + offset[2 * side]
        y = origin[1] + offset[2 * side + 1]
        grow_x, grow_y = enclosure[2 * side], enclosure[2 * side + 1]
        shapes.append((layer, (x - width / 2 - grow_x, y - height / 2 - grow_y,
                               x + width / 2 + grow_x, y + height / 2 + grow_y)))
    return shapes


def read_wiring(path, tech_vias, layers):
    units = None
    vias = {}
    shapes = {layer: [] for layer in layers}
    regular = set()
    section = None
    point = rf"\( ({NUMBER}|\*) ({NUMBER}|\*) \)"
    segment = re.compile(rf"(?:\+ ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \w+)?(?: \+ MASK \d+)? {point} {point}( ;)?")
    via = re.compile(rf"(?:\+ ROUTED|NEW) (\S+) 0(?: \+ SHAPE \w+)?(?: \+ MASK \d+)? {point} (\S+)(?: N)?( ;)?")
    header = re.compile(r"- \S+(?: \( \S+ \S+ \))*(?: \+ USE \w+)?")
    routed = re.compile(r"(?:ROUTED|FIXED|COVER|NEW) (\S+)")
    with open(path) as design:
        for number, raw in enumerate(design, 1):
            line = " ".join(raw.split())
            if section is None:
                match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                if match:
                    units = int(match.group(1))
                match = re.fullmatch(r"(VIAS|SPECIALNETS|NETS) \d+ ;", line)
                if match:
                    section = match.group(1)
                continue
            if line == f"END {section}":
                if section == "NETS":
                    break
                section = None
                continue
            if section == "VIAS":
                match = re.fullmatch(r"- (\S+) (.*;)", line)
                if not match:
                    raise ParseError(f"line {number}: {line}")
                vias[match.group(1)] = generated_via(match.group(1), match.group(2), number)
            elif section == "NETS":
                regular.update(layer for layer in routed.findall(line) if layer in layers)
            elif header.fullmatch(line) or line == ";":
                continue
            elif segment.fullmatch(line):
                match = segment.fullmatch(line)
                layer, width = match.group(1), float(match.group(2))
                x1, y1, x2, y2 = match.group(3, 4, 5, 6)
                x1, y1 = float(x1), float(y1)
                x2 = x1 if x2 == "*" else float(x2)
                y2 = y1 if y2 == "*" else float(y2)
                if layer not in layers:
                    continue
                if x1 == x2:
                    shapes[layer].append((x1 - width / 2, min(y1, y2), x1 + width / 2, max(y1, y2)))
                elif y1 == y2:
                    shapes[layer].append((min(x1, x2), y1 - width / 2, max(x1, x2), y1 + width / 2))
                else:
                    raise ParseError(f"line {number}: diagonal wire: {line}")
            elif via.fullmatch(line):
                match = via.fullmatch(line)
                x, y, name = float(match.group(2)), float(match.group(3)), match.group(4)
                if name in vias:
                    placed = vias[name]
                elif name in tech_vias and units:
                    placed = [(layer, tuple(value * units for value in rect)) for layer, rect in tech_vias[name]]
                else:
                    raise ParseError(f"line {number}: via {name} is defined neither in the DEF nor in the technology")
                for layer, (x1, y1, x2, y2) in placed:
                    if layer in layers:
                        shapes[layer].append((x + x1, y + y1, x + x2, y + y2))
            else:
                raise ParseError(f"line {number}: {line}")
    if units is None or section != "NETS":
        raise ParseError("no UNITS, or no complete NETS section")
    return {layer: [tuple(value / units for value in rect) for rect in rects] for layer, rects in shapes.items()}, regular


# ----------------------------------------------------------------------------
# Edges and comparison
# ----------------------------------------------------------------------------
def close(a, b):
    return abs(a - b) < 0.0005


def edge_of(rect, box):
    x1, y1, x2, y2 = rect
    left, bottom, right, top = box
    touched = []
    if close(x1, left):
        touched.append("west")
    if close(x2, right):
        touched.append("east")
    if close(y1, bottom):
        touched.append("south")
    if close(y2, top):
        touched.append("north")
    return touched[0] if len(touched) == 1 else "none"


def pin_places(pin, box):
    places = set()
    for layer, rect in pin.shapes:
        places.add((edge_of(rect, box), layer))
    return places


def rounded(shapes):
    return sorted((layer, tuple(round(value, 3) for value in rect)) for layer, rect in shapes)


def union_area(rects):
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    pending = sorted(rects, reverse=True)
    active = []
    area = 0.0
    for x1, x2 in zip(edges, edges[1:]):
        while pending and pending[-1][0] <= x1:
            active.append(pending.pop())
        active = [rect for rect in active if rect[2] > x1]
        length, reach = 0.0, None
        for y1, y2 in sorted((rect[1], rect[3]) for rect in active):
            if reach is None or y1 > reach:
                length += y2 - y1
                reach = y2
            elif y2 > reach:
                length += y2 - reach
                reach = y2
        area += length * (x2 - x1)
    return area


def clip(rects, box):
    left, bottom, right, top = box
    result = []
    for x1, y1, x2, y2 in rects:
        x1, y1, x2, y2 = max(x1, left), max(y1, bottom), min(x2, right), min(y2, top)
        if x2 > x1 and y2 > y1:
            result.append((x1, y1, x2, y2))
    return result


def covered_fraction(rects, box):
    left, bottom, right, top = box
    return union_area(clip(rects, box)) / ((right - left) * (top - bottom))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser(description="abstract view against the routed DEF")
    parser.add_argument("--lef", default="build/pme/views/pme.lef")
    parser.add_argument("--def", dest="design", default="build/pme/final/pme.def")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    args = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    try:
        macro = read_lef(args.lef)
        die, def_pins = read_def(args.design)
        wiring, regular = read_wiring(args.design, read_tech_vias(args.tech_lef), [STRAP_LAYER, SUPPLY_LAYER])
    except OSError as error:
        print(f"FAIL missing input: {error}")
        return 1
    except ParseError as error:
        print(f"FAIL unparsed: {error}")
        return 1

    # Outline
    if macro["name"] is None or macro["size"] is None:
        print("FAIL no MACRO with a SIZE in the abstract")
        return 1
    die_size = (die[2] - die[0], die[3] - die[1])
    if close(macro["size"][0], die_size[0]) and close(macro["size"][1], die_size[1]):
        print(f"pass lef size: {macro['size'][0]:.3f} by {macro['size'][1]:.3f} um, the die area")
    else:
        fail(f"size: abstract {macro['size'][0]:.3f} by {macro['size'][1]:.3f} um, "
             f"die {die_size[0]:.3f} by {die_size[1]:.3f} um")
    if macro["class"] == "BLOCK" and macro["foreign"] == macro["name"]:
        print(f"pass lef macro: {macro['name']}, CLASS BLOCK")
    else:
        fail(f"macro header: CLASS {macro['class']}, FOREIGN {macro['foreign']}")

    lef_box = (macro["origin"][0], macro["origin"][1],
               macro["origin"][0] + macro["size"][0], macro["origin"][1] + macro["size"][1])
    shift_x = die[0] - macro["origin"][0]
    shift_y = die[1] - macro["origin"][1]
    for pin in def_pins.values():
        pin.shapes = [(layer, (x1 - shift_x, y1 - shift_y, x2 - shift_x, y2 - shift_y))
                      for layer, (x1, y1, x2, y2) in pin.shapes]
    def_box = (lef_box[0], lef_box[1], lef_box[0] + die_size[0], lef_box[1] + die_size[1])
    lef_pins = macro["pins"]

    # Signal pins
    def_signals = {name: pin for name, pin in def_pins.items() if pin.use not in ("POWER", "GROUND")}
    lef_signals = {name: pin for name, pin in lef_pins.items() if pin.use not in ("POWER", "GROUND")}
    missing = sorted(set(def_signals) - set(lef_signals))
    extra = sorted(set(lef_signals) - set(def_signals))
    for name in missing[:10]:
        fail(f"pin missing: {name} is in the DEF, not in the abstract")
    for name in extra[:10]:
        fail(f"pin extra: {name} is in the abstract, not in the DEF")
    if len(missing) > 10 or len(extra) > 10:
        fail(f"pins: {len(missing)} missing and {len(extra)} extra in all")

    counts = {}
    wrong_place = wrong_shape = wrong_direction = no_edge = 0
    for name in sorted(set(def_signals) & set(lef_signals)):
        def_pin, lef_pin = def_signals[name], lef_signals[name]
        def_places = pin_places(def_pin, def_box)
        lef_places = pin_places(lef_pin, lef_box)
        for side, places in (("def", def_places), ("lef", lef_places)):
            for place in places:
                counts.setdefault(place, {"lef": 0, "def": 0})[side] += 1
        if not lef_pin.shapes or any(edge == "none" for edge, _ in def_places | lef_places):
            no_edge += 1
            if no_edge <= 10:
                fail(f"pin edge: {name} has a shape on no single edge (DEF {sorted(def_places)}, "
                     f"abstract {sorted(lef_places)})")
        elif def_places != lef_places:
            wrong_place += 1
            if wrong_place <= 10:
                fail(f"pin layer or edge: {name} is {sorted(def_places)} in the DEF, {sorted(lef_places)} in the abstract")
        elif rounded(def_pin.shapes) != rounded(lef_pin.shapes):
            wrong_shape += 1
            if wrong_shape <= 10:
                fail(f"pin shape: {name} differs, DEF {rounded(def_pin.shapes)}, abstract {rounded(lef_pin.shapes)}")
        if def_pin.direction != lef_pin.direction:
            wrong_direction += 1
            if wrong_direction <= 10:
                fail(f"pin direction: {name} is {def_pin.direction} in the DEF, {lef_pin.direction} in the abstract")
    common = len(set(def_signals) & set(lef_signals))
    if not (missing or extra or wrong_place or no_edge):
        print(f"pass lef pins: {common} signal pins, each on the DEF's layer and edge")
    if common and not (wrong_shape or wrong_direction or wrong_place or no_edge):
        print(f"pass lef pin shapes: {common} pins with the DEF's rectangles and directions")

    print()
    print(f"{'edge':8s} {'layer':6s} {'lef':>6s} {'def':>6s}")
    order = {edge: index for index, edge in enumerate(EDGES)}
    table_ok = True
    for (edge, layer), count in sorted(counts.items(), key=lambda item: (order.get(item[0][0], 9), item[0][1])):
        mark = "" if count["lef"] == count["def"] else "  differs"
        table_ok = table_ok and not mark
        print(f"{edge:8s} {layer:6s} {count['lef']:6d} {count['def']:6d}{mark}")
    print(f"{'total':8s} {'':6s} {sum(c['lef'] for c in counts.values()):6d} {sum(c['def'] for c in counts.values()):6d}")
    print()
    if table_ok and counts:
        print("pass lef pin counts: every edge and layer as in the DEF")
    else:
        fail("pin counts: the abstract's counts by edge and layer differ from the DEF's")
    for pin in lef_signals.values():
        bad = sorted({layer for layer, _ in pin.shapes} - set(SIGNAL_LAYERS))
        if bad:
            fail(f"pin layer: signal pin {pin.name} on {', '.join(bad)}, outside M1 to M7")

    # Supply pins
    def_supplies = {name for name, pin in def_pins.items() if pin.use in ("POWER", "GROUND")}
    lef_supplies = {name: pin for name, pin in lef_pins.items() if pin.use in ("POWER", "GROUND")}
    uses = {pin.use for pin in lef_supplies.values()}
    supply_ok = uses == {"POWER", "GROUND"} and set(lef_supplies) == def_supplies
    if not supply_ok:
        fail(f"supply pins: abstract {sorted(lef_supplies)}, DEF {sorted(def_supplies)}")
    for pin in lef_supplies.values():
        layers = {layer for layer, _ in pin.shapes}
        if layers != {SUPPLY_LAYER}:
            supply_ok = False
            fail(f"supply layer: {pin.name} ({pin.use}) on {sorted(layers)}, not on {SUPPLY_LAYER} alone")
    if supply_ok:
        shapes = ", ".join(f"{pin.name} {len(pin.shapes)}" for pin in sorted(lef_supplies.values(), key=lambda p: p.name))
        print(f"pass lef supply pins: {shapes} shapes, all on {SUPPLY_LAYER}")

    # Obstructions
    obs_layers = {}
    for layer, rect in macro["obs"]:
        obs_layers.setdefault(layer, []).append(rect)
    obs_ok = True
    for layer in SIGNAL_LAYERS:
        if layer not in obs_layers:
            obs_ok = False
            fail(f"obstruction: no OBS shape on {layer}")
    outside = [layer for layer, rect in macro["obs"]
               if rect[0] < lef_box[0] - 0.0005 or rect[1] < lef_box[1] - 0.0005
               or rect[2] > lef_box[2] + 0.0005 or rect[3] > lef_box[3] + 0.0005]
    if outside:
        obs_ok = False
        fail(f"obstruction: {len(outside)} OBS shapes outside the outline, on {sorted(set(outside))}")
    cover = {layer: covered_fraction(obs_layers[layer], lef_box) for layer in SIGNAL_LAYERS if layer in obs_layers}
    short = [f"{layer} {100 * share:.2f}%" for layer, share in cover.items() if share < 0.99999]
    if short:
        obs_ok = False
        fail(f"obstruction: outline not covered, {', '.join(short)}")
    if obs_ok:
        shares = ", ".join(f"{layer} {100 * share:.0f}%" for layer, share in cover.items())
        print(f"pass lef obstructions: M1 to M7 covered ({shares} of the outline)")

    others = sorted(set(obs_layers) - set(OBS_LAYERS))
    if others:
        fail(f"obstruction layer: OBS on {', '.join(others)}, outside {OBS_LAYERS[0]} to {OBS_LAYERS[-1]}")
    else:
        print(f"pass lef obstruction layers: {', '.join(sorted(obs_layers, key=OBS_LAYERS.index))}")

    # Straps and supply pins above M7, against the DEF's special wiring
    for layer in wiring:
        wiring[layer] = [(x1 - shift_x, y1 - shift_y, x2 - shift_x, y2 - shift_y) for x1, y1, x2, y2 in wiring[layer]]
    if regular:
        fail(f"regular nets: routed on {', '.join(sorted(regular))}, which the abstract takes from special wiring only")
    outline_area = macro["size"][0] * macro["size"][1]

    straps = obs_layers.get(STRAP_LAYER, [])
    strap_area = union_area(wiring[STRAP_LAYER])
    found = union_area(straps)
    mismatch = 2 * union_area(straps + wiring[STRAP_LAYER]) - found - strap_area
    if not straps:
        fail(f"obstruction: no OBS shape on {STRAP_LAYER}, where the DEF has {len(wiring[STRAP_LAYER])} special wiring shapes")
    elif covered_fraction(straps, lef_box) > 0.999:
        fail(f"obstruction: {STRAP_LAYER} OBS cover the whole outline, the straps "
             f"{100 * strap_area / outline_area:.2f}% of it")
    if straps and mismatch > AREA_TOLERANCE * strap_area:
        fail(f"obstruction: {STRAP_LAYER} OBS differ from the DEF's special wiring: abstract {found:.2f} um2, "
             f"DEF {strap_area:.2f} um2, {mismatch:.2f} um2 in one only")
    elif straps and covered_fraction(straps, lef_box) <= 0.999:
        print(f"pass lef strap obstructions: {len(straps)} OBS shapes on {STRAP_LAYER}, {found:.2f} um2 "
              f"({100 * found / outline_area:.2f}% of the outline), the DEF's {len(wiring[STRAP_LAYER])} "
              f"special wiring shapes within {mismatch:.3f} um2")

    pin_shapes = [(pin.name, rect) for pin in lef_supplies.values() for layer, rect in pin.shapes if layer == SUPPLY_LAYER]
    pin_rects = [rect for _, rect in pin_shapes]
    covering = obs_layers.get(SUPPLY_LAYER, [])
    hits = [(name, rect) for name, rect in pin_shapes if any(overlaps(rect, obs) for obs in covering)]
    if hits:
        fail(f"obstruction over supply pins: OBS on {SUPPLY_LAYER} overlap {len(hits)} of the {len(pin_shapes)} "
             f"shapes of {', '.join(sorted({name for name, _ in hits}))}")
    base = union_area(wiring[SUPPLY_LAYER] + pin_rects)
    loose = base - union_area(pin_rects)
    found = union_area(covering)
    spill = union_area(covering + wiring[SUPPLY_LAYER] + pin_rects) - base
    if abs(found - loose) > AREA_TOLERANCE * max(loose, 1.0) or spill > AREA_TOLERANCE * max(loose, 1.0):
        fail(f"obstruction: {SUPPLY_LAYER} OBS {found:.2f} um2, where the DEF has {loose:.2f} um2 of "
             f"{SUPPLY_LAYER} metal outside the supply pins")
    elif not hits:
        print(f"pass lef supply obstructions: no OBS on the {len(pin_shapes)} {SUPPLY_LAYER} supply pin shapes, "
              f"{found:.2f} um2 of OBS for {loose:.2f} um2 of other {SUPPLY_LAYER} metal")

    if failures:
        print(f"FAIL lef: {len(failures)} findings")
        return 1
    print("pass lef: abstract matches the routed DEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
