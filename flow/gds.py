"""Stream the final DEF to GDS with the kit's cell layouts and the SRAM's merged in."""

import argparse
import os
import sys

import klayout.db as db

# Metal layers whose pin shapes the top's DEF gives on datatype 16 only
PIN_LAYERS = [67, 68, 69, 70, 71, 72]
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--lyt", required=True, help="KLayout technology with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros'")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of every cell the DEF places")
    args = parser.parse_args()

    # LEF paths count from the DEF's folder, so they are made absolute here.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}")

    # Cells from the LEF hold only outlines and pins; the GDS files bring their layouts.
    # Via cells and fill that the DEF itself defines stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.cells:
        layout.read(path)
        print(f"gds: merged {path}")

    empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
    if empty:
        print(f"gds: {len(empty)} cells have no layout, first {empty[:10]}", file=sys.stderr)
        return 1

    # Pin shapes of the top on the drawing datatype too, so that the decks count them as metal
    copied = 0
    for layer in PIN_LAYERS:
        pins = layout.find_layer(layer, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(layer, DRAWING_DATATYPE)
        for shape in top.shapes(pins).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing).insert(shape)
                copied += 1
    print(f"gds: {copied} pin shapes copied to the drawing datatype")

    # Only the top cell's tree goes out
    out = db.Layout()
    out.dbu = layout.dbu
    out.create_cell(top.name).copy_tree(top)
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    out.write(args.gds_file, save)
    print(f"gds: wrote {args.gds_file}, {len(list(out.each_cell()))} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
