"""Run-time copy of a hardened block's LEF for antenna repair at the level above."""

import argparse
import re
import sys
from pathlib import Path

LAYERED_GATE = re.compile(r"^(\s*ANTENNAGATEAREA\s+[0-9.]+)\s+LAYER\s+\S+\s*;\s*$")
GATE_AREA = "ANTENNAGATEAREA 0.06 ;"


def gates_on_every_layer(text):
    """Count each input's gate area from the lowest layer up.

    The abstract names the layer on which the block's own wiring reaches the
    gate, so the router ignores the gate on the wires below it. The merged
    layout is judged with the gate joined from the pin upwards, so the copy
    drops the layer and gives a gate area to inputs that have none.
    """
    out = []
    pin = None
    direction = None
    has_gate = False
    unlayered = 0
    added = 0
    for line in text.splitlines(keepends=True):
        stripped = line.strip()
        if stripped.startswith("PIN "):
            pin, direction, has_gate = stripped.split()[1], None, False
        elif stripped.startswith("DIRECTION "):
            direction = stripped.split()[1]
        elif pin and stripped.startswith("ANTENNAGATEAREA"):
            has_gate = True
            match = LAYERED_GATE.match(line)
            if match:
                line = f"{match.group(1)} ;\n"
                unlayered += 1
        elif pin and stripped.startswith("PORT") and direction == "INPUT" and not has_gate:
            indent = line[: len(line) - len(line.lstrip())]
            out.append(f"{indent}{GATE_AREA}\n")
            added += 1
            has_gate = True
        elif pin and stripped == f"END {pin}":
            pin = None
        out.append(line)
    if unlayered + added == 0:
        sys.exit("the block's LEF has no input pin to give a gate area")
    return "".join(out), unlayered, added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text, unlayered, added = gates_on_every_layer(Path(args.lef).read_text())
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"{args.out}: {unlayered} gate areas on every layer, {added} added")


if __name__ == "__main__":
    main()
