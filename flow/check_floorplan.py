#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

FLOW = Path(__file__).resolve().parent

# PLAN TABLES
# Pin sides from the specification's top and partition port tables: pattern, edge, and where
# on the edge (None, "middle", or "bank" for beside the bank of the issue port).
PIN_SIDES = {
    "isq_bank": [
        (r"alloc_.*", "north", None),
        (r"scan_in\[\d+\]", "north", None),
        (r"(gnt|wake)_.*", "south", None),
        (r"free_count\[\d+\]", "south", None),
        (r"scan_out\[\d+\]", "south", None),
        (r"ld_.*", "west", None),
        (r"(clk|rst_n|scan_en)", "west", "middle"),
        (r"(cpl|iss)_.*", "east", None),
    ],
    "isq_steer": [
        (r"disp_.*", "north", None),
        (r"scan_in\[\d+\]", "north", None),
        (r"(alloc|wake)_.*", "south", None),
        (r"credit\[\d+\]", "south", None),
        (r"cfg_.*", "south", None),
        (r"scan_out\[\d+\]", "south", None),
        (r"ld_.*", "west", None),
        (r"(clk|rst_n|scan_en)", "west", "middle"),
        (r"cpl_.*", "east", None),
    ],
    "isq_top": [
        (r"disp_.*", "north", None),
        (r"ld_.*", "west", "middle"),
        (r"(clk|rst_n)", "west", "middle"),
        (r"cpl_.*", "east", "middle"),
        (r"iss_.*", "east", "bank"),
        (r"reg_.*", "south", None),
        (r"scan_.*", "south", None),
        (r"(cfg_clk|cfg_rst_n)", "south", None),
    ],
}
MIDDLE_SHARE = 0.2          # a middle pin lies within this share of the edge from its centre
UTILIZATION_TOLERANCE = 1.0  # points around the target
ROOM_SHARE = 0.8            # share of the strip beside an SRAM's pins under a partial blockage
ROW_HEIGHT = 270            # the site's size in database units
SITE_WIDTH = 54
PARTITION_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SYNC_FIRST_STAGE = "sync_stage1"


class Miss(Exception):
    pass


failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def passed(message):
    print(f"PASS  {message}")


# SETTINGS
def tcl_list(text):
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise Miss(f"unbalanced list: {text}")
            if depth:
                word += char
            else:
                items.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                items.append(word)
                word = ""
        else:
            word += char
    if depth:
        raise Miss(f"unbalanced list: {text}")
    if word:
        items.append(word)
    return items


SETTING_NAMES = [
    "die_width", "utilization_target", "routing_layers", "macro_halo", "sram_master",
    "hold_room_width", "hold_room_density", "partition_stack", "scan_chains",
    "supply_pin_layer", "macro_lef_files", "channel_max", "straps", "tap_cell",
]


