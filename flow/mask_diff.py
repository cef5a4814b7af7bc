#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER_PROPERTIES = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")
THREADS = 4
TILE = 25.0  # um


class Unreadable(Exception):
    pass


# LAYER NAMES
def layer_names(path):
    if not os.path.isfile(path):
        return {}, f"no layer properties file {path}"
    try:
        tree = ElementTree.parse(path)
    except (ElementTree.ParseError, OSError) as error:
        return {}, f"{path} does not read: {error}"
    names = {}
    for properties in tree.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", properties.findtext("source", ""))
        if not source:
            continue
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name", "")).strip()
        if name:
            names[(int(source.group(1)), int(source.group(2)))] = " ".join(name.split())
    if not names:
        return {}, f"{path} names no layer"
    return names, None


def matches(key, name, wanted):
    number = f"{key[0]}/{key[1]}"
    words = name.lower().split()
    return wanted == number or (words and (wanted.lower() == words[0] or wanted.lower() == " ".join(words)))


# LAYOUTS
def read_layout(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path} does not read as a layout: {str(error).splitlines()[0]}")
    return layout


def top_cell(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise Unreadable(f"{path} holds no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        listed = ", ".join(cell.name for cell in tops[:10]) or "none"
        raise Unreadable(f"{path} has {len(tops)} top cells ({listed}), so name one with --top")
    return tops[0]


def used_layers(layout, cell):
    used = set()
    for index in layout.layer_indexes():
        if not cell.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            used.add((info.layer, info.datatype))
    return used


def has_geometry(cell, index):
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.SAll & ~db.Shapes.STexts
    return not shapes.at_end()


# Flat XOR in tiles on several threads. It ran faster than deep regions on two tops whose
# partitions differ, which is where the time goes.
def compare(first, first_top, second, second_top, keys):
    rows = []
    for key in keys:
        started = time.time()
        info = db.LayerInfo(*key)
        processor = db.TilingProcessor()
        processor.threads = THREADS
        processor.dbu = first.dbu
        processor.tile_size(TILE, TILE)
        processor.input("first", first, first_top.cell_index(), first.layer(info))
        processor.input("second", second, second_top.cell_index(), second.layer(info))
        difference = db.Region()
        processor.output("difference", difference)
        processor.queue("_output(difference, first ^ second)")
        processor.execute(f"XOR {key[0]}/{key[1]}")
        geometry = has_geometry(first_top, first.layer(info)) or has_geometry(second_top, second.layer(info))
        area = difference.area() * first.dbu * first.dbu
        polygons = difference.merged().count()
        rows.append((key, geometry, area, polygons, time.time() - started))
    return rows


# TABLES
HEADER = ("layer", "name", "result", "XOR um2", "polygons")


def table_rows(rows, names):
    lines = []
    for key, geometry, area, polygons, _ in rows:
        result = "differs" if polygons else "same" if geometry else "texts only"
        lines.append((f"{key[0]}/{key[1]}", names.get(key, "-"), result, f"{area:.4f}", str(polygons)))
    return lines


def rst_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="GDS of the first layout")
    parser.add_argument("second", help="GDS of the second layout")
    parser.add_argument("--top", help="top cell, the first layout's only top cell by default")
    parser.add_argument("--rst", help="reStructuredText table to write")
    parser.add_argument("--expect-only", help="comma-separated layers (M2, V1, 20/0) that alone may differ")
    parser.add_argument("--layer-properties", default=LAYER_PROPERTIES, help="KLayout layer properties naming the layers")
    args = parser.parse_args()

    started = time.time()
    names, problem = layer_names(args.layer_properties)
    if problem:
        print(f"layer names: none, numbers only ({problem})")
    try:
        first = read_layout(args.first)
        second = read_layout(args.second)
        first_top = top_cell(first, args.first, args.top)
        second_top = top_cell(second, args.second, first_top.name)
        if abs(first.dbu - second.dbu) > 1e-12:
            raise Unreadable(f"database units differ ({first.dbu} and {second.dbu} um)")

        expected = None
        if args.expect_only is not None:
            wanted = [item.strip() for item in args.expect_only.split(",") if item.strip()]
            if not wanted:
                raise Unreadable("--expect-only names no layer")
            for item in wanted:
                if not re.fullmatch(r"\d+/\d+", item) and not any(matches(key, name, item) for key, name in names.items()):
                    raise Unreadable(f"--expect-only layer {item} is not a layer number and has no name in the layer map")
            expected = wanted

        keys = sorted(used_layers(first, first_top) | used_layers(second, second_top))
        if not keys:
            raise Unreadable(f"no shapes on any layer under {first_top.name}")
        read_time = time.time() - started
        rows = compare(first, first_top, second, second_top, keys)
        if not any(row[1] for row in rows):
            raise Unreadable(f"only texts under {first_top.name}, no layer holds shapes")
    except Unreadable as error:
        print(f"MASKS FAIL: cannot compare: {error}")
        return 1

    lines = table_rows(rows, names)
    widths = [max(len(cell) for cell in column) for column in zip(HEADER, *lines)]
    print(f"top cell {first_top.name}: {args.first} against {args.second}")
    for line in [HEADER] + lines:
        print("  " + "  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    differing = [row for row in rows if row[3]]
    label = {row[0]: f"{row[0][0]}/{row[0][1]}" + (f" {names[row[0]]}" if row[0] in names else "") for row in rows}
    print(f"layers that differ ({len(differing)}): {', '.join(label[row[0]] for row in differing) or 'none'}")
    print(f"layers the same: {len(rows) - len(differing)} (texts are not compared, they make no mask)")
    slowest = max(rows, key=lambda row: row[4])
    print(f"run time {time.time() - started:.1f} s (reading {read_time:.1f} s, slowest layer {label[slowest[0]]} "
          f"{slowest[4]:.1f} s, flat XOR in {TILE:g} um tiles on {THREADS} threads)")

    if args.rst:
        with open(args.rst, "w") as channel:
            channel.write("\n".join(rst_table(HEADER, lines)) + "\n")
        print(f"wrote {args.rst}")

    if expected is not None:
        outside = [row[0] for row in differing
                   if not any(matches(row[0], names.get(row[0], ""), item) for item in expected)]
        if outside:
            print(f"MASKS FAIL: layers outside {','.join(expected)} differ: {', '.join(label[key] for key in outside)}")
            return 1
        print(f"MASKS PASS: only {','.join(expected)} may differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
