#!/usr/bin/env python3
# ===========================================================================
# compare.py : hand-off views against filled timing and the netlist
# ===========================================================================

import argparse
import csv
import json
import os
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--filled", required=True, help="the level's filled-timing sessions, MODE.CORNER/figures.txt")
parser.add_argument("--report", required=True, help="sign-off's report.json of the level, shown and not judged")
parser.add_argument("--fill-free", required=True, help="function-mode netlist sessions on the fill-free SPEF")
parser.add_argument("--capacitance", required=True, help="total capacitance of the delivered and fill-free SPEF")
parser.add_argument("--fill-effect", required=True, help="per-port table of the fill's effect, written here")
parser.add_argument("--slack-tolerance", type=float, required=True)
parser.add_argument("--port-tolerance", type=float, required=True)
parser.add_argument("--unjudged", nargs="*", default=[],
                    help="ports whose bound the view cannot carry, listed and not judged")
parser.add_argument("--view-lib", help="the level's slow timing view, for its input pin capacitances")
parser.add_argument("--lumped-slope", type=float, default=0.0,
                    help="delay of the inputs' driving cell per pF at the slow corner (ns/pF)")
parser.add_argument("--out", required=True)
args = parser.parse_args()

faults = []
lines = []


def fault(text):
    faults.append(text)
    lines.append(f"FAIL: {text}")


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def read_figures(folder):
    path = os.path.join(folder, "figures.txt")
    if not os.path.isfile(path):
        fault(f"{path} is missing")
        return None
    figures = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("FAIL"):
                fault(f"{os.path.relpath(folder, args.work)}: {line[5:].strip()}")
                continue
            parts = line.split()
            if len(parts) == 2:
                figures[parts[0]] = parts[1]
    for name in ("setup_ns", "hold_ns"):
        if number(figures.get(name, "")) is None:
            fault(f"{os.path.relpath(folder, args.work)}: no {name} figure")
            return None
    return figures


# ===========================================================================
# Netlist, parasitics and constraints against filled timing
# ===========================================================================
# The delivered SPEF is the router's extraction of the filled database, so
# the netlist sessions must give the filled database's slack on that SPEF.
# Sign-off's extraction does not see the fill, so its figures are shown as
# information only.
def read_filled(mode, corner):
    folder = os.path.join(args.filled, f"{mode}.{corner}")
    path = os.path.join(folder, "figures.txt")
    if not os.path.isfile(path):
        fault(f"{path} is missing")
        return None
    figures = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("FAIL"):
                fault(f"filled timing {mode}.{corner}: {line[5:].strip()}")
                continue
            parts = line.split()
            if len(parts) == 2:
                figures[parts[0]] = parts[1]
    found = {}
    for check in ("setup", "hold"):
        value = number(figures.get(f"{check}_wns_ns", ""))
        if value is None:
            fault(f"filled timing {mode}.{corner}: no {check}_wns_ns figure")
            return None
        found[check] = value
    return found


try:
    with open(args.report) as handle:
        signed = json.load(handle)["figures"]
except (OSError, ValueError, KeyError) as error:
    signed = None
    signed_error = error

# Setup is judged at the slow corner and hold at the fast one, where each is
# signed off. At the other two, output paths whose budget counts from a
# register's clock read up to 0.07 ns apart, because the router takes that
# register's early clock arrival and the views' timer its late one.
JUDGED = {("slow", "setup"), ("fast", "hold")}

lines.append(f"{args.level}: worst slack of the netlist sessions against filled timing (ns), "
             f"tolerance {args.slack_tolerance:.3f}")
lines.append(f"{'mode':6} {'corner':6} {'check':6} {'views':>8} {'filled':>8} {'difference':>10}")
against_signoff = []
for mode in ("func", "shift"):
    for corner in ("slow", "fast"):
        figures = read_figures(os.path.join(args.work, "timing", f"{mode}.{corner}"))
        filled = read_filled(mode, corner)
        if figures is None or filled is None:
            continue
        for check in ("setup", "hold"):
            value = float(figures[f"{check}_ns"])
            difference = value - filled[check]
            judged = (corner, check) in JUDGED
            lines.append(f"{mode:6} {corner:6} {check:6} {value:+8.3f} {filled[check]:+8.3f} {difference:+10.4f}"
                         + ("" if judged else "  not judged"))
            if judged and abs(difference) > args.slack_tolerance:
                fault(f"{mode} {corner} {check}: {value:+.4f} ns from the views, "
                      f"{filled[check]:+.4f} ns in filled timing")
            key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
            if signed is not None and key in signed:
                against_signoff.append(f"{mode:6} {corner:6} {check:6} {value:+8.3f} {signed[key]:+9.3f} "
                                       f"{value - signed[key]:+10.4f}")
            else:
                against_signoff.append(f"{mode:6} {corner:6} {check:6} {value:+8.3f} {'-':>9} {'-':>10}")

