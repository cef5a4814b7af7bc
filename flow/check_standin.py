#!/usr/bin/env python3
import json
import sys
from pathlib import Path

# Reads a sign-off report of a stand-in run and passes only when every named check ran and passed,
# and, with --partition REPORT:COPIES, when the run's macro power holds each partition's power
# from that partition's report, once a copy.


def partition_power(report, partitions):
    expected = 0.0
    for item in partitions:
        path, _, copies = item.rpartition(":")
        if not path or not copies.isdigit():
            print(f"STANDIN FAIL: {item} is not REPORT:COPIES")
            return False
        if not Path(path).is_file():
            print(f"STANDIN FAIL: no partition report {path}")
            return False
        figures = json.loads(Path(path).read_text()).get("figures", {})
        if "power_mw" not in figures:
            print(f"STANDIN FAIL: {path} gives no power_mw")
            return False
        expected += int(copies) * figures["power_mw"]
    counted = report.get("figures", {}).get("macro_power_mw")
    if counted is None:
        print("STANDIN FAIL: the run gives no macro_power_mw")
        return False
    good = abs(counted - expected) <= 0.01 * expected
    print(f"{'STANDIN PASS' if good else 'STANDIN FAIL'} partitions: {counted:.2f} mW counted, "
          f"{expected:.2f} mW in their reports")
    return good


def main():
    args = sys.argv[1:]
    partitions = []
    while "--partition" in args:
        index = args.index("--partition")
        partitions.append(args[index + 1])
        del args[index:index + 2]
    if len(args) < 2:
        print("usage: check_standin.py REPORT.json CHECK... [--partition REPORT:COPIES]...")
        return 2
    sys.argv[1:] = args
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
    if partitions and not partition_power(report, partitions):
        failed = True
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "ir_drop_pct"):
        if key in figures:
            print(f"    {key} {figures[key]:.3f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
