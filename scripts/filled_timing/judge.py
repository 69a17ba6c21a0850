#!/usr/bin/env python3
# ===========================================================================
# judge.py : figures and verdict of the filled-timing sessions
# ===========================================================================

import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--session", action="append", required=True,
                    help="a session's folder, LEVEL/MODE.CORNER, holding its figures.txt")
parser.add_argument("--least", action="append", default=[], metavar="LEVEL=SETUP,HOLD",
                    help="least worst setup and hold slack of a level's sessions (ns)")
parser.add_argument("--out", required=True)
args = parser.parse_args()

NAMES = ("setup_wns_ns", "setup_tns_ns", "setup_failing", "hold_wns_ns", "hold_tns_ns", "hold_failing")

faults = []
rows = []

for folder in args.session:
    level = os.path.basename(os.path.dirname(os.path.normpath(folder)))
    mode, _, corner = os.path.basename(os.path.normpath(folder)).partition(".")
    label = f"{level} {mode} {corner}"
    path = os.path.join(folder, "figures.txt")
    if not os.path.isfile(path):
        faults.append(f"{label}: {path} is missing")
        continue
    figures = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("FAIL"):
                faults.append(f"{label}: {line[5:].strip()}")
                continue
            parts = line.split()
            if len(parts) == 2:
                figures[parts[0]] = parts[1]
    values = {}
    for name in NAMES:
        text = figures.get(name)
        if text is None:
            faults.append(f"{label}: no {name} figure")
            continue
        try:
            values[name] = int(text) if name.endswith("_failing") else float(text)
        except ValueError:
            faults.append(f"{label}: cannot parse {name} ({text!r})")
    if len(values) != len(NAMES):
        continue
    rows.append((level, mode, corner, values))
    for check in ("setup", "hold"):
        if values[f"{check}_wns_ns"] < 0:
            faults.append(f"{label}: {check} slack {values[f'{check}_wns_ns']:+.4f} ns, TNS "
                          f"{values[f'{check}_tns_ns']:+.4f} ns, {values[f'{check}_failing']} failing endpoints")

# Targets on each level's worst slack
targets = []
for entry in args.least:
    level, _, bounds = entry.partition("=")
    try:
        least_setup, least_hold = (float(text) for text in bounds.split(","))
    except ValueError:
        faults.append(f"target not understood: {entry}")
        continue
    chosen = [values for name, _, _, values in rows if name == level]
    if not chosen:
        faults.append(f"{level}: no session to hold against its targets")
        continue
    for check, bound in (("setup", least_setup), ("hold", least_hold)):
        worst = min(values[f"{check}_wns_ns"] for values in chosen)
        targets.append(f"{level:10} {check:5} worst {worst:+8.4f}, target at least {bound:+.3f}")
        if worst < bound:
            faults.append(f"{level}: worst {check} slack {worst:+.4f} ns is below the target {bound:+.3f} ns")

lines = ["Filled final databases on the delivered SPEF (ns)",
         f"{'level':10} {'mode':5} {'corner':6} {'setup':>8} {'setup TNS':>10} {'failing':>7} "
         f"{'hold':>8} {'hold TNS':>10} {'failing':>7}"]
for level, mode, corner, values in rows:
    lines.append(f"{level:10} {mode:5} {corner:6} {values['setup_wns_ns']:+8.4f} {values['setup_tns_ns']:+10.4f} "
                 f"{values['setup_failing']:7} {values['hold_wns_ns']:+8.4f} {values['hold_tns_ns']:+10.4f} "
                 f"{values['hold_failing']:7}")
if targets:
    lines.append("Targets on each level's worst slack (ns)")
    lines.extend(targets)
lines.extend(f"FAIL: {text}" for text in faults)
lines.append(f"filled-timing: {'FAIL' if faults else 'PASS'}")
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
