#!/usr/bin/env python3
"""Logic difference between the released and the changed top netlists

Usage: derive_patch.py RELEASED.v REFERENCE.v SPEC OUT_PATCH OUT_RECORD LIB...

Both netlists are flat synthesis results of the top. The script evaluates
every register's next state, every output port and every macro input of
both, on the same random values of registers, input ports and macro
outputs (4,096 patterns, bit-parallel), and lists the registers that
differ. It then reads SPEC, the patch in the released netlist's terms,
applies it to a copy of the released netlist and evaluates again: the
patched netlist must match the reference everywhere. It writes the patch
resolved to the released netlist's instances and pins (OUT_PATCH, read by
the layout stage) and the difference gate by gate (OUT_RECORD).
"""

import gzip
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def fail(text):
    print("derive: FAIL, " + text)
    sys.exit(1)


# Liberty: logic functions of the kit's cells and pin directions of all
def read_liberty(paths):
    functions, outputs, sequential = {}, {}, set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth, position = 1, start
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            body = text[start:position]
            base = SUFFIX.sub("", name)
            if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body):
                sequential.add(base)
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("timing")[0])
                if direction and direction.group(1) == "output":
                    pins[pin.group(2)] = function.group(1) if function else None
            outputs[base] = set(pins)
            if base not in sequential:
                functions[base] = pins
    return functions, outputs, sequential


# Verilog: ports, wire widths and instances of one flat module
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    widths, inputs, outputs = {}, [], []
    for kind, msb, lsb, names in re.findall(r"\b(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            widths[name] = (int(msb), int(lsb)) if msb else None
            if kind == "input":
                inputs.append(name)
            elif kind == "output":
                outputs.append(name)
    if "assign" in re.sub(r"\\\S+", "", text):
        fail(path + " holds assign statements, which this reader does not take")
    instances = {}
    body = text[text.index(");") + 2:]
    for match in re.finditer(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\..*?)\);", body, re.S):
        cell, name, connections = match.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pins[pin] = expand(expression, widths)
        instances[name.lstrip("\\")] = (cell, pins)
    return inputs, outputs, widths, instances


def bits_of(name, widths):
    width = widths.get(name)
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]


def expand(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    terms = [t.strip() for t in expression.strip("{} ").split(",")] if expression.startswith("{") else [expression]
    bits = []
    for term in terms:
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", term)
        if constant:
            size, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
            value = int(digits, 2 if base == "b" else 16)
            bits += ["1'b%d" % ((value >> i) & 1) for i in range(size - 1, -1, -1)]
            continue
        escaped = re.fullmatch(r"(\\\S+)\s*(\[(\d+)(?::(\d+))?\])?", term)
        plain = re.fullmatch(r"([A-Za-z_][\w$]*)\s*(\[(\d+)(?::(\d+))?\])?", term)
        found = escaped or plain
        if not found:
            fail("cannot read connection " + term)
        name = found.group(1).lstrip("\\")
        if found.group(2) is None:
            bits += bits_of(name, widths)
        elif found.group(4) is None:
            bits.append("%s[%s]" % (name, found.group(3)))
        else:
            msb, lsb = int(found.group(3)), int(found.group(4))
            step = -1 if msb >= lsb else 1
            bits += ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
    return bits


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.functions, self.outputs, self.sequential = library
        self.inputs, self.ports_out, self.widths, self.instances = read_netlist(path)
        self.index()

    def index(self):
        self.driver, self.loads = {}, {}
        for name, (cell, pins) in self.instances.items():
            base = SUFFIX.sub("", cell)
            outs = self.outputs.get(base)
            if outs is None:
                fail("%s: no Liberty view of %s (%s)" % (self.path, cell, name))
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    if pin in outs:
                        self.driver[net] = (name, pin, position)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, position))

    def is_register(self, name):
        return SUFFIX.sub("", self.instances[name][0]) in self.sequential and "D" in self.instances[name][1]

    def evaluate(self, leaves):
        values = {"1'b0": 0, "1'b1": MASK}
        for port in self.inputs:
            for bit in bits_of(port, self.widths):
                values[bit] = leaves("port:" + bit)
        busy = set()

        def value(net):
            if net in values:
                return values[net]
            if net not in self.driver:
                values[net] = 0
                return 0
            stack = [net]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                if top not in self.driver:
                    values[top] = 0
                    stack.pop()
                    continue
                name, pin, position = self.driver[top]
                cell, pins = self.instances[name]
                base = SUFFIX.sub("", cell)
                function = self.functions.get(base, {}).get(pin)
                if function is None:
                    # Registers, latches, clock gates and macros: a leaf
                    if base in self.sequential and pin in ("QN",):
                        values[top] = ~leaves("reg:" + name) & MASK
                    elif base in self.sequential and pin in ("Q",):
                        values[top] = leaves("reg:" + name)
                    else:
                        values[top] = leaves("out:%s/%s[%d]" % (name, pin, position))
                    stack.pop()
                    continue
                names = set(re.findall(r"[A-Za-z_]\w*", function))
                missing = [pins[n][0] for n in names if pins[n][0] not in values and n in pins]
                if missing:
                    if top in busy:
                        fail("%s: combinational loop at %s" % (self.path, top))
                    busy.add(top)
                    stack += missing
                    continue
                local = {n: values[pins[n][0]] for n in names if n in pins}
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"(?<![\w)])\s*([01])\s*(?![\w(])", lambda m: " MASK " if m.group(1) == "1" else " 0 ", expression)
                local["MASK"] = MASK
                values[top] = eval(expression, {}, local) & MASK
                stack.pop()
            return values[net]

        return value


