#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
CELL_LEFS = [os.path.join(KIT_LEF, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]

# SPARE NAMES
KINDS = ("inv", "nand", "nor", "and", "or", "ao", "oai", "xor", "buf", "ff", "tielo", "tiehi")
SPARE = re.compile(r"^spare_([^_]+)_(%s)(\d+)$" % "|".join(KINDS))
KIND_MASTER = {
    "inv": r"INV\w*_ASAP7_75t_L",
    "nand": r"NAND\d\w*_ASAP7_75t_L",
    "nor": r"NOR\d\w*_ASAP7_75t_L",
    "and": r"AND\d\w*_ASAP7_75t_L",
    "or": r"OR\d\w*_ASAP7_75t_L",
    "ao": r"AO\d\w*_ASAP7_75t_L",
    "oai": r"OAI\d\w*_ASAP7_75t_L",
    "xor": r"XOR\d\w*_ASAP7_75t_L",
    "buf": r"BUF\w*_ASAP7_75t_L",
    "ff": r"SDFH\w*_ASAP7_75t_L",
    "tielo": r"TIELO\w*_ASAP7_75t_(R|L|SL)",
    "tiehi": r"TIEHI\w*_ASAP7_75t_(R|L|SL)",
}

# Physical-only cells stay out of the cell count and area.
LEFT_OUT = re.compile(r"^(FILLER|DECAP|TAPCELL)")
LEFT_OUT_TEXT = "FILLER*, DECAP*, TAPCELL*"

GRID = 1.0  # um between sample points of the core

SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES",
    "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "STYLES",
}
IGNORED = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "DIEAREA", "TRACKS", "GCELLGRID",
           "HISTORY", "COMPONENTMASKSHIFT"}
PLACEMENT = re.compile(r" \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)(?= |$)")
ATTRIBUTE = re.compile(r" \+ (SOURCE \w+|WEIGHT \d+|UNPLACED|HALO (SOFT )?-?\d+ -?\d+ -?\d+ -?\d+)(?= |$)")
ROW = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (N|S|E|W|FN|FS|FE|FW)(?: DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?)?(?: \+ PROPERTY .*)?$")


class Unparsed(Exception):
    pass


# LEF
def read_lef(path, masters, sites):
    if not os.path.isfile(path):
        raise Unparsed(f"missing LEF {path}")
    macro = site = None
    in_pin = False
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, site, in_pin = words[1], None, False
                masters[macro] = {"class": None, "size": None}
            elif words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif words[0] == "SIZE" and (macro or site):
                if len(words) < 4 or words[2] != "BY":
                    raise Unparsed(f"{path}:{number}: {line.strip()}")
                size = (float(words[1]), float(words[3]))
                if macro:
                    masters[macro]["size"] = size
                else:
                    sites[site] = size
            elif words[0] == "CLASS" and macro and not in_pin:
                masters[macro]["class"] = words[1]
            elif words[0] == "PIN" and macro:
                in_pin = True
            elif words[0] == "END" and len(words) > 1:
                if macro and words[1] == macro:
                    if masters[macro]["size"] is None:
                        raise Unparsed(f"{path}: macro {macro} has no SIZE")
                    macro = None
                elif site and words[1] == site:
                    site = None
                elif in_pin:
                    in_pin = False


# DEF
def component(statement, path, layout):
    words = statement[:-1].split()
    if len(words) < 3 or words[0] != "-":
        raise Unparsed(f"{path}: unparsed component: {statement[:120]}")
    name, master = words[1], words[2]
    rest = " " + " ".join(words[3:])
    place = PLACEMENT.search(rest)
    if place:
        rest = rest[:place.start()] + rest[place.end():]
    if ATTRIBUTE.sub("", rest).strip() or PLACEMENT.search(rest):
        raise Unparsed(f"{path}: unparsed component: {statement[:120]}")
    if place:
        status, x, y, orient = place.groups()
        layout["components"][name] = (master, status, int(x), int(y), orient)
    else:
        layout["components"][name] = (master, "UNPLACED", 0, 0, "N")


