"""Run-time copy of a hardened block's LEF for antenna repair at the level above."""

import argparse
import re
import sys
from pathlib import Path

LAYERED_GATE = re.compile(r"^(\s*ANTENNAGATEAREA\s+[0-9.]+)\s+LAYER\s+\S+\s*;\s*$")


def gates_on_every_layer(text):
    """Count each input's gate area from the lowest layer up.

    The abstract names the layer on which the block's own wiring reaches the
    gate, so the router ignores the gate on the wires below it. The merged
    layout is judged with the gate joined from the pin upwards, so the copy
    drops the layer. An input that the abstract gives no gate area keeps
    none: sign-off counts no gate there, and a wire into such a pin is
    judged on the other gates of its net (test_mode's met5 wire in R33).
    """
    out = []
    pin = None
    unlayered = 0
    for line in text.splitlines(keepends=True):
        stripped = line.strip()
        if stripped.startswith("PIN "):
            pin = stripped.split()[1]
        elif pin and stripped.startswith("ANTENNAGATEAREA"):
            match = LAYERED_GATE.match(line)
            if match:
                line = f"{match.group(1)} ;\n"
                unlayered += 1
        elif pin and stripped == f"END {pin}":
            pin = None
        out.append(line)
    if unlayered == 0:
        sys.exit("the block's LEF has no gate area on any layer")
    return "".join(out), unlayered


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text, unlayered = gates_on_every_layer(Path(args.lef).read_text())
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"{args.out}: {unlayered} gate areas on every layer")


if __name__ == "__main__":
    main()
