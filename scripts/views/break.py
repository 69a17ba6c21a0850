#!/usr/bin/env python3
# ===========================================================================
# break.py : broken copies of hand-off views for the self-test
# ===========================================================================

import argparse
import re
import sys


def fail(message):
    print(f"FAIL break: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["liberty", "spef", "netlist"])
parser.add_argument("--source", required=True)
parser.add_argument("--target", required=True)
parser.add_argument("--pin", help="liberty: output pin whose arcs are scaled")
parser.add_argument("--paths", help="spef: a path report whose worst path names the net")
parser.add_argument("--whole-path", action="store_true",
                    help="spef: every net that a pin of the worst path's arrival drives, not only the last")
parser.add_argument("--scale", type=float, default=1.5)
args = parser.parse_args()

with open(args.source) as handle:
    text = handle.read()

# ---------------------------------------------------------------------------
# Liberty: one pin's delay tables
# ---------------------------------------------------------------------------
if args.kind == "liberty":
    start = re.search(rf'\bpin\s*\(\s*"?{re.escape(args.pin)}"?\s*\)\s*\{{', text)
    if not start:
        fail(f"{args.source} has no pin {args.pin}")
    depth, position = 1, start.end()
    while depth:
        position = text.index("}", position) if text.find("{", position) < 0 \
            else min(text.index("}", position), text.find("{", position))
        depth += 1 if text[position] == "{" else -1
        position += 1
    block = text[start.end():position]

    def scale_table(found):
        numbers = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                         lambda value: f"{float(value.group(0)) * args.scale:.6g}", found.group(2))
        return found.group(1) + numbers

    block, count = re.subn(r"(\b(?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{[^}]*?values\s*\()([^;]*)", scale_table, block)
    if not count:
        fail(f"pin {args.pin} has no delay table")
    text = text[:start.end()] + block + text[position:]
    print(f"break: {count} delay tables of pin {args.pin} scaled by {args.scale}")

# ---------------------------------------------------------------------------
# SPEF: the net into the worst path's endpoint, or every net of the path
# ---------------------------------------------------------------------------
elif args.kind == "spef":
    with open(args.paths) as handle:
        report = handle.read()
    arrival = report[:report.index("data arrival time")]
    drivers = re.findall(r"^\s+[-\d.]+\s+[-\d.]+ [\^v] (\S+)/(\S+) \(", arrival, re.M)
    if len(drivers) < 2:
        fail(f"{args.paths} has no worst path")
    names = {}
    for index, name in re.findall(r"^\*(\d+) (\S+)$", text[:text.index("*D_NET")], re.M):
        names[name.replace("\\", "")] = index
    chosen = drivers[:-1] if args.whole_path else [drivers[-2]]
    wanted = {}
    for instance, pin in chosen:
        if instance not in names:
            if args.whole_path:
                continue
            fail(f"{instance} is not in the SPEF's name map")
        wanted[f"*{names[instance]}:{pin}"] = f"{instance}/{pin}"

    def scaled(net):
        body = net.group(3)
        caps_start = body.index("*CAP")
        caps_end = body.find("*RES")
        caps_end = len(body) if caps_end < 0 else caps_end
        caps = []
        for line in body[caps_start:caps_end].splitlines()[1:]:
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * args.scale:.6g}"
            caps.append(" ".join(fields))
        caps = "*CAP\n" + "\n".join(caps) + "\n"
        return (f"*D_NET {net.group(1)} {float(net.group(2)) * args.scale:.6g}\n"
                + body[:caps_start] + caps + body[caps_end:] + "*END")

    pieces = []
    position = 0
    found = []
    for net in re.finditer(r"^\*D_NET (\S+) (\S+)\n(.*?)^\*END$", text, re.M | re.S):
        driven = [wanted[name] for name in re.findall(r"^\*I (\S+) O", net.group(3), re.M) if name in wanted]
        if not driven:
            continue
        pieces.append(text[position:net.start()])
        pieces.append(scaled(net))
        position = net.end()
        found.append(f"{driven[0]} ({net.group(1)})")
        if not args.whole_path:
            break
    if not found:
        fail(f"no net is driven by {', '.join(wanted) or 'a pin of the worst path'}")
    pieces.append(text[position:])
    text = "".join(pieces)
    print(f"break: capacitance of {len(found)} nets scaled by {args.scale}: {', '.join(found)}")

# ---------------------------------------------------------------------------
# Netlist: cut in half
# ---------------------------------------------------------------------------
else:
    lines = text.splitlines(keepends=True)
    text = "".join(lines[:len(lines) // 2])
    print(f"break: netlist cut after {len(lines) // 2} of {len(lines)} lines")

with open(args.target, "w") as handle:
    handle.write(text)
