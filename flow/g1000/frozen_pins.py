#!/usr/bin/env python3
"""Writes the outline and signal pins of a finished layout as floorplan commands."""
import argparse
import re
import sys

ROTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die or int(die.group(1)) or int(die.group(2)):
        sys.exit(f"{args.def_file}: no outline from the origin")
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"{args.def_file}: no PINS section")

    lines = [
        f"set die_width {int(die.group(3)) / units}",
        f"set die_height {int(die.group(4)) / units}",
        "set frozen_pins {",
    ]
    count = 0
    for entry in section.group(2).split(";")[:-1]:
        name = re.search(r"-\s+(\S+)", entry).group(1)
        if re.search(r"\+ SPECIAL", entry):
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or not place:
            sys.exit(f"{args.def_file}: pin {name} has {len(shapes)} shapes or no place")
        layer, x1, y1, x2, y2 = shapes[0][0], *map(int, shapes[0][1:])
        px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        rotate = ROTATIONS[orient]
        corners = [rotate(x1, y1), rotate(x2, y2)]
        xs = sorted(px + x for x, _ in corners)
        ys = sorted(py + y for _, y in corners)
        centre = ((xs[0] + xs[1]) / 2 / units, (ys[0] + ys[1]) / 2 / units)
        size = ((xs[1] - xs[0]) / units, (ys[1] - ys[0]) / units)
        lines.append(f"    {{{{{name}}} {layer} {{{centre[0]:g} {centre[1]:g}}} {{{size[0]:g} {size[1]:g}}}}}")
        count += 1
    if count == 0:
        sys.exit(f"{args.def_file}: no signal pins")
    lines.append("}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{count} pins and the outline of {args.def_file}")


if __name__ == "__main__":
    main()
