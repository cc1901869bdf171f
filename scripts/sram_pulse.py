#!/usr/bin/env python3
"""SRAM clock pulse check"""

import argparse
import os
import re
import sys

import kit_cells

# Each SRAM clock pin and the enable of its port
MACRO_PORTS = {
    "fakeram_256x64": [("clk", "ce_in")],
    "fakeregfile_128x64": [("rclk", "ren_in"), ("wclk", "wen_in")],
}
MACRO_COUNTS = {"fakeram_256x64": 16, "fakeregfile_128x64": 2}
TEST_PORT = "test_mode"

ICG = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")

# Netlist tokens: escaped names keep their characters up to white space
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def stop(message):
    print(f"sram pulses: FAIL, {message}")
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def show(bit):
    return f"{bit[0]}[{bit[1]}]" if isinstance(bit, tuple) else bit


class Module:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.width = {}
        self.instances = {}
        self.assigns = {}


class Parser:
    def __init__(self, path):
        if not os.path.exists(path):
            stop(f"netlist {path} is missing")
        self.path = path
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def refuse(self, expected):
        near = " ".join(self.tokens[max(0, self.position - 8):self.position + 8])
        stop(f"{self.path}: expected {expected} at '{near}'")

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            self.refuse(expected or "more")
        self.position += 1
        return token

    def number(self):
        token = self.peek()
        if token is None or not token.isdigit():
            self.refuse("a number")
        self.position += 1
        return int(token)

    def modules(self):
        modules = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(plain(self.take()))
            self.take("(")
            while self.peek() != ")":
                self.take()
            self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.item(module)
            self.take("endmodule")
            modules[module.name] = module
        return modules

    def item(self, module):
        kind = self.take()
        if kind in ("input", "output", "inout", "wire"):
            width = None
            if self.peek() == "[":
                self.take("[")
                high = self.number()
                self.take(":")
                low = self.number()
                self.take("]")
                width = (high, low)
            while True:
                name = plain(self.take())
                if width:
                    module.width[name] = width
                if kind != "wire":
                    module.direction[name] = kind
                if self.take() == ";":
                    break
        elif kind == "assign":
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            if len(left) != len(right):
                stop(f"{self.path}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                module.assigns[target] = source
        else:
            name = plain(self.take())
            pins = {}
            self.take("(")
            while self.peek() != ")":
                self.take(".")
                pin = self.take()
                self.take("(")
                pins[pin] = self.expression(module) if self.peek() != ")" else []
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            if name in module.instances:
                stop(f"{self.path}: instance {name} twice")
            module.instances[name] = (kind, pins)

    def expression(self, module):
        """Bits, most significant first: a name, a bit or part of a bus, a constant, a concatenation"""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = plain(token)
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [(name, i) for i in range(high, low + step, step)]
            self.take("]")
            return [(name, high)]
        if name in module.width:
            high, low = module.width[name]
            step = -1 if high >= low else 1
            return [(name, i) for i in range(high, low + step, step)]
        return [name]


def constant_bits(token):
    size, value = token.split("'")
    base, digits = value.lstrip("sS")[0].lower(), value.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d in "xX" else "zzzz" if d in "zZ" else f"{int(d, 16):04b}" for d in digits)
    else:
        bits = f"{int(digits):b}"
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{b.lower()}" for b in bits]


