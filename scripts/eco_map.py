#!/usr/bin/env python3
# ECO logic mapping onto spare cells

import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys
import time

PER_ISLAND = {"sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2, "sg13g2_inv_1": 2,
              "sg13g2_a21oi_1": 1, "sg13g2_o21ai_1": 1, "sg13g2_mux2_1": 1,
              "sg13g2_xor2_1": 1, "sg13g2_buf_4": 1}
GATE_SETS = ["NAND,NOR,XOR,MUX,AOI3,OAI3", "NAND,NOR,AOI3,OAI3", "NAND,NOR,XOR,MUX",
             "NAND,NOR,MUX", "NAND,NOR,XOR", "NAND,NOR"]
CLOCK_ROOTS = ("clk_core", "clk_fabric")
CONST = {"$const0": 0, "$const1": 1}

FREE = 1
TEST = 2
CLOCKNET = 4
SPARE = 8


class EcoError(Exception):
    pass


def log(message):
    print(message, flush=True)


# Liberty reading

LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\([^()]*\)|[{};:]|[()]|[^\s{};:()"]+')


def parse_liberty_groups(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIB_TOKEN.findall(text)
    root = {"type": "root", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    i = 0
    count = len(tokens)
    while i < count:
        token = tokens[i]
        if token == "}":
            stack.pop()
            i += 1
            continue
        if token == ";":
            i += 1
            continue
        following = tokens[i + 1] if i + 1 < count else ""
        if following == ":":
            stack[-1]["attrs"][token] = tokens[i + 2].strip('"').strip()
            i += 3
        elif following.startswith("(") and following.endswith(")"):
            args = following[1:-1].strip()
            if i + 2 < count and tokens[i + 2] == "{":
                group = {"type": token, "name": args.strip('"').strip(), "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                i += 3
            else:
                i += 2
        else:
            raise EcoError("%s: cannot parse Liberty near token %d (%r %r)" % (path, i, token, following))
    if len(stack) != 1:
        raise EcoError("%s: unbalanced braces" % path)
    return root


def tokenize_function(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()^*&+|]", text)


def parse_function(text):
    """Liberty boolean function to a small tree."""
    tokens = tokenize_function(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = peek()
        if token == "!":
            take()
            return ("not", primary())
        if token == "(":
            take()
            node = or_level()
            if take() != ")":
                raise EcoError("bad function %r" % text)
        elif token in ("0", "1"):
            take()
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", take())
        else:
            raise EcoError("bad function %r" % text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor_level():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def and_level():
        node = xor_level()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                node = ("and", node, xor_level())
            elif token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token)):
                node = ("and", node, xor_level())
            else:
                return node

    def or_level():
        node = and_level()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, and_level())
        return node

    tree = or_level()
    if peek() is not None:
        raise EcoError("bad function %r" % text)
    return tree


def function_vars(tree, into=None):
    into = [] if into is None else into
    if tree[0] == "var":
        if tree[1] not in into:
            into.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            function_vars(child, into)
    return into


def python_expr(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return "(M ^ %s)" % python_expr(tree[1], names)
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (python_expr(tree[1], names), operator, python_expr(tree[2], names))


def verilog_expr(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return "(~%s)" % verilog_expr(tree[1], names)
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (verilog_expr(tree[1], names), operator, verilog_expr(tree[2], names))


class CellDef:
    def __init__(self, name):
        self.name = name
        self.kind = "other"
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.bus_bits = {}
        self.next_state = None
        self.data_pin = None
        self.clock_pin = None
        self.clock_inverted = False
        self.state_names = ("IQ", "IQN")
        self.gate_clock = None
        self.gate_enables = []
        self.gate_out = None


def liberty_cells(path, wanted=None):
    root = parse_liberty_groups(path)
    cells = {}
    for library in root["groups"]:
        bus_types = {}
        for group in library["groups"]:
            if group["type"] == "type":
                first = int(group["attrs"].get("bit_from", 0))
                last = int(group["attrs"].get("bit_to", 0))
                step = -1 if first > last else 1
                bus_types[group["name"]] = list(range(first, last + step, step))
        for group in library["groups"]:
            if group["type"] != "cell" or (wanted is not None and group["name"] not in wanted):
                continue
            cells[group["name"]] = make_cell(group, bus_types)
    return cells


def make_cell(group, bus_types):
    cell = CellDef(group["name"])
    gating = "clock_gating_integrated_cell" in group["attrs"]
    for child in group["groups"]:
        if child["type"] == "pin":
            add_pin(cell, child["name"], child["attrs"], gating)
        elif child["type"] == "bus":
            bits = bus_types.get(child["attrs"].get("bus_type"), [])
            cell.bus_bits[child["name"]] = bits
            for bit in bits:
                add_pin(cell, "%s[%d]" % (child["name"], bit), child["attrs"], gating)
        elif child["type"] == "ff":
            cell.kind = "flop"
            cell.state_names = tuple(name.strip() for name in child["name"].split(","))
            cell.next_state = parse_function(child["attrs"]["next_state"])
            clocked = parse_function(child["attrs"]["clocked_on"])
            if clocked[0] == "not":
                cell.clock_inverted = True
                clocked = clocked[1]
            cell.clock_pin = clocked[1]
        elif child["type"] in ("latch", "statetable") and not gating:
            cell.kind = "sequential"
    if gating:
        cell.kind = "gate"
        return cell
    if cell.kind == "flop":
        cell.data_pin = functional_data_pin(group, cell)
        return cell
    if cell.kind == "other" and cell.functions:
        outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
        if all(pin in cell.functions for pin in outputs):
            cell.kind = "comb"
    if cell.kind == "other" and any(direction == "output" for direction in cell.directions.values()):
        cell.kind = "macro"
    return cell


def add_pin(cell, pin, attrs, gating):
    direction = attrs.get("direction", "")
    if not direction:
        return
    cell.directions[pin] = direction
    if "function" in attrs and direction == "output":
        cell.functions[pin] = parse_function(attrs["function"])
    if attrs.get("clock", "").lower() == "true":
        cell.clock_pins.add(pin)
    if gating:
        if attrs.get("clock_gate_clock_pin", "").lower() == "true":
            cell.gate_clock = pin
        if attrs.get("clock_gate_enable_pin", "").lower() == "true" or attrs.get("clock_gate_test_pin", "").lower() == "true":
            cell.gate_enables.append(pin)
        if attrs.get("clock_gate_out_pin", "").lower() == "true":
            cell.gate_out = pin


def functional_data_pin(group, cell):
    # Take the data pin from the test_cell view (scan inactive), else from a one-pin next_state
    for child in group["groups"]:
        if child["type"] == "test_cell":
            for inner in child["groups"]:
                if inner["type"] == "ff":
                    tree = parse_function(inner["attrs"]["next_state"])
                    if tree[0] == "var":
                        return tree[1]
    if cell.next_state[0] == "var":
        return cell.next_state[1]
    raise EcoError("cannot find the data pin of %s" % cell.name)


class Library:
    def __init__(self, stdcell_path, sram_paths):
        log("reading Liberty %s" % stdcell_path)
        self.cells = liberty_cells(stdcell_path)
        self.sram_paths = sram_paths
        self.compiled = {}

    def need(self, names):
        missing = [name for name in names if name not in self.cells]
        for name in missing:
            for path in self.sram_paths:
                if os.path.basename(path).startswith(name + "_"):
                    log("reading Liberty %s" % path)
                    self.cells.update(liberty_cells(path, {name}))
                    break
        missing = [name for name in names if name not in self.cells]
        if missing:
            raise EcoError("no Liberty view for %s" % ", ".join(sorted(missing)))

    def evaluator(self, cell_name, pin, mask):
        key = (cell_name, pin, mask)
        if key not in self.compiled:
            cell = self.cells[cell_name]
            tree = cell.functions[pin] if pin != "@next" else cell.next_state
            inputs = function_vars(tree)
            names = {name: "v%d" % index for index, name in enumerate(inputs)}
            source = "lambda %s: %s" % (", ".join(names[name] for name in inputs), python_expr(tree, names))
            self.compiled[key] = (inputs, eval(source, {"M": mask}))
        return self.compiled[key]


# Netlist reading

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = {}
        self.assigns = []


def read_netlist(path, top=None):
    log("reading netlist %s" % path)
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for escaped, word, number, other in VERILOG_TOKEN.findall(text):
        if escaped:
            tokens.append(("id", escaped))
        elif word:
            tokens.append(("id", word))
        elif number:
            tokens.append(("num", number))
        else:
            tokens.append(("op", other))
    modules = {}
    i = 0
    while i < len(tokens):
        if tokens[i] == ("id", "module"):
            netlist, i = parse_module(tokens, i + 1, path)
            modules[netlist.name] = netlist
        else:
            i += 1
    if not modules:
        raise EcoError("%s: no module" % path)
    if top is None:
        used = {inst[0] for netlist in modules.values() for inst in netlist.instances.values()}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise EcoError("%s: cannot choose the top module among %s" % (path, tops))
        top = tops[0]
    netlist = modules[top]
    if len(modules) > 1:
        raise EcoError("%s: hierarchical netlist (%d modules); a flat netlist is needed" % (path, len(modules)))
    return netlist


def parse_module(tokens, i, path):
    netlist = Netlist(path)
    netlist.name = tokens[i][1]
    while tokens[i] != ("op", ";"):
        i += 1
    i += 1

    def expect(value):
        nonlocal i
        if tokens[i][1] != value:
            raise EcoError("%s: expected %r near %r" % (path, value, tokens[i - 3:i + 3]))
        i += 1

    def parse_range():
        nonlocal i
        if tokens[i] != ("op", "["):
            return None
        i += 1
        first = int(tokens[i][1])
        i += 1
        if tokens[i] == ("op", ":"):
            last = int(tokens[i + 1][1])
            i += 2
        else:
            last = first
        expect("]")
        return first, last

    def bits_of_range(name, span):
        first, last = span
        step = -1 if first > last else 1
        return ["%s[%d]" % (name, bit) for bit in range(first, last + step, step)]

    def parse_expr():
        nonlocal i
        kind, value = tokens[i]
        if value == "{":
            i += 1
            bits = []
            while tokens[i][1] != "}":
                bits.extend(parse_expr())
                if tokens[i][1] == ",":
                    i += 1
            i += 1
            return bits
        if kind == "num":
            i += 1
            return constant_bits(value, path)
        if kind == "id":
            i += 1
            span = parse_range()
            if span is not None:
                return bits_of_range(value, span)
            if value in netlist.widths:
                return bits_of_range(value, netlist.widths[value])
            return [value]
        raise EcoError("%s: unexpected %r" % (path, value))

    while True:
        kind, value = tokens[i]
        if value == "endmodule":
            return netlist, i + 1
        if value in ("input", "output", "inout", "wire", "reg", "tri"):
            i += 1
            span = parse_range()
            while True:
                name = tokens[i][1]
                i += 1
                if span is not None:
                    netlist.widths[name] = span
                if value in ("input", "output", "inout"):
                    netlist.ports[name] = value
                    netlist.port_order.append(name)
                if tokens[i][1] == ",":
                    i += 1
                    continue
                break
            expect(";")
            continue
        if value == "assign":
            i += 1
            left = parse_expr()
            expect("=")
            right = parse_expr()
            expect(";")
            if len(left) != len(right):
                raise EcoError("%s: assign width mismatch" % path)
            netlist.assigns.extend(zip(left, right))
            continue
        if kind == "id":
            cell = value
            name = tokens[i + 1][1]
            i += 2
            expect("(")
            connections = {}
            while tokens[i][1] != ")":
                expect(".")
                pin = tokens[i][1]
                i += 1
                expect("(")
                if tokens[i][1] == ")":
                    bits = []
                else:
                    bits = parse_expr()
                expect(")")
                connections[pin] = bits
                if tokens[i][1] == ",":
                    i += 1
            i += 1
            expect(";")
            netlist.instances[name] = (cell, connections)
            continue
        raise EcoError("%s: unexpected %r" % (path, value))


def constant_bits(text, path):
    if "'" not in text:
        value, width = int(text), 32
    else:
        size, rest = text.split("'")
        base = rest.lstrip("sS")[0].lower()
        digits = rest.lstrip("sS")[1:].replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            raise EcoError("%s: x or z constant %s" % (path, text))
        value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
        width = int(size) if size else 32
    return ["$const%d" % ((value >> bit) & 1) for bit in range(width - 1, -1, -1)]


def port_bits(netlist, name):
    if name in netlist.widths:
        first, last = netlist.widths[name]
        step = -1 if first > last else 1
        return ["%s[%d]" % (name, bit) for bit in range(first, last + step, step)]
    return [name]


# Design view

class Design:
    """Flat netlist bound to the Liberty, with registers, macros and clock paths."""

    def __init__(self, netlist, library, fixed, test_outputs, spare_prefix="spare_"):
        self.netlist = netlist
        self.library = library
        self.fixed = fixed
        self.pins = {}
        self.driver = {}
        self.loads = {}
        self.comb = []
        self.registers = {}
        self.macros = {}
        self.gates = {}
        self.spares = set()
        self.inputs = []
        self.outputs = []
        library.need(sorted({cell for cell, _ in netlist.instances.values()}))

        # Expand pins to bits
        for name, (cell_name, connections) in netlist.instances.items():
            cell = library.cells[cell_name]
            pins = {}
            for pin, bits in connections.items():
                if not bits:
                    continue
                if pin in cell.bus_bits:
                    order = cell.bus_bits[pin]
                    if len(order) != len(bits):
                        raise EcoError("%s: %s.%s has %d bits, Liberty %d" % (netlist.path, name, pin, len(bits), len(order)))
                    for bit, net in zip(order, bits):
                        pins["%s[%d]" % (pin, bit)] = net
                elif len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    raise EcoError("%s: %s.%s is not a bus of %s" % (netlist.path, name, pin, cell_name))
            for pin in pins:
                if pin not in cell.directions:
                    raise EcoError("%s: %s has no pin %s (%s)" % (netlist.path, cell_name, pin, name))
            self.pins[name] = pins
            if name.startswith(spare_prefix):
                self.spares.add(name)
            for pin, net in pins.items():
                if cell.directions[pin] == "output":
                    self.set_driver(net, (name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell.kind == "comb":
                self.comb.append(name)
            elif cell.kind == "flop":
                self.registers[name] = cell
            elif cell.kind == "gate":
                self.gates[name] = cell
            elif cell.kind == "macro":
                self.macros[name] = cell
            elif cell.kind == "sequential":
                raise EcoError("%s: latch or state-table cell %s (%s) is not supported" % (netlist.path, name, cell_name))

        # Ports and assigns
        for port in netlist.port_order:
            for net in port_bits(netlist, port):
                if netlist.ports[port] == "input":
                    self.set_driver(net, ("$port", port))
                    self.inputs.append((port, net))
                elif netlist.ports[port] == "output":
                    if port not in test_outputs:
                        self.outputs.append((port, net))
                    self.loads.setdefault(net, []).append(("$port", port))
                else:
                    raise EcoError("%s: inout port %s" % (netlist.path, port))
        for left, right in netlist.assigns:
            self.set_driver(left, ("$assign", right))
            self.loads.setdefault(right, []).append(("$assign", left))

        # Drop spare gates whose outputs drive nothing
        self.comb = [name for name in self.comb if name not in self.spares
                     or any(self.loads.get(net) for pin, net in self.pins[name].items()
                            if self.cell_of(name).directions[pin] == "output")]
        self.trace_clocks()
        self.order = self.comb_order()

    def set_driver(self, net, source):
        if net in CONST:
            raise EcoError("%s: constant driven by %s" % (self.netlist.path, source))
        if net in self.driver and self.driver[net] != source:
            raise EcoError("%s: net %s has two drivers (%s, %s)" % (self.netlist.path, net, self.driver[net], source))
        self.driver[net] = source

    def cell_of(self, name):
        return self.library.cells[self.netlist.instances[name][0]]

    def trace_clock(self, net, what):
        """Walk a clock pin back to its port: root, inversion, clock gates passed and nets passed."""
        gates = []
        inverted = False
        seen = set()
        path_nets = []
        while True:
            if net in seen:
                raise EcoError("%s: clock loop at %s" % (self.netlist.path, net))
            seen.add(net)
            path_nets.append(net)
            source = self.driver.get(net)
            if source is None:
                raise EcoError("%s: clock of %s is undriven at %s" % (self.netlist.path, what, net))
            name, pin = source
            if name == "$port":
                return pin, inverted, gates, path_nets
            if name == "$assign":
                net = pin
                continue
            cell = self.cell_of(name)
            if cell.kind == "gate":
                gates.append(name)
                net = self.pins[name][cell.gate_clock]
                continue
            if cell.kind == "comb":
                tree = cell.functions[pin]
                if tree[0] == "var":
                    net = self.pins[name][tree[1]]
                    continue
                if tree[0] == "not" and tree[1][0] == "var":
                    inverted = not inverted
                    net = self.pins[name][tree[1][1]]
                    continue
                if tree[0] == "const":
                    return "tie%d" % tree[1], inverted, gates, path_nets
            raise EcoError("%s: clock of %s passes %s (%s), which is not a buffer, inverter or clock gate"
                           % (self.netlist.path, what, name, cell.name))

    def trace_clocks(self):
        self.clock_of = {}
        self.clock_nets = set()
        for name, cell in self.registers.items():
            net = self.pins[name].get(cell.clock_pin)
            if net is None:
                raise EcoError("%s: register %s has no clock" % (self.netlist.path, name))
            root, inverted, gates, nets = self.trace_clock(net, name)
            self.clock_of[name] = (root, inverted != cell.clock_inverted, gates)
            self.clock_nets.update(nets)
        self.macro_clocks = {}
        for name, cell in self.macros.items():
            for pin in sorted(cell.clock_pins):
                net = self.pins[name].get(pin)
                if net is None or net in CONST:
                    continue
                root, inverted, gates, nets = self.trace_clock(net, "%s/%s" % (name, pin))
                self.macro_clocks[(name, pin)] = (root, inverted, gates)
                self.clock_nets.update(nets)
        for name, cell in self.gates.items():
            out = self.pins[name].get(cell.gate_out)
            if out is not None:
                self.clock_nets.add(out)

    def comb_order(self):
        nodes = [("cell", name) for name in self.comb] + [("assign", left) for left, _ in self.netlist.assigns]
        produced = {}
        needs = {}
        for node in nodes:
            kind, name = node
            if kind == "cell":
                cell = self.cell_of(name)
                pins = self.pins[name]
                needs[node] = {net for pin, net in pins.items() if cell.directions[pin] != "output"}
                for pin, net in pins.items():
                    if cell.directions[pin] == "output":
                        produced[net] = node
            else:
                needs[node] = {self.driver[name][1]}
                produced[name] = node
        waiting = {}
        users = {}
        ready = []
        for node in nodes:
            inner = [net for net in needs[node] if net in produced]
            waiting[node] = len(inner)
            for net in inner:
                users.setdefault(net, []).append(node)
            if not inner:
                ready.append(node)
        order = []
        while ready:
            node = ready.pop()
            order.append(node)
            kind, name = node
            outs = [name] if kind == "assign" else [net for pin, net in self.pins[name].items()
                                                    if self.cell_of(name).directions[pin] == "output"]
            for net in outs:
                for user in users.get(net, ()):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if len(order) != len(nodes):
            stuck = sorted(name for node, count in waiting.items() if count > 0 for name in [node[1]])[:5]
            raise EcoError("%s: combinational loop through %s" % (self.netlist.path, ", ".join(stuck)))
        return order


# Bit-parallel simulation

class Simulation:
    def __init__(self, design, width, seed, register_keys):
        self.design = design
        self.width = width
        self.mask = mask = (1 << width) - 1
        self.seed = seed
        self.undriven = []
        library = design.library
        values = {"$const0": 0, "$const1": mask}
        flags = {"$const0": 0, "$const1": 0}

        # Fill free inputs
        for port, net in design.inputs:
            if port in design.fixed:
                values[net] = mask if design.fixed[port] else 0
                flags[net] = TEST
            else:
                values[net] = self.free("port:" + net)
                flags[net] = FREE
        self.state = {}
        for name, cell in design.registers.items():
            spare = name in design.spares
            q = self.free(register_keys.get(name, "reg:" + name))
            self.state[name] = q
            for pin, net in design.pins[name].items():
                if cell.directions[pin] == "output":
                    tree = cell.functions[pin]
                    if tree[0] == "var" and tree[1] == cell.state_names[0]:
                        values[net] = q
                    elif tree[0] == "var" and len(cell.state_names) > 1 and tree[1] == cell.state_names[1]:
                        values[net] = mask ^ q
                    else:
                        raise EcoError("unsupported output %s of %s" % (pin, cell.name))
                    flags[net] = FREE | (SPARE if spare else 0)
        for name, cell in design.macros.items():
            for pin, net in design.pins[name].items():
                if cell.directions[pin] == "output":
                    values[net] = self.free("macro:%s/%s" % (name, pin))
                    flags[net] = FREE
        for name, cell in design.gates.items():
            net = design.pins[name].get(cell.gate_out)
            if net is not None:
                values[net] = self.free("gclk:" + net)
                flags[net] = CLOCKNET

        # Evaluate the combinational logic
        for kind, name in design.order:
            if kind == "assign":
                right = design.driver[name][1]
                values[name] = self.value(values, flags, right)
                flags[name] = flags[right]
                continue
            cell_name = design.netlist.instances[name][0]
            cell = library.cells[cell_name]
            pins = design.pins[name]
            spare = SPARE if name in design.spares else 0
            for pin, tree in cell.functions.items():
                net = pins.get(pin)
                if net is None:
                    continue
                inputs, function = library.evaluator(cell_name, pin, mask)
                args = []
                flag = spare
                for input_pin in inputs:
                    input_net = pins.get(input_pin)
                    if input_net is None:
                        raise EcoError("%s: %s input %s is unconnected" % (design.netlist.path, name, input_pin))
                    args.append(self.value(values, flags, input_net))
                    flag |= flags[input_net]
                values[net] = function(*args)
                flags[net] = flag
        self.values = values
        self.flags = flags

        # Compute next states
        self.data = {}
        self.enable = {}
        self.next = {}
        for name in design.registers:
            self.data[name] = self.next_state(name)
            self.enable[name] = self.gate_enable(design.clock_of[name][2])
            self.next[name] = self.hold(self.enable[name], self.data[name], self.state[name])
        self.macro_enable = {key: self.gate_enable(clock[2]) for key, clock in design.macro_clocks.items()}

    def free(self, key):
        return random.Random("%d:%s" % (self.seed, key)).getrandbits(self.width)

    def value(self, values, flags, net):
        if net not in values:
            values[net] = self.free("undriven:" + net)
            flags[net] = FREE
            self.undriven.append(net)
        return values[net]

    def hold(self, enable, data, state):
        return (enable & data) | ((self.mask ^ enable) & state)

    def gate_enable(self, gates):
        enable = self.mask
        for gate in gates:
            cell = self.design.cell_of(gate)
            term = 0
            for pin in cell.gate_enables:
                net = self.design.pins[gate].get(pin)
                if net is not None:
                    term |= self.value(self.values, self.flags, net)
            enable &= term
        return enable

    def next_state(self, name, data=None):
        """Next state of a register from its pins; data replaces the data pin when given."""
        design = self.design
        cell = design.cell_of(name)
        inputs, function = design.library.evaluator(cell.name, "@next", self.mask)
        args = []
        for pin in inputs:
            if pin == cell.state_names[0]:
                args.append(self.state[name])
            elif len(cell.state_names) > 1 and pin == cell.state_names[1]:
                args.append(self.mask ^ self.state[name])
            elif pin == cell.data_pin and data is not None:
                args.append(data)
            else:
                net = design.pins[name].get(pin)
                if net is None:
                    raise EcoError("%s: register %s pin %s is unconnected" % (design.netlist.path, name, pin))
                args.append(self.value(self.values, self.flags, net))
        return function(*args)

    def macro_inputs(self):
        """Macro input values keyed by instance/pin; clock pins give their gating enable."""
        design = self.design
        result = {}
        for name, cell in design.macros.items():
            for pin, net in design.pins[name].items():
                if cell.directions[pin] != "input":
                    continue
                if pin in cell.clock_pins:
                    key = (name, pin)
                    if key in self.macro_enable:
                        root, inverted = design.macro_clocks[key][:2]
                        result["%s/%s" % key] = (root, inverted, self.macro_enable[key])
                    continue
                result["%s/%s" % (name, pin)] = self.value(self.values, self.flags, net)
        return result


# Register matching

def strip_suffix(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def match_registers(base, patched):
    base_names = [name for name in base.registers if name not in base.spares]
    by_stem = {}
    for name in base_names:
        by_stem.setdefault(strip_suffix(name), []).append(name)
    matched = {}
    new = []
    for name in patched.registers:
        if name in base.registers and name not in base.spares:
            matched[name] = name
            continue
        stem = by_stem.get(strip_suffix(name), [])
        if len(stem) == 1 and stem[0] not in patched.registers:
            matched[name] = stem[0]
        else:
            new.append(name)
    used = set(matched.values())
    removed = [name for name in base_names if name not in used]
    return matched, new, removed


def live_registers(design):
    """Registers that reach an output port or a macro input."""
    live = set()
    seen = set()
    stack = [net for _, net in design.outputs]
    for name, cell in design.macros.items():
        stack.extend(net for pin, net in design.pins[name].items() if cell.directions[pin] == "input")
    for (name, pin), clock in design.macro_clocks.items():
        stack.extend(gate_enable_nets(design, clock[2]))
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = design.driver.get(net)
        if source is None or source[0] == "$port":
            continue
        name, pin = source
        if name == "$assign":
            stack.append(pin)
            continue
        cell = design.cell_of(name)
        if cell.kind == "flop":
            if name not in live:
                live.add(name)
                stack.extend(net for p, net in design.pins[name].items()
                             if cell.directions[p] == "input" and p != cell.clock_pin)
                stack.extend(gate_enable_nets(design, design.clock_of[name][2]))
        elif cell.kind == "comb":
            stack.extend(net for p, net in design.pins[name].items() if cell.directions[p] == "input")
    return live


def gate_enable_nets(design, gates):
    nets = []
    for gate in gates:
        cell = design.cell_of(gate)
        nets.extend(design.pins[gate][pin] for pin in cell.gate_enables if pin in design.pins[gate])
    return nets


# Comparison of the two netlists

class Comparison:
    def __init__(self, base, patched, width, seed):
        self.base = base
        self.patched = patched
        self.matched, self.new, self.removed = match_registers(base, patched)
        self.live = live_registers(patched)
        self.dead_new = [name for name in self.new if name not in self.live]
        self.new = [name for name in self.new if name in self.live]
        base_keys = {base_name: "reg:" + base_name for base_name in self.matched.values()}
        patched_keys = {name: "reg:" + base_name for name, base_name in self.matched.items()}
        log("simulating %s (%d patterns, seed %d)" % (base.netlist.path, width, seed))
        self.base_sim = Simulation(base, width, seed, base_keys)
        log("simulating %s (%d patterns, seed %d)" % (patched.netlist.path, width, seed))
        self.patched_sim = Simulation(patched, width, seed, patched_keys)
        for simulation in (self.base_sim, self.patched_sim):
            if simulation.undriven:
                log("warning: %d undriven nets in %s taken as free inputs (first: %s)"
                    % (len(simulation.undriven), simulation.design.netlist.path, simulation.undriven[0]))

    def differences(self, base_next=None):
        """Mismatches of registers, macro inputs and outputs; base_next overrides base next states."""
        base_sim = self.base_sim
        patched_sim = self.patched_sim
        problems = []
        changed = []
        for name, base_name in sorted(self.matched.items()):
            if name not in self.live:
                continue
            base_clock = self.base.clock_of[base_name]
            patched_clock = self.patched.clock_of[name]
            if base_clock[:2] != patched_clock[:2]:
                problems.append("register %s: clock %s in the base, %s in the patched netlist"
                                % (name, base_clock[:2], patched_clock[:2]))
            state = base_next.get(base_name) if base_next else None
            if state is None:
                state = base_sim.next[base_name]
            if state != patched_sim.next[name]:
                changed.append(name)
            base_reset = reset_value(self.base, base_sim, base_name)
            patched_reset = reset_value(self.patched, patched_sim, name)
            if base_reset != patched_reset:
                problems.append("register %s: reset differs" % name)
        base_macro = base_sim.macro_inputs()
        patched_macro = patched_sim.macro_inputs()
        for key in sorted(set(base_macro) | set(patched_macro)):
            if key not in base_macro or key not in patched_macro:
                problems.append("macro pin %s exists in one netlist only" % key)
            elif base_macro[key] != patched_macro[key]:
                problems.append("macro input %s differs" % key)
        base_outputs = {net for _, net in self.base.outputs}
        for port, net in self.patched.outputs:
            if net not in base_outputs:
                problems.append("output %s exists in the patched netlist only" % net)
            elif base_sim.values[net] != patched_sim.values[net]:
                problems.append("output %s differs" % net)
        return changed, problems


def reset_value(design, simulation, name):
    cell = design.cell_of(name)
    for pin in cell.directions:
        if pin.startswith("RESET") or pin.startswith("SET"):
            net = design.pins[name].get(pin)
            return None if net is None else simulation.values.get(net)
    return None


# Changed cones

class ConeBuilder:
    def __init__(self, comparison, changed):
        self.comparison = comparison
        self.base = comparison.base
        self.patched = comparison.patched
        self.base_sim = comparison.base_sim
        self.patched_sim = comparison.patched_sim
        self.mask = self.base_sim.mask
        self.new = set(comparison.new)
        self.index_base_nets()

        # Targets: rewired D pins of changed registers, next states of new registers
        self.targets = []
        for name in changed:
            self.targets.append(self.changed_target(name))
        for name in comparison.new:
            self.targets.append(self.new_target(name))

        # Walk the cones back to taps, register outputs and constants
        self.gates = set()
        self.leaves = {}
        for target in self.targets:
            for net in target["nets"]:
                self.walk(net)

    def index_base_nets(self):
        base = self.base
        values = self.base_sim.values
        flags = self.base_sim.flags
        self.index = {}
        depth = {}
        for kind, name in base.order:
            if kind == "assign":
                right = base.driver[name][1]
                depth[name] = depth.get(right, 0)
                continue
            cell = base.cell_of(name)
            for pin, tree in cell.functions.items():
                net = base.pins[name].get(pin)
                if net is not None:
                    depth[net] = depth.get(base.pins[name].get(tree[1]), 0) + 1 if tree[0] == "var" else 0
        for net, value in values.items():
            flag = flags[net]
            if net in CONST or net not in base.driver or net in base.clock_nets:
                continue
            if not flag & FREE or flag & (TEST | CLOCKNET | SPARE):
                continue
            if value == 0 or value == self.mask:
                continue
            self.index.setdefault(value, []).append(net)
        port_nets = {net for _, net in base.inputs} | {net for _, net in base.outputs}
        for value, nets in self.index.items():
            nets.sort(key=lambda net: (net in port_nets, depth.get(net, 0), net))

    def data_net(self, design, name):
        cell = design.cell_of(name)
        net = design.pins[name].get(cell.data_pin)
        if net is None:
            raise EcoError("%s: register %s has no %s" % (design.netlist.path, name, cell.data_pin))
        return net

    def enable_terms(self, design, gates):
        terms = []
        for gate in gates:
            cell = design.cell_of(gate)
            terms.append([design.pins[gate][pin] for pin in cell.gate_enables if pin in design.pins[gate]])
        return terms

    def check_data_pin(self, design, simulation, name):
        net = self.data_net(design, name)
        if simulation.data[name] != simulation.values[net]:
            raise EcoError("%s: next state of %s is not its %s pin in functional mode"
                           % (design.netlist.path, name, design.cell_of(name).data_pin))
        return net

    def changed_target(self, name):
        base_name = self.comparison.matched[name]
        d_net = self.check_data_pin(self.patched, self.patched_sim, name)
        base_d = self.check_data_pin(self.base, self.base_sim, base_name)
        base_enable = self.base_sim.enable[base_name]
        patched_enable = self.patched_sim.enable[name]
        target = {"register": name, "base": base_name, "new": False, "d": d_net, "base_d": base_d,
                  "q": self.patched.pins[name][self.q_pin(self.patched, name)], "enable": []}
        if patched_enable != base_enable:
            if patched_enable & (self.mask ^ base_enable):
                raise EcoError("register %s: the patched clock enable is active where the base one is not; "
                               "a D change cannot express it" % name)
            target["enable"] = self.enable_terms(self.patched, self.patched.clock_of[name][2])
        target["nets"] = [d_net] + [net for term in target["enable"] for net in term] + \
            ([target["q"]] if target["enable"] else [])
        return target

    def new_target(self, name):
        d_net = self.check_data_pin(self.patched, self.patched_sim, name)
        root, inverted, gates = self.patched.clock_of[name]
        if root not in CLOCK_ROOTS or inverted:
            raise EcoError("new register %s is clocked by %s%s; spare flops sit on %s"
                           % (name, "inverted " if inverted else "", root, " or ".join(CLOCK_ROOTS)))
        target = {"register": name, "base": None, "new": True, "d": d_net, "clock": root,
                  "reset": self.new_reset(name, root),
                  "q": self.patched.pins[name][self.q_pin(self.patched, name)],
                  "enable": self.enable_terms(self.patched, gates)}
        target["nets"] = [d_net] + [net for term in target["enable"] for net in term] + \
            ([target["q"]] if target["enable"] else [])
        return target

    def new_reset(self, name, root):
        """Say whether a new register resets like its domain, since a spare flop has the domain reset."""
        value = reset_value(self.patched, self.patched_sim, name)
        if value is None or value == self.mask:
            return "none"
        for base_name, clock in self.base.clock_of.items():
            if clock[0] == root and base_name not in self.base.spares \
                    and reset_value(self.base, self.base_sim, base_name) == value:
                return "domain"
        raise EcoError("new register %s resets from a signal that no %s register of the base uses" % (name, root))

    def q_pin(self, design, name):
        cell = design.cell_of(name)
        for pin, tree in cell.functions.items():
            if tree == ("var", cell.state_names[0]) and pin in design.pins[name]:
                return pin
        raise EcoError("register %s has no connected true output" % name)

    def classify(self, net):
        patched = self.patched
        if net in CONST:
            return ("const", CONST[net])
        source = patched.driver.get(net)
        if source is not None and source[0] == "$port" and source[1] in patched.fixed:
            return ("const", patched.fixed[source[1]])
        if source is not None and source[0] not in ("$port", "$assign") and source[0] in self.new:
            return ("newq", source[0])
        value = self.patched_sim.values[net]
        flag = self.patched_sim.flags[net]
        if not flag & FREE:
            if value in (0, self.mask):
                return ("const", 1 if value else 0)
            raise EcoError("net %s is constant in structure but not in simulation" % net)
        if value not in (0, self.mask):
            if value in self.index:
                return ("tap", value)
            if value ^ self.mask in self.index:
                return ("tap", value ^ self.mask)
        if source is None:
            raise EcoError("net %s in a changed cone is undriven and has no twin in the base" % net)
        name, pin = source
        if name == "$port":
            raise EcoError("input %s in a changed cone has no usable net in the base" % net)
        if name == "$assign":
            return ("alias", pin)
        cell = patched.cell_of(name)
        if cell.kind != "comb":
            raise EcoError("net %s (%s of %s) in a changed cone has no twin in the base" % (net, pin, name))
        return ("gate", name)

    def walk(self, start):
        stack = [start]
        while stack:
            net = stack.pop()
            if net in self.leaves:
                continue
            leaf = self.classify(net)
            self.leaves[net] = leaf
            if leaf[0] == "alias":
                stack.append(leaf[1])
            elif leaf[0] == "gate" and leaf[1] not in self.gates:
                self.gates.add(leaf[1])
                cell = self.patched.cell_of(leaf[1])
                stack.extend(net for pin, net in self.patched.pins[leaf[1]].items()
                             if cell.directions[pin] != "output")

    def verilog(self, prefer_inverted):
        """Cone module for yosys; returns text, input port meaning and output targets."""
        names = {}
        inputs = {}
        lines = []

        def wire(net):
            if net not in names:
                names[net] = "w%d" % len(names)
            return names[net]

        for net, leaf in sorted(self.leaves.items()):
            kind = leaf[0]
            if kind == "const":
                lines.append("  assign %s = 1'b%d;" % (wire(net), leaf[1]))
            elif kind == "alias":
                lines.append("  assign %s = %s;" % (wire(net), wire(leaf[1])))
            elif kind == "newq":
                key = ("newq", leaf[1])
                port = inputs.setdefault(key, "i%d" % len(inputs))
                lines.append("  assign %s = %s;" % (wire(net), port))
            elif kind == "tap":
                value = self.patched_sim.values[net]
                true_ok = value in self.index
                inverted_ok = value ^ self.mask in self.index
                use_inverted = inverted_ok and (prefer_inverted or not true_ok)
                key = ("tap", value ^ self.mask if use_inverted else value)
                port = inputs.setdefault(key, "i%d" % len(inputs))
                lines.append("  assign %s = %s%s;" % (wire(net), "~" if use_inverted else "", port))
        for name in sorted(self.gates):
            cell_name = self.patched.netlist.instances[name][0]
            cell = self.patched.library.cells[cell_name]
            pins = self.patched.pins[name]
            local = {pin: wire(net) for pin, net in pins.items()}
            for pin, tree in cell.functions.items():
                if pin in pins:
                    lines.append("  assign %s = %s;" % (wire(pins[pin]), verilog_expr(tree, local)))
        outputs = []
        for number, target in enumerate(self.targets):
            port = "o%d" % number
            expression = wire(target["d"])
            if target["enable"]:
                enable = " & ".join("(%s)" % " | ".join(wire(net) for net in term) for term in target["enable"])
                expression = "(%s) ? %s : %s" % (enable, expression, wire(target["q"]))
            lines.append("  assign %s = %s;" % (port, expression))
            outputs.append(port)
        ports = [port for port in inputs.values()] + outputs
        text = ["module eco_cone (%s);" % ", ".join(ports)]
        text += ["  input %s;" % port for port in inputs.values()]
        text += ["  output %s;" % port for port in outputs]
        text += ["  wire %s;" % name for name in names.values()]
        text += lines + ["endmodule", ""]
        return "\n".join(text), {port: key for key, port in inputs.items()}, outputs


# Mapping onto spare types

def run_yosys(cone, work, map_file):
    jobs = []
    script = []
    for prefer_inverted in (False, True):
        text, inputs, outputs = cone.verilog(prefer_inverted)
        stem = os.path.join(work, "cone_%s" % ("inverted" if prefer_inverted else "true"))
        with open(stem + ".v", "w") as handle:
            handle.write(text)
        script += ["design -reset", "read_verilog %s.v" % stem, "hierarchy -top eco_cone",
                   "proc", "flatten", "opt", "techmap", "opt -fast", "design -save start"]
        for number, gates in enumerate(GATE_SETS):
            result = "%s_g%d.json" % (stem, number)
            script += ["design -load start", "abc -g %s" % gates, "opt_clean",
                       "techmap -map %s" % map_file, "opt_clean -purge", "write_json %s" % result]
            jobs.append((result, inputs, outputs, "%s, %s taps" % (gates, "inverted" if prefer_inverted else "true")))
    script_path = os.path.join(work, "cone.ys")
    with open(script_path, "w") as handle:
        handle.write("\n".join(script) + "\n")
    log_path = os.path.join(work, "cone_yosys.log")
    with open(log_path, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-s", script_path], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise EcoError("yosys failed on the cone (see %s)" % log_path)
    return jobs


def read_mapping(path, inputs, outputs, cone):
    with open(path) as handle:
        module = json.load(handle)["modules"]["eco_cone"]
    bit_signal = {"0": ("const", 0), "1": ("const", 1)}
    for port, info in module["ports"].items():
        if info["direction"] == "input":
            bit_signal[info["bits"][0]] = inputs[port]
    cells = []
    for name, info in module["cells"].items():
        if info["type"] not in PER_ISLAND:
            raise EcoError("yosys left cell type %s in %s" % (info["type"], path))
        pins = {pin: bits[0] for pin, bits in info["connections"].items()}
        cells.append({"type": info["type"], "pins": pins})
    output_bits = [module["ports"][port]["bits"][0] for port in outputs]

    # Replace an inverter on a tap by the complement net when the base has one
    mask = cone.mask
    for cell in list(cells):
        if cell["type"] != "sg13g2_inv_1":
            continue
        source = bit_signal.get(cell["pins"]["A"])
        if source and source[0] == "tap" and source[1] ^ mask in cone.index:
            bit_signal[cell["pins"]["Y"]] = ("tap", source[1] ^ mask)
            cells.remove(cell)
    return cells, bit_signal, output_bits


def alternatives(cell):
    """Equivalent spare cells for one mapped cell, its own type first; constants are tie pins."""
    kind = cell["type"]
    pins = cell["pins"]
    if kind == "sg13g2_inv_1":
        a, y = pins["A"], pins["Y"]
        return [("sg13g2_inv_1", {"A": a, "Y": y}), ("sg13g2_nand2_1", {"A": a, "B": "1", "Y": y}),
                ("sg13g2_nor2_1", {"A": a, "B": "0", "Y": y}), ("sg13g2_xor2_1", {"A": a, "B": "1", "X": y}),
                ("sg13g2_a21oi_1", {"A1": a, "A2": "1", "B1": "0", "Y": y}),
                ("sg13g2_o21ai_1", {"A1": a, "A2": "0", "B1": "1", "Y": y}),
                ("sg13g2_mux2_1", {"S": a, "A0": "1", "A1": "0", "X": y})]
    if kind == "sg13g2_nand2_1":
        a, b, y = pins["A"], pins["B"], pins["Y"]
        return [(kind, dict(pins)), ("sg13g2_a21oi_1", {"A1": a, "A2": b, "B1": "0", "Y": y}),
                ("sg13g2_o21ai_1", {"A1": a, "A2": "0", "B1": b, "Y": y})]
    if kind == "sg13g2_nor2_1":
        a, b, y = pins["A"], pins["B"], pins["Y"]
        return [(kind, dict(pins)), ("sg13g2_o21ai_1", {"A1": a, "A2": b, "B1": "1", "Y": y}),
                ("sg13g2_a21oi_1", {"A1": a, "A2": "1", "B1": b, "Y": y})]
    return [(kind, dict(pins))]


def balance(cells, islands):
    """Choose among equivalent types so that the cells fit the spares of the given number of islands."""
    slots = {kind: islands * count for kind, count in PER_ISLAND.items() if kind != "sg13g2_buf_4"}
    choices = [alternatives(cell) for cell in cells]
    owner = {}

    def place(index, seen):
        for option, (kind, _) in enumerate(choices[index]):
            for slot in range(slots.get(kind, 0)):
                key = (kind, slot)
                if key in seen:
                    continue
                seen.add(key)
                if key not in owner or place(owner[key][0], seen):
                    owner[key] = (index, option)
                    return True
        return False

    for index in range(len(cells)):
        if not place(index, set()):
            return None
    chosen = {index: option for index, option in owner.values()}
    return [{"type": choices[index][chosen[index]][0], "pins": choices[index][chosen[index]][1]}
            for index in range(len(cells))]


def fewest_islands(cells):
    islands = 0
    while True:
        balanced = balance(cells, islands)
        if balanced is not None:
            return islands, balanced
        islands += 1


def collapse_or(cells, output_bits):
    """Fold nand(inv(a), y) into mux(y ? a : 1) and nor(inv(a), y) into mux(y ? 0 : a)."""
    fanout = {}
    for cell in cells:
        for pin, bit in cell["pins"].items():
            if pin not in ("Y", "X"):
                fanout[bit] = fanout.get(bit, 0) + 1
    for bit in output_bits:
        fanout[bit] = fanout.get(bit, 0) + 1
    inverters = {cell["pins"]["Y"]: cell for cell in cells if cell["type"] == "sg13g2_inv_1"}
    for cell in cells:
        if cell["type"] not in ("sg13g2_nand2_1", "sg13g2_nor2_1"):
            continue
        for pin, other in (("A", "B"), ("B", "A")):
            inverter = inverters.get(cell["pins"][pin])
            if inverter is None or fanout.get(cell["pins"][pin]) != 1:
                continue
            a, y = inverter["pins"]["A"], cell["pins"][other]
            if cell["type"] == "sg13g2_nand2_1":
                pins = {"S": y, "A0": "1", "A1": a, "X": cell["pins"]["Y"]}
            else:
                pins = {"S": y, "A0": a, "A1": "0", "X": cell["pins"]["Y"]}
            result = [c for c in cells if c is not cell and c is not inverter]
            result.append({"type": "sg13g2_mux2_1", "pins": pins})
            return result
    return None


def optimize_cells(cells, output_bits, prefer):
    """Spread the cells over as few islands as possible, then fold OR pairs while that holds."""
    islands, best = fewest_islands(cells)
    current = cells
    while True:
        folded = collapse_or(current, output_bits)
        if folded is None:
            break
        folded_islands, balanced = fewest_islands(folded)
        if prefer == "islands" and folded_islands > islands:
            break
        current, islands, best = folded, folded_islands, balanced
    return mapping_cost(best, islands), best


def mapping_cost(cells, islands):
    ties = sum(1 for cell in cells for bit in cell["pins"].values() if bit in ("0", "1"))
    return (islands, len(cells), ties)


def best_mapping(cone, work, map_file, prefer):
    jobs = run_yosys(cone, work, map_file)
    best = None
    for path, inputs, outputs, label in jobs:
        cells, bit_signal, output_bits = read_mapping(path, inputs, outputs, cone)
        raw = len(cells)
        (islands, count, ties), cells = optimize_cells(cells, output_bits, prefer)
        cost = (islands, count, ties) if prefer == "islands" else (count, islands, ties)
        log("  mapping %-42s abc %3d cells, plan %3d cells over %2d islands, %2d tie pins"
            % (label, raw, count, islands, ties))
        if best is None or cost < best[0]:
            best = (cost, label, cells, bit_signal, output_bits)
    return best


# Plan assembly

def build_plan(comparison, cone, mapping, base_path, patched_path):
    cost, label, cells, bit_signal, output_bits = mapping
    base_sim = comparison.base_sim
    signals = {}
    signal_of_key = {}
    constants = {}
    first_d = {}
    for target in cone.targets:
        if not target["new"]:
            first_d.setdefault(base_sim.values[target["base_d"]], target["base_d"])

    def signal(key):
        if key in signal_of_key:
            return signal_of_key[key]
        kind = key[0]
        if kind == "const":
            name = "eco_tie%d" % key[1]
            constants[name] = key[1]
            signals[name] = {"kind": "new"}
        elif kind == "tap":
            name = "tap_%d" % sum(1 for s in signals.values() if s["kind"] == "existing")
            candidates = list(cone.index[key[1]])
            preferred = first_d.get(key[1])
            if preferred in candidates:
                candidates.remove(preferred)
                candidates.insert(0, preferred)
            signals[name] = {"kind": "existing", "candidates": candidates}
        elif kind == "newq":
            name = "eco_q%d" % len([k for k in signal_of_key if k[0] == "newq"])
            signals[name] = {"kind": "new"}
        else:
            name = "eco_n%d" % len([k for k in signal_of_key if k[0] == "net"])
            signals[name] = {"kind": "new"}
        signal_of_key[key] = name
        return name

    def bit_name(bit):
        return signal(bit_signal[bit] if bit in bit_signal else ("net", bit))

    plan_cells = []
    for number, cell in enumerate(cells):
        pins = {pin: bit_name(bit) for pin, bit in sorted(cell["pins"].items())}
        plan_cells.append({"name": "eco_c%d" % number, "type": cell["type"], "pins": pins})
    new_registers = []
    rewire = []
    for target, bit in zip(cone.targets, output_bits):
        d_signal = bit_name(bit)
        if target["new"]:
            new_registers.append({"name": target["register"], "clock": target["clock"], "d": d_signal,
                                  "q": signal(("newq", target["register"])), "reset": target["reset"]})
        else:
            rewire.append({"inst": target["base"], "pin": cone.base.cell_of(target["base"]).data_pin,
                           "signal": d_signal})
    for register in new_registers:
        signal(("newq", register["name"]))
    return {
        "base": os.path.abspath(base_path),
        "patched": os.path.abspath(patched_path),
        "changed_registers": sorted(target["base"] for target in cone.targets if not target["new"]),
        "new_registers": new_registers,
        "cells": plan_cells,
        "constants": constants,
        "rewire": rewire,
        "signals": signals,
        "mapping": label,
    }


# Split fanouts over the limit
# A new signal may drive at most FANOUT_LIMIT inputs, the Liberty limit. A
# spare buf_4 takes the loads beyond it, the last ones in plan order, so that
# the driver keeps one load less than the limit and the buffer. A new
# register's Q also drives its scan chain, which counts as one load.
FANOUT_LIMIT = 8


def split_fanout(plan):
    loads = {}
    for cell in plan["cells"]:
        for pin, name in sorted(cell["pins"].items()):
            if pin not in ("X", "Y") and name not in plan["constants"]:
                loads.setdefault(name, []).append(("cell", cell, pin))
    for entry in plan["rewire"]:
        loads.setdefault(entry["signal"], []).append(("rewire", entry, "signal"))
    for register in plan["new_registers"]:
        loads.setdefault(register["d"], []).append(("register", register, "d"))
    new_q = {register["q"] for register in plan["new_registers"]}
    for name, users in sorted(loads.items()):
        if plan["signals"].get(name, {}).get("kind") != "new":
            continue
        limit = FANOUT_LIMIT - (1 if name in new_q else 0)
        if len(users) <= limit:
            continue
        if len(users) > 2 * limit - 1:
            raise EcoError("%s drives %d inputs, more than one buffer can split" % (name, len(users)))
        split = name + "_split"
        plan["signals"][split] = {"kind": "new"}
        plan["cells"].append({"name": "eco_c%d" % len(plan["cells"]), "type": "sg13g2_buf_4",
                              "pins": {"A": name, "X": split}})
        for kind, owner, key in users[limit - 1:]:
            if kind == "cell":
                owner["pins"][key] = split
            else:
                owner[key] = split
        log("fanout: %s drives %d inputs, %d of them moved behind a buf_4 on %s"
            % (name, len(users), len(users) - limit + 1, split))


# Plan check on fresh patterns

def check_plan(plan, base, patched, width, seed):
    comparison = Comparison(base, patched, width, seed)
    base_sim = comparison.base_sim
    patched_sim = comparison.patched_sim
    mask = base_sim.mask
    library = base.library
    problems = []
    values = {}

    # Resolve existing signals and new register outputs
    for name, info in plan["signals"].items():
        if info["kind"] != "existing":
            continue
        candidates = info.get("candidates") or []
        if not candidates:
            problems.append("signal %s has no candidate net" % name)
            continue
        for net in candidates:
            if net not in base_sim.values or net not in base.driver:
                problems.append("signal %s: net %s is not in the base" % (name, net))
            elif base_sim.values[net] != base_sim.values[candidates[0]]:
                problems.append("signal %s: candidate %s differs from %s" % (name, net, candidates[0]))
        if candidates[0] in base_sim.values:
            values[name] = base_sim.values[candidates[0]]
    for name, value in plan["constants"].items():
        values[name] = mask if value else 0
    new_names = {register["name"] for register in plan["new_registers"]}
    for register in plan["new_registers"]:
        if register["name"] not in patched.registers:
            problems.append("new register %s is not in the patched netlist" % register["name"])
            continue
        values[register["q"]] = patched_sim.state[register["name"]]
        root = patched.clock_of[register["name"]][0]
        if register["clock"] != root:
            problems.append("new register %s: clock %s, patched netlist %s" % (register["name"], register["clock"], root))
    for name in comparison.new:
        if name not in new_names:
            problems.append("register %s of the patched netlist has no spare flop" % name)

    # Evaluate the new cells
    remaining = list(plan["cells"])
    while remaining:
        progress = False
        for cell in list(remaining):
            definition = library.cells[cell["type"]]
            outputs = [pin for pin in cell["pins"] if definition.directions.get(pin) == "output"]
            inputs = [pin for pin in cell["pins"] if definition.directions.get(pin) == "input"]
            if len(outputs) != 1 or len(inputs) + 1 != len(cell["pins"]):
                problems.append("cell %s: pins %s do not match %s" % (cell["name"], sorted(cell["pins"]), cell["type"]))
                remaining.remove(cell)
                continue
            if all(cell["pins"][pin] in values for pin in inputs):
                needed, function = library.evaluator(cell["type"], outputs[0], mask)
                values[cell["pins"][outputs[0]]] = function(*[values[cell["pins"][pin]] for pin in needed])
                remaining.remove(cell)
                progress = True
        if not progress:
            for cell in remaining:
                missing = sorted(signal for pin, signal in cell["pins"].items()
                                 if signal not in values and library.cells[cell["type"]].directions.get(pin) == "input")
                problems.append("cell %s: input signal %s is never driven" % (cell["name"], ", ".join(missing)))
            break

    # Apply the rewired pins and compare
    base_next = {}
    for entry in plan["rewire"]:
        name = entry["inst"]
        if name not in base.registers:
            problems.append("rewired register %s is not in the base" % name)
            continue
        if entry["signal"] not in values:
            problems.append("rewired register %s: signal %s has no value" % (name, entry["signal"]))
            continue
        data = base_sim.next_state(name, values[entry["signal"]])
        base_next[name] = base_sim.hold(base_sim.enable[name], data, base_sim.state[name])
    changed, differences = comparison.differences(base_next)
    problems += differences
    problems += ["register %s: next state differs" % name for name in changed]
    for register in plan["new_registers"]:
        name = register["name"]
        if name in patched_sim.next and register["d"] in values and values[register["d"]] != patched_sim.next[name]:
            problems.append("new register %s: next state differs" % name)
        elif register["d"] not in values:
            problems.append("new register %s: signal %s has no value" % (name, register["d"]))
    compared = len([name for name in comparison.matched if name in comparison.live]) + len(plan["new_registers"])
    return problems, compared, comparison


# Report

def write_report(path, plan, comparison, check, timings):
    problems, compared, _ = check
    lines = ["ECO logic map", "",
             "Base netlist:    %s" % plan["base"],
             "Patched netlist: %s" % plan["patched"],
             "Mapping:         %s" % plan.get("mapping", "none"), ""]
    lines.append("Registers matched by name: %d, new: %d, unloaded in the patched netlist (dropped): %d, "
                 "base only: %d" % (len(comparison.matched), len(comparison.new), len(comparison.dead_new),
                                    len(comparison.removed)))
    for name in comparison.dead_new:
        lines.append("  dropped  %s" % name)
    for name in comparison.removed:
        lines.append("  base only  %s" % name)
    lines += ["", "Changed registers (%d)" % len(plan["changed_registers"])]
    lines += ["  %s" % name for name in plan["changed_registers"]]
    lines += ["", "New registers (%d)" % len(plan["new_registers"]),
              "  %-50s %-11s %-7s %-8s %s" % ("register", "clock", "reset", "q", "d")]
    for register in plan["new_registers"]:
        lines.append("  %-50s %-11s %-7s %-8s %s" % (register["name"], register["clock"], register["reset"],
                                                     register["q"], register["d"]))
    lines.append("A spare flop always has its domain reset, so a new register without reset gets one.")
    counts = {}
    for cell in plan["cells"]:
        counts[cell["type"]] = counts.get(cell["type"], 0) + 1
    lines += ["", "Cells by type (%d)" % len(plan["cells"])]
    lines += ["  %-16s %d" % (kind, counts[kind]) for kind in sorted(counts)]
    lines += ["", "Cells"]
    for cell in plan["cells"]:
        lines.append("  %-8s %-16s %s" % (cell["name"], cell["type"],
                                            " ".join("%s=%s" % item for item in sorted(cell["pins"].items()))))
    lines += ["", "Taps"]
    for name, info in plan["signals"].items():
        if info["kind"] == "existing":
            shown = info["candidates"][:4]
            more = len(info["candidates"]) - len(shown)
            lines.append("  %-8s %s%s" % (name, ", ".join(shown), " (+%d more)" % more if more else ""))
    if plan["constants"]:
        lines += ["", "Constants"]
        lines += ["  %-8s %d" % item for item in sorted(plan["constants"].items())]
    lines += ["", "Rewired pins"]
    lines += ["  %s/%s -> %s" % (entry["inst"], entry["pin"], entry["signal"]) for entry in plan["rewire"]]
    lines += ["", "Plan check on fresh patterns: %s" % ("PASS" if not problems else "FAIL"),
              "  registers compared %d, macro inputs and outputs compared, problems %d" % (compared, len(problems))]
    lines += ["  %s" % problem for problem in problems[:20]]
    lines += ["", "Run time"]
    lines += ["  %-24s %.1f s" % item for item in timings]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Main flow

def default_paths():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
    return (os.path.join(kit, "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"),
            os.path.join(kit, "sg13g2_sram/lib"))


def load(path, library, args, mutate=None):
    netlist = read_netlist(path)
    if mutate:
        mutate(netlist)
    return Design(netlist, library, args.fixed, set(args.test_outputs))


def map_change(args, library, base, patched, work):
    timings = []
    start = time.time()
    comparison = Comparison(base, patched, args.patterns, args.seed)
    changed, problems = comparison.differences()
    timings.append(("simulation", time.time() - start))
    log("registers: %d matched, %d new, %d unloaded new (dropped), %d base only"
        % (len(comparison.matched), len(comparison.new), len(comparison.dead_new), len(comparison.removed)))
    log("changed registers: %d" % len(changed))
    for name in changed:
        log("  %s" % name)
    for name in comparison.new:
        log("  new %s" % name)
    if problems:
        for problem in problems[:20]:
            log("  " + problem)
        raise EcoError("%d differences outside register next states (listed above); a register D change "
                       "cannot cover them" % len(problems))

    # Extract and map the changed cones
    start = time.time()
    cone = ConeBuilder(comparison, changed)
    taps = len({leaf[1] for leaf in cone.leaves.values() if leaf[0] == "tap"})
    log("changed cone: %d gates of the patched netlist, %d taps" % (len(cone.gates), taps))
    if cone.targets:
        mapping = best_mapping(cone, work, args.map_file, args.prefer)
    else:
        mapping = ((0, 0, 0), "none", [], {}, [])
    plan = build_plan(comparison, cone, mapping, args.base, args.patched)
    split_fanout(plan)
    timings.append(("cone and mapping", time.time() - start))
    return plan, comparison, timings


def run_check(args, plan, base, patched):
    start = time.time()
    log("checking the plan (seed %d)" % args.check_seed)
    check = check_plan(plan, base, patched, args.patterns, args.check_seed)
    return check, time.time() - start


def self_test_bad(args, library, base, plan, work):
    """Show that the check and the mapping fail on bad inputs."""
    outcomes = []

    # Remove one cell and short its output to its first input
    if plan["cells"]:
        bad = json.loads(json.dumps(plan))
        removed = bad["cells"].pop(len(bad["cells"]) // 2)
        definition = library.cells[removed["type"]]
        output = [signal for pin, signal in removed["pins"].items() if definition.directions[pin] == "output"][0]
        first = [signal for pin, signal in sorted(removed["pins"].items()) if definition.directions[pin] == "input"][0]
        for cell in bad["cells"]:
            cell["pins"] = {pin: first if signal == output else signal for pin, signal in cell["pins"].items()}
        for entry in bad["rewire"]:
            entry["signal"] = first if entry["signal"] == output else entry["signal"]
        for register in bad["new_registers"]:
            register["d"] = first if register["d"] == output else register["d"]
        log("bad input 1: plan without cell %s (%s), its output shorted to %s"
            % (removed["name"], removed["type"], first))
        patched = load(args.patched, library, args)
        problems, _, _ = check_plan(bad, base, patched, args.patterns, args.check_seed)
        for problem in problems[:6]:
            log("  " + problem)
        outcomes.append(("plan check with one cell removed", bool(problems)))
    else:
        outcomes.append(("plan check with one cell removed (no cell in the plan)", False))

    # Drive one register of the patched netlist from a net the base lacks
    def mutate(netlist):
        for name in sorted(netlist.instances):
            cell_name, connections = netlist.instances[name]
            if library.cells[cell_name].kind == "flop" and "D" in connections and name in base.registers:
                connections["D"] = ["eco_self_test_floating"]
                log("bad input 2: %s D moved to an undriven net" % name)
                return
    patched = load(args.patched, library, args, mutate)
    try:
        map_change(args, library, base, patched, work)
        outcomes.append(("patched register that no cone can explain", False))
    except EcoError as error:
        log("  error: %s" % error)
        outcomes.append(("patched register that no cone can explain", True))

    # Swap the sources of two output ports in the patched netlist
    def swap_outputs(netlist):
        drivers = []
        for name in sorted(netlist.instances):
            cell_name, connections = netlist.instances[name]
            cell = library.cells[cell_name]
            if cell.kind != "comb" or name in base.spares:
                continue
            for pin, bits in connections.items():
                if cell.directions.get(pin) == "output" and bits and bits[0] in {net for _, net in base.outputs}:
                    inputs = [p for p in connections if cell.directions.get(p) == "input"]
                    if inputs:
                        drivers.append((name, inputs[0], bits[0]))
        (first, first_pin, first_net), (second, second_pin, second_net) = drivers[:2]
        one = netlist.instances[first][1]
        two = netlist.instances[second][1]
        one[first_pin], two[second_pin] = two[second_pin], one[first_pin]
        log("bad input 3: sources of outputs %s and %s swapped" % (first_net, second_net))
    patched = load(args.patched, library, args, swap_outputs)
    try:
        map_change(args, library, base, patched, work)
        outcomes.append(("patched netlist with changed outputs", False))
    except EcoError as error:
        log("  error: %s" % error)
        outcomes.append(("patched netlist with changed outputs", True))

    log("")
    for label, failed in outcomes:
        log("%-56s %s" % (label, "failed as expected" if failed else "NOT DETECTED"))
    return all(failed for _, failed in outcomes)


def main():
    stdcell, sram_dir = default_paths()
    parser = argparse.ArgumentParser(description="Map a functional change onto spare cells.")
    parser.add_argument("--base", required=True, help="base final netlist")
    parser.add_argument("--patched", required=True, help="patched synthesis netlist")
    parser.add_argument("--plan", required=True, help="plan JSON to write")
    parser.add_argument("--report", help="text report to write (default: plan with .txt)")
    parser.add_argument("--work", default="/var/cache/ecomap/work", help="folder for run-time files")
    parser.add_argument("--liberty", default=stdcell)
    parser.add_argument("--sram-libs", default=os.path.join(sram_dir, "*slow*.lib"))
    parser.add_argument("--map-file", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "eco_spares_map.v"))
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check-seed", type=int, default=2)
    parser.add_argument("--fixed", action="append", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--test-output", dest="test_outputs", action="append", default=[])
    parser.add_argument("--prefer", choices=("islands", "cells"), default="islands",
                        help="first goal of the mapping: fewest spare islands or fewest cells")
    parser.add_argument("--self-test-bad", action="store_true", help="also show the checks failing on bad inputs")
    args = parser.parse_args()
    fixed = {"scan_en": 0, "test_mode": 0}
    for item in args.fixed:
        port, value = item.split("=")
        fixed[port] = int(value)
    args.fixed = fixed
    args.test_outputs = args.test_outputs or ["scan_out"]
    report = args.report or os.path.splitext(args.plan)[0] + ".txt"
    os.makedirs(args.work, exist_ok=True)

    started = time.time()
    try:
        sram_paths = sorted(glob.glob(args.sram_libs))
        library = Library(args.liberty, sram_paths)
        start = time.time()
        base = load(args.base, library, args)
        patched = load(args.patched, library, args)
        log("base: %d instances, %d registers (%d spare cells); patched: %d instances, %d registers"
            % (len(base.netlist.instances), len(base.registers), len(base.spares),
               len(patched.netlist.instances), len(patched.registers)))
        reading = time.time() - start
        plan, comparison, timings = map_change(args, library, base, patched, args.work)
        timings.insert(0, ("reading", reading))
        check, seconds = run_check(args, plan, base, patched)
        timings.append(("plan check", seconds))
        timings.append(("total", time.time() - started))
        write_report(report, plan, comparison, check, timings)
        if os.path.exists(args.plan):
            os.remove(args.plan)
        if not check[0]:
            plan["check"] = {"patterns": args.patterns, "seed": args.check_seed, "registers": check[1],
                             "result": "pass"}
            with open(args.plan, "w") as handle:
                json.dump(plan, handle, indent=2)
                handle.write("\n")
            log("wrote %s" % args.plan)
        log("wrote %s" % report)
        counts = {}
        for cell in plan["cells"]:
            counts[cell["type"]] = counts.get(cell["type"], 0) + 1
        log("plan: %d changed registers, %d new registers, %d cells (%s), %d rewired pins"
            % (len(plan["changed_registers"]), len(plan["new_registers"]), len(plan["cells"]),
               ", ".join("%s %d" % item for item in sorted(counts.items())), len(plan["rewire"])))
        problems = check[0]
        if problems:
            for problem in problems[:20]:
                log("  " + problem)
            log("plan check FAILED: %d problems; no plan written" % len(problems))
            return 1
        log("plan check passed: %d registers, macro inputs and outputs equal on %d fresh patterns"
            % (check[1], args.patterns))
        if args.self_test_bad:
            if not self_test_bad(args, library, base, plan, args.work):
                log("self-test FAILED: a bad input was not detected")
                return 1
            log("self-test passed: every bad input was detected")
        return 0
    except EcoError as error:
        log("error: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
