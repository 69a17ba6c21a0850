# ===========================================================================
# port_cells.py : buffers and antenna diodes at a level's pins
# ===========================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--diode", default="sg13g2_antennanp")
parser.add_argument("--buffer", default=r"sg13g2_(buf|inv)_\d+")
parser.add_argument("--exempt", nargs="*", default=[],
                    help="pins that neither rule below applies to")
parser.add_argument("--buffered", action="store_true",
                    help="each other pin drives or is driven by one buffer or inverter")
parser.add_argument("--diode-each-input", action="store_true",
                    help="each input pin has an antenna diode")
args = parser.parse_args()

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)")
PIN = re.compile(r"^\s*- (\S+) \+ NET (\S+)")
DIRECTION = re.compile(r"\+ DIRECTION (\S+)")
NET = re.compile(r"^\s*- (\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

faults = []
masters = {}
directions = {}
pin_nets = {}
net_members = {}

# ---------------------------------------------------------------------------
# Sections of the DEF
# ---------------------------------------------------------------------------
section = None
current = None
seen = set()
with open(args.def_file) as source:
    for line in source:
        word = line.split(None, 1)[0] if line.strip() else ""
        if word in ("COMPONENTS", "PINS", "NETS") and section is None:
            section = word
            seen.add(word)
            continue
        if word == "END" and section is not None and line.split()[1:2] == [section]:
            section = None
            current = None
            continue
        if section == "COMPONENTS":
            match = COMPONENT.match(line)
            if match:
                masters[match.group(1)] = match.group(2)
        elif section == "PINS":
            match = PIN.match(line)
            if match:
                current = match.group(1)
                pin_nets[current] = match.group(2)
            direction = DIRECTION.search(line)
            if direction and current is not None:
                directions[current] = direction.group(1)
        elif section == "NETS":
            match = NET.match(line)
            if match:
                current = match.group(1)
                net_members[current] = []
                line = line[match.end():]
            if current is None:
                continue
            # The connections end at the net's first property
            end = min([position for position in (line.find("+"), line.find(";")) if position >= 0],
                      default=-1)
            net_members[current].extend(CONNECTION.findall(line if end < 0 else line[:end]))
            if end >= 0:
                current = None

for needed in ("COMPONENTS", "PINS", "NETS"):
    if needed not in seen:
        faults.append(f"no {needed} section")

# ---------------------------------------------------------------------------
# Each signal pin
# ---------------------------------------------------------------------------
buffer = re.compile(args.buffer)
diodes = []
checked = 0
for pin, net in sorted(pin_nets.items()):
    direction = directions.get(pin)
    if direction not in ("INPUT", "OUTPUT"):
        continue
    if net not in net_members:
        faults.append(f"{pin}: net {net} is not in NETS")
        continue
    cells = [(instance, masters.get(instance)) for instance, _ in net_members[net] if instance != "PIN"]
    unknown = [instance for instance, master in cells if master is None]
    if unknown:
        faults.append(f"{pin}: {', '.join(unknown)} not in COMPONENTS")
        continue
    diode_count = sum(1 for _, master in cells if master == args.diode)
    others = [master for _, master in cells if master != args.diode]
    checked += 1
    if diode_count:
        diodes.append(pin)
    if pin in args.exempt:
        continue
    if args.diode_each_input and direction == "INPUT" and not diode_count:
        faults.append(f"{pin}: no antenna diode")
    if not args.buffered:
        continue
    if len(others) != 1 or not buffer.fullmatch(others[0]):
        faults.append(f"{pin} ({direction.lower()}): {others or 'nothing'} where one buffer or inverter is wanted")

if not checked:
    faults.append("no signal pin was checked")

print(f"signal pins checked: {checked}")
inputs = sum(1 for pin in pin_nets if directions.get(pin) == "INPUT")
print(f"input pins with an antenna diode: {len(diodes)} of {inputs}")
for pin in diodes:
    print(f"  {pin}")
for fault in faults:
    print(f"FAIL port-cells: {fault}")
print("port-cells:", "FAIL" if faults else "PASS")
sys.exit(1 if faults else 0)