# Values of every point that the two designs share
def points(netlist, value):
    result = {}
    for name, (cell, pins) in netlist.instances.items():
        base = SUFFIX.sub("", cell)
        if netlist.is_register(name):
            result["register " + name] = value(pins["D"][0])
        elif base not in netlist.functions:
            for pin, nets in pins.items():
                if pin not in netlist.outputs[base]:
                    for position, net in enumerate(nets):
                        result["macro input %s/%s[%d]" % (name, pin, position)] = value(net)
    for port in netlist.ports_out:
        for bit in bits_of(port, netlist.widths):
            result["output " + bit] = value(bit)
    return result


def compare(first, second):
    left, right = points(*first), points(*second)
    only = sorted(set(left) ^ set(right))
    differ = sorted(p for p in set(left) & set(right) if left[p] != right[p])
    return only, differ, len(set(left) & set(right))


def leaf_source(seed):
    cache = {}

    def leaves(key):
        if key not in cache:
            cache[key] = random.Random("%d %s" % (seed, key)).getrandbits(WIDTH)
        return cache[key]

    return leaves


# Text of a register's next-state cone, to the registers, ports and macros
def cone(netlist, net, depth=1, seen=None, lines=None):
    seen = set() if seen is None else seen
    lines = [] if lines is None else lines
    indent = "  " * depth
    if net not in netlist.driver:
        lines.append(indent + net + "  (port or constant)")
        return lines
    name, pin, _ = netlist.driver[net]
    cell, pins = netlist.instances[name]
    base = SUFFIX.sub("", cell)
    if base not in netlist.functions:
        lines.append("%s%s <- %s %s/%s" % (indent, net, cell, name, pin))
        return lines
    inputs = {p: n[0] for p, n in pins.items() if p not in netlist.outputs[base]}
    lines.append("%s%s <- %s %s (%s)" % (indent, net, cell, name, ", ".join("%s=%s" % kv for kv in sorted(inputs.items()))))
    if name in seen:
        return lines
    seen.add(name)
    for _, source in sorted(inputs.items()):
        cone(netlist, source, depth + 1, seen, lines)
    return lines


# The set of instances in the next-state cones of some registers
def cone_cells(netlist, registers):
    cells, stack = set(), [netlist.instances[r][1]["D"][0] for r in registers]
    while stack:
        net = stack.pop()
        if net not in netlist.driver:
            continue
        name, _, _ = netlist.driver[net]
        base = SUFFIX.sub("", netlist.instances[name][0])
        if name in cells or base not in netlist.functions:
            continue
        cells.add(name)
        stack += [n[0] for p, n in netlist.instances[name][1].items() if p not in netlist.outputs[base]]
    return cells


# Pin reference: INSTANCE/PIN names the net that the pin drives; @INSTANCE/PIN
# the net on an input pin
def resolve(netlist, reference):
    at = reference.startswith("@")
    instance, pin = reference.lstrip("@").rsplit("/", 1)
    if instance not in netlist.instances or pin not in netlist.instances[instance][1]:
        fail("%s names no pin of the released netlist" % reference)
    return netlist.instances[instance][1][pin][0]


