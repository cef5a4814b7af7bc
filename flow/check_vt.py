#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

FLAVOUR = re.compile(r"^(.+)_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_MASTER = re.compile(r"^ICG")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
FLAVOURS = ("R", "L", "SL")


class Unparsed(Exception):
    pass


def default_lefs():
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    return [os.path.join(kit, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in FLAVOURS]


# Each master's size, and each pin's direction with its port shapes.
def read_lef(path):
    masters = {}
    master = pin = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
            masters[master] = {"size": None, "pins": {}}
        elif master is None:
            continue
        elif words[0] == "SIZE":
            if len(words) < 4:
                raise Unparsed(f"{path}:{number}: {line.strip()}")
            masters[master]["size"] = (words[1], words[3])
        elif words[0] == "PIN":
            pin = words[1]
            masters[master]["pins"][pin] = {"direction": None, "shapes": []}
        elif pin and words[0] == "DIRECTION":
            masters[master]["pins"][pin]["direction"] = words[1]
        elif pin and words[0] in ("LAYER", "RECT", "POLYGON"):
            masters[master]["pins"][pin]["shapes"].append(" ".join(words))
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == master:
                master = None
    return masters


# Sections of a DEF by name, each as its list of lines, and the text outside them.
def read_def(path):
    sections = {}
    outside = []
    current = None
    for line in open(path):
        words = line.split()
        if current is None and words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            current = words[0]
            sections[current] = [line]
        elif current is not None:
            sections[current].append(line)
            if words[:2] == ["END", current]:
                current = None
        else:
            outside.append(line)
    if current is not None:
        raise Unparsed(f"{path}: section {current} has no end")
    for name in ("COMPONENTS", "NETS"):
        if name not in sections:
            raise Unparsed(f"{path}: no {name} section")
    return sections, outside


def statements(lines, path, section):
    declared = int(lines[0].split()[1])
    found = []
    text = ""
    for line in lines[1:-1]:
        text += " " + line.strip()
        if text.rstrip().endswith(";"):
            body = text.strip()
            if not body.startswith("-"):
                raise Unparsed(f"{path}: {section}: {body[:80]}")
            found.append(body)
            text = ""
    if text.strip():
        raise Unparsed(f"{path}: {section}: unterminated {text.strip()[:80]}")
    if len(found) != declared:
        raise Unparsed(f"{path}: {section} declares {declared} and holds {len(found)}")
    return found


def components(lines, path):
    parsed = {}
    for body in statements(lines, path, "COMPONENTS"):
        words = body.split()
        if len(words) < 3:
            raise Unparsed(f"{path}: component {body[:80]}")
        name, master = words[1], words[2]
        placement = PLACEMENT.search(body)
        if not placement and "+ UNPLACED" not in body:
            raise Unparsed(f"{path}: component {name} has no placement")
        rest = " ".join(PLACEMENT.sub("", " ".join(words[3:])).split())
        parsed[name] = (master, placement.groups() if placement else None, rest)
    return parsed


# Connections of each net, as (instance, pin) pairs, with its USE.
def nets(lines, path):
    parsed = {}
    for body in statements(lines, path, "NETS"):
        head = body.split("+")[0]
        words = head.split()
        if len(words) < 2:
            raise Unparsed(f"{path}: net {body[:80]}")
        pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        use = re.search(r"\+\s+USE\s+(\S+)", body)
        parsed[words[1]] = (pairs, use.group(1) if use else "SIGNAL")
    return parsed


def clock_cells(net_list, masters, lef):
    def direction(inst, pin):
        master = masters.get(inst)
        if master not in lef or pin not in lef[master]["pins"]:
            return None
        return lef[master]["pins"][pin]["direction"]

    def sink(inst, pin):
        master = masters.get(inst, "")
        return pin == "CLK" and REGISTER.match(master) is not None

    cells = {inst for inst, master in masters.items() if CLOCK_MASTER.match(master) or CLOCK_NAME.match(inst)}
    clock_nets = {name for name, (pairs, use) in net_list.items() if use == "CLOCK"}
    driven = {}
    for name, (pairs, use) in net_list.items():
        for inst, pin in pairs:
            if inst != "PIN" and direction(inst, pin) == "OUTPUT":
                driven.setdefault(inst, []).append(name)

    # A clock net's cells are clock cells, registers' clock pins aside, and their outputs are
    # clock nets in turn.
    changed = True
    while changed:
        changed = False
        for inst in list(cells):
            for name in driven.get(inst, []):
                if name not in clock_nets:
                    clock_nets.add(name)
                    changed = True
        for name in clock_nets:
            for inst, pin in net_list[name][0]:
                if inst == "PIN" or sink(inst, pin) or inst in cells:
                    continue
                cells.add(inst)
                changed = True
    return cells


def check(before_path, after_path, lef_paths):
    breaches = []
    lef = {}
    for path in lef_paths:
        if not os.path.isfile(path):
            raise Unparsed(f"missing LEF {path}")
        lef.update(read_lef(path))

    before_sections, before_outside = read_def(before_path)
    after_sections, after_outside = read_def(after_path)
    for name in ("NETS", "SPECIALNETS", "PINS"):
        if before_sections.get(name) != after_sections.get(name):
            breaches.append(f"{name} section differs")
    if before_outside != after_outside:
        breaches.append("text outside COMPONENTS, PINS and the nets differs")

    before = components(before_sections["COMPONENTS"], before_path)
    after = components(after_sections["COMPONENTS"], after_path)
    for name in sorted(set(before) - set(after)):
        breaches.append(f"component {name} removed")
    for name in sorted(set(after) - set(before)):
        breaches.append(f"component {name} added")

    masters = {name: entry[0] for name, entry in before.items()}
    clocks = clock_cells(nets(before_sections["NETS"], before_path), masters, lef)

    changes = Counter()
    for name in sorted(set(before) & set(after)):
        old_master, old_place, old_rest = before[name]
        new_master, new_place, new_rest = after[name]
        if old_place != new_place:
            breaches.append(f"{name} moved from {old_place} to {new_place}")
        if old_master == new_master:
            if old_rest != new_rest:
                breaches.append(f"{name} changed attributes")
            continue
        old_match = FLAVOUR.match(old_master)
        new_match = FLAVOUR.match(new_master)
        if not old_match or not new_match or old_match.group(1) != new_match.group(1):
            breaches.append(f"{name} changed from {old_master} to {new_master}, not a flavour of the same cell")
            continue
        for master in (old_master, new_master):
            if master not in lef:
                raise Unparsed(f"{master} is in no LEF read")
        if lef[old_master] != lef[new_master]:
            breaches.append(f"{name}: {old_master} and {new_master} differ in footprint or pins")
        if name in clocks:
            breaches.append(f"clock cell {name} changed from {old_master} to {new_master}")
        changes[f"{old_match.group(2)} to {new_match.group(2)}"] += 1

    print(f"{len(before)} components, {len(clocks)} on the clock network, {sum(changes.values())} changed flavour")
    for change in sorted(changes):
        print(f"  {change}: {changes[change]}")
    return breaches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="DEF after detailed routing")
    parser.add_argument("after", help="DEF after the threshold swaps")
    parser.add_argument("--lef", nargs="+", default=None, help="cell LEFs, the kit's three flavours by default")
    args = parser.parse_args()
    try:
        for path in (args.before, args.after):
            if not os.path.isfile(path):
                raise Unparsed(f"missing file {path}")
        breaches = check(args.before, args.after, args.lef or default_lefs())
    except (Unparsed, ValueError, IndexError) as error:
        print(f"VT FAIL: cannot read: {error}")
        return 1
    if breaches:
        for breach in breaches[:50]:
            print(f"  {breach}")
        print(f"VT FAIL: {len(breaches)} breaches")
        return 1
    print("VT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
