#!/usr/bin/env python3
# Gate-level simulation helpers

import argparse
import re
import sys

# Hand models of the integrated clock gates
# Liberty gives their latch as a statetable. The latch is open while CLK is low.
CLOCK_GATES = {
    "sg13g2_lgcp_1": """module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always @(*) if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
""",
    "sg13g2_slgcp_1": """module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(*) if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
""",
}

LIBERTY_TOKEN = re.compile(r'"[^"]*"|[^\s{}();:,"]+|[{}();:,]')


class Failure(Exception):
    pass


def parse_liberty(path):
    """Return the library group as (kind, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def group():
        nonlocal position
        kind = tokens[position]
        position += 2
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 2
        attributes = {}
        children = []
        while tokens[position] != "}":
            if tokens[position + 1] == ":":
                end = tokens.index(";", position)
                attributes[tokens[position]] = " ".join(tokens[position + 2:end]).strip('"')
                position = end + 1
            elif tokens[position + 1] == "(":
                end = tokens.index(")", position)
                if tokens[end + 1] == "{":
                    children.append(group())
                else:
                    position = end + 2 if tokens[end + 1] == ";" else end + 1
            else:
                raise Failure("unexpected '%s' in Liberty group %s" % (tokens[position], kind))
        position += 1
        return kind, arguments, attributes, children

    try:
        library = group()
    except IndexError:
        raise Failure("%s ends inside a group" % path)
    cells = [child for child in library[3] if child[0] == "cell"]
    if not cells:
        raise Failure("no cell in %s" % path)
    return cells


def pins(cell):
    """Return {pin: attributes} of a Liberty cell."""
    return {arguments[0]: attributes for kind, arguments, attributes, _ in cell[3] if kind == "pin"}


# Cell models

def verilog(expression, state):
    """Translate a Liberty function into Verilog."""
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if state:
        text = re.sub(r"\b%s\b" % state[1], "~%s" % state[0], text)
    if re.search(r"[\w)]\s+[\w(~]", text) or not re.fullmatch(r"[\w\s~&|^()]+", text):
        raise Failure("cannot translate function '%s'" % expression)
    return text


def storage(kind, state, attributes):
    """Return the process of a flip-flop or latch group."""
    clear = attributes.get("clear")
    preset = attributes.get("preset")
    assign = "<=" if kind == "ff" else "="
    if kind == "ff":
        events = ["posedge %s" % attributes["clocked_on"]]
        for control in (clear, preset):
            if control:
                low = re.fullmatch(r"!\s*(\w+)", control)
                events.append("negedge %s" % low.group(1) if low else "posedge %s" % control)
        head = "  always @(%s)" % " or ".join(events)
        last = "%s <= %s;" % (state[0], verilog(attributes["next_state"], state))
    else:
        head = "  always @(*)"
        last = "if (%s) %s = %s;" % (verilog(attributes["enable"], state), state[0],
                                     verilog(attributes["data_in"], state))
    branches = []
    if preset:
        branches.append("if (%s) %s %s 1'b1;" % (verilog(preset, state), state[0], assign))
    if clear:
        branches.append("if (%s) %s %s 1'b0;" % (verilog(clear, state), state[0], assign))
    branches.append(last)
    return [head, "    " + "\n    else ".join(branches)]


def cell_model(cell):
    """Return the Verilog module of one cell."""
    name = cell[1][0]
    if name in CLOCK_GATES:
        return CLOCK_GATES[name]
    if any(child[0] == "statetable" for child in cell[3]):
        raise Failure("cell %s has a statetable and no hand model" % name)
    ports = []
    body = []
    state = None

    # Storage first, since pin functions read it
    for kind, arguments, attributes, _ in cell[3]:
        if kind in ("ff", "latch"):
            state = (arguments[0], arguments[1])
            body.append("  reg %s;" % state[0])
            body.extend(storage(kind, state, attributes))

    # Ports and output functions
    for pin, attributes in pins(cell).items():
        direction = attributes.get("direction", "input")
        ports.append("%s %s" % (direction, pin))
        if direction == "output" and "function" in attributes:
            value = verilog(attributes["function"], state)
            if "three_state" in attributes:
                value = "(%s) ? 1'bz : %s" % (verilog(attributes["three_state"], state), value)
            body.append("  assign %s = %s;" % (pin, value))
    return "module %s (%s);\n%s\nendmodule\n" % (name, ", ".join(ports), "\n".join(body))


def write_models(liberty, output):
    cells = parse_liberty(liberty)
    with open(output, "w") as file:
        file.write("\n".join(cell_model(cell) for cell in cells))
    print("cell models: %d cells from %s" % (len(cells), liberty))


# Scan chains

def read_netlist(path):
    """Return the instances and net aliases of a flat structural netlist."""
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)|/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    alias = {}

    def find(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    instances = {}
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w$\[\]']+)?\s*\)")
    for statement in text.split(";"):
        words = statement.split(None, 2)
        if not words or words[0] in ("module", "endmodule", "input", "output", "inout", "wire", "reg"):
            continue
        if words[0] == "assign":
            match = re.fullmatch(r"\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)\s*", statement)
            if match:
                left, right = (name.lstrip("\\") for name in match.groups())
                alias[find(left)] = find(right)
            continue
        if len(words) == 3 and words[2].lstrip().startswith("("):
            connections = {pin: net.lstrip("\\") for pin, net in connection.findall(words[2]) if net}
            instances[words[1].lstrip("\\")] = (words[0], connections)
    return instances, find


def trace_chains(liberty, netlist, count):
    cells = {cell[1][0]: cell for cell in parse_liberty(liberty)}
    follow = {}
    scan_cells = set()
    input_pins = {}
    for name, cell in cells.items():
        cell_pins = pins(cell)
        inputs = [pin for pin, attributes in cell_pins.items() if attributes.get("direction") == "input"]
        input_pins[name] = set(inputs)
        outputs = {pin: attributes.get("function", "").replace(" ", "")
                   for pin, attributes in cell_pins.items() if attributes.get("direction") == "output"}
        if "SCD" in cell_pins and "SCE" in cell_pins:
            scan_cells.add(name)
        elif len(inputs) == 1 and len(outputs) == 1:
            (output, function), = outputs.items()
            if function in (inputs[0], "(%s)" % inputs[0]):
                follow[name] = (inputs[0], output, False)
            elif function in ("!%s" % inputs[0], "!(%s)" % inputs[0]):
                follow[name] = (inputs[0], output, True)

    instances, find = read_netlist(netlist)
    loads = {}
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if pin in input_pins.get(cell, ()):
                loads.setdefault(find(net), []).append((name, pin))
    scan_flops = {name for name, (cell, _) in instances.items() if cell in scan_cells}
    if not scan_flops:
        raise Failure("no scan flip-flop in %s" % netlist)
    outputs = {find("scan_out[%d]" % chain): chain for chain in range(count)}

    def next_stops(net, inverted, seen):
        """Yield the scan inputs and scan outputs that a net reaches through buffers."""
        if net in outputs:
            yield ("scan_out", outputs[net], inverted)
        for name, pin in loads.get(net, []):
            cell, connections = instances[name]
            if cell in scan_cells and pin == "SCD":
                yield ("flop", name, inverted)
            elif cell in follow and pin == follow[cell][0] and name not in seen:
                seen.add(name)
                output = connections.get(follow[cell][1])
                if output:
                    yield from next_stops(find(output), inverted ^ follow[cell][2], seen)

    chains = []
    placed = set()
    for chain in range(count):
        net = find("scan_in[%d]" % chain)
        inverted = False
        length = 0
        while True:
            stops = list(next_stops(net, inverted, set()))
            if len(stops) != 1:
                raise Failure("chain %d: %d scan successors after %d flip-flops" % (chain, len(stops), length))
            kind, name, inverted = stops[0]
            if kind == "scan_out":
                if name != chain:
                    raise Failure("chain %d ends on scan_out[%d]" % (chain, name))
                break
            if name in placed:
                raise Failure("chain %d: %s is on a chain twice" % (chain, name))
            placed.add(name)
            length += 1
            connections = instances[name][1]
            if "Q" not in connections:
                raise Failure("chain %d: %s has no Q connection" % (chain, name))
            net = find(connections["Q"])
        chains.append((chain, length, inverted))
    left = len(scan_flops - placed)
    if left:
        raise Failure("%d scan flip-flops are on no chain" % left)
    for chain, length, inverted in chains:
        print("chain %d length %d inverted %d" % (chain, length, int(inverted)))


def main():
    parser = argparse.ArgumentParser(description="Gate-level simulation helpers")
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models", help="write Verilog models of the Liberty cells")
    models.add_argument("liberty")
    models.add_argument("output")
    chains = commands.add_parser("chains", help="trace the scan chains of a netlist")
    chains.add_argument("liberty")
    chains.add_argument("netlist")
    chains.add_argument("--count", type=int, default=8)
    arguments = parser.parse_args()
    try:
        if arguments.command == "models":
            write_models(arguments.liberty, arguments.output)
        else:
            trace_chains(arguments.liberty, arguments.netlist, arguments.count)
    except (OSError, Failure) as error:
        sys.exit("%s: %s" % (arguments.command, error))


if __name__ == "__main__":
    main()
