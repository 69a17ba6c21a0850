#!/usr/bin/env python3
# ===========================================================================
# congestion_map.py : global-route demand and overflow picture
# ===========================================================================

import argparse
import hashlib
import os
import re
import struct
import zlib

GCELL_UM = 7.2
HORIZONTAL = {"Metal3", "Metal5"}
VERTICAL = {"Metal2", "Metal4"}


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
def read_def(path):
    units = 1000.0
    die = None
    macros = []
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                break
        for line in text:
            if line.startswith("END COMPONENTS"):
                break
            found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found and (found.group(2).startswith("RM_IHPSG13") or found.group(2) == "bb_channel"):
                macros.append((found.group(2), float(found.group(3)) / units,
                               float(found.group(4)) / units, found.group(5)))
    return die, macros


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# Wire demand per gcell, counted from the guide segments that run along
# their layer's direction across more than one gcell.
def read_guides(path, columns, rows, units):
    demand = [[0] * columns for _ in range(rows)]
    step = GCELL_UM * units
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) != 5:
                continue
            layer = words[4]
            x1, y1, x2, y2 = (int(value) for value in words[:4])
            first_column, last_column = int(x1 // step), int((x2 - 1) // step)
            first_row, last_row = int(y1 // step), int((y2 - 1) // step)
            if layer in HORIZONTAL and last_column > first_column:
                for column in range(first_column, min(last_column, columns - 1) + 1):
                    demand[min(first_row, rows - 1)][column] += 1
            elif layer in VERTICAL and last_row > first_row:
                for row in range(first_row, min(last_row, rows - 1) + 1):
                    demand[row][min(first_column, columns - 1)] += 1
    return demand


def read_overflow(path, log):
    """Over-capacity edges of the main global route. The route writes its
    report only when it ends over capacity, so the stage's log says which:
    a report that the log does not name as written, with its digest, is
    left over from an earlier build and is not read."""
    with open(log) as text:
        log_text = text.read()
    final = re.search(r"Final congestion report:.*?\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", log_text, re.S)
    if not final:
        raise SystemExit(f"congestion_map: {log} has no final congestion report")
    total = int(final.group(3))
    written = re.findall(r"wrote (\S+/congestion\.rpt) sha256=([0-9a-f]+)", log_text)
    written = [digest for name, digest in written if os.path.realpath(name) == os.path.realpath(path)]
    if not written:
        if total:
            raise SystemExit(f"congestion_map: {log} ends {total} over capacity but wrote no {path}")
        return []
    with open(path, "rb") as raw:
        if hashlib.sha256(raw.read()).hexdigest() != written[-1]:
            raise SystemExit(f"congestion_map: {path} is not the report that {log} wrote")
    edges = []
    with open(path) as text:
        report = text.read()
    for found in re.finditer(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report):
        edges.append(tuple(float(value) for value in found.groups()[1:]))
    return edges


# ---------------------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------------------
def heat(value):
    # white through yellow to dark orange
    value = max(0.0, min(1.0, value))
    return (255, int(255 - 120 * value), int(255 - 255 * min(1.0, 2 * value)))


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--report", required=True, help="the main route's congestion report, if it wrote one")
    parser.add_argument("--log", required=True, help="the global-route stage's log")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels a gcell")
    parser.add_argument("--peak", type=int, default=60, help="wires a gcell at full colour")
    args = parser.parse_args()

    die, macros = read_def(args.def_file)
    if die is None:
        raise SystemExit(f"congestion_map: no die area in {args.def_file}")
    sizes = read_lef_sizes(args.lef)
    columns, rows = int(die[0] / GCELL_UM) + 1, int(die[1] / GCELL_UM) + 1
    demand = read_guides(args.guide, columns, rows, 1000.0)
    edges = read_overflow(args.report, args.log)
    peak = args.peak

    width, height = int(columns * args.scale), int(rows * args.scale)
    image = [[255] * (3 * width) for _ in range(height)]

    def fill(x1, y1, x2, y2, colour):
        left, right = max(0, int(x1 / GCELL_UM * args.scale)), min(width, int(x2 / GCELL_UM * args.scale) + 1)
        bottom, top = max(0, int(y1 / GCELL_UM * args.scale)), min(height, int(y2 / GCELL_UM * args.scale) + 1)
        for y in range(bottom, top):
            row = image[height - 1 - y]
            for x in range(left, right):
                row[3 * x:3 * x + 3] = colour

    # Demand map
    for row_index, row in enumerate(demand):
        for column_index, value in enumerate(row):
            if value:
                fill(column_index * GCELL_UM, row_index * GCELL_UM,
                     (column_index + 1) * GCELL_UM - 0.01, (row_index + 1) * GCELL_UM - 0.01,
                     list(heat(value / peak)))

    # Macro outlines
    for master, x, y, orient in macros:
        if master not in sizes:
            raise SystemExit(f"congestion_map: no LEF size for {master}")
        macro_width, macro_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        line = 1.5 * GCELL_UM / args.scale
        grey = [90, 90, 90]
        fill(x, y, x + macro_width, y + line, grey)
        fill(x, y + macro_height - line, x + macro_width, y + macro_height, grey)
        fill(x, y, x + line, y + macro_height, grey)
        fill(x + macro_width - line, y, x + macro_width, y + macro_height, grey)

    # Overflowing edges, enlarged so that single gcells stay visible
    for x1, y1, x2, y2 in edges:
        margin = 2 * GCELL_UM
        fill(x1 - margin, y1 - margin, x2 + margin, y2 + margin, [200, 0, 40])

    write_png(args.out, image, width, height)
    highest = max(max(row) for row in demand)
    print(f"congestion_map: {len(edges)} overflowing edges, highest demand {highest} wires a gcell, {width} x {height} px")


if __name__ == "__main__":
    main()
