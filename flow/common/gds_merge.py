"""Stream a routed DEF to GDS with the drawn layouts of its cells and macros."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # Paths are given whole, so that they don't depend on the DEF's folder.
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = args.gds
    # Every macro comes from its drawn layout. By default the reader draws a
    # macro from its LEF unless the LEF names a FOREIGN cell, which the
    # memories' and the partition's LEF do not, and the GDS then held only
    # their pins.
    lefdef.macro_resolution_mode = 2
    lefdef.paths_relative_to_cwd = True

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # DRAWN VIEWS
    # Every cell that the DEF places must come from a layout, not from the
    # outline and pins of its LEF.
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
    used = {layout.cell(index).name for index in top.each_child_cell()}
    vias = {name for name in used if name.startswith(lefdef.via_cellname_prefix)}
    missing = sorted(used - drawn - vias)
    if missing:
        sys.exit(f"cells without a drawn layout: {' '.join(missing[:20])}")

    # PIN SHAPES
    # The DEF's pins land on the pin datatype (16) alone; they are drawn on
    # the metal (20) too, so that wires of a parent layout meet them.
    for number in range(67, 73):
        pin = layout.find_layer(number, 16)
        if pin is None:
            continue
        metal = layout.layer(number, 20)
        top.shapes(metal).insert(top.shapes(pin))

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(args.out)
    print(f"{args.out}: {top.name}, {len(used - vias)} cell kinds, {len(vias)} via kinds")


if __name__ == "__main__":
    main()