def top_statement(statement, path, layout):
    words = statement.split()
    if words[0] == "UNITS":
        if words[1:3] != ["DISTANCE", "MICRONS"]:
            raise Unparsed(f"{path}: unparsed statement: {statement[:120]}")
        layout["dbu"] = int(words[3])
    elif words[0] == "ROW":
        match = ROW.match(statement.rstrip(" ;"))
        if not match:
            raise Unparsed(f"{path}: unparsed row: {statement[:120]}")
        _, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        layout["rows"].append((site, int(x), int(y), orient, int(count_x or 1), int(count_y or 1),
                               int(step_x or 0), int(step_y or 0)))
    elif words[:2] == ["END", "DESIGN"]:
        layout["complete"] = True
    elif words[0] not in IGNORED:
        raise Unparsed(f"{path}: unparsed statement: {statement[:120]}")


def read_def(path):
    if not os.path.isfile(path):
        raise Unparsed(f"missing DEF {path}")
    layout = {"dbu": None, "rows": [], "components": {}, "complete": False}
    section = None
    declared = 0
    has_components = False
    text = ""
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section:
                if words[:2] == ["END", section]:
                    if section == "COMPONENTS":
                        if text.strip():
                            raise Unparsed(f"{path}:{number}: unterminated component {text.strip()[:120]}")
                        if len(layout["components"]) != declared:
                            raise Unparsed(f"{path}: COMPONENTS declares {declared} and holds {len(layout['components'])}")
                    section = None
                elif section == "COMPONENTS":
                    text += " " + line.strip()
                    if text.endswith(";"):
                        component(" ".join(text.split()), path, layout)
                        text = ""
                continue
            if not text and words[0] in SECTIONS:
                section = words[0]
                if section == "COMPONENTS":
                    if has_components:
                        raise Unparsed(f"{path}:{number}: a second COMPONENTS section")
                    has_components = True
                    if len(words) != 3 or not words[1].isdigit():
                        raise Unparsed(f"{path}:{number}: {line.strip()}")
                    declared = int(words[1])
                continue
            text += " " + line.strip()
            if text.endswith(";") or text.strip() == "END DESIGN":
                top_statement(" ".join(text.split()), path, layout)
                text = ""
    if section or text.strip():
        raise Unparsed(f"{path}: cut short inside {section or text.strip()[:60]}")
    if not layout["complete"]:
        raise Unparsed(f"{path}: no END DESIGN, cut short")
    if not has_components:
        raise Unparsed(f"{path}: no COMPONENTS section")
    if layout["dbu"] is None:
        raise Unparsed(f"{path}: no UNITS statement")
    return layout


# GEOMETRY
def footprint(entry, masters, dbu):
    master, status, x, y, orient = entry
    width, height = masters[master]["size"]
    width, height = round(width * dbu), round(height * dbu)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def row_boxes(layout, sites):
    boxes = []
    for site, x, y, orient, count_x, count_y, step_x, step_y in layout["rows"]:
        if site not in sites:
            raise Unparsed(f"site {site} of a row is in no LEF read")
        width, height = (round(value * layout["dbu"]) for value in sites[site])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    if not boxes:
        raise Unparsed("no ROW statements, so the core is unknown")
    return boxes


