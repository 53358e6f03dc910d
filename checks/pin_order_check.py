#!/usr/bin/env python3
# ==============================================================================
# pin_order_check.py
# Edge pins of a placed derivative against release 1.0
# ==============================================================================

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

EDGES = ("west", "east", "north", "south")


class Unparsed(Exception):
    pass


def fail(message):
    print(f"pin_order_check: FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Placed DEF
# ------------------------------------------------------------------------------
# DEF pin shapes are drawn about the pin's placement point and turned by its
# orientation.
TURNS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def integer(text):
    try:
        return int(text)
    except ValueError:
        raise Unparsed(f"'{text}' is not an integer")


def argument(words, at):
    if at >= len(words) or words[at] in ("+", "(", ")"):
        raise Unparsed("a value is missing")
    return words[at]


def point(words, at):
    if words[at:at + 1] != ["("] or words[at + 3:at + 4] != [")"]:
        raise Unparsed("expected a point ( x y )")
    return integer(words[at + 1]), integer(words[at + 2]), at + 4


def read_def_pin(statement):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2 or words[0] != "-":
        raise Unparsed("a pin does not start with '- name'")
    pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
    ports = [{"shapes": [], "place": None}]
    at = 2
    while at < len(words):
        if words[at] != "+" or at + 1 == len(words):
            raise Unparsed(f"unexpected '{words[at]}'")
        keyword = words[at + 1]
        at += 2
        if keyword in ("NET", "DIRECTION"):
            argument(words, at)
            at += 1
        elif keyword == "USE":
            pin["use"] = argument(words, at)
            at += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
        elif keyword == "LAYER":
            layer = argument(words, at)
            x0, y0, at = point(words, at + 1)
            x1, y1, at = point(words, at)
            ports[-1]["shapes"].append((layer, x0, y0, x1, y1))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            x, y, at = point(words, at)
            if argument(words, at) not in TURNS:
                raise Unparsed("placement without a known orientation")
            ports[-1]["place"] = (x, y, words[at])
            at += 1
        else:
            raise Unparsed(f"keyword '{keyword}'")

    for port in ports:
        if port["shapes"] and port["place"] is None:
            raise Unparsed("shapes without a placement")
        if port["place"] is None:
            continue
        x, y, orientation = port["place"]
        turn = TURNS[orientation]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            pin["shapes"].append((layer, (min(ax, bx) + x, min(ay, by) + y,
                                          max(ax, bx) + x, max(ay, by) + y)))
    return pin


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"can't read {path}: {error}")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not units:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    if not die:
        fail(f"{path}: no rectangular DIEAREA")
    if not section:
        fail(f"{path}: no PINS section")

    pins = {}
    statements = [statement.strip() for statement in section.group(2).split(";")]
    for statement in statements:
        if not statement:
            continue
        try:
            pin = read_def_pin(statement)
        except Unparsed as error:
            fail(f"{path}: unparsed pin entry ({error}): {' '.join(statement.split())[:80]}")
        if pin["name"] in pins:
            fail(f"{path}: pin {pin['name']} appears twice")
        pins[pin["name"]] = pin
    if len(pins) != int(section.group(1)):
        fail(f"{path}: PINS {section.group(1)} announced, {len(pins)} read")
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins


# ------------------------------------------------------------------------------
# Reference LEF
# ------------------------------------------------------------------------------
# LEF lengths are in microns and must fall on the DEF grid.
def to_units(text, units, where):
    try:
        value = Decimal(text) * units
    except InvalidOperation:
        fail(f"{where}: unparsed number '{text}'")
    if not value.is_finite():
        fail(f"{where}: unparsed number '{text}'")
    if value != value.to_integral_value():
        fail(f"{where}: {text} um is off the grid of {units} units per micron")
    return int(value)


def read_lef(path, macro, units):
    try:
        with open(path) as handle:
            lines = [line.split("#")[0].strip() for line in handle]
    except OSError as error:
        fail(f"can't read {path}: {error}")

    die = None
    pins = {}
    pin = None
    layer = None
    in_macro = False
    for number, line in enumerate(lines, 1):
        words = line.rstrip(";").split()
        where = f"{path}:{number}"
        if not words:
            continue
        if words[0] in ("MACRO", "PIN", "USE", "LAYER") and len(words) < 2:
            fail(f"{where}: unparsed statement: {line[:60]}")
        if words[0] == "MACRO":
            in_macro = words[1] == macro
            continue
        if not in_macro:
            continue
        if pin is None:
            if words[0] == "END" and words[1:] == [macro]:
                in_macro = False
            elif words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    fail(f"{where}: unparsed SIZE")
                die = (0, 0, to_units(words[1], units, where), to_units(words[3], units, where))
            elif words[0] == "ORIGIN":
                if len(words) != 3 or any(to_units(value, units, where) for value in words[1:]):
                    fail(f"{where}: origin other than 0 0")
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"name": pin, "use": "SIGNAL", "shapes": []}
            continue
        if words[0] == "END" and words[1:] == [pin]:
            pin = None
        elif words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) != 5:
                fail(f"{where}: unparsed rectangle in pin {pin}")
            x0, y0, x1, y1 = (to_units(value, units, where) for value in words[1:5])
            pins[pin]["shapes"].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif words[0] == "PORT":
            layer = None
        elif words[0] in ("END", "DIRECTION", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                          "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL"):
            pass
        else:
            fail(f"{where}: unparsed statement in pin {pin}: {line[:60]}")
    if die is None:
        fail(f"{path} has no macro {macro} with a SIZE")
    return die, pins


