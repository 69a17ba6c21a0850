#!/usr/bin/env python3
# ===========================================================================
# summary.py : transition figures of one level
# ===========================================================================

import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--slews", required=True)
parser.add_argument("--nets", required=True, help="extracted net table, for routed lengths")
parser.add_argument("--data-limit", type=float, required=True)
parser.add_argument("--clock-limit", type=float, required=True)
parser.add_argument("--threshold", type=float, default=0.5)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.nets) as source:
    lengths = {row["net"]: sum(float(value) for key, value in row.items() if key.startswith("len_"))
               for row in csv.DictReader(source)}
with open(args.slews) as source:
    rows = list(csv.DictReader(source))
if len(rows) < 1000:
    print(f"FAIL slews: {args.level} has only {len(rows)} nets")
    sys.exit(1)

lines = []
status = 0
for use, limit in (("data", args.data_limit), ("clock", args.clock_limit)):
    group = sorted((row for row in rows if row["use"] == use), key=lambda row: -float(row["slew_ns"]))
    if not group:
        print(f"FAIL slews: {args.level} has no {use} nets")
        sys.exit(1)
    worst = group[0]
    over_threshold = sum(float(row["slew_ns"]) > args.threshold for row in group)
    over_limit = [row for row in group if float(row["slew_ns"]) > limit]
    lines.append(f"{args.level} {use}: {len(group)} nets, worst {float(worst['slew_ns']):.3f} ns on {worst['net']} "
                 f"({worst['driver_cell']}, {lengths.get(worst['net'], 0):.0f} um), "
                 f"{over_threshold} over {args.threshold} ns, {len(over_limit)} over the limit of {limit} ns")
    for row in group[:5]:
        lines.append(f"  {row['net']:<40} {row['driver_cell']:<20} fanout {row['fanout']:>3} "
                     f"{lengths.get(row['net'], 0):8.0f} um {float(row['slew_ns']):.3f} ns")
    if over_limit:
        status = 1
        lines.append(f"FAIL slews: {args.level} has {len(over_limit)} {use} nets over {limit} ns")

with open(args.out, "w") as target:
    target.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(status)
