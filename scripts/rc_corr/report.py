#!/usr/bin/env python3
# ===========================================================================
# report.py : estimated against extracted timing and capacitance
# ===========================================================================

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--paths", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--estimates", required=True, help="folder of the global-route SPEF files")
parser.add_argument("--layers", nargs="+", required=True)
parser.add_argument("--layer-rc", required=True)
parser.add_argument("--cap-scale", type=float, default=1.12)
parser.add_argument("--reference", default="extracted")
parser.add_argument("--checked", default="fit")
parser.add_argument("--reports", required=True, help="folder of each set's path reports in JSON")
parser.add_argument("--mean-bound", type=float, required=True, help="ns, mean absolute slack error")
parser.add_argument("--max-bound", type=float, required=True, help="ns, largest absolute slack error")
parser.add_argument("--delay-bound", type=float, required=True, help="%%, data path delay error of any path")
parser.add_argument("--layer-bound", type=float, required=True, help="%%, capacitance error of any layer")
parser.add_argument("--rst", required=True)
parser.add_argument("--svg", required=True)
args = parser.parse_args()

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------
with open(args.paths) as source:
    paths = list(csv.DictReader(source))
if not paths:
    print(f"FAIL report: {args.paths} holds no path")
    sys.exit(1)
sets = [name[:-6] for name in paths[0] if name.endswith("_slack") and name[:-6] != args.reference]


def column(name, key):
    return [float(row[f"{name}_{key}"]) for row in paths]


reference_slack = column(args.reference, "slack")
figures = {}
for name in sets:
    slack_error = [estimate - extracted for estimate, extracted in zip(column(name, "slack"), reference_slack)]
    figures[name] = {
        "mean": sum(slack_error) / len(slack_error),
        "mean_abs": sum(map(abs, slack_error)) / len(slack_error),
        "max_abs": max(map(abs, slack_error)),
        "worst": min(column(name, "slack")),
    }

# ---------------------------------------------------------------------------
# Data path delay
# ---------------------------------------------------------------------------
# The data path runs from the launching clock pin (register CLK, SRAM A_CLK
# or a channel's clk) to the endpoint, so it holds the clock-to-output arc and
# its load. The clock tree's latency is reported apart and not judged,
# because it is common to launch and capture up to their last branches.
def load_reports(name):
    path = Path(args.reports) / f"{name}.json"
    if not path.is_file():
        raise SystemExit(f"FAIL report: {path} is missing")
    reports = json.loads(path.read_text())["paths"]
    if len(reports) != len(paths):
        raise SystemExit(f"FAIL report: {path} holds {len(reports)} paths, {args.paths} {len(paths)}")
    checks = []
    for rank, report in enumerate(reports, 1):
        if len(report.get("checks", [])) != 1:
            raise SystemExit(f"FAIL report: path {rank} under {name} is reported {len(report.get('checks', []))} times")
        checks.append(report["checks"][0])
    return checks


def path_delays(check):
    launch = check.get("source_clock_path", [])
    data = check.get("source_path", [])
    capture = check.get("target_clock_path", [])
    if not data:
        raise SystemExit(f"FAIL report: path to {check['endpoint']} has no data path")
    origin = launch[-1]["arrival"] if launch else data[0]["arrival"]
    return {
        "pins": [point["pin"] for point in launch[-1:] + data],
        "delay": 1e9 * (check["data_arrival_time"] - origin),
        "launch": 1e9 * (launch[-1]["arrival"] - launch[0]["arrival"]) if launch else 0.0,
        "capture": 1e9 * (capture[-1]["arrival"] - capture[0]["arrival"]) if capture else 0.0,
    }


reference_paths = [path_delays(check) for check in load_reports(args.reference)]
delays = {}
for name in sets:
    rows = []
    for rank, (row, extracted, check) in enumerate(zip(paths, reference_paths, load_reports(name)), 1):
        estimated = path_delays(check)
        if estimated["pins"] != extracted["pins"]:
            raise SystemExit(f"FAIL report: path {rank} to {row['endpoint']} takes other pins under {name}")
        if extracted["delay"] <= 0:
            raise SystemExit(f"FAIL report: path {rank} to {row['endpoint']} has no extracted delay")
        rows.append({
            "rank": rank, "startpoint": row["startpoint"], "endpoint": row["endpoint"],
            "extracted": extracted["delay"], "estimated": estimated["delay"],
            "error": 100 * (estimated["delay"] - extracted["delay"]) / extracted["delay"],
            "launch_error": estimated["launch"] - extracted["launch"],
            "capture_error": estimated["capture"] - extracted["capture"],
        })
    delays[name] = rows
    errors = [row["error"] for row in rows]
    worst = max(rows, key=lambda row: abs(row["error"]))
    figures[name].update({
        "delay_mean": sum(errors) / len(errors),
        "delay_mean_abs": sum(map(abs, errors)) / len(errors),
        "delay_worst": worst["error"],
        "delay_over": sum(abs(error) > args.delay_bound for error in errors),
        "launch_max": max(abs(row["launch_error"]) for row in rows),
        "capture_max": max(abs(row["capture_error"]) for row in rows),
    })

    with open(Path(args.rst).with_name(f"delays_{name}.csv"), "w", newline="") as target:
        writer = csv.DictWriter(target, fieldnames=list(rows[0]))
        writer.writeheader()
        for row in sorted(rows, key=lambda row: -abs(row["error"])):
            writer.writerow({key: (f"{value:.4f}" if isinstance(value, float) else value) for key, value in row.items()})

