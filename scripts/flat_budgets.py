#!/usr/bin/env python3
"""Partition port budgets against what flat timing sees in all four contexts."""

import argparse
import math
import re
import sys

SETUP_MARGIN_NS = 0.30
HOLD_MARGIN_NS = 0.05
STEP = 0.01

# The earliest arrival that a budget assumes never lies after the clock edge.

GROUP_LINE = re.compile(
    r"^group (\S+) (\S+) (input|output) max (\S+) \S+% (\S+) min (\S+) \S+% (\S+) setup (\S+) hold (\S+)$")
UNCONSTRAINED_LINE = re.compile(r"^group (\S+) (\S+) (input|output) unconstrained$")
BUDGET_LINE = re.compile(r"^\s+(\d+)\s+(func|shift)\s+(\w+)\s+(input|output)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$")


def read_report(path):
    period = None
    groups = {}
    unconstrained = set()
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            if line.startswith("period "):
                period = float(line.split()[1])
            elif line.startswith("group "):
                match = GROUP_LINE.match(line)
                if match:
                    instance, group, direction = match.group(1, 2, 3)
                    groups[(instance, group)] = {
                        "direction": direction,
                        "max": float(match.group(4)), "max_pin": match.group(5),
                        "min": float(match.group(6)), "min_pin": match.group(7),
                        "setup": float(match.group(8)), "hold": float(match.group(9)),
                    }
                elif UNCONSTRAINED_LINE.match(line):
                    unconstrained.add(UNCONSTRAINED_LINE.match(line).group(1, 2))
                else:
                    sys.exit(f"{path}: unread line '{line}'")
    if period is None or not groups:
        sys.exit(f"{path}: no period or no port groups")
    return period, groups, unconstrained


def read_budgets(sdc, version):
    budgets = {}
    with open(sdc) as text:
        for line in text:
            match = BUDGET_LINE.match(line)
            if match and int(match.group(1)) == version:
                budgets[(match.group(2), match.group(3))] = (
                    match.group(4), float(match.group(5)), float(match.group(6)))
    if not budgets:
        sys.exit(f"{sdc}: no budgets of version {version}")
    return budgets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="folder of the flat timing reports")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--version", type=int, required=True)
    args = parser.parse_args()

    budgets = read_budgets(args.sdc, args.version)
    misses = []
    print(f"{'mode':6} {'group':9} {'dir':6} {'seen max':>9} {'budget':>7} {'next':>6}   "
          f"{'seen min':>9} {'budget':>7} {'next':>6}   {'setup':>7} {'hold':>7}")
    for mode in ("func", "shift"):
        period, slow, slow_free = read_report(f"{args.flat}/{mode}_slow.rpt")
        _, fast, fast_free = read_report(f"{args.flat}/{mode}_fast.rpt")
        for (budget_mode, group), (direction, late, early) in budgets.items():
            if budget_mode != mode:
                continue
            late_rows = [(row["max"], instance, row["max_pin"])
                         for report in (slow, fast) for (instance, name), row in report.items() if name == group]
            early_rows = [(row["min"], instance, row["min_pin"])
                          for report in (slow, fast) for (instance, name), row in report.items() if name == group]
            free = [instance for instance, name in slow_free | fast_free if name == group]
            if not late_rows:
                if free:
                    print(f"{mode:6} {group:9} {direction:6} {'no timed path':>9}")
                    continue
                sys.exit(f"{mode} {group}: not in the flat reports")
            if len({instance for _, instance, _ in late_rows}) != 4:
                sys.exit(f"{mode} {group}: seen in {len(late_rows)} contexts, not four")
            seen_late = max(late_rows)
            seen_early = min(early_rows)
            setup = min(row["setup"] for report in (slow, fast) for (_, name), row in report.items() if name == group)
            hold = min(row["hold"] for report in (slow, fast) for (_, name), row in report.items() if name == group)
            next_late = math.ceil(round((seen_late[0] + SETUP_MARGIN_NS) / period / STEP, 6)) * STEP
            next_early = min(0.0, math.floor(round((seen_early[0] - HOLD_MARGIN_NS) / period / STEP, 6)) * STEP)
            print(f"{mode:6} {group:9} {direction:6} {100 * seen_late[0] / period:8.1f}% {100 * late:6.0f}% "
                  f"{100 * next_late:5.0f}%   {100 * seen_early[0] / period:8.1f}% {100 * early:6.0f}% "
                  f"{100 * next_early:5.0f}%   {setup:7.3f} {hold:7.3f}")
            if seen_late[0] > late * period:
                misses.append(f"{mode} {group}: {seen_late[0]:.3f} ns at {seen_late[2]} is later than "
                              f"the budget of {late * period:.3f} ns")
            if seen_early[0] < early * period:
                misses.append(f"{mode} {group}: {seen_early[0]:.3f} ns at {seen_early[2]} is earlier than "
                              f"the budget of {early * period:.3f} ns")
    for miss in misses:
        print("MISS " + miss)
    if misses:
        print(f"BUDGETS FAIL: version {args.version} does not hold in every context")
        return 1
    print(f"BUDGETS PASS: version {args.version} holds in all four contexts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
