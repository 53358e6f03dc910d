#!/usr/bin/env python3
# ==============================================================================
# derive_outline.py
# Outline, regions, macro origins and north pin stretches of a derivative
# ==============================================================================
# Reads the table of placed cell area by region (flow/region_area.tcl) of the
# layout that the derivative implements again, and the macros' LEF sizes, and
# writes an outline file with the variables of flow/outline.tcl. The method is
# the specification's (compact derivative, outline):
#
#   1. Each region gets the width whose rows hold its cell area at the
#      derivative's local density limit. A macro block's width is its two
#      macros plus a pin channel; the channel is the wider of the one its
#      cells need and the one that the pins' escapes need.
#   2. The core width is the sum of the region widths, but at least the
#      minimum that keeps the outermost bump's straps on the block. Width above
#      the sum goes to the regions in proportion to their cell area, so that
#      they end at one local density.
#   3. Widths are rounded up to whole sites; the last region takes the
#      rounding.
#
# The core height, the die margin, the macro rows and the gap between the
# blocks are release 1.0's.

import argparse
import math
import re
import sys


def fail(message):
    print(f"derive_outline: FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Fixed geometry of the block (release 1.0, specification section 11)
# ------------------------------------------------------------------------------
SITE = 0.054            # site width, um
ROW = 0.27              # row height, um
MARGIN = 2.160          # die margin on every side, um
CORE_HEIGHT = 88.020    # 326 rows
HALO = 1.2              # rows end this far from a macro
GAP = 2.430             # between the coefficient block's and record block's macro backs
BANK1_Y = 45.360        # bank 1 origin, 20 steps of 2.16 um above the core edge

# M9 straps as flow/pdn.tcl lays them: each net on a pitch of a seventh of the
# 40 um bump pitch, VDD through the VDD bump centres at x = 20 + 40i um, VSS
# half a strap pitch further, 1.6 um wide
STRAP_PITCH = 40.0 / 7
STRAP_WIDTH = 1.6
STRAP_X = {"VDD": 20.0, "VSS": 20.0 + STRAP_PITCH / 2}

REGIONS = ["input", "coefficient", "gap", "record", "unroller", "interpolator"]

# Macro pairs of the two macro blocks: (lo, hi, LEF cell, origin y)
PAIRS = {
    "coefficient": [("u_coef_lo", "u_coef_hi", "fakeram_256x128", MARGIN)],
    "record": [("u_bank0_lo", "u_bank0_hi", "fakeram7_256x32", MARGIN),
               ("u_bank1_lo", "u_bank1_hi", "fakeram7_256x32", BANK1_Y)],
}


def sites(width):
    return math.floor(width / SITE + 1e-6)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_table(path):
    regions = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6:
            fail(f"unparsed line in {path}: {line}")
        name, west, east, area, rows, cells = words
        regions[name] = {"area": float(area), "cells": int(cells),
                         "width": float(east) - float(west)}
    missing = [name for name in REGIONS if name not in regions]
    if missing:
        fail(f"{path} lacks the regions {missing}")
    return regions


def read_macro(path, cell):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    macro = re.search(rf"^MACRO {cell}\b(.*?)^END {cell}", text, re.M | re.S)
    if not macro:
        fail(f"{path} has no MACRO {cell}")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(1))
    if not size:
        fail(f"MACRO {cell} in {path} has no SIZE")
    # Signal pins and the height over which they stand, on the west edge
    pins = 0
    low, high = None, None
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(1), re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        pins += 1
        for rect in re.finditer(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin.group(2)):
            y = (float(rect.group(2)) + float(rect.group(4))) / 2
            low = y if low is None else min(low, y)
            high = y if high is None else max(high, y)
    if not pins:
        fail(f"MACRO {cell} in {path} has no signal pin")
    return {"width": float(size.group(1)), "height": float(size.group(2)),
            "pins": pins, "pitch": (high - low) / (pins - 1)}


# ------------------------------------------------------------------------------
# Rows of a region
# ------------------------------------------------------------------------------
# Rows of a plain region lose a halo where a macro stands next to it. A macro
# block's rows are its channel between the halos, over the core height, and
# the whole rows above its macros' halo.
def rows_above(top):
    first = math.ceil((top + HALO - MARGIN) / ROW - 1e-6)
    return max(0, round(CORE_HEIGHT / ROW) - first) * ROW


# The grid generator removes row pieces that a net's M9 strap can't reach.
# Rows from the core's west edge reach a net whose nearest strap crosses that
# edge, and otherwise must hold the net's first strap at its full width. So
# the input strip is at least that wide, plus the halo of the macro that ends
# it.
def strap_rows_end():
    end = MARGIN
    for net, x in STRAP_X.items():
        first = x - math.floor((x - MARGIN) / STRAP_PITCH) * STRAP_PITCH
        if first - STRAP_WIDTH / 2 < MARGIN:
            continue
        end = max(end, first + STRAP_WIDTH / 2)
    return end


