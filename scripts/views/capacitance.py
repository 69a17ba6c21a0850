#!/usr/bin/env python3
# ===========================================================================
# capacitance.py : total net capacitance of parasitics files
# ===========================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--spef", nargs=2, action="append", metavar=("LABEL", "PATH"), required=True,
                    help="a label and a SPEF file; the first one given is the reference")
parser.add_argument("--out", required=True)
args = parser.parse_args()

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}


# Total of the nets' capacitances in pF, scaled by the file's *C_UNIT
def total(path):
    unit = None
    nets = 0
    summed = 0.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                match = re.match(r"\*C_UNIT\s+(\S+)\s+(\S+)", line)
                if not match or match.group(2).upper() not in UNITS:
                    sys.exit(f"capacitance: {path} has an unreadable *C_UNIT line: {line.strip()}")
                unit = float(match.group(1)) * UNITS[match.group(2).upper()]
            elif line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) != 3:
                    sys.exit(f"capacitance: {path} has an unreadable *D_NET line: {line.strip()}")
                summed += float(parts[2])
                nets += 1
    if unit is None or not nets:
        sys.exit(f"capacitance: {path} has no *C_UNIT line or no net")
    return nets, summed * unit


rows = [(label, *total(path)) for label, path in args.spef]
reference = rows[0][2]
lines = [f"{'parasitics':24} {'nets':>7} {'capacitance pF':>15} {'against ' + rows[0][0]:>24}"]
for label, nets, value in rows:
    lines.append(f"{label:24} {nets:7} {value:15.3f} {100.0 * (value / reference - 1):+23.2f}%")
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
