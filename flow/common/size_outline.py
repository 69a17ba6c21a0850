#!/usr/bin/env python3
# ===========================================================================
# size_outline.py : level outline from the synthesized cell area
# ===========================================================================
"""Writes DIE_AREA and CORE_AREA for a target starting utilization.

The floorplan's standard-cell area is the synthesized area without the
synthesis buffers, which the floorplan removes, and with every flop grown to
the scan flop that replaces it. The free area is the core less the macros
and their halos, which the level's macro arrangement fixes.
"""

import argparse
import math
import re


def liberty_areas(path):
    areas, current = {}, None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                current = found.group(1)
            elif current and (area := re.match(r"\s*area\s*:\s*([\d.]+)", line)):
                areas[current] = float(area.group(1))
                current = None
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="synthesis cell report")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--blocked", type=float, required=True, help="macros and halos, um2")
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--aspect", type=float, required=True, help="core width over height")
    parser.add_argument("--least-width", type=float, default=0.0)
    parser.add_argument("--least-height", type=float, default=0.0)
    parser.add_argument("--margin", type=float, default=17.5)
    parser.add_argument("--site", type=float, nargs=2, default=(0.48, 3.78))
    parser.add_argument("--scan-cell", default="sg13g2_sdfrbpq_1")
    parser.add_argument("--most-die-area", type=float, default=0.0, help="die area goal, um2")
    parser.add_argument("--least-utilization", type=float, default=0.0)
    parser.add_argument("--most-utilization", type=float, default=1.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    cell_area = 0.0
    counts = {}
    for line in open(args.cells, encoding="utf-8"):
        found = re.match(r"\s*(\d+)\s+([\d.]+)\s+(sg13g2_\w+)\s*$", line)
        if not found:
            continue
        count, area, cell = int(found.group(1)), float(found.group(2)), found.group(3)
        counts[cell] = count
        if re.fullmatch(r"sg13g2_buf_\d+", cell):
            continue
        if re.fullmatch(r"sg13g2_dfrbpq_\d+", cell):
            area = count * areas[args.scan_cell]
        cell_area += area
    if not counts:
        raise SystemExit(f"no cells found in {args.cells}")

    # Core on the site grid, whole sites across and whole rows up
    site_x, site_y = args.site
    core = cell_area / args.utilization + args.blocked
    height = max(math.sqrt(core / args.aspect), args.least_height)
    rows = math.ceil(height / site_y)
    sites = math.ceil(max(core / (rows * site_y), args.least_width) / site_x)
    margin_x = math.ceil(args.margin / site_x) * site_x
    margin_y = math.ceil(args.margin / site_y) * site_y

    # The die-area goal bounds the width. The utilization that results
    # must stay within the target's tolerance.
    if args.most_die_area:
        most_sites = math.floor((args.most_die_area / (rows * site_y + 2 * margin_y) - 2 * margin_x) / site_x)
        sites = min(sites, most_sites)
    core_w, core_h = sites * site_x, rows * site_y
    die_w, die_h = core_w + 2 * margin_x, core_h + 2 * margin_y
    free = core_w * core_h - args.blocked
    utilization = cell_area / free
    if not args.least_utilization <= utilization <= args.most_utilization:
        raise SystemExit(f"starting utilization {100 * utilization:.2f}% lies outside "
                         f"{100 * args.least_utilization:.0f}% to {100 * args.most_utilization:.0f}%")

    with open(args.out, "w") as handle:
        handle.write("# " + "=" * 75 + "\n# outline.mk : outline from the synthesized cell area\n# " + "=" * 75 + "\n\n")
        handle.write(f"# {cell_area:.0f} um2 of floorplan cells over {free:.0f} um2 free: "
                     f"{100 * cell_area / free:.2f}% starting utilization\n")
        handle.write(f"export DIE_AREA  = 0 0 {die_w:.2f} {die_h:.2f}\n")
        handle.write(f"export CORE_AREA = {margin_x:.2f} {margin_y:.2f} {margin_x + core_w:.2f} {margin_y + core_h:.2f}\n")
    print(f"outline {die_w:.2f} x {die_h:.2f} um, core {sites} sites x {rows} rows, "
          f"{cell_area:.0f} um2 of cells at {100 * cell_area / free:.2f}%")


if __name__ == "__main__":
    main()
