#!/usr/bin/env python3
"""Fan-in cones that a functional ECO must bring into the routed database.

Compares the released synthesized netlist with the patched one, register by register, and
writes the new netlist's cones of every new or changed register, clock gate and output as
Tcl data for flow/eco/import.tcl.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys

SIGNATURE_BITS = 1 << 16
MASK = (1 << SIGNATURE_BITS) - 1


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def liberty_functions(paths, wanted):
    """Output functions of combinational cells; a cell with state maps to None."""
    functions = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in functions:
                continue
            depth = 1
            position = match.end()
            while depth:
                next_open = text.find("{", position)
                next_close = text.find("}", position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            end = position - 1
            body = text[match.end():end]
            if re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body):
                functions[name] = None
                continue
            outputs = {}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                segment = body[pin_match.end():pin_match.end() + 400]
                direction = re.search(r"direction\s*:\s*(\w+)", segment)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", segment)
                if direction and direction.group(1) == "output" and function:
                    outputs[pin_match.group(1)] = function.group(1)
            functions[name] = outputs
    return functions


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "MASK", expression)
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) == "MASK" else f"v['{m.group(1)}']", expression)


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def read_netlist(path):
    text = read_text(path)
    header = re.search(r"module\s+\w+\s*\(.*?\);(.*?)endmodule", text, re.S)
    body = header.group(1)
    inputs = set()
    outputs = set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(x) for x in width[1:-1].split(":"))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (inputs if kind == "input" else outputs).update(bits)
    cells = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in statement.findall(body):
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
            if net.startswith("{"):
                bits = [clean(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net.strip():
                pins[pin] = clean(net)
        cells[clean(name)] = (master, pins)
    return inputs, outputs, cells


class Netlist:
    def __init__(self, path, directions, functions):
        self.inputs, self.outputs, self.cells = read_netlist(path)
        self.directions = directions
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                sys.exit(f"cones: no LEF view of {master} ({name})")
            for pin, net in pins.items():
                if directions[master].get(pin) == "output":
                    if net in self.driver:
                        sys.exit(f"cones: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}
        self.kept = set()

    def combinational(self, name):
        master = self.cells[name][0]
        return bool(self.functions.get(master)) and name not in self.kept

    def leaf(self, net):
        """Key of a cone input that both netlists name alike, or None inside a cone."""
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        if self.combinational(name):
            return None
        return ("pin", name, pin)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                seed = hashlib.sha256(repr(key).encode()).hexdigest()
                self.values[current] = random.Random(seed).getrandbits(SIGNATURE_BITS)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            inputs = [pins[p] for p in pins if self.directions[master].get(p) != "output"]
            missing = [n for n in inputs if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            v = {p: self.values[pins[p]] for p in pins if self.directions[master].get(p) != "output"}
            self.values[current] = eval(python_expression(self.functions[master][pin]), {"MASK": MASK}, {"v": v}) & MASK
            stack.pop()
        return self.values[net]

    def cone_leaves(self, net):
        gates = self.cone(net)
        leaves = set()
        for name in gates:
            master, pins = self.cells[name]
            for pin, input_net in pins.items():
                if self.directions[master].get(pin) != "output" and self.leaf(input_net) is not None:
                    leaves.add(self.leaf(input_net))
        if self.leaf(net) is not None:
            leaves.add(self.leaf(net))
        return leaves

    def cone(self, net):
        gates = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.leaf(current) is not None:
                continue
            name, _ = self.driver[current]
            gates.add(name)
            master, pins = self.cells[name]
            stack.extend(n for p, n in pins.items() if self.directions[master].get(p) != "output")
        return gates

    def roots(self):
        """Every input pin of a register, clock gate or macro, and every output port."""
        roots = {}
        for name, (master, pins) in self.cells.items():
            if self.combinational(name):
                continue
            for pin, net in pins.items():
                if self.directions[master].get(pin) != "output":
                    roots[(name, pin)] = net
        for port in self.outputs:
            roots[("port", port)] = port
        return roots


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock-pins", nargs="+", default=["CLK"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    masters = set()
    for path in (args.old, args.new):
        masters.update(m for m, _ in read_netlist(path)[2].values())
    functions = liberty_functions(args.lib, masters)
    old = Netlist(args.old, directions, functions)
    new = Netlist(args.new, directions, functions)

    # Gates that the RTL instantiates by name (a reset synchronizer's bypass, say) are kept as
    # they are where they compute what they did, and cones stop at their outputs.
    kept = set()
    for name, (master, pins) in new.cells.items():
        if re.fullmatch(r"_\d+_", name) or not new.combinational(name) or old.cells.get(name, (None,))[0] != master:
            continue
        outputs = [p for p in pins if directions[master].get(p) == "output"]
        if all(new.value(pins[p]) == old.value(old.cells[name][1][p]) for p in outputs):
            kept.add(name)
    for netlist in (old, new):
        netlist.kept = kept
        netlist.values = {}

    old_roots = old.roots()
    new_roots = new.roots()
    removed = sorted(set(old_roots) - set(new_roots))
    if removed:
        sys.exit(f"cones: the patched netlist lost {len(removed)} pins, first {removed[0]}")

    # A root changes when its function of the named cone inputs changes, by random simulation,
    # or when it reads a new register. Random simulation alone can miss a term that needs many
    # inputs to line up, and sign-off's equivalence check proves the result anyway.
    changed = []
    added = []
    for root, net in sorted(new_roots.items()):
        if root[1] in args.clock_pins:
            continue
        if root not in old_roots:
            added.append(root)
        elif new.value(net) != old.value(old_roots[root]):
            changed.append(root)
        elif any(leaf[0] == "pin" and leaf[1] not in old.cells for leaf in new.cone_leaves(net)):
            changed.append(root)
    new_cells = sorted(n for n in set(new.cells) - set(old.cells))
    new_sequential = [n for n in new_cells if not new.combinational(n)]

    # gates to create: the cones of every new or changed root
    gates = set()
    for root in added + changed:
        gates |= new.cone(new_roots[root])

    def reference(net):
        key = new.leaf(net)
        if key is None:
            return args.prefix + net
        if key[0] == "port":
            return "@port:" + net
        if key[0] == "undriven":
            sys.exit(f"cones: a cone reads {net}, which nothing drives")
        if key[1] in new_sequential:
            return args.prefix + net
        return f"@pin:{key[1]}:{key[2]}"

    with open(args.out, "w") as out:
        out.write(f"# generated by flow/eco/cones.py from {args.old} and {args.new}; do not edit\n")
        out.write("set eco_gates {\n")
        for name in sorted(gates):
            master, pins = new.cells[name]
            connections = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items()))
            out.write(f"    {{{{{args.prefix}{name}}} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name in new_sequential:
            master, pins = new.cells[name]
            connections = []
            for pin, net in sorted(pins.items()):
                sinks = [f"{s}:{p}" for s, p in new.loads.get(net, []) if s in old.cells and not old.combinational(s)]
                if (pin in args.clock_pins or net in new.inputs and pin != "D") and sinks:
                    connections.append(f"{pin} {{@nearest {' '.join(sinks)}}}")
                else:
                    connections.append(f"{pin} {{{reference(net)}}}")
            out.write(f"    {{{{{name}}} {master} {{{' '.join(connections)}}}}}\n")
        out.write("}\n")
        out.write("set eco_changed {\n")
        for name, pin in changed:
            if name == "port":
                out.write(f"    {{@port {{{pin}}} {{{reference(pin)}}}}}\n")
            else:
                out.write(f"    {{{{{name}}} {pin} {{{reference(new_roots[(name, pin)])}}}}}\n")
        out.write("}\n")

    with open(args.report, "w") as report:
        report.write(f"cones: {len(added)} new pins, {len(changed)} changed pins, {len(new_sequential)} new registers and gates, {len(gates)} cone gates\n")
        for name in sorted(kept):
            report.write(f"kept     {name}\n")
        for root in added:
            report.write(f"new      {root[0]}/{root[1]}\n")
        for root in changed:
            report.write(f"changed  {root[0]}/{root[1]}\n")
    with open(args.report) as report:
        print(report.read(), end="")


if __name__ == "__main__":
    main()
