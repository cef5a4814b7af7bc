#!/usr/bin/env python3
import argparse
import re
import sys

SECTION = re.compile(r"^(VIAS|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS|NONDEFAULTRULES|REGIONS|GROUPS)\s+(\d+)\s*;\s*$")


class DefError(Exception):
    pass


def split_def(path):
    # The file as header lines, then (name, statements) sections, then trailer lines, where a
    # statement is the text from its '-' to its ';'.
    parts = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    index = 0
    loose = []
    while index < len(lines):
        match = SECTION.match(lines[index])
        if not match:
            loose.append(lines[index])
            index += 1
            continue
        name, count = match.group(1), int(match.group(2))
        if loose:
            parts.append(("", loose))
            loose = []
        statements = []
        current = []
        index += 1
        while index < len(lines) and lines[index].strip() != f"END {name}":
            line = lines[index]
            if line.strip().startswith("- ") and current:
                statements.append(current)
                current = []
            if line.strip():
                current.append(line)
            index += 1
        if index == len(lines):
            raise DefError(f"{path}: no END {name}")
        if current:
            statements.append(current)
        if len(statements) != count:
            raise DefError(f"{path}: {name} says {count} statements, holds {len(statements)}")
        parts.append((name, statements))
        index += 1
    if loose:
        parts.append(("", loose))
    return parts


def section(parts, name):
    for part_name, body in parts:
        if part_name == name:
            return body
    return None


def statement_name(statement):
    return statement[0].split()[1]


def statement_master(statement):
    return statement[0].split()[2]


def write_section(out, name, statements):
    out.append(f"{name} {len(statements)} ;")
    for statement in statements:
        out.extend(statement)
    out.append(f"END {name}")


def floorplan_only(args):
    # The base DEF without its standard cells and nets, so that its outline, rows, tracks, pins,
    # macro places and keep-outs can be laid on a new netlist whose cell names mean other cells.
    base = split_def(args.base)
    out = []
    macros = 0
    for name, body in base:
        if name == "":
            out.extend(body)
        elif name == "COMPONENTS":
            kept = [s for s in body if any(status in s[0] for status in ("+ FIRM", "+ COVER"))
                    or ("+ FIXED" in s[0] and statement_master(s) != args.tap)]
            macros = len(kept)
            write_section(out, name, kept)
        elif name in ("NETS", "SPECIALNETS"):
            continue
        elif name == "PINS":
            write_section(out, name, [s for s in body if "+ SPECIAL" not in s[0]])
        else:
            write_section(out, name, body)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"{args.out}: floorplan of {args.base} with {macros} fixed macros")


def merge(args):
    base = split_def(args.base)
    netlist = split_def(args.netlist)
    # TAPS
    base_components = section(base, "COMPONENTS") or []
    taps = [s for s in base_components if statement_master(s) == args.tap]
    if not taps:
        raise DefError(f"{args.base}: no {args.tap} cells")
    components = section(netlist, "COMPONENTS")
    if components is None:
        raise DefError(f"{args.netlist}: no COMPONENTS")
    names = {statement_name(s) for s in components}
    clash = [statement_name(s) for s in taps if statement_name(s) in names]
    if clash:
        raise DefError(f"tap names already in the netlist: {clash[:5]}")

    # SUPPLY PINS AND GRID
    pins = section(netlist, "PINS") or []
    pin_names = {statement_name(s) for s in pins}
    supply_pins = [s for s in (section(base, "PINS") or [])
                   if "+ SPECIAL" in s[0] and statement_name(s) not in pin_names]
    if not supply_pins:
        raise DefError(f"{args.base}: no supply pins")
    special = section(base, "SPECIALNETS")
    if not special:
        raise DefError(f"{args.base}: no SPECIALNETS")
    vias = section(base, "VIAS")

    out = []
    written = set()
    for name, body in netlist:
        if name == "":
            if body and body[-1].startswith("END DESIGN"):
                for extra, statements in (("SPECIALNETS", special),):
                    if extra not in written:
                        raise DefError(f"{args.netlist}: no NETS section to put {extra} before")
            out.extend(body)
            continue
        if name == "COMPONENTS" and vias and "VIAS" not in written:
            write_section(out, "VIAS", vias)
            written.add("VIAS")
        if name == "NETS" and "SPECIALNETS" not in written:
            write_section(out, "SPECIALNETS", special)
            written.add("SPECIALNETS")
        if name == "VIAS":
            body = vias or body
        elif name == "COMPONENTS":
            body = components + taps
        elif name == "PINS":
            body = pins + supply_pins
        elif name == "SPECIALNETS":
            body = special
        write_section(out, name, body)
        written.add(name)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"{args.out}: {len(components)} cells, {len(taps)} taps, {len(supply_pins)} supply pins, "
          f"{len(special)} special nets, {len(vias or [])} vias from {args.base}")
    return 0




def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("floorplan", "merge"))
    parser.add_argument("--base", required=True, help="the base floorplan DEF")
    parser.add_argument("--netlist", help="the new netlist on the base floorplan, for merge")
    parser.add_argument("--tap", required=True, help="tap cell master")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.mode == "floorplan":
        floorplan_only(args)
    else:
        if not args.netlist:
            raise DefError("merge needs --netlist")
        merge(args)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except DefError as error:
        print(f"merge_def: {error}", file=sys.stderr)
        sys.exit(1)
