import math
import sys
from pathlib import Path

SKEW_LIMIT_PS = 100.0  # the specification's core-clock skew across the hierarchy

# The target covers the register and SRAM clock pins. The clock-gate pair figures are reported
# only, since a gate's enable is held by the clock-gating check in the slack.
SKEW_FIGURES = ("skew_spread_ps", "skew_pair_register_ps")
REPORTED = ("skew_gate_pair_setup_ps", "skew_gate_pair_hold_ps")

# Setup is held at the slow corner, hold at the slow and fast ones.
LIMITS = {
    "SS": {"setup_wns_ps": ("min", 0.0), "hold_wns_ps": ("min", 0.0)},
    "FF": {"hold_wns_ps": ("min", 0.0)},
}
for limits in LIMITS.values():
    limits.update({name: ("max", SKEW_LIMIT_PS) for name in SKEW_FIGURES})


def read_summary(path):
    figures = {}
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            if len(words) != 2:
                raise ValueError
            value = float(words[1])
            if not math.isfinite(value):
                raise ValueError
        except ValueError:
            problems.append(f"{path}:{number}: can't read '{line}'")
            continue
        if words[0] in figures:
            problems.append(f"{path}:{number}: {words[0]} given twice")
        figures[words[0]] = value
    return figures, problems


def main():
    folder = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flat")
    failed = False
    for corner, limits in LIMITS.items():
        path = folder / f"{corner}.txt"
        if not path.is_file():
            print(f"FAIL {corner}: no summary {path}")
            failed = True
            continue
        figures, problems = read_summary(path)
        for problem in problems:
            print(f"FAIL {problem}")
            failed = True
        for name, (kind, limit) in limits.items():
            if name not in figures:
                print(f"FAIL {corner} {name}: missing from {path}")
                failed = True
                continue
            value = figures[name]
            passed = value >= limit if kind == "min" else value <= limit
            sign = ">=" if kind == "min" else "<="
            print(f"{'PASS' if passed else 'FAIL'} {corner} {name} {value:.1f} ({sign} {limit:g})")
            failed |= not passed
        for name in REPORTED:
            if name not in figures:
                print(f"FAIL {corner} {name}: missing from {path}")
                failed = True
                continue
            print(f"INFO {corner} {name} {figures[name]:.1f} (clock-gate pin as capture, not held)")
        if "idle_spare_pins" not in figures:
            print(f"FAIL {corner} idle_spare_pins: missing from {path}")
            failed = True
        else:
            print(f"INFO {corner} idle spare flops {figures['idle_spare_pins']:.0f} (data tied, not counted in the skew)")
    print("flat timing " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
