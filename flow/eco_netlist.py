#!/usr/bin/env python3
# ==============================================================================
# eco_netlist.py : netlist change of a functional ECO
# ==============================================================================

import argparse
import os
import random
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_eco  # noqa: E402

PREFIX = "eco1_"
REGISTER = re.compile(r"^(DFFHQN|SDFH)x(\d)_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx")
TIE = {"TIEHIx1_ASAP7_75t_R": "H", "TIELOx1_ASAP7_75t_R": "L"}


def fail(message):
    print(f"eco_netlist: FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Cell library
# ------------------------------------------------------------------------------
def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": None, "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and master["class"] is None:
                    master["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not masters:
        fail("no cells in the LEF files")
    return masters


# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------
# The layout database keeps an escaped Verilog name without its backslash,
# with its brackets escaped (u_x.y\[3\]), and a bit of a declared bus as
# name[3].
PLAIN = re.compile(r"^[A-Za-z_][\w$]*(\[\d+\])?$")


def database_name(token):
    if token.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", token[1:])
    return token


def verilog_name(name):
    if PLAIN.match(name):
        return name
    return "\\" + re.sub(r"\\([\[\]])", r"\1", name) + " "


def base_name(name):
    return re.sub(r"\$_\w+_$", "", name)


def tcl_word(text):
    if re.match(r"^[\w.:-]+$", text):
        return text
    if "{" in text or "}" in text or text.endswith("\\"):
        fail(f"name {text} cannot be braced for Tcl")
    return "{" + text + "}"


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S",
                   re.DOTALL)


class Cell:
    def __init__(self, master, start):
        self.master = master
        self.pins = {}
        self.start = start
        self.end = None


class Netlist:
    def __init__(self, path, library):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.library = library
        self.ports = {}
        self.vectors = {}
        self.cells = {}
        self.declared = set()
        self.declarations_end = None
        self.module_end = None
        self.tokens = [(match.group(), match.start(), match.end())
                       for match in TOKEN.finditer(self.text)
                       if not match.group().startswith(("/*", "//"))]
        self.position = 0
        self.parse()
        del self.tokens
        self.connect()

    # Token stream
    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index][0] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            fail(f"{self.path}: unexpected end")
        token = self.tokens[self.position]
        if expected is not None and token[0] != expected:
            fail(f"{self.path}: '{expected}' expected at offset {token[1]}, found '{token[0]}'")
        self.position += 1
        return token

    def parse(self):
        self.take("module")
        self.take()
        self.take("(")
        while self.take()[0] != ")":
            pass
        self.take(";")
        while True:
            word, start, _ = self.take()
            if word == "endmodule":
                self.module_end = start
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                fail(f"{self.path}: assign statements are not handled")
            else:
                self.instance(word, start)

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take()[0])
            self.take(":")
            lsb = int(self.take()[0])
            self.take("]")
            width = (msb, lsb)
        while True:
            name = database_name(self.take()[0])
            self.declared.add(name)
            if width:
                self.vectors[name] = width
            if kind != "wire":
                self.ports[name] = kind
            if self.take()[0] == ";":
                break
        self.declarations_end = self.tokens[self.position - 1][2]

    def bits(self, name):
        if name not in self.vectors:
            return [name]
        msb, lsb = self.vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        token = self.peek()
        if token == ")":
            return []
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.take()[0] == "}":
                    return bits
        word = self.take()[0]
        constant = re.match(r"^(\d+)'[bB]([01]+)$", word)
        if constant:
            value = constant.group(2).rjust(int(constant.group(1)), "0")
            return [f"1'b{bit}" for bit in value]
        name = database_name(word)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take()[0])
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take()[0])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return self.bits(name)

    def instance(self, master, start):
        if master not in self.library:
            fail(f"{self.path}: cell {master} is not in the LEF files")
        name = database_name(self.take()[0])
        cell = Cell(master, start)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()[0]
            self.take("(")
            bits = self.expression()
            self.take(")")
            if len(bits) == 1 and f"{pin}[0]" not in self.library[master]["pins"]:
                cell.pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    cell.pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        cell.end = self.take(";")[2]
        if name in self.cells:
            fail(f"{self.path}: instance {name} twice")
        self.cells[name] = cell

    # Connectivity
    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, kind in self.ports.items():
            if kind == "input":
                for bit in self.bits(port):
                    self.driver[bit] = ("port", bit)
        for name, cell in self.cells.items():
            pins = self.library[cell.master]["pins"]
            for pin, net in cell.pins.items():
                if pin not in pins:
                    fail(f"{self.path}: {cell.master} has no pin {pin} ({name})")
                if pins[pin] == "OUTPUT":
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {base_name(name): name for name, cell in self.cells.items()
                          if REGISTER.match(cell.master)}

    def kind(self, name):
        master = self.cells[name].master
        if REGISTER.match(master) or re.match(r"^(DFF|SDF|DHL|DLL)", master):
            return "register"
        if CLOCK_GATE.match(master):
            return "clock gate"
        if self.library[master]["class"] == "BLOCK":
            return "macro"
        return "logic"

    def register(self, base):
        if base not in self.registers:
            fail(f"{self.path}: no register {base}")
        return self.registers[base]

    def pin_net(self, name, pin):
        if name not in self.cells:
            fail(f"{self.path}: no instance {name}")
        net = self.cells[name].pins.get(pin)
        if net is None:
            fail(f"{self.path}: {name} has nothing on {pin}")
        return net

    def port_net(self, port):
        # An input port that feeds one buffer alone is taken at the buffer's
        # output, where the rest of the logic reads it. The hold repair may
        # have made that buffer a hold buffer.
        if self.ports.get(re.sub(r"\[\d+\]$", "", port)) != "input":
            fail(f"{self.path}: no input port {port}")
        loads = self.loads.get(port, [])
        if len(loads) == 1 and self.cells[loads[0][0]].master.startswith(("BUF", "HB")):
            return self.pin_net(loads[0][0], "Y")
        return port