def read_settings(design, build_dir):
    path = FLOW / f"{design}.cfg.tcl"
    if not path.is_file():
        raise Miss(f"no settings file {path}")
    platform = os.environ.get("FLOW_HOME")
    if not platform:
        raise Miss("FLOW_HOME is not set, so the platform's LEFs can't be found")
    script = "\n".join([
        f"set platform_dir {{{platform}/platforms/asap7}}",
        f"set build_dir {{{build_dir}}}",
        "set macro_lef_files {}",
        "set macro_lib_files {}",
        f"source {{{path}}}",
        *([f"source {{{os.environ['GRADE_CFG']}}}"] if os.environ.get("GRADE_CFG") else []),
        "foreach name {%s} {" % " ".join(SETTING_NAMES),
        "    if {[info exists $name]} { puts \"$name\\t[set $name]\" }",
        "}",
    ])
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode:
        raise Miss(f"settings {path} do not evaluate: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings, Path(platform) / "platforms" / "asap7"


# LEF
def read_lef(path, masters):
    if not Path(path).is_file():
        raise Miss(f"no LEF file {path}")
    macro = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
            masters[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": "", "rects": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "RECT" and pin is not None:
            pin["rects"].append(tuple(float(w) for w in words[1:5]))
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] in masters:
            macro = pin = None


# DEF
def def_statements(path):
    text = open(path).read()
    for raw in text.split(";"):
        statement = " ".join(raw.split())
        if statement:
            yield statement


SKIPPED_SECTIONS = {"VIAS", "SPECIALNETS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS"}
HEADER = re.compile(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS DISTANCE MICRONS|TRACKS|GCELLGRID)\b")
COMPONENT = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)$")
UNPLACED = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ UNPLACED)?$")
NET = re.compile(r"^- (\S+)((?: \( \S+ \S+ \))*)(?: \+ USE \w+)?(?: \+ NONDEFAULTRULE \S+)?(?: \+ ROUTED .*)?$")
PIN = re.compile(r"^- (\S+) \+ NET (\S+)(?: \+ SPECIAL)? \+ DIRECTION (\w+) \+ USE (\w+)(.*)$")
PIN_PORT = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PIN_PLACE = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
BLOCKAGE = re.compile(r"^- PLACEMENT(?: \+ (?:PARTIAL ([\d.]+)|SOFT|COMPONENT \S+))* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")
ROUTING_BLOCKAGE = re.compile(r"^- LAYER \S+.*RECT")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    if not Path(path).is_file():
        raise Miss(f"no DEF file {path}")
    layout = {"rows": [], "components": {}, "pins": {}, "nets": {}, "blockages": [], "dbu": 1000}
    section = None
    for statement in def_statements(path):
        words = statement.split()
        if section in SKIPPED_SECTIONS:
            if statement.startswith(f"END {section}"):
                rest = statement[len(f"END {section}"):].strip()
                section = None
                statement = rest
                if not statement:
                    continue
                words = statement.split()
            else:
                continue
        if section is not None and statement.startswith(f"END {section}"):
            rest = statement[len(f"END {section}"):].strip()
            section = None
            if not rest:
                continue
            statement, words = rest, rest.split()
        if section == "COMPONENTS":
            match = COMPONENT.match(statement)
            if match:
                name, master, status, x, y, orient = match.groups()
                layout["components"][unescape(name)] = (master, status, int(x), int(y), orient)
            elif UNPLACED.match(statement):
                name, master = UNPLACED.match(statement).groups()
                layout["components"][unescape(name)] = (master, "UNPLACED", 0, 0, "N")
            else:
                raise Miss(f"{path}: unparsed component: {statement[:120]}")
        elif section == "PINS":
            match = PIN.match(statement)
            if not match:
                raise Miss(f"{path}: unparsed pin: {statement[:120]}")
            name, net, direction, use, rest = match.groups()
            ports = PIN_PORT.findall(rest)
            places = PIN_PLACE.findall(rest)
            if not ports or len(places) > len(ports):
                raise Miss(f"{path}: unparsed pin: {statement[:120]}")
            pin = layout["pins"].setdefault(unescape(name), {"net": unescape(net), "direction": direction, "use": use, "shapes": []})
            for (layer, *box), place in zip(ports, places or [None] * len(ports)):
                if place is None:
                    raise Miss(f"pin {name} is not placed")
                _, px, py, orient = place
                if orient != "N":
                    raise Miss(f"{path}: pin {name} has orientation {orient}")
                lx, ly, ux, uy = (int(v) for v in box)
                pin["shapes"].append((layer, int(px) + lx, int(py) + ly, int(px) + ux, int(py) + uy))
        elif section == "NETS":
            match = NET.match(statement)
            if not match:
                raise Miss(f"{path}: unparsed net: {statement[:120]}")
            name, connections = match.groups()
            layout["nets"][unescape(name)] = [
                (unescape(inst), unescape(term)) for inst, term in re.findall(r"\( (\S+) (\S+) \)", connections)
            ]
        elif section == "BLOCKAGES":
            match = BLOCKAGE.match(statement)
            if match:
                density, *box = match.groups()
                layout["blockages"].append((float(density) if density else 100.0, *(int(v) for v in box)))
            elif not ROUTING_BLOCKAGE.match(statement):
                raise Miss(f"{path}: unparsed blockage: {statement[:120]}")
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES") and len(words) == 2:
            section = words[0]
        elif words[0] in SKIPPED_SECTIONS and len(words) == 2:
            section = words[0]
        elif words[0] == "DIEAREA":
            numbers = [int(v) for v in re.findall(r"-?\d+", statement)]
            layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "ROW":
            _, _, _, x, y, _, _, count, _, rows, _, step_x, _ = words
            layout["rows"].append((int(x), int(y), int(count) * int(step_x)))
        elif words[:2] == ["END", "DESIGN"]:
            layout["complete"] = True
        elif words[0] == "UNITS":
            layout["dbu"] = int(words[3])
        elif HEADER.match(statement):
            pass
        else:
            raise Miss(f"{path}: unparsed statement: {statement[:120]}")
    if not layout.get("complete") or "die" not in layout:
        raise Miss(f"{path} is cut short")
    return layout