class Netlist:
    def __init__(self, path, top):
        modules = Parser(path).modules()
        if top not in modules:
            stop(f"{path} has no module {top}")
        self.module = modules[top]
        kit = kit_cells.read_kit(kit_cells.stdcell_folder())
        self.drivers = {}
        self.conflicts = {}
        for name, (cell, pins) in self.module.instances.items():
            model = kit.get(kit_cells.kit_name(cell))
            if not model:
                continue
            for pin in model[1] & pins.keys():
                for bit in pins[pin]:
                    if bit in self.drivers:
                        self.conflicts.setdefault(bit, [self.drivers[bit]]).append((name, pin))
                    self.drivers[bit] = (name, pin)
        for bit in self.module.assigns:
            if bit in self.drivers:
                self.conflicts.setdefault(bit, [self.drivers[bit]]).append(("assign", "="))

    def pin(self, instance, pin):
        bits = self.module.instances[instance][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def follow(self, bit):
        """The net behind buffers and inverters, and the count of each"""
        buffers, inverters = 0, 0
        for _ in range(10000):
            if bit in self.conflicts:
                return bit, buffers, inverters, f"{show(bit)} has {len(self.conflicts[bit])} drivers"
            if bit in self.module.assigns:
                bit = self.module.assigns[bit]
                continue
            if bit not in self.drivers:
                return bit, buffers, inverters, None
            instance, pin = self.drivers[bit]
            cell, pins = self.module.instances[instance]
            if BUFFER.match(cell):
                buffers += 1
            elif INVERTER.match(cell):
                inverters += 1
            else:
                return bit, buffers, inverters, None
            bit = pins["A"][0]
        return bit, buffers, inverters, f"{show(bit)} lies on a loop"

    def driver(self, bit):
        if bit in self.drivers:
            instance, pin = self.drivers[bit]
            return instance, self.module.instances[instance][0], pin
        if self.module.direction.get(bit) == "input":
            return bit, "port", None
        return None, None, None


def through(buffers, inverters):
    steps = [f"{count} {kind}{'s' if count != 1 else ''}" for count, kind in ((buffers, "buffer"), (inverters, "inverter")) if count]
    return f" through {' and '.join(steps)}" if steps else ""


def clock_gate(netlist, macro, clock):
    """The gate that drives a macro's clock pin, or a fault"""
    bit = netlist.pin(macro, clock)
    if bit is None:
        return None, f"{macro} {clock} is not connected to one net"
    net, buffers, inverters, fault = netlist.follow(bit)
    if fault:
        return None, f"{macro} {clock}: {fault}"
    gate, cell, pin = netlist.driver(net)
    if isinstance(net, str) and net.startswith("1'b"):
        return None, f"{macro} {clock} is tied to {net}"
    if cell is None:
        return None, f"{macro} {clock}: net {show(net)} has no driver"
    if cell == "port":
        return None, f"{macro} {clock} is driven by port {gate}{through(buffers, inverters)}, not by a clock gate"
    if not ICG.match(cell) or pin != "GCLK":
        return None, f"{macro} {clock} is driven by {gate} ({cell}) pin {pin}{through(buffers, inverters)}, not by a clock gate's GCLK"
    if inverters % 2:
        return None, f"{macro} {clock} is the inverse of {gate} GCLK{through(buffers, inverters)}"
    return (gate, cell, buffers, inverters), None


def check_pin(netlist, macro, clock, enable):
    found, fault = clock_gate(netlist, macro, clock)
    if fault:
        return [fault]
    gate, cell, clock_buffers, clock_inverters = found
    faults = []

    macro_enable = netlist.pin(macro, enable)
    gate_enable = netlist.pin(gate, "ENA")
    select = netlist.pin(gate, "SE")
    if macro_enable is None or gate_enable is None or select is None:
        return [f"{macro} {clock}: {enable}, ENA or SE of {gate} is not connected to one net"]
    macro_root, _, macro_inverters, macro_fault = netlist.follow(macro_enable)
    gate_root, gate_buffers, gate_inverters, gate_fault = netlist.follow(gate_enable)
    select_root, select_buffers, select_inverters, select_fault = netlist.follow(select)

    for fault in (macro_fault, gate_fault, select_fault):
        if fault:
            faults.append(f"{macro} {clock}: {fault}")
    if (gate_root, gate_inverters % 2) != (macro_root, macro_inverters % 2):
        faults.append(f"{macro} {clock}: ENA of {gate} comes from {'~' * (gate_inverters % 2)}{show(gate_root)}, "
                      f"{enable} from {'~' * (macro_inverters % 2)}{show(macro_root)}")
    if select_root != TEST_PORT or netlist.module.direction.get(TEST_PORT) != "input" or select_inverters % 2:
        faults.append(f"{macro} {clock}: SE of {gate} comes from {'~' * (select_inverters % 2)}{show(select_root)}, "
                      f"not from port {TEST_PORT}")
    if not faults:
        print(f"sram pulses: pin {macro} {clock}: gate {gate} ({cell}){through(clock_buffers, clock_inverters)}, "
              f"ENA {show(gate_enable)} and {enable} {show(macro_enable)} from {show(macro_root)}"
              f"{through(gate_buffers, gate_inverters)}, SE from {TEST_PORT}{through(select_buffers, select_inverters)}")
    return faults


def macros_of(netlist):
    found = {cell: [] for cell in MACRO_PORTS}
    for name, (cell, _) in netlist.module.instances.items():
        if cell in found:
            found[cell].append(name)
    return found


def structure(arguments):
    netlist = Netlist(arguments.netlist, arguments.top)
    print(f"sram pulses: structure of {arguments.netlist}")
    faults = []
    gates = {}

    # Check each macro's clock pins
    found = macros_of(netlist)
    for cell, count in MACRO_COUNTS.items():
        if len(found[cell]) != count:
            faults.append(f"{len(found[cell])} instances of {cell}, not {count}")
    pins = 0
    for cell in MACRO_PORTS:
        for macro in sorted(found[cell]):
            for clock, enable in MACRO_PORTS[cell]:
                pins += 1
                pin_faults = check_pin(netlist, macro, clock, enable)
                faults.extend(pin_faults)
                if not pin_faults:
                    gates.setdefault(clock_gate(netlist, macro, clock)[0][0], []).append(f"{macro} {clock}")

    # Check that no gate is shared
    for gate, users in sorted(gates.items()):
        if len(users) > 1:
            faults.append(f"gate {gate} drives {len(users)} clock pins: {', '.join(users)}")

    for fault in faults:
        print(f"sram pulses: FAIL {fault}")
    if faults:
        print(f"sram pulses: structure FAIL, {len(faults)} fault{'s' if len(faults) != 1 else ''} in {pins} clock pins")
        sys.exit(1)
    print(f"sram pulses: structure PASS, {pins} clock pins each behind a gate of its port's enable")


def tie(arguments):
    netlist = Netlist(arguments.netlist, arguments.top)
    if arguments.macro not in netlist.module.instances:
        stop(f"{arguments.netlist} has no instance {arguments.macro}")
    cell = netlist.module.instances[arguments.macro][0]
    clocks = [clock for clock, _ in MACRO_PORTS.get(cell, [])]
    clock = arguments.pin or (clocks[0] if clocks else None)
    if clock not in clocks:
        stop(f"{arguments.macro} ({cell}) has no SRAM clock pin {clock}")
    found, fault = clock_gate(netlist, arguments.macro, clock)
    if fault:
        stop(fault)
    gate = found[0]

    # Replace the gate's ENA connection in the text
    text = open(arguments.netlist).read()
    starts = [m.start() for m in re.finditer(r"(?<![\w\\$.])\\?" + re.escape(gate) + r"\s+\(", text)]
    if len(starts) != 1:
        stop(f"{len(starts)} statements of {gate} in {arguments.netlist}")
    end = text.index(";", starts[0])
    statement, count = re.subn(r"\.ENA\s*\([^()]*\)", ".ENA(1'b1)", text[starts[0]:end])
    if count != 1:
        stop(f"{gate} has {count} ENA connections in {arguments.netlist}")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as out:
        out.write(text[:starts[0]] + statement + text[end:])
    print(f"sram pulses: ENA of {gate}, the gate of {arguments.macro} {clock}, tied to 1'b1 in {arguments.out}")


PORT_LINE = re.compile(r"^sram pulses: port (\S+) (\w+): (\d+) pulses, (\d+) accesses, (\d+) without access, "
                       r"(\d+) with unknown enable, (\d+) clk_core cycles$")


def verdict(arguments):
    if not os.path.exists(arguments.log):
        stop(f"simulation log {arguments.log} is missing")
    lines = open(arguments.log, errors="replace").read().splitlines()
    ports = {}
    for line in lines:
        match = PORT_LINE.match(line)
        if match:
            name, port = match.group(1), match.group(2)
            if (name, port) in ports:
                stop(f"{name} {port} reported twice in {arguments.log}")
            ports[(name, port)] = [int(match.group(i)) for i in range(3, 8)]
    faults = []

    # Ports of the run against the macros
    expected = {}
    for cell, count in MACRO_COUNTS.items():
        for clock, _ in MACRO_PORTS[cell]:
            expected[clock] = expected.get(clock, 0) + count
    for clock, count in expected.items():
        seen = sum(1 for (_, port) in ports if port == clock)
        if seen != count:
            faults.append(f"{seen} {clock} ports reported, not {count}")

    # Each SRAM's pulses, after the first pulses out of place
    for line in [line for line in lines if line.startswith("sram pulses: ERROR")][:10]:
        print(line)
    for (name, port), (pulses, accesses, idle, unknown, cycles) in sorted(ports.items()):
        print(f"sram pulses: {name} {port}: {pulses} pulses, {accesses} accesses, {cycles} cycles")
        if idle:
            faults.append(f"{name} {port} pulsed {idle} times without access")
        if unknown:
            faults.append(f"{name} {port} pulsed {unknown} times with its enable unknown")
        if pulses == 0:
            faults.append(f"{name} {port} never pulsed")

    if not ports:
        for line in lines[-10:]:
            print(f"sram pulses: log: {line}")
    if "BENCH PASS" not in lines:
        failed = [line for line in lines if line.startswith("ERROR") or "BENCH FAIL" in line]
        faults.append(f"the bench did not pass{': ' + failed[0] if failed else ''}")

    for fault in faults:
        print(f"sram pulses: FAIL {fault}")
    total = sum(values[0] for values in ports.values())
    cycles = max((values[4] for values in ports.values()), default=0)
    simulation = (f"simulation FAIL, {len(faults)} faults" if faults else
                  f"simulation PASS, {len(ports)} ports pulsed {total} times in {cycles} cycles, each with an access")
    print(f"sram pulses: {simulation}")

    # Both parts in one line
    if arguments.structure is not None:
        structure = "FAIL (no result)"
        if os.path.exists(arguments.structure):
            for line in open(arguments.structure, errors="replace"):
                match = re.match(r"^sram pulses: structure (PASS|FAIL), (\d+ faults)?", line)
                if match:
                    structure = match.group(1) + (f" ({match.group(2)})" if match.group(2) else "")
        passed = not faults and structure == "PASS"
        print(f"sram pulses: {'PASS' if passed else 'FAIL'} on {arguments.netlist or arguments.log}: "
              f"structure {structure}, simulation {'PASS' if not faults else f'FAIL ({len(faults)} faults)'}")
        if not passed:
            sys.exit(1)
    if faults:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("structure")
    step.add_argument("--netlist", required=True)
    step.add_argument("--top", default="pdaf_top")
    step.set_defaults(run=structure)
    step = steps.add_parser("tie")
    step.add_argument("--netlist", required=True)
    step.add_argument("--top", default="pdaf_top")
    step.add_argument("--macro", required=True)
    step.add_argument("--pin")
    step.add_argument("--out", required=True)
    step.set_defaults(run=tie)
    step = steps.add_parser("verdict")
    step.add_argument("--log", required=True)
    step.add_argument("--structure")
    step.add_argument("--netlist")
    step.set_defaults(run=verdict)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
