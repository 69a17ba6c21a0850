#!/usr/bin/env python3
# ===========================================================================
# eco_cones.py : changed next-state cones between two netlists
# ===========================================================================
# Both netlists are flat gate-level Verilog of one level. Registers, macros
# and ports keep their names between them, and gate and net names do not.
# Every register input, macro input and output port is compared as a
# function of the registers, macros and input ports that feed it, by
# random simulation and by proof in z3.
# The cones of the sinks that changed are written as an edit for the
# routed database (flow/common/functional_eco.tcl).

import argparse
import re
import subprocess
import sys


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = text[match.end() - 1:block_end(text, match.end() - 1) + 1]
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body
            pins = {}
            functions = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_body = body[pin.end() - 1:block_end(body, pin.end() - 1) + 1]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
                pins[pin.group(1)] = direction.group(1) if direction else "internal"
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if function:
                    functions[pin.group(1)] = function.group(1)
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                bus_body = body[bus.end() - 1:block_end(body, bus.end() - 1) + 1]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', bus_body)
                pins[bus.group(1)] = direction.group(1) if direction else "internal"
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            if not sequential and any(pin not in functions for pin in outputs):
                sequential = True
            cells[name] = {"pins": pins, "functions": functions, "sequential": sequential}
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"bad function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    node = disjunction()
    if position != len(tokens):
        raise ValueError(f"bad function {text}")
    return node


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:]|/\*.*?\*/|//[^\n]*|\S",
                   re.S)


def read_netlist(path):
    text = open(path).read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("/*", "//"))]
    position = 0
    ports = {}
    instances = {}

    def net_name(index):
        token = tokens[index]
        if token.startswith("\\"):
            return token[1:], index + 1
        if re.match(r"\d+'", token):
            return "const:" + ("1" if token.endswith("1") else "0"), index + 1
        if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            return f"{token}[{tokens[index + 2]}]", index + 4
        return token, index + 1

    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "wire", "endmodule", "assign"):
            if token == "assign":
                raise ValueError(f"{path}: assign statements are not read")
            while tokens[position] != ";" and token != "endmodule":
                position += 1
            position += 1
            continue
        if token in ("input", "output", "inout"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position].lstrip("\\")
                    if width:
                        high, low = width
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = token
                    else:
                        ports[name] = token
                position += 1
            position += 1
            continue
        master = token
        name = tokens[position + 1].lstrip("\\")
        position += 2
        if tokens[position] != "(":
            raise ValueError(f"{path}: unexpected {tokens[position]} after {master} {name}")
        position += 1
        connections = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise ValueError(f"{path}: bad connection in {name}")
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == "{":
                position += 1
                nets = []
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    net, position = net_name(position)
                    nets.append(net)
                position += 1
                for bit, net in enumerate(reversed(nets)):
                    connections[f"{pin}[{bit}]"] = net
            elif tokens[position] == ")":
                pass
            else:
                net, position = net_name(position)
                connections[pin] = net
            if tokens[position] != ")":
                raise ValueError(f"{path}: bad connection end in {name}")
            position += 1
        position += 2
        instances[name] = (master, connections)
    return ports, instances


def pin_direction(cells, master, pin):
    if master not in cells:
        raise ValueError(f"no Liberty cell {master}")
    pins = cells[master]["pins"]
    if pin in pins:
        return pins[pin]
    base = pin.split("[")[0]
    if base in pins:
        return pins[base]
    raise ValueError(f"no pin {pin} on {master}")


