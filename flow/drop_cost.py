#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = ("isq_bank", "isq_steer", "isq_top")
BANKS = 4


class Missing(Exception):
    pass


def report(signoff_dir, name):
    path = Path(signoff_dir) / name / "report.json"
    if not path.is_file():
        raise Missing(f"no sign-off report {path}")
    data = json.loads(path.read_text())
    return data["verdict"], data["figures"], data["checks"]


def stage_figures(path):
    if not Path(path).is_file():
        raise Missing(f"no stage report {path}")
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = float(words[1])
    return figures


def worst_path(checks, name):
    for item in checks.get("slack", {}).get("items", []):
        if item["name"] == name:
            match = re.search(r"\), (.*)$", item["text"])
            return match.group(1) if match else item["text"]
    raise Missing(f"no {name} item in the slack check")


def level_row(signoff_dir, build_root, level, suffix):
    verdict, figures, checks = report(signoff_dir, level + suffix)
    placed = stage_figures(Path(build_root) / level / "5_place.rpt")
    # The last routed stage, after the threshold recovery.
    routed = stage_figures(Path(build_root) / level / "8_vt.rpt")
    need = ("synth_cells", "placed_cells", "cell_area_um2", "utilisation_pct", "setup_slack_func_SS_ns",
            "hold_slack_func_SS_ns", "hold_slack_func_FF_ns", "power_mw", "ir_drop_pct", "wire_length_um")
    for key in need:
        if key not in figures:
            raise Missing(f"{level}{suffix}: no figure {key}")
    for key in ("wns_ps", "tns_ps"):
        if key not in placed:
            raise Missing(f"{level}{suffix}: no {key} in 5_place.rpt")
    for key in ("setup_tns_ps_SS", "slvt_pct"):
        if key not in routed:
            raise Missing(f"{level}{suffix}: no {key} in 8_vt.rpt")
    return {
        "verdict": verdict,
        "synthesized cells": f"{figures['synth_cells']:,}",
        "placed cells": f"{figures['placed_cells']:,}",
        "cell area (um2)": f"{figures['cell_area_um2']:,.0f}",
        "utilization (%)": f"{figures['utilisation_pct']:.1f}",
        "placed WNS / TNS at SS (ps)": f"{placed['wns_ps']:+.1f} / {placed['tns_ps']:.1f}",
        "setup at SS (ps)": f"{1000 * figures['setup_slack_func_SS_ns']:+.1f}",
        "setup TNS at SS, routed (ps)": f"{routed['setup_tns_ps_SS']:.1f}",
        "hold at SS / FF (ps)": f"{1000 * figures['hold_slack_func_SS_ns']:+.1f} / {1000 * figures['hold_slack_func_FF_ns']:+.1f}",
        "SLVT share (%)": f"{routed['slvt_pct']:.1f}",
        "power in the workload (mW)": f"{figures['power_mw']:.2f}",
        "IR drop (%)": f"{figures['ir_drop_pct']:.2f}",
        "wire length (mm)": f"{figures['wire_length_um'] / 1000:.1f}",
        "worst setup path at SS": worst_path(checks, "setup/func/SS"),
        "_cells": figures["placed_cells"],
        "_area": figures["cell_area_um2"],
        "_power": figures["power_mw"],
        "_wire": figures["wire_length_um"],
        "_macro_power": figures.get("macro_power_mw"),
    }


def table(rows, header):
    widths = [max(len(row[k]) for row in rows) for k in range(len(header))]
    widths = [max(w, len(h)) for w, h in zip(widths, header)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff-runs")
    parser.add_argument("--base", default="build")
    parser.add_argument("--final", default="build/final")
    args = parser.parse_args()
    try:
        out = []
        strip = {}
        partitions = {}
        for level in LEVELS:
            base = level_row(args.signoff, args.base, level, "")
            final = level_row(args.signoff, args.final, level, "_final")
            count = BANKS if level == "isq_bank" else 1
            for revision, row in (("base", base), ("final", final)):
                for key in ("_cells", "_area", "_power", "_wire"):
                    strip.setdefault(revision, {}).setdefault(key, 0.0)
                    if key == "_power":
                        # The top's figure holds the partitions' power from their own runs.
                        if level == "isq_top":
                            strip[revision][key] += row[key]
                    else:
                        strip[revision][key] += count * row[key]
            for revision, row in (("base", base), ("final", final)):
                if level != "isq_top":
                    partitions.setdefault(revision, 0.0)
                    partitions[revision] += count * row["_power"]
                elif row["_macro_power"] is None or abs(row["_macro_power"] - partitions[revision]) > 0.01 * partitions[revision] + 0.05:
                    raise Missing(f"the {revision} top counts {row['_macro_power']} mW of macros, "
                                  f"not the partitions' {partitions[revision]:.2f} mW")
            rows = []
            for key in base:
                if key.startswith("_") or key == "worst setup path at SS":
                    continue
                rows.append([key, base[key], final[key]])
            out.append(f"{level}\n{'~' * len(level)}\n\n{table(rows, ['figure', 'base', 'final'])}\n")
            out.append(f"Worst setup path at SS: base ``{base['worst setup path at SS']}``, "
                       f"final ``{final['worst setup path at SS']}``.\n")
        rows = []
        for key, label, scale, form in (("_cells", "placed cells", 1, "{:,.0f}"), ("_area", "cell area (um2)", 1, "{:,.0f}"),
                                        ("_power", "power in the workload (mW)", 1, "{:.1f}"),
                                        ("_wire", "wire length (mm)", 0.001, "{:.1f}")):
            base_value = strip["base"][key] * scale
            final_value = strip["final"][key] * scale
            rows.append([label, form.format(base_value), form.format(final_value),
                         f"{100 * (final_value - base_value) / base_value:+.1f}%"])
        out.append(f"strip\n~~~~~\n\nThe top and four banks and the steer, each counted once a placement. "
                   f"The power is the top's figure, which holds the partitions' from their own runs.\n\n"
                   f"{table(rows, ['figure', 'base', 'final', 'change'])}\n")
        print("\n".join(out))
    except (Missing, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"drop cost: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