# ------------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------------
class Delta:
    def __init__(self, release):
        self.release = release
        self.nets = []
        self.cells = {}
        self.purpose = {}
        self.reconnect = []
        self.clock = []
        self.scan = []
        self.removed = []
        self.taps = []

    def net(self, name):
        release = self.release
        if name in release.declared or name in release.driver or name in release.loads or name in self.nets:
            fail(f"new net {name} exists already")
        self.nets.append(name)
        return name

    def cell(self, name, master, purpose):
        if name in self.release.cells or name in self.cells:
            fail(f"new instance {name} exists already")
        self.cells[name] = Cell(master, None)
        self.purpose[name] = purpose
        return self.cells[name]

    def gate(self, name, master, purpose, **inputs):
        pins = self.release.library[master]["pins"]
        for pin in inputs:
            if pins.get(pin) != "INPUT":
                fail(f"{master} has no input {pin}")
        cell = self.cell(PREFIX + name, master, purpose)
        cell.pins.update(inputs)
        cell.pins["Y"] = self.net(PREFIX + "net_" + name)
        return cell.pins["Y"]

    def move(self, name, pin, net):
        old = self.release.pin_net(name, pin)
        self.reconnect.append((name, pin, net, old))


# ------------------------------------------------------------------------------
# New registers and their cones
# ------------------------------------------------------------------------------
# Each new register's D cone is copied from the ECO synthesis back to outputs
# of registers, clock gates and macros, input ports and constants, which are
# then taken from the release netlist.
class ConeCopy:
    def __init__(self, synth, delta, new_registers, timing=None, tap_slack=None):
        self.synth = synth
        self.delta = delta
        self.release = delta.release
        self.new_registers = new_registers
        self.net_map = {}
        self.timing = timing
        self.tap_slack = tap_slack
        self.tapped = {}

    # A start net with little setup slack takes no new load of its own: the
    # cone reads it through the smallest buffer, placed at its driver.
    def tap(self, net):
        if self.timing is None:
            return net
        if net not in self.timing:
            fail(f"no setup slack for start net {net}")
        if self.timing[net] >= self.tap_slack:
            return net
        if net not in self.tapped:
            driver = self.release.driver.get(net)
            if driver is None or driver[0] == "port":
                fail(f"start net {net} has {self.timing[net]} ps of slack and no cell driver")
            name = "tap_" + re.sub(r"\\?\[(\d+)\\?\]", r"_\1", net).lstrip("_")
            self.tapped[net] = self.delta.gate(name, "BUFx2_ASAP7_75t_R", "tap", A=net)
            self.delta.taps.append((PREFIX + name, driver[0], net, self.timing[net]))
        return self.tapped[net]

    def new_net(self, net):
        return self.delta.net(PREFIX + "net_" + re.sub(r"\\?\[(\d+)\\?\]", r"_\1", net).lstrip("_"))

    def map(self, net):
        if net in self.net_map:
            return self.net_map[net]
        if net in ("1'b0", "1'b1"):
            return self.constant(net)
        driver = self.synth.driver.get(net)
        if driver is None:
            fail(f"{self.synth.path}: net {net} has no driver")
        name, pin = driver
        if name == "port":
            mapped = self.tap(self.release.port_net(net))
        else:
            kind = self.synth.kind(name)
            if kind == "register" and base_name(name) in self.new_registers:
                mapped = self.new_net(net)
            elif kind == "register":
                release_name = self.release.register(base_name(name))
                mapped = self.tap(self.release.pin_net(release_name, pin))
            elif kind in ("clock gate", "macro"):
                mapped = self.tap(self.release.pin_net(name, pin))
            else:
                mapped = self.copy(name, pin, net)
        self.net_map[net] = mapped
        return mapped

    def constant(self, value):
        master = "TIEHIx1_ASAP7_75t_R" if value == "1'b1" else "TIELOx1_ASAP7_75t_R"
        pin = TIE[master]
        name = PREFIX + ("tie_high" if value == "1'b1" else "tie_low")
        if name not in self.delta.cells:
            self.delta.cell(name, master, "cone").pins[pin] = self.delta.net(PREFIX + "net_" + name[len(PREFIX):])
        return self.delta.cells[name].pins[pin]

    def copy(self, name, pin, net):
        cell = self.delta.cells.get(PREFIX + name)
        if cell is None:
            source = self.synth.cells[name]
            cell = self.delta.cell(PREFIX + name, source.master, "cone")
            self.net_map[net] = self.new_net(net)
            cell.pins[pin] = self.net_map[net]
            directions = self.synth.library[source.master]["pins"]
            for input_pin, input_net in source.pins.items():
                if directions[input_pin] == "INPUT":
                    cell.pins[input_pin] = self.map(input_net)
        elif pin not in cell.pins:
            self.net_map[net] = self.new_net(net)
            cell.pins[pin] = self.net_map[net]
        return cell.pins[pin]


