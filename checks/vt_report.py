#!/usr/bin/env python3
# ==============================================================================
# vt_report.py
# Vt shares by cell count and area
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_support  # noqa: E402

SLVT_MAX_PCT = 35.0
RVT_MIN_PCT = 30.0

VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def fail(message):
    check_support.fail("vt_report", message)


# ------------------------------------------------------------------------------
# LEF sizes
# ------------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "END" and words[1:] == [macro]:
                    macro = None
    return sizes, classes


# ------------------------------------------------------------------------------
# Instances from a DEF
# ------------------------------------------------------------------------------

def def_masters(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text,
                      re.MULTILINE | re.DOTALL)
    if not match:
        fail(f"{path} has no COMPONENTS section")
    declared = int(match.group(1))
    masters = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"unparsed component in {path}: {statement.strip()[:80]}")
        masters.append(words[2])
    if len(masters) != declared:
        fail(f"{path} declares {declared} components but lists {len(masters)}")
    return masters


# ------------------------------------------------------------------------------
# Shares
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Vt shares of a placed or synthesized design")
    parser.add_argument("design", help="DEF or Verilog netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--enforce", action="store_true", help="fail over the Vt limits")
    parser.add_argument("--label", default=None, help="name printed above the table")
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    if args.design.endswith(".def"):
        masters = def_masters(args.design)
    else:
        masters = [master for master, _ in check_support.netlist_instances("vt_report", args.design)]

    count = {vt: 0 for vt in VT_NAMES}
    area = {vt: 0.0 for vt in VT_NAMES}
    macros = 0
    for master in masters:
        if master not in sizes:
            fail(f"cell {master} is in no LEF given")
        if classes.get(master) == "BLOCK":
            macros += 1
            continue
        if check_support.PHYSICAL_ONLY.match(master):
            continue
        suffix = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not suffix:
            fail(f"cell {master} has no SLVT, LVT or RVT flavour")
        count[suffix.group(1)] += 1
        area[suffix.group(1)] += sizes[master]

    total_count = sum(count.values())
    total_area = sum(area.values())
    if total_count == 0:
        fail(f"{args.design} holds no logic cell")

    share = {vt: 100.0 * count[vt] / total_count for vt in VT_NAMES}
    area_share = {vt: 100.0 * area[vt] / total_area for vt in VT_NAMES}

    print(f"Vt shares of {args.label or args.design}")
    print(f"{'Vt':<6}{'Cells':>9}{'Cells %':>10}{'Area um2':>12}{'Area %':>9}")
    for vt in ("SL", "L", "R"):
        print(f"{VT_NAMES[vt]:<6}{count[vt]:>9}{share[vt]:>10.1f}{area[vt]:>12.1f}{area_share[vt]:>9.1f}")
    print(f"{'Total':<6}{total_count:>9}{100.0:>10.1f}{total_area:>12.1f}{100.0:>9.1f}")
    print(f"Macros left out: {macros}")

    misses = []
    if share["SL"] > SLVT_MAX_PCT:
        misses.append(f"SLVT {share['SL']:.1f}% of cells, limit {SLVT_MAX_PCT:.0f}%")
    if share["R"] < RVT_MIN_PCT:
        misses.append(f"RVT {share['R']:.1f}% of cells, floor {RVT_MIN_PCT:.0f}%")
    for miss in misses:
        print(f"Over the Vt limits: {miss}")
    if misses and args.enforce:
        fail("Vt mix not met")
    print("vt_report: PASS" if args.enforce else "vt_report: reported")


if __name__ == "__main__":
    main()
