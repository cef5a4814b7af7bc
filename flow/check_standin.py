#!/usr/bin/env python3
import json
import sys
from pathlib import Path

# Reads a sign-off report of a stand-in run and passes only when every named check ran and passed.


def main():
    if len(sys.argv) < 3:
        print("usage: check_standin.py REPORT.json CHECK...")
        return 2
    path = Path(sys.argv[1])
    if not path.is_file():
        print(f"STANDIN FAIL: no report {path}")
        return 1
    report = json.loads(path.read_text())
    failed = False
    for name in sys.argv[2:]:
        check = report.get("checks", {}).get(name)
        if not check:
            print(f"STANDIN FAIL {name}: not in {path}")
            failed = True
            continue
        status = check.get("status")
        texts = [f"{item['name']}: {item['text']}" for item in check.get("items", [])]
        print(f"{'STANDIN PASS' if status == 'pass' else 'STANDIN FAIL'} {name} ({status})")
        for text in texts:
            print(f"    {text}")
        failed |= status != "pass"
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "ir_drop_pct"):
        if key in figures:
            print(f"    {key} {figures[key]:.3f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
