#!/usr/bin/env python3
"""Tables of the power recovery: every level of one revision before and after, from sign-off runs."""
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ["isq_bank", "isq_steer", "isq_top"]
SLVT_LINE = re.compile(r"^(isq_bank|isq_steer|isq_top|strip)\s+(\d+) SLVT of\s+(\d+) cells\s+([\d.]+)%")


def figures(runs, level, suffix):
    path = Path(runs) / f"{level}{suffix}" / "report.json"
    report = json.load(open(path))
    if report.get("verdict") != "PASS":
        sys.exit(f"{path}: verdict {report.get('verdict')}, not a passing run")
    return report["figures"]


def slvt(build, suffix):
    root = Path(build) / ("final" if suffix else "")
    args = [f"{level}={root / level / '9_finish.def'}" for level in LEVELS]
    out = subprocess.run([sys.executable, "flow/check_slvt.py", *args], capture_output=True, text=True)
    shares = {}
    for line in out.stdout.splitlines():
        match = SLVT_LINE.match(line)
        if match:
            shares[match.group(1)] = float(match.group(4))
    if sorted(shares) != sorted(LEVELS + ["strip"]):
        sys.exit(f"check_slvt.py gave no share for every level of {root}:\n{out.stdout}{out.stderr}")
    return shares


def flat(build, suffix):
    root = Path(build) / ("final" if suffix else "") / "flat"
    values = {}
    for corner in ("SS", "FF"):
        for line in open(root / f"{corner}.txt"):
            key, value = line.split()
            values[f"{corner}_{key}"] = float(value)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("revision", choices=["base", "final"])
    parser.add_argument("--before", nargs=2, metavar=("RUNS", "BUILD"), required=True)
    parser.add_argument("--after", nargs=2, metavar=("RUNS", "BUILD"), required=True)
    parser.add_argument("--allowance-mw", type=float, default=0.0,
                        help="SRAM power that the after runs add to the Liberty view, counted in the steer and the top")
    parser.add_argument("--before-allowance-mw", type=float, default=0.0,
                        help="the same for the before runs")
    parser.add_argument("--labels", nargs=2, default=["1.0.1", "1.1"], metavar=("BEFORE", "AFTER"))
    args = parser.parse_args()
    suffix = "_final" if args.revision == "final" else ""

    rows = []
    sides = {}
    before, after = args.labels
    for side, (runs, build) in ((before, args.before), (after, args.after)):
        allowance = args.allowance_mw if side == after else args.before_allowance_mw
        shares = slvt(build, suffix)
        skew = flat(build, suffix)
        sides[side] = (shares, skew)
        steer_macro = figures(runs, "isq_steer", suffix)["macro_power_mw"] - allowance
        for level in LEVELS:
            f = figures(runs, level, suffix)
            counted = allowance if level != "isq_bank" else 0.0
            power = f["power_mw"]
            liberty = power - counted
            sram = steer_macro if level != "isq_bank" else 0.0
            rows.append((level, side, power, liberty, 100 * sram / liberty if sram else 0.0,
                         f["leakage_power_mw"], shares[level], 1000 * f["setup_slack_ns"],
                         1000 * f["hold_slack_ns"], f["ir_drop_pct"], int(f["placed_cells"])))

    # TABLE
    head = ["level", "release", "power mW", "Liberty only mW", "SRAMs %", "leakage mW", "SLVT %",
            "setup ps", "hold ps", "IR %", "cells"]
    cells = [[row[0], row[1], f"{row[2]:.2f}", f"{row[3]:.2f}", f"{row[4]:.1f}" if row[4] else "-",
              f"{row[5]:.4f}", f"{row[6]:.1f}", f"{row[7]:+.1f}", f"{row[8]:+.1f}", f"{row[9]:.2f}",
              f"{row[10]:,}"] for row in sorted(rows, key=lambda row: (LEVELS.index(row[0]), row[1]))]
    widths = [max(len(str(line[i])) for line in [head] + cells) for i in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip())
    print(rule)
    for line in cells:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)
    print()
    for side, (shares, skew) in sides.items():
        print(f"* {side}: strip SLVT {shares['strip']:.1f}%, flat setup {skew['SS_setup_wns_ps']:+.1f} ps (SS), "
              f"hold {skew['FF_hold_wns_ps']:+.1f} ps (FF), skew spread {skew['SS_skew_spread_ps']:.1f} ps and "
              f"pair {skew['SS_skew_pair_register_ps']:.1f} ps (SS)")


if __name__ == "__main__":
    main()
