#!/usr/bin/env python3
# ===========================================================================
# cell_origin.py : stage that placed each final cell, and its slack
# ===========================================================================

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from count_cells import COUNTED, classify, plain, read_def, read_verilog, revision_gates  # noqa: E402

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
# Stage databases in flow order, each with the column that its new cells
# count in. The scan chains are stitched just after the first global
# placement, so its stage has a column of its own. Pin placement and
# detailed placement place no cells, and share the columns of the steps
# around them.
STAGES = [
    ("2_1_floorplan",           "floorplan"),
    ("2_floorplan",             "floorplan"),
    ("3_1_place_gp_skip_io",    "stitch"),
    ("3_2_place_iop",           "global"),
    ("3_3_place_gp",            "global"),
    ("3_4_place_resized",       "drv"),
    ("3_5_place_dp",            "placed"),
    ("3_6_place_repair_timing", "placed"),
    ("4_1_cts",                 "cts"),
    ("5_1_grt",                 "grt"),
    ("5_2_detail_route",        "route"),
    ("5_2_eco",                 "eco"),
]
FINAL_STAGE = "6_final"
COLUMNS = [
    ("synth",     "synthesis netlist"),
    ("floorplan", "floorplan (ties, scan swap)"),
    ("stitch",    "scan stitching after the first global placement (3_1)"),
    ("global",    "global placement and its trial repairs (3_3)"),
    ("drv",       "design-rule repair and long wires (3_4)"),
    ("placed",    "repair after legalization (3_6)"),
    ("cts",       "clock tree and its repair (4_1)"),
    ("grt",       "global-route repair and port diodes (5_1)"),
    ("route",     "detailed route (5_2_detail_route)"),
    ("eco",       "routed repair (5_2_eco)"),
]
# Stages of a revision whose ECO starts from the release's final database:
# the changed cones with their incremental route, and the routed repair.
# Their lists are named REVISION.STAGE.
REVISION_STAGES = [
    ("5_2_detail_route", "cones",  "changed cones and their route ({}, 5_2_detail_route)"),
    ("5_2_eco",          "repair", "routed repair of the ECO ({}, 5_2_eco)"),
]
SLACK_LIMITS = (0.15, 0.5, 1.0)


class Fault(Exception):
    pass


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def read_pairs(path, what):
    """Lines of two fields; blank lines and comments are skipped."""
    if not os.path.isfile(path):
        raise Fault(f"{what} missing: {path}")
    pairs = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2:
                raise Fault(f"{path}:{number}: line not understood: {line.strip()}")
            pairs[plain(fields[0])] = fields[1]
    if not pairs:
        raise Fault(f"{what} is empty: {path}")
    return pairs


def read_slack(path):
    slacks = {}
    for name, text in read_pairs(path, "slack list").items():
        try:
            slacks[name] = float(text)
        except ValueError:
            raise Fault(f"{path}: slack of {name} not understood: {text}")
    return slacks


# ---------------------------------------------------------------------------
# Origin and changes
# ---------------------------------------------------------------------------
def origin(name, synth, lists, stages):
    """Column of the stage after which the cell stays to the end."""
    column = "synth" if name in synth else None
    for stage, stage_column in stages:
        if name not in lists[stage]:
            column = None
        elif column is None:
            column = stage_column
    return column


def is_scan_swap(before, after):
    return before.startswith("sg13g2_dfrbpq") and after.startswith("sg13g2_sdfrbpq")


