#!/usr/bin/env python3
# ==============================================================================
# held_layers_check.py : a metal-only change leaves the held mask layers alone
# ==============================================================================
"""Reads the layer-by-layer comparison of a base's GDS with a change's GDS
(flow/gds_layer_diff.py) and fails when a layer outside the given list of
layers that may change has changed, or when the table can't be read."""

import argparse
import sys

CHECK = "held_layers_check"


def fail(message):
    print(f"{CHECK}: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="changed_masks.txt of the change")
    parser.add_argument("--may-change", nargs="+", required=True,
                        help="layer names, as in the kit's layer properties, that the change may alter")
    args = parser.parse_args()

    try:
        lines = open(args.table).read().splitlines()
    except OSError as error:
        fail(f"can't read {args.table}: {error}")

    allowed = {name.replace(" ", "_") for name in args.may_change}
    rows = 0
    changed = []
    held = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or fields[4] not in ("same", "changed"):
            fail(f"{args.table}:{number}: unparsed line: {line}")
        try:
            int(fields[0])
            int(fields[1])
            float(fields[3])
        except ValueError:
            fail(f"{args.table}:{number}: unparsed line: {line}")
        rows += 1
        name = fields[2]
        if fields[4] == "changed":
            changed.append(name)
            if name not in allowed:
                held.append(f"{name} ({fields[3]} um2)")
    if rows == 0:
        fail(f"{args.table} holds no layer")
    for name in sorted(allowed):
        print(f"{'changed' if name in changed else 'same':8s} {name} (may change)")
    if held:
        fail(f"held layers changed: {', '.join(held)}")
    print(f"{CHECK}: PASS ({rows} layers compared, {len(changed)} changed, all of them among those that may change)")


if __name__ == "__main__":
    main()