def clock_root(synth, release, net):
    """Release net and domain of a clock pin in the ECO synthesis."""
    driver = synth.driver.get(net)
    if driver is None:
        fail(f"{synth.path}: clock net {net} has no driver")
    name, pin = driver
    if name == "port":
        if net not in ("clk", "ring_clk"):
            fail(f"clock from port {net}")
        return net, net
    if synth.kind(name) != "clock gate" or pin != "GCLK":
        fail(f"{synth.path}: clock net {net} comes from {name}/{pin}")
    _, domain = clock_root(synth, release, synth.pin_net(name, "CLK"))
    return release.pin_net(name, "GCLK"), domain


def add_registers(synth, release, delta, new_registers, timing=None, tap_slack=None, own_inputs=()):
    cones = ConeCopy(synth, delta, new_registers, timing, tap_slack)
    delta.tap = cones.tap
    if release.ports.get("scan_en") != "input":
        fail(f"{release.path}: no scan_en port")
    new_outputs = {}
    for base in sorted(new_registers):
        name = synth.register(base)
        source = synth.cells[name]
        match = REGISTER.match(source.master)
        if match.group(1) != "DFFHQN" or set(source.pins) != {"D", "CLK", "QN"}:
            fail(f"{name}: {source.master} with pins {sorted(source.pins)}")
        cell = delta.cell(name, f"SDFHx{match.group(2)}_ASAP7_75t_{match.group(3)}", "register")
        cell.pins["QN"] = cones.map(source.pins["QN"])
        new_outputs[base] = cell.pins["QN"]
    for base in sorted(new_registers):
        name = synth.register(base)
        source = synth.cells[name]
        cell = delta.cells[name]
        if base not in own_inputs:
            cell.pins["D"] = cones.map(source.pins["D"])
        root, domain = clock_root(synth, release, source.pins["CLK"])
        cell.pins["CLK"] = root
        cell.pins["SE"] = "scan_en"
        delta.clock.append((name, root))
        delta.scan.append((name, domain))
    return new_outputs


# ------------------------------------------------------------------------------
# Terms at the changed points
# ------------------------------------------------------------------------------
def bit(name, index):
    return f"{name}\\[{index}\\]"


