# ============================================================================
# gds.py : routed DEF merged with the cells' layouts into GDS
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
MACRO_LEFS = ["fakeregfile_128x64.lef", "fakeram_256x64.lef"]
CELL_GDS = [f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]

VIA_PREFIX = "VIA_"

# The kit has no layout of its fake memories: they stay empty cells
ALLOW_EMPTY = re.compile(r"^(fakeram|fakeregfile)")


def lef_path(name):
    return os.path.join(PLATFORM, "lef", name)


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


def def_vias(def_path, lef_vias):
    """Vias that the DEF defines, and the LEF's that its wires use"""
    names = set()
    pattern = re.compile(r"\b(" + "|".join(re.escape(name) for name in lef_vias) + r")\b")
    in_vias = False
    with open(def_path) as design:
        for line in design:
            if line.startswith("VIAS "):
                in_vias = True
            elif line.startswith("END VIAS"):
                in_vias = False
            elif in_vias:
                found = re.match(r"\s*-\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
            else:
                names.update(pattern.findall(line))
    return names


def fail(message):
    print(f"GDS-ERROR: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Layer map and reader options from the platform's technology file. Its LEF
# paths count from the DEF's folder, which would lose every via of a DEF read
# from elsewhere, so the LEFs are named here by full path.
technology = db.Technology()
technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
macro_lefs = [lef_path(name) for name in CELL_LEFS + MACRO_LEFS]
config.lef_files = [lef_path(TECH_LEF)] + macro_lefs
config.read_lef_with_def = False
config.via_cellname_prefix = VIA_PREFIX
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
print(f"read {args.def_file}: top {top.name}, {layout.cells()} cells")

# Cells' abstracts give way to their layouts. The other cells under the top
# are the DEF's vias.
masters = lef_macros(macro_lefs)
children = {layout.cell(index).name for index in top.each_child_cell()}
used = children & masters
vias = children - masters
for name in used:
    layout.cell(name).clear()

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for name in CELL_GDS:
    layout.read(os.path.join(PLATFORM, "gds", name), merge)

# Every used cell has a layout, and every via its shapes
empty = sorted(name for name in used if layout.cell(name).is_empty() and not ALLOW_EMPTY.match(name))
if empty:
    fail(f"{len(empty)} cells have no layout: {' '.join(empty[:10])}")
with open(lef_path(TECH_LEF)) as tech:
    lef_vias = set(re.findall(r"^VIA\s+(\S+)", tech.read(), re.MULTILINE))
via_cells = [VIA_PREFIX + name for name in def_vias(args.def_file, lef_vias)]
hollow = sorted(name for name in via_cells if layout.cell(name) is None or layout.cell(name).is_empty())
if hollow:
    fail(f"{len(hollow)} vias of the DEF have no shapes: {' '.join(hollow[:10])}")

# Stray top cells, such as unused cells of the kit's GDS, are dropped
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# No time of writing in the library and structure records, so that a rebuild
# gives the same bytes
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.out, options)
print(f"wrote {args.out}: {len(used)} masters, {len(vias)} via cells")
