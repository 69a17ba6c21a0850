# ===========================================================================
# budgets.py : use of the top's port budgets
# ===========================================================================

import argparse
import csv
import re
import sys

GROUPS = [
    ("adc_inputs", "ADC inputs"),
    ("axi_inputs", "AXI4-Lite inputs"),
    ("axi_outputs", "AXI4-Lite outputs"),
    ("m_axis_tready", "m_axis_tready"),
    ("stream_outputs", "Stream outputs"),
]
CLOCKS = {"clk": "clk_period", "axi_clk": "axi_period", "adc_clk": "adc_period"}

parser = argparse.ArgumentParser()
parser.add_argument("--sdc", required=True)
parser.add_argument("--slow", required=True, help="session folder of the slow corner")
parser.add_argument("--fast", required=True, help="session folder of the fast corner")
args = parser.parse_args()

faults = []


def read_table(path):
    try:
        with open(path) as source:
            rows = list(csv.DictReader(source, delimiter="\t"))
    except OSError as error:
        faults.append(f"{path}: {error.strerror}")
        return {}
    if not rows:
        faults.append(f"{path}: no rows")
    return {row[next(iter(row))]: row for row in rows}


def number(row, key, where):
    value = row.get(key) if row else None
    try:
        return float(value)
    except (TypeError, ValueError):
        faults.append(f"{where}: {key} is {value!r}")
        return None


# Periods and setup uncertainty of the constraints
with open(args.sdc) as source:
    sdc = source.read()
periods = {}
for clock, variable in CLOCKS.items():
    match = re.search(rf"^set {variable} ([0-9.]+)", sdc, re.M)
    if not match:
        faults.append(f"{args.sdc}: no {variable}")
    else:
        periods[clock] = float(match.group(1))
match = re.search(r"^set_clock_uncertainty -setup ([0-9.]+) \[all_clocks\]", sdc, re.M)
uncertainty = float(match.group(1)) if match else None
if uncertainty is None:
    faults.append(f"{args.sdc}: no setup uncertainty")

slow = read_table(f"{args.slow}/ports.tsv")
fast = read_table(f"{args.fast}/ports.tsv")
slow_registers = read_table(f"{args.slow}/port_registers.tsv")
fast_registers = read_table(f"{args.fast}/port_registers.tsv")

# ---------------------------------------------------------------------------
# Budgets
# ---------------------------------------------------------------------------
print(f"{'Ports':<18} {'Available':>9} {'Setup':>7} {'Used':>6} {'Share':>5} {'Hold':>6}  worst setup path")
for key, label in GROUPS:
    setup_row = slow.get(key)
    hold_row = fast.get(key)
    if setup_row is None or hold_row is None:
        faults.append(f"group {key} is missing")
        continue
    clock = setup_row["clock"]
    delay = number(setup_row, "delay_ns", key)
    setup = number(setup_row, "setup_ns", f"{key} slow")
    hold = number(hold_row, "hold_ns", f"{key} fast")
    if None in (delay, setup, hold) or clock not in periods or uncertainty is None:
        continue
    available = periods[clock] - delay - uncertainty
    used = available - setup
    print(f"{label:<18} {available:9.3f} {setup:7.3f} {used:6.3f} {used / available:5.0%} {hold:6.3f}"
          f"  {setup_row['setup_from']} -> {setup_row['setup_to']}")
    if setup < 0:
        faults.append(f"{label}: setup slack {setup:.3f} ns")
    if hold < 0:
        faults.append(f"{label}: hold slack {hold:.3f} ns")

reset = slow.get("reset_pins")
reset_slack = number(reset, "setup_ns", "reset_pins slow")
if reset_slack is not None:
    print(f"reset pins: {reset_slack:.3f} ns of the bound left, {reset['setup_from']} -> {reset['setup_to']}")
    if reset_slack < 0:
        faults.append(f"reset pins: slack {reset_slack:.3f} ns")

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------
print(f"{'Clock':<8} {'Registers':>9} {'Mean slow':>9} {'Mean fast':>9} {'Deviation slow':>14}")
for clock in CLOCKS:
    slow_row = slow_registers.get(clock)
    fast_row = fast_registers.get(clock)
    if slow_row is None or fast_row is None:
        faults.append(f"port registers of {clock} are missing")
        continue
    values = [number(slow_row, "mean_ns", clock), number(fast_row, "mean_ns", clock),
              number(slow_row, "largest_deviation_ns", clock)]
    if None in values:
        continue
    print(f"{clock:<8} {slow_row['registers']:>9} {values[0]:9.3f} {values[1]:9.3f} {values[2]:14.3f}")

for fault in faults:
    print(f"FAIL port-budgets: {fault}")
print("port-budgets:", "FAIL" if faults else "PASS")
sys.exit(1 if faults else 0)
