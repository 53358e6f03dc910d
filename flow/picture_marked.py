#!/usr/bin/env python3
# ==============================================================================
# picture_marked.py : layout picture with the cells new since a start layout
# ==============================================================================
"""Draws the cells and macros of a placed DEF, with every cell that the start
DEF lacks in red, or, with --prefix, every cell whose name starts with the
prefix in yellow and those named in the --used list in red. Fill, decap and
tap cells are left out. Runs in a Python that has the klayout module."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")


def fail(message):
    sys.exit(f"picture_marked: {message}")


def sizes(lefs):
    found = {}
    for path in lefs:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            found[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return found


def components(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    if not units or not die or "\nCOMPONENTS" not in text:
        fail(f"{path} has no units, die area or components")
    scale = int(units.group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = {}
    for match in re.finditer(r"^    - (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) \S+", section, re.M):
        placed[match.group(1)] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale)
    if not placed:
        fail(f"{path} has no placed components")
    return [int(value) / scale for value in die.groups()], placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF to draw")
    parser.add_argument("--start", help="DEF whose cells are not marked")
    parser.add_argument("--prefix", help="mark the cells whose names start with it instead")
    parser.add_argument("--used", help="file of cell names, one a line, set apart among the marked")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    masters = sizes(args.lef)
    die, placed = components(args.layout)
    if bool(args.start) == bool(args.prefix):
        fail("give either --start or --prefix")
    start = components(args.start)[1] if args.start else {}
    used = set()
    if args.used:
        used = {line.split()[0] for line in open(args.used) if line.strip()}
        missing = used - set(placed)
        if missing:
            fail(f"used cells not in the layout: {sorted(missing)[:5]}")

    # Layers: die, start cells, macros, new cells
    layout = db.Layout()
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["die", "cell", "macro", "new", "used"], 1)}
    top.shapes(layers["die"]).insert(db.DBox(*die))
    marked = 0
    for name, (master, x, y) in placed.items():
        if PHYSICAL.match(master):
            continue
        if master not in masters:
            fail(f"no LEF size for {master}")
        width, height = masters[master]
        if master.startswith("fakeram"):
            kind = "macro"
        elif args.prefix and not name.startswith(args.prefix):
            kind = "cell"
        elif args.prefix:
            kind = "used" if name in used else "new"
            marked += 1
        elif name in start:
            kind = "cell"
        else:
            kind = "new"
            marked += 1
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))

    # Drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [("die", 0xff000000, 0xffc0c0c0, 1, 1),
              ("cell", 0xff707070, 0xff707070, 0, 1),
              ("macro", 0xffc8f090, 0xff202020, 0, 1),
              ("new", 0xffff3030, 0xffff3030, 0, 3)]
    if args.prefix:
        styles[3] = ("new", 0xffffd020, 0xffffd020, 0, 2)
        styles.append(("used", 0xffff3030, 0xffff3030, 0, 4))
    for kind, fill, frame, dither, width in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{list(layers).index(kind) + 1}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    box = db.DBox(*die).enlarged(2, 2)
    view.zoom_box(box)
    view.save_image(args.out, args.width, int(args.width * box.height() / box.width()))
    what = f"cells named {args.prefix}*, {len(used)} of them set apart," if args.prefix else "new cells"
    print(f"picture_marked: {marked} {what} marked in {args.out}")


if __name__ == "__main__":
    main()
