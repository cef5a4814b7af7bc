#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import Counter

LEVELS = ["isq_bank", "isq_steer", "isq_top"]
PARTITIONS = ["isq_bank", "isq_steer"]
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam"}
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def read_masters(path):
    masters = Counter()
    if path.endswith(".def"):
        inside = False
        for line in open(path):
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = DEF_COMPONENT.match(line)
                if match:
                    masters[match.group(2)] += 1
    else:
        for line in open(path):
            match = VERILOG_INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] += 1
    return masters


# The latest layout DEF of a level, else its synthesized netlist.
def default_source(level):
    defs = sorted(glob.glob(f"build/{level}/[0-9]_*.def"))
    return defs[-1] if defs else f"build/{level}/synth/{level}.v"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sources", nargs="*", metavar="LEVEL=FILE")
    parser.add_argument("--max-pct", type=float, default=25.0)
    args = parser.parse_args()

    sources = {level: default_source(level) for level in LEVELS}
    for item in args.sources:
        level, _, path = item.partition("=")
        if level not in LEVELS or not path:
            print(f"SLVT FAIL: {item} is not LEVEL=FILE with LEVEL one of {', '.join(LEVELS)}")
            return 1
        sources[level] = path

    counts = {}
    instances = {}
    failed = False
    for level in LEVELS:
        path = sources[level]
        if not os.path.isfile(path):
            print(f"SLVT FAIL: {level}: missing file {path}")
            return 1
        masters = read_masters(path)
        cells = Counter()
        others = Counter()
        for master, number in masters.items():
            match = KIT_CELL.search(master)
            if PHYSICAL.match(master):
                cells["physical"] += number
            elif match:
                cells[match.group(1)] += number
            else:
                others[master] += number
        logic = cells["R"] + cells["L"] + cells["SL"]
        if logic == 0:
            print(f"SLVT FAIL: {level}: no standard cells read from {path}")
            return 1
        counts[level] = cells
        instances[level] = others
        share = 100.0 * cells["SL"] / logic
        verdict = "ok" if share <= args.max_pct else "over"
        failed |= share > args.max_pct
        extra = ", ".join(f"{number} {master}" for master, number in sorted(others.items()))
        print(f"{level:10s} {cells['SL']:6d} SLVT of {logic:6d} cells  {share:5.1f}%  {verdict}  "
              f"({cells['L']} LVT, {cells['R']} RVT; not counted: {cells['physical']} physical"
              f"{', ' + extra if extra else ''})  {path}")

    # WHOLE STRIP
    # Each partition counts as often as the top instantiates it.
    total_slvt = counts["isq_top"]["SL"]
    total = sum(counts["isq_top"][vt] for vt in ("R", "L", "SL"))
    for level in PARTITIONS:
        copies = instances["isq_top"].get(level, 0)
        if copies == 0:
            print(f"SLVT FAIL: the top netlist {sources['isq_top']} holds no {level}")
            return 1
        total_slvt += copies * counts[level]["SL"]
        total += copies * sum(counts[level][vt] for vt in ("R", "L", "SL"))
    share = 100.0 * total_slvt / total
    failed |= share > args.max_pct
    copies = " + ".join(f"{instances['isq_top'][level]} x {level}" for level in PARTITIONS)
    print(f"{'strip':10s} {total_slvt:6d} SLVT of {total:6d} cells  {share:5.1f}%  "
          f"{'ok' if share <= args.max_pct else 'over'}  (isq_top + {copies})")

    if failed:
        print(f"SLVT FAIL: share above {args.max_pct:g}%")
        return 1
    print(f"SLVT PASS: at most {args.max_pct:g}% at every level and in the strip")
    return 0


if __name__ == "__main__":
    sys.exit(main())
