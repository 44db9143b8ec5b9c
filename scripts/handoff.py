#!/usr/bin/env python3
"""Checks of the hand-off views and their manifest."""

import argparse
import collections
import datetime
import decimal
import hashlib
import os
import re
import subprocess
import sys

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_clock_groups", "set_propagated_clock", "set_timing_derate",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_case_analysis",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_driving_cell",
    "set_input_transition", "set_load", "set_input_delay", "set_output_delay", "set_disable_timing",
    "set_units", "group_path", "current_design",
}
QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
    "all_inputs", "all_outputs", "all_clocks", "all_registers", "current_design",
}

# What a view must hold to count as more than an empty shell
CONTENT = {
    ".lef": b"MACRO ",
    ".lib": b"cell (",
    ".v": b"module ",
    ".spef": b"*D_NET",
    ".sdc": b"create_clock",
    ".rpt": b"flat ",
    ".txt": b"",
}
GDS_HEADER = b"\x00\x06\x00\x02"


# PLAIN SDC
def tcl_problems(line):
    """What keeps a line from being one SDC command with literal words and
    object queries only: variables, nested scripts, other commands."""
    problems = []
    first = line.split()[0]
    if first not in SDC_COMMANDS:
        problems.append(f"'{first}' is no SDC command")
    depth = 0
    brackets = 0
    position = 0
    while position < len(line):
        char = line[position]
        if char == "\\":
            problems.append("a backslash")
        elif depth:
            depth += {"{": 1, "}": -1}.get(char, 0)
        elif char == "{":
            depth = 1
        elif char == "$":
            problems.append("a variable")
        elif char == ";":
            problems.append("a second command")
        elif char == "[":
            name = re.match(r"\w*", line[position + 1:]).group(0)
            if name not in QUERIES:
                problems.append(f"a call of '{name}'")
            brackets += 1
        elif char == "]":
            brackets -= 1
        position += 1
    if depth or brackets:
        problems.append("unbalanced braces or brackets")
    return problems


def constraints(path):
    """The commands of a file written by a timer, with numbers in one form and
    without the library names that only say which corner was loaded, in
    -library or in a library cell's name. With two corners loaded a library
    cell is written once for each, so the commands are compared as a set. A
    slew limit on both the clock and the data paths of a clock is written
    by one timer as two commands and by another as one without either flag,
    so the two are taken as that one."""
    lines = set()
    with open(path) as text:
        for line in text:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            kept = []
            skip = False
            for word in line.split():
                if skip:
                    skip = False
                    continue
                if word == "-library":
                    skip = True
                    continue
                try:
                    kept.append(f"{float(word):.5f}")
                except ValueError:
                    kept.append(word)
            line = " ".join(kept)
            line = re.sub(r"(\[get_lib_(?:cells|pins) \{)[^/{} ]+/", r"\1*/", line)
            lines.add(line)
    for line in list(lines):
        clock_path = re.match(r"set_max_transition -clock_path (\S+) (.*)$", line)
        if clock_path:
            data_path = f"set_max_transition -data_path {clock_path.group(1)} {clock_path.group(2)}"
            if data_path in lines:
                lines -= {line, data_path}
                lines.add(f"set_max_transition {clock_path.group(1)} {clock_path.group(2)}")
    return lines


def read_log(path):
    """Warnings and errors that the timer gave while it read the file."""
    found = []
    reading = False
    done = False
    with open(path) as text:
        for line in text:
            line = line.rstrip("\n")
            if line.startswith("=== read_sdc"):
                reading = True
            elif line.startswith("=== write_sdc"):
                reading = False
            elif line.startswith("=== done"):
                done = True
            elif reading and re.search(r"warning|error", line, re.IGNORECASE):
                found.append(line)
    if not done:
        found.append("the session did not finish")
    return found