def special_nets(path):
    # The supply nets' statements, with their wiring, as written.
    statements = []
    inside = False
    # A section's END line has no semicolon, so it opens the statement that follows it.
    for statement in def_statements(path):
        if re.search(r"(^|\s)SPECIALNETS \d+$", statement):
            inside = True
        elif inside and re.match(r"^END SPECIALNETS\b", statement):
            if not statements:
                raise Miss(f"{path}: an empty SPECIALNETS section")
            return statements
        elif inside:
            statements.append(statement)
    raise Miss(f"{path}: no SPECIALNETS section")


# MEASURES
def core_box(layout, masters):
    lx = min(x for x, _, _ in layout["rows"])
    ux = max(x + width for x, _, width in layout["rows"])
    ly = min(y for _, y, _ in layout["rows"])
    uy = max(y for _, y, _ in layout["rows"])
    return lx, ly, ux, uy + ROW_HEIGHT


def component_box(component, masters, dbu):
    master, status, x, y, orient = component
    width, height = masters[master]["size"]
    width, height = round(width * dbu), round(height * dbu)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def row_boxes(layout):
    return [(x, y, x + width, y + ROW_HEIGHT) for x, y, width in layout["rows"]]


# Cells are judged against keep-outs once they stand on rows; before legalization only the
# rows are.
def legalized(layout, masters):
    starts = defaultdict(list)
    for x, y, width in layout["rows"]:
        starts[y].append((x, x + width))
    for master, status, x, y, orient in layout["components"].values():
        if status != "PLACED" or masters[master]["class"].startswith("BLOCK"):
            continue
        if not any(lx <= x < ux and (x - lx) % SITE_WIDTH == 0 for lx, ux in starts.get(y, [])):
            return False
    return True


def utilization(layout, masters):
    dbu = layout["dbu"]
    core = core_box(layout, masters)
    area = 0.0
    for component in layout["components"].values():
        if component[0] not in masters:
            raise Miss(f"master {component[0]} is in no LEF")
        width, height = masters[component[0]]["size"]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    return 100.0 * area / core_area, area, core_area


def edge_of(shape, die):
    layer, lx, ly, ux, uy = shape
    sides = []
    if uy >= die[3]:
        sides.append("north")
    if ly <= die[1]:
        sides.append("south")
    if lx <= die[0]:
        sides.append("west")
    if ux >= die[2]:
        sides.append("east")
    return sides


# CHECKS
def check_utilization(design, floorplan, placed, masters, settings):
    percent, area, core_area = utilization(floorplan, masters)
    target = float(settings["utilization_target"])
    placed_percent = utilization(placed, masters)[0]
    figure = f"{percent:.2f}% at the floorplan ({area:.0f} of {core_area:.0f} um2), {placed_percent:.2f}% placed"
    if target <= 0:
        passed(f"utilization {figure}; the level has no target")
    elif abs(percent - target) > UTILIZATION_TOLERANCE:
        fail(f"utilization {figure}, target {target:.0f}% within {UTILIZATION_TOLERANCE} points")
    else:
        passed(f"utilization {figure}, target {target:.0f}%")


