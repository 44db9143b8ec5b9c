#!/usr/bin/env python3
"""The top's LEF abstract with its obstructions cut back out of the notch."""

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

NUMBER = r"-?\d+(?:\.\d+)?"


def def_notch(path):
    """Die and notch in database units from the layout's DEF. The notch is
    the hard placement blockage that reaches the die's northeast corner."""
    units = None
    die = None
    blockages = []
    section = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(value) for value in re.findall(NUMBER, line)]
                if len(die) != 4:
                    sys.exit(f"{path}: the die is no rectangle: {line.strip()}")
            elif words[0] == "BLOCKAGES":
                section = True
            elif words[:2] == ["END", "BLOCKAGES"]:
                break
            elif section and words[:2] == ["-", "PLACEMENT"] and "RECT" in words \
                    and "SOFT" not in words and "PARTIAL" not in words:
                blockages.append([int(value) for value in re.findall(NUMBER, line.split("RECT", 1)[1])])
    if units is None or die is None:
        sys.exit(f"{path}: no units or no die area")
    corner = [box for box in blockages if box[2:] == die[2:] and box[0] > die[0] and box[1] > die[1]]
    if len(corner) != 1:
        sys.exit(f"{path}: {len(corner)} hard placement blockages end at the die's northeast corner, not one")
    return units, die, corner[0]


def subtract(rect, hole):
    """What is left of a rectangle outside another, as rectangles."""
    x0, y0, x1, y1 = rect
    h0, k0, h1, k1 = hole
    if x1 <= h0 or x0 >= h1 or y1 <= k0 or y0 >= k1:
        return [rect]
    pieces = []
    if y0 < k0:
        pieces.append((x0, y0, x1, k0))
    if y1 > k1:
        pieces.append((x0, k1, x1, y1))
    band = (max(y0, k0), min(y1, k1))
    if x0 < h0:
        pieces.append((x0, band[0], h0, band[1]))
    if x1 > h1:
        pieces.append((h1, band[0], x1, band[1]))
    return pieces


def microns(value, units):
    return str(Decimal(value) / units)


def open_notch(lines, units, notch):
    """Copy the LEF, clipping each obstruction rectangle to outside the notch
    and leaving out a layer that keeps none."""
    out = []
    obstructions = False
    layer = []
    kept = clipped = dropped = 0

    def close_layer():
        if len(layer) > 1:
            out.extend(layer)
        layer.clear()

    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        words = stripped.split()
        if not obstructions:
            if words[:1] == ["ORIGIN"] and words[1:3] != ["0", "0"]:
                sys.exit(f"line {number}: the macro has an origin of its own: {stripped}")
            out.append(line)
            obstructions = stripped == "OBS"
            continue
        if stripped == "END":
            close_layer()
            out.append(line)
            obstructions = False
        elif words[:1] == ["LAYER"]:
            close_layer()
            layer.append(line)
        elif words[:1] == ["RECT"] and layer and len(words) == 6 and words[5] == ";":
            rect = tuple(round(Decimal(word) * units) for word in words[1:5])
            pieces = subtract(rect, notch)
            if pieces == [rect]:
                kept += 1
            elif pieces:
                clipped += 1
            else:
                dropped += 1
            indent = line[: len(line) - len(line.lstrip())]
            for piece in pieces:
                layer.append(f"{indent}RECT  {' '.join(microns(value, units) for value in piece)} ;\n")
        else:
            sys.exit(f"line {number}: no plain rectangle in the obstructions: {stripped}")
    if obstructions:
        sys.exit("the obstructions do not end")
    return out, kept, clipped, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the abstract that the finish stage wrote")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--edge", type=float, default=0.0,
                        help="um along the notch's inner edges that stay obstructed, where the layout's wiring reaches")
    args = parser.parse_args()

    units, die, notch = def_notch(args.def_file)
    edge = round(args.edge * units)
    notch = (notch[0] - die[0] + edge, notch[1] - die[1] + edge, notch[2] - die[0], notch[3] - die[1])
    lines = Path(args.lef).read_text().splitlines(keepends=True)
    if not any(line.strip() == "OBS" for line in lines):
        sys.exit(f"{args.lef}: no obstructions")
    out, kept, clipped, dropped = open_notch(lines, units, notch)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("".join(out))
    print(f"{args.out}: notch {' '.join(microns(value, units) for value in notch)} open, obstruction rectangles "
          f"{kept} kept, {clipped} clipped, {dropped} dropped")


if __name__ == "__main__":
    main()
