#!/usr/bin/env python3
"""Usage: scan_coverage.py [options] NETLIST.v [AFTER.v]

Full-scan stuck-at coverage of the standard cells of the netlist's own module, in one capture cycle from
random patterns. With AFTER.v the two netlists are compared, and the run fails when AFTER.v covers less.
"""

import argparse
import glob
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import time

import numpy

HERE = os.path.dirname(os.path.abspath(__file__))
CORE_SOURCE = os.path.join(HERE, "scan_coverage.cpp")
PLATFORM_LIBS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")

MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", re.MULTILINE)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.MULTILINE)
KEYWORDS = ("module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1")
LIBERTY = re.compile(
    r"\bcell\s*\(\s*\"?(?P<cell>[\w.]+)\"?\s*\)"
    r"|\b(?:pin|bus)\s*\(\s*\"?(?P<pin>\w+)\"?\s*\)"
    r"|\bdirection\s*:\s*\"?(?P<direction>\w+)"
    r"|\bfunction\s*:\s*\"(?P<function>[^\"]*)\""
    r"|\bff\s*\(\s*\"?(?P<state>\w+)\"?\s*,\s*\"?(?P<complement>\w+)\"?\s*\)"
    r"|\bnext_state\s*:\s*\"(?P<next_state>[^\"]*)\""
    r"|\bclocked_on\s*:\s*\"(?P<clocked_on>[^\"]*)\""
    r"|\b(?P<latch>latch|statetable)\s*\("
    r"|\bclock_gating_integrated_cell\s*:\s*\"?(?P<gating>\w+)"
    r"|\bclock_gate_(?P<gate_pin>enable|test|clock|out)_pin\s*:\s*true")

# opcodes of scan_coverage.cpp
CONST0, CONST1, NOT, AND, OR, XOR, MUX, INPUT = 0, 1, 2, 3, 4, 5, 6, 100
RANDOM, UNKNOWN, LOW, HIGH = 0, 1, 2, 3
NO_FAULT_CELLS = ("TIE", "FILLER", "TAPCELL", "DECAP")


def fail(message):
    print(f"scan-coverage: {message}", file=sys.stderr)
    sys.exit(2)


# liberty

def read_liberty(paths, cache):
    stamp = [[path, os.path.getmtime(path)] for path in paths]
    if cache and os.path.exists(cache):
        with open(cache) as handle:
            stored = json.load(handle)
        if stored["stamp"] == stamp:
            return stored["cells"]
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        for match in LIBERTY.finditer(text):
            kind = match.lastgroup
            if kind == "cell":
                cell = cells.setdefault(match["cell"], {"pins": {}, "functions": {}, "gate_pins": {}})
                pin = None
            elif cell is None:
                continue
            elif kind == "pin":
                pin = match["pin"]
                cell["pins"].setdefault(pin, None)
            elif kind == "direction" and pin:
                cell["pins"][pin] = cell["pins"][pin] or match["direction"]
            elif kind == "function" and pin:
                cell["functions"][pin] = match["function"]
            elif kind == "complement":
                cell["ff"] = {"state": match["state"], "complement": match["complement"]}
            elif kind == "next_state" and "ff" in cell:
                cell["ff"]["next_state"] = match["next_state"]
            elif kind == "clocked_on" and "ff" in cell:
                cell["ff"]["clocked_on"] = match["clocked_on"]
            elif kind == "latch":
                cell.setdefault("latch", True)
            elif kind == "gating":
                cell["gating"] = match["gating"]
            elif kind == "gate_pin" and pin:
                cell["gate_pins"][match["gate_pin"]] = pin
    if cache:
        os.makedirs(os.path.dirname(cache) or ".", exist_ok=True)
        with open(cache, "w") as handle:
            json.dump({"stamp": stamp, "cells": cells}, handle)
    return cells


