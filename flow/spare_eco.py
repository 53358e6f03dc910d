#!/usr/bin/env python3
# ==============================================================================
# spare_eco.py : metal-only change computed onto spare cells
# ==============================================================================
"""Computes a metal-only change from two netlists.

The base netlist is the routed layout's, the new one the synthesis of the
changed RTL. Both are simulated together on biased random patterns, with
each register, port and macro output as one variable, so that nets of equal
function share a signature. Every register input, clock gate enable, macro
input and output port whose function differs is a change point. From each,
the change is pushed back through base gates of the same function as the new
netlist's, as long as the base gate serves only that point, to the pins
where a new function must enter. Each such function is rebuilt from the new
netlist's gates, down to nets that the base already holds.

  --stage patch   writes patch.v, the new logic as one module for mapping
                  onto the spare cell types, and change.json
  --stage delta   reads the mapped module and writes delta.tcl for the
                  layout stage, then proves by simulation that the base
                  with the change equals the new netlist at every point
"""

import argparse
import gzip
import json
import re
import sys
from pathlib import Path

import numpy as np

WORDS = 2048
BIAS = (0.003, 0.5, 0.997)


# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------
def lib_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def parse_liberty(paths):
    """cell -> {'inputs': [...], 'outputs': {pin: function or None}, 'kind': ...}"""
    cells = {}
    cell_re = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
    for path in paths:
        text = lib_text(path)
        starts = [(m.start(), m.group(1)) for m in cell_re.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            kind = "comb"
            if re.search(r"\bff\s*\(", body):
                kind = "flop"
            elif re.search(r"clock_gating_integrated_cell", body) or re.search(r"\blatch\s*\(", body):
                kind = "gate"
            inputs, outputs = [], {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                nested = re.search(r"\b(pin|bus)\s*\(", chunk)
                if nested:
                    chunk = chunk[:nested.start()]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                if not direction:
                    continue
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                if direction.group(1) == "input":
                    inputs.append(pin.group(2))
                elif direction.group(1) == "output":
                    outputs[pin.group(2)] = function.group(1) if function else None
            if not outputs:
                continue
            if kind == "comb" and any(value is None for value in outputs.values()):
                kind = "macro"
            cells[name] = {"inputs": inputs, "outputs": outputs, "kind": kind}
    return cells


class Expression:
    """Liberty function text as a Python expression over numpy words."""

    token_re = re.compile(r"\s*(\(|\)|!|'|\*|&|\+|\||\^|[A-Za-z_][\w]*|[01])")

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.token_re.match(text, position)
            if not match:
                raise ValueError(f"unparsed function text: {text!r}")
            self.tokens.append(match.group(1))
            position = match.end()
        self.position = 0
        self.names = []
        self.python = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"unparsed function text: {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_not()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return "(~" + self.parse_not() + ")"
        value = self.parse_atom()
        while self.peek() == "'":
            self.take()
            value = "(~" + value + ")"
        return value

    def parse_atom(self):
        token = self.take()
        if token == "(":
            value = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
            return value
        if token == "0":
            return "ZERO"
        if token == "1":
            return "ONES"
        if token not in self.names:
            self.names.append(token)
        return f"v[{token!r}]"

    def verilog(self):
        text = self.python.replace("ZERO", "1'b0").replace("ONES", "1'b1")
        return re.sub(r"v\['(\w+)'\]", r"\1", text)


def compile_functions(cells):
    for cell in cells.values():
        cell["compiled"] = {}
        if cell["kind"] != "comb":
            continue
        for pin, text in cell["outputs"].items():
            expression = Expression(text)
            cell["compiled"][pin] = (expression,
                                     eval("lambda v, ZERO, ONES: " + expression.python))


def base_name(cell):
    """Function class of a cell: its name without drive strength and Vt."""
    name = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    return re.sub(r"x[\dp]+$", "", name)


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.buses = {}
        self.insts = {}
        self.parse(Path(path).read_text())

    @staticmethod
    def identifier(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:].split()[0] if " " in text[1:] else text[1:]
        return text

    def expand(self, text):
        """One connection as a list of bit nets, most significant first."""
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            inner = text[1:text.rindex("}")]
            bits = []
            for part in split_top(inner):
                bits.extend(self.expand(part))
            return bits
        constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxzXZ_]+)", text)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[constant.group(2)])
            return ["1'b1" if value >> (width - 1 - i) & 1 else "1'b0" for i in range(width)]
        if text.startswith("\\"):
            return [self.identifier(text)]
        select = re.fullmatch(r"([\w$]+)\s*\[(\d+)\]", text)
        if select:
            return [f"{select.group(1)}[{select.group(2)}]"]
        ranged = re.fullmatch(r"([\w$]+)\s*\[(\d+):(\d+)\]", text)
        if ranged:
            high, low = int(ranged.group(2)), int(ranged.group(3))
            step = -1 if high >= low else 1
            return [f"{ranged.group(1)}[{i}]" for i in range(high, low + step, step)]
        if text in self.buses:
            high, low = self.buses[text]
            step = -1 if high >= low else 1
            return [f"{text}[{i}]" for i in range(high, low + step, step)]
        return [text]

    def parse(self, text):
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
        for statement in split_statements(body):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                names = [self.identifier(name) for name in split_top(declaration.group(5))]
                for name in names:
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        self.buses[name] = (high, low)
                        bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    if declaration.group(1) != "wire":
                        for bit in bits:
                            self.ports[bit] = declaration.group(1)
                continue
            if statement.startswith("assign"):
                raise ValueError(f"{self.path}: assign statements are not expected: {statement[:80]}")
            match = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"{self.path}: unparsed statement: {statement[:120]}")
            cell, name, connections = match.group(1), self.identifier(match.group(2)), match.group(3)
            pins = {}
            for part in split_top(connections):
                part = part.strip()
                if not part:
                    continue
                pin = re.match(r"\.(\w+)\s*\((.*)\)\s*$", part, re.S)
                if not pin:
                    raise ValueError(f"{self.path}: unparsed connection {part[:80]} of {name}")
                pins[pin.group(1)] = self.expand(pin.group(2))
            self.insts[name] = (cell, pins)


