#!/usr/bin/env python3
"""Fails CI on a layout stage's faults that signoff/pending does not list."""

import argparse
import re
import sys
from pathlib import Path

AUDIT_ITEMS = ("unconstrained", "illegal_macros", "unconnected_supplies", "unrouted_nets")
UNMATCHED = re.compile(r"WARNING STA-\d+.*(not found|matches nothing|no match)", re.I)


def pending_keys(path):
    keys = {}
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        keys[key] = reason.strip()
    return keys


def stage_figures(report):
    if not report.exists():
        raise SystemExit(f"flow gate: {report} is missing")
    words = report.read_text().split()
    if len(words) < 2 or words[0] != "stage":
        raise SystemExit(f"flow gate: {report} is not a stage report")
    return {key: value for key, value in zip(words[2::2], words[3::2])}


def audit_figures(audit):
    if not audit.exists():
        raise SystemExit(f"flow gate: {audit} is missing")
    figures = {}
    for line in audit.read_text().splitlines():
        parts = line.split()
        if len(parts) != 2 or not parts[1].lstrip("-").isdigit():
            raise SystemExit(f"flow gate: {audit}: unreadable line '{line}'")
        figures[parts[0]] = int(parts[1])
    return figures


def faults(build, level, stage):
    found = {}
    figures = stage_figures(build / level / "reports" / f"{stage}.rpt")
    for item, key in (("setup", "slack"), ("hold", "hold")):
        if key not in figures and stage not in ("floorplan",):
            raise SystemExit(f"flow gate: {level} {stage} report has no {key}")
        if key in figures and float(figures[key]) < 0:
            found[item] = f"{figures[key]} ns"
    if stage in ("droute", "eco", "final"):
        drc = figures.get("drc", "0" if stage == "final" else None)
        if drc is None:
            raise SystemExit(f"flow gate: {level} {stage} report has no drc count")
        if int(drc) > 0:
            found["drc"] = f"{drc} violations"
    audit = audit_figures(build / level / f"{stage}.audit")
    needed = [item for item in AUDIT_ITEMS if item != "unrouted_nets" or stage in ("droute", "eco", "final")]
    for item in needed:
        if item not in audit:
            raise SystemExit(f"flow gate: {level} {stage} audit has no {item}")
        if audit[item] > 0:
            found[item] = str(audit[item])
    log = build / level / "logs" / f"{stage}.log"
    if not log.exists():
        raise SystemExit(f"flow gate: {log} is missing")
    unmatched = [line for line in log.read_text(errors="replace").splitlines() if UNMATCHED.search(line)]
    if unmatched:
        found["unmatched"] = f"{len(unmatched)} constraints match nothing, first: {unmatched[0].strip()}"
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("level")
    parser.add_argument("stages", nargs="+")
    args = parser.parse_args()

    listed = pending_keys(Path(args.pending))
    failed = False
    for stage in args.stages:
        for item, figure in faults(Path(args.build), args.level, stage).items():
            key = f"flow/{args.level}/{item}"
            if key in listed:
                print(f"listed  {args.level} {stage} {item}: {figure}")
            else:
                print(f"FAIL    {args.level} {stage} {item}: {figure} (no row {key} in {args.pending})")
                failed = True
    print("flow gate:", "FAIL" if failed else "pass")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
