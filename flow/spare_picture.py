"""Picture of a finished layout with its spare clusters marked, from its GDS and DEF."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(spare_([^_\s]+)_\w+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
MARK_LAYER = (1000, 0)


def clusters(def_path):
    units = None
    boxes = {}
    try:
        text = open(def_path).read()
    except OSError as error:
        sys.exit(f"PICTURE FAIL: cannot read {def_path}: {error}")
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        sys.exit(f"PICTURE FAIL: no UNITS in {def_path}")
    units = float(match.group(1))
    for line in text.splitlines():
        match = COMPONENT.match(line)
        if not match:
            continue
        x, y = int(match.group(4)) / units, int(match.group(5)) / units
        box = boxes.setdefault(match.group(2), [x, y, x, y])
        box[0], box[1] = min(box[0], x), min(box[1], y)
        box[2], box[3] = max(box[2], x), max(box[3], y)
    if not boxes:
        sys.exit(f"PICTURE FAIL: no spare cells in {def_path}")
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyp", required=True, help="KLayout layer properties of the kit")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--height", type=int, default=1200, help="pixels")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"PICTURE FAIL: cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"PICTURE FAIL: no cell {args.top} in {args.gds}")

    # MARKS
    # A frame of 1.5 um around each cluster, on a layer of its own.
    marks = layout.layer(*MARK_LAYER)
    for tag, (x0, y0, x1, y1) in sorted(clusters(args.def_file).items()):
        outer = db.DBox(x0 - 1.5, y0 - 1.5, x1 + 2.5, y1 + 1.8)
        inner = db.DBox(x0 - 0.5, y0 - 0.5, x1 + 1.5, y1 + 0.8)
        frame = db.Region(outer.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu))
        top.shapes(marks).insert(frame)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.load_layer_props(args.lyp)
    mark = lay.LayerPropertiesNode()
    mark.source = f"{MARK_LAYER[0]}/{MARK_LAYER[1]}@1"
    mark.fill_color = 0xFF2020
    mark.frame_color = 0xFF2020
    mark.dither_pattern = 0
    view.insert_layer(view.end_layers(), mark)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    width = max(1, int(args.height * box.width() / box.height()))
    view.save_image(args.out, width, args.height)
    print(f"wrote {args.out}, {width} x {args.height} pixels")


if __name__ == "__main__":
    main()
