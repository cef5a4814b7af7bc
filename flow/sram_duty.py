#!/usr/bin/env python3
"""Read and write duty of each SRAM bank in the power workload, from a sign-off run's activity."""
import re
import sys
from collections import defaultdict

CLOCK_HZ = 0.9e9

# ACTIVITY
# Each setting line gives one pin's toggle rate (per second) and its share of time at 1; the
# script's other lines apply them.
LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: sram_duty.py SIGNOFF_RUN_DIR")
    path = f"{sys.argv[1]}/activity/activity.tcl"
    pins = {}
    with open(path) as channel:
        for line in channel:
            if not line.startswith('set "::so::activity'):
                continue
            match = LINE.match(line.strip())
            if not match:
                sys.exit(f"unparsed line in {path}: {line.strip()}")
            pins[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))

    banks = defaultdict(dict)
    for name, (rate, high) in pins.items():
        match = re.match(r"^(?:.*\.)?u_wbuf\.g_ram\[(\d)\]\.u_ram\.u_(low|high)\.(ren_in|wen_in|rclk|wclk)$", name)
        if match:
            bank, half, pin = match.groups()
            banks[int(bank)][(half, pin)] = (rate, high)
    if sorted(banks) != [0, 1, 2, 3] or any(len(pins) != 8 for pins in banks.values()):
        sys.exit(f"{path}: not every SRAM pin of the four banks has an activity")

    # DUTY
    # The enables' share of time at 1 is their share of cycles; a clock pin's rising edges a
    # second over the clock frequency is the share of cycles in which the macro is clocked.
    print(f"{'bank':<5} {'read duty':>10} {'write duty':>11} {'rclk edges':>11} {'wclk edges':>11}")
    for bank in range(4):
        pins = banks[bank]
        for pin in ("ren_in", "wen_in", "rclk", "wclk"):
            if pins[("low", pin)] != pins[("high", pin)]:
                sys.exit(f"bank {bank}: the two halves differ at {pin}")
        read = pins[("low", "ren_in")][1]
        write = pins[("low", "wen_in")][1]
        rclk = pins[("low", "rclk")][0] / 2 / CLOCK_HZ
        wclk = pins[("low", "wclk")][0] / 2 / CLOCK_HZ
        print(f"{bank:<5} {100 * read:>9.2f}% {100 * write:>10.2f}% {100 * rclk:>10.2f}% {100 * wclk:>10.2f}%")


if __name__ == "__main__":
    main()
