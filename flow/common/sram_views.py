"""Run-time copies of the road memory's Liberty and LEF for the layout flow."""

import argparse
import re
import sys
from pathlib import Path

SLEW_LIMIT = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*$")
GATE_AREA = "ANTENNAGATEAREA 0.06 ;"


def liberty_without_pin_limit(text):
    """Drop the 0.04 ns slew limit of the address and mask pins, which no cell meets."""
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not SLEW_LIMIT.match(line)]
    dropped = len(lines) - len(kept)
    if dropped == 0:
        sys.exit("the memory's Liberty has no 0.04 ns pin limit to drop")
    if any("0.04;" in line and "max_transition" in line for line in kept):
        sys.exit("a 0.04 ns pin limit is left in the memory's Liberty")
    return "".join(kept), dropped


def liberty_with_rising_release(text, releases):
    """Add a rising-edge arc beside each read-data arc.

    The memory drives its read data after the falling edge, but they stay
    valid only until shortly after the next rising edge. A second arc from
    the rising edge, with the delay given for its port (zero where none is
    given), lets hold analysis and hold repair count from there, while setup
    still takes the later, falling-edge arc.
    """
    arcs = re.compile(r"(timing\(\)\s*\{[^{}]*?timing_type\s*:\s*falling_edge\s*;(?:[^{}]*\{[^{}]*\})*[^{}]*\})")
    out = []
    added = 0
    position = 0
    for pin in re.finditer(r"pin\((dout[01])\[31:0\]\)\s*\{", text):
        arc = arcs.search(text, pin.end())
        if arc is None:
            sys.exit("a read-data pin of the memory's Liberty has no falling-edge arc")
        delay = "%.3f" % releases.get(pin.group(1), 0.0)
        rising = arc.group(1).replace("falling_edge", "rising_edge")
        rising = re.sub(r"(cell_(?:rise|fall)\(\w+\)\s*\{\s*values\()([^)]*)\)",
                        lambda m: m.group(1) + re.sub(r"[0-9.]+", delay, m.group(2)) + ")", rising)
        out.append(text[position:arc.end()])
        out.append("\n        " + rising)
        position = arc.end()
        added += 1
    out.append(text[position:])
    if added != 2:
        sys.exit(f"expected read-data arcs on dout0 and dout1, found {added}")
    return "".join(out), added


def lef_with_gate_area(text):
    """Give every input pin a gate area, so that the router repairs antennas at it."""
    out = []
    pin_inputs = 0
    in_input_pin = False
    for line in text.splitlines(keepends=True):
        out.append(line)
        stripped = line.strip()
        if stripped.startswith("PIN "):
            in_input_pin = False
        elif stripped == "DIRECTION INPUT ;":
            in_input_pin = True
        elif stripped.startswith("PORT") and in_input_pin:
            indent = line[: len(line) - len(line.lstrip())]
            out.insert(len(out) - 1, f"{indent}{GATE_AREA}\n")
            pin_inputs += 1
            in_input_pin = False
    if pin_inputs == 0:
        sys.exit("the memory's LEF has no input pins")
    return "".join(out), pin_inputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("--release", action="append", default=[], metavar="PIN=NS",
                        help="delay of the rising-edge arc of read-data pins dout0 or dout1")
    args = parser.parse_args()
    releases = {}
    for item in args.release:
        pin, _, value = item.partition("=")
        if pin not in ("dout0", "dout1") or not value:
            parser.error(f"--release {item}: give dout0=NS or dout1=NS")
        releases[pin] = float(value)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    liberty, dropped = liberty_without_pin_limit(Path(args.lib).read_text())
    liberty, released = liberty_with_rising_release(liberty, releases)
    (out / Path(args.lib).name).write_text(liberty)
    lef, pins = lef_with_gate_area(Path(args.lef).read_text())
    (out / Path(args.lef).name).write_text(lef)
    print(f"{out}: {dropped} pin limits dropped, {released} rising-edge release arcs, gate area on {pins} input pins")


if __name__ == "__main__":
    main()