lines.append("")
lines.append(f"{args.level}: the same against sign-off's figures, whose extraction does not see the fill "
             f"(ns, information, not judged)")
if signed is None:
    lines.append(f"  sign-off figures cannot be read from {args.report}: {signed_error}")
lines.append(f"{'mode':6} {'corner':6} {'check':6} {'views':>8} {'sign-off':>9} {'difference':>10}")
lines.extend(against_signoff)

lines.append("")
lines.append(f"{args.level}: total net capacitance, nominal (information)")
if not os.path.isfile(args.capacitance):
    fault(f"{args.capacitance} is missing")
else:
    with open(args.capacitance) as handle:
        lines.extend(f"  {line.rstrip()}" for line in handle if line.strip())

# ===========================================================================
# Timing view against the netlist, port by port
# ===========================================================================
def read_ports(folder):
    path = os.path.join(folder, "ports.tsv")
    if not os.path.isfile(path):
        fault(f"{path} is missing")
        return {}
    with open(path) as handle:
        return {row["port"]: row for row in csv.DictReader(handle, delimiter="\t")}


lines.append("")
lines.append(f"{args.level}: port paths, timing view against netlist (ns), tolerance {args.port_tolerance:.3f}")
lines.append(f"{'corner':6} {'check':6} {'dir':6} {'timed':>5} {'worst netlist':>13} {'worst view':>10} "
             f"{'least':>8} {'median':>8} {'most':>8}  port of the largest difference")

# A Liberty pin holds its net as one capacitance. An input with a long net
# inside the level is then charged whole by the outside driver while the
# view's arcs count the wire's delay as well, so the view reads its setup
# worse than the netlist, by at most the driver's delay into that
# capacitance. Setup at such an input may therefore read worse by that much
# on top of the tolerance. Every other difference keeps the tolerance.
pin_cap = {}
if args.view_lib:
    if not os.path.isfile(args.view_lib):
        fault(f"{args.view_lib} is missing")
    else:
        with open(args.view_lib) as handle:
            text = handle.read()
        for name, cap in re.findall(r'pin\("?([^")]+)"?\)\s*\{\s*direction\s*:\s*input\s*;\s*capacitance\s*:\s*([0-9.eE+-]+)', text):
            pin_cap[name] = float(cap)
        if not pin_cap:
            fault(f"{args.view_lib} gives no input pin capacitance")
# A port that the view times and the netlist does not is one whose paths
# the case analysis inside the level removes, which a timing view cannot
# know. It is listed, not judged. A port that the view loses fails.
view_only = []
unjudged = []
lumped = []
for corner, check in (("slow", "setup"), ("fast", "hold")):
    view_folder = os.path.join(args.work, "wrapper", corner)
    if read_figures(view_folder) is None:
        continue
    netlist = read_ports(os.path.join(args.work, "timing", f"func.{corner}"))
    view = read_ports(view_folder)
    if not netlist or not view:
        fault(f"{corner}: no port table")
        continue
    if set(netlist) != set(view):
        fault(f"{corner}: ports differ, {len(set(netlist) ^ set(view))} in one table only")
    differences = {"input": [], "output": []}
    worst = {}
    for port in sorted(set(netlist) & set(view)):
        ours = number(netlist[port][f"{check}_ns"])
        theirs = number(view[port][f"{check}_ns"])
        direction = netlist[port]["direction"]
        if ours is None and theirs is None:
            continue
        if ours is None:
            view_only.append(f"{corner} {check} {port}")
            continue
        if theirs is None:
            fault(f"{corner} {check}: {port} is timed in the netlist only")
            continue
        if port in args.unjudged:
            unjudged.append(f"{corner} {check} {port} {theirs - ours:+.4f}")
            continue
        allowance = args.lumped_slope * pin_cap.get(port, 0.0) if check == "setup" and direction == "input" else 0.0
        if allowance > 0 and ours - theirs > args.port_tolerance:
            lumped.append(f"{port} {theirs - ours:+.4f} (pin {pin_cap[port]:.3f} pF, "
                          f"allowed -{args.port_tolerance + allowance:.3f})")
            if ours - theirs > args.port_tolerance + allowance:
                fault(f"{corner} {check}: {port} reads {theirs:+.4f} ns in the view and {ours:+.4f} ns in the netlist, "
                      f"beyond the tolerance and its pin's lumped charge")
            continue
        differences.setdefault(direction, []).append((theirs - ours, port))
        low = worst.setdefault(direction, [ours, theirs])
        worst[direction] = [min(low[0], ours), min(low[1], theirs)]
        if abs(theirs - ours) > args.port_tolerance:
            fault(f"{corner} {check}: {port} reads {theirs:+.4f} ns in the view and {ours:+.4f} ns in the netlist")
    if not any(differences.values()):
        fault(f"{corner} {check}: no port path was timed")
        continue
    for direction, found in differences.items():
        if not found:
            continue
        found.sort()
        largest = max(found, key=lambda entry: abs(entry[0]))
        lines.append(f"{corner:6} {check:6} {direction:6} {len(found):5} {worst[direction][0]:+13.3f} "
                     f"{worst[direction][1]:+10.3f} {found[0][0]:+8.4f} {found[len(found) // 2][0]:+8.4f} "
                     f"{found[-1][0]:+8.4f}  {largest[1]}")
