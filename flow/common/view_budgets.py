#!/usr/bin/env python3
"""Copy of a partition's timing view whose input setup and recovery arcs ask for the port budgets."""

import argparse
import fnmatch
import re
import sys

BUDGET_LINE = re.compile(r"^\s+(\d+)\s+(func|shift)\s+(\w+)\s+(input|output)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$")
GROUP_LINE = re.compile(r"^\s+(\w+)\s+\{([^}]*)\}\s*$")
VERSION_LINE = re.compile(r"^set budget_version (\d+)\s*$")
PERIOD_LINE = re.compile(r"^set period \[expr \{\$shift \? [\d.]+ : ([\d.]+)\}\]\s*$")
UNCERTAINTY_LINE = re.compile(r"^set_clock_uncertainty -setup ([\d.]+) ")

# Groups whose paths are timed in the functional mode. The test controls are
# held by case analysis in both modes, and bind nothing.
BOUND_GROUPS = ("road_def", "map", "reset", "scan_in")


def read_constraints(sdc):
    version = period = uncertainty = None
    groups = {}
    budgets = {}
    in_groups = False
    with open(sdc) as text:
        lines = text.read().splitlines()
    for line in lines:
        if VERSION_LINE.match(line):
            version = int(VERSION_LINE.match(line).group(1))
        elif PERIOD_LINE.match(line):
            period = float(PERIOD_LINE.match(line).group(1))
        elif UNCERTAINTY_LINE.match(line):
            uncertainty = float(UNCERTAINTY_LINE.match(line).group(1))
        elif line.startswith("set groups {"):
            in_groups = True
        elif in_groups and line.strip() == "}":
            in_groups = False
        elif in_groups and GROUP_LINE.match(line):
            name, patterns = GROUP_LINE.match(line).groups()
            groups[name] = patterns.split()
    for line in lines:
        match = BUDGET_LINE.match(line)
        if match and int(match.group(1)) == version and match.group(2) == "func":
            budgets[match.group(3)] = (match.group(4), float(match.group(5)))
    for name, value in (("budget_version", version), ("period", period), ("setup uncertainty", uncertainty)):
        if value is None:
            sys.exit(f"{sdc}: no {name}")
    for group in BOUND_GROUPS:
        if group not in groups or group not in budgets or budgets[group][0] != "input":
            sys.exit(f"{sdc}: no input budget of version {version} for the group {group}")
    return period, uncertainty, groups, budgets


def table_values(block, kind):
    """The first values of the named 1-D table in a timing group."""
    match = re.search(kind + r'\(\w+\)\s*\{\s*values\("([^"]*)"\)', block)
    if not match:
        sys.exit(f"no {kind} table in the clock pin's clock tree arcs")
    return [float(value) for value in match.group(1).split(",")]


def clock_insertion(text):
    """Mean of the shortest and longest clock tree paths, at the lowest clock slew."""
    found = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = re.search(r"timing_type : " + kind + r";(.*?)\n\s*\}\n\s*\}", text, re.S)
        if not match:
            sys.exit(f"the view has no {kind}")
        found[kind] = table_values(match.group(1), "cell_rise")[0]
    return (found["min_clock_tree_path"] + found["max_clock_tree_path"]) / 2.0


def bind(text, period, uncertainty, groups, budgets):
    insertion = clock_insertion(text)
    floors = {}
    for group in BOUND_GROUPS:
        # The top then needs the data at the pin no later than the mean
        # register arrival plus the budget, after its own uncertainty.
        floors[group] = (1.0 - budgets[group][1]) * period - insertion - uncertainty

    counts = dict.fromkeys(BOUND_GROUPS, 0)
    raised = dict.fromkeys(BOUND_GROUPS, 0)
    pieces = []
    position = 0
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = pin.group(1)
        group = next((group for group in BOUND_GROUPS
                      if any(fnmatch.fnmatchcase(name, pattern) for pattern in groups[group])), None)
        if group is None:
            continue
        end = text.find("\n    pin(", pin.end())
        end = len(text) if end < 0 else end
        body = text[pin.end():end]
        timings = list(re.finditer(r"timing_type : (setup_rising|recovery_rising);", body))
        if not timings:
            sys.exit(f"pin {name} has no setup or recovery arc")
        counts[group] += 1

        def floor_row(match):
            values = []
            for value in match.group(1).split(","):
                number = float(value)
                if number < floors[group]:
                    raised[group] += 1
                    number = floors[group]
                values.append(f"{number:.5f}".rstrip("0").rstrip("."))
            return '"' + ",".join(values) + '"'

        def floor_table(match):
            return re.sub(r'"([^"]*)"', floor_row, match.group(0))

        new_body = []
        cursor = 0
        for timing in timings:
            close = body.find("timing()", timing.end())
            close = len(body) if close < 0 else close
            segment = body[timing.start():close]
            segment = re.sub(r"values\((.*?)\);", floor_table, segment, flags=re.S)
            new_body.append(body[cursor:timing.start()])
            new_body.append(segment)
            cursor = close
        new_body.append(body[cursor:])
        pieces.append(text[position:pin.end()])
        pieces.append("".join(new_body))
        position = end
    pieces.append(text[position:])
    for group in BOUND_GROUPS:
        if counts[group] == 0:
            sys.exit(f"no pin of the group {group} in the view")
    return "".join(pieces), insertion, floors, counts, raised


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    period, uncertainty, groups, budgets = read_constraints(args.sdc)
    with open(args.lib) as source:
        text = source.read()
    text, insertion, floors, counts, raised = bind(text, period, uncertainty, groups, budgets)
    with open(args.out, "w") as out:
        out.write(text)
    print(f"{args.out}: clock insertion {insertion:.3f} ns")
    for group in BOUND_GROUPS:
        print(f"  {group}: {budgets[group][1]:.0%} of the period, setup at least {floors[group]:.3f} ns, "
              f"{raised[group]} values raised on {counts[group]} pins")


if __name__ == "__main__":
    main()