def add_terms(release, delta, new_outputs, id_bits=None):
    def register_output(base):
        return release.pin_net(release.register(base), "QN")

    def new_output(base):
        if base not in new_outputs:
            fail(f"no new register {base}")
        return new_outputs[base]

    port = release.port_net
    gate = delta.gate

    # Frame register: local register read
    # A read executes when a valid frame with hop 0 and no acknowledge arrives
    # outside the ring reset, whose source follows test_mode as in the reset
    # synchronizer.
    test_mode_n = gate("test_mode_n", "INVx1_ASAP7_75t_R", "term", A=port("test_mode"))
    ring_active = gate("ring_active", "AO22x1_ASAP7_75t_R", "term",
                       A1=port("test_mode"), A2=port("ring_rst_n"),
                       B1=test_mode_n, B2=register_output("u_ring_reset_sync.stable"))
    hop_or_ack = gate("hop_or_ack", "OR5x1_ASAP7_75t_R", "term",
                      A=port("ring_in_hop[0]"), B=port("ring_in_hop[1]"), C=port("ring_in_hop[2]"),
                      D=port("ring_in_hop[3]"), E=port("ring_in_ack"))
    write_or_page = gate("write_or_page", "OR5x1_ASAP7_75t_R", "term",
                         A=port("ring_in_write"), B=port("ring_in_addr[7]"), C=port("ring_in_addr[6]"),
                         D=port("ring_in_addr[5]"), E=port("ring_in_addr[4]"))
    low_read = gate("low_read", "NOR3x1_ASAP7_75t_R", "term",
                    A=hop_or_ack, B=write_or_page, C=port("ring_in_addr[3]"))
    read = gate("read", "AND3x1_ASAP7_75t_R", "term",
                A=port("ring_in_valid"), B=ring_active, C=low_read)

    # Address decode: 0x00 ID, 0x02 STATUS, 0x05 SAT_COUNT
    address_1_n = gate("address_1_n", "INVx1_ASAP7_75t_R", "term", A=port("ring_in_addr[1]"))
    select_id = gate("select_id", "NOR3x1_ASAP7_75t_R", "term",
                     A=port("ring_in_addr[2]"), B=port("ring_in_addr[1]"), C=port("ring_in_addr[0]"))
    select_status = gate("select_status", "NOR3x1_ASAP7_75t_R", "term",
                         A=port("ring_in_addr[2]"), B=address_1_n, C=port("ring_in_addr[0]"))
    select_saturated = gate("select_saturated", "AND3x1_ASAP7_75t_R", "term",
                            A=port("ring_in_addr[2]"), B=address_1_n, C=port("ring_in_addr[0]"))
    read_id_n = gate("read_id_n", "NAND2x1_ASAP7_75t_R", "term", A=read, B=select_id)
    read_id = gate("read_id", "INVx1_ASAP7_75t_R", "term", A=read_id_n)
    read_status_n = gate("read_status_n", "NAND2x1_ASAP7_75t_R", "term", A=read, B=select_status)
    read_saturated_n = gate("read_saturated_n", "NAND2x1_ASAP7_75t_R", "term",
                            A=read, B=select_saturated)

    # Frame register: read data
    # Every changed bit read 0 before, so the new value is ORed in. ECO 1's
    # version clears bit 8 and sets bit 9 of an ID read; ECO 3's sets bits 9
    # and 12 and keeps bit 8.
    id_set, id_cleared = id_bits if id_bits else ({9}, {8})
    for index in range(32):
        if index < 16:
            source = new_output(bit("u_snapshot_ring.saturated_count", index))
        else:
            source = register_output(bit("u_snapshot_ring.segment_count", index - 16))
        flop = release.register(bit("u_ring_node.out_data", index))
        old = release.pin_net(flop, "D")
        value = gate(f"frame_value_{index}", "NOR2x1_ASAP7_75t_R", "term", A=read_saturated_n, B=source)
        if index == 4:
            sticky = gate("frame_sticky_4", "NOR2x1_ASAP7_75t_R", "term",
                          A=read_status_n, B=new_output(bit("u_regfile.sticky", 4)))
            data = gate(f"frame_data_{index}", "OR3x1_ASAP7_75t_R", "term", A=old, B=value, C=sticky)
        elif index in id_cleared:
            data = gate(f"frame_data_{index}", "AO21x1_ASAP7_75t_R", "term", A1=old, A2=read_id_n, B=value)
        elif index in id_set:
            data = gate(f"frame_data_{index}", "OR3x1_ASAP7_75t_R", "term", A=old, B=read_id, C=value)
        else:
            data = gate(f"frame_data_{index}", "OR2x2_ASAP7_75t_R", "term", A=old, B=value)
        delta.move(flop, "D", data)

    # Control clock gate: the saturated flag of a copied snapshot sets sticky
    # bit 4
    control_gate = "u_regfile.u_control_gate.u_cell"
    set_saturated = gate("sticky_set_4", "NOR3x1_ASAP7_75t_R", "term",
                         A=register_output("u_snapshot_ring.request"),
                         B=register_output("u_snapshot_ring.u_ack_sync.stable"),
                         C=new_output(bit("u_snapshot_core.snapshot", 52)))
    enable = gate("control_load", "OR2x2_ASAP7_75t_R", "term",
                  A=release.pin_net(control_gate, "ENA"), B=set_saturated)
    delta.move(control_gate, "ENA", enable)