def check_sdc(args):
    failures = []
    with open(args.sdc) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if line and not line.startswith("#"):
                failures += [f"{args.sdc}:{number}: {problem}" for problem in tcl_problems(line)]
    source = constraints(args.source_dump)
    for dump, log in zip(args.dump, args.log):
        failures += [f"{log}: {line}" for line in read_log(log)]
        read = constraints(dump)
        for line in sorted(source - read)[:10]:
            failures.append(f"{dump}: missing '{line[:160]}'")
        for line in sorted(read - source)[:10]:
            failures.append(f"{dump}: not in the source '{line[:160]}'")
    counts = collections.Counter(line.split()[0] for line in source)
    if not counts["create_clock"] or not counts["set_input_delay"] + counts["set_output_delay"]:
        failures.append(f"{args.source_dump}: no clocks or no port delays")
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print(f"SDC FAIL {args.sdc}")
        return 1
    print(f"SDC PASS {args.sdc}: read alone in {len(args.dump)} sessions, {len(source)} constraints, as in the "
          f"source (clocks {counts['create_clock']}, input delays {counts['set_input_delay']}, "
          f"output delays {counts['set_output_delay']})")
    return 0


# MERGED GDS
def cell_summary(layout, cell):
    """What a macro's drawn layout amounts to, independent of cell names that
    a merge may have suffixed."""
    layers = {}
    for index in layout.layer_indexes():
        box = cell.bbox_per_layer(index)
        if not box.empty():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = (str(box), cell.shapes(index).size())
    called = sorted(re.sub(r"\$\d+$", "", layout.cell(index).name) for index in cell.called_cells())
    return {"box": str(cell.bbox()), "instances": cell.child_instances(), "cells": called, "layers": layers}


def check_gds(args):
    import klayout.db as db

    top_layout = db.Layout()
    top_layout.read(args.gds)
    top = top_layout.cell(args.top)
    if top is None:
        sys.exit(f"GDS FAIL {args.gds}: no cell {args.top}")
    placed = collections.Counter(top_layout.cell(instance.cell_index).name for instance in top.each_inst())
    failures = []
    for macro in args.macro:
        name, path = macro.split("=", 1)
        own_layout = db.Layout()
        own_layout.read(path)
        own = own_layout.cell(name)
        merged = top_layout.cell(name)
        if own is None:
            failures.append(f"{path}: no cell {name}")
        elif merged is None or not placed[name]:
            failures.append(f"{args.gds}: no instance of {name}")
        elif cell_summary(top_layout, merged) != cell_summary(own_layout, own):
            failures.append(f"{args.gds}: {name} differs from its drawn layout in {path}")
        else:
            print(f"{name}: {placed[name]} placed, drawn as in {path}")
    for failure in failures:
        print("FAIL " + failure)
    print(f"GDS {'FAIL' if failures else 'PASS'} {args.gds}")
    return 1 if failures else 0


# TOP ABSTRACT
def layout_notch(path):
    """The die and the notch in database units: the notch is the hard
    placement blockage at the die's northeast corner."""
    units = die = None
    corner = []
    blockages = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("BLOCKAGES"):
                blockages = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif blockages and re.match(r"\s*- PLACEMENT RECT ", line):
                box = [int(value) for value in re.findall(r"-?\d+", line)]
                if die and len(die) == 4 and box[2:] == die[2:]:
                    corner.append(box)
    if units is None or die is None or len(die) != 4:
        sys.exit(f"LEF FAIL {path}: no units or no rectangular die")
    if len(corner) != 1:
        sys.exit(f"LEF FAIL {path}: {len(corner)} hard placement blockages at the die's northeast corner, not one")
    return units, die, corner[0]


def read_abstract(path):
    """SIZE, the shapes of each pin and the obstructions of one macro, in
    database units. Geometry other than layers and rectangles is reported
    as unread."""
    units = None
    size = None
    pins = collections.defaultdict(set)
    obstructions = collections.defaultdict(list)
    unread = []
    pin = None
    port = obs = False
    layer = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[:2] == ["DATABASE", "MICRONS"]:
                units = int(float(words[2]))
            elif words[0] == "SIZE" and not pin and not obs:
                size = (words[1], words[3])
            elif words[0] == "ORIGIN" and words[1:3] != ["0", "0"]:
                unread.append(f"{path}:{number}: an origin of its own")
            elif words[0] == "PIN" and not pin:
                pin = words[1]
            elif pin and words == ["END", pin]:
                pin = None
            elif pin and words[0] == "PORT":
                port, layer = True, None
            elif words[0] == "OBS":
                obs, layer = True, None
            elif (port or obs) and words == ["END"]:
                port = obs = False
            elif (port or obs) and words[0] == "LAYER":
                layer = words[1]
            elif (port or obs) and words[0] == "RECT" and layer and len(words) == 6 and units:
                rect = tuple(round(float(word) * units) for word in words[1:5])
                if obs:
                    obstructions[layer].append(rect)
                else:
                    pins[pin].add((layer, rect))
            elif port and words[0] == "CLASS":
                continue
            elif port or obs:
                unread.append(f"{path}:{number}: unread geometry '{line.strip()}'")
    if units is None or size is None:
        unread.append(f"{path}: no database units or no SIZE")
    else:
        size = tuple(round(float(value) * units) for value in size)
    return units, size, pins, obstructions, unread


