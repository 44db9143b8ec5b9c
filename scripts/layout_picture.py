#!/usr/bin/env python3
"""Draws the floorplan of a routed level from its GDS to a small PNG for the documents."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Outlines of sky130 layouts (GDS layer, datatype): the boundary of a block
# (memory or partition) and the area of a standard cell
BLOCK_OUTLINE = (235, 4)
CELL_OUTLINE = (81, 4)

# Pin shapes, li1 to met5
PIN_LAYERS = [(number, 16) for number in range(67, 73)]

# Cells that only fill rows
PHYSICAL_CELLS = re.compile(r"__(fill|decap|tapvpwrvgnd)_\d+$")

# Drawn layers of the picture: (layer, fill, frame, dither pattern). Cells
# of odd rows are one layer up, a shade darker, so that the rows show.
REGIONS = 0
ROWS = 1
LOGIC = 3
STRAPS = 5
PINS = 6
NOTCH = 7
DIE = 8
LABELS = 9
BLOCKS = 10
STYLE = {
    REGIONS: ("#e07000", "#e07000", 1),
    ROWS: ("#e4e4e4", "#e4e4e4", 0),
    ROWS + 1: ("#cfcfcf", "#cfcfcf", 0),
    LOGIC: ("#4a7cc4", "#4a7cc4", 0),
    LOGIC + 1: ("#2f5e9f", "#2f5e9f", 0),
    STRAPS: ("#c040c0", "#c040c0", 0),
    PINS: ("#d02020", "#d02020", 0),
    NOTCH: ("#a0a0a0", "#606060", 12),
    DIE: ("#000000", "#404040", 1),
    LABELS: ("#000000", "#000000", 1),
}
BLOCK_COLOURS = [("#f3c98b", "#a0622a"), ("#a8d8a8", "#3c7a3c"), ("#c8c0e8", "#5a4a9a")]

# Smallest sizes of a strap and of a pin in the picture, in pixels
STRAP_PIXELS = 2
PIN_PIXELS = 3


def layer_spec(text):
    number, datatype = text.split("/")
    return int(number), int(datatype)


# DEF QUERIES
def read_def(path):
    """Components, die box, placement blockages and regions of a DEF, in microns.

    Reading stops before the wiring, which is most of the file.
    """
    units = 1000.0
    die = None
    components = []
    blockages = []
    regions = []
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = db.DBox(min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
                elif words[0] in ("COMPONENTS", "BLOCKAGES", "REGIONS"):
                    section = words[0]
                elif words[0] in ("SPECIALNETS", "NETS"):
                    break
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "COMPONENTS":
                for status in ("PLACED", "FIXED", "COVER"):
                    if status in words:
                        at = words.index(status)
                        x, y = float(words[at + 2]) / units, float(words[at + 3]) / units
                        components.append((words[1], words[2], x, y))
                        break
            elif section == "REGIONS":
                corners = words[:words.index("+")] if "+" in words else words
                numbers = [float(word) / units for word in corners if re.fullmatch(r"-?\d+", word)]
                for at in range(0, len(numbers) - 3, 4):
                    regions.append((words[1], db.DBox(*numbers[at:at + 4])))
            elif words[1] == "PLACEMENT" and "+" not in words:
                numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                for at in range(0, len(numbers) - 3, 4):
                    blockages.append(db.DBox(*numbers[at:at + 4]))
    if die is None:
        sys.exit(f"layout picture: no DIEAREA in {path}")
    return die, components, blockages, regions


def group_blocks(components, patterns, placed):
    """Boxes of the instances that the patterns name, by their GDS placement.

    A group is every component whose name starts with a match of a pattern
    followed by a hierarchy divider or the end, as u_road_ram_q0_l0 for
    u_road_ram_q0_l0.u_sram. The group is drawn as its largest member.
    """
    groups = []
    for index, pattern in enumerate(patterns):
        members = {}
        for name, cell, x, y in components:
            match = re.match(f"({pattern})(?:[./]|$)", name)
            if match:
                members.setdefault(match.group(1), []).append((cell, x, y))
        if not members:
            sys.exit(f"layout picture: no component matches {pattern}")
        for label in sorted(members):
            boxes = []
            for cell, x, y in members[label]:
                box = placed.get((cell, round(x * 1000), round(y * 1000)))
                if box is None:
                    sys.exit(f"layout picture: {label} ({cell} at {x}, {y}) has no instance there in the GDS")
                boxes.append(box)
            box = max(boxes, key=lambda box: box.area())
            groups.append((index, label, box))
        print(f"{pattern}: {len(members)} ({', '.join(sorted(members))})")
    return groups


# GDS QUERIES
def outlines(layout):
    """Outline box of every cell that has one, and whether it is a block."""
    found = {}
    indexes = [(layout.find_layer(*spec), spec == BLOCK_OUTLINE) for spec in (BLOCK_OUTLINE, CELL_OUTLINE)]
    for cell in layout.each_cell():
        for index, block in indexes:
            if index is not None and not cell.bbox(index).empty():
                found[cell.cell_index()] = (cell.dbbox(index), block)
                break
    return found


def shapes_on(layout, cell, spec):
    index = layout.find_layer(*spec)
    if index is None:
        return []
    return [shape.dbbox() for shape in cell.shapes(index).each()]


def grown(box, size):
    """The box, widened to at least size in each direction about its centre."""
    dx = max(0.0, size - box.width()) / 2
    dy = max(0.0, size - box.height()) / 2
    return box.enlarged(dx, dy)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--def", dest="def_file", help="the routed DEF, for instance names and the notch")
    parser.add_argument("--outline", nargs="*", default=[], metavar="REGEX",
                        help="instance names to outline and label, one colour per pattern")
    parser.add_argument("--notch", action="store_true",
                        help="outline the DEF's hard placement blockage at the die's northeast corner")
    parser.add_argument("--straps", type=layer_spec, metavar="LAYER/DATATYPE",
                        help="supply straps of the top cell; other pin shapes are drawn as pins")
    args = parser.parse_args()
    if (args.outline or args.notch) and not args.def_file:
        parser.error("--outline and --notch need --def")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    die_shapes = shapes_on(layout, top, BLOCK_OUTLINE)
    die = die_shapes[0] if die_shapes else top.dbbox()

    # PLACED CELLS
    cell_outlines = outlines(layout)
    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell(top.name)
    layers = {}

    def draw(layer, shape):
        if layer not in layers:
            layers[layer] = picture.layer(layer, 0)
        canvas.shapes(layers[layer]).insert(shape)

    placed = {}
    counts = {ROWS: 0, LOGIC: 0, BLOCKS: 0}
    for instance in top.each_inst():
        outline = cell_outlines.get(instance.cell_index)
        if outline is None:
            continue
        box, block = outline
        name = layout.cell(instance.cell_index).name
        for trans in instance.dcell_inst.each_cplx_trans():
            placed_box = box.transformed(trans)
            placed[(name, round(placed_box.left * 1000), round(placed_box.bottom * 1000))] = placed_box
            if block:
                counts[BLOCKS] += 1
                continue
            kind = ROWS if PHYSICAL_CELLS.search(name) else LOGIC
            counts[kind] += 1
            draw(kind + round(placed_box.bottom / placed_box.height()) % 2, placed_box)
    if not counts[ROWS] + counts[LOGIC] + counts[BLOCKS]:
        sys.exit(f"layout picture: no cell of {top.name} has an outline on {BLOCK_OUTLINE} or {CELL_OUTLINE}")
    print(f"{top.name}: {counts[LOGIC]} logic cells, {counts[ROWS]} filler and tap cells, {counts[BLOCKS]} blocks")

    # Straps and pins keep a few pixels, whatever the size of the level
    microns_per_pixel = die.width() / args.width

    # STRAPS AND PINS
    if args.straps:
        straps = shapes_on(layout, top, args.straps)
        if not straps:
            sys.exit(f"layout picture: no shape on {args.straps[0]}/{args.straps[1]} in {top.name}")
        for box in straps:
            draw(STRAPS, grown(box, STRAP_PIXELS * microns_per_pixel))
        print(f"straps: {len(straps)} on {args.straps[0]}/{args.straps[1]}")
    pins = [box for spec in PIN_LAYERS if spec != args.straps for box in shapes_on(layout, top, spec)]
    for box in pins:
        draw(PINS, grown(box, PIN_PIXELS * microns_per_pixel))
    print(f"pins: {len(pins)}")

    # BLOCKS AND NOTCH
    labels = []
    if args.def_file:
        def_die, components, blockages, regions = read_def(args.def_file)
        if def_die != die:
            sys.exit(f"layout picture: the DEF's die {def_die} is not the GDS's {die}")
        for index, label, box in group_blocks(components, args.outline, placed):
            draw(BLOCKS + index, box)
            labels.append((label, box))
        if args.notch:
            corner = [box for box in blockages if box.p2 == die.p2]
            if not corner:
                sys.exit(f"layout picture: no hard placement blockage at the northeast corner of {args.def_file}")
            notch = corner[0]
            # A cell's drawn box reaches past its site (wells), so a cell
            # counts as inside by its centre.
            inside = sum(1 for box in placed.values() if notch.contains(box.center()))
            draw(NOTCH, notch)
            labels.append(("notch", notch))
            print(f"notch: {notch} um, {inside} cells inside")
        # Regions that keep a group of cells in place are framed.
        for name, box in regions:
            draw(REGIONS, box)
        if regions:
            print(f"regions: {len(regions)} boxes of {len({name for name, box in regions})} regions")
    draw(DIE, die)

    # One size for every label, the largest at which each fits its box
    # across, with a character about 0.9 of the size wide
    text_size = min([box.width() * 0.85 / (0.9 * len(text)) for text, box in labels] + [die.height() / 30])
    for text, box in labels:
        label = db.DText(text, db.DTrans(box.center()))
        label.size = text_size
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        draw(LABELS, label)

    # RENDERING
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    blocks = sorted(layer for layer in layers if layer >= BLOCKS)
    order = [ROWS, ROWS + 1, LOGIC, LOGIC + 1] + blocks + [NOTCH, REGIONS, STRAPS, PINS, DIE, LABELS]
    for layer in order:
        if layer not in layers:
            continue
        if layer >= BLOCKS:
            fill, frame = BLOCK_COLOURS[(layer - BLOCKS) % len(BLOCK_COLOURS)]
            dither = 0
        else:
            fill, frame, dither = STYLE[layer]
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/0@1"
        props.fill_color = int(fill[1:], 16)
        props.frame_color = int(frame[1:], 16)
        props.dither_pattern = dither
        props.width = 2 if layer >= BLOCKS or layer in (NOTCH, REGIONS) else 1
        view.insert_layer(view.end_layers(), props)

    margin = 2 * PIN_PIXELS * microns_per_pixel
    view_box = die.enlarged(margin, margin)
    height = max(1, round(args.width * view_box.height() / view_box.width()))
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, view_box, False)
    print(f"{args.out}: {args.width} x {height} px of {die.width():.0f} x {die.height():.0f} um")


if __name__ == "__main__":
    main()