def compile_function(text, inputs):
    """Postfix code of a Liberty function over the cell's inputs, in order of the list."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']|[01]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"cannot read function {text!r}")
    position = 0
    code = []

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            primary()
            code.append(NOT)
            return
        if token == "(":
            either()
            if take() != ")":
                raise ValueError(f"unbalanced {text!r}")
        elif token in ("0", "1"):
            code.append(CONST1 if token == "1" else CONST0)
        elif token in inputs:
            code.append(INPUT + inputs.index(token))
        else:
            raise ValueError(f"{text!r} names {token}, not an input")
        while peek() == "'":
            take()
            code.append(NOT)

    def exclusive():
        primary()
        while peek() == "^":
            take()
            primary()
            code.append(XOR)

    def both():
        exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            exclusive()
            code.append(AND)

    def either():
        both()
        while peek() in ("+", "|"):
            take()
            both()
            code.append(OR)

    either()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in {text!r}")
    return code


def single_input(cell):
    """Inversion of a buffer or inverter, None for every other cell."""
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or "ff" in cell or "gating" in cell:
        return None
    function = re.sub(r"[\s()]", "", cell["functions"].get(outputs[0], ""))
    return {inputs[0]: 0, f"!{inputs[0]}": 1}.get(function)


def evaluate_code(code, values):
    stack = []
    for op in code:
        if op >= INPUT:
            stack.append(values[op - INPUT])
        elif op in (CONST0, CONST1):
            stack.append(op)
        elif op == NOT:
            stack.append(1 - stack.pop())
        else:
            right, left = stack.pop(), stack.pop()
            stack.append({AND: left & right, OR: left | right, XOR: left ^ right}[op])
    return stack[0]


def check_models(cells, used, folder):
    """Truth tables of the used combinational cells against the gate primitives of the platform's models."""
    models = {}
    for path in glob.glob(os.path.join(folder, "*.v")):
        with open(path) as handle:
            for name, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", handle.read(),
                                         re.MULTILINE | re.DOTALL):
                models[name] = re.findall(r"^\s*(and|or|not|nand|nor|xor|xnor|buf)\s*\(([^;]*)\)\s*;",
                                          body.split("specify")[0], re.MULTILINE)
    problems = []
    checked = 0
    for cell in sorted(used):
        library = cells[cell]
        if "ff" in library or "gating" in library or "latch" in library or not library["functions"]:
            continue
        model = models.get(re.sub(r"_ASAP7_75t_S?L$", "_ASAP7_75t_R", cell))
        if not model:
            problems.append(f"{cell}: no gate model")
            continue
        inputs = [pin for pin, direction in library["pins"].items() if direction == "input"]
        for out_pin, function in library["functions"].items():
            code = compile_function(function, inputs)
            for row in range(2 ** len(inputs)):
                values = [(row >> position) & 1 for position, _ in enumerate(inputs)]
                wires = dict(zip(inputs, values), **{"1'b0": 0, "1'b1": 1})
                for gate, terminals in model:
                    out, *ins = [item.strip() for item in terminals.split(",")]
                    bits = [wires[item] for item in ins]
                    inverted = gate in ("nand", "nor", "xnor")
                    result = {"and": all(bits), "or": any(bits), "xor": sum(bits) % 2 == 1, "buf": bits[0] == 1,
                              "not": bits[0] == 0}[gate[1:] if inverted else gate]
                    result ^= inverted
                    wires[out] = int(result)
                if wires.get(out_pin) != evaluate_code(code, values):
                    problems.append(f"{cell} pin {out_pin}: the model differs at {dict(zip(inputs, values))}")
                    break
            checked += 1
    return checked, problems


# netlist

class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        for direction, msb, lsb, port in PORT.findall(body):
            self.ports[port] = (direction, int(msb), int(lsb)) if msb else (direction, None, None)
        self.instances = []
        for cell, instance, connections in INSTANCE.findall(body):
            if cell in KEYWORDS:
                continue
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(connections)}
            self.instances.append((cell, instance.strip(), pins))
        self.assigns = [(target.strip(), source.strip()) for target, source in ASSIGN.findall(body)]

    def port_bits(self):
        for port, (direction, msb, lsb) in self.ports.items():
            if msb is None:
                yield port, direction
            else:
                step = -1 if msb >= lsb else 1
                for bit in range(msb, lsb + step, step):
                    yield f"{port}[{bit}]", direction


def split_bus(net):
    if net.startswith("{"):
        return [item.strip() for item in net.strip("{}").split(",") if item.strip()]
    return [net]


class Design:
    def __init__(self, path, links, cells):
        self.cells = cells
        modules = {}
        top = None
        for file in [path] + links:
            with open(file) as handle:
                text = handle.read()
            found = MODULE.findall(text)
            if not found:
                fail(f"{file}: no module")
            for name, _, body in found:
                if name in modules:
                    fail(f"module {name} is defined twice")
                modules[name] = Module(name, body)
                top = top or modules[name]
        self.top = top
        self.modules = modules
        self.net_index = {}
        self.net_names = []
        self.instances = []       # name, cell, {pin: net}, own
        self.blackboxes = []      # name, cell, [(pin, direction, net)]
        self.ports = {}           # bit: (direction, net)
        for bit, direction in top.port_bits():
            self.ports[bit] = (direction, self.net(bit))
        self.flatten(top, "", {}, True)

    def net(self, name):
        if name not in self.net_index:
            self.net_index[name] = len(self.net_names)
            self.net_names.append(name)
        return self.net_index[name]

    def flatten(self, module, prefix, bound, own):
        def local(name):
            if name in ("1'b0", "1'b1"):
                return self.net(name)
            return bound[name] if name in bound else self.net(prefix + name)

        for target, source in module.assigns:
            fail(f"{module.name}: assign {target} = {source} is not supported")
        for cell, instance, pins in module.instances:
            name = prefix + instance.lstrip("\\")
            if cell in self.modules:
                child = self.modules[cell]
                widths = {}
                for bit, _ in child.port_bits():
                    widths.setdefault(bit.split("[")[0], []).append(bit)
                inner = {}
                for pin, net in pins.items():
                    if pin not in widths:
                        fail(f"{name}: {cell} has no port {pin}")
                    nets = split_bus(net) if child.ports[pin][1] is not None else [net]
                    if len(nets) != len(widths[pin]):
                        fail(f"{name}: pin {pin} takes {len(widths[pin])} bits, connected to {len(nets)}")
                    for bit, bit_net in zip(widths[pin], nets):
                        if bit_net:
                            inner[bit] = local(bit_net)
                self.flatten(child, name + "/", inner, False)
            elif cell in self.cells and not self.is_macro(cell):
                connected = {pin: local(net) for pin, net in pins.items() if net}
                unknown = set(connected) - set(self.cells[cell]["pins"])
                if unknown:
                    fail(f"{name}: {cell} has no pin {sorted(unknown)}")
                self.instances.append((name, cell, connected, own))
            elif cell in self.cells:
                connections = []
                for pin, net in pins.items():
                    direction = self.cells[cell]["pins"].get(pin)
                    if direction is None:
                        fail(f"{name}: {cell} has no pin {pin}")
                    nets = split_bus(net)
                    width = len(nets)
                    for index, bit_net in enumerate(nets):
                        bit = f"{pin}[{width - 1 - index}]" if net.startswith("{") else pin
                        if bit_net:
                            connections.append((bit, direction, local(bit_net)))
                self.blackboxes.append((name, cell, connections))
            else:
                fail(f"{name}: cell {cell} is neither a linked module nor in the Liberty files")

    def is_macro(self, cell):
        pins = self.cells[cell]["pins"]
        return "functions" in self.cells[cell] and not self.cells[cell]["functions"] and "ff" not in self.cells[cell] \
            and "gating" not in self.cells[cell] and any(direction == "output" for direction in pins.values())