def inside(rect, box):
    return rect[0] < box[2] and rect[2] > box[0] and rect[1] < box[3] and rect[3] > box[1]


def in_microns(rect, units):
    return " ".join(str(decimal.Decimal(value) / units) for value in rect)


def check_lef(args):
    import klayout.db as db

    units, die, notch = layout_notch(args.def_file)
    edge = round(args.edge * units)
    notch = (notch[0] - die[0] + edge, notch[1] - die[1] + edge, notch[2] - die[0], notch[3] - die[1])
    lef_units, size, pins, obstructions, failures = read_abstract(args.lef)
    source_units, _, source_pins, source_obstructions, source_unread = read_abstract(args.source)
    failures += source_unread
    if lef_units != units or source_units != units:
        failures.append(f"database units differ: {args.lef} {lef_units}, {args.source} {source_units}, "
                        f"{args.def_file} {units}")
    if size != (die[2] - die[0], die[3] - die[1]):
        failures.append(f"{args.lef}: SIZE {size} is not the die {die}")

    # NOTCH
    shapes = 0
    for name, port in sorted(pins.items()):
        for layer, rect in sorted(port):
            shapes += 1
            if inside(rect, notch):
                failures.append(f"{args.lef}: pin {name} on {layer} at {in_microns(rect, units)} inside the notch")
    for layer, rects in sorted(obstructions.items()):
        for rect in rects:
            shapes += 1
            if inside(rect, notch):
                failures.append(f"{args.lef}: obstruction on {layer} at {in_microns(rect, units)} inside the notch")

    # AGAINST THE LAYOUT'S ABSTRACT
    for name in sorted(set(pins) | set(source_pins)):
        if pins.get(name) != source_pins.get(name):
            failures.append(f"{args.lef}: pin {name} differs from {args.source}")
    hole = db.Region(db.Box(*notch))
    for layer in sorted(set(obstructions) | set(source_obstructions)):
        region = db.Region()
        for rect in obstructions.get(layer, []):
            region.insert(db.Box(*rect))
        expected = db.Region()
        for rect in source_obstructions.get(layer, []):
            expected.insert(db.Box(*rect))
        expected -= hole
        if not ((region - hole) ^ expected).is_empty():
            failures.append(f"{args.lef}: obstructions on {layer} are not those of {args.source} outside the notch")
    if not obstructions:
        failures.append(f"{args.lef}: no obstructions")

    for failure in failures:
        print("FAIL " + failure)
    notch_text = in_microns(notch, units)
    if failures:
        print(f"LEF FAIL {args.lef}: {len(failures)} fault(s), notch {notch_text}")
        return 1
    print(f"LEF PASS {args.lef}: {len(pins)} pins and {len(obstructions)} obstructed layers as in {args.source} "
          f"outside the notch {notch_text}, none of {shapes} shapes inside it")
    return 0


# MANIFEST
def inspect(path):
    """Size, checksum and whether the file holds what its kind must hold."""
    marker = CONTENT.get(os.path.splitext(path)[1])
    digest = hashlib.sha256()
    held = marker is None
    start = b""
    tail = b""
    with open(path, "rb") as data:
        while chunk := data.read(1 << 22):
            start = start or chunk[:4]
            digest.update(chunk)
            if not held:
                window = tail + chunk
                held = marker in window if marker else bool(window.strip())
                tail = chunk[-16:]
    if path.endswith(".gds"):
        held = start == GDS_HEADER
    size = os.path.getsize(path)
    return size, digest.hexdigest(), size > 0 and held


def built_in(folder):
    """The folder in which a level's final stage ran, from its log."""
    log = os.path.join(folder, "logs", "final.log")
    if not os.path.exists(log):
        return "no final stage log"
    with open(log) as text:
        for line in text:
            match = re.match(r"read (\S+)/\w+\.odb ", line)
            if match:
                return f"final stage run in {match.group(1)}"
    return "no database named in the final stage log"


