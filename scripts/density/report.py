#!/usr/bin/env python3
# ===========================================================================
# report.py : layer density figures from the kit's density deck
# ===========================================================================

import argparse
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "LBE"]

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--run-dir", required=True)
parser.add_argument("--table", required=True)
args = parser.parse_args()


def fail(message):
    print(f"FAIL density-{args.level}: {message}")
    sys.exit(1)


def single(pattern):
    found = glob.glob(os.path.join(args.run_dir, pattern))
    if len(found) != 1:
        fail(f"expected one {pattern} in {args.run_dir}, found {len(found)}")
    return found[0]


# ---------------------------------------------------------------------------
# Deck log
# ---------------------------------------------------------------------------
with open(single("*_density.log")) as handle:
    log = handle.read()
if not re.search(r"KLayout DRC run for density table completed in [\d.]+ seconds", log):
    fail("the deck did not finish")
total = re.search(r"Total Area\s+=\s+([\d.]+) um\^2", log)
if not total:
    fail("the deck log gives no total area")

layers = {}
for name in LAYERS:
    area = re.search(rf"{name}\s+Area\s+=\s+([\d.]+)", log)
    density = re.search(rf"{name}\s+Density % =\s+([\d.]+)%\s+\[([^\]]*)\]", log)
    if not area or not density:
        fail(f"the deck log gives no density of {name}")
    limits = dict(re.findall(r"(Min|Max) = ([\d.]+)%", density.group(2)))
    layers[name] = {"area": float(area.group(1)), "density": float(density.group(1)),
                    "min": float(limits["Min"]) if "Min" in limits else None,
                    "max": float(limits["Max"]) if "Max" in limits else None}

# ---------------------------------------------------------------------------
# Runner's verdict and the deck's report
# ---------------------------------------------------------------------------
with open(os.path.join(args.run_dir, "runner.log")) as handle:
    runner = handle.read()
status = re.search(r"runner exit status (\d+)", runner)
if not status:
    fail("the runner's exit status is missing")
violated = re.search(r"Violated rules are : \{([^}]*)\}", runner)
violated = set(re.findall(r"'([^']+)'", violated.group(1))) if violated else set()
if status.group(1) not in ("0", "1") or (status.group(1) == "1") != bool(violated):
    fail(f"the runner ended with status {status.group(1)} and {len(violated)} violated rules")

try:
    root = ElementTree.parse(single("*_density.lyrdb")).getroot()
    items = root.find("items")
    descriptions = {category.findtext("name").strip("'"): category.findtext("description") or ""
                    for category in root.find("categories")}
except (ElementTree.ParseError, AttributeError) as error:
    fail(f"the deck's report cannot be read: {error}")

rules = {}
for item in items:
    rule = item.findtext("category").strip("'")
    text = " ".join(value.text or "" for value in item.find("values"))
    ratio = re.search(r"ratio_percent\s*:\s*([\d.]+)", text)
    if not ratio:
        fail(f"a marker of {rule} gives no ratio")
    entry = rules.setdefault(rule, {"markers": 0, "ratios": []})
    entry["markers"] += 1
    entry["ratios"].append(float(ratio.group(1)))
if set(rules) != violated:
    fail(f"the report's rules {sorted(rules)} differ from the runner's {sorted(violated)}")

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
# Global figures are checked against the limits that the deck logs, so a
# layer below its minimum must also appear as a violated global rule.
with open(args.table, "w") as handle:
    handle.write("layer\tarea_um2\tdensity_pct\tmin_pct\tmax_pct\tverdict\n")
    print(f"{args.level}: chip area {float(total.group(1)):.0f} um2")
    print(f"{'layer':10} {'density':>8} {'min':>6} {'max':>6}  verdict")
    below = []
    for name, layer in layers.items():
        verdict = "ok"
        if layer["min"] is not None and layer["density"] < layer["min"]:
            verdict = "below minimum"
            below.append(name)
        elif layer["max"] is not None and layer["density"] > layer["max"]:
            verdict = "above maximum"
        limit = lambda value: "-" if value is None else f"{value:.2f}"
        handle.write(f"{name}\t{layer['area']:.2f}\t{layer['density']:.2f}\t{limit(layer['min'])}\t"
                     f"{limit(layer['max'])}\t{verdict}\n")
        print(f"{name:10} {layer['density']:7.2f}% {limit(layer['min']):>6} {limit(layer['max']):>6}  {verdict}")

    print(f"\n{args.level}: rules violated by the deck's own verdict")
    handle.write("\nrule\tmarkers\tlowest_pct\thighest_pct\tdescription\n")
    for rule in sorted(rules):
        ratios = rules[rule]["ratios"]
        handle.write(f"{rule}\t{rules[rule]['markers']}\t{min(ratios):.2f}\t{max(ratios):.2f}\t"
                     f"{descriptions.get(rule, '')}\n")
        print(f"  {rule:8} {rules[rule]['markers']:3} markers, {min(ratios):6.2f} to {max(ratios):6.2f}%  "
              f"{descriptions.get(rule, '')}")

print(f"\n{args.level}: layers below their global minimum: {', '.join(below) if below else 'none'}")
print(f"density-{args.level}: deck ran and was read in full, {len(rules)} rules violated")
