"""Merge a routed DEF with the cells' GDS into one GDS, by the platform's KLayout technology."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology, for its DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files that hold the cells' layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so absolute ones are given instead.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # Each LEF macro that the DEF placed is drawn anew from the first GDS file that holds it. Vias
    # and the DEF's own cells stay as read.
    macros = set()
    for path in args.lef[1:]:
        with open(path) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append((path, library))
    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
    placed = {instance.cell_index for instance in top.each_inst() if instance.cell.name in macros}
    missing, empty = [], []
    for index in sorted(placed):
        cell = layout.cell(index)
        name = cell.name
        source = next((library.cell(name) for _, library in libraries if library.has_cell(name)), None)
        cell.clear()
        if source is not None:
            cell.copy_tree(source)
        elif allow_empty and allow_empty.fullmatch(name):
            empty.append(name)
        else:
            missing.append(name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    if empty:
        print(f"left empty, with no layout: {' '.join(sorted(empty))}")

    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.is_top():
            sys.exit(f"cell {cell.name} is placed nowhere in {args.top}")
    layout.write(args.out)
    print(f"wrote {args.out}: {len(placed)} masters, {top.child_instances()} instances")


if __name__ == "__main__":
    main()