class Design:
    def __init__(self, path, cells, label):
        self.label = label
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.sinks = []
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            elif direction == "output":
                self.sinks.append(("port", port, port))
        for name, (master, connections) in self.instances.items():
            sequential = cells[master]["sequential"] if master in cells else True
            for pin, net in connections.items():
                direction = pin_direction(cells, master, pin)
                if direction == "output":
                    if net in self.driver:
                        raise ValueError(f"{label}: net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
                elif sequential and not net.startswith("const:"):
                    self.sinks.append(("pin", f"{name}/{pin}", net))
                elif sequential:
                    self.sinks.append(("pin", f"{name}/{pin}", net))
        self.memo = {}

    def is_gate(self, name):
        master = self.instances[name][0]
        return master in self.cells and not self.cells[master]["sequential"]

    def leaf(self, net):
        if net.startswith("const:"):
            return net
        source = self.driver.get(net)
        if source is None:
            return "undriven:" + net
        if source[0] == "port":
            return "port:" + source[1]
        return None if self.is_gate(source[1]) else f"pin:{source[1]}/{source[2]}"

    def cone(self, nets, stops=None):
        gates = []
        leaves = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.leaf(net)
            if leaf is None and stops and net in stops and net not in nets:
                leaf = "old:" + stops[net]
            if leaf is not None:
                leaves.add(leaf)
                continue
            _, name, _ = self.driver[net]
            if name not in gates:
                gates.append(name)
            master, connections = self.instances[name]
            for pin, input_net in connections.items():
                if pin_direction(self.cells, master, pin) == "input":
                    stack.append(input_net)
        return gates, leaves


# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------
# Both netlists are simulated on the same random leaf values. A sink whose
# signatures differ has changed. Nets of the new netlist whose signature
# matches an old net are proved equal in topological order, each proof
# taking the nets already proved as shared cut points, and the sinks are
# then proved on those cuts, or on their whole cones where the cuts leave
# a difference.
PATTERNS = 512
MASK = (1 << PATTERNS) - 1


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return MASK if node[1] else 0
    if kind == "pin":
        return values[node[1]]
    if kind == "not":
        return MASK ^ evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


def smt_term(node, pins):
    kind = node[0]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "pin":
        return pins[node[1]]
    if kind == "not":
        return f"(not {smt_term(node[1], pins)})"
    return f"({kind} {smt_term(node[1], pins)} {smt_term(node[2], pins)})"


def smt_symbol(text):
    return "|" + text.replace("|", "_").replace("\\", "_") + "|"


class Solver:
    def __init__(self, z3):
        self.process = subprocess.Popen([z3, "-in", "-smt2"], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, text=True, bufsize=1)
        self.send("(set-option :print-success false)")
        self.queries = 0

    def send(self, line):
        self.process.stdin.write(line + "\n")

    def differs(self, left, right, timeout_ms):
        self.queries += 1
        self.send("(push 1)")
        self.send(f"(set-option :timeout {timeout_ms})")
        self.send(f"(assert (not (= {left} {right})))")
        self.send("(check-sat)")
        self.send("(pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            raise RuntimeError(f"z3 answered {answer!r}")
        return {"sat": True, "unsat": False, "unknown": None}[answer]

    def close(self):
        self.process.stdin.close()
        self.process.wait()


class Sweep:
    def __init__(self, old, new, z3, seed=1):
        self.designs = {"o": old, "n": new}
        self.functions = {}
        self.random = __import__("random").Random(seed)
        self.leaf_values = {}
        self.values = {"o": {}, "n": {}}
        self.order = {"o": [], "n": []}
        for key, design in self.designs.items():
            self.simulate(key, design)
        self.solver = Solver(z3)
        self.declared = set()
        self.full = {"o": {}, "n": {}}
        self.cut = {"o": {}, "n": {}}
        self.cuts = 0
        self.partner = {}

    def tree(self, master, pin, design):
        function = design.cells[master]["functions"][pin]
        if function not in self.functions:
            self.functions[function] = parse_function(function)
        return self.functions[function]

    def leaf_value(self, leaf):
        if leaf.startswith("const:"):
            return MASK if leaf.endswith("1") else 0
        if leaf not in self.leaf_values:
            self.leaf_values[leaf] = self.random.getrandbits(PATTERNS)
        return self.leaf_values[leaf]

    def inputs(self, design, name):
        master, connections = design.instances[name]
        return [(pin, net) for pin, net in sorted(connections.items())
                if pin_direction(design.cells, master, pin) == "input"]

    # Values of every net, in topological order
    def simulate(self, key, design):
        values = self.values[key]
        for net in sorted(design.driver):
            if net in values:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                leaf = design.leaf(current)
                if leaf is not None:
                    values[current] = self.leaf_value(leaf)
                    stack.pop()
                    continue
                _, name, _ = design.driver[current]
                missing = [n for _, n in self.inputs(design, name) if n not in values]
                if missing:
                    stack.extend(missing)
                    continue
                master, connections = design.instances[name]
                pins = {pin: values[n] for pin, n in self.inputs(design, name)}
                for pin, output in connections.items():
                    if pin_direction(design.cells, master, pin) == "output":
                        values[output] = evaluate(self.tree(master, pin, design), pins) & MASK
                        self.order[key].append(output)
                stack.pop()

    def value(self, key, net):
        design = self.designs[key]
        if net not in self.values[key]:
            self.values[key][net] = self.leaf_value(design.leaf(net) or "undriven:" + net)
        return self.values[key][net]

    def term(self, key, net, table):
        design = self.designs[key]
        if net in table:
            return table[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in table:
                stack.pop()
                continue
            leaf = design.leaf(current)
            if leaf is not None:
                if leaf.startswith("const:"):
                    table[current] = "true" if leaf.endswith("1") else "false"
                else:
                    symbol = smt_symbol(leaf)
                    if symbol not in self.declared:
                        self.declared.add(symbol)
                        self.solver.send(f"(declare-const {symbol} Bool)")
                    table[current] = symbol
                stack.pop()
                continue
            _, name, pin = design.driver[current]
            missing = [n for _, n in self.inputs(design, name) if n not in table]
            if missing:
                stack.extend(missing)
                continue
            master, _ = design.instances[name]
            pins = {p: table[n] for p, n in self.inputs(design, name)}
            symbol = smt_symbol(("full:" if table is self.full[key] else "cut:") + key + ":" + current)
            self.solver.send(f"(define-fun {symbol} () Bool {smt_term(self.tree(master, pin, design), pins)})")
            table[current] = symbol
            stack.pop()
        return table[net]

    # Internal equivalences, as cut points
    def merge(self, timeout_ms=2000):
        by_value = {}
        for net in self.order["o"]:
            by_value.setdefault(self.values["o"][net], net)
        for net in self.order["n"]:
            partner = by_value.get(self.values["n"][net])
            if partner is None or self.values["n"][net] in (0, MASK):
                continue
            left = self.term("o", partner, self.cut["o"])
            right = self.term("n", net, self.cut["n"])
            if left == right:
                continue
            if self.solver.differs(left, right, timeout_ms) is False:
                self.cut["n"][net] = left
                self.partner[net] = partner
                self.cuts += 1

    def changed(self, old_net, new_net, timeout_ms=60000):
        if self.value("o", old_net) != self.value("n", new_net):
            return True
        left = self.term("o", old_net, self.cut["o"])
        right = self.term("n", new_net, self.cut["n"])
        if left == right or self.solver.differs(left, right, timeout_ms) is False:
            return False
        verdict = self.solver.differs(self.term("o", old_net, self.full["o"]),
                                      self.term("n", new_net, self.full["n"]), timeout_ms)
        return verdict


# ---------------------------------------------------------------------------
# Edit
# ---------------------------------------------------------------------------
def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist that the layout was made from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--z3", default="z3")
    parser.add_argument("--edit", required=True, help="Tcl edit for the routed database")
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect", help="file of sink patterns that must change, one a line")
    parser.add_argument("--layout-netlist", help="netlist of the layout, whose gates the edit may reuse")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    old = Design(args.old, cells, "old")
    new = Design(args.new, cells, "new")

    # Sinks of both netlists
    old_sinks = {sink: net for kind, sink, net in old.sinks}
    new_sinks = {sink: net for kind, sink, net in new.sinks}
    only_old = sorted(set(old_sinks) - set(new_sinks))
    only_new = sorted(set(new_sinks) - set(old_sinks))
    if only_old or only_new:
        sys.exit(f"eco_cones.py: sinks differ: old only {only_old[:10]}, new only {only_new[:10]}")

    sweep = Sweep(old, new, args.z3)
    sweep.merge()
    verdicts = {sink: sweep.changed(old_sinks[sink], new_sinks[sink]) for sink in sorted(new_sinks)}
    sweep.solver.close()
    undecided = sorted(sink for sink, verdict in verdicts.items() if verdict is None)
    if undecided:
        sys.exit(f"eco_cones.py: {len(undecided)} sinks undecided: {undecided[:10]}")
    changed = sorted(sink for sink, differs in verdicts.items() if differs)
    if not changed:
        sys.exit("eco_cones.py: no sink changed function")

    # Sinks must be register or macro inputs, which the edit can rewire
    for sink in changed:
        if "/" not in sink:
            sys.exit(f"eco_cones.py: output port {sink} changed, which the edit does not handle")

    if args.expect:
        patterns = [line.strip() for line in open(args.expect) if line.strip() and not line.startswith("#")]
        unexpected = [sink for sink in changed if not any(re.fullmatch(p, sink) for p in patterns)]
        missing = [p for p in patterns if not any(re.fullmatch(p, sink) for sink in changed)]
        if unexpected or missing:
            sys.exit(f"eco_cones.py: changed sinks differ from the expected ones: "
                     f"unexpected {unexpected[:10]}, none for {missing[:10]}")

    # New cones, shared between the changed sinks. A net that is proved
    # equal to an old gate's output, where the layout still has that gate,
    # is taken from the layout.
    stops = {}
    if args.layout_netlist:
        placed = set(name.lstrip("\\") for name in
                     re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", open(args.layout_netlist).read(), re.M))
        for net, old_net in sweep.partner.items():
            source = old.driver.get(old_net)
            if source and source[0] == "cell" and source[1] in placed and old.is_gate(source[1]):
                stops[net] = f"{source[1]}/{source[2]}"
    roots = [new_sinks[sink] for sink in changed]
    gates, leaves = new.cone(roots, stops)
    undriven = sorted(leaf for leaf in leaves if leaf.startswith("undriven:"))
    if undriven:
        sys.exit(f"eco_cones.py: cone leaves without a driver: {undriven[:10]}")
    old_gates, _ = old.cone([old_sinks[sink] for sink in changed])

    def reference(net):
        leaf = new.leaf(net)
        if leaf is None and net in stops and net not in roots:
            instance, pin = stops[net].rsplit("/", 1)
            return f"pin {tcl_word(instance)} {tcl_word(pin)}"
        if leaf is None:
            return f"new {tcl_word(args.prefix + 'net_' + re.sub(r'[^A-Za-z0-9_]', '_', net))}"
        if leaf.startswith("port:"):
            return f"port {tcl_word(leaf[5:])}"
        if leaf.startswith("pin:"):
            instance, pin = leaf[4:].rsplit("/", 1)
            return f"pin {tcl_word(instance)} {tcl_word(pin)}"
        raise ValueError(f"constant {leaf} on a gate input: tie cells are expected")

    lines = ["# Generated by flow/common/eco_cones.py; do not edit.",
             f"# old netlist {args.old}", f"# new netlist {args.new}", ""]
    lines.append("set eco_sinks {")
    for sink in changed:
        instance, pin = sink.rsplit("/", 1)
        lines.append(f"    {{{tcl_word(instance)} {tcl_word(pin)} {{{reference(new_sinks[sink])}}}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for gate in sorted(gates):
        master, connections = new.instances[gate]
        terms = " ".join(f"{tcl_word(pin)} {{{reference(net)}}}" for pin, net in sorted(connections.items()))
        name = args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", gate).strip("_")
        lines.append(f"    {{{tcl_word(name)} {master} {{{terms}}}}}")
    lines.append("}")
    with open(args.edit, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Report
    groups = {}
    for sink in changed:
        base = re.sub(r"\[\d+\].*", "", sink.rsplit("/", 1)[0])
        groups.setdefault(base, []).append(sink)
    report = [f"sinks compared          {len(new_sinks)}",
              f"internal nets matched   {sweep.cuts}",
              f"solver queries          {sweep.solver.queries}",
              f"changed in function     {len(changed)}",
              f"new cone gates          {len(gates)}",
              f"new cone leaves         {len(leaves)}",
              f"  of which layout gates {sum(1 for leaf in leaves if leaf.startswith('old:'))}",
              f"old cone gates          {len(old_gates)}", "",
              "Changed sinks by register"]
    for base, sinks in sorted(groups.items()):
        report.append(f"  {base:40s} {len(sinks):3d} bits")
    report += ["", "Changed sinks"] + [f"  {sink}" for sink in changed]
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:report.index("Changed sinks") - 1]))


if __name__ == "__main__":
    main()
