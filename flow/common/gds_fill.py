#!/usr/bin/env python3
# ===========================================================================
# gds_fill.py : front-end fill input and merge for a level's GDS
# ===========================================================================

import argparse
import sys

import klayout.db as db

BOUNDARY = (189, 4)
EDGE_SEAL = (39, 0)
FRAME_WIDTH_UM = 20.0

# Activ and GatPoly, by drawn and no-fill datatype
FRONT_END = {1: "Activ", 5: "GatPoly"}
FILL_DATATYPE = 22
NO_FILL_DATATYPE = 23


def top_cell(layout, name):
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"gds_fill: no cell {name}")
    return cell


def outline(layout, cell):
    index = layout.find_layer(*BOUNDARY)
    box = cell.bbox_per_layer(index) if index is not None else db.Box()
    if box.empty():
        sys.exit(f"gds_fill: {cell.name} has no placement boundary on {BOUNDARY[0]}/{BOUNDARY[1]}")
    return box


# ---------------------------------------------------------------------------
# Fill input
# ---------------------------------------------------------------------------
def frame(args):
    layout = db.Layout()
    layout.read(args.gds)
    top = top_cell(layout, args.topcell)
    box = outline(layout, top)

    # The kit fills only inside the holes of EdgeSeal. The hole lies the
    # margin inside the boundary, so that a neighbour's Activ, GatPoly, Cont
    # or well can come up to the boundary without breaking the fill spacing
    # rules (1.5 um at most).
    width = int(round(FRAME_WIDTH_UM / layout.dbu))
    margin = int(round(args.margin / layout.dbu))
    ring = db.Region(box.enlarged(width, width)) - db.Region(box.enlarged(-margin, -margin))
    top.shapes(layout.layer(*EDGE_SEAL)).insert(ring)

    # A hidden cell stands for a level that is filled in its own GDS. The
    # same margin keeps this level's fill clear of everything drawn in it.
    hidden = 0
    for name in args.hide:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"gds_fill: no cell {name} to hide")
        for instance in list(top.each_inst()):
            if instance.cell_index != cell.cell_index():
                continue
            area = instance.bbox().enlarged(margin, margin)
            for layer in FRONT_END:
                top.shapes(layout.layer(layer, NO_FILL_DATATYPE)).insert(area)
            instance.delete()
            hidden += 1
        cell.prune_subcells()
        cell.clear_shapes()

    layout.write(args.out)
    print(f"gds_fill: {args.topcell} framed at {box.to_dtype(layout.dbu)}, {hidden} instances hidden")


# ---------------------------------------------------------------------------
# Fill result
# ---------------------------------------------------------------------------
def merge(args):
    filled = db.Layout()
    filled.read(args.filled)
    filled_top = top_cell(filled, args.topcell)

    layout = db.Layout()
    layout.read(args.gds)
    top = top_cell(layout, args.topcell)

    # Fill is taken only from the cells that the fill made, since the
    # macros' own cells may carry fill datatypes too.
    known = {cell.name for cell in layout.each_cell()}
    made = [cell.cell_index() for cell in filled.each_cell() if cell.name not in known]
    if not made:
        sys.exit(f"gds_fill: {args.filled} holds no fill cells")
    counts = {}
    for layer, name in FRONT_END.items():
        index = filled.find_layer(layer, FILL_DATATYPE)
        if index is None:
            counts[name] = 0
            continue
        shapes_in = filled_top.begin_shapes_rec(index)
        shapes_in.unselect_all_cells()
        shapes_in.select_cells(made)
        shapes = db.Region(shapes_in)
        target = top.shapes(layout.layer(layer, FILL_DATATYPE))
        if target.size():
            sys.exit(f"gds_fill: {args.gds} already holds {name} fill")
        target.insert(shapes)
        counts[name] = target.size()

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.out, options)
    print("gds_fill: " + ", ".join(f"{name} {count} shapes" for name, count in counts.items()))


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("frame")
    step.add_argument("--gds", required=True)
    step.add_argument("--topcell", required=True)
    step.add_argument("--hide", nargs="*", default=[])
    step.add_argument("--margin", type=float, default=2.0, help="fill margin to the boundary and around hidden cells (um)")
    step.add_argument("--out", required=True)

    step = steps.add_parser("merge")
    step.add_argument("--gds", required=True)
    step.add_argument("--filled", required=True)
    step.add_argument("--topcell", required=True)
    step.add_argument("--out", required=True)

    args = parser.parse_args()
    {"frame": frame, "merge": merge}[args.step](args)


if __name__ == "__main__":
    main()