# ------------------------------------------------------------------------------
# Edges
# ------------------------------------------------------------------------------
def signal_pins(pins):
    return {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}


def bounds(pin):
    boxes = [box for _, box in pin["shapes"]]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# A pin belongs to the edges that its shapes touch; exactly one is expected
def edge_of(pin, die):
    if not pin["shapes"]:
        return "unplaced"
    x0, y0, x1, y1 = bounds(pin)
    touched = [edge for edge, touches in zip(EDGES, (x0 <= die[0], x1 >= die[2], y1 >= die[3], y0 <= die[1]))
               if touches]
    return touched[0] if len(touched) == 1 else "+".join(touched) or "off the edges"


def placed_on(edge):
    return edge if edge in ("unplaced", "off the edges") else f"on {edge}"


def by_edge(pins, die):
    edges = {}
    for name, pin in pins.items():
        edges.setdefault(edge_of(pin, die), []).append(name)
    for edge, names in edges.items():
        if edge in EDGES:
            along = 1 if edge in ("west", "east") else 0
            names.sort(key=lambda name: (bounds(pins[name])[along], name))
    return edges


def shapes_in_place(edge, pin, reference, design_die, reference_die):
    shapes = sorted(pin["shapes"])
    wanted = sorted(reference["shapes"])
    if edge == "east":
        shapes = sorted((layer, (design_die[2] - box[2], box[1], design_die[2] - box[0], box[3]))
                        for layer, box in shapes)
        wanted = sorted((layer, (reference_die[2] - box[2], box[1], reference_die[2] - box[0], box[3]))
                        for layer, box in wanted)
    return shapes == wanted, shapes, wanted


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def describe(shapes):
    return ", ".join(f"{layer} {' '.join(str(value) for value in box)}" for layer, box in shapes)


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="PLACED_DEF")
    parser.add_argument("lef_file", metavar="REFERENCE_LEF")
    parser.add_argument("--macro", default="feldspar_fti")
    args = parser.parse_args()

    units, design_die, design_pins = read_def(args.def_file)
    reference_die, reference_pins = read_lef(args.lef_file, args.macro, units)
    design = signal_pins(design_pins)
    reference = signal_pins(reference_pins)
    if not reference:
        fail(f"{args.lef_file}: macro {args.macro} has no signal pins")
    design_edges = by_edge(design, design_die)
    reference_edges = by_edge(reference, reference_die)

    faults = {edge: [] for edge in EDGES}
    stray = []
    for name, pin in reference.items():
        edge = edge_of(pin, reference_die)
        if edge not in EDGES:
            fail(f"{args.lef_file}: reference pin {name} is {placed_on(edge)}")
        if name not in design:
            faults[edge].append(f"{name} missing")
        elif edge_of(design[name], design_die) != edge:
            faults[edge].append(f"{name} {placed_on(edge_of(design[name], design_die))}")
    for name, pin in design.items():
        edge = edge_of(pin, design_die)
        if name not in reference:
            (faults[edge] if edge in EDGES else stray).append(f"{name} not in the reference")
        elif edge in EDGES and edge_of(reference[name], reference_die) != edge:
            faults[edge].append(f"{name} is on {edge_of(reference[name], reference_die)} in the reference")

    for edge in EDGES:
        names = design_edges.get(edge, [])
        wanted = reference_edges.get(edge, [])
        for index, (name, wanted_name) in enumerate(zip(names, wanted)):
            if name != wanted_name:
                faults[edge].append(f"order at {index}: {name} where the reference has {wanted_name}")
                break
        if edge in ("west", "east"):
            for name in names:
                if name not in reference or edge_of(reference[name], reference_die) != edge:
                    continue
                same, shapes, wanted_shapes = shapes_in_place(edge, design[name], reference[name],
                                                              design_die, reference_die)
                if not same:
                    frame = " from the east edge" if edge == "east" else ""
                    faults[edge].append(f"{name} {describe(shapes)}{frame}, "
                                        f"reference {describe(wanted_shapes)}")

    for edge in EDGES:
        count = f"{len(design_edges.get(edge, []))} pins, reference {len(reference_edges.get(edge, []))}"
        if faults[edge]:
            print(f"FAIL  {edge:<6} {count}, {plural(len(faults[edge]), 'difference')}, "
                  f"first: {faults[edge][0]}")
        else:
            print(f"ok    {edge:<6} {count}, same order{' and places' if edge in ('west', 'east') else ''}")
    if stray:
        print(f"FAIL  other  {plural(len(stray), 'pin')} on no single edge, first: {stray[0]}")

    total = sum(len(found) for found in faults.values()) + len(stray)
    if total:
        print(f"pin_order_check: FAIL ({plural(total, 'difference')} from {args.lef_file})")
        sys.exit(1)
    print(f"pin_order_check: PASS ({len(design)} signal pins as in {args.lef_file})")


if __name__ == "__main__":
    main()
