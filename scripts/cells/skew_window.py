#!/usr/bin/env python3
# ===========================================================================
# skew_window.py : skew window of the clk and axi_clk crossings
# ===========================================================================

import argparse
import re
import sys

KEYS = ["clk_to_axi_clk_setup_ns", "clk_to_axi_clk_hold_ns", "axi_clk_to_clk_setup_ns",
        "axi_clk_to_clk_hold_ns", "axi_clk_delay_low_ns", "axi_clk_delay_high_ns"]
RANGES = ["insertion_clk_registers", "insertion_axi_clk_registers",
          "insertion_clk_crossing", "insertion_axi_clk_crossing"]


def read(path):
    values, ranges, verdict, corner = {}, {}, None, None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "corner" and len(fields) == 2:
            corner = fields[1]
        elif fields[0] in ("PASS", "FAIL") and len(fields) == 1:
            verdict = fields[0]
        elif fields[0] == "FAIL:":
            print(line.rstrip())
        elif len(fields) == 2 and re.fullmatch(r"-?\d+\.\d+", fields[1]):
            values[fields[0]] = float(fields[1])
        elif len(fields) == 4:
            ranges[fields[0]] = (float(fields[1]), float(fields[2]), int(fields[3]))
        else:
            raise ValueError(f"{path}: line not understood: {line.strip()}")
    missing = [key for key in KEYS if key not in values] + [key for key in RANGES if key not in ranges]
    if corner is None or verdict is None or missing:
        raise ValueError(f"{path}: incomplete (corner {corner}, verdict {verdict}, missing {missing})")
    return corner, values, ranges, verdict


def stated_window(path):
    """The row Both of the skew table in the integration notes, section 3.1"""
    section = False
    for line in open(path):
        if re.match(r"^3\.1\s", line):
            section = True
        elif re.match(r"^\d+\.\d+\s", line):
            section = False
        match = re.match(r"^Both\s+([-+]\d+\.\d+) to ([-+]\d+\.\d+)\s*$", line)
        if section and match:
            return float(match.group(1)), float(match.group(2))
    raise ValueError(f"{path}: no stated window (row Both of section 3.1)")


def main(paths, stated_path):
    faults = []
    rows = []
    stated = None
    if stated_path:
        try:
            stated = stated_window(stated_path)
        except (OSError, ValueError) as error:
            faults.append(str(error))
    for path in paths:
        try:
            rows.append(read(path))
        except (OSError, ValueError) as error:
            faults.append(str(error))
    if not paths:
        faults.append("no corner given")
    if faults:
        for text in faults:
            print(f"FAIL: {text}")
        print("FAIL")
        return 1

    print(f"{'corner':8} {'clk>axi setup':>14} {'clk>axi hold':>13} {'axi>clk setup':>14} {'axi>clk hold':>13}"
          f" {'axi_clk delay window (ns)':>26}")
    low, high = -1e9, 1e9
    for corner, values, _, verdict in rows:
        window = (values["axi_clk_delay_low_ns"], values["axi_clk_delay_high_ns"])
        print(f"{corner:8} {values['clk_to_axi_clk_setup_ns']:14.3f} {values['clk_to_axi_clk_hold_ns']:13.3f}"
              f" {values['axi_clk_to_clk_setup_ns']:14.3f} {values['axi_clk_to_clk_hold_ns']:13.3f}"
              f" {window[0]:+12.3f} to {window[1]:+.3f}")
        low, high = max(low, window[0]), min(high, window[1])
        if verdict != "PASS":
            faults.append(f"{corner}: the window's edges did not time to zero slack")
        if window[0] > window[1]:
            faults.append(f"{corner}: no skew meets every crossing path")
    print(f"{'all':8} {'':14} {'':13} {'':14} {'':13} {low:+12.3f} to {high:+.3f}")
    print()
    print(f"{'corner':8} {'insertion (ns)':32} {'min':>7} {'max':>7} {'pins':>6}")
    for corner, _, ranges, _ in rows:
        for key in RANGES:
            first, last, count = ranges[key]
            print(f"{corner:8} {key[len('insertion_'):]:32} {first:7.3f} {last:7.3f} {count:6d}")
    if low > high:
        faults.append("no skew meets every crossing path at every corner")
    if stated:
        print(f"stated   {'':14} {'':13} {'':14} {'':13} {stated[0]:+12.3f} to {stated[1]:+.3f}")
        if low > stated[0] + 0.0005 or high < stated[1] - 0.0005:
            faults.append(f"the measured window {low:+.3f} to {high:+.3f} ns is narrower than the stated "
                          f"{stated[0]:+.3f} to {stated[1]:+.3f} ns")
    for text in faults:
        print(f"FAIL: {text}")
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--stated", help="document whose section 3.1 states the window")
    parser.add_argument("corners", nargs="*", help="skew.txt of each corner")
    arguments = parser.parse_args()
    sys.exit(main(arguments.corners, arguments.stated))