def check_channels(layout, masters, settings):
    stack = tcl_list(settings.get("partition_stack", ""))
    if not stack:
        return
    dbu = layout["dbu"]
    die = layout["die"]
    limit = float(settings["channel_max"])
    blocks = sorted(
        (component_box(c, masters, dbu) for c in layout["components"].values() if c[0] in stack),
        key=lambda box: -box[1],
    )
    if not blocks:
        fail("no partitions in the top")
        return
    widths = {
        "west": min(b[0] for b in blocks) - die[0],
        "east": die[2] - max(b[2] for b in blocks),
        "north": die[3] - blocks[0][3],
        "south": blocks[-1][1] - die[1],
    }
    for upper, lower in zip(blocks, blocks[1:]):
        widths[f"between y {lower[3] / dbu:.1f} and {upper[1] / dbu:.1f}"] = upper[1] - lower[3]
    worst = max(widths.values()) / dbu
    text = ", ".join(f"{name} {value / dbu:.2f}" for name, value in widths.items())
    if worst > limit or min(widths.values()) <= 0:
        fail(f"top channels {text} um, limit {limit} um")
    else:
        passed(f"top channels at most {worst:.2f} um ({text})")


def check_pins(design, layout, settings):
    die = layout["die"]
    dbu = layout["dbu"]
    rules = PIN_SIDES[design]
    bottom, top = tcl_list(settings["routing_layers"])
    allowed = LAYER_ORDER[LAYER_ORDER.index(bottom):LAYER_ORDER.index(top) + 1]
    banks = {}
    for name, component in layout["components"].items():
        match = re.fullmatch(r"u_bank(\d+)", name)
        if match:
            banks[int(match.group(1))] = component
    misses = []
    count = 0
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            layers = {shape[0] for shape in pin["shapes"]}
            if layers != {settings["supply_pin_layer"]}:
                misses.append(f"{name} on {sorted(layers)}, not {settings['supply_pin_layer']}")
            continue
        count += 1
        rule = [r for r in rules if re.fullmatch(r[0], name)]
        if len(rule) != 1:
            misses.append(f"{name} matches {len(rule)} rows of the pin table")
            continue
        _, edge, where = rule[0]
        for shape in pin["shapes"]:
            if shape[0] not in allowed:
                misses.append(f"{name} on {shape[0]}, outside {bottom} to {top}")
            if edge not in edge_of(shape, die):
                misses.append(f"{name} on {edge_of(shape, die) or 'no edge'}, not {edge}")
                continue
            along = (shape[2] + shape[4]) / 2 if edge in ("west", "east") else (shape[1] + shape[3]) / 2
            low, high = (die[1], die[3]) if edge in ("west", "east") else (die[0], die[2])
            if where == "middle" and abs(along - (low + high) / 2) > MIDDLE_SHARE * (high - low):
                misses.append(f"{name} at {along / dbu:.1f} um, not at the middle of the {edge} edge")
            if where == "bank":
                port = int(re.search(r"\[(\d+)\]", name).group(1))
                width = {"iss_valid": 1, "iss_uop": 80, "iss_shadow": 2}[name.split("[")[0]]
                bank = banks.get(port // width // 2)
                if bank is None:
                    misses.append(f"{name}: no bank {port // width // 2}")
                    continue
                height = layout["bank_height"]
                if not bank[3] <= along <= bank[3] + height:
                    misses.append(f"{name} at {along / dbu:.1f} um, not beside u_bank{port // width // 2}")
    if misses:
        fail(f"pins: {len(misses)} misses, such as " + "; ".join(misses[:8]))
    else:
        passed(f"pins: {count} signal pins on their edges, on {bottom} to {top}; supplies on {settings['supply_pin_layer']}")


def check_layers(design, settings):
    bottom, top = tcl_list(settings["routing_layers"])
    limit = TOP_TOP_LAYER if design == "isq_top" else PARTITION_TOP_LAYER
    if bottom != "M2" or LAYER_ORDER.index(top) > LAYER_ORDER.index(limit):
        fail(f"routing layers {bottom} to {top}, the specification allows M2 to {limit}")
    else:
        passed(f"routing layers {bottom} to {top} (at most M2 to {limit})")
    if design != "isq_top":
        straps = tcl_list(settings["straps"])
        layers = straps[0::4]
        if any(LAYER_ORDER.index(layer) > LAYER_ORDER.index(limit) for layer in layers):
            fail(f"supply straps on {layers}, above {limit}")


def sram_pin_side(master):
    xs = [rect[0] for pin in master["pins"].values() if pin["direction"] in ("INPUT", "OUTPUT") for rect in pin["rects"]]
    width = master["size"][0]
    if all(x < width / 2 for x in xs):
        return "west"
    if all(x >= width / 2 for x in xs):
        return "east"
    return "both"


def check_srams(layout, masters, settings):
    name = settings.get("sram_master", "")
    if not name:
        return
    dbu = layout["dbu"]
    core = core_box(layout, masters)
    middle = (core[0] + core[2]) / 2
    halo = round(float(settings["macro_halo"]) * dbu)
    room = round(float(settings["hold_room_width"]) * dbu)
    density = float(settings["hold_room_density"])
    side = sram_pin_side(masters[name])
    legal = legalized(layout, masters)
    srams = {n: c for n, c in layout["components"].items() if c[0] == name}
    if not srams:
        fail(f"no {name} in the layout")
        return
    misses = []
    for inst, component in sorted(srams.items()):
        box = component_box(component, masters, dbu)
        orient = component[4]
        facing = side if orient in ("N", "FS") else {"west": "east", "east": "west"}.get(side, side)
        inward = "east" if (box[0] + box[2]) / 2 < middle else "west"
        if facing != inward:
            misses.append(f"{inst} ({orient}) has its pins to the {facing}, away from the logic")
        if inward == "east" and box[0] != core[0] or inward == "west" and box[2] != core[2]:
            misses.append(f"{inst} is not on the {'west' if inward == 'east' else 'east'} edge of the core")
        if component[1] not in ("FIXED", "FIRM"):
            misses.append(f"{inst} is not fixed")
        pin_x = box[2] if inward == "east" else box[0]
        strip = (pin_x + halo, box[1], pin_x + halo + room, box[3]) if inward == "east" else \
            (pin_x - halo - room, box[1], pin_x - halo, box[3])
        kept_room = sum(
            max(0, min(b[3], strip[2]) - max(b[1], strip[0])) * max(0, min(b[4], strip[3]) - max(b[2], strip[1]))
            for b in layout["blockages"] if b[0] <= density
        )
        if kept_room < ROOM_SHARE * (strip[2] - strip[0]) * (strip[3] - strip[1]):
            misses.append(f"{inst} has no room kept for hold buffers beside its pins")
        kept = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        if any(overlap(row, kept) for row in row_boxes(layout)):
            misses.append(f"rows enter the halo of {inst}")
        for cell, other in layout["components"].items() if legal else []:
            if other[0] == name or other[1] == "UNPLACED":
                continue
            if overlap(component_box(other, masters, dbu), kept):
                misses.append(f"{cell} lies in the halo of {inst}")
                break
    judged = "rows and cells" if legal else "rows only, cells not yet legalized"
    if misses:
        fail("SRAMs: " + "; ".join(misses[:8]))
    else:
        passed(f"SRAMs: {len(srams)} with pins facing the logic, {settings['macro_halo']} um halos ({judged}) and hold-buffer room")


def check_partitions(layout, masters, settings):
    stack = tcl_list(settings.get("partition_stack", ""))
    if not stack:
        return
    dbu = layout["dbu"]
    blocks = [(n, component_box(c, masters, dbu)) for n, c in layout["components"].items() if c[0] in stack]
    legal = legalized(layout, masters)
    inside = []
    for block, block_box in blocks:
        if any(overlap(row, block_box) for row in row_boxes(layout)):
            inside.append(f"rows run under {block}")
    for name, component in layout["components"].items() if legal else []:
        if component[0] in stack or component[1] == "UNPLACED":
            continue
        box = component_box(component, masters, dbu)
        for block, block_box in blocks:
            if overlap(box, block_box):
                inside.append(f"{name} over {block}")
    judged = "rows and cells" if legal else "rows only, cells not yet legalized"
    if inside:
        fail("keep-outs: " + "; ".join(inside[:8]))
    else:
        passed(f"keep-outs: the top's cells stay in its channels, off the {len(blocks)} partitions ({judged})")


def check_chains(design, layout, masters, settings):
    chains = tcl_list(settings["scan_chains"])
    clock_of_chain = {}
    for clock, indices in zip(chains[0::2], chains[1::2]):
        for index in tcl_list(indices):
            clock_of_chain[int(index)] = clock
    components = layout["components"]
    terms = defaultdict(dict)
    for net, connections in layout["nets"].items():
        for inst, term in connections:
            terms[inst][term] = net
    pins_on_net = defaultdict(list)
    for name, pin in layout["pins"].items():
        pins_on_net[pin["net"]].append(name)

    def direction(inst, term):
        if inst == "PIN":
            return "OUTPUT" if layout["pins"][term]["direction"] == "INPUT" else "INPUT"
        return masters[components[inst][0]]["pins"].get(term, {}).get("direction", "")

    def is_buffer(master):
        return re.match(r"^(BUF|INV|HB)", master) is not None

    def clock_root(inst, term):
        seen = set()
        net = terms[inst].get(term)
        while net is not None and net not in seen:
            seen.add(net)
            if pins_on_net[net]:
                return pins_on_net[net][0]
            drivers = [(i, t) for i, t in layout["nets"][net] if i != "PIN" and direction(i, t) == "OUTPUT"]
            if len(drivers) != 1:
                return None
            driver, _ = drivers[0]
            master = components[driver][0]
            if master.startswith("ICG"):
                net = terms[driver].get("CLK")
            elif is_buffer(master):
                net = terms[driver].get("A")
            else:
                return None
        return None

    def successors(net, chain):
        found, todo, seen = [], [net], set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, term in layout["nets"].get(net, []):
                if inst == "PIN":
                    if term == f"scan_out[{chain}]":
                        found.append(("PIN", term))
                    continue
                master = components[inst][0]
                if master.startswith("SDF") and term == "SI":
                    found.append((inst, "SI"))
                elif masters[master]["class"].startswith("BLOCK") and term == f"scan_in[{chain}]":
                    found.append((inst, term))
                elif is_buffer(master) and term == "A" and "Y" in terms[inst]:
                    todo.append(terms[inst]["Y"])
        return found

    scan_flops = {name for name, c in components.items() if c[0].startswith("SDF")}
    on_chain = set()
    scan_ins = sorted(p for p in layout["pins"] if re.fullmatch(r"scan_in\[\d+\]", p))
    misses = []
    lengths = defaultdict(list)
    if len(scan_ins) != len(clock_of_chain):
        misses.append(f"{len(scan_ins)} scan inputs for {len(clock_of_chain)} chains in the settings")
    for chain, clock in sorted(clock_of_chain.items()):
        start = f"scan_in[{chain}]"
        if start not in layout["pins"]:
            misses.append(f"no port {start}")
            continue
        net = layout["pins"][start]["net"]
        flops = []
        last = None
        while True:
            found = successors(net, chain)
            if len(found) != 1:
                misses.append(f"chain {chain} forks or stops after {last or start} ({len(found)} next stages)")
                break
            inst, term = found[0]
            if inst == "PIN":
                break
            if term == "SI":
                if inst in on_chain:
                    misses.append(f"chain {chain} loops at {inst}")
                    break
                on_chain.add(inst)
                flops.append(inst)
                root = clock_root(inst, "CLK")
                if root != clock:
                    misses.append(f"chain {chain}: {inst} is clocked by {root}, not {clock}")
                net = terms[inst].get("QN")
            else:
                root = clock_root(inst, "clk")
                if root != clock:
                    misses.append(f"chain {chain}: partition {inst} is clocked by {root}, not {clock}")
                net = terms[inst].get(f"scan_out[{chain}]")
            last = inst
            if net is None:
                misses.append(f"chain {chain} stops at {inst}")
                break
        if flops and SYNC_FIRST_STAGE in flops[-1]:
            misses.append(f"chain {chain} ends on the synchronizer stage {flops[-1]}")
        lengths[clock].append(len(flops))
    for clock, counts in lengths.items():
        if len(counts) > 1 and max(counts) - min(counts) > 1:
            misses.append(f"chains on {clock} are not balanced: {counts}")
    left = scan_flops - on_chain
    if left:
        misses.append(f"{len(left)} scan flops on no chain, such as {sorted(left)[0]}")
    if misses:
        fail("scan chains: " + "; ".join(misses[:8]))
    else:
        text = ", ".join(f"{clock} {counts}" for clock, counts in lengths.items())
        passed(f"scan chains: {len(clock_of_chain)} from scan_in to scan_out, flops by clock {text}")


# FROZEN FLOORPLAN
# A revision laid out on the base floorplan keeps its outline, rows, pins, taps, SRAM and
# partition places and supply grid, stage for stage.
def check_frozen(path, base_path, masters, tap_cell):
    layout = read_def(path)
    base = read_def(base_path)
    for item, ours, theirs in (("outline", layout["die"], base["die"]),
                               ("rows", sorted(layout["rows"]), sorted(base["rows"]))):
        if ours != theirs:
            fail(f"{item} differs from the base {base_path}")
        else:
            passed(f"{item} equal to the base")
    def pin_place(pin):
        return pin and (pin["direction"], pin["use"], sorted(pin["shapes"]))

    moved = [name for name, pin in base["pins"].items() if pin_place(layout["pins"].get(name)) != pin_place(pin)]
    moved += [name for name in layout["pins"] if name not in base["pins"]]
    if moved:
        fail(f"{len(moved)} pins differ from the base, first {moved[:5]}")
    else:
        passed(f"{len(base['pins'])} pins equal to the base")

    def fixed(components, keep):
        return {name: value for name, value in components.items() if keep(value[0])}

    for item, keep in (("SRAMs and partitions", lambda master: masters.get(master, {}).get("class", "").startswith("BLOCK")),
                       ("taps", lambda master: master == tap_cell)):
        ours = fixed(layout["components"], keep)
        theirs = fixed(base["components"], keep)
        if not theirs and item == "taps":
            fail(f"no taps in the base {base_path}")
        elif ours != theirs:
            differ = sorted(set(ours.items()) ^ set(theirs.items()))
            fail(f"{item} differ from the base, first {differ[:3]}")
        elif theirs:
            passed(f"{len(theirs)} {item} in the base places")
        else:
            passed(f"no {item} at this level")
    if special_nets(path) != special_nets(base_path):
        fail("supply grid differs from the base")
    else:
        passed("supply grid equal to the base")


# A frozen floorplan kept as digests: each item's count and the sha256 of its sorted values, so a
# layout can be held to a release whose build is gone.
def frozen_items(path, masters, tap_cell):
    layout = read_def(path)

    def pin_place(pin):
        return (pin["direction"], pin["use"], sorted(pin["shapes"]))

    def fixed(keep):
        return {name: value for name, value in layout["components"].items() if keep(value[0])}

    items = {
        "outline": [layout["die"]],
        "rows": sorted(layout["rows"]),
        "pins": sorted((name, pin_place(pin)) for name, pin in layout["pins"].items()),
        "SRAMs and partitions": sorted(fixed(lambda master: masters.get(master, {}).get("class", "").startswith("BLOCK")).items()),
        "taps": sorted(fixed(lambda master: master == tap_cell).items()),
        "supply grid": special_nets(path),
    }
    return {item: {"count": len(values), "sha256": hashlib.sha256(repr(values).encode()).hexdigest()}
            for item, values in items.items()}


def check_slot(path, slot_path):
    layout = read_def(path)
    slot = read_def(slot_path)
    if layout["die"] != slot["die"]:
        fail(f"outline differs from {slot_path}")
    else:
        passed(f"outline equal to {slot_path}")

    def pin_place(pin):
        return pin and (pin["direction"], pin["use"], sorted(pin["shapes"]))

    moved = [name for name, pin in slot["pins"].items() if pin_place(layout["pins"].get(name)) != pin_place(pin)]
    moved += [name for name in layout["pins"] if name not in slot["pins"]]
    if moved:
        fail(f"{len(moved)} pins differ from {slot_path}, first {moved[:5]}")
    else:
        passed(f"{len(slot['pins'])} pins equal to {slot_path}")


def check_frozen_prints(path, print_path, masters, tap_cell):
    with open(print_path) as channel:
        frozen = json.load(channel)
    ours = frozen_items(path, masters, tap_cell)
    if sorted(frozen["items"]) != sorted(ours):
        raise Miss(f"{print_path} holds other items than {sorted(ours)}")
    if not frozen["items"]["taps"]["count"]:
        fail(f"no taps in {print_path}")
    for item, value in ours.items():
        if value != frozen["items"][item]:
            fail(f"{item} differ from {frozen['release']} ({value['count']} against {frozen['items'][item]['count']})")
        else:
            passed(f"{item} ({value['count']}) equal to {frozen['release']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("placed", nargs="?", help="placed DEF, by default the level's own")
    parser.add_argument("--target", type=float, help="utilization target in percent, in place of the settings'")
    parser.add_argument("--base", help="the base revision's build folder, whose floorplan this layout keeps")
    parser.add_argument("--slot", help="a layout whose outline and pins this layout keeps, while its partitions move")
    parser.add_argument("--frozen", help="folder of a release's floorplan digests (LEVEL_STAGE.json) that this layout keeps")
    parser.add_argument("--write-frozen", nargs=2, metavar=("RELEASE", "FOLDER"),
                        help="write this build's floorplan digests for RELEASE into FOLDER, and check nothing")
    args = parser.parse_args()
    design = args.design
    if design not in PIN_SIDES:
        print(f"FAIL  unknown level {design}")
        return 1
    placed_path = Path(args.placed) if args.placed else Path("build") / design / "4_scan_stitch.def"
    placed_path = placed_path.with_suffix(".def")
    build_dir = placed_path.parent
    try:
        settings, platform = read_settings(design, build_dir)
        masters = {}
        lefs = [platform / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
        lefs += [Path(p) for p in tcl_list(settings.get("macro_lef_files", ""))]
        for lef in lefs:
            read_lef(lef, masters)
        placed = read_def(placed_path)
        floorplan = read_def(build_dir / "2_scan_swap.def")
        if design == "isq_top":
            placed["bank_height"] = round(masters["isq_bank"]["size"][1] * placed["dbu"])
        tap_cell = settings.get("tap_cell", "TAPCELL_ASAP7_75t_R")
        if args.write_frozen:
            release, folder = args.write_frozen
            for path in (placed_path, build_dir / "9_finish.def"):
                out = Path(folder) / f"{design}_{path.stem}.json"
                with open(out, "w") as channel:
                    json.dump({"release": release, "level": design, "stage": path.stem,
                               "written_by": "flow/check_floorplan.py --write-frozen",
                               "items": frozen_items(path, masters, tap_cell)}, channel, indent=1)
                    channel.write("\n")
                print(f"wrote {out}")
            return 0
        if args.target is not None:
            settings["utilization_target"] = str(args.target)
        check_utilization(design, floorplan, placed, masters, settings)
        check_channels(placed, masters, settings)
        check_pins(design, placed, settings)
        check_srams(placed, masters, settings)
        check_partitions(placed, masters, settings)
        check_chains(design, placed, masters, settings)
        check_layers(design, settings)
        if args.frozen:
            for path in (placed_path, build_dir / "9_finish.def"):
                if path.is_file() or path == placed_path:
                    check_frozen_prints(path, Path(args.frozen) / f"{design}_{path.stem}.json", masters, tap_cell)
        if args.slot:
            for path in (placed_path, build_dir / "9_finish.def"):
                if path.is_file() or path == placed_path:
                    check_slot(path, Path(args.slot))
        if args.base:
            for path in (placed_path, build_dir / "9_finish.def"):
                if path.is_file() or path == placed_path:
                    check_frozen(path, Path(args.base) / path.name, masters, settings.get("tap_cell", "TAPCELL_ASAP7_75t_R"))
    except (Miss, OSError, ValueError, KeyError, IndexError, subprocess.SubprocessError) as error:
        fail(f"{type(error).__name__}: {error}")
    if failures:
        print(f"floorplan check of {design}: FAIL ({len(failures)})")
        return 1
    print(f"floorplan check of {design}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
