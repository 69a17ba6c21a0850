# ===========================================================================
# activity.py : register toggle rates from a bench VCD
# ===========================================================================

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|dlh|dll)")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\w+)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def fail(message):
    print(f"FAIL power-activity: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
def read_instances(netlist):
    """Instances of each module of a netlist, as {module: [(cell, name)]}."""
    modules = {}
    current = None
    with open(netlist) as source:
        for line in source:
            match = MODULE.match(line)
            if match:
                current = modules.setdefault(match.group(1), [])
                continue
            match = INSTANCE.match(line)
            if match and current is not None and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                current.append((match.group(1), match.group(2).lstrip("\\").strip()))
    return modules


def read_inputs(netlist, module, clocks):
    """Input port bits of a module, clock ports left out."""
    bits = []
    inside = False
    with open(netlist) as source:
        for line in source:
            match = MODULE.match(line)
            if match:
                inside = match.group(1) == module
                continue
            words = line.replace(";", " ").split()
            if not inside or not words or words[0] != "input":
                continue
            if words[1].startswith("["):
                msb, lsb = (int(bound) for bound in words[1].strip("[]").split(":"))
                names = [f"{words[2]}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)]
            else:
                names = [words[1]]
            bits += [name for name in names if name not in clocks]
    return bits


def targets(instances, prefix):
    """Driver pins to annotate, each with the RTL path of its signal."""
    found = []
    for cell, name in instances:
        if SEQUENTIAL.match(cell):
            register = REGISTER_SUFFIX.sub("", name)
            found.append((f"{prefix}{name}/Q", register))
        elif CLOCK_GATE.match(cell):
            found.append((f"{prefix}{name}/GCLK", f"{name}.GCLK"))
    return found


# ---------------------------------------------------------------------------
# VCD
# ---------------------------------------------------------------------------
def read_header(source):
    """Variables of the VCD as {path: (code, width, msb, lsb)}."""
    variables = {}
    scopes = []
    timescale = None
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            msb, lsb = width - 1, 0
            if len(words) > 6 and words[5].startswith("["):
                bounds = words[5].strip("[]").split(":")
                msb = int(bounds[0])
                lsb = int(bounds[-1])
            variables[".".join(scopes + [name])] = (code, width, msb, lsb)
        elif words[0] == "$timescale":
            text = " ".join(words[1:]).replace("$end", "").strip()
            if not text:
                text = next(source).strip()
            timescale = text
        elif words[0] == "$enddefinitions":
            break
    return variables, timescale


def locate(variables, scope, path):
    """VCD code and bit position of a register bit, or None."""
    whole = f"{scope}.{path}"
    if whole in variables:
        code, width, _, _ = variables[whole]
        return (code, 0) if width == 1 else None
    match = BIT.match(whole)
    if not match or match.group(1) not in variables:
        return None
    code, width, msb, lsb = variables[match.group(1)]
    index = int(match.group(2))
    if not min(msb, lsb) <= index <= max(msb, lsb):
        return None
    return code, (msb - index if msb >= lsb else index - msb)


def count_toggles(source, wanted, widths, end_time):
    """Toggles and time at 1 of each wanted (code, position)."""
    by_code = {}
    for code, position in wanted:
        by_code.setdefault(code, set()).add(position)
    value = {}
    rise = {}
    toggles = {key: 0 for key in wanted}
    high = {key: 0 for key in wanted}
    time = 0
    for line in source:
        head = line[0]
        if head == "#":
            time = int(line[1:])
            continue
        if head in "01xzXZ":
            code, bits = line[1:].strip(), head.lower()
        elif head in "bB":
            text, code = line[1:].split()
            bits = text.lower()
        else:
            continue
        positions = by_code.get(code)
        if positions is None:
            continue
        size = widths[code]
        if len(bits) < size:
            bits = (bits[0] if bits[0] in "xz" else "0") * (size - len(bits)) + bits
        previous = value.get(code)
        for position in positions:
            # Positions count from the vector's most significant bit.
            new = bits[position]
            old = previous[position] if previous is not None else "x"
            if new == old:
                continue
            key = (code, position)
            if old in "01" and new in "01":
                toggles[key] += 1
            if old == "1":
                high[key] += time - rise[key]
            if new == "1":
                rise[key] = time
        value[code] = bits
    if time < end_time:
        fail(f"the VCD ends at {time}, before the bench's end at {end_time}")
    for key in wanted:
        if value.get(key[0]) is not None and value[key[0]][key[1]] == "1":
            high[key] += time - rise[key]
    return toggles, high, time


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="the design's instance in the bench, dot separated")
    parser.add_argument("--top", required=True, help="the top's final netlist")
    parser.add_argument("--block", action="append", default=[], help="MODULE=NETLIST of a hardened level")
    parser.add_argument("--period", type=float, required=True, help="reference clock period, ns")
    parser.add_argument("--clock", action="append", default=[], help="clock port, left to its clock")
    parser.add_argument("--end", type=int, default=1, help="least end time of the VCD, in its time unit")
    parser.add_argument("--least", type=float, default=0.95, help="least share of registers matched")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--unmatched", help="file for the pins that the VCD does not hold")
    args = parser.parse_args()

    top_modules = read_instances(args.top)
    blocks = {}
    for entry in args.block:
        module, netlist = entry.split("=", 1)
        blocks[module] = read_instances(netlist).get(module)
        if not blocks[module]:
            fail(f"{netlist} holds no module {module}")
    top_name = next((name for name in top_modules if name not in blocks), None)
    if top_name is None:
        fail(f"{args.top} holds no top module")

    pins = targets(top_modules[top_name], "")
    levels = {"top": [pin for pin, _ in pins]}
    for cell, name in top_modules[top_name]:
        if cell in blocks:
            block_pins = targets(blocks[cell], f"{name}/")
            pins += [(pin, f"{name}.{path}") for pin, path in block_pins]
            levels[name] = [pin for pin, _ in block_pins]
    if not pins:
        fail("no register found in the netlists")
    inputs = read_inputs(args.top, top_name, args.clock)
    if not inputs:
        fail(f"{args.top} has no input port besides the clocks")
    pins += [(f"port:{name}", name) for name in inputs]

    with open(args.vcd) as source:
        variables, timescale = read_header(source)
        if not any(path.startswith(args.scope + ".") for path in variables):
            fail(f"the VCD has no scope {args.scope}")
        located = {}
        for pin, path in pins:
            where = locate(variables, args.scope, path)
            if where is not None:
                located[pin] = where
        if args.unmatched:
            with open(args.unmatched, "w") as target:
                target.writelines(f"{pin} {path}\n" for pin, path in pins if pin not in located)
        widths = {code: width for code, width, _, _ in variables.values()}
        toggles, high, end = count_toggles(source, set(located.values()), widths, args.end)

    unit = {"1 ps": 1e-3, "1ps": 1e-3, "1 ns": 1.0, "1ns": 1.0, "10 ps": 1e-2, "100 ps": 1e-1}.get(timescale)
    if unit is None:
        fail(f"unknown VCD time scale '{timescale}'")
    cycles = end * unit / args.period

    failed = False
    with open(args.summary, "w") as summary:
        summary.write(f"vcd {args.vcd}\nend {end * unit:.3f} ns, {cycles:.1f} cycles of {args.period} ns\n")
        ports = [pin for pin, _ in pins if pin.startswith("port:")]
        matched = sum(1 for pin in ports if pin in located)
        failed |= matched < len(ports)
        summary.write(f"inputs: {matched} of {len(ports)} input port bits matched "
                      f"{'ok' if matched == len(ports) else 'low'}\n")
        for level, level_pins in levels.items():
            matched = sum(1 for pin in level_pins if pin in located)
            share = matched / len(level_pins) if level_pins else 0.0
            verdict = "ok" if share >= args.least else "low"
            failed |= verdict != "ok"
            summary.write(f"{level}: {matched} of {len(level_pins)} registers and clock gates matched "
                          f"({100 * share:.2f}%, least {100 * args.least:.0f}%) {verdict}\n")
        rates = [toggles[located[pin]] / cycles for pin in located if not pin.startswith("port:")]
        summary.write(f"mean toggle rate of matched registers: {sum(rates) / max(len(rates), 1):.4f} a clk cycle\n")

    with open(args.tcl, "w") as target:
        target.write(f"# generated by scripts/power/activity.py from {args.vcd}\n")
        target.write(f"set power_activity_pins {len(located)}\n")
        for pin, key in sorted(located.items()):
            activity = toggles[key] / cycles
            duty = high[key] / end
            if pin.startswith("port:"):
                objects = f"-input_ports [get_ports {{{pin[5:]}}}]"
            else:
                objects = f"-pins [get_pins {{{pin}}}]"
            target.write(f"set_power_activity {objects} -activity {activity:.6g} "
                         f"-duty {duty:.6g} -clock [get_clocks clk]\n")

    with open(args.summary) as summary:
        print(summary.read(), end="")
    if failed:
        fail("too few registers of the netlists are found in the VCD")


if __name__ == "__main__":
    main()