def git(repo, *words):
    return subprocess.run(["git", "-C", repo, *words], check=True, capture_output=True, text=True).stdout


def write_manifest(args):
    views = [[part.strip() for part in view.split("=", 1)] for view in args.view]
    names = [name for name, _ in views]
    failures = []
    for name in sorted({name for name in names if names.count(name) > 1}):
        failures.append(f"{name}: listed twice")
    rows = []
    for name, origin in views:
        path = os.path.join(args.root, name)
        if not os.path.isfile(path):
            failures.append(f"{name}: missing")
            continue
        size, checksum, full = inspect(path)
        if not full:
            failures.append(f"{name}: empty ({size} bytes)")
        rows.append((name, size, checksum, origin))
    manifest = os.path.relpath(args.out, args.root)
    for folder, _, files in os.walk(args.root):
        for file in files:
            name = os.path.relpath(os.path.join(folder, file), args.root)
            if name != manifest and name not in names:
                failures.append(f"{name}: not a view of this hand-off")
    if failures:
        if os.path.exists(args.out):
            os.remove(args.out)
        for failure in failures:
            print("FAIL " + failure)
        print(f"HAND-OFF FAIL: {len(failures)} fault(s) among {len(views)} views")
        return 1

    commit = git(args.repo, "rev-parse", "HEAD").strip()
    dirty = "dirty" if git(args.repo, "status", "--porcelain").strip() else "clean"
    width = max(len(name) for name in names)
    with open(args.out, "w") as out:
        out.write("kedougou-trf hand-off\n\n")
        out.write(f"Commit {commit}, working tree {dirty}\n")
        out.write(f"Written {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC "
                  f"in {os.path.realpath(args.root)}\n\n")
        out.write("Build folders\n")
        for level in args.level:
            name, folder = level.split("=", 1)
            out.write(f"  {name}: {os.path.realpath(folder)}, {built_in(folder)}\n")
        out.write("\n")
        out.write(f"{'View':{width}}  {'Bytes':>11}  {'SHA-256':64}  Made from\n")
        for name, size, checksum, origin in sorted(rows):
            out.write(f"{name:{width}}  {size:11d}  {checksum}  {origin}\n")
    print(f"HAND-OFF PASS: {len(rows)} views in {args.out}, commit {commit[:12]} ({dirty})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    sdc = commands.add_parser("sdc", help="a generated SDC stands alone and matches its source")
    sdc.add_argument("--sdc", required=True, help="the generated file")
    sdc.add_argument("--source-dump", required=True, help="the source as the layout's timer wrote it")
    sdc.add_argument("--dump", action="append", required=True, help="the generated file as a fresh timer wrote it")
    sdc.add_argument("--log", action="append", required=True, help="that session's log, one for each --dump")

    gds = commands.add_parser("gds", help="a merged GDS holds the drawn layout of each macro")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--top", required=True)
    gds.add_argument("--macro", action="append", required=True, help="NAME=GDS of its own layout")

    lef = commands.add_parser("lef", help="the top's abstract leaves the notch open and keeps the rest")
    lef.add_argument("--lef", required=True, help="the abstract to check")
    lef.add_argument("--source", required=True, help="the abstract of the layout")
    lef.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for the die and the notch")
    lef.add_argument("--edge", type=float, default=0.0, help="um along the notch's inner edges that may stay obstructed")

    manifest = commands.add_parser("manifest", help="every view is there and not empty; write the manifest")
    manifest.add_argument("--root", required=True)
    manifest.add_argument("--out", required=True)
    manifest.add_argument("--repo", default=".")
    manifest.add_argument("--level", action="append", default=[], help="NAME=BUILD_FOLDER")
    manifest.add_argument("view", nargs="+", help="PATH=ORIGIN, the path below --root")

    args = parser.parse_args()
    if args.command == "sdc":
        if len(args.dump) != len(args.log):
            parser.error("give one --log for each --dump")
        return check_sdc(args)
    if args.command == "gds":
        return check_gds(args)
    if args.command == "lef":
        return check_lef(args)
    return write_manifest(args)


if __name__ == "__main__":
    sys.exit(main())