def plain_rows(width, halos):
    return max(0.0, width - halos * HALO) * CORE_HEIGHT


def block_rows(channel, block, macros):
    lo, hi, cell, y = PAIRS[block][-1]
    top = y + macros[cell]["height"]
    pair = 2 * macros[cell]["width"]
    return max(0.0, channel - 2 * HALO) * CORE_HEIGHT + rows_above(top) * pair


def block_width(block, macros, channel):
    cell = PAIRS[block][0][2]
    return 2 * macros[cell]["width"] + channel


# Halos that fall in each plain region: the input strip ends at a macro, the
# unroller starts at one, and the interpolator touches none.
HALOS = {"input": 1, "unroller": 1, "interpolator": 0}


# ------------------------------------------------------------------------------
# Derivation
# ------------------------------------------------------------------------------
def channel_for(block, area, density, macros):
    # Channel whose rows hold the area at the density
    need = area / density
    lo, hi, cell, y = PAIRS[block][-1]
    above = rows_above(y + macros[cell]["height"]) * 2 * macros[cell]["width"]
    return max(0.0, need - above) / CORE_HEIGHT + 2 * HALO


def escape_channel(block, macros, pitch_m5):
    # Both macros' pins face the channel. Each pin drops from M4 to M5 in its
    # own M5 track outside the halo, two pins of a facing pair side by side,
    # so the channel takes the halos and two M5 tracks for every pin that
    # stands within one M5 pitch of the next on the same edge.
    cell = PAIRS[block][0][2]
    crowding = math.ceil(pitch_m5 / macros[cell]["pitch"])
    return 2 * HALO + 2 * crowding * pitch_m5


def widths_at(density, areas, macros, escapes):
    widths = {}
    for region in ("input", "unroller", "interpolator"):
        widths[region] = areas[region] / density / CORE_HEIGHT + HALOS[region] * HALO
    widths["input"] = max(widths["input"], strap_rows_end() + HALO - MARGIN)
    channels = {}
    for block in ("coefficient", "record"):
        channels[block] = max(channel_for(block, areas[block], density, macros), escapes[block])
        widths[block] = block_width(block, macros, channels[block])
    widths["gap"] = GAP
    return widths, channels


def derive(areas, macros, density, min_core, max_core, pitch_m5):
    escapes = {block: escape_channel(block, macros, pitch_m5) for block in PAIRS}
    widths, channels = widths_at(density, areas, macros, escapes)
    sum_at_limit = sum(widths.values())
    core = max(sum_at_limit, min_core)
    core = sites(core + SITE - 1e-6) * SITE if core > min_core else min_core
    if core > max_core + 1e-9:
        fail(f"the regions need a core of {core:.3f} um, over the {max_core} um that the die goal allows")

    # One density for every region whose width fills the core
    final_density = density
    if core > sum_at_limit + 1e-9:
        low, high = 0.05, density
        for _ in range(100):
            middle = (low + high) / 2
            trial, _ = widths_at(middle, areas, macros, escapes)
            if sum(trial.values()) > core:
                low = middle
            else:
                high = middle
        final_density = high
        widths, channels = widths_at(final_density, areas, macros, escapes)

    # Whole sites, the interpolator takes the rest
    bounds = []
    west = MARGIN
    for region in REGIONS:
        if region == "interpolator":
            east = MARGIN + core
        else:
            east = west + math.ceil(widths[region] / SITE - 1e-6) * SITE
        bounds.append((region, west, east))
        west = east
    return {"core": core, "sum": sum_at_limit, "density": final_density,
            "bounds": bounds, "channels": channels, "escapes": escapes}


# ------------------------------------------------------------------------------
# Macro origins and pin stretches
# ------------------------------------------------------------------------------
# Each lo macro stands at the west bound of its block, mirrored to face east,
# and each hi macro ends at the east bound, facing west, as in release 1.0.
def macro_origins(bounds, macros):
    by_name = {region: (west, east) for region, west, east in bounds}
    origins = []
    for block in ("coefficient", "record"):
        west, east = by_name[block]
        for lo, hi, cell, y in PAIRS[block]:
            width = macros[cell]["width"]
            hi_x = MARGIN + sites(east - width - MARGIN) * SITE
            origins.append((lo, west, y, "MY"))
            origins.append((hi, hi_x, y, "R0"))
    return origins


