#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gated_resets.py : reset of registers behind clock gates
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
import textwrap
from collections import defaultdict

# Ternary values: 0, 1 and X (unknown)
X = 2
NOT = (1, 0, X)
AND = ((0, 0, 0), (0, 1, X), (0, X, X))
OR = ((0, 1, X), (1, 1, 1), (X, 1, X))
XOR = ((0, 1, X), (1, 0, X), (X, X, X))

RESET_SIMULATION_CYCLES = 64


def fail(message):
    print(f"gated_resets: FAIL {message}")
    sys.exit(1)


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def merge(first, second):
    return first if first == second else X


# ============================================================================
# Liberty
# ============================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.state = None
        self.gating = False
        self.gate_enables = []
        self.gate_clock = None
        self.gate_output = None


LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(([^)]*)\)\s*\{'
    r'|(\})'
    r'|(\w+)\s*:\s*("[^"]*"|[^;\n]*?)\s*(?:;|\n)')


def read_liberty(path, cells):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")

    stack = []
    cell = None
    pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, arguments, close, attribute, value = match.groups()
        if group:
            name = arguments.strip().strip('"')
            stack.append(group)
            if group == "cell":
                cell = Cell(name)
                cells[name] = cell
            elif group in ("pin", "bus") and cell is not None and len(stack) == 3:
                pin = name
                cell.pins[pin] = None
            elif group in ("ff", "latch") and cell is not None and len(stack) == 3:
                cell.state = {"kind": group, "outputs": [part.strip() for part in arguments.split(",")]}
        elif close:
            if not stack:
                fail(f"{path}: unbalanced braces")
            group = stack.pop()
            if group == "cell":
                cell = None
            elif group in ("pin", "bus") and len(stack) == 2:
                pin = None
        elif attribute and cell is not None:
            value = value.strip().strip('"')
            if attribute == "clock_gating_integrated_cell":
                cell.gating = True
            elif stack[-1] in ("ff", "latch") and len(stack) == 3:
                cell.state[attribute] = value
            elif pin is not None and stack[-1] in ("pin", "bus"):
                if attribute == "direction":
                    cell.pins[pin] = value
                elif attribute == "function":
                    cell.functions[pin] = value
                elif attribute in ("clock_gate_enable_pin", "clock_gate_test_pin") and value == "true":
                    cell.gate_enables.append(pin)
                elif attribute == "clock_gate_clock_pin" and value == "true":
                    cell.gate_clock = pin
                elif attribute == "clock_gate_out_pin" and value == "true":
                    cell.gate_output = pin
    if stack:
        fail(f"{path}: unbalanced braces")


# Boolean functions of Liberty are compiled to Python expressions over a
# tuple of ternary input values.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[()!'&*|+^])")