def main():
    released_path, reference_path, spec_path, patch_path, record_path = sys.argv[1:6]
    library = read_liberty(sys.argv[6:])
    released = Netlist(released_path, library)
    reference = Netlist(reference_path, library)
    print("derive: released %d instances, reference %d" % (len(released.instances), len(reference.instances)))

    # Registers whose next state differs, and nothing else
    leaves = leaf_source(1)
    only, differ, shared = compare((released, released.evaluate(leaves)), (reference, reference.evaluate(leaves)))
    print("derive: %d points compared, %d in one design only, %d differ" % (shared, len(only), len(differ)))
    for point in only[:20] + differ:
        print("  differs: " + point)
    changed = [p.split(" ", 1)[1] for p in differ if p.startswith("register ")]
    if only or len(changed) != len(differ) or not changed:
        fail("the designs differ in more than registers' next states")

    # Read the patch and resolve it in the released netlist
    gates = []
    for line in open(spec_path):
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        name, function = line[0], line[1]
        inputs = dict(item.split("=", 1) for item in line[2:] if "=" in item and not item.startswith("replaces="))
        replaces = [item.split("=", 1)[1] for item in line[2:] if item.startswith("replaces=")]
        if function != "nor2" or sorted(inputs) != ["A", "B"] or len(replaces) != 1:
            fail("cannot read patch line: " + " ".join(line))
        gates.append((name, function, inputs, replaces[0]))
    inside = cone_cells(released, changed)
    changed_set = set(changed)
    resolved = []
    for name, function, inputs, replaces in gates:
        nets = {pin: resolve(released, ref) for pin, ref in inputs.items()}
        old = resolve(released, replaces)
        moves = []
        for instance, pin, _ in released.loads.get(old, []):
            if instance in inside or (instance in changed_set and pin == "D"):
                moves.append((instance, pin))
        if not moves:
            fail("%s moves no pin: no load of %s lies in a changed register's cone" % (name, old))
        drivers = {pin: "%s/%s" % released.driver[net][:2] for pin, net in nets.items()}
        resolved.append((name, function, drivers, "%s/%s" % released.driver[old][:2], moves))
        # Apply to the released model
        released.instances[name] = ("NOR2x1_ASAP7_75t_L", {"A": [nets["A"]], "B": [nets["B"]], "Y": [name]})
        for instance, pin in moves:
            released.instances[instance][1][pin] = [name]
    released.index()

    # The patched netlist must match the reference at every point
    for seed in (1, 2, 3):
        leaves = leaf_source(seed)
        only, differ, shared = compare((released, released.evaluate(leaves)), (reference, reference.evaluate(leaves)))
        print("derive: patched, seed %d: %d points compared, %d differ" % (seed, shared, len(differ) + len(only)))
        if only or differ:
            for point in (only + differ)[:20]:
                print("  differs: " + point)
            fail("the patched netlist differs from the reference")

    with open(patch_path, "w") as out:
        out.write("# Patch in the released netlist's names, from %s (generated by eco/derive_patch.py)\n" % spec_path)
        out.write("# NET FUNCTION PIN=DRIVER... replaces=DRIVER moves=INSTANCE/PIN,...\n")
        for name, function, drivers, old, moves in resolved:
            out.write("%s %s %s replaces=%s moves=%s\n" % (name, function, " ".join("%s=%s" % kv for kv in sorted(drivers.items())),
                                                          old, ",".join("%s/%s" % m for m in moves)))

    # Gate by gate, both designs' cones of the changed registers
    released_again = Netlist(released_path, library)
    with open(record_path, "w") as out:
        out.write("Difference at the changed registers (generated by eco/derive_patch.py)\n\n")
        out.write("Registers whose next state differs: %d\n" % len(changed))
        for register in changed:
            for label, netlist in (("released", released_again), ("reference", reference)):
                out.write("\n%s, %s: D\n" % (register, label))
                out.write("\n".join(cone(netlist, netlist.instances[register][1]["D"][0])) + "\n")
        out.write("\nPatch\n")
        for name, function, drivers, old, moves in resolved:
            out.write("  %s = %s(%s), in place of %s at %s\n" % (name, function.upper(), ", ".join("%s=%s" % kv for kv in sorted(drivers.items())),
                                                               old, ", ".join("%s/%s" % m for m in moves)))
    print("derive: %d registers changed, patch of %d gates, %d pins moved; the patched netlist matches the reference at 3 x %d patterns"
          % (len(changed), len(resolved), sum(len(r[4]) for r in resolved), WIDTH))


if __name__ == "__main__":
    main()
