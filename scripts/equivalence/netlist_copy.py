#!/usr/bin/env python3
# ===========================================================================
# netlist_copy.py : netlist copies for the equivalence check
# ===========================================================================

import argparse
import re
import sys
from collections import deque

DESCRIPTION = "Writes a copy of a flat netlist with outputs dropped or one cell swapped."

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def fail(message):
    sys.exit(f"netlist_copy: {message}")


# ---------------------------------------------------------------------------
# Dropped outputs
# ---------------------------------------------------------------------------
# A dropped output stays in the copy as a wire, so its driver is kept and
# only the port goes.
def drop_output(text, port):
    header_end = text.index(";")
    header = text[:header_end]
    listed = re.compile(r"(\(|,)\s*" + re.escape(port) + r"\s*(,|\))")
    match = listed.search(header)
    if not match:
        fail(f"{port} is not in the port list")
    if match.group(1) == "," and match.group(2) == ")":
        replacement = ")"
    elif match.group(1) == "(" and match.group(2) == ")":
        replacement = "()"
    else:
        replacement = match.group(1)
    header = header[:match.start()] + replacement + header[match.end():]

    body = text[header_end:]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(r"\1wire\2" + port + ";", body)
    if count != 1:
        fail(f"{port} has {count} output declarations, expected 1")
    return header + body


# ---------------------------------------------------------------------------
# Swapped cell
# ---------------------------------------------------------------------------
def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        instances[name] = (cell, dict(PIN.findall(body)), match.start(1))
    return instances


def nearest_cell(instances, register_prefix, cell_prefixes):
    """Breadth-first search back from the D pins of the named registers."""
    drivers = {}
    for name, (cell, pins, _) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name

    registers = sorted(name for name in instances if name.lstrip("\\").startswith(register_prefix))
    if not registers:
        fail(f"no register starts with {register_prefix}")
    queue = deque(instances[name][1].get("D") for name in registers)
    seen = set()
    while queue:
        net = queue.popleft()
        driver = drivers.get(net)
        if driver is None or driver in seen:
            continue
        seen.add(driver)
        cell, pins, _ = instances[driver]
        if re.match(r"sg13g2_s?df", cell):
            continue
        for prefix in cell_prefixes:
            if re.fullmatch(re.escape(prefix) + r"_\d+", cell):
                return driver, prefix
        queue.extend(net for pin, net in sorted(pins.items()) if pin not in OUTPUT_PINS)
    fail(f"no cell of {', '.join(cell_prefixes)} feeds {register_prefix}")


def swap_cell(text, register_prefix, swaps):
    instances = read_instances(text)
    name, old_prefix = nearest_cell(instances, register_prefix, list(swaps))
    cell, _, offset = instances[name]
    new_cell = swaps[old_prefix] + cell[len(old_prefix):]
    print(f"netlist_copy: {name} {cell} -> {new_cell}")
    return text[:offset] + new_cell + text[offset + len(cell):]


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--swap", action="append", default=[], metavar="OLD=NEW",
                        help="cell name prefixes without drive strength, e.g. sg13g2_and2=sg13g2_or2; "
                             "the nearest cell of any pair given is swapped")
    parser.add_argument("--near", metavar="REGISTER", help="name prefix of the registers whose logic is changed")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    for port in arguments.drop_output:
        text = drop_output(text, port)

    if arguments.swap:
        if not arguments.near or not all("=" in pair for pair in arguments.swap):
            fail("--swap takes OLD=NEW and needs --near")
        swaps = dict(pair.split("=", 1) for pair in arguments.swap)
        text = swap_cell(text, arguments.near, swaps)

    with open(arguments.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
