"""Stream the routed DEF to GDS with the kit's layer map and the cells' own layouts."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # The LEF views give the vias and the cell outlines. Every cell has a FOREIGN entry, so its layout is
    # taken from the GDS files instead of its LEF geometry.
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = args.map
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 0
    lefdef.macro_layout_files = args.gds
    lefdef.produce_labels = True
    lefdef.produce_pins = True

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # Cells placed in the design without a layout of their own would leave holes in the GDS
    empty = sorted(
        {
            layout.cell(instance.cell_index).name
            for instance in top.each_inst()
            if layout.cell(instance.cell_index).bbox().empty()
        }
    )
    if empty:
        sys.exit("cells without layout: " + " ".join(empty))

    # Only the design's own tree goes into the file
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(top)

    # No write time in the library and cell records, so that the same DEF gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    output.write(args.output, save)

    print(f"wrote {args.output}: {output.cells()} cells, top {args.top}")


if __name__ == "__main__":
    main()
