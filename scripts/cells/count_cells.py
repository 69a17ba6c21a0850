#!/usr/bin/env python3
# ===========================================================================
# count_cells.py : placed cells of a final layout by class
# ===========================================================================

import argparse
import collections
import math
import re
import sys

# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------
# Rules are tried in order. A rule matches on the instance name, the master
# or both. Instances of the synthesized netlist keep their names through the
# flow, so the design's logic is recognized by name, not by prefix. Fillers
# that an ECO puts back carry its prefix.
CLASSES = [
    ("macro",      "macros and hardened blocks",        None,                                     r"RM_IHPSG13_.*|bb_channel"),
    ("fill",       "fill and decap",                    r"(eco\d+_)?(FILLER|DECAP).*",             r"sg13g2_fill_\d+|sg13g2_decap_\d+"),
    ("tap",        "well taps and end caps",            r"TAP.*|PHY_EDGE.*",                       None),
    ("diode",      "antenna diodes",                    r"ANTENNA.*|port_diode_.*|channel_diode_.*", r"sg13g2_antennanp"),
    ("tie",        "tie cells",                         None,                                     r"sg13g2_tie(lo|hi)"),
    ("clock",      "clock-tree buffers and inverters",  r"clkbuf_.*|clkload.*|clone_clk.*|clkport_buf.*", None),
    ("hold",       "hold delay cells",                  r"hold\d+",                                None),
    ("port",       "port buffers",                      r"input\d+|output\d+",                     None),
    ("setup",      "setup repair buffers",              r"rebuffer\d+|split\d+|clone\d+",          None),
    ("drv",        "design-rule repair buffers",        r"fanout\d+|load_slew\d+|max_cap\d+|max_length\d+|wire\d+", None),
    ("remap",      "logic rewritten by setup repair",   r"remap\d+",                               None),
    ("scan",       "scan output gates",                 r"scan_out_\d+_gate",                      None),
]
COUNTED = [name for name, *_ in CLASSES if name not in ("macro", "fill", "tap")] + ["logic"]
LABELS = {name: label for name, label, *_ in CLASSES}
LABELS["logic"] = "synthesized logic"
LABELS["unknown"] = "not classified"

CLOCK_PINS = {"CLK", "A_CLK", "clk"}
BUFFER_MASTER = re.compile(r"sg13g2_buf_\d+$")
INVERTER_MASTER = re.compile(r"sg13g2_inv_\d+$")
FANOUT_LIMIT = 8


def classify(name, master, synthesized):
    for cls, _, name_rule, master_rule in CLASSES:
        if name_rule and not re.fullmatch(name_rule, name):
            continue
        if master_rule and not re.fullmatch(master_rule, master):
            continue
        if name_rule or master_rule:
            return cls
    return "logic" if name in synthesized else "unknown"


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "")


