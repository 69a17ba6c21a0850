#!/usr/bin/env python3
# ===========================================================================
# report.py : stage setup margins against extracted slack
# ===========================================================================

import argparse
import csv
import hashlib
import json
import re
import sys
from pathlib import Path

STAGE_TITLES = {
    "synth": "Synthesis",
    "floorplan": "Floorplan",
    "global": "Global placement",
    "placed": "Detailed placement",
    "cts": "Clock tree",
    "grt": "Global route",
}

class CheckError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ---------------------------------------------------------------------------
# Sign-off reference
# ---------------------------------------------------------------------------
def extracted_slack(report_path, item_name):
    path = Path(report_path)
    if not path.is_file():
        raise CheckError(f"no sign-off report at {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"sign-off report {path} cannot be read: {error}")

    items = report.get("checks", {}).get("slack", {}).get("items", [])
    found = [item for item in items if item.get("name") == item_name]
    if not found:
        raise CheckError(f"no extracted setup slack ({item_name}) in {path}")
    match = re.match(r"\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\s*ns", found[0].get("text", ""))
    if not match:
        raise CheckError(f"no extracted setup slack ({item_name}) in {path}: "
                         f"'{found[0].get('text', '')}' holds no figure")
    return float(match.group(1)), found[0].get("text", ""), report


def check_inputs(report, pairs):
    inputs = report.get("inputs", {})
    for key, local in pairs:
        if key not in inputs:
            raise CheckError(f"the sign-off report lists no input {key}")
        if not Path(local).is_file():
            raise CheckError(f"{local} is missing")
        if sha256(local) != inputs[key]:
            raise CheckError(f"{local} differs from the {key} that sign-off judged, "
                             "so the stage databases are not of the signed-off layout")


# ---------------------------------------------------------------------------
# Stage results
# ---------------------------------------------------------------------------
def read_stage(results, stage):
    folder = Path(results) / stage
    result = folder / "result.txt"
    if not result.is_file():
        failure = folder / "failure.txt"
        reason = "the session left no result"
        if failure.is_file():
            reason = failure.read_text().strip().removeprefix(f"FAIL margin: {stage}: ")
        raise CheckError(f"stage {stage} could not be timed: {reason}")
    fields = {}
    for line in result.read_text().splitlines():
        if line.strip():
            key, _, value = line.partition(" ")
            fields[key] = value.strip()
    for key in ("setup_wns_ns", "setup_tns_ns", "parasitics", "clocks", "database"):
        if key not in fields:
            raise CheckError(f"stage {stage} could not be timed: {result} holds no {key}")
    return fields


def parse_margins(entries, stages):
    margins = {}
    for entry in entries:
        stage, _, value = entry.partition("=")
        if stage not in stages:
            raise CheckError(f"margin given for unknown stage {stage}")
        try:
            margins[stage] = float(value)
        except ValueError:
            raise CheckError(f"margin of stage {stage} is not a number: '{value}'")
    missing = [stage for stage in stages if stage not in margins]
    if missing:
        raise CheckError(f"no margin given for stage {', '.join(missing)}")
    return margins


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------
def ns(value):
    return f"{value:+.3f}"


def rst_table(rows, extracted):
    header = ["Stage", "Stage WNS", "TNS", "Extracted WNS", "Drift", "Margin", "Covered"]
    body = []
    for row in rows:
        if row["wns"] is None:
            body.append([STAGE_TITLES.get(row["stage"], row["stage"]), "not timed", "", ns(extracted),
                         "", f"{row['margin']:.3f}", "no"])
        else:
            body.append([STAGE_TITLES.get(row["stage"], row["stage"]), ns(row["wns"]),
                         f"{row['tns']:.3f}", ns(extracted), ns(row["drift"]),
                         f"{row['margin']:.3f}", "yes" if row["covered"] else "no"])
    widths = [max(len(line[column]) for line in body + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Stage setup margins against extracted slack")
    parser.add_argument("--level", required=True)
    parser.add_argument("--stages", nargs="+", required=True)
    parser.add_argument("--results", required=True, help="folder with one subfolder a stage")
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--item", required=True, help="slack item of the sign-off report")
    parser.add_argument("--same-input", action="append", default=[], metavar="KEY=PATH",
                        help="a sign-off input that must equal PATH")
    parser.add_argument("--margin", action="append", default=[], metavar="STAGE=NS")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    faults = []
    try:
        margins = parse_margins(args.margin, args.stages)
        extracted, extracted_text, report = extracted_slack(args.signoff_report, args.item)
        check_inputs(report, [entry.split("=", 1) for entry in args.same_input])
    except CheckError as error:
        print(f"FAIL margin: {args.level}: {error}")
        print(f"margin {args.level}: FAIL")
        return 1

    # Slacks are compared in whole picoseconds, as the table shows them.
    extracted = round(extracted, 3)
    rows = []
    for stage in args.stages:
        row = {"stage": stage, "margin": margins[stage], "wns": None}
        try:
            fields = read_stage(args.results, stage)
        except CheckError as error:
            faults.append(str(error))
            rows.append(row)
            continue
        row["wns"] = round(float(fields["setup_wns_ns"]), 3)
        row["tns"] = round(float(fields["setup_tns_ns"]), 3)
        row["drift"] = round(extracted - row["wns"], 3)
        row["covered"] = row["margin"] >= -row["drift"] - 1e-9
        row["fields"] = fields
        if not row["covered"]:
            faults.append(f"stage {stage}: margin {row['margin']:.3f} ns does not cover the drift of "
                          f"{row['drift']:+.3f} ns (stage WNS {row['wns']:+.3f} ns, extracted "
                          f"{extracted:+.3f} ns)")
        rows.append(row)

    Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["stage", "database", "parasitics", "clocks", "stage_wns_ns", "tns_ns",
                         "extracted_wns_ns", "drift_ns", "margin_ns", "covered", "setup_endpoints",
                         "worst_endpoint", "seconds"])
        for row in rows:
            fields = row.get("fields", {})
            writer.writerow([row["stage"], fields.get("database", ""), fields.get("parasitics", ""),
                             fields.get("clocks", ""),
                             "" if row["wns"] is None else f"{row['wns']:.3f}",
                             "" if row["wns"] is None else f"{row['tns']:.3f}",
                             f"{extracted:.3f}",
                             "" if row["wns"] is None else f"{row['drift']:.3f}",
                             f"{row['margin']:.3f}",
                             "yes" if row.get("covered") else "no",
                             fields.get("setup_endpoints", ""), fields.get("worst_endpoint", ""),
                             fields.get("seconds", "")])
    table = rst_table(rows, extracted)
    Path(args.rst).write_text(table)

    print(f"{args.level}: extracted setup slack {extracted:+.3f} ns ({args.item}: {extracted_text})")
    print(table, end="")
    for fault in faults:
        print(f"FAIL margin: {args.level}: {fault}")
    covered = sum(1 for row in rows if row.get("covered"))
    verdict = "FAIL" if faults else "PASS"
    print(f"margin {args.level}: {verdict} ({covered} of {len(rows)} stages covered)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
