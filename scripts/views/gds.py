#!/usr/bin/env python3
# ===========================================================================
# gds.py : read-back of a level's merged GDS and LEF outline
# ===========================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="the final DEF, for the macro instances")
parser.add_argument("--lef", required=True)
parser.add_argument("--macros", nargs="*", default=[], help="macro cells that the GDS must hold with geometry")
parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("CELL", "GDS"),
                    help="a hardened block and its own GDS, whose geometry the merged GDS must repeat")
parser.add_argument("--threads", type=int, default=1)
parser.add_argument("--out", required=True)
args = parser.parse_args()

faults = []
rows = []


def fault(text):
    faults.append(text)
    print(f"FAIL gds: {text}")


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.design]:
    fault(f"top cells are {tops}, not [{args.design}]")
    top = layout.cell(args.design)
else:
    top = layout.top_cell()
if top is None:
    print("FAIL")
    sys.exit(1)


# Shapes of a cell and of every cell below it, each cell counted once
def shape_count(layout, cell):
    indexes = [cell.cell_index()] + list(cell.called_cells())
    return sum(layout.cell(index).shapes(layer).size() for index in indexes for layer in layout.layer_indexes())


# ---------------------------------------------------------------------------
# Macro instances
# ---------------------------------------------------------------------------
# Each macro must be placed as often as the DEF places it, and carry its
# own geometry, not an empty cell of the same name.
with open(args.def_file) as handle:
    definition = handle.read()
components = definition[definition.index("COMPONENTS"):definition.index("END COMPONENTS")]
placed = {}
for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M):
    placed[master] = placed.get(master, 0) + 1

instances = {}
for instance in top.each_inst():
    name = instance.cell.name
    instances[name] = instances.get(name, 0) + instance.size()

for name in list(args.macros) + [cell for cell, _ in args.block]:
    cell = layout.cell(name)
    expected = placed.get(name, 0)
    found = instances.get(name, 0)
    shapes = shape_count(layout, cell) if cell else 0
    rows.append((name, expected, found, shapes))
    if not expected:
        fault(f"the DEF places no {name}")
    if found != expected:
        fault(f"{name} is placed {found} times in the GDS and {expected} times in the DEF")
    if not shapes:
        fault(f"{name} has no geometry in the GDS")

# The block's cell must print exactly as the block's own GDS, layer by
# layer, flattened. The merge unites cells of the same name from several
# macro GDS files, so the cell may hold more cells and repeated shapes,
# which the comparison of the printed geometry allows.
store = db.DeepShapeStore()
store.threads = args.threads
for name, path in args.block:
    own = db.Layout()
    own.read(path)
    own_cell = own.cell(name)
    merged_cell = layout.cell(name)
    if own_cell is None or merged_cell is None:
        fault(f"{name} is missing from {path} or from the merged GDS")
        continue
    layers = {(info.layer, info.datatype) for source in (own, layout)
              for info in (source.get_info(index) for index in source.layer_indexes())}
    differing = []
    for layer, datatype in sorted(layers):
        regions = []
        for source, cell in ((own, own_cell), (layout, merged_cell)):
            index = source.find_layer(layer, datatype)
            regions.append(db.Region() if index is None else db.Region(cell.begin_shapes_rec(index), store))
        if not (regions[0] ^ regions[1]).is_empty():
            differing.append(f"{layer}/{datatype}")
    if differing:
        fault(f"{name} prints differently from its own GDS on layers {', '.join(differing)}")
    rows.append((f"{name} against {path.split('/')[-1]}", f"{len(own_cell.called_cells())} cells",
                 f"{len(merged_cell.called_cells())} cells", f"{len(layers)} layers, {len(differing)} differ"))

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The LEF's size must equal the die area of the DEF and the boundary of
# the GDS.
with open(args.lef) as handle:
    lef = handle.read()
size = re.search(rf"MACRO\s+{re.escape(args.design)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.S)
die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", definition)
units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", definition)
if not size or not die or not units:
    fault("the LEF has no SIZE or the DEF no DIEAREA")
else:
    lef_size = (float(size.group(1)), float(size.group(2)))
    scale = float(units.group(1))
    die_size = ((int(die.group(3)) - int(die.group(1))) / scale, (int(die.group(4)) - int(die.group(2))) / scale)
    # Without a placement boundary (189/0) the cell's extent stands for it.
    boundary = db.Region(top.begin_shapes_rec(layout.layer(189, 0))).bbox()
    boundary_name = "GDS boundary (189/0)"
    if boundary.empty():
        boundary = top.bbox()
        boundary_name = "GDS extent"
    gds_size = (boundary.width() * layout.dbu, boundary.height() * layout.dbu)
    rows.append(("outline LEF / DEF / GDS um", f"{lef_size[0]:.3f} x {lef_size[1]:.3f}",
                 f"{die_size[0]:.3f} x {die_size[1]:.3f}", f"{gds_size[0]:.3f} x {gds_size[1]:.3f}"))
    for name, value in (("DEF die area", die_size), (boundary_name, gds_size)):
        if max(abs(value[0] - lef_size[0]), abs(value[1] - lef_size[1])) > 0.001:
            fault(f"LEF size {lef_size} differs from the {name} {value}")

with open(args.out, "w") as handle:
    handle.write("cell\tdef\tgds\tshapes\n")
    for row in rows:
        handle.write("\t".join(str(value) for value in row) + "\n")
    for text in faults:
        handle.write(f"FAIL: {text}\n")
    handle.write("FAIL\n" if faults else "PASS\n")
print(f"gds {args.design}: {'FAIL' if faults else 'PASS'}")
sys.exit(1 if faults else 0)