# ------------------------------------------------------------------------------
# Error count hold (ECO 3)
# ------------------------------------------------------------------------------
# The count's enable is the net whose loads reach the D pins of all sixteen
# count registers and nothing else, taken as far back as that holds. The
# descriptor term ahead of it reaches the count through a copy of its last
# gate that also takes the full register, so the hold adds no stage after
# the late term. The full register is set from the count's outputs and the
# same term, not from a copy of the term's cone.
def fanout_sinks(netlist, net, limit=4000):
    sinks = set()
    nets = [net]
    seen = set()
    while nets:
        current = nets.pop()
        if current in seen:
            continue
        seen.add(current)
        if len(seen) > limit:
            return {("many", "")}
        for name, pin in netlist.loads.get(current, []):
            if netlist.kind(name) == "logic":
                for out_pin, out_net in netlist.cells[name].pins.items():
                    if netlist.library[netlist.cells[name].master]["pins"][out_pin] == "OUTPUT":
                        nets.append(out_net)
            else:
                sinks.add((name, pin))
    for port, kind in netlist.ports.items():
        if kind == "output" and any(bit in seen for bit in netlist.bits(port)):
            sinks.add(("port", port))
    return sinks


def count_enable(release, count):
    registers = [release.register(bit(count, index)) for index in range(16)]
    wanted = {(name, "D") for name in registers}

    def only_count(net):
        sinks = fanout_sinks(release, net)
        return sinks == wanted

    candidates = set()
    nets = [release.pin_net(name, "D") for name in registers]
    seen = set()
    for _ in range(6):
        following = []
        for net in nets:
            if net in seen:
                continue
            seen.add(net)
            driver = release.driver.get(net)
            if driver is None or driver[0] == "port" or release.kind(driver[0]) != "logic":
                continue
            cell = release.cells[driver[0]]
            for pin, input_net in cell.pins.items():
                if release.library[cell.master]["pins"][pin] == "INPUT":
                    following.append(input_net)
                    if only_count(input_net):
                        candidates.add(input_net)
        nets = following

    enables = []
    for net in candidates:
        name, _ = release.driver[net]
        cell = release.cells[name]
        inputs = [input_net for pin, input_net in cell.pins.items()
                  if release.library[cell.master]["pins"][pin] == "INPUT"]
        if not any(input_net in candidates for input_net in inputs):
            enables.append(net)
    if len(enables) != 1:
        fail(f"the enable of {count} is not one net: {sorted(enables)}")
    return enables[0]


RESET_SOURCES = {"u_core_reset_sync.stable", "test_mode", "rst_n"}
WORD = (1 << 64) - 1


def support(netlist, net, seen=None):
    """Registers and input ports in the fan-in cone of a net, by base name."""
    if seen is None:
        seen = set()
    if net in seen:
        return set()
    seen.add(net)
    driver = netlist.driver.get(net)
    if driver is None:
        return {net}
    name, _ = driver
    if name == "port":
        return {re.sub(r"\[\d+\]$", "", net)}
    if netlist.kind(name) != "logic":
        return {base_name(name)}
    cell = netlist.cells[name]
    found = set()
    for pin, input_net in cell.pins.items():
        if netlist.library[cell.master]["pins"][pin] == "INPUT":
            found |= support(netlist, input_net, seen)
    return found


def evaluate(netlist, functions, net, values):
    """Value of a net over 64 random cases, from the leaves given or drawn."""
    if net in values:
        return values[net]
    driver = netlist.driver.get(net)
    if driver is None or driver[0] == "port" or netlist.kind(driver[0]) != "logic":
        values[net] = random.getrandbits(64)
        return values[net]
    name, pin = driver
    cell = netlist.cells[name]
    if cell.master not in functions or pin not in functions[cell.master]["compiled"]:
        fail(f"no function for {cell.master}/{pin}")
    inputs = {input_pin: evaluate(netlist, functions, input_net, values)
              for input_pin, input_net in cell.pins.items()
              if netlist.library[cell.master]["pins"][input_pin] == "INPUT"}
    values[net] = functions[cell.master]["compiled"][pin][1](inputs, 0, WORD) & WORD
    return values[net]


def full_register(delta, base):
    names = [name for name, cell in delta.cells.items()
             if delta.purpose[name] == "register" and base_name(name) == base]
    if len(names) != 1:
        fail(f"no new register {base}")
    return names[0]