def region_rows(bounds, macros, origins):
    # Rows of each region in the derived outline, as region_area.tcl counts them
    rows = {}
    for region, west, east in bounds:
        width = east - west
        if region in PAIRS:
            lo, hi, cell, y = PAIRS[region][0]
            lo_x = [x for name, x, _, _ in origins if name == lo][0]
            hi_x = [x for name, x, _, _ in origins if name == hi][0]
            channel = hi_x - (lo_x + macros[cell]["width"])
            rows[region] = block_rows(channel, region, macros)
        elif region == "gap":
            rows[region] = 0.0
        else:
            rows[region] = plain_rows(width, HALOS[region])
    return rows


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="cell area by region of the layout implemented again")
    parser.add_argument("--release-table", required=True, help="the same of release 1.0 alone")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the two macros")
    parser.add_argument("--density", type=float, default=0.65, help="local density limit")
    parser.add_argument("--min-core", type=float, required=True, help="least core width, um")
    parser.add_argument("--max-core", type=float, required=True, help="greatest core width, um")
    parser.add_argument("--m5-pitch", type=float, default=0.048, help="M5 track pitch, um")
    parser.add_argument("--out", required=True, help="outline file to write")
    parser.add_argument("--source", required=True, help="what the tables were read from, for the header")
    args = parser.parse_args()

    table = read_table(args.table)
    release = read_table(args.release_table)
    macros = {}
    for cell in ("fakeram_256x128", "fakeram7_256x32"):
        found = [read_macro(path, cell) for path in args.lef if re.search(rf"\b{cell}\.lef$", path)]
        if len(found) != 1:
            fail(f"give one LEF file named {cell}.lef")
        macros[cell] = found[0]

    areas = {region: table[region]["area"] for region in REGIONS}
    result = derive(areas, macros, args.density, args.min_core, args.max_core, args.m5_pitch)
    origins = macro_origins(result["bounds"], macros)
    rows = region_rows(result["bounds"], macros, origins)
    core = result["core"]
    die_width = core + 2 * MARGIN
    die_height = CORE_HEIGHT + 2 * MARGIN
    by_name = {region: (west, east) for region, west, east in result["bounds"]}

    # Report
    print(f"cell area {sum(areas.values()):.1f} um2 (release 1.0 {sum(r['area'] for r in release.values()):.1f})")
    print(f"regions at {100 * args.density:.0f}%: core {result['sum']:.3f} um; least {args.min_core}, "
          f"greatest {args.max_core}")
    print(f"core {core:.3f} x {CORE_HEIGHT:.3f} um, die {die_width:.3f} x {die_height:.3f} um "
          f"= {die_width * die_height:.1f} um2, aspect {core / CORE_HEIGHT:.3f}, "
          f"one density {100 * result['density']:.1f}%")
    print(f"input strip: rows reach the M9 straps of both nets from {strap_rows_end() + HALO - MARGIN:.3f} um")
    for block in PAIRS:
        print(f"{block} channel: cells {result['channels'][block]:.2f} um, escapes {result['escapes'][block]:.2f} um")
    print(f"{'region':13s} {'west':>8s} {'east':>8s} {'width':>7s} {'release':>8s} {'cells':>8s} {'rows':>8s} {'density':>7s}")
    for region, west, east in result["bounds"]:
        density = 100 * areas[region] / rows[region] if rows[region] else 0.0
        print(f"{region:13s} {west:8.3f} {east:8.3f} {east - west:7.3f} {release[region]['width']:8.3f} "
              f"{areas[region]:8.1f} {rows[region]:8.1f} {density:6.1f}%")
    for name, x, y, orientation in origins:
        print(f"{name:11s} {x:8.3f} {y:7.3f} {orientation}")

    ring = by_name["coefficient"]
    datapath = (by_name["unroller"][0], by_name["interpolator"][1])
    with open(args.out, "w") as out:
        out.write(f"""# ==============================================================================
# outline.tcl : outline, region bounds and macro origins of the compact derivative
# ==============================================================================
# Generated by flow/derive_outline.py from {args.source}; do not edit.
# Method and figures: specification, compact derivative. Lengths are in um
# from the die origin, and a macro origin is the lower left corner of its
# placed box.
# Cell area {sum(areas.values()):.1f} um2; regions at {100 * args.density:.0f}% local density sum to
# {result['sum']:.3f} um; core {core:.3f} um, one density {100 * result['density']:.1f}%.

set outline_margin      {MARGIN:.3f}
set outline_core_width  {core:.3f}
set outline_core_height {CORE_HEIGHT:.3f}
set outline_die_width   {die_width:.3f}
set outline_die_height  {die_height:.3f}

# Regions, west to east
set outline_regions {{
""")
        for region, west, east in result["bounds"]:
            out.write(f"    {region:13s}{west:8.3f} {east:8.3f}\n")
        out.write("}\n\n# Macros\nset outline_macros {\n")
        for name, x, y, orientation in origins:
            out.write(f"    {name:11s}{x:8.3f} {y:7.3f} {orientation}\n")
        out.write("}\n\n# North pin stretches\n")
        out.write(f"set outline_ring_pins {{{ring[0]:.3f} {ring[1]:.3f}}}\n")
        out.write(f"set outline_core_pins {{{datapath[0]:.3f} {datapath[1]:.3f}}}\n")


if __name__ == "__main__":
    main()