if view_only:
    lines.append(f"timed in the view only: {', '.join(view_only)}")
if unjudged:
    lines.append(f"not judged, view minus netlist (ns): {', '.join(unjudged)}")
if lumped:
    lines.append(f"slow setup, inputs beyond the tolerance within their lumped charge, view minus netlist (ns): "
                 f"{', '.join(lumped)}")

# ===========================================================================
# Fill's effect at the ports
# ===========================================================================
# Each port's setup slack in function mode, the netlist on the delivered
# SPEF less the netlist on the fill-free one. Listed, not judged.
lines.append("")
lines.append(f"{args.level}: fill's effect on port setup slack, function mode, delivered minus fill-free SPEF "
             f"(ns, information, not judged)")
lines.append(f"{'corner':6} {'dir':6} {'timed':>5} {'least':>8} {'median':>8} {'most':>8}  port of the least")
effect = []
for corner in ("slow", "fast"):
    free_folder = os.path.join(args.fill_free, f"func.{corner}")
    if read_figures(free_folder) is None:
        continue
    delivered = read_ports(os.path.join(args.work, "timing", f"func.{corner}"))
    free = read_ports(free_folder)
    if not delivered or not free:
        fault(f"{corner}: no port table for the fill's effect")
        continue
    by_direction = {}
    for port in sorted(set(delivered) & set(free)):
        ours = number(delivered[port]["setup_ns"])
        theirs = number(free[port]["setup_ns"])
        if ours is None or theirs is None:
            continue
        direction = delivered[port]["direction"]
        effect.append((corner, port, direction, theirs, ours, ours - theirs))
        by_direction.setdefault(direction, []).append((ours - theirs, port))
    if not by_direction:
        fault(f"{corner}: no port is timed on both SPEF")
    for direction, found in sorted(by_direction.items()):
        found.sort()
        lines.append(f"{corner:6} {direction:6} {len(found):5} {found[0][0]:+8.4f} {found[len(found) // 2][0]:+8.4f} "
                     f"{found[-1][0]:+8.4f}  {found[0][1]}")
with open(args.fill_effect, "w") as handle:
    handle.write("corner\tport\tdirection\tfill_free_setup_ns\tdelivered_setup_ns\tdifference_ns\n")
    for corner, port, direction, theirs, ours, difference in effect:
        handle.write(f"{corner}\t{port}\t{direction}\t{theirs:+.4f}\t{ours:+.4f}\t{difference:+.4f}\n")
lines.append(f"every port: {args.fill_effect}")

# ===========================================================================
# GDS and outline
# ===========================================================================
lines.append("")
gds = os.path.join(args.work, "gds.tsv")
if not os.path.isfile(gds):
    fault(f"{gds} is missing")
else:
    with open(gds) as handle:
        text = handle.read().splitlines()
    lines.append(f"{args.level}: GDS and outline")
    lines.extend(f"  {line}" for line in text if not line.startswith("FAIL"))
    for line in text:
        if line.startswith("FAIL:"):
            fault(f"gds: {line[5:].strip()}")
    if not text or text[-1] != "PASS":
        if not any(line.startswith("FAIL:") for line in text):
            fault("gds: the check gave no verdict")

lines.append("")
lines.append(f"views-{args.level}: {'FAIL' if faults else 'PASS'}")
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