# circuit

def seed_of(name):
    return int.from_bytes(hashlib.blake2b(name.encode(), digest_size=8).digest(), "little")


class Circuit:
    def __init__(self, design, clocks, constants, boundary):
        self.design = design
        self.cells = design.cells
        self.programs = {}
        self.program_list = []
        self.nodes = []            # program, output, inputs
        self.sources = {}          # net: (kind, seed)
        self.observed = set()
        self.pin_slots = {}        # (instance, pin): [(node, slot)]
        self.clocks = clocks
        self.constants = constants
        self.boundary = boundary

        self.drivers = {}
        self.sinks = {}
        for name, cell, pins, _ in design.instances:
            for pin, net in pins.items():
                direction = self.cells[cell]["pins"][pin]
                if direction == "output":
                    self.drive(net, ("cell", name))
                else:
                    self.sinks.setdefault(net, []).append((name, cell, pin))
        for name, cell, connections in design.blackboxes:
            for pin, direction, net in connections:
                if direction == "output":
                    self.drive(net, ("blackbox", name))
                else:
                    self.sinks.setdefault(net, []).append((name, cell, pin))
        for bit, (direction, net) in design.ports.items():
            if direction == "input":
                self.drive(net, ("port", bit))
            else:
                self.sinks.setdefault(net, []).append(("", "port", bit))
        self.instance = {name: (cell, pins, own) for name, cell, pins, own in design.instances}
        self.blackbox = {name: (cell, connections) for name, cell, connections in design.blackboxes}

    def drive(self, net, driver):
        if net in self.drivers:
            fail(f"net {self.design.net_names[net]} has two drivers, {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def pseudo_net(self, name):
        return self.design.net(f"{name}\x00")

    def program(self, key, code):
        if key not in self.programs:
            self.programs[key] = len(self.program_list)
            self.program_list.append(code)
        return self.programs[key]

    def node(self, program, output, inputs, instance=None, pins=()):
        index = len(self.nodes)
        self.nodes.append((program, output, inputs))
        for slot, pin in enumerate(pins):
            if pin is not None:
                self.pin_slots.setdefault((instance, pin), []).append((index, slot))
        return index

    def constant_net(self, value):
        net = self.pseudo_net(f"constant {value}")
        self.sources[net] = (HIGH if value else LOW, 0)
        return net

    def input_net(self, pins, pin):
        if pin in pins:
            return pins[pin]
        return self.pseudo_net("open input")

    def build(self):
        cells = self.cells

        # clock tree: buffers, inverters and clock gates from the clock ports
        self.clock_cells = set()
        self.clock_enable = {}
        frontier = []
        for clock in self.clocks:
            if clock not in self.design.ports:
                fail(f"no clock port {clock}")
            net = self.design.ports[clock][1]
            self.clock_enable[net] = self.constant_net(1)
            frontier.append(net)
        self.flop_enable = {}
        while frontier:
            net = frontier.pop()
            enable = self.clock_enable[net]
            for name, cell, pin in self.sinks.get(net, ()):
                if cell == "port":
                    continue
                if name in self.blackbox:
                    continue
                library = cells[cell]
                _, pins, _ = self.instance[name]
                if "ff" in library and pin == library["ff"]["clocked_on"]:
                    self.flop_enable[name] = enable
                elif "gating" in library and pin == library["gate_pins"].get("clock"):
                    if library["gating"] != "latch_posedge_precontrol":
                        fail(f"{name}: clock gate of kind {library['gating']}")
                    enable_pin, test_pin = library["gate_pins"]["enable"], library["gate_pins"]["test"]
                    out = pins.get(library["gate_pins"]["out"])
                    if out is None:
                        continue
                    gated = self.pseudo_net(f"enable {name}")
                    code = [INPUT + 2, INPUT, INPUT + 1, OR, AND]
                    self.node(self.program("clock gate", code), gated,
                              [self.input_net(pins, enable_pin), self.input_net(pins, test_pin), enable],
                              name, (enable_pin, test_pin, None))
                    self.clock_enable[out] = gated
                    self.clock_cells.add(name)
                    frontier.append(out)
                elif single_input(library) is not None:
                    self.clock_cells.add(name)
                    for out_pin, out in pins.items():
                        if library["pins"][out_pin] == "output" and out not in self.clock_enable:
                            self.clock_enable[out] = enable
                            frontier.append(out)
                else:
                    fail(f"clock net {self.design.net_names[net]} reaches data pin {pin} of {name}")

        # scan chains, traced from scan_in through the SI pins, repeaters and black-box scan ports
        self.chain_flops = {}
        self.chain_pins = set()
        self.chain_lengths = []
        width = sum(1 for bit in self.design.ports if bit.startswith("scan_in["))
        for chain in range(width):
            net = self.design.ports[f"scan_in[{chain}]"][1]
            length = own = 0
            visited = set()
            while True:
                found = []
                frontier = [(net, ())]
                while frontier:
                    current, path = frontier.pop()
                    for name, cell, pin in self.sinks.get(current, ()):
                        if cell == "port":
                            if pin.startswith("scan_out["):
                                found.append(("port", pin, path))
                            continue
                        if name in self.blackbox:
                            if pin.startswith("scan_in["):
                                found.append(("blackbox", (name, pin), path))
                            continue
                        library = cells[cell]
                        if "ff" in library and pin == "SI":
                            found.append(("flop", name, path + ((name, pin),)))
                        elif single_input(library) is not None and name not in visited:
                            visited.add(name)
                            _, pins, _ = self.instance[name]
                            out_pin = next(p for p, d in library["pins"].items() if d == "output")
                            if out_pin in pins:
                                frontier.append((pins[out_pin], path + ((name, pin), (name, out_pin))))
                if len(found) != 1:
                    fail(f"chain {chain}: {len(found)} successors after {length} flops on net "
                         f"{self.design.net_names[net]}")
                kind, target, path = found[0]
                self.chain_pins.update(path)
                if kind == "port":
                    if target != f"scan_out[{chain}]":
                        fail(f"chain {chain} ends on {target}")
                    break
                if kind == "blackbox":
                    name, pin = target
                    out = f"scan_out[{pin[len('scan_in['):-1]}]"
                    net = next((n for p, _, n in self.blackbox[name][1] if p == out), None)
                    if net is None:
                        fail(f"chain {chain}: {name} leaves {out} open")
                    continue
                if target in self.chain_flops:
                    fail(f"chain {chain} loops at {target}")
                self.chain_flops[target] = chain
                length += 1
                _, pins, own_flop = self.instance[target]
                own += own_flop
                if "QN" not in pins:
                    fail(f"chain {chain}: {target} has no QN net")
                self.chain_pins.add((target, "QN"))
                net = pins["QN"]
            self.chain_lengths.append((length, own))

        # cells
        for name, cell, pins, _ in self.design.instances:
            library = cells[cell]
            if library.get("latch") and "gating" not in library:
                fail(f"{name}: latch {cell} is not supported")
            if "gating" in library:
                continue
            inputs = [pin for pin, direction in library["pins"].items() if direction == "input"]
            if "ff" in library:
                outputs = [pin for pin, direction in library["pins"].items() if direction == "output"]
                for out_pin in outputs:
                    if out_pin not in pins:
                        continue
                    if name in self.chain_flops:
                        self.sources[pins[out_pin]] = (RANDOM, seed_of(f"{name}/{out_pin}"))
                    else:
                        self.sources[pins[out_pin]] = (UNKNOWN, 0)
                if name not in self.chain_flops:
                    continue
                ff = library["ff"]
                data = [pin for pin in inputs if pin != ff["clocked_on"]]
                state_pin = next(pin for pin in outputs if pin in pins)
                function = library["functions"][state_pin].strip()
                if function not in (ff["state"], ff["complement"], f"!{ff['state']}", f"!{ff['complement']}"):
                    fail(f"{name}: output {state_pin} = {function!r} is not the flop's state")
                inverted = function.lstrip("!") != ff["state"]
                inverted ^= function.startswith("!")
                # captured value of the output pin: next state when the clock pulses, else the scanned-in value
                next_state = compile_function(ff["next_state"], data)
                if inverted:
                    next_state = next_state + [NOT]
                code = [INPUT + len(data)] + next_state + [INPUT + len(data) + 1, MUX]
                enable = self.flop_enable.get(name, self.constant_net(0))
                captured = self.pseudo_net(f"capture {name}")
                self.node(self.program((cell, "capture"), code), captured,
                          [self.input_net(pins, pin) for pin in data] + [enable, pins[state_pin]],
                          name, data + [None, None])
                self.observed.add(captured)
                continue
            for out_pin, direction in library["pins"].items():
                if direction != "output" or out_pin not in pins:
                    continue
                try:
                    code = compile_function(library["functions"][out_pin], inputs)
                except (KeyError, ValueError) as error:
                    fail(f"{cell} pin {out_pin}: {error}")
                self.node(self.program((cell, out_pin), code), pins[out_pin],
                          [self.input_net(pins, pin) for pin in inputs], name, inputs)

        # ports and black boxes
        for bit, (direction, net) in self.design.ports.items():
            base = bit.split("[")[0]
            if direction == "output":
                self.observed.add(net)
            elif base in self.clocks:
                continue
            elif base in self.constants:
                self.sources[net] = (HIGH if self.constants[base] else LOW, 0)
            else:
                self.sources[net] = (RANDOM, seed_of(f"port {bit}"))
        for name, cell, connections in self.design.blackboxes:
            controllable = cell in self.boundary
            for pin, direction, net in connections:
                if direction == "output":
                    self.sources[net] = (RANDOM, seed_of(f"{name}/{pin}")) if controllable else (UNKNOWN, 0)
                elif controllable and not pin.startswith(("scan_in", "scan_en", "scan_mode")) \
                        and net not in self.clock_enable:
                    self.observed.add(net)
        self.open_input = self.pseudo_net("open input")
        self.sources[self.open_input] = (UNKNOWN, 0)
        produced = {output for _, output, _ in self.nodes}
        for net in self.sinks:
            if net not in produced and net not in self.sources and net not in self.clock_enable:
                self.sources[net] = (UNKNOWN, 0)

        # levels, with the nodes in their order
        driver_node = {}
        for index, (_, output, _) in enumerate(self.nodes):
            if output in driver_node or output in self.sources:
                fail(f"net {self.design.net_names[output]} is driven twice")
            driver_node[output] = index
        level = [0] * len(self.nodes)
        state = [0] * len(self.nodes)
        order = []
        for start in range(len(self.nodes)):
            if state[start]:
                continue
            stack = [(start, 0)]
            state[start] = 1
            while stack:
                node, position = stack[-1]
                inputs = self.nodes[node][2]
                if position < len(inputs):
                    stack[-1] = (node, position + 1)
                    before = driver_node.get(inputs[position])
                    if before is None:
                        continue
                    if state[before] == 1:
                        fail(f"combinational loop through net {self.design.net_names[inputs[position]]}")
                    if state[before] == 0:
                        state[before] = 1
                        stack.append((before, 0))
                    continue
                stack.pop()
                state[node] = 2
                level[node] = 1 + max((level[driver_node[net]] for net in inputs if net in driver_node), default=0)
                order.append(node)
        order.sort(key=lambda node: level[node])
        renumber = {old: new for new, old in enumerate(order)}
        self.nodes = [self.nodes[old] for old in order]
        self.level = [level[old] for old in order]
        self.pin_slots = {key: [(renumber[node], slot) for node, slot in slots]
                          for key, slots in self.pin_slots.items()}

    # faults

    def fault_list(self):
        """Every fault of the own cells: (instance, cell, pin, value, net, class)."""
        faults = []
        self.left_out = {"clock": 0, "unconnected": 0}
        for name, cell, pins, own in self.design.instances:
            if not own or cell.startswith(NO_FAULT_CELLS):
                continue
            library = self.cells[cell]
            clock_pins = set()
            if "ff" in library:
                clock_pins.add(library["ff"]["clocked_on"])
            if "gating" in library:
                clock_pins.update((library["gate_pins"].get("clock"), library["gate_pins"].get("out")))
            for pin, direction in library["pins"].items():
                if direction not in ("input", "output"):
                    continue
                if pin not in pins:
                    self.left_out["unconnected"] += 2
                    continue
                if name in self.clock_cells and "gating" not in library or pin in clock_pins:
                    self.left_out["clock"] += 2
                    continue
                for value in (0, 1):
                    faults.append((name, cell, pin, value, pins[pin], direction))
        return faults

    def sink_count(self, net):
        return len(self.sinks.get(net, ())) + (net in self.observed)

    def representatives(self, faults):
        """Simulated fault of each listed fault, as ('stem', net, value), ('branch', key, value) or None."""
        result = []
        for name, cell, pin, value, net, direction in faults:
            library = self.cells[cell]
            if direction == "output":
                result.append(("stem", net, value))
                continue
            inversion = single_input(library)
            if inversion is not None:
                out_pin = next(p for p, d in library["pins"].items() if d == "output")
                out = self.instance[name][1].get(out_pin)
                if out is not None:
                    result.append(("stem", out, value ^ inversion))
                    continue
            if self.sink_count(net) == 1:
                result.append(("stem", net, value))
            elif (name, pin) in self.pin_slots:
                result.append(("branch", (name, pin), value))
            else:
                result.append(None)
        return result

    def chain_detected(self, faults):
        """Faults that the shift of the chains finds: the chain path itself, and scan enable stuck at shift off."""
        credit = set()
        for name, cell, pin, value, net, direction in faults:
            if (name, pin) in self.chain_pins:
                credit.add((name, pin, value))
            elif name in self.chain_flops and pin == "SE" and value == 0:
                credit.add((name, pin, value))
        if "scan_en" in self.design.ports:
            reaches = {}

            def reach(net, parity, depth=0):
                found = False
                for name, cell, pin in self.sinks.get(net, ()):
                    if cell == "port" or name in self.blackbox:
                        continue
                    library = self.cells[cell]
                    if "ff" in library and pin == "SE" and name in self.chain_flops:
                        found = True
                        continue
                    inversion = single_input(library)
                    if inversion is None or depth > 64:
                        continue
                    out_pin = next(p for p, d in library["pins"].items() if d == "output")
                    out = self.instance[name][1].get(out_pin)
                    if out is not None and reach(out, parity ^ inversion, depth + 1):
                        reaches[name] = (pin, out_pin, parity)
                        found = True
                return found

            reach(self.design.ports["scan_en"][1], 0)
            for name, (pin, out_pin, parity) in reaches.items():
                credit.add((name, pin, parity))
                credit.add((name, out_pin, parity ^ single_input(self.cells[self.instance[name][0]])))
        return credit

    def unobservable(self, representatives):
        """Simulated faults from which no observed net can be reached, so no pattern of this test finds them."""
        reaches = set(self.observed)
        fanout = {}
        for index, (_, _, inputs) in enumerate(self.nodes):
            for net in inputs:
                fanout.setdefault(net, []).append(index)
        for _, output, inputs in reversed(self.nodes):
            if output in reaches:
                reaches.update(inputs)
        result = set()
        for item in representatives:
            if item is None:
                continue
            kind, site, _ = item
            if kind == "stem" and site not in reaches:
                result.add(item)
            elif kind == "branch" and not any(self.nodes[node][1] in reaches for node, _ in self.pin_slots[site]):
                result.add(item)
        return result

    def write(self, path, simulated):
        nets = len(self.design.net_names)
        program_start = [0]
        code = []
        for program in self.program_list:
            code += program
            program_start.append(len(code))
        node_input_start = [0]
        node_inputs = []
        for _, _, inputs in self.nodes:
            node_inputs += inputs
            node_input_start.append(len(node_inputs))
        sources = sorted(self.sources.items())
        kinds, sites, values = [], [], []
        branch_start, branch_node, branch_slot = [0], [], []
        for kind, site, value in simulated:
            values.append(value)
            if kind == "stem":
                kinds.append(0)
                sites.append(site)
            else:
                kinds.append(1)
                sites.append(len(branch_start) - 1)
                for node, slot in self.pin_slots[site]:
                    branch_node.append(node)
                    branch_slot.append(slot)
                branch_start.append(len(branch_node))
        arrays = [
            numpy.array([nets], numpy.int32),
            numpy.array(program_start, numpy.int32), numpy.array(code, numpy.int32),
            numpy.array([program for program, _, _ in self.nodes], numpy.int32),
            numpy.array([output for _, output, _ in self.nodes], numpy.int32),
            numpy.array(node_input_start, numpy.int32), numpy.array(node_inputs, numpy.int32),
            numpy.array(self.level, numpy.int32),
            numpy.array([net for net, _ in sources], numpy.int32),
            numpy.array([kind for _, (kind, _) in sources], numpy.int32),
            numpy.array([seed for _, (_, seed) in sources], numpy.uint64),
            numpy.array(sorted(self.observed), numpy.int32),
            numpy.array(kinds, numpy.int32), numpy.array(values, numpy.int32), numpy.array(sites, numpy.int32),
            numpy.array(branch_start, numpy.int32), numpy.array(branch_node, numpy.int32),
            numpy.array(branch_slot, numpy.int32),
        ]
        with open(path, "wb") as handle:
            for array in arrays:
                numpy.array([len(array)], numpy.int64).tofile(handle)
                array.tofile(handle)


# run

def core_binary(build):
    binary = os.path.join(build, "scan_coverage_core")
    if not os.path.exists(binary) or os.path.getmtime(binary) < os.path.getmtime(CORE_SOURCE):
        os.makedirs(build, exist_ok=True)
        command = ["g++", "-O2", "-std=c++17", "-pthread", "-o", binary, CORE_SOURCE]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode:
            fail(f"compiling {CORE_SOURCE} failed:\n{result.stderr}")
    return binary


def measure(netlist, args, cells, label):
    started = time.time()
    design = Design(netlist, args.link, cells)
    checked, problems = check_models(cells, {item[1] for item in design.instances}, args.models)
    if problems:
        fail("Liberty functions differ from the cell models:\n" + "\n".join(problems[:20]))
    constants = {}
    for item in args.constant:
        port, _, value = item.partition("=")
        constants[port] = int(value)
    circuit = Circuit(design, args.clock, constants, set(args.boundary))
    circuit.build()
    faults = circuit.fault_list()
    if not faults:
        fail(f"{netlist}: no faults in the own cells")
    representatives = circuit.representatives(faults)
    simulated = sorted({item for item in representatives if item is not None},
                       key=lambda item: (item[0], str(item[1]), item[2]))
    index = {item: position for position, item in enumerate(simulated)}
    credit = circuit.chain_detected(faults)
    blind = circuit.unobservable(representatives)
    built = time.time()

    folder = os.path.join(args.build, label)
    os.makedirs(folder, exist_ok=True)
    circuit_path = os.path.join(folder, "circuit.bin")
    result_path = os.path.join(folder, "detected.txt")
    circuit.write(circuit_path, simulated)
    blocks = (args.patterns + 63) // 64
    command = [core_binary(args.build), circuit_path, result_path, str(blocks), str(args.threads), str(args.seed)]
    run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    if run.returncode:
        fail(f"fault simulation of {netlist} failed ({run.returncode}):\n{run.stderr}")
    with open(result_path) as handle:
        lines = handle.read().split("\n")
    growth = [int(line.split()[2]) for line in lines if line.startswith("block ")]
    first = [int(line) for line in lines if line and not line.startswith("block ")]
    if len(first) != len(simulated):
        fail(f"{result_path}: {len(first)} results for {len(simulated)} simulated faults")
    finished = time.time()

    status = {}
    for fault, representative in zip(faults, representatives):
        name, cell, pin, value, _, _ = fault
        captured = representative is not None and first[index[representative]] >= 0
        chained = (name, pin, value) in credit
        found = "capture" if captured else "chain" if chained else "undetected"
        if found == "undetected" and (representative is None or representative in blind):
            found = "unobservable"
        status[(name, pin, value)] = (found, cell)

    own_cells = sum(1 for item in design.instances if item[3])
    flops = [item for item in design.instances if item[3] and "ff" in cells[item[1]]]
    off_chain = sorted(item[0] for item in flops if item[0] not in circuit.chain_flops)
    used_off_chain = sorted(name for name in off_chain
                            if any(circuit.sinks.get(net) for pin, net in circuit.instance[name][1].items()
                                   if cells[circuit.instance[name][0]]["pins"][pin] == "output"))
    summary = {
        "netlist": netlist, "label": label, "own_cells": own_cells, "simulated_cells": len(design.instances),
        "flops": len(flops), "off_chain": off_chain, "used_off_chain": used_off_chain,
        "chains": circuit.chain_lengths,
        "nodes": len(circuit.nodes), "levels": max(circuit.level, default=0), "faults": len(faults),
        "simulated": len(simulated), "left_out": circuit.left_out, "patterns": 64 * len(growth),
        "growth": growth, "build_s": built - started, "simulate_s": finished - built,
    }
    return summary, status


def figures(status, select=lambda key: True):
    counts = {"capture": 0, "chain": 0, "undetected": 0, "unobservable": 0}
    for key, (kind, _) in status.items():
        if select(key):
            counts[kind] += 1
    total = sum(counts.values())
    detected = counts["capture"] + counts["chain"]
    return counts, total, detected, 100.0 * detected / total if total else 0.0


def report(summary, status, handle):
    label = summary["label"]
    print(f"== {label}: {summary['netlist']}", file=handle)
    print(f"own cells {summary['own_cells']}, simulated cells {summary['simulated_cells']}, "
          f"{summary['nodes']} nodes in {summary['levels']} levels", file=handle)
    own_chain = summary["flops"] - len(summary["off_chain"])
    print(f"own scan flops {summary['flops']}, {own_chain} on the chains, {len(summary['off_chain'])} off"
          + (f": {' '.join(summary['off_chain'][:8])}" if summary["off_chain"] else ""), file=handle)
    own = [own for _, own in summary["chains"] if own]
    print(f"chains {len(summary['chains'])}, {len(own)} with own flops, {min(own)} to {max(own)} a chain",
          file=handle)
    print(f"off-chain flops that drive logic: {len(summary['used_off_chain'])}"
          + (f": {' '.join(summary['used_off_chain'][:8])}" if summary["used_off_chain"] else ""), file=handle)
    print(f"faults {summary['faults']} (left out: {summary['left_out']['clock']} on clock pins and clock-tree "
          f"cells, {summary['left_out']['unconnected']} on unconnected pins), {summary['simulated']} simulated "
          f"after collapsing", file=handle)
    total_patterns = summary["patterns"]
    marks = [64 * 2 ** step for step in range(20) if 64 * 2 ** step < total_patterns] + [total_patterns]
    running, curve = 0, []
    for block, found in enumerate(summary["growth"]):
        running += found
        if 64 * (block + 1) in marks:
            curve.append(f"{64 * (block + 1)}: {running}")
    print(f"simulated faults found in capture, by patterns: {', '.join(curve)}", file=handle)
    counts, total, detected, coverage = figures(status)
    print(f"detected {detected} of {total}: {counts['capture']} in capture, {counts['chain']} by the chain shift "
          f"alone, {counts['undetected'] + counts['unobservable']} undetected, of which {counts['unobservable']} "
          f"reach no observed point", file=handle)
    spare = figures(status, lambda key: key[0].startswith("spare_"))
    rest = figures(status, lambda key: not key[0].startswith("spare_"))
    print(f"spare cells: {spare[2]} of {spare[1]} detected; other cells: {rest[2]} of {rest[1]} "
          f"({rest[3]:.3f} %)", file=handle)
    print(f"capture alone {100.0 * counts['capture'] / total:.3f} %", file=handle)
    print(f"build {summary['build_s']:.1f} s, fault simulation {summary['simulate_s']:.1f} s", file=handle)
    print(f"COVERAGE {label} {coverage:.3f} % ({detected} of {total})", file=handle)
    return coverage


def write_faults(folder, status):
    for kind, file in (("undetected", "undetected.tsv"), ("unobservable", "unobservable.tsv"),
                       ("chain", "chain_only.tsv")):
        with open(os.path.join(folder, file), "w") as handle:
            handle.write("instance\tcell\tpin\tstuck_at\n")
            for (name, pin, value), (found, cell) in sorted(status.items()):
                if found == kind:
                    handle.write(f"{name}\t{cell}\t{pin}\t{value}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[1], usage=__doc__.split("\n")[0][7:])
    parser.add_argument("netlist")
    parser.add_argument("after", nargs="?")
    parser.add_argument("--link", action="append", default=[], help="netlist of a module to flatten into the design")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file besides the platform's cells")
    parser.add_argument("--boundary", action="append", default=[], metavar="CELL",
                        help="black box whose outputs are controllable and inputs observable")
    parser.add_argument("--clock", action="append", default=None, help="clock port (default clk and aclk)")
    parser.add_argument("--constant", action="append", default=None, metavar="PORT=VALUE",
                        help="port held in capture (default scan_en=0 and scan_mode=1)")
    parser.add_argument("--models", default=os.path.join(os.path.dirname(PLATFORM_LIBS), "../verilog/stdcell"),
                        help="folder of the platform's Verilog cell models")
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--min", type=float, help="fail below this coverage in percent")
    parser.add_argument("--build", default="build/checks/scan_coverage")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one fault simulation")
    args = parser.parse_args()
    args.clock = args.clock or ["clk", "aclk"]
    args.constant = args.constant or ["scan_en=0", "scan_mode=1"]

    libraries = sorted(path for vt in ("RVT", "LVT", "SLVT")
                       for path in glob.glob(os.path.join(PLATFORM_LIBS, f"asap7sc7p5t_*_{vt}_SS_nldm_*.lib*"))
                       if "DFFHQN" not in path)
    libraries += [os.path.join(PLATFORM_LIBS, "fakeram_256x128.lib")] + args.liberty
    missing = [path for path in libraries if not os.path.exists(path)]
    if missing or len(libraries) < 16:
        fail(f"Liberty files missing: {missing or PLATFORM_LIBS}")
    for path in [args.netlist] + ([args.after] if args.after else []) + args.link:
        if not os.path.exists(path):
            fail(f"no netlist {path}")
    os.makedirs(args.build, exist_ok=True)
    cells = read_liberty(libraries, os.path.join(args.build, "cells.json"))

    started = time.time()
    runs = [("before" if args.after else "netlist", args.netlist)] + ([("after", args.after)] if args.after else [])
    results = []
    log = open(os.path.join(args.build, "report.txt"), "w")

    class Both:
        def write(self, text):
            sys.stdout.write(text)
            log.write(text)

    for label, netlist in runs:
        summary, status = measure(netlist, args, cells, label)
        coverage = report(summary, status, Both())
        write_faults(os.path.join(args.build, label), status)
        results.append((label, summary, status, coverage))

    failures = []
    if args.after:
        (_, _, before, before_coverage), (_, _, after, after_coverage) = results
        changed = []
        for key in sorted(set(before) | set(after)):
            old = before.get(key, ("absent", ""))[0]
            new = after.get(key, ("absent", ""))[0]
            if old != new:
                changed.append((key, old, new))
        print(f"== faults that differ: {len(changed)}", file=Both())
        for (name, pin, value), old, new in changed[:200]:
            print(f"{name} {pin} stuck-at-{value}: {old} -> {new}", file=Both())
        if len(changed) > 200:
            print(f"... {len(changed) - 200} more", file=Both())
        new_off = sorted(set(results[1][1]["used_off_chain"]) - set(results[0][1]["used_off_chain"]))
        if new_off:
            failures.append(f"after has {len(new_off)} flops off the chains that drive logic: {' '.join(new_off[:8])}")
        if after_coverage < before_coverage:
            failures.append(f"after {after_coverage:.3f} % is below before {before_coverage:.3f} %")
    if args.min is not None:
        for label, _, _, coverage in results:
            if coverage < args.min:
                failures.append(f"{label} {coverage:.3f} % is below the bar of {args.min:.3f} %")
    print(f"run time {time.time() - started:.1f} s, {args.threads} threads, seed {args.seed}", file=Both())
    for failure in failures:
        print(f"FAIL {failure}", file=Both())
    print("scan-coverage " + ("FAIL" if failures else "PASS"), file=Both())
    log.close()
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
