#!/usr/bin/env python3
# ============================================================================
# lef_obstructions.py : abstract obstructions from the routed DEF
# ============================================================================

import argparse
import os
import re
import sys

OUTLINE_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SHAPE_LAYERS = ["M8", "M9"]
SUPPLY_LAYER = "M9"
NUMBER = r"-?\d+(?:\.\d+)?"
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_KEYWORDS = {"USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "PROPERTY"}


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Technology: layer order and types, fixed vias
# ----------------------------------------------------------------------------
def read_technology(path):
    layers = []
    types = {}
    vias = {}
    block = None
    via = None
    layer = None
    with open(path) as lef:
        for raw in lef:
            words = raw.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if block is None:
                if words[0] == "LAYER" and len(words) == 2:
                    block = ("layer", words[1])
                    layers.append(words[1])
                elif words[0] == "VIA" and len(words) >= 2:
                    block = ("via", words[1])
                    via = vias.setdefault(words[1], [])
                    layer = None
                elif words[0] in ("VIARULE", "SITE", "MACRO", "SPACING", "NONDEFAULTRULE", "UNITS", "PROPERTYDEFINITIONS"):
                    block = ("other", words[0] if len(words) == 1 else words[1])
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == block[1]:
                block = None
                continue
            if block[0] == "layer" and words[0] == "TYPE":
                types[block[1]] = words[1]
            elif block[0] == "via" and words[0] == "LAYER":
                layer = words[1]
            elif block[0] == "via" and words[0] == "RECT" and layer is not None:
                via.append((layer, tuple(float(value) for value in words[1:5])))
    if not layers:
        raise Failure(f"no layers in {path}")
    return layers, types, vias


# ----------------------------------------------------------------------------
# Cell and macro views: nothing of theirs may reach the shape layers
# ----------------------------------------------------------------------------
def check_cell_layers(paths, high_layers):
    for path in paths:
        with open(path) as lef:
            for number, raw in enumerate(lef, 1):
                match = re.match(r"\s*LAYER\s+(\S+)", raw)
                if match and match.group(1) in high_layers:
                    raise Failure(f"{path} line {number}: a cell shape on {match.group(1)}, which this script does not take")


# ----------------------------------------------------------------------------
# DEF: generated vias, special wiring and regular nets
# ----------------------------------------------------------------------------
def statements(lines, first):
    text = []
    for number, raw in lines:
        if raw.strip().startswith("END "):
            if text:
                raise Failure(f"DEF line {number}: section ends inside a statement")
            return
        text.append(raw)
        if raw.rstrip().endswith(";"):
            yield first, " ".join(text).split()
            text = []
            first = number + 1


def via_shapes(name, words, number):
    options = {}
    index = 0
    while index < len(words):
        key = words[index + 1] if words[index] == "+" and index + 1 < len(words) else None
        arity = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4,
                 "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4}.get(key)
        if arity is None:
            raise Failure(f"DEF line {number}: via {name}: {' '.join(words[index:index + 3])} is not read")
        options[key] = words[index + 2:index + 2 + arity]
        index += 2 + arity
    if not options:
        return []
    rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
    cut_x, cut_y = (float(value) for value in options["CUTSIZE"])
    space_x, space_y = (float(value) for value in options["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (float(value) for value in options["ENCLOSURE"])
    origin_x, origin_y = (float(value) for value in options.get("ORIGIN", ["0", "0"]))
    offsets = [float(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    bottom, cut, top = options["LAYERS"]
    shapes = [(cut, (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y))]
    for layer, grow_x, grow_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                    (top, top_x, top_y, offsets[2], offsets[3])):
        x, y = origin_x + shift_x, origin_y + shift_y
        shapes.append((layer, (x - half_x - grow_x, y - half_y - grow_y, x + half_x + grow_x, y + half_y + grow_y)))
    return shapes


def parse_vias(body):
    vias = {}
    for number, words in body:
        if words[0] != "-":
            raise Failure(f"DEF line {number}: {' '.join(words)}")
        name = words[1]
        rest = words[2:-1]
        shapes = []
        options = []
        index = 0
        while index < len(rest):
            if rest[index] == "+" and rest[index + 1] == "RECT":
                layer = rest[index + 2]
                index += 3
                if rest[index] == "+" and rest[index + 1] == "MASK":
                    index += 3
                points = rest[index:index + 8]
                if len(points) != 8 or points[0] != "(" or points[3] != ")" or points[4] != "(" or points[7] != ")":
                    raise Failure(f"DEF line {number}: via {name}: {' '.join(rest[index:])}")
                shapes.append((layer, (float(points[1]), float(points[2]), float(points[5]), float(points[6]))))
                index += 8
            else:
                options.append(rest[index])
                index += 1
        vias[name] = shapes + via_shapes(name, options, number)
    return vias


def segment(layer, width, start, end, number):
    (x1, y1, extend1), (x2, y2, extend2) = start, end
    half = width / 2
    if x1 == x2:
        low, high = (y1 - extend1, y2 + extend2) if y1 <= y2 else (y2 - extend2, y1 + extend1)
        return (layer, (x1 - half, low, x1 + half, high))
    if y1 == y2:
        low, high = (x1 - extend1, x2 + extend2) if x1 <= x2 else (x2 - extend2, x1 + extend1)
        return (layer, (low, y1 - half, high, y1 + half))
    raise Failure(f"DEF special wiring near line {number}: segment on {layer} is not horizontal or vertical")


def transform(orientation, rect):
    x1, y1, x2, y2 = rect
    corners = [{"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
                "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation] for x, y in ((x1, y1), (x2, y2))]
    return (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
            max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))


def place_via(shapes, vias, name, orientation, x, y):
    for layer, rect in vias[name]:
        x1, y1, x2, y2 = transform(orientation, rect)
        shapes.append((layer, (x + x1, y + y1, x + x2, y + y2)))


def via_layers(vias, name):
    return [layer for layer, _ in vias[name]]


def wiring(words, index, vias, metal, shapes, number):
    while True:
        layer, width = words[index], float(words[index + 1])
        index += 2
        while words[index] == "+" and words[index + 1] in ("SHAPE", "MASK"):
            index += 3
        if words[index] == "+" and words[index + 1] == "STYLE":
            raise Failure(f"DEF special wiring near line {number}: STYLE segments are not read")
        previous = None
        while True:
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                if len(values) not in (2, 3):
                    raise Failure(f"DEF special wiring near line {number}: point {' '.join(values)}")
                x = previous[0] if values[0] == "*" else float(values[0])
                y = previous[1] if values[1] == "*" else float(values[1])
                point = (x, y, float(values[2]) if len(values) == 3 else 0.0)
                if previous is not None and width > 0:
                    shapes.append(segment(layer, width, previous, point, number))
                previous = point
                index = end + 1
            elif word == "MASK":
                index += 2
            elif word in vias:
                if previous is None:
                    raise Failure(f"DEF special wiring near line {number}: via {word} without a point")
                index += 1
                orientation = "N"
                if words[index] in ORIENTATIONS:
                    orientation = words[index]
                    index += 1
                columns = rows = 1
                step_x = step_y = 0.0
                if words[index] == "DO":
                    columns, rows = int(words[index + 1]), int(words[index + 3])
                    step_x, step_y = float(words[index + 5]), float(words[index + 6])
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        place_via(shapes, vias, word, orientation,
                                  previous[0] + column * step_x, previous[1] + row * step_y)
                others = [name for name in via_layers(vias, word) if name in metal and name != layer]
                if len(others) == 1:
                    layer = others[0]
            elif word == "NEW":
                index += 1
                break
            elif word in ("+", ";"):
                return index
            else:
                raise Failure(f"DEF special wiring near line {number}: {word} is neither a point nor a known via")


def special_shapes(body, vias, metal):
    shapes = []
    for number, words in body:
        if words[0] != "-":
            raise Failure(f"DEF line {number}: {' '.join(words[:8])}")
        index = 2
        while words[index] == "(":
            index = words.index(")", index) + 1
        while words[index] != ";":
            if words[index] != "+":
                raise Failure(f"DEF line {number}: net {words[1]}: {words[index]}")
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER"):
                index = wiring(words, index + 2, vias, metal, shapes, number)
            elif key == "SHIELD":
                index = wiring(words, index + 3, vias, metal, shapes, number)
            elif key == "RECT":
                layer = words[index + 2]
                index += 3
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                shapes.append((layer, (float(words[index + 1]), float(words[index + 2]),
                                       float(words[index + 5]), float(words[index + 6]))))
                index += 8
            elif key in NET_KEYWORDS:
                index += 2
                while words[index] not in ("+", ";"):
                    index += 1
            else:
                raise Failure(f"DEF line {number}: net {words[1]}: + {key} is not read")
    return shapes


def check_regular_nets(lines, vias, high_layers):
    layer_word = re.compile(r"(?:ROUTED|FIXED|COVER|NOSHIELD|NEW) (\S+)")
    high_vias = {name for name in vias if set(via_layers(vias, name)) & high_layers}
    net = None
    for number, raw in lines:
        if raw.startswith("END NETS"):
            return
        words = raw.split()
        if words and words[0] == "-":
            net = words[1]
        for layer in layer_word.findall(raw):
            if layer in high_layers:
                raise Failure(f"DEF line {number}: net {net} is routed on {layer}; signals must stay on M1 to M7")
        for word in high_vias.intersection(words):
            raise Failure(f"DEF line {number}: net {net} has via {word} on "
                          f"{', '.join(sorted(set(via_layers(vias, word)) & high_layers))}; signals must stay on M1 to M7")
    raise Failure("DEF ends inside NETS")


def read_def(path, technology_vias, metal, high_layers):
    units = None
    die = None
    vias = None
    shapes = None
    nets_read = False
    with open(path) as design:
        lines = enumerate(design, 1)
        for number, raw in lines:
            line = raw.strip()
            match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
                vias = {name: [(layer, tuple(value * units for value in rect)) for layer, rect in shapes_of]
                        for name, shapes_of in technology_vias.items()}
            elif line.startswith("DIEAREA"):
                points = re.findall(rf"\( ({NUMBER}) ({NUMBER}) \)", line)
                if len(points) != 2:
                    raise Failure(f"DEF line {number}: die area is not a rectangle")
                die = tuple(float(value) for point in points for value in point)
            elif re.fullmatch(r"VIAS \d+ ;", line):
                if vias is None:
                    raise Failure("DEF has VIAS before UNITS")
                vias.update(parse_vias(statements(lines, number + 1)))
            elif re.fullmatch(r"SPECIALNETS \d+ ;", line):
                if vias is None:
                    raise Failure("DEF has SPECIALNETS before UNITS")
                shapes = special_shapes(statements(lines, number + 1), vias, metal)
            elif re.fullmatch(r"NETS \d+ ;", line):
                check_regular_nets(lines, vias, high_layers)
                nets_read = True
    if units is None or die is None or shapes is None or not nets_read:
        raise Failure(f"{path} has no UNITS, DIEAREA, SPECIALNETS or NETS section")
    return units, die, shapes


# ----------------------------------------------------------------------------
# Rectangle regions
# ----------------------------------------------------------------------------
def merged(intervals):
    result = []
    for low, high in sorted(intervals):
        if result and low <= result[-1][1]:
            result[-1][1] = max(result[-1][1], high)
        else:
            result.append([low, high])
    return result


def cut_out(intervals, holes):
    result = []
    for low, high in intervals:
        for hole_low, hole_high in holes:
            if hole_high <= low or hole_low >= high:
                continue
            if hole_low > low:
                result.append([low, hole_low])
            low = max(low, hole_high)
            if low >= high:
                break
        if low < high:
            result.append([low, high])
    return result


# Disjoint rectangles over the union of rects less the union of holes
def region(rects, holes=()):
    xs = sorted({x for rect in list(rects) + list(holes) for x in (rect[0], rect[2])})
    waiting = sorted(rects)
    waiting_holes = sorted(holes)
    active, active_holes = [], []
    index = hole_index = 0
    open_spans = {}
    result = []
    for left, right in zip(xs, xs[1:]):
        while index < len(waiting) and waiting[index][0] <= left:
            active.append(waiting[index])
            index += 1
        while hole_index < len(waiting_holes) and waiting_holes[hole_index][0] <= left:
            active_holes.append(waiting_holes[hole_index])
            hole_index += 1
        active = [rect for rect in active if rect[2] > left]
        active_holes = [rect for rect in active_holes if rect[2] > left]
        spans = cut_out(merged((rect[1], rect[3]) for rect in active),
                        merged((rect[1], rect[3]) for rect in active_holes))
        current = {(low, high) for low, high in spans}
        for span in list(open_spans):
            if span not in current:
                result.append((open_spans.pop(span), span[0], left, span[1]))
        for span in current:
            open_spans.setdefault(span, left)
    for span, start in open_spans.items():
        result.append((start, span[0], xs[-1], span[1]))
    return sorted(result, key=lambda rect: (rect[1], rect[0]))


def area(rects):
    return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in rects)


# ----------------------------------------------------------------------------
# Abstract: header and pins as written, obstructions rebuilt
# ----------------------------------------------------------------------------
def read_abstract(path):
    with open(path) as lef:
        lines = lef.readlines()
    starts = [index for index, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        raise Failure(f"{path}: {len(starts)} OBS sections, expected one")
    start = starts[0]
    header = lines[:start]
    text = "".join(header)
    name = re.search(r"^MACRO (\S+)\s*$", text, re.MULTILINE)
    size = re.search(rf"^\s*SIZE ({NUMBER}) BY ({NUMBER}) ;\s*$", text, re.MULTILINE)
    origin = re.search(rf"^\s*ORIGIN ({NUMBER}) ({NUMBER}) ;\s*$", text, re.MULTILINE)
    units = re.search(r"^\s*DATABASE MICRONS (\d+) ;\s*$", text, re.MULTILINE)
    if not (name and size and units):
        raise Failure(f"{path}: no MACRO, SIZE or DATABASE MICRONS before the OBS section")
    left, bottom = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    outline = (left, bottom, left + float(size.group(1)), bottom + float(size.group(2)))

    obstructions = {}
    layer = None
    index = start + 1
    while True:
        if index >= len(lines):
            raise Failure(f"{path}: file ends inside OBS")
        line = " ".join(lines[index].split())
        index += 1
        match = re.fullmatch(r"LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            obstructions.setdefault(layer, [])
            continue
        match = re.fullmatch(rf"RECT ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;", line)
        if match and layer is not None:
            obstructions[layer].append(tuple(float(value) for value in match.groups()))
            continue
        if line == "END":
            break
        raise Failure(f"{path} line {index}: {lines[index - 1].rstrip()}")
    tail = [" ".join(line.split()) for line in lines[index:] if line.strip()]
    if tail != [f"END {name.group(1)}", "END LIBRARY"]:
        raise Failure(f"{path}: after OBS expected END {name.group(1)} and END LIBRARY, found {tail[:3]}")

    supply_pins = []
    pin = use = layer = None
    for line in header:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, use = words[1], None
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin and use in ("POWER", "GROUND") and layer == SUPPLY_LAYER:
            supply_pins.append(tuple(float(value) for value in words[1:5]))
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
    return header, outline, obstructions, supply_pins, name.group(1)


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description="abstract obstructions from the routed DEF")
    parser.add_argument("--lef", required=True, help="abstract as the layout tool writes it")
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        for path in [args.lef, args.design, args.tech_lef] + args.cell_lef:
            if not os.path.isfile(path):
                raise Failure(f"missing input {path}")
        layers, types, technology_vias = read_technology(args.tech_lef)
        metal = {layer for layer in layers if types.get(layer) == "ROUTING"}
        high_layers = set(layers[layers.index(OUTLINE_LAYERS[-1]) + 1:])
        check_cell_layers(args.cell_lef, high_layers)
        header, outline, obstructions, supply_pins, macro = read_abstract(args.lef)

        implants = {layer for layer in obstructions if types.get(layer) == "IMPLANT"}
        unexpected = sorted(set(obstructions) - implants - set(OUTLINE_LAYERS) - set(SHAPE_LAYERS))
        if unexpected:
            raise Failure(f"{args.lef}: OBS on {', '.join(unexpected)}, a layer this script does not expect")

        units, die, shapes = read_def(args.design, technology_vias, metal, high_layers)
        unknown = sorted({layer for layer, _ in shapes if layer in high_layers} - set(SHAPE_LAYERS) - {
            layer for layer in high_layers if types.get(layer) == "CUT"})
        if unknown:
            raise Failure(f"{args.design}: special wiring on {', '.join(unknown)}, a layer this script does not expect")
    except Failure as failure:
        print(f"FAIL lef obstructions: {failure}")
        return 1
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL lef obstructions: {type(error).__name__} {error}")
        return 1

    # DEF units to the abstract's microns, die corner on the outline's corner
    scale = 1.0 / units
    shift_x = outline[0] * units - die[0]
    shift_y = outline[1] * units - die[1]
    holes = [tuple(round(value * units) for value in rect) for rect in supply_pins]
    written = {}
    for layer in SHAPE_LAYERS:
        rects = [(x1 + shift_x, y1 + shift_y, x2 + shift_x, y2 + shift_y)
                 for name, (x1, y1, x2, y2) in shapes if name == layer]
        outside = [rect for rect in rects if rect[0] < die[0] + shift_x or rect[1] < die[1] + shift_y
                   or rect[2] > die[2] + shift_x or rect[3] > die[3] + shift_y]
        if outside:
            print(f"FAIL lef obstructions: {len(outside)} {layer} shapes outside the die, first {outside[0]}")
            return 1
        written[layer] = region(rects, holes if layer == SUPPLY_LAYER else ())

    body = ["  OBS\n"]
    for layer in OUTLINE_LAYERS:
        body.append(f"    LAYER {layer} ;\n")
        body.append(f"     RECT  {' '.join(number(value) for value in outline)} ;\n")
    for layer in SHAPE_LAYERS:
        if written[layer]:
            body.append(f"    LAYER {layer} ;\n")
            for rect in written[layer]:
                body.append(f"     RECT  {' '.join(number(value * scale) for value in rect)} ;\n")
    body.append("  END\n")
    body.append(f"END {macro}\n")
    body.append("END LIBRARY\n")

    temporary = args.out + ".tmp"
    with open(temporary, "w") as out:
        out.writelines(header + body)
    os.replace(temporary, args.out)

    outline_area = (outline[2] - outline[0]) * (outline[3] - outline[1])
    print(f"lef obstructions: {', '.join(OUTLINE_LAYERS)} over the outline, "
          f"dropped {', '.join(sorted(implants)) or 'none'}")
    for layer in SHAPE_LAYERS:
        share = 100 * area(written[layer]) * scale * scale / outline_area
        print(f"lef obstructions: {layer} {len(written[layer])} rectangles, {share:.2f}% of the outline")
    return 0


if __name__ == "__main__":
    sys.exit(main())
