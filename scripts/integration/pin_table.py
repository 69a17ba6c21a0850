# ===========================================================================
# pin_table.py : pin-order table of a final DEF
# ===========================================================================

import argparse
import re

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+ (.*)")
LAYER = re.compile(r"\+ LAYER (\S+)")
PLACED = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def read_pins(def_file):
    """Signal pins of a DEF as (name, layer, x, y) in microns."""
    pins = []
    units = 1000
    inside = False
    current = None
    with open(def_file) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers]
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                match = PIN.match(line)
                if match:
                    special = "SPECIAL" in match.group(2)
                    current = None if special else {"name": match.group(1)}
                    continue
                if current is None:
                    continue
                layer = LAYER.search(line)
                if layer:
                    current["layer"] = layer.group(1)
                placed = PLACED.search(line)
                if placed:
                    current["x"] = int(placed.group(1)) / units
                    current["y"] = int(placed.group(2)) / units
                    pins.append(current)
                    current = None
    return pins, die


def edge(pin, die):
    x0, y0, x1, y1 = die
    distances = {"south": pin["y"] - y0, "north": y1 - pin["y"], "west": pin["x"] - x0, "east": x1 - pin["x"]}
    return min(distances, key=distances.get)


def runs(pins):
    """Adjacent bits of one bus on one layer, in order along the edge."""
    groups = []
    for pin in pins:
        match = BIT.match(pin["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        last = groups[-1] if groups else None
        if (last and index is not None and last["base"] == base and last["layer"] == pin["layer"]
                and last["last"] is not None and abs(index - last["last"]) == 1
                and (last["step"] is None or index - last["last"] == last["step"])):
            last["step"] = index - last["last"]
            last["last"] = index
            last["end"] = pin
            last["count"] += 1
        else:
            groups.append({"base": base, "first": index, "last": index, "step": None,
                           "layer": pin["layer"], "start": pin, "end": pin, "count": 1})
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    pins, die = read_pins(args.def_file)
    rows = []
    for side in ("south", "north", "west", "east"):
        on_edge = [pin for pin in pins if edge(pin, die) == side]
        along = "x" if side in ("south", "north") else "y"
        on_edge.sort(key=lambda pin: pin[along])
        for order, group in enumerate(runs(on_edge), 1):
            if group["first"] is None:
                name = group["base"]
            elif group["count"] == 1:
                name = f"{group['base']}[{group['first']}]"
            else:
                name = f"{group['base']}[{group['first']}:{group['last']}]"
            across = "y" if along == "x" else "x"
            rows.append((side.capitalize(), str(order), name, group["layer"], str(group["count"]),
                         f"{group['start'][along]:,.2f}", f"{group['end'][along]:,.2f}",
                         f"{group['start'][across]:,.2f}"))

    header = ("Edge", "Order", "Port", "Layer", "Pins", "First (um)", "Last (um)", "Across (um)")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print(f"\n{len(pins)} signal pins, die {die[2] - die[0]:,.2f} x {die[3] - die[1]:,.2f} um")


if __name__ == "__main__":
    main()