def changes(synth, lists, stages):
    rows = []
    previous = synth
    for stage in [stage for stage, _ in stages] + [FINAL_STAGE]:
        current = lists[stage]
        added = [name for name in current if name not in previous]
        removed = [name for name in previous if name not in current]
        resized = [name for name in current if name in previous and previous[name] != current[name]]
        swaps = sum(1 for name in resized if is_scan_swap(previous[name], current[name]))
        rows.append({
            "stage": stage, "instances": len(current), "added": len(added),
            "removed": len(removed), "removed_synth": sum(1 for name in removed if name in synth),
            "resized": len(resized) - swaps, "scan_swaps": swaps,
        })
        previous = current
    return rows


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def table(header, rows, first_width):
    widths = [max(first_width, len(header[0]))] + [max(8, len(text)) for text in header[1:]]
    lines = [" ".join(f"{text:<{widths[0]}}" if index == 0 else f"{text:>{widths[index]}}"
                      for index, text in enumerate(header))]
    for row in rows:
        lines.append(" ".join(f"{str(value):<{widths[0]}}" if index == 0 else f"{str(value):>{widths[index]}}"
                              for index, value in enumerate(row)))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stages", required=True, help="folder of the stage lists, STAGE.txt")
    parser.add_argument("--list", action="append", default=[], metavar="STAGE=PATH",
                        help="list of one stage from elsewhere")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--revision", help="name of the revision whose ECO stages follow the release's")
    parser.add_argument("--revision-synth", action="append", default=[], metavar="PREFIX=NETLIST",
                        help="the revision's synthesized netlist, whose changed cones the ECO placed")
    parser.add_argument("--slack", required=True, help="worst setup slack by instance")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    stages, columns = list(STAGES), list(COLUMNS)
    if args.revision:
        stages += [(f"{args.revision}.{stage}", column) for stage, column, _ in REVISION_STAGES]
        columns += [(column, label.format(args.revision)) for _, column, label in REVISION_STAGES]
    paths = {stage: os.path.join(args.stages, stage + ".txt") for stage, _ in stages + [(FINAL_STAGE, None)]}
    for entry in args.list:
        stage, _, path = entry.partition("=")
        if stage not in paths or not path:
            print(f"FAIL cell-origin: --list {entry}: no such stage")
            return 1
        paths[stage] = path

    faults = []
    try:
        placed = read_def(args.def_path)
        netlist, _ = read_verilog(args.verilog)
        synth, _ = read_verilog(args.synth)
        revised = revision_gates(args.revision_synth)
        lists = {stage: read_pairs(path, f"stage list {stage}") for stage, path in paths.items()}
        slacks = read_slack(args.slack)
    except (OSError, ValueError, Fault) as error:
        print(f"FAIL cell-origin: {error}")
        return 1

    # The placed gates of the revision count as synthesized logic, and the
    # stage changes start from the release's synthesized netlist.
    release_synth = dict(synth)
    synth.update({name: master for name, master in revised.items() if name in placed})

    # The final list and the final layout must hold the same cells, and the
    # timed cells must be among them.
    final = lists[FINAL_STAGE]
    if set(final) != set(placed):
        only_list = sorted(set(final) - set(placed))
        only_def = sorted(set(placed) - set(final))
        faults.append(f"{FINAL_STAGE} list and DEF differ: {len(only_list)} only in the list, "
                      f"{len(only_def)} only in the DEF, e.g. {(only_list or only_def)[0]}")
    changed = [name for name in placed if name in final and final[name] != placed[name]]
    if changed:
        faults.append(f"{len(changed)} cells differ in master between {FINAL_STAGE} and the DEF, e.g. {changed[0]}")
    not_placed = sorted(set(slacks) - set(placed))
    if not_placed:
        faults.append(f"{len(not_placed)} timed instances are not in the DEF, e.g. {not_placed[0]}")

    # Origin of every counted cell and macro
    classes = {name: classify(name, master, synth) for name, master in placed.items()}
    unknown = sorted(name for name, cls in classes.items() if cls == "unknown")
    if unknown:
        faults.append(f"{len(unknown)} instances match no class, e.g. {unknown[0]}")
    shown = COUNTED + ["macro"]
    by_origin = collections.Counter()
    origins = {}
    unattributed = []
    for name, cls in classes.items():
        if cls not in shown:
            continue
        column = origin(name, synth, lists, stages)
        if column is None:
            unattributed.append(name)
            continue
        by_origin[cls, column] += 1
        origins[name] = column
    if unattributed:
        faults.append(f"{len(unattributed)} final cells cannot be attributed to a stage, since they are "
                      f"absent from {stages[-1][0]}, e.g. {sorted(unattributed)[0]}")

    # Slack by class
    slack_rows = []
    for cls in shown:
        values = [slacks[name] for name, item in classes.items() if item == cls and name in slacks]
        cells = sum(1 for item in classes.values() if item == cls)
        slack_rows.append([cls, cells, len(values)] + [sum(1 for value in values if value > limit) for limit in SLACK_LIMITS]
                          + [f"{min(values):.3f}" if values else "-"])

    origin_rows = []
    for column, _ in columns:
        names = [name for name, item in origins.items() if item == column and classes[name] in COUNTED]
        values = [slacks[name] for name in names if name in slacks]
        origin_rows.append([column, len(names), len(values)] + [sum(1 for value in values if value > limit)
                                                                 for limit in SLACK_LIMITS]
                           + [f"{min(values):.3f}" if values else "-"])

    # ---------------------------------------------------------------------
    # Tables
    # ---------------------------------------------------------------------
    lines = [f"level {args.level}", f"def {args.def_path}", f"netlist {args.verilog}",
             f"synthesized {args.synth}", f"stage lists {args.stages}", f"slack {args.slack}", ""]
    lines.append("Final cells by class and by the stage that inserted them")
    header = ["class"] + [column for column, _ in columns] + ["total"]
    rows = []
    for cls in shown:
        counts = [by_origin[cls, column] for column, _ in columns]
        rows.append([cls] + counts + [sum(counts)])
    counted_totals = [sum(by_origin[cls, column] for cls in COUNTED) for column, _ in columns]
    rows.append(["placed"] + counted_totals + [sum(counted_totals)])
    lines += table(header, rows, 8)
    lines += ["", "Columns"] + [f"  {column:10} {label}" for column, label in columns]
    lines += ["", "placed counts every class but macros, fill and taps, as the cell count does."]

    lines += ["", "Cells added, removed and resized by each stage (all cells, against the stage before)"]
    header = ["stage", "cells", "added", "removed", "of synth", "resized", "scan swap"]
    rows = [[row["stage"], row["instances"], row["added"], row["removed"], row["removed_synth"],
             row["resized"], row["scan_swaps"]] for row in changes(release_synth, lists, stages)]
    lines += table(header, rows, 24)

    lines += ["", "Worst setup slack through the final cells (slow corner, function mode, extracted)"]
    header = ["class", "cells", "timed"] + [f"> {limit:g} ns" for limit in SLACK_LIMITS] + ["worst"]
    lines += table(header, slack_rows, 8)
    lines += ["", "The same slack by the stage that inserted the cells (placed classes)"]
    header = ["stage", "cells", "timed"] + [f"> {limit:g} ns" for limit in SLACK_LIMITS] + ["worst"]
    lines += table(header, origin_rows, 10)
    lines += ["", "Timed cells have an output pin on a constrained path. Clock-tree cells take",
              "the slack of the paths that they clock."]

    lines += [""] + [f"FAIL: {text}" for text in faults] + ["FAIL" if faults else "PASS"]
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