def read_def(path):
    cells = {}
    declared = None
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                if len(fields) < 3:
                    raise ValueError(f"{path}: component line not understood: {line.strip()}")
                cells[plain(fields[1])] = fields[2]
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if declared != len(cells):
        raise ValueError(f"{path}: COMPONENTS declares {declared}, {len(cells)} read")
    return cells


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_verilog(path):
    text = open(path).read()
    cells, pins = {}, {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        name = plain(name)
        cells[name] = master
        connections = {}
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                bits = [plain(bit.strip()) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            else:
                connections[pin] = plain(net.strip())
        pins[name] = connections
    if not cells:
        raise ValueError(f"{path}: no instances read")
    return cells, pins


def revision_gates(entries):
    """Gates of revised synthesized netlists under the names that an ECO
    gives them in the layout. Each entry is PREFIX=NETLIST, and the ECO names
    a gate with its prefix and the gate's name in plain characters."""
    gates = {}
    for entry in entries:
        prefix, _, path = entry.partition("=")
        if not prefix or not path:
            raise ValueError(f"--revision-synth {entry}: PREFIX=NETLIST expected")
        cells, _ = read_verilog(path)
        for name, master in cells.items():
            gates[prefix + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")] = master
    return gates


# ---------------------------------------------------------------------------
# Causes
# ---------------------------------------------------------------------------
def loads_by_net(pins, cells):
    loads = collections.defaultdict(list)
    drivers = {}
    for name, connections in pins.items():
        for pin, net in connections.items():
            if not net:
                continue
            if pin in ("X", "Y", "Q", "A_DOUT", "L_HI", "L_LO", "GCLK") or pin.startswith("A_DOUT"):
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    return loads, drivers


def output_net(connections):
    for pin in ("X", "Y"):
        if pin in connections:
            return connections[pin]
    return None


def hold_endpoints(pins, cells, classes, loads):
    """Follow each chain of hold cells to the pins that it feeds."""
    kinds = collections.Counter()
    for name, cls in classes.items():
        if cls != "hold":
            continue
        net = output_net(pins.get(name, {}))
        if net is None:
            kinds["unconnected"] += 1
            continue
        stack, seen, ends = [net], set(), set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for load, pin in loads.get(current, []):
                if classes.get(load) in ("hold", "setup", "drv", "port"):
                    stack.append(output_net(pins.get(load, {})) or "")
                else:
                    ends.add(endpoint_kind(cells.get(load, "?"), pin))
            if re.sub(r"\[\d+\]$", "", current) in PORT_NETS:
                ends.add("output port")
        for kind in ends or {"no load"}:
            kinds[kind] += 1.0 / max(1, len(ends))
    return kinds


PORT_NETS = set()


def endpoint_kind(master, pin):
    if master.startswith("RM_IHPSG13"):
        if pin.startswith("A_ADDR"):
            return "SRAM address"
        if pin.startswith("A_DIN") or pin.startswith("A_BM"):
            return "SRAM data and mask"
        return "SRAM control"
    if master == "bb_channel":
        return "channel input"
    if master.startswith("sg13g2_sdf"):
        if pin == "D":
            return "register data"
        if pin in ("SCD", "SCE"):
            return "register scan input"
        return "register " + pin
    if master.startswith("sg13g2_slgcp"):
        return "clock gate"
    return "logic"


def clock_leaves(pins, cells, classes, loads):
    """Sinks per leaf of the tree, and the fewest leaves that the limit allows."""
    sinks_per_leaf = collections.Counter()
    sinks = 0
    for name, cls in classes.items():
        if cls != "clock":
            continue
        net = output_net(pins.get(name, {}))
        leaf_sinks = [load for load, pin in loads.get(net, [])
                      if pin in CLOCK_PINS and classes.get(load) != "clock"]
        if leaf_sinks:
            sinks_per_leaf[len(leaf_sinks)] += 1
            sinks += len(leaf_sinks)
    leaves = sum(sinks_per_leaf.values())
    return leaves, sinks, sinks_per_leaf


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--revision-synth", action="append", default=[], metavar="PREFIX=NETLIST",
                        help="a revision's synthesized netlist, whose changed cones an ECO placed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    try:
        placed = read_def(args.def_path)
        netlist, pins = read_verilog(args.verilog)
        synth, _ = read_verilog(args.synth)
        revised = revision_gates(args.revision_synth)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    # The placed gates of a revision count as synthesized logic.
    synth.update({name: master for name, master in revised.items() if name in placed})

    port_match = re.search(r"module\s+\w+\s*\((.*?)\);", open(args.verilog).read(), re.S)
    if port_match:
        PORT_NETS.update(plain(port.strip()) for port in port_match.group(1).split(","))

    classes = {name: classify(name, master, synth) for name, master in placed.items()}
    unknown = sorted(name for name, cls in classes.items() if cls == "unknown")
    for name in unknown[:20]:
        faults.append(f"instance {name} ({placed[name]}) matches no class")
    if unknown:
        faults.append(f"{len(unknown)} instances match no class")

    # The netlist holds every placed cell but fill, taps and diodes.
    physical = {name for name, cls in classes.items() if cls in ("fill", "tap", "diode")}
    only_def = sorted(set(placed) - physical - set(netlist))
    only_verilog = sorted(set(netlist) - set(placed))
    if only_def:
        faults.append(f"{len(only_def)} placed instances missing from the netlist, e.g. {only_def[0]}")
    if only_verilog:
        faults.append(f"{len(only_verilog)} netlist instances missing from the DEF, e.g. {only_verilog[0]}")
    changed = [name for name in netlist if name in placed and netlist[name] != placed[name]]
    if changed:
        faults.append(f"{len(changed)} instances differ in master between DEF and netlist, e.g. {changed[0]}")

    counts = collections.Counter(classes.values())
    total = sum(counts[cls] for cls in COUNTED)

    # Synthesized cells that are gone: buffers that the flow removes before
    # placement, inverters that setup repair replaced with its own, gates
    # that it rewrote, and tie cells that the floorplan replaces with one
    # tie for each load.
    removed = collections.Counter()
    for name, master in synth.items():
        if name not in placed:
            if BUFFER_MASTER.fullmatch(master):
                removed["buffers"] += 1
            elif INVERTER_MASTER.fullmatch(master):
                removed["inverters"] += 1
            elif master.startswith("sg13g2_tie"):
                removed["tie cells"] += 1
            else:
                removed["gates"] += 1
    synthesized = len(synth)
    macros = counts["macro"]
    kept = counts["logic"]
    if kept + sum(removed.values()) + macros != synthesized:
        faults.append(f"synthesized {synthesized} != kept {kept} + removed {sum(removed.values())} + macros {macros}")
    if removed["gates"] and not counts["remap"]:
        faults.append(f"{removed['gates']} synthesized gates are gone and no repair rewrote logic")
    resized = sum(1 for name, master in synth.items() if name in placed and placed[name] != master
                  and not (master.startswith("sg13g2_dfrbpq") and placed[name].startswith("sg13g2_sdfrbpq")))
    scan_swapped = sum(1 for name, master in synth.items() if name in placed
                       and master.startswith("sg13g2_dfrbpq") and placed[name].startswith("sg13g2_sdfrbpq"))

    loads, _ = loads_by_net(pins, netlist)
    hold_kinds = hold_endpoints(pins, netlist, classes, loads)
    leaves, sinks, per_leaf = clock_leaves(pins, netlist, classes, loads)
    if counts["clock"] and not leaves:
        faults.append("clock tree has no leaves with register or macro clock pins")

    lines = [f"level {args.level}", f"def {args.def_path}", f"netlist {args.verilog}", f"synthesized {args.synth}"]
    lines += [f"revision {entry}" for entry in args.revision_synth] + [""]
    lines.append(f"{'class':8} {'cells':>8} {'share':>7}  description")
    for cls in COUNTED:
        lines.append(f"{cls:8} {counts[cls]:8d} {100.0 * counts[cls] / max(total, 1):6.1f}%  {LABELS[cls]}")
    lines.append(f"{'placed':8} {total:8d} {100.0:6.1f}%  counted (no fill, taps or macros)")
    for cls in ("macro", "fill", "tap", "unknown"):
        lines.append(f"{cls:8} {counts[cls]:8d} {'':7}  {LABELS.get(cls, cls)} (not counted)")
    lines += ["", "synthesized logic",
              f"  synthesized cells       {synthesized:8d}",
              f"  macros and blocks       {macros:8d}",
              f"  buffers removed         {removed['buffers']:8d}",
              f"  inverters replaced      {removed['inverters']:8d}",
              f"  tie cells replaced      {removed['tie cells']:8d}",
              f"  gates rewritten         {removed['gates']:8d}",
              f"  kept (class logic)      {kept:8d}",
              f"  of which resized        {resized:8d}",
              f"  of which scan-swapped   {scan_swapped:8d}"]
    lines += ["", "hold cells by the endpoint that their chain feeds"]
    for kind, value in sorted(hold_kinds.items(), key=lambda item: -item[1]):
        lines.append(f"  {kind:26} {value:8.0f}")
    lines += ["", "clock-tree leaves",
              f"  sinks on leaves         {sinks:8d}",
              f"  leaf cells              {leaves:8d}",
              f"  fewest at fanout {FANOUT_LIMIT}      {math.ceil(sinks / FANOUT_LIMIT) if sinks else 0:8d}",
              f"  non-leaf tree cells     {counts['clock'] - leaves:8d}",
              "  sinks per leaf          " + " ".join(f"{k}:{v}" for k, v in sorted(per_leaf.items()))]
    lines += [""] + [f"FAIL: {text}" for text in faults] + ["FAIL" if faults else "PASS"]

    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