# ---------------------------------------------------------------------------
# Capacitance by layer
# ---------------------------------------------------------------------------
def spef_total(path):
    """Sum of the nets' totals, in fF."""
    unit = None
    total = 0.0
    with open(path) as source:
        for line in source:
            if line.startswith("*D_NET"):
                total += float(line.split()[2])
            elif line.startswith("*C_UNIT"):
                number, scale = line.split()[1:3]
                unit = float(number) * {"PF": 1e3, "FF": 1.0}[scale.upper()]
    if unit is None:
        raise SystemExit(f"FAIL report: {path} has no *C_UNIT line")
    return total * unit


fitted_cap = {}
with open(args.layer_rc) as source:
    for line in source:
        match = re.match(r"set_layer_rc -layer (\S+)\s.*-capacitance (\S+)", line)
        if match:
            fitted_cap[match[1]] = float(match[2]) * 1e3

with open(args.nets) as source:
    nets = list(csv.DictReader(source))
estimates = Path(args.estimates)
layer_rows = []
for layer in args.layers:
    extracted = args.cap_scale * sum(float(row[f"cap_{layer}"]) for row in nets)
    routed = sum(float(row[f"len_{layer}"]) for row in nets)
    estimated = spef_total(estimates / f"layer_{layer}.spef")
    priced = estimated / fitted_cap[layer] if fitted_cap.get(layer) else 0.0
    layer_rows.append((layer, routed, priced, extracted, estimated))
