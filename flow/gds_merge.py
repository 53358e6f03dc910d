# ==============================================================================
# gds_merge.py : routed DEF and kit cell layouts into one GDS
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="^$")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Reader settings
    # The layer map and the LEF/DEF options come from the platform's
    # technology file. Its LEF paths are relative to a folder of its own, so
    # every LEF is named here with its full path instead.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell layouts
    # Each cell that the DEF placed is emptied of its LEF abstract and takes
    # the drawn layout of the same name.
    placed = {layout.cell(index).name: index
              for index in top.called_cells()}
    filled = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - layout.dbu) > 1e-12:
            sys.exit(f"{path}: database unit {library.dbu}, layout {layout.dbu}")
        for cell in library.top_cells():
            if cell.name not in placed or cell.name in filled:
                continue
            target = layout.cell(placed[cell.name])
            target.clear()
            target.copy_tree(cell)
            filled.add(cell.name)

    # Cells without layout
    # Every placed LEF macro needs a drawn layout. Only the SRAMs may stay
    # empty, as black boxes.
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    allowed = re.compile(args.allow_empty)
    missing = sorted(name for name in placed
                     if name in macros and name not in filled
                     and not allowed.search(name))
    if missing:
        sys.exit("no layout for: " + " ".join(missing))

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    layout.write(args.out)
    print(f"{args.out}: top {top.name}, {len(filled)} cell layouts merged, "
          f"{len(placed) - len(filled)} other cells")


if __name__ == "__main__":
    main()