def split_statements(text):
    """Statements ended by ';' outside escaped identifiers."""
    statements, current, i = [], [], 0
    while i < len(text):
        char = text[i]
        if char == "\\":
            end = i
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[i:end + 1])
            i = end + 1
            continue
        if char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
        i += 1
    return statements


def split_top(text):
    """Comma-separated parts at depth zero, escaped identifiers kept whole."""
    parts, current, depth, i = [], [], 0, 0
    while i < len(text):
        char = text[i]
        if char == "\\":
            end = i
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[i:end] + " ")
            i = end + 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        i += 1
    parts.append("".join(current))
    return [part for part in parts if part.strip()]


# ------------------------------------------------------------------------------
# Graph and simulation
# ------------------------------------------------------------------------------
class Design:
    """A netlist as gates, sources and change points."""

    def __init__(self, netlist, cells, held):
        self.netlist = netlist
        self.cells = cells
        self.held = held
        self.driver = {}
        self.loads = {}
        self.gates = {}
        self.sources = {}
        self.points = {}
        self.build()

    def build(self):
        for bit, direction in self.netlist.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
                self.sources[bit] = ("const0" if bit in self.held else "var", bit, False)
            elif not bit.startswith("scan_out"):
                self.points[("port", bit)] = bit
                self.loads.setdefault(bit, []).append(("port", bit))
        for name, (cell, pins) in self.netlist.insts.items():
            library = self.cells.get(cell)
            if library is None:
                raise ValueError(f"no Liberty cell {cell} for {name}")
            kind = library["kind"]
            for pin, nets in pins.items():
                if pin in library["outputs"]:
                    for index, net in enumerate(nets):
                        self.driver[net] = (name, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]")
                else:
                    for net in nets:
                        self.loads.setdefault(net, []).append((name, pin))
            if kind == "comb":
                if cell.startswith("TIEHI") or cell.startswith("TIELO"):
                    for pin, nets in pins.items():
                        if pin in library["outputs"]:
                            self.sources[nets[0]] = ("const1" if cell.startswith("TIEHI") else "const0", None, False)
                    continue
                self.gates[name] = (cell, pins)
            elif kind == "flop":
                for pin, nets in pins.items():
                    if pin in library["outputs"]:
                        inverted = pin.startswith("QN")
                        self.sources[nets[0]] = ("var", name, inverted)
                if "D" not in pins:
                    raise ValueError(f"flop {name} has no D pin")
                self.points[(name, "D")] = pins["D"][0]
            elif kind == "gate":
                for pin, nets in pins.items():
                    if pin in library["outputs"]:
                        self.sources[nets[0]] = ("var", f"{name}/{pin}", False)
                    elif pin != "CLK":
                        self.points[(name, pin)] = nets[0]
            else:
                for pin, nets in pins.items():
                    width = len(nets)
                    for index, net in enumerate(nets):
                        label = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                        if pin in library["outputs"]:
                            self.sources[net] = ("var", f"{name}/{label}", False)
                        elif pin not in ("clk", "CLK"):
                            self.points[(name, label)] = net

    def depths(self):
        """Gate levels from the nearest register, port or macro, a net each."""
        depth = {net: 0 for net in self.sources}
        for name in self.order():
            cell, pins = self.gates[name]
            library = self.cells[cell]
            level = 1 + max([depth.get(nets[0], 0) for pin, nets in pins.items()
                             if pin not in library["outputs"]] or [0])
            for pin, nets in pins.items():
                if pin in library["outputs"]:
                    depth[nets[0]] = level
        return depth

    def order(self):
        """Gates in topological order."""
        waiting = {}
        ready = []
        users = {}
        for name, (cell, pins) in self.gates.items():
            library = self.cells[cell]
            count = 0
            for pin, nets in pins.items():
                if pin in library["outputs"]:
                    continue
                net = nets[0]
                if net in self.sources or net.startswith("1'b") or net not in self.driver:
                    continue
                driver = self.driver[net][0]
                if driver in self.gates:
                    count += 1
                    users.setdefault(driver, []).append(name)
            waiting[name] = count
            if count == 0:
                ready.append(name)
        ordered = []
        while ready:
            name = ready.pop()
            ordered.append(name)
            for user in users.get(name, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(ordered) != len(self.gates):
            raise ValueError(f"{len(self.gates) - len(ordered)} gates lie on combinational loops")
        return ordered

    def simulate(self, variables):
        zero = np.zeros(WORDS, dtype=np.uint64)
        ones = ~zero
        values = {"1'b0": zero, "1'b1": ones}
        for net, (kind, name, inverted) in self.sources.items():
            if kind == "const0":
                values[net] = zero
            elif kind == "const1":
                values[net] = ones
            else:
                value = variables.word(name)
                values[net] = ~value if inverted else value
        for name in self.order():
            cell, pins = self.gates[name]
            library = self.cells[cell]
            inputs = {}
            for pin, nets in pins.items():
                if pin not in library["outputs"]:
                    net = nets[0]
                    if net not in values:
                        values[net] = variables.word(f"undriven:{net}")
                    inputs[pin] = values[net]
            for pin, (expression, function) in library["compiled"].items():
                if pin in pins:
                    values[pins[pin][0]] = function(inputs, zero, ones)
        for net in list(self.loads):
            if net not in values:
                values[net] = variables.word(f"undriven:{net}")
        return values


class Variables:
    """Biased random words, one set for each name, shared by both designs.

    The bits of one bus share a bias in each word, mostly near 0 or 1, so
    that rare values such as all ones or all zeros of a count or an address
    occur often enough to show a change there."""

    def __init__(self, seed):
        self.random = np.random.default_rng(seed)
        self.words = {}
        self.groups = {}

    def bias(self, name):
        group = re.sub(r"\[\d+\]", "", name)
        if group not in self.groups:
            choice = self.random.integers(0, len(BIAS), WORDS)
            self.groups[group] = np.array(BIAS)[choice].reshape(WORDS, 1)
        return self.groups[group]

    def word(self, name):
        if name not in self.words:
            bits = self.random.random((WORDS, 64)) < self.bias(name)
            self.words[name] = np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(WORDS)
        return self.words[name]


def key(value):
    return value.tobytes()


# ------------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------------
class Change:
    """The rectification: pins of the base that must take a new function.

    With the base's timing, a base net feeds new logic only if it arrives
    before the time by which the changed pin's net must settle, less the new
    logic's own delay, and if its slack leaves room for one more load. Among
    the pins of a gate where the change can enter, the one whose path keeps
    the most slack wins."""

    buffers = ("BUF", "HB1", "HB2", "HB3", "HB4")

    def __init__(self, cells, base, new, base_values, new_values, timing, settings):
        self.cells = cells
        self.base, self.new = base, new
        self.base_values, self.new_values = base_values, new_values
        self.timing = timing
        self.stage = settings.stage_delay
        self.min_slack = settings.min_slack
        self.index = {}
        self.base_nets = []
        for net, value in base_values.items():
            if net.startswith("1'b") or net not in base.driver:
                continue
            driver = base.driver[net][0]
            if driver.startswith("spare_") or (net in base.sources and base.sources[net][0] != "var"):
                continue
            self.index.setdefault(key(value), []).append(net)
            self.base_nets.append(net)
        self.base_matrix = np.stack([base_values[net] for net in self.base_nets])
        self.new_nets = [net for net in new_values if net in new.driver and not net.startswith("1'b")
                         and (net not in new.sources or new.sources[net][0] == "var")]
        self.new_matrix = np.stack([new_values[net] for net in self.new_nets])
        self.depth = base.depths()
        self.registers = sorted(net for net in self.base_nets if base.sources.get(net, ("",))[0] == "var"
                                and base.sources[net][1] in base.netlist.insts)
        self.register_matrix = np.stack([base_values[net] for net in self.registers])
        self.deadline = None
        self.made = {}
        self.made_values = {}
        self.made_arrival = {}
        self.new_gates = []
        self.reconnect = []
        self.rectified = []
        self.done = set()
        self.memo = {}

    # Timing of base nets
    def arrival(self, net):
        if net in self.made_values:
            return self.made_arrival[net]
        if self.timing:
            return self.timing.get(net, (0.0, 1e6))[0]
        return self.stage * self.depth.get(net, 0)

    def slack(self, net):
        return self.timing.get(net, (0.0, 1e6))[1] if self.timing else 1e6

    def usable(self, net):
        """Whether new logic may read a base net under the present deadline."""
        if net in self.made_values:
            return self.deadline is None or self.made_arrival[net] <= self.deadline
        if self.slack(net) < self.min_slack:
            return False
        return self.deadline is None or self.arrival(net) <= self.deadline

    def base_net(self, value, name):
        nets = [net for net in self.index.get(key(value), []) if self.usable(net)]
        if not nets:
            made = self.made.get(key(value))
            return made if made is not None and self.usable(made) else None
        if name in nets:
            return name
        return sorted(nets, key=lambda net: (self.arrival(net), net))[0]

    # Cost and arrival of a function rebuilt from the new netlist
    def estimate(self, net):
        """(new gates, estimated arrival) of obtain(net) under the deadline. The
        mapping rebalances a rebuilt cone, so its arrival is taken as that of a
        balanced tree over the cone's inputs."""
        memo_key = (net, self.deadline)
        if memo_key not in self.memo:
            gates, inputs = self.cone(net, set())
            if gates >= 10 ** 6:
                self.memo[memo_key] = (gates, 1e9)
            elif gates == 0:
                self.memo[memo_key] = (0, max([self.arrival(item) for item in inputs] or [0.0]))
            else:
                levels = max(1, int(np.ceil(np.log2(max(len(inputs), 2)))))
                latest = max([self.arrival(item) for item in inputs] or [0.0])
                self.memo[memo_key] = (gates, latest + self.stage * levels)
        return self.memo[memo_key]

    def cone(self, net, seen):
        """New gates and the usable nets below them for obtain(net)."""
        value = self.new_values[net]
        found = self.base_net(value, net)
        if found is not None:
            return 0, {found}
        if key(value) in seen:
            return 0, set()
        seen.add(key(value))
        driver = self.new.driver.get(net)
        if driver is None or driver[0] not in self.new.gates:
            return 10 ** 6, set()
        cell, pins = self.new.gates[driver[0]]
        expression = self.cells[cell]["compiled"][driver[1]][0]
        gates = 0 if base_name(cell) in self.buffers else 1
        inputs = set()
        for input_pin in expression.names:
            count, below = self.cone(pins[input_pin][0], seen)
            gates += count
            inputs |= below
        return gates, inputs

    def add_gate(self, source, cell, function, inputs, value):
        output = f"eco2_n{len(self.new_gates)}"
        arrival = max([self.arrival(net) for net in inputs.values()] or [0.0]) + self.stage
        self.made[key(value)] = output
        self.made_values[output] = value
        self.made_arrival[output] = arrival
        self.new_gates.append({"source": source, "cell": cell, "function": function,
                               "inputs": inputs, "output": output, "value": value})
        return output

    def obtain(self, net):
        """A net of the base, or a new one, with the function of a net of the new netlist."""
        value = self.new_values[net]
        found = self.base_net(value, net)
        if found is not None:
            return found
        driver = self.new.driver.get(net)
        if driver is None or driver[0] not in self.new.gates:
            raise ValueError(f"the new function of {net} needs a register or port the base lacks")
        name, pin = driver
        cell, pins = self.new.gates[name]
        expression = self.cells[cell]["compiled"][pin][0]
        if base_name(cell) in self.buffers:
            return self.obtain(pins["A"][0])
        inputs = {input_pin: self.obtain(pins[input_pin][0]) for input_pin in expression.names}
        return self.add_gate(name, cell, expression.verilog(), inputs, value)

    def value_of(self, net):
        if net in self.base_values:
            return self.base_values[net]
        return self.made_values[net]

    # Structure of the base
    def connect(self, inst, pin, net):
        for other_inst, other_pin, other_net in self.reconnect:
            if (other_inst, other_pin) == (inst, pin):
                if other_net != net:
                    raise ValueError(f"{inst}/{pin} would take both {other_net} and {net}")
                return
        self.reconnect.append((inst, pin, net))

    def exclusive_nets(self, points):
        """Base nets whose every load leads only to points that change, so that
        their function may change too. Scan pins don't count as loads."""
        targets = {(inst, pin) for inst, pin in points}
        exclusive = {}
        for name in reversed(self.base.order()):
            cell, pins = self.base.gates[name]
            library = self.cells[cell]
            for pin, nets in pins.items():
                if pin in library["outputs"]:
                    exclusive[nets[0]] = self.net_exclusive(nets[0], targets, exclusive)
        self.exclusive = exclusive

    def net_exclusive(self, net, targets, exclusive):
        loads = self.base.loads.get(net, [])
        if not loads:
            return False
        for inst, pin in loads:
            if (inst, pin) in targets or pin in ("SI", "SE"):
                continue
            if inst in self.base.gates:
                cell, pins = self.base.gates[inst]
                outputs = [nets[0] for p, nets in pins.items() if p in self.cells[cell]["outputs"]]
                if outputs and all(exclusive.get(out, False) for out in outputs):
                    continue
            return False
        return True

    def single_load(self, net):
        return len(self.base.loads.get(net, [])) == 1

    def skip_buffers(self, design, net, single):
        while True:
            driver = design.driver.get(net)
            if not driver or driver[0] not in design.gates:
                return net, driver
            cell, pins = design.gates[driver[0]]
            if base_name(cell) not in self.buffers or (single and not self.single_load(net)):
                return net, driver
            net = pins["A"][0]

    def care(self, gate, output_pin, pin, wanted):
        """Values that pin must take so that gate's output becomes wanted, or None."""
        cell, pins = self.base.gates[gate]
        expression, function = self.cells[cell]["compiled"][output_pin]
        zero = np.zeros(WORDS, dtype=np.uint64)
        ones = ~zero
        inputs = {name: self.value_of(pins[name][0]) for name in expression.names}
        if pin not in inputs:
            return None
        inputs[pin] = zero
        low = function(inputs, zero, ones)
        inputs[pin] = ones
        high = function(inputs, zero, ones)
        if np.any((wanted ^ low) & (wanted ^ high)):
            return None
        return (wanted ^ low) & ~(wanted ^ high), (wanted ^ high) & ~(wanted ^ low)

    def candidates(self, matrix, must_high, must_low):
        fits = ~np.any(matrix & must_low, axis=1) & ~np.any(~matrix & must_high, axis=1)
        return np.nonzero(fits)[0]

    def sources(self, must_high, must_low):
        """The cheapest and earliest source for a care set: (gates, arrival, kind, net)."""
        found = [self.base_nets[i] for i in self.candidates(self.base_matrix, must_high, must_low)
                 if self.usable(self.base_nets[i])]
        for net, value in self.made_values.items():
            if self.usable(net) and not np.any(value & must_low) and not np.any(~value & must_high):
                found.append(net)
        if found:
            net = sorted(found, key=lambda net: (self.arrival(net), net))[0]
            return 0, self.arrival(net), "base", net
        options = [self.new_nets[i] for i in self.candidates(self.new_matrix, must_high, must_low)]
        best = None
        for net in options:
            gates, arrival = self.estimate(net)
            if gates >= 10 ** 6:
                continue
            if best is None or (gates, arrival) < best[:2]:
                best = (gates, arrival, "new", net)
        return best

    def cube(self, covered, avoided):
        """A product of register outputs, each plain or inverted, that is 1 on
        every pattern of covered and 0 on every pattern of avoided, or None.
        Every literal that holds on all of covered is kept, so the product is
        the tightest that the registers give."""
        if not np.any(covered):
            return None
        plain = ~np.any(self.register_matrix & covered ^ covered, axis=1)
        inverted = ~np.any(~self.register_matrix & covered ^ covered, axis=1)
        literals = [(self.registers[i], False) for i in np.nonzero(plain)[0]] + \
                   [(self.registers[i], True) for i in np.nonzero(inverted)[0]]
        literals = [(net, flip) for net, flip in literals if self.usable(net)]
        if not literals or len(literals) > 24:
            return None
        product = ~np.zeros(WORDS, dtype=np.uint64)
        for net, flip in literals:
            product &= ~self.base_values[net] if flip else self.base_values[net]
        if np.any(product & avoided):
            return None
        levels = int(np.ceil(np.log2(max(len(literals), 2))))
        arrival = max(self.arrival(net) for net, _ in literals) + self.stage * levels
        return literals, product, arrival

    def add_cube(self, literals, product, negate):
        inputs = {f"L{i}": net for i, (net, _) in enumerate(literals)}
        terms = [f"(~L{i})" if flip else f"L{i}" for i, (_, flip) in enumerate(literals)]
        text = "(" + " & ".join(terms) + ")"
        if negate:
            return self.add_gate("product", "NAND", f"(~{text})", inputs, ~product)
        return self.add_gate("product", "AND", text, inputs, product)

    def rectify(self, gate, output_pin, wanted, depth):
        """Change one input of a base gate so that its output becomes wanted.
        Each pin may take a new source whole, or the old net gated by one new
        AND or OR with a term. The pin whose path keeps the most slack wins,
        then the fewest new gates. Returns True when done."""
        cell, pins = self.base.gates[gate]
        saved = self.deadline
        best = None
        for pin in self.cells[cell]["compiled"][output_pin][0].names:
            care = self.care(gate, output_pin, pin, wanted)
            if care is None:
                continue
            must_high, must_low = care
            current = pins[pin][0]
            required = self.arrival(current) + self.slack(current) if self.timing else None
            self.deadline = None if required is None else required - 2 * self.stage
            options = []
            whole = self.sources(must_high, must_low)
            if whole is not None:
                options.append(("whole",) + whole)
            old = self.value_of(current)
            for operator in ("&", "|"):
                if operator == "&":
                    if np.any(must_high & ~old):
                        continue
                    term = self.sources(must_high, must_low & old)
                else:
                    if np.any(must_low & old):
                        continue
                    term = self.sources(must_high & ~old, must_low)
                if term is not None:
                    gates, arrival, kind, net = term
                    options.append((operator, gates + 1, max(arrival, self.arrival(current)) + self.stage,
                                    kind, net))
                # A term that no netlist holds: a product of register outputs
                if operator == "&":
                    found = self.cube(must_low & old, must_high)
                    negate = True
                else:
                    found = self.cube(must_high & ~old, must_low)
                    negate = False
                if found is not None:
                    literals, product, arrival = found
                    options.append((operator, len(literals) // 2 + 2,
                                    max(arrival + (self.stage if negate else 0.0), self.arrival(current)) + self.stage,
                                    "cube", (literals, product, negate)))
            for option in options:
                margin = (required - option[2]) if required is not None else 0.0
                score = (-min(margin, 0.0), option[1], -margin)
                if best is None or score < best[0]:
                    best = (score, pin, option, self.deadline)
        self.deadline = saved
        if best is None:
            return False
        _, pin, (how, gates, arrival, kind, net), deadline = best
        self.rectified.append((gate, pin, how, round(arrival, 1)))
        current = pins[pin][0]
        self.deadline = deadline
        if how == "whole":
            if kind == "base":
                if net != current:
                    self.connect(gate, pin, net)
            else:
                self.resolve(gate, pin, current, net, depth + 1)
        else:
            if kind == "cube":
                term = self.add_cube(*net)
            else:
                term = net if kind == "base" else self.obtain(net)
            value = (self.value_of(current) & self.value_of(term)) if how == "&" else \
                    (self.value_of(current) | self.value_of(term))
            output = self.add_gate("term", "AND2" if how == "&" else "OR2", f"(A {how} B)",
                                   {"A": current, "B": term}, value)
            self.connect(gate, pin, output)
        self.deadline = saved
        return True

    def resolve(self, inst, pin, base_net, new_net, depth=0):
        """Pin inst/pin of the base, now on base_net, must take new_net's function."""
        base_net, base_driver = self.skip_buffers(self.base, base_net, True)
        if base_driver and base_driver[0] in self.base.gates and base_net != self.base_points_net(inst, pin):
            inst, pin = self.base.loads[base_net][0]
        new_net, _ = self.skip_buffers(self.new, new_net, False)
        value = self.new_values[new_net]
        found = self.base_net(value, new_net)
        if found is not None:
            if found != base_net:
                self.connect(inst, pin, found)
            return
        if (depth < 12 and base_driver and base_driver[0] in self.base.gates
                and (self.single_load(base_net) or self.exclusive.get(base_net, False))
                and len(self.base.gates[base_driver[0]][1]) > 1):
            if base_driver[0] in self.done:
                return
            if self.rectify(base_driver[0], base_driver[1], value, depth):
                self.done.add(base_driver[0])
                return
        self.connect(inst, pin, self.obtain(new_net))

    def current_values(self):
        """The base's values with the change so far: the fanout of every moved
        pin evaluated again in order."""
        values = dict(self.base_values)
        values.update(self.made_values)
        moved = {(inst, pin): net for inst, pin, net in self.reconnect}
        if not hasattr(self, "position"):
            self.position = {name: index for index, name in enumerate(self.base.order())}
        pending = {inst for inst, _ in moved if inst in self.base.gates}
        queue = list(pending)
        while queue:
            name = queue.pop()
            cell, pins = self.base.gates[name]
            for pin, nets in pins.items():
                if pin in self.cells[cell]["outputs"]:
                    for load, _ in self.base.loads.get(nets[0], []):
                        if load in self.base.gates and load not in pending:
                            pending.add(load)
                            queue.append(load)
        zero = np.zeros(WORDS, dtype=np.uint64)
        for name in sorted(pending, key=lambda name: self.position[name]):
            cell, pins = self.base.gates[name]
            library = self.cells[cell]
            inputs = {pin: values[moved.get((name, pin), nets[0])] for pin, nets in pins.items()
                      if pin not in library["outputs"]}
            for pin, (expression, function) in library["compiled"].items():
                if pin in pins:
                    values[pins[pin][0]] = function(inputs, zero, ~zero)
        return values, moved

    def base_points_net(self, inst, pin):
        cell, pins = self.base.netlist.insts.get(inst, (None, {}))
        return pins.get(pin, [None])[0]


# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
def load(args):
    cells = parse_liberty(args.liberty)
    compile_functions(cells)
    held = set(args.hold)
    base = Design(Netlist(args.base), cells, held)
    new = Design(Netlist(args.new), cells, held)
    return cells, base, new


def differing_points(base, new, base_values, new_values):
    points = []
    missing = []
    for point, net in sorted(new.points.items()):
        if point not in base.points:
            missing.append(point)
            continue
        if key(base_values[base.points[point]]) != key(new_values[net]):
            points.append(point)
    return points, missing


def stage_patch(args):
    cells, base, new = load(args)
    variables = Variables(args.seed)
    base_values = base.simulate(variables)
    new_values = new.simulate(variables)
    points, missing = differing_points(base, new, base_values, new_values)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = [f"base {args.base}: {len(base.gates)} gates, {len(base.points)} points",
              f"new  {args.new}: {len(new.gates)} gates, {len(new.points)} points",
              f"points of the new netlist missing in the base: {len(missing)}"]
    report += [f"  missing {point[0]}/{point[1]}" for point in missing]
    report.append(f"points whose function differs: {len(points)}")
    report += [f"  differs {point[0]}/{point[1]}" for point in points]
    if missing:
        print("\n".join(report))
        raise SystemExit("spare_eco: the new netlist has registers or pins that the base lacks")

    timing = {}
    if args.timing:
        for line in open(args.timing):
            if line.startswith("#") or not line.strip():
                continue
            net, arrival, slack = line.split()
            timing[net] = (float(arrival), float(slack))
    change = Change(cells, base, new, base_values, new_values, timing, args)
    change.exclusive_nets(points)
    for point in points:
        # A point that the change so far already puts right needs nothing more.
        values, moved = change.current_values()
        net = base.points[point]
        if key(values[moved.get(point, net)]) == key(new_values[new.points[point]]):
            report.append(f"  {point[0]}/{point[1]} put right by an earlier point's change")
            continue
        change.deadline = change.arrival(net) + change.slack(net) - 2 * args.stage_delay if timing else None
        change.resolve(point[0], point[1], net, new.points[point])

    report.append(f"base gate inputs that take a new source: {len(change.rectified)}")
    report += [f"  {gate}/{pin} {how} estimated arrival {arrival} ps" for gate, pin, how, arrival in change.rectified]
    report.append(f"new functions: {len(change.new_gates)}")
    report += [f"  {gate['output']} = {gate['cell']} ({gate['source']}) {gate['inputs']}" for gate in change.new_gates]
    report.append(f"pins reconnected: {len(change.reconnect)}")
    report += [f"  {inst}/{pin} -> {net}" for inst, pin, net in change.reconnect]

    inputs = sorted({net for gate in change.new_gates for net in gate["inputs"].values()
                     if not net.startswith("eco2_n")})
    outputs = sorted({net for _, _, net in change.reconnect if net.startswith("eco2_n")})
    port_of = {net: f"in{i}" for i, net in enumerate(inputs)}
    lines = ["module eco2_patch ("]
    lines.append(",\n".join([f"  input  {port_of[net]}" for net in inputs] +
                            [f"  output {net}" for net in outputs]))
    lines.append(");")
    for gate in change.new_gates:
        if gate["output"] not in outputs:
            lines.append(f"  wire {gate['output']};")
    for gate in change.new_gates:
        text = gate["function"]
        for pin, net in gate["inputs"].items():
            text = re.sub(rf"\b{pin}\b", port_of.get(net, net), text)
        lines.append(f"  assign {gate['output']} = {text};")
    lines.append("endmodule")
    (out / "patch.v").write_text("\n".join(lines) + "\n")

    # Constraints for the mapping: a tight virtual clock, so that it maps for
    # delay, and each output's load from the pins that it is to reach
    fanout = {}
    for _, _, net in change.reconnect:
        fanout[net] = fanout.get(net, 0) + 1
    sdc = [f"create_clock -name virtual -period {args.map_period}",
           "set_output_delay 0 -clock virtual [all_outputs]"]
    sdc += [f"set_input_delay {change.arrival(net):.1f} -clock virtual [get_ports {port_of[net]}]"
            for net in inputs]
    sdc += [f"set_load {args.pin_load * fanout[net] + args.wire_load:.2f} [get_ports {net}]" for net in outputs]
    (out / "patch.sdc").write_text("\n".join(sdc) + "\n")
    (out / "change.json").write_text(json.dumps({
        "inputs": {port_of[net]: net for net in inputs},
        "outputs": outputs,
        "reconnect": change.reconnect,
        "points": [list(point) for point in points],
    }, indent=1))
    (out / "patch_report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


def stage_delta(args):
    cells, base, new = load(args)
    out = Path(args.out)
    change = json.loads((out / "change.json").read_text())
    mapped = Netlist(args.mapped)
    spare_types = set(args.spare_types)

    gates = []
    nets = set()
    for name, (cell, pins) in sorted(mapped.insts.items()):
        if cell not in spare_types:
            raise SystemExit(f"spare_eco: the mapped patch uses {cell}, which is not a spare type")
        connection = {}
        for pin, bits in pins.items():
            net = bits[0]
            net = change["inputs"].get(net, net)
            if net not in change["inputs"].values() and net not in base.driver:
                net = f"eco2_{net}" if not net.startswith("eco2_") else net
                nets.add(net)
            connection[pin] = net
        gates.append((name, cell, connection))
    for output in change["outputs"]:
        nets.add(output)

    # The base with the change, simulated against the new netlist
    insts = dict(base.netlist.insts)
    for inst, pin, net in change["reconnect"]:
        cell, pins = insts[inst]
        pins = dict(pins)
        pins[pin] = [net]
        insts[inst] = (cell, pins)
    for name, cell, connection in gates:
        insts[f"eco2_{name}"] = (cell, {pin: [net] for pin, net in connection.items()})
    base.netlist.insts = insts
    changed = Design(base.netlist, cells, set(args.hold))
    variables = Variables(args.seed + 1)
    changed_values = changed.simulate(variables)
    new_values = new.simulate(variables)
    points, missing = differing_points(changed, new, changed_values, new_values)
    lines = [f"mapped gates: {len(gates)}"]
    counts = {}
    for _, cell, _ in gates:
        counts[cell] = counts.get(cell, 0) + 1
    lines += [f"  {cell} {count}" for cell, count in sorted(counts.items())]
    lines.append(f"points that still differ after the change: {len(points)}")
    lines += [f"  differs {point[0]}/{point[1]}" for point in points]
    (out / "delta_report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if points or missing:
        raise SystemExit("spare_eco: the base with the change does not match the new netlist")

    with open(out / "delta.tcl", "w") as file:
        file.write("# Generated by flow/spare_eco.py from the base netlist, the new synthesis and the\n")
        file.write("# mapped patch; do not edit.\n")
        file.write("set eco_nets {\n" + "".join(f"    {{{net}}}\n" for net in sorted(nets)) + "}\n")
        file.write("set eco_gates {\n")
        for name, cell, connection in gates:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connection.items()))
            file.write(f"    {{{name} {cell} {{{pins}}}}}\n")
        file.write("}\n")
        file.write("set eco_reconnect {\n")
        for inst, pin, net in change["reconnect"]:
            file.write(f"    {{{{{inst}}} {pin} {{{net}}}}}\n")
        file.write("}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stage", choices=["patch", "delta"], required=True)
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en"], help="inputs held at 0")
    parser.add_argument("--mapped", help="the patch mapped onto spare types (stage delta)")
    parser.add_argument("--spare-types", nargs="*", default=[])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timing", help="arrival and slack of each base net (flow/net_timing.tcl)")
    parser.add_argument("--min-slack", type=float, default=60.0,
                        help="least setup slack, ps, of a base net that new logic may load")
    parser.add_argument("--map-period", type=float, default=1000.0, help="virtual clock of the mapping, ps")
    parser.add_argument("--pin-load", type=float, default=0.6, help="load of one reached pin, fF")
    parser.add_argument("--wire-load", type=float, default=2.0, help="wire load of each output, fF")
    parser.add_argument("--stage-delay", type=float, default=40.0,
                        help="delay of one new gate, ps, in the estimates")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.stage == "patch":
            stage_patch(args)
        else:
            stage_delta(args)
    except ValueError as error:
        raise SystemExit(f"spare_eco: {error}")


if __name__ == "__main__":
    main()
