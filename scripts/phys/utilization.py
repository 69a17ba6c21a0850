#!/usr/bin/env python3
# ===========================================================================
# utilization.py : starting and final utilization of a level
# ===========================================================================
"""Starting utilization is the synthesized standard-cell area, without the
buffers that the floorplan removes and with every flip-flop counted as the
scan flip-flop that replaces it, over the free core area. Final utilization
is the layout's standard-cell area without filler and decap cells over the
same free area. The free area is the core less the union of every macro and
partition grown by the halo and every hard placement blockage. A blockage
that only caps the density of its area leaves that area free."""

import argparse
import json
import re
import sys

BUFFER = re.compile(r"sg13g2_buf_\d+$")
FLOP = re.compile(r"sg13g2_df\w+$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)


def lef_sizes(path):
    sizes, macro = {}, None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
                continue
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
            if found and macro:
                sizes[macro] = float(found.group(1)) * float(found.group(2))
    return sizes


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def union_area(boxes):
    """Area of a union of rectangles, over the grid of their edges."""
    boxes = [box for box in boxes if box[2] > box[0] and box[3] > box[1]]
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            if any(box[0] < x < box[2] and box[1] < y < box[3] for box in boxes):
                area += (x2 - x1) * (y2 - y1)
    return area


def is_hard(blockage):
    return not blockage["soft"] and not 0.0 < float(blockage.get("max_density", 0.0)) < 100.0


def free_area(facts, halo):
    core = facts["core"]
    blocked = [clip((b["box"][0] - halo, b["box"][1] - halo, b["box"][2] + halo, b["box"][3] + halo), core)
               for b in facts["blocks"]]
    blocked += [clip(tuple(item["box"]), core) for item in facts["blockages"] if is_hard(item)]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return core_area, core_area - union_area(blocked)


def netlist_area(path, sizes, scan_cell):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    counts = {}
    for cell, _ in INSTANCE.findall(text):
        counts[cell] = counts.get(cell, 0) + 1
    missing = sorted(cell for cell in counts if cell not in sizes)
    if missing:
        raise SystemExit(f"cells without a LEF size: {' '.join(missing)}")
    area, cells, buffers, flops = 0.0, 0, 0, 0
    for cell, count in counts.items():
        if BUFFER.match(cell):
            buffers += count
            continue
        if FLOP.match(cell):
            flops += count
            area += count * sizes[scan_cell]
        else:
            area += count * sizes[cell]
        cells += count
    return area, cells, buffers, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--facts", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--scan-cell", default="sg13g2_sdfrbpq_1")
    parser.add_argument("--halo", type=float, required=True, help="keep-out around macros, um")
    parser.add_argument("--target", type=float, help="starting utilization, fraction")
    parser.add_argument("--tolerance", type=float, default=0.01)
    parser.add_argument("--level", required=True)
    args = parser.parse_args()
    faults = []

    def check(good, text):
        print(("ok:   " if good else "FAIL: ") + text)
        if not good:
            faults.append(text)

    with open(args.facts, encoding="utf-8") as handle:
        facts = json.load(handle)
    sizes = lef_sizes(args.cell_lef)
    if args.scan_cell not in sizes:
        raise SystemExit(f"{args.scan_cell} is not in {args.cell_lef}")

    core_area, free = free_area(facts, args.halo)
    print(f"      core {core_area:.0f} um2, free {free:.0f} um2 after {len(facts['blocks'])} macros "
          f"with {args.halo:g} um halos and "
          f"{sum(1 for item in facts['blockages'] if is_hard(item))} hard blockages")
    check(free > 0.0, f"{args.level}: free core area {free:.0f} um2")
    if free <= 0.0:
        sys.exit(1)

    # Starting utilization
    area, cells, buffers, flops = netlist_area(args.netlist, sizes, args.scan_cell)
    check(cells > 0, f"{args.level}: {cells} synthesized cells ({buffers} buffers left out, "
                     f"{flops} flip-flops counted as {args.scan_cell})")
    start = area / free
    line = f"{args.level}: starting utilization {100 * start:.2f}% ({area:.0f} um2 over {free:.0f} um2)"
    if args.target is not None:
        line += f", target {100 * args.target:.1f}% +- {100 * args.tolerance:.1f}"
        check(abs(start - args.target) <= args.tolerance and cells > 0, line)
    else:
        check(cells > 0, line + ", no target")

    # Final utilization
    logic = facts["cell_area"]["logic"] + facts["cell_area"]["tap"]
    count = facts["cell_count"]["logic"] + facts["cell_count"]["tap"]
    check(count > 0 and facts["unplaced"] == 0,
          f"{args.level}: {count} placed cells, {facts['unplaced']} unplaced, "
          f"{facts['cell_count']['filler']} filler and {facts['cell_count']['decap']} decap cells left out")
    check(count > 0, f"{args.level}: final utilization {100 * logic / free:.2f}% "
                     f"({logic:.0f} um2 over {free:.0f} um2, from {facts['def']})")

    if faults:
        print(f"{args.level}: {len(faults)} utilization faults")
        sys.exit(1)


if __name__ == "__main__":
    main()
