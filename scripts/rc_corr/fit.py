#!/usr/bin/env python3
# ===========================================================================
# fit.py : layer RC fit from the extracted net table
# ===========================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("--nets", required=True)
parser.add_argument("--source", required=True, help="name of the layout, for the generated file")
parser.add_argument("--platform-rc", required=True)
parser.add_argument("--cap-scale", type=float, default=1.12)
parser.add_argument("--tcl", required=True)
parser.add_argument("--table", required=True)
parser.add_argument("--installed", help="layer RC file that the flow reads now")
parser.add_argument("--min-r2", type=float, default=0.9)
args = parser.parse_args()


def fail(message):
    print(f"FAIL fit: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Net table
# ---------------------------------------------------------------------------
with open(args.nets) as source:
    rows = list(csv.DictReader(source))
header = rows[0].keys() if rows else []
wire_layers = [name[4:] for name in header if name.startswith("len_")]
cut_layers = [name[5:] for name in header if name.startswith("vias_")]

length = {layer: np.array([float(row[f"len_{layer}"]) for row in rows]) for layer in wire_layers}
vias = {layer: np.array([float(row[f"vias_{layer}"]) for row in rows]) for layer in cut_layers}
fitted = [layer for layer in wire_layers if length[layer].sum() > 1000.0]
fitted_cuts = [layer for layer in cut_layers if vias[layer].sum() > 100]
if len(rows) < 1000 or not fitted:
    fail(f"{len(rows)} nets and {len(fitted)} routed layers are too few to fit")

cap = np.array([float(row["cap_ff"]) for row in rows])
res = np.array([float(row["res_ohm"]) for row in rows])
is_clock = np.array([row["use"] == "clock" for row in rows])

# ---------------------------------------------------------------------------
# Regression
# ---------------------------------------------------------------------------
# Net capacitance against the length on each layer, with no constant term,
# as the estimator sums it, for comparison only. Resistance also takes the
# via count of each cut layer, since the estimator adds via resistance by
# cut.
wires = np.column_stack([length[layer] for layer in fitted])
cap_fit, *_ = np.linalg.lstsq(wires, cap, rcond=None)
cap_r2 = 1 - ((cap - wires @ cap_fit) ** 2).sum() / ((cap - cap.mean()) ** 2).sum()

wires_cuts = np.column_stack([wires] + [vias[layer] for layer in fitted_cuts])
res_fit, *_ = np.linalg.lstsq(wires_cuts, res, rcond=None)
res_r2 = 1 - ((res - wires_cuts @ res_fit) ** 2).sum() / ((res - res.mean()) ** 2).sum()

if min(cap_fit) <= 0 or min(res_fit) <= 0:
    fail("a layer came out with a capacitance or resistance of 0 or less")
if cap_r2 < args.min_r2 or res_r2 < args.min_r2:
    fail(f"R2 of {cap_r2:.3f} (capacitance) and {res_r2:.3f} (resistance) is under {args.min_r2}")

# Each layer is priced at its own capacitance per micron, the sum of its
# segments' extracted capacitance over its length. The regression's
# coefficients mix layers that share nets and missed a layer's own value
# by up to 15%.
attributed = {layer: sum(float(row[f"cap_{layer}"]) for row in rows) / length[layer].sum() for layer in fitted}

# Units of the flow: kohm and pF per um, kohm per cut.
layer_res = {layer: res_fit[index] / 1000 for index, layer in enumerate(fitted)}
layer_cap = {layer: attributed[layer] * args.cap_scale / 1000 for layer in fitted}
cut_res = {layer: res_fit[len(fitted) + index] / 1000 for index, layer in enumerate(fitted_cuts)}

# Capacitance that no layer carries: vias and what the segments leave out
segment_cap = sum(float(row[f"cap_{layer}"]) for row in rows for layer in fitted)
unpriced_share = 1 - segment_cap / cap.sum()


def mean_rc(mask):
    total = sum(length[layer][mask].sum() for layer in fitted)
    if total == 0:
        return None
    return (sum(layer_res[layer] * length[layer][mask].sum() for layer in fitted) / total,
            sum(layer_cap[layer] * length[layer][mask].sum() for layer in fitted) / total)


signal_rc = mean_rc(~is_clock)
clock_rc = mean_rc(is_clock) or signal_rc

# ---------------------------------------------------------------------------
# Platform values
# ---------------------------------------------------------------------------
def read_rc(path):
    values = {}
    if not path or not Path(path).exists():
        return values
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)(.*)", line)
            if not match:
                continue
            options = dict(re.findall(r"-(resistance|capacitance)\s+(\S+)", match[3]))
            values[match[2]] = {key: float(value) for key, value in options.items()}
    return values