# Farthest sample point of the rows, outside every block, from its nearest cluster centre.
def farthest_point(rows, blocks, centres, dbu):
    step = round(GRID * dbu)
    left = min(box[0] for box in rows)
    bottom = min(box[1] for box in rows)
    spans = defaultdict(list)
    for lx, ly, ux, uy in rows:
        for index in range(math.ceil((ly - bottom) / step), (uy - bottom) // step + 1):
            spans[index].append((lx, ux))

    worst, where, points = -1.0, None, 0
    for index in sorted(spans):
        y = bottom + index * step
        cuts = [(lx, ux) for lx, ly, ux, uy in blocks if ly < y < uy]
        across = [(cx, (y - cy) ** 2) for cx, cy in centres]
        seen = set()
        for lx, ux in spans[index]:
            for column in range(math.ceil((lx - left) / step), (ux - left) // step + 1):
                if column in seen:
                    continue
                seen.add(column)
                x = left + column * step
                if any(cut_lx < x < cut_ux for cut_lx, cut_ux in cuts):
                    continue
                points += 1
                nearest = min((x - cx) ** 2 + dy for cx, dy in across)
                if nearest > worst:
                    worst, where = nearest, (x, y)
    if not points:
        raise Unparsed("no sample point of the core lies outside the blocks")
    return math.sqrt(worst) / dbu, (where[0] / dbu, where[1] / dbu), points


# LEVELS
def spares_of(layout, path):
    found = {}
    for name, entry in layout["components"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            raise Unparsed(f"{path}: spare name {name} does not read as spare_<tag>_<kind><n>")
        found[name] = (match.group(1), match.group(2), entry)
    return found


def measure(level, path, masters, sites):
    layout = read_def(path)
    dbu = layout["dbu"]
    breaches = []
    for name, (master, *_) in layout["components"].items():
        if master not in masters:
            raise Unparsed(f"{path}: master {master} of {name} is in no LEF read")

    blocks, cells = [], []
    for name, entry in layout["components"].items():
        master = entry[0]
        if masters[master]["class"] in ("BLOCK", "RING", "PAD", "COVER"):
            blocks.append(footprint(entry, masters, dbu))
        elif not LEFT_OUT.match(master):
            cells.append(name)
    if not cells:
        raise Unparsed(f"{path}: no standard cells")

    spares = spares_of(layout, path)
    if not spares:
        raise Unparsed(f"{path}: no spare cells")
    members = defaultdict(list)
    kinds = Counter()
    for name, (tag, kind, entry) in sorted(spares.items()):
        master, status = entry[0], entry[1]
        if LEFT_OUT.match(master) or masters[master]["class"] != "CORE":
            breaches.append(f"{level}: {name} is a {master}, not a standard cell")
            continue
        if not re.fullmatch(KIND_MASTER[kind], master):
            breaches.append(f"{level}: {name} is a {master}, not of its kind {kind}")
        if status == "UNPLACED":
            breaches.append(f"{level}: {name} is not placed")
            continue
        lx, ly, ux, uy = footprint(entry, masters, dbu)
        members[tag].append(((lx + ux) / 2, (ly + uy) / 2))
        kinds[kind] += 1
    if breaches:
        return None, breaches

    def area(names):
        total = 0.0
        for name in names:
            width, height = masters[layout["components"][name][0]]["size"]
            total += width * height
        return total

    centres = [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for points in members.values()]
    distance, point, samples = farthest_point(row_boxes(layout, sites), blocks, centres, dbu)
    cell_area, spare_area = area(cells), area(spares)
    result = {
        "level": level,
        "clusters": len(members),
        "spares": len(spares),
        "cells": len(cells),
        "cell_share": 100.0 * len(spares) / len(cells),
        "spare_area": spare_area,
        "cell_area": cell_area,
        "area_share": 100.0 * spare_area / cell_area,
        "distance": distance,
        "point": point,
        "samples": samples,
        "kinds": kinds,
        "spare_entries": {name: entry for name, (_, _, entry) in spares.items()},
    }
    return result, breaches


# The spare stage writes FIRM, which the later stages may turn into FIXED and nothing else.
def same_status(before, after):
    if before == "FIRM":
        return after in ("FIRM", "FIXED")
    return before in ("PLACED", "FIXED") and after == before


def compare(level, start_path, finished):
    start = spares_of(read_def(start_path), start_path)
    if not start:
        raise Unparsed(f"{start_path}: no spare cells")
    start = {name: entry for name, (_, _, entry) in start.items()}
    lost = sorted(set(start) - set(finished))
    added = sorted(set(finished) - set(start))
    changed = []
    for name in sorted(set(start) & set(finished)):
        old, new = start[name], finished[name]
        if old[0] != new[0] or old[2:] != new[2:] or not same_status(old[1], new[1]):
            changed.append(f"{name} ({old[0]} {old[1]} {old[2]} {old[3]} {old[4]} -> {new[0]} {new[1]} {new[2]} {new[3]} {new[4]})")
    unchanged = len(start) - len(lost) - len(changed)
    print(f"{level}: spares unchanged: {unchanged}")
    breaches = []
    for label, names in (("lost", lost), ("added", added), ("changed", changed)):
        if names:
            shown = ", ".join(names[:20]) + (f" and {len(names) - 20} more" if len(names) > 20 else "")
            breaches.append(f"{level}: spares {label} ({len(names)}): {shown}")
    return breaches


# TABLES
SUMMARY = ("level", "clusters", "spares", "cells", "share %", "spare um2", "cell um2", "area %", "farthest um", "at x, y um")


def summary_row(result):
    return (result["level"], str(result["clusters"]), str(result["spares"]), str(result["cells"]),
            f"{result['cell_share']:.2f}", f"{result['spare_area']:.2f}", f"{result['cell_area']:.2f}",
            f"{result['area_share']:.2f}", f"{result['distance']:.1f}",
            f"{result['point'][0]:.1f}, {result['point'][1]:.1f}")


def print_level(result):
    rows = list(zip(SUMMARY[1:], summary_row(result)[1:]))
    rows += [(f"kind {kind}", str(result["kinds"][kind])) for kind in KINDS]
    width = max(len(label) for label, _ in rows)
    print(f"{result['level']}: {result['samples']} core points sampled")
    for label, value in rows:
        print(f"  {label.ljust(width)}  {value}")


def rst_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def write_rst(path, results):
    lines = rst_table(SUMMARY, [summary_row(result) for result in results])
    lines += ["", f"Cells leave out the blocks and the masters {LEFT_OUT_TEXT}. "
              f"The farthest point is sampled on a {GRID:g} um grid of the rows outside the blocks.", ""]
    lines += rst_table(("level",) + KINDS, [(result["level"],) + tuple(str(result["kinds"][kind]) for kind in KINDS)
                                            for result in results])
    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")


def pairs(values, option):
    parsed = []
    for value in values or []:
        level, separator, path = value.partition("=")
        if not separator or not level or not path:
            raise Unparsed(f"{option} {value} is not LEVEL=DEF")
        parsed.append((level, path))
    return parsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", metavar="LEVEL=DEF", help="finished DEF of each level")
    parser.add_argument("--lef", nargs="+", default=[], help="block and macro LEFs, the kit's cell LEFs are always read")
    parser.add_argument("--start", nargs="+", default=[], metavar="LEVEL=DEF", help="DEF written by the spare stage")
    parser.add_argument("--rst", help="reStructuredText tables to write")
    args = parser.parse_args()

    breaches, results = [], []
    try:
        levels = pairs(args.levels, "level")
        starts = pairs(args.start, "--start")
        masters, sites = {}, {}
        for path in CELL_LEFS + args.lef:
            read_lef(path, masters, sites)
        finished_levels = dict(levels)
        for level, _ in starts:
            if level not in finished_levels:
                raise Unparsed(f"--start names level {level}, which has no finished DEF")
        start_paths = dict(starts)

        print(f"cells leave out the blocks and the masters {LEFT_OUT_TEXT}")
        for level, path in levels:
            result, found = measure(level, path, masters, sites)
            breaches += found
            if result is None:
                continue
            results.append(result)
            print_level(result)
            if level in start_paths:
                breaches += compare(level, start_paths[level], result["spare_entries"])
        if args.rst and results:
            write_rst(args.rst, results)
            print(f"wrote {args.rst}")
    except (Unparsed, OSError, ValueError) as error:
        print(f"SPARES FAIL: cannot read: {error}")
        return 1
    if breaches:
        for breach in breaches[:50]:
            print(f"  {breach}")
        print(f"SPARES FAIL: {len(breaches)} breaches")
        return 1
    print("SPARES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