def compile_function(text, pins):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            result = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
        elif token == "!":
            result = f"NOT[{primary()}]"
        elif token in ("0", "1"):
            result = token
        elif token is not None and re.match(r"[A-Za-z_]", token):
            if token not in pins:
                pins.append(token)
            result = f"v[{pins.index(token)}]"
        else:
            raise ValueError(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            result = f"NOT[{result}]"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"XOR[{result}][{primary()}]"
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("&", "*") or (peek() is not None and peek() not in (")", "|", "+")):
            if peek() in ("&", "*"):
                take()
            result = f"AND[{result}][{exclusive()}]"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("|", "+"):
            take()
            result = f"OR[{result}][{conjunction()}]"
        return result

    expression = disjunction()
    if peek() is not None:
        raise ValueError(f"cannot read function '{text}'")
    return expression


def build(expression):
    return eval(f"lambda v: {expression}", {"NOT": NOT, "AND": AND, "OR": OR, "XOR": XOR})


# ============================================================================
# Netlist
# ============================================================================

VERILOG_TOKEN = re.compile(
    r"(\\\S+)"
    r"|(\d+'[bB][01xXzZ_]+|\d+'[hHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|([A-Za-z_][\w$]*)"
    r"|([()\[\]{}.,;:=#])"
    r"|(\S)")


class Netlist:
    def __init__(self):
        self.top = None
        self.inputs = []
        self.outputs = []
        self.vectors = {}
        self.instances = []
        self.assigns = []


def tokenize(text):
    line = 1
    position = 0
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        escaped, number, name, symbol, other = match.groups()
        if other:
            fail(f"line {line}: cannot read '{other}'")
        if escaped:
            tokens.append(("name", escaped[1:], line))
        elif number:
            tokens.append(("number", number, line))
        elif name:
            tokens.append(("name", name, line))
        else:
            tokens.append(("symbol", symbol, line))
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base != "b":
        if re.search(r"[xXzZ]", digits):
            return [X] * int(width)
        digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
    digits = digits.rjust(int(width), "0")[-int(width):]
    return [{"0": 0, "1": 1}.get(digit, X) for digit in digits]


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = tokenize(text)
    netlist = Netlist()

    # Statements end with a semicolon, and endmodule stands alone
    statements = []
    current = []
    for token in tokens:
        if token[1] == "endmodule" and not current:
            statements.append([token])
            continue
        current.append(token)
        if token[1] == ";":
            statements.append(current)
            current = []
    if current:
        fail(f"line {current[0][2]}: statement without an end")

    for statement in statements:
        try:
            read_statement(statement, netlist)
        except (IndexError, ValueError):
            fail(f"line {statement[0][2]}: cannot read '{' '.join(token[1] for token in statement[:6])} ...'")
    if netlist.top is None:
        fail(f"{path} holds no module")
    return netlist


def expand(tokens, netlist, line):
    """Bits of a connection or assignment, most significant first."""
    bits = []
    index = 0

    def item():
        nonlocal index
        kind, value, _ = tokens[index]
        if kind == "number":
            index += 1
            if "'" not in value:
                fail(f"line {line}: cannot read constant {value}")
            return [("constant", bit) for bit in constant_bits(value)]
        if kind != "name":
            fail(f"line {line}: cannot read '{value}'")
        index += 1
        if index < len(tokens) and tokens[index][1] == "[":
            if tokens[index + 2][1] == "]":
                bit = int(tokens[index + 1][1])
                index += 3
                return [("net", f"{value}[{bit}]")]
            if tokens[index + 2][1] == ":" and tokens[index + 4][1] == "]":
                high, low = int(tokens[index + 1][1]), int(tokens[index + 3][1])
                index += 5
                step = -1 if high >= low else 1
                return [("net", f"{value}[{bit}]") for bit in range(high, low + step, step)]
            fail(f"line {line}: cannot read the select of {value}")
        if value in netlist.vectors:
            high, low = netlist.vectors[value]
            step = -1 if high >= low else 1
            return [("net", f"{value}[{bit}]") for bit in range(high, low + step, step)]
        return [("net", value)]

    if not tokens:
        return bits
    if tokens[0][1] == "{":
        if tokens[-1][1] != "}":
            fail(f"line {line}: unbalanced concatenation")
        inner = tokens[1:-1]
        tokens = inner
        while index < len(tokens):
            bits += item()
            if index < len(tokens):
                if tokens[index][1] != ",":
                    fail(f"line {line}: cannot read concatenation near '{tokens[index][1]}'")
                index += 1
        return bits
    bits = item()
    if index != len(tokens):
        fail(f"line {line}: cannot read '{' '.join(token[1] for token in tokens)}'")
    return bits


def read_statement(statement, netlist):
    line = statement[0][2]
    words = [token[1] for token in statement]
    head = words[0]

    if head == "module":
        if netlist.top is not None:
            fail(f"line {line}: second module {words[1]}, the netlist must be flat")
        netlist.top = words[1]
        return
    if head == "endmodule":
        return
    if head in ("input", "output", "inout", "wire"):
        if head == "inout":
            fail(f"line {line}: inout ports are not read")
        names = words[1:-1]
        if names and names[0] == "[":
            if len(names) < 6 or names[2] != ":" or names[4] != "]":
                fail(f"line {line}: cannot read declaration")
            vector = (int(names[1]), int(names[3]))
            names = names[5:]
        else:
            vector = None
        for name in [word for word in names if word != ","]:
            if vector:
                netlist.vectors[name] = vector
            if head in ("input", "output"):
                getattr(netlist, head + "s").append(name)
        return
    if head == "assign":
        if "=" not in words:
            fail(f"line {line}: cannot read assignment")
        split = words.index("=")
        left = expand(statement[1:split], netlist, line)
        right = expand(statement[split + 1:-1], netlist, line)
        if len(left) != len(right):
            fail(f"line {line}: assignment widths differ")
        netlist.assigns += [(target[1], source) for target, source in zip(left, right)]
        return

    # Cell instance with named connections
    if len(words) < 4 or statement[0][0] != "name" or statement[1][0] != "name" or words[2] != "(" \
            or words[-2] != ")":
        fail(f"line {line}: cannot read '{' '.join(words[:6])} ...'")
    connections = {}
    body = statement[3:-2]
    index = 0
    while index < len(body):
        if body[index][1] != "." or body[index + 2][1] != "(":
            fail(f"line {body[index][2]}: cannot read connection of {words[1]}")
        pin = body[index + 1][1]
        depth = 0
        end = index + 2
        while True:
            if body[end][1] == "(":
                depth += 1
            elif body[end][1] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
            if end >= len(body):
                fail(f"line {body[index][2]}: unbalanced connection of {words[1]}")
        connections[pin] = expand(body[index + 3:end], netlist, body[index][2])
        index = end + 1
        if index < len(body):
            if body[index][1] != ",":
                fail(f"line {body[index][2]}: cannot read connection list of {words[1]}")
            index += 1
    netlist.instances.append((words[0], words[1], connections, line))


# ============================================================================
# Circuit
# ============================================================================

class Circuit:
    """Flat netlist with indexed nets, ready for ternary evaluation."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.net_index = {}
        self.net_names = []
        self.constant_net = {0: self.net("1'b0"), 1: self.net("1'b1"), X: self.net("1'bx")}
        self.driver = {}
        self.combinational = []
        self.sequential = []
        self.gates = []

        for name in netlist.inputs:
            for kind, bit in expand([("name", name, 0)], netlist, 0):
                self.driver[self.net(bit)] = ("input", bit)

        compiled = {}
        for cell_name, instance, connections, line in netlist.instances:
            cell = cells.get(cell_name)
            if cell is None:
                fail(f"line {line}: cell {cell_name} is in no Liberty file")
            if cell_name not in compiled:
                compiled[cell_name] = self.compile_cell(cell)
            self.add_instance(cell, compiled[cell_name], instance, connections, line)

        for target, source in netlist.assigns:
            self.add_buffer(self.net(target), self.bit(source), "assign")

        self.order_combinational()
        self.index_drivers()

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
        return index

    def bit(self, connection):
        kind, value = connection
        if kind == "constant":
            return self.constant_net[value]
        return self.net(value)

    def compile_cell(self, cell):
        model = {"outputs": {}, "state": None}
        try:
            for pin, function in cell.functions.items():
                if cell.pins.get(pin) != "output":
                    continue
                if cell.state and function.strip() in cell.state["outputs"]:
                    model["outputs"][pin] = ("state", cell.state["outputs"].index(function.strip()))
                    continue
                inputs = []
                expression = compile_function(function, inputs)
                model["outputs"][pin] = ("function", inputs, build(expression))
            if cell.state:
                state = {"kind": cell.state["kind"]}
                for key in ("clocked_on", "next_state", "enable", "data_in", "clear", "preset"):
                    if key in cell.state:
                        inputs = []
                        expression = compile_function(cell.state[key], inputs)
                        state[key] = (inputs, build(expression))
                model["state"] = state
        except ValueError as error:
            fail(f"cell {cell.name}: {error}")
        return model

    def add_buffer(self, output, source, instance):
        self.combinational.append({"instance": instance, "inputs": [source],
                                   "outputs": [(output, lambda v: v[0])], "input_pins": ["A"]})
        self.set_driver(output, ("combinational", len(self.combinational) - 1))

    def set_driver(self, net, driver):
        if net in self.driver:
            fail(f"net {self.net_names[net]} has two drivers")
        self.driver[net] = driver

    def add_instance(self, cell, model, instance, connections, line):
        pin_net = {}
        for pin, bits in connections.items():
            if pin not in cell.pins:
                fail(f"line {line}: {cell.name} has no pin {pin}")
            if len(bits) == 1:
                pin_net[pin] = self.bit(bits[0])

        if cell.gating:
            if not cell.gate_output or not cell.gate_clock or not cell.gate_enables:
                fail(f"cell {cell.name}: clock gate pins not given in Liberty")
            gate = {"instance": instance, "cell": cell.name, "line": line,
                    "clock": pin_net.get(cell.gate_clock),
                    "enables": [(pin, pin_net.get(pin, self.constant_net[0])) for pin in cell.gate_enables],
                    "output": pin_net.get(cell.gate_output)}
            self.gates.append(gate)
            if gate["output"] is not None:
                self.set_driver(gate["output"], ("gate", len(self.gates) - 1))
            return

        if model["state"] is None and not model["outputs"]:
            # Macro: every output is unknown
            for pin, bits in connections.items():
                if cell.pins[pin] == "output":
                    for connection in bits:
                        net = self.bit(connection)
                        self.set_driver(net, ("macro", instance))
            return

        unconnected = self.constant_net[X]

        def nets_of(inputs):
            return [pin_net.get(pin, unconnected) for pin in inputs]

        if model["state"] is not None:
            state = model["state"]
            element = {"instance": instance, "cell": cell.name, "kind": state["kind"], "line": line,
                       "functions": {}, "outputs": []}
            for key in ("clocked_on", "next_state", "enable", "data_in", "clear", "preset"):
                if key in state:
                    inputs, function = state[key]
                    element["functions"][key] = (nets_of(inputs), function, inputs)
            clock_key = "clocked_on" if state["kind"] == "ff" else "enable"
            clock_pins = element["functions"][clock_key][2]
            if len(clock_pins) != 1:
                fail(f"cell {cell.name}: clock or enable of more than one pin")
            element["clock"] = pin_net.get(clock_pins[0], unconnected)
            for pin, output in model["outputs"].items():
                if pin in pin_net:
                    if output[0] != "state":
                        fail(f"cell {cell.name}: output {pin} is not the stored state")
                    element["outputs"].append((pin_net[pin], output[1]))
            self.sequential.append(element)
            for net, _ in element["outputs"]:
                self.set_driver(net, ("sequential", len(self.sequential) - 1))
            return

        outputs = []
        input_pins = []
        for pin, output in model["outputs"].items():
            if pin not in pin_net:
                continue
            _, inputs, function = output
            for input_pin in inputs:
                if input_pin not in input_pins:
                    input_pins.append(input_pin)
            outputs.append((pin_net[pin], inputs, function))
        entry = {"instance": instance, "inputs": nets_of(input_pins), "input_pins": input_pins, "outputs": []}
        for net, inputs, function in outputs:
            positions = [input_pins.index(pin) for pin in inputs]
            if positions == list(range(len(positions))):
                entry["outputs"].append((net, function))
            else:
                entry["outputs"].append((net, lambda v, p=positions, f=function: f([v[i] for i in p])))
        self.combinational.append(entry)
        for net, _ in entry["outputs"]:
            self.set_driver(net, ("combinational", len(self.combinational) - 1))

    def order_combinational(self):
        waiting = []
        readers = defaultdict(list)
        for index, entry in enumerate(self.combinational):
            count = 0
            for net in set(entry["inputs"]):
                driver = self.driver.get(net)
                if driver and driver[0] == "combinational":
                    readers[net].append(index)
                    count += 1
            waiting.append(count)
        ready = [index for index, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for net, _ in self.combinational[index]["outputs"]:
                for reader in readers.get(net, []):
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        ready.append(reader)
        if len(order) != len(self.combinational):
            stuck = next(entry["instance"] for index, entry in enumerate(self.combinational) if waiting[index])
            fail(f"combinational loop through {stuck}")
        self.combinational = [self.combinational[index] for index in order]

    # ------------------------------------------------------------------------
    # Evaluation
    # ------------------------------------------------------------------------

    def evaluate(self, known):
        """Net values with the given nets known and every other source unknown."""
        values = [X] * len(self.net_names)
        values[self.constant_net[0]] = 0
        values[self.constant_net[1]] = 1
        for net, value in known.items():
            values[net] = value
        for entry in self.combinational:
            inputs = [values[net] for net in entry["inputs"]]
            for net, function in entry["outputs"]:
                if net not in known:
                    values[net] = function(inputs)
        return values

    def apply(self, element, key, values):
        if key not in element["functions"]:
            return None
        nets, function, _ = element["functions"][key]
        return function([values[net] for net in nets])

    def sources(self, nets, stop=None):
        """Sources (inputs, sequential and macro outputs) in the cones of the nets."""
        seen = set()
        found = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver and driver[0] == "combinational":
                stack.extend(self.combinational_by_index[driver[1]]["inputs"])
            elif net not in self.constant_net.values():
                found.add(net)
                if stop and not stop(net):
                    return None
        return found

    def index_drivers(self):
        # Topological ordering moved the entries, so drivers are indexed again
        self.combinational_by_index = {}
        for entry in self.combinational:
            for net, _ in entry["outputs"]:
                self.driver[net] = ("combinational", id(entry))
                self.combinational_by_index[id(entry)] = entry

    def clock_source(self, net):
        """The gate behind which a clock net lies, through buffers and inverters."""
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "gate":
                return driver[1]
            if driver[0] != "combinational":
                return None
            entry = self.combinational_by_index[driver[1]]
            if len(set(entry["inputs"])) != 1:
                return None
            net = entry["inputs"][0]
        fail(f"clock net {self.net_names[net]} passes more than 64 buffers")


# ============================================================================
# Analysis
# ============================================================================

def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


class Analysis:
    def __init__(self, circuit, resets, holds):
        self.circuit = circuit
        self.resets = resets
        self.holds = holds
        self.memo = {}

        self.port_net = {}
        for port in list(resets) + list(holds):
            if port not in circuit.net_index or circuit.driver.get(circuit.net_index[port], ("",))[0] != "input":
                fail(f"{port} is not a one-bit input of {circuit.netlist.top}")
            self.port_net[port] = circuit.net_index[port]

        self.find_reset_network()
        self.reset_values = {port: self.settle_reset_network(port) for port in resets}

    def pins_known(self, port):
        known = {self.port_net[name]: value for name, value in self.holds.items()}
        known[self.port_net[port]] = self.resets[port]
        return known

    # Reset network: reset ports and the synchronizer stages fed by them alone
    def find_reset_network(self):
        circuit = self.circuit
        reset_nets = {self.port_net[port] for port in self.resets}
        hold_nets = {self.port_net[port] for port in self.holds}
        self.network = {}
        while True:
            allowed = reset_nets | hold_nets | {net for element in self.network for net, _ in
                                                 circuit.sequential[element]["outputs"]}
            added = False
            for index, element in enumerate(circuit.sequential):
                if index in self.network or not element["outputs"]:
                    continue
                nets = []
                for key, (key_nets, _, _) in element["functions"].items():
                    if key not in ("clocked_on", "enable"):
                        nets += key_nets
                found = circuit.sources(nets, stop=lambda net: net in allowed)
                if found and found & (allowed - hold_nets):
                    self.network[index] = found
                    added = True
            if not added:
                break
        self.network_nets = {}
        for index in self.network:
            for net, _ in circuit.sequential[index]["outputs"]:
                self.network_nets[net] = index

    def settle_reset_network(self, port):
        circuit = self.circuit
        state = {index: X for index in self.network}
        for _ in range(RESET_SIMULATION_CYCLES):
            known = self.pins_known(port)
            for index, value in state.items():
                for net, polarity in circuit.sequential[index]["outputs"]:
                    known[net] = value if polarity == 0 else NOT[value]
            values = circuit.evaluate(known)
            changed = False
            for index in self.network:
                new = self.next_state(circuit.sequential[index], state[index], values, 1)
                if new != state[index]:
                    state[index] = new
                    changed = True
            if not changed:
                return state
        fail(f"the reset network of {port} does not settle")

    def next_state(self, element, old, values, clocked):
        circuit = self.circuit
        clear = circuit.apply(element, "clear", values)
        preset = circuit.apply(element, "preset", values)
        if clear == 1:
            return 0
        if preset == 1:
            return 1
        if element["kind"] == "ff":
            data = circuit.apply(element, "next_state", values)
        else:
            data = circuit.apply(element, "data_in", values)
            clocked = AND[clocked][circuit.apply(element, "enable", values)]
        new = data if clocked == 1 else old if clocked == 0 else merge(old, data)
        if clear == X:
            new = merge(new, 0)
        if preset == X:
            new = merge(new, 1)
        return new

    def network_known(self, port, elements):
        known = self.pins_known(port)
        for index in elements:
            value = self.reset_values[port][index]
            if value == X:
                continue
            for net, polarity in self.circuit.sequential[index]["outputs"]:
                known[net] = value if polarity == 0 else NOT[value]
        return known

    def values(self, known):
        key = frozenset(known.items())
        if key not in self.memo:
            self.memo[key] = self.circuit.evaluate(known)
        return self.memo[key]

    def network_support(self, nets):
        found = self.circuit.sources(nets)
        return sorted(self.network_nets[net] for net in found if net in self.network_nets)

    def gate_enable(self, gate, values):
        result = 0
        for _, net in gate["enables"]:
            result = OR[result][values[net]]
        return result

    # Whole design held in one reset, every register clocked while its gate is open
    def steady_reset(self, port):
        key = ("steady", port)
        if key in self.memo:
            return self.memo[key]
        circuit = self.circuit
        state = [X] * len(circuit.sequential)
        for _ in range(RESET_SIMULATION_CYCLES):
            known = self.pins_known(port)
            for index, value in enumerate(state):
                for net, polarity in circuit.sequential[index]["outputs"]:
                    known[net] = value if polarity == 0 else NOT[value]
            values = circuit.evaluate(known)
            enables = [self.gate_enable(gate, values) for gate in circuit.gates]
            changed = False
            for index, element in enumerate(circuit.sequential):
                gate = self.gate_of[index]
                clocked = 1 if gate is None else enables[gate]
                new = self.next_state(element, state[index], values, clocked)
                if new != state[index]:
                    state[index] = new
                    changed = True
            if not changed:
                self.memo[key] = (state, values)
                return self.memo[key]
        fail(f"the design does not settle in {RESET_SIMULATION_CYCLES} cycles of {port}")

    def run(self):
        circuit = self.circuit
        self.gate_of = [circuit.clock_source(element["clock"]) for element in circuit.sequential]
        rows = []
        for index, element in enumerate(circuit.sequential):
            gate = self.gate_of[index]
            if gate is None:
                continue
            rows.append(self.judge(element, gate))
        return rows

    def judge(self, element, gate_index):
        circuit = self.circuit
        gate = circuit.gates[gate_index]
        enable_nets = [net for _, net in gate["enables"]]
        row = {"register": register_name(element["instance"]), "gate": gate_index, "kind": "none",
               "reset": "", "state": "", "reason": "", "fault": False}

        # Asynchronous: clear or preset asserted by a reset port
        reset_keys = [key for key in ("clear", "preset") if key in element["functions"]]
        data_key = "next_state" if element["kind"] == "ff" else "data_in"
        for port in self.resets:
            for key in reset_keys:
                nets = element["functions"][key][0]
                own = self.network_known(port, self.network_support(nets))
                if circuit.apply(element, key, self.values(own)) == 1:
                    row.update(kind="asynchronous", port=port, own=own,
                               reset=self.reset_source(port, nets))
                    break
            if row["kind"] != "none":
                break

        # Synchronous: next state constant while a reset port is asserted
        if row["kind"] == "none":
            nets = element["functions"][data_key][0]
            for port in self.resets:
                own = self.network_known(port, self.network_support(nets))
                if circuit.apply(element, data_key, self.values(own)) in (0, 1):
                    row.update(kind="synchronous", port=port, own=own,
                               reset=self.reset_source(port, nets))
                    break

        # a register without reset is shown against the first reset port
        port = row.get("port") or next(iter(self.resets))
        own_enable = self.gate_enable(gate, self.values(row["own"])) if "own" in row else X
        _, steady_values = self.steady_reset(port)
        steady_enable = self.gate_enable(gate, steady_values)

        if own_enable == 1:
            row["state"] = "open"
            row["reason"] = f"{self.forcing(gate_index, port)} forces the enable"
        elif steady_enable == 1:
            row["state"] = "open"
            row["reason"] = f"{self.forcing(gate_index, port)} forces the enable once it falls"
        elif steady_enable == 0:
            row["state"] = "closed"
            row["reason"] = f"enable held low by {self.describe(enable_nets, steady_values)}"
        else:
            row["state"] = "may be closed"
            row["reason"] = f"enable depends on {self.describe(enable_nets, steady_values)}"

        if row["kind"] == "asynchronous" and own_enable != 1:
            row["reason"] += " (the reset needs no edge)"
        if row["kind"] == "synchronous" and own_enable != 1:
            row["fault"] = True
        row["port"] = port
        return row

    def reset_source(self, port, nets):
        support = self.network_support(nets)
        if not support:
            return port
        return ", ".join(register_name(self.circuit.sequential[index]["instance"]) for index in support)

    def forcing(self, gate_index, port):
        key = ("forcing", gate_index, port)
        if key in self.memo:
            return self.memo[key]
        gate = self.circuit.gates[gate_index]
        support = self.network_support([net for _, net in gate["enables"]])
        names = []
        for index in support:
            values = self.values(self.network_known(port, [index]))
            if self.gate_enable(gate, values) == 1:
                name = register_name(self.circuit.sequential[index]["instance"])
                names.append(f"{name} = {self.reset_values[port][index]}")
        if not names:
            names = [f"{port} = {self.resets[port]}"]
        self.memo[key] = " or ".join(names)
        return self.memo[key]

    def describe(self, nets, values):
        circuit = self.circuit
        found = sorted(circuit.sources(nets), key=lambda net: circuit.net_names[net])
        parts = []
        for net in found[:4]:
            driver = circuit.driver.get(net)
            name = circuit.net_names[net]
            if driver and driver[0] == "sequential":
                name = register_name(circuit.sequential[driver[1]]["instance"])
            value = {0: "0", 1: "1", X: "unknown"}[values[net]]
            parts.append(f"{name} = {value}")
        if len(found) > 4:
            parts.append(f"{len(found) - 4} more")
        if len(parts) > 1:
            return ", ".join(parts[:-1]) + " and " + parts[-1]
        return parts[0] if parts else "constants"


# ============================================================================
# Table
# ============================================================================

def vector_rows(rows):
    groups = defaultdict(list)
    for row in rows:
        base = re.match(r"^(.*?)((?:\[\d+\])*)$", row["register"]).group(1)
        groups[(row["gate"], base, row["kind"], row["reset"])].append(row)
    result = [{"gate": gate, "register": base, "bits": len(members), "kind": kind, "reset": reset}
              for (gate, base, kind, reset), members in groups.items()]
    return sorted(result, key=lambda row: (row["gate"], row["register"]))


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def title(text, mark, over=False):
    lines = [mark * len(text)] if over else []
    return lines + [text, mark * len(text)]


def paragraph(text):
    return textwrap.wrap(text, width=79, break_on_hyphens=False) + [""]


def write_table(path, circuit, analysis, rows):
    gate_rows = defaultdict(list)
    for row in rows:
        gate_rows[row["gate"]].append(row)
    vectors = defaultdict(list)
    for row in vector_rows(rows):
        vectors[row["gate"]].append(row)
    counts = defaultdict(int)
    for row in rows:
        counts[row["kind"]] += 1
    faults = sum(row["fault"] for row in rows)
    resets = ", ".join(f"``{port}`` = {value}" for port, value in analysis.resets.items())
    holds = ", ".join(f"``{port}`` = {value}" for port, value in analysis.holds.items())

    lines = [".. Generated by scripts/gated_resets.py from the synthesized netlist",
             ".. (make gated-resets-table). Change the script or the RTL, not this file.", ""]
    lines += title("Registers behind clock gates", "=", over=True) + [""]
    lines += paragraph(
        f"The synthesized netlist of ``{circuit.netlist.top}`` has {count(len(circuit.gates), 'clock gate')}, "
        f"and {count(len(rows), 'register')} take their clock from one of them. A register with a synchronous reset "
        "keeps its old value through the reset unless its gate is open for the whole of the reset. An "
        "asynchronous reset needs no clock edge, and a register without reset is cleared by nothing. "
        f"Each reset port is asserted alone ({resets}) with {holds}, and a gate's state is its enable "
        "while that reset holds.")

    lines += title("1. Gates", "-") + [""]
    lines += paragraph(
        f"Of the {len(rows)} registers, {counts['asynchronous']} are reset asynchronously, "
        f"{counts['synchronous']} synchronously and {counts['none']} not at all. "
        + (f"{faults} of the synchronously reset registers can see a closed gate during their reset."
           if faults else "No synchronously reset register can see a closed gate during its reset.")
        + " The gates are listed below.")
    summary = []
    for index, gate in enumerate(circuit.gates):
        members = gate_rows.get(index, [])
        kinds = defaultdict(int)
        for row in members:
            kinds[row["kind"]] += 1
        enable = " | ".join(circuit.net_names[net] for _, net in gate["enables"])
        summary.append([gate["instance"], enable, len(members), kinds["asynchronous"],
                        kinds["synchronous"], kinds["none"]])
    lines += simple_table(["Gate", "Enable", "Registers", "Asynchronous", "Synchronous", "None"], summary)

    for number, (index, gate) in enumerate(enumerate(circuit.gates), start=2):
        lines += [""] + title(f"{number}. {gate['instance']}", "-") + [""]
        enable = " and ".join(f"``{circuit.net_names[net]}`` ({pin})" for pin, net in gate["enables"])
        lines += paragraph(f"The enable pins of the gate are {enable}. Its state during each kind of "
                           "reset of its registers is given below.")
        states = {}
        for row in gate_rows.get(index, []):
            states.setdefault((row["kind"], row["reset"]), [row["state"], row["reason"], 0])
            states[(row["kind"], row["reset"])][2] += 1
        legend = [[kind, reset or "none", state, reason] for (kind, reset), (state, reason, _) in
                  sorted(states.items())]
        lines += simple_table(["Reset", "Reset from", "Gate in reset", "Reason"], legend) + [""]
        lines += paragraph("The registers are listed below by vector name.")
        table = [[row["register"], row["bits"], row["kind"], row["reset"] or "none"] for row in vectors[index]]
        lines += simple_table(["Register", "Bits", "Reset", "Reset from"], table)

    text = "\n".join(lines) + "\n"
    with open(path, "w") as file:
        file.write(text)
    return text


# ============================================================================
# Main
# ============================================================================

def port_values(items, option):
    values = {}
    for item in items:
        if not re.match(r"^\w+=[01]$", item):
            fail(f"{option} {item}: expected PORT=0 or PORT=1")
        port, value = item.split("=")
        values[port] = int(value)
    return values


def main():
    parser = argparse.ArgumentParser(description="Reset of registers behind clock gates")
    parser.add_argument("netlist", help="flat synthesized netlist")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file of cells and macros")
    parser.add_argument("--design", help="design.json whose reset ports are taken")
    parser.add_argument("--reset", action="append", default=[], help="reset port and its active level")
    parser.add_argument("--hold", action="append", default=[], help="mode port and its functional value")
    parser.add_argument("--table", help="reStructuredText table to write")
    parser.add_argument("--expect", help="committed table that must equal the one written")
    args = parser.parse_args()

    if not args.liberty:
        fail("no Liberty file given")
    resets = {}
    if args.design:
        if not os.path.isfile(args.design):
            fail(f"cannot read {args.design}")
        with open(args.design) as file:
            design = json.load(file)
        for reset in [design.get("reset")] + (design.get("more_resets") or []):
            if reset:
                resets[reset["port"]] = 0 if reset["active"] == "low" else 1
    resets.update(port_values(args.reset, "--reset"))
    holds = port_values(args.hold, "--hold")
    if not resets:
        fail("no reset port given")
    if args.expect and not args.table:
        fail("--expect needs --table")
    if args.expect and not os.path.isfile(args.expect):
        fail(f"cannot read {args.expect}")

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    netlist = read_netlist(args.netlist)
    circuit = Circuit(netlist, cells)
    if not circuit.gates:
        fail(f"no clock gate in {args.netlist}")

    analysis = Analysis(circuit, resets, holds)
    rows = analysis.run()
    if not rows:
        fail(f"no register behind the {len(circuit.gates)} clock gates of {args.netlist}")

    if args.table:
        os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
        text = write_table(args.table, circuit, analysis, rows)
        if args.expect:
            with open(args.expect) as file:
                if file.read() != text:
                    fail(f"{args.expect} differs from the table of {args.netlist} "
                         f"(written to {args.table}; make gated-resets-table renews it)")

    counts = defaultdict(int)
    for row in rows:
        counts[row["kind"]] += 1
    figures = (f"{count(len(circuit.gates), 'gate')}, {count(len(rows), 'register')} behind them, "
               f"{counts['asynchronous']} reset asynchronously, {counts['synchronous']} synchronously "
               f"and {counts['none']} not at all")
    faults = [row for row in rows if row["fault"]]
    for row in faults[:20]:
        state = {"closed": "is closed", "may be closed": "can be closed"}[row["state"]]
        print(f"gated_resets: {row['register']} is reset synchronously by {row['reset']} behind "
              f"{circuit.gates[row['gate']]['instance']}, which {state} during that reset ({row['reason']})")
    if faults:
        fail(f"{count(len(faults), 'synchronously reset register')} behind a gate that can be closed "
             f"during the reset ({figures})")
    print(f"gated_resets: PASS {figures}, every synchronous reset sees an open gate")


if __name__ == "__main__":
    main()