extracted_total = args.cap_scale * sum(float(row["cap_ff"]) for row in nets)
estimated_totals = {name: spef_total(estimates / f"{name}.spef") for name in sets}

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
def table(rows):
    widths = [max(len(str(row[index])) for row in rows) for index in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    body = [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return [rule, body[0], rule] + body[1:] + [rule]


period_rows = [["Parasitics", "Worst slack ns", "Mean error ns", "Mean abs ns", "Max abs ns"]]
period_rows.append([args.reference, f"{min(reference_slack):+.3f}", "-", "-", "-"])
for name in sets:
    values = figures[name]
    period_rows.append([name, f"{values['worst']:+.3f}", f"{values['mean']:+.3f}", f"{values['mean_abs']:.3f}",
                        f"{values['max_abs']:.3f}"])

delay_rows = [["Parasitics", "Mean error %", "Mean abs %", "Worst %", f"Over {args.delay_bound:g}%",
               "Launch clock max ns", "Capture clock max ns"]]
for name in sets:
    values = figures[name]
    delay_rows.append([name, f"{values['delay_mean']:+.2f}", f"{values['delay_mean_abs']:.2f}",
                       f"{values['delay_worst']:+.2f}", str(values["delay_over"]),
                       f"{values['launch_max']:.3f}", f"{values['capture_max']:.3f}"])

layer_table = [["Layer", "Routed um", "Priced um", "Extracted pF", "Estimated pF", "Error %"]]
for layer, routed, priced, extracted, estimated in layer_rows:
    error = 100 * (estimated - extracted) / extracted if extracted else 0.0
    layer_table.append([layer, f"{routed:,.0f}", f"{priced:,.0f}", f"{extracted / 1e3:.2f}",
                        f"{estimated / 1e3:.2f}", f"{error:+.1f}"])
for name in sets:
    error = 100 * (estimated_totals[name] - extracted_total) / extracted_total
    layer_table.append([f"all ({name})", "", "", f"{extracted_total / 1e3:.2f}",
                        f"{estimated_totals[name] / 1e3:.2f}", f"{error:+.1f}"])

lines = [f"{args.level}: {len(paths)} worst setup paths", ""]
lines += table(period_rows) + [""] + table(delay_rows) + [""] + table(layer_table) + [""]
Path(args.rst).write_text("\n".join(lines))
print("\n".join(lines))

# ---------------------------------------------------------------------------
# Scatter plot
# ---------------------------------------------------------------------------
size, margin = 480, 60
every = reference_slack + [value for name in sets for value in column(name, "slack")]
low, high = min(every), max(every)
span = (high - low) or 1.0
low, high = low - 0.05 * span, high + 0.05 * span


def place(x, y):
    scale = (size - 2 * margin) / (high - low)
    return margin + (x - low) * scale, size - margin - (y - low) * scale


colours = ["#c0392b", "#2471a3", "#7d3c98", "#1e8449"]
svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{size}" height="{size}" font-family="DejaVu Sans" font-size="12">',
       f'<rect width="{size}" height="{size}" fill="white"/>']
x0, y0 = place(low, low)
x1, y1 = place(high, high)
svg.append(f'<path d="M{margin},{margin} H{size - margin} V{size - margin} H{margin} Z" fill="none" stroke="black"/>')
svg.append(f'<line x1="{x0:.1f}" y1="{y0:.1f}" x2="{x1:.1f}" y2="{y1:.1f}" stroke="grey" stroke-dasharray="4 3"/>')
raw = (high - low) / 5
magnitude = 10 ** math.floor(math.log10(raw))
step = magnitude * min(factor for factor in (1, 2, 5, 10) if factor * magnitude >= raw)
tick = math.ceil(low / step) * step
while tick <= high:
    x, _ = place(tick, low)
    _, y = place(low, tick)
    svg.append(f'<text x="{x:.1f}" y="{size - margin + 16}" text-anchor="middle">{tick:g}</text>')
    svg.append(f'<text x="{margin - 6}" y="{y + 4:.1f}" text-anchor="end">{tick:g}</text>')
    tick += step
for index, name in enumerate(sets):
    colour = colours[index % len(colours)]
    for x_value, y_value in zip(reference_slack, column(name, "slack")):
        x, y = place(x_value, y_value)
        svg.append(f'<circle cx="{x:.1f}" cy="{y:.1f}" r="2.5" fill="{colour}" fill-opacity="0.6"/>')
    svg.append(f'<circle cx="{margin + 12}" cy="{margin + 16 + 16 * index}" r="4" fill="{colour}"/>')
    svg.append(f'<text x="{margin + 22}" y="{margin + 20 + 16 * index}">{name}</text>')
svg.append(f'<text x="{size / 2}" y="{size - 18}" text-anchor="middle">slack with extracted parasitics (ns)</text>')
svg.append(f'<text x="18" y="{size / 2}" text-anchor="middle" transform="rotate(-90 18 {size / 2})">'
           'slack with global-route estimates (ns)</text>')
svg.append(f'<text x="{size / 2}" y="30" text-anchor="middle" font-size="14">{args.level}: {len(paths)} worst setup paths</text>')
svg.append("</svg>")
Path(args.svg).write_text("\n".join(svg) + "\n")

# ---------------------------------------------------------------------------
# Bound
# ---------------------------------------------------------------------------
checked = figures.get(args.checked)
if checked is None:
    print(f"FAIL report: no parasitics set named {args.checked}")
    sys.exit(1)

failures = []
for row in delays[args.checked]:
    if abs(row["error"]) > args.delay_bound:
        failures.append(f"{args.level} path {row['rank']} {row['startpoint']} -> {row['endpoint']}: data path "
                        f"{row['estimated']:.3f} ns under {args.checked} against {row['extracted']:.3f} ns "
                        f"extracted, {row['error']:+.1f}% exceeds {args.delay_bound:g}%")
for layer, routed, priced, extracted, estimated in layer_rows:
    error = 100 * (estimated - extracted) / extracted if extracted else math.inf
    if abs(error) > args.layer_bound:
        failures.append(f"{args.level} {layer} capacitance {estimated / 1e3:.2f} pF under {args.checked} against "
                        f"{extracted / 1e3:.2f} pF extracted, {error:+.1f}% exceeds {args.layer_bound:g}%")
if checked["mean_abs"] > args.mean_bound or checked["max_abs"] > args.max_bound:
    failures.append(f"{args.level} slack error under {args.checked}, mean {checked['mean_abs']:.3f} ns and "
                    f"largest {checked['max_abs']:.3f} ns, exceeds {args.mean_bound:.3f} and {args.max_bound:.3f} ns")

summary = (f"{args.level} under {args.checked}: data path error mean {checked['delay_mean_abs']:.2f}% and "
           f"worst {checked['delay_worst']:+.2f}% over {len(paths)} paths, layer capacitance worst "
           f"{max((abs(100 * (row[4] - row[3]) / row[3]) for row in layer_rows), default=0):.1f}%, slack error "
           f"mean {checked['mean_abs']:.3f} ns and largest {checked['max_abs']:.3f} ns")
for failure in failures:
    print(f"FAIL report: {failure}")
if failures:
    print(f"FAIL report: {summary}, {len(failures)} limits exceeded")
    sys.exit(1)
print(f"PASS report: {summary}, within {args.delay_bound:g}%, {args.layer_bound:g}%, "
      f"{args.mean_bound:.3f} and {args.max_bound:.3f} ns")
