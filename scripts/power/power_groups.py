#!/usr/bin/env python3
# ===========================================================================
# power_groups.py : power by level, group and cell class
# ===========================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cells"))
from count_cells import classify, plain, read_verilog, revision_gates  # noqa: E402

GROUPS = ["clock", "registers", "combinational", "macros"]
GROUP_LABELS = {
    "clock": "clock network (tree cells and clock gates)",
    "registers": "registers",
    "combinational": "combinational logic and repair cells",
    "macros": "SRAMs and macros",
}
REGISTER = re.compile(r"sg13g2_(s?df|dl|sdl).*")
CLOCK_GATE = re.compile(r"sg13g2_slgcp.*")
CHANNEL_CLASSES = ["clock", "setup", "hold", "tie"]


def group_of(cls, master):
    if cls == "macro" or master.startswith("RM_"):
        return "macros"
    if cls == "clock" or CLOCK_GATE.fullmatch(master):
        return "clock"
    if REGISTER.fullmatch(master):
        return "registers"
    return "combinational"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="name master internal switching leakage total (W)")
    parser.add_argument("--top-synth", required=True)
    parser.add_argument("--channel-synth", required=True)
    parser.add_argument("--top-revision-synth", action="append", default=[], metavar="PREFIX=NETLIST",
                        help="the top's revised synthesized netlist, whose changed cones an ECO placed")
    parser.add_argument("--channel-revision-synth", action="append", default=[], metavar="PREFIX=NETLIST",
                        help="the channel's revised synthesized netlist, whose changed cones an ECO placed")
    parser.add_argument("--channels", nargs="+", default=["u_ch0", "u_ch1", "u_ch2", "u_ch3"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        top_synth, _ = read_verilog(args.top_synth)
        channel_synth, _ = read_verilog(args.channel_synth)
        top_synth.update(revision_gates(args.top_revision_synth))
        channel_synth.update(revision_gates(args.channel_revision_synth))
    except (OSError, ValueError) as error:
        print(f"FAIL power-groups: {error}")
        return 1

    # Dynamic power (internal and switching) by group, leakage apart, in W
    dynamic = collections.defaultdict(float)
    leakage = collections.defaultdict(float)
    by_class = collections.defaultdict(float)
    cells = collections.Counter()
    unknown = collections.Counter()
    with open(args.instances) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6:
                print(f"FAIL power-groups: {args.instances}:{number}: line not understood: {line.strip()}")
                return 1
            name, master = plain(fields[0]), fields[1]
            internal, switching, leak, total = (float(value) for value in fields[2:])
            level, _, local = name.partition("/")
            if not local:
                level, local = "top", name
            elif level not in args.channels:
                print(f"FAIL power-groups: {name}: no such level")
                return 1
            cls = classify(local, master, channel_synth if level != "top" else top_synth)
            if cls == "unknown":
                unknown[level] += 1
            group = group_of(cls, master)
            dynamic[level, group] += internal + switching
            leakage[level] += leak
            by_class[level, cls] += total
            cells[level, cls] += 1
    if unknown:
        print(f"FAIL power-groups: instances of no class: {dict(unknown)}")
        return 1

    levels = ["top"] + args.channels

    def milliwatts(value):
        return f"{1000.0 * value:9.3f}"

    lines = [f"instances {args.instances}", "",
             "Power by level and group (mW): dynamic power by group, leakage of every cell apart"]
    header = f"{'level':8}" + "".join(f" {group:>13}" for group in GROUPS) + f" {'leakage':>9} {'total':>9}"
    lines.append(header)
    sums = collections.defaultdict(float)
    for level in levels + ["channel", "chip"]:
        if level == "channel":
            values = {group: sum(dynamic[name, group] for name in args.channels) / len(args.channels) for group in GROUPS}
            leak = sum(leakage[name] for name in args.channels) / len(args.channels)
            label = "channel"
        elif level == "chip":
            values = {group: sum(dynamic[name, group] for name in levels) for group in GROUPS}
            leak = sum(leakage[name] for name in levels)
            label = "chip"
        else:
            values = {group: dynamic[level, group] for group in GROUPS}
            leak = leakage[level]
            label = level
        total = sum(values.values()) + leak
        lines.append(f"{label:8}" + "".join(f" {milliwatts(values[group]):>13}" for group in GROUPS)
                     + f" {milliwatts(leak)} {milliwatts(total)}")
    lines += ["", "channel is the mean of the four channel instances, chip is the top and all four."]
    lines += ["", "Groups"] + [f"  {group:14} {GROUP_LABELS[group]}" for group in GROUPS]

    lines += ["", "Channel cells of the repair and tree classes (mW, total with leakage, mean of the instances)"]
    lines.append(f"{'class':8} {'cells':>8} {'power':>9} {'share':>7}")
    channel_total = sum(sum(dynamic[name, group] for group in GROUPS) + leakage[name]
                        for name in args.channels) / len(args.channels)
    for cls in CHANNEL_CLASSES:
        count = cells[args.channels[0], cls]
        power = sum(by_class[name, cls] for name in args.channels) / len(args.channels)
        lines.append(f"{cls:8} {count:8d} {milliwatts(power)} {100.0 * power / channel_total:6.1f}%")
    lines += ["", "PASS"]

    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