def add_count_hold(release, delta, new_outputs, count, full, functions):
    enable = count_enable(release, count)
    name, _ = release.driver[enable]
    cell = release.cells[name]
    if not re.match(r"^AND2x\d+_ASAP7_75t_", cell.master):
        fail(f"the enable {enable} of {count} comes from {cell.master}, not an AND2")
    if full not in new_outputs:
        fail(f"no new register {full}")

    # One input of the gate is the core reset, the other the descriptor term
    resets = [pin for pin in ("A", "B") if support(release, cell.pins[pin]) <= RESET_SOURCES]
    if len(resets) != 1:
        fail(f"{name}: {len(resets)} inputs come from the core reset alone")
    term = cell.pins["B" if resets[0] == "A" else "A"]
    reset = cell.pins[resets[0]]

    # The enable holds the count at one value and counts at the other: the
    # register keeps its value (D equal to the complement of QN) in every case
    register = release.register(bit(count, 0))
    output = release.pin_net(register, "QN")
    holds = []
    for value in (0, WORD):
        values = {enable: value}
        state = evaluate(release, functions, output, {})
        values[output] = state
        next_state = evaluate(release, functions, release.pin_net(register, "D"), values)
        holds.append(next_state == ~state & WORD)
    # The term's last gate is copied with the full register as one more
    # input, so the hold adds no stage after the late descriptor term
    driver, _ = release.driver[term]
    source = release.cells[driver]
    inputs = [delta.tap(source.pins[pin]) for pin in ("A", "B")]
    full_high = delta.gate("count_full", "INVx1_ASAP7_75t_R", "term", A=new_outputs[full])
    if holds == [False, True] and re.match(r"^OR2x\d+_", source.master):
        held = delta.gate("count_hold", "OR3x1_ASAP7_75t_R", "term", A=inputs[0], B=inputs[1], C=full_high)
        polarity = "holds the count while high"
    elif holds == [True, False] and re.match(r"^AND2x\d+_", source.master):
        held = delta.gate("count_hold", "AND3x1_ASAP7_75t_R", "term", A=inputs[0], B=inputs[1],
                          C=new_outputs[full])
        polarity = "counts while high"
    else:
        fail(f"the enable {enable} of {count} neither holds nor counts alone, or its term is not "
             f"a two-input gate of the right kind ({source.master})")

    # Every load of the descriptor term whose cone reaches the count alone
    wanted = {(release.register(bit(count, index)), "D") for index in range(16)}
    moved = []
    for load, pin in list(release.loads[term]):
        outputs = [net for out_pin, net in release.cells[load].pins.items()
                   if release.library[release.cells[load].master]["pins"][out_pin] == "OUTPUT"]
        if all(fanout_sinks(release, net) <= wanted for net in outputs):
            delta.move(load, pin, held)
            moved.append(f"{load}/{pin}")
    if name not in [entry.split("/")[0] for entry in moved]:
        fail(f"{name} does not read the held term")

    # The full register is set as the count steps from 0xFFFE, from the
    # count's outputs and the same descriptor term, and cleared by the reset
    outputs = [delta.tap(release.pin_net(release.register(bit(count, index)), "QN")) for index in range(16)]
    ones = [delta.gate(f"count_ones_{group}", "NOR4xp75_ASAP7_75t_R", "term",
                       **dict(zip("ABCD", outputs[1 + 4 * group:5 + 4 * group])))
            for group in range(3)]
    ones.append(delta.gate("count_ones_3", "NOR3x1_ASAP7_75t_R", "term",
                           A=outputs[13], B=outputs[14], C=outputs[15]))
    at_last = delta.gate("count_at_last", "AND5x1_ASAP7_75t_R", "term",
                         A=outputs[0], B=ones[0], C=ones[1], D=ones[2], E=ones[3])
    if polarity.startswith("holds"):
        active = delta.gate("count_step", "INVx1_ASAP7_75t_R", "term", A=delta.tap(term))
    else:
        active = delta.tap(term)
    stepping = delta.gate("count_last_step", "AND2x2_ASAP7_75t_R", "term", A=active, B=at_last)
    delta.cells[full_register(delta, full)].pins["D"] = \
        delta.gate("count_full_next", "OA21x2_ASAP7_75t_R", "term", A1=full_high, A2=stepping,
                   B=delta.tap(reset))
    return enable, term, polarity, moved


# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
def write_delta(path, delta, sources):
    lines = [f"# Generated by flow/eco_netlist.py from {', '.join(sources)}; do not edit.", ""]

    lines.append("# New nets")
    lines.append("set eco_nets {")
    lines += [f"    {tcl_word(net)}" for net in delta.nets]
    lines += ["}", ""]

    lines.append("# New cells with every connected pin")
    lines.append("set eco_cells {")
    for name, cell in delta.cells.items():
        pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(cell.pins.items()))
        lines.append(f"    {{{tcl_word(name)} {cell.master} {{{pins}}}}}")
    lines += ["}", ""]

    lines.append("# Existing pins moved to new nets")
    lines.append("set eco_reconnect {")
    for name, pin, net, _ in delta.reconnect:
        lines.append(f"    {{{tcl_word(name)} {pin} {tcl_word(net)}}}")
    lines += ["}", ""]

    lines.append("# New flops and their clock root")
    lines.append("set eco_clock {")
    lines += [f"    {{{tcl_word(name)} {tcl_word(root)}}}" for name, root in delta.clock]
    lines += ["}", ""]

    lines.append("# New flops and their scan domain")
    lines.append("set eco_scan {")
    lines += [f"    {{{tcl_word(name)} {domain}}}" for name, domain in delta.scan]
    lines += ["}", ""]

    lines.append("# Cells removed")
    lines.append("set eco_removed {" + " ".join(tcl_word(name) for name in delta.removed) + "}")

    if delta.taps:
        lines.append("")
        lines.append("# Buffers on start nets with little setup slack, and the cell they go beside")
        lines.append("set eco_taps {")
        lines += [f"    {{{tcl_word(name)} {tcl_word(driver)}}}" for name, driver, _, _ in delta.taps]
        lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_netlist(path, release, delta, sources):
    edits = []
    moved = defaultdict(list)
    for name, pin, net, old in delta.reconnect:
        moved[name].append((pin, net, old))
    for name, pins in moved.items():
        cell = release.cells[name]
        text = release.text[cell.start:cell.end]
        for pin, net, old in pins:
            pattern = re.compile(r"\.%s\(\s*%s\s*\)" % (re.escape(pin), re.escape(verilog_name(old).strip())))
            found = pattern.findall(text)
            if len(found) != 1:
                fail(f"{release.path}: pin {pin} of {name} not found once on {old}")
            text = pattern.sub(f".{pin}({verilog_name(net)})", text)
        edits.append((cell.start, cell.end, text))
    for name in delta.removed:
        cell = release.cells[name]
        edits.append((cell.start, cell.end, ""))

    wires = [f" wire {verilog_name(net)};\n" for net in delta.nets]

    # The layout stage stitches the new flops into the chains. Their scan
    # inputs are tied low here, because the proofs refuse an open input.
    cells = []
    scan_tie = PREFIX + "scan_in_tie"
    if scan_tie in release.cells or scan_tie in release.driver or scan_tie in delta.cells:
        fail(f"{scan_tie} exists already")
    for name, cell in delta.cells.items():
        connections = dict(cell.pins)
        if delta.purpose[name] == "register":
            connections["SI"] = scan_tie
        pins = ",\n    ".join(f".{pin}({verilog_name(net)})" for pin, net in sorted(connections.items()))
        cells.append(f" {cell.master} {verilog_name(name)} ({pins});\n")
    cells.append(f" TIELOx1_ASAP7_75t_R {scan_tie} (.L({scan_tie}));\n")
    wires.append(f" wire {scan_tie};\n")
    edits.append((release.declarations_end, release.declarations_end, "\n" + "".join(wires).rstrip("\n")))
    edits.append((release.module_end, release.module_end, "".join(cells)))

    text = release.text
    for start, end, replacement in sorted(edits, key=lambda edit: edit[0], reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(path, "w") as handle:
        handle.write(f"// Generated by flow/eco_netlist.py from {', '.join(sources)}; do not edit.\n")
        handle.write(text)


def write_report(path, delta, new_registers, sources, change, notes):
    lines = [f"Functional ECO {change} netlist change",
             f"Generated by flow/eco_netlist.py from {', '.join(sources)}.", ""]

    counts = Counter((delta.purpose[name], cell.master) for name, cell in delta.cells.items())
    lines.append(f"Cells added: {len(delta.cells)}")
    lines.append(f"  {'purpose':<10} {'master':<26} {'count':>5}")
    purposes = ("register", "cone", "term", "tap") if delta.taps else ("register", "cone", "term")
    for purpose in purposes:
        for (kind, master), count in sorted(counts.items()):
            if kind == purpose:
                lines.append(f"  {purpose:<10} {master:<26} {count:>5}")
    for purpose in purposes:
        total = sum(count for (kind, _), count in counts.items() if kind == purpose)
        lines.append(f"  {purpose:<10} {'total':<26} {total:>5}")
    lines.append("")

    lines.append(f"Nets added: {len(delta.nets)}")
    lines.append("")
    lines.append(f"Pins reconnected: {len(delta.reconnect)}")
    for name, pin, net, old in delta.reconnect:
        lines.append(f"  {name}/{pin}: {old} -> {net}")
    lines.append("")
    lines.append(f"Cells removed: {len(delta.removed)}")
    lines += [f"  {name}" for name in delta.removed]
    lines.append("")
    lines.append(f"New registers: {len(new_registers)}")
    for (name, root), (_, domain) in zip(delta.clock, delta.scan):
        lines.append(f"  {name:<52} {delta.cells[name].master:<20} {domain:<9} {root}")
    lines.append("")
    if delta.taps:
        lines.append(f"Start nets read through a buffer at their driver: {len(delta.taps)}")
        for name, driver, net, slack in delta.taps:
            lines.append(f"  {net:<52} {slack:>7.1f} ps  {driver}")
        lines.append("")
    lines += notes
    lines.append("The delta leaves the new flops' SI open for the chain stitch. eco.v ties")
    lines.append(f"them low by one more cell, {PREFIX}scan_in_tie, so that the proofs can read it.")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_timing(path):
    timing = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 3:
                fail(f"{path}: line not understood: {line.strip()}")
            timing[words[0]] = float(words[2])
    if not timing:
        fail(f"{path}: no nets")
    return timing


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="release final netlist")
    parser.add_argument("--release-synth", required=True, help="release synthesis netlist")
    parser.add_argument("--eco-synth", required=True, help="ECO synthesis netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--change", type=int, choices=(1, 3), default=1)
    parser.add_argument("--timing", help="setup slack of the start's nets at SS")
    parser.add_argument("--tap-slack", type=float, help="least slack of a start net that takes a new load (ps)")
    parser.add_argument("--liberty", nargs="+", help="cell functions, for the error count's enable")
    args = parser.parse_args()

    global PREFIX
    PREFIX = f"eco{args.change}_"
    timing = None
    if args.change == 3:
        if args.timing is None or args.tap_slack is None or not args.liberty:
            fail("ECO 3 needs --timing, --tap-slack and --liberty")
        timing = read_timing(args.timing)

    random.seed(1)
    library = read_lef(args.lef)
    release = Netlist(args.release, library)
    release_synth = Netlist(args.release_synth, library)
    synth = Netlist(args.eco_synth, library)
    sources = [args.release, args.release_synth, args.eco_synth]

    # Registers
    # Every release register must be in both the release netlist and the ECO
    # synthesis under its own name.
    old_registers = set(release_synth.registers)
    if set(release.registers) != old_registers:
        missing = sorted(old_registers ^ set(release.registers))[:5]
        fail(f"release netlist and synthesis differ in registers: {missing}")
    if not old_registers <= set(synth.registers):
        missing = sorted(old_registers - set(synth.registers))[:5]
        fail(f"ECO synthesis lacks release registers: {missing}")
    new_registers = set(synth.registers) - old_registers

    delta = Delta(release)
    own_inputs = {"u_snapshot_core.error_full"} if args.change == 3 else set()
    new_outputs = add_registers(synth, release, delta, new_registers, timing, args.tap_slack, own_inputs)
    notes = []
    if args.change == 1:
        add_terms(release, delta, new_outputs)
    else:
        add_terms(release, delta, new_outputs, id_bits=({9, 12}, set()))
        functions = spare_eco.parse_liberty(args.liberty)
        spare_eco.compile_functions(functions)
        enable, term, polarity, moved = add_count_hold(release, delta, new_outputs, "u_snapshot_core.error_count",
                                                       "u_snapshot_core.error_full", functions)
        notes += [f"Error count enable: {enable} ({polarity}). Its descriptor term {term} takes the",
                  f"full register in one gate ahead of the count's pins: {', '.join(moved)}.", ""]

    os.makedirs(args.out, exist_ok=True)
    write_delta(os.path.join(args.out, "delta.tcl"), delta, sources)
    write_netlist(os.path.join(args.out, "eco.v"), release, delta, sources)
    write_report(os.path.join(args.out, "report.txt"), delta, new_registers, sources, args.change, notes)
    print(f"eco_netlist: {len(new_registers)} new registers, {len(delta.cells)} cells and "
          f"{len(delta.nets)} nets added, {len(delta.reconnect)} pins moved, "
          f"{len(delta.removed)} cells removed")


if __name__ == "__main__":
    main()