platform = read_rc(args.platform_rc)
installed = read_rc(args.installed)

# ---------------------------------------------------------------------------
# Generated Tcl
# ---------------------------------------------------------------------------
lines = [
    "# " + "=" * 75,
    "# layer_rc.tcl : layer RC fitted to OpenRCX extraction",
    "# " + "=" * 75,
    "",
    "# Generated by scripts/rc_corr/fit.py (make rc-fit RC_INSTALL=1) from",
    f"# {args.source}. Edit the generator, not this file.",
    "# The flow reads it as LAYER_PARASITICS_FILE in place of the platform's",
    "# setRC.tcl. Each layer's capacitance is its own extracted capacitance per",
    f"# micron at the slow corner's max RC, {args.cap_scale:g} times the nominal rules,",
    "# because setup is signed off there.",
    "",
    "# Routing layers",
]
for layer in wire_layers:
    if layer in fitted:
        lines.append(f"set_layer_rc -layer {layer:<9} -resistance {layer_res[layer]:.5E} -capacitance {layer_cap[layer]:.5E}")
    elif layer in platform and "capacitance" in platform[layer]:
        lines.append(f"# {layer} carries no routed wire, so it keeps the platform's values.")
        lines.append(f"set_layer_rc -layer {layer:<9} -resistance {platform[layer]['resistance']:.5E} "
                     f"-capacitance {platform[layer]['capacitance']:.5E}")
lines += ["", "# Vias"]
for layer in cut_layers:
    if layer in fitted_cuts:
        lines.append(f"set_layer_rc -via {layer:<7} -resistance {cut_res[layer]:.5E}")
    elif layer in platform:
        lines.append(f"set_layer_rc -via {layer:<7} -resistance {platform[layer]['resistance']:.5E}")
lines += ["", "# Placement estimates",
          f"set_wire_rc -signal -resistance {signal_rc[0]:.5E} -capacitance {signal_rc[1]:.5E}",
          f"set_wire_rc -clock  -resistance {clock_rc[0]:.5E} -capacitance {clock_rc[1]:.5E}", ""]
with open(args.tcl, "w") as target:
    target.write("\n".join(lines))

# ---------------------------------------------------------------------------
# Comparison table
# ---------------------------------------------------------------------------
def value(table, layer, key, scale):
    number = table.get(layer, {}).get(key)
    return f"{number * scale:.4f}" if number is not None else "-"


def change(layer):
    number = installed.get(layer, {}).get("capacitance")
    return f"{100 * (layer_cap[layer] / number - 1):+.1f}" if number else "-"


header_row = ["Layer", "Length um", "R fit", "R platform", "C regression", "C attributed", "C fit",
              "C platform", "C flow", "Change %"]
table = [header_row]
for layer in fitted:
    table.append([layer, f"{length[layer].sum():,.0f}", f"{layer_res[layer] * 1000:.4f}",
                  value(platform, layer, "resistance", 1000), f"{cap_fit[fitted.index(layer)]:.4f}",
                  f"{attributed[layer]:.4f}", f"{layer_cap[layer] * 1000:.4f}",
                  value(platform, layer, "capacitance", 1000), value(installed, layer, "capacitance", 1000),
                  change(layer)])
for layer in fitted_cuts:
    table.append([layer, f"{int(vias[layer].sum()):,} cuts", f"{cut_res[layer] * 1000:.2f}",
                  value(platform, layer, "resistance", 1000), "-", "-", "-", "-", "-", "-"])
widths = [max(len(row[column]) for row in table) for column in range(len(header_row))]
rule = " ".join("=" * width for width in widths)
text = [rule, " ".join(cell.ljust(width) for cell, width in zip(table[0], widths)), rule]
text += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in table[1:]]
text += [rule, "",
         f"Nets: {len(rows):,} ({int(is_clock.sum())} clock). R2: capacitance {cap_r2:.4f}, resistance {res_r2:.4f}.",
         "R in ohm/um (ohm a cut for vias), C in fF/um. C regression is the whole-net regression on the nominal",
         "rules (not used), C attributed the layer's nominal segment capacitance over its length, C fit is C",
         f"attributed times {args.cap_scale:g} (max RC), C flow the value in the file that the flow reads now, and",
         "Change the fit against it.",
         f"Capacitance on no routing layer (vias and the rest): {100 * unpriced_share:.1f}% of the nets' total.", ""]
with open(args.table, "w") as target:
    target.write("\n".join(text))
print("\n".join(text))
