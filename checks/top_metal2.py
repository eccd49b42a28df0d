"""Shapes on TopMetal2 anywhere in a GDS, the SRAM layouts included"""

import argparse
import sys

import klayout.db as db


def top_metal2_layers(map_path):
    """GDS layer numbers that the kit's layer map gives TopMetal2"""
    numbers = set()
    with open(map_path) as channel:
        for line in channel:
            fields = line.split()
            if len(fields) >= 4 and fields[0] in ("TopMetal2", "TopMetal2/PIN") and fields[2].isdigit():
                numbers.add(int(fields[2]))
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("map")
    parser.add_argument("--top", default="niaouli_dmr")
    parser.add_argument("--planted", help="also write a copy with one 10 x 10 um TopMetal2 box in the top cell")
    arguments = parser.parse_args()

    numbers = top_metal2_layers(arguments.map)
    if not numbers:
        print(f"FAIL top_metal2: {arguments.map} gives no layer for TopMetal2")
        sys.exit(1)

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"FAIL top_metal2: {arguments.gds} has no cell {arguments.top}")
        sys.exit(1)

    # Every datatype of the layer counts: drawing, pins, labels, fill and blockages
    shapes = 0
    cells = set()
    names = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        names.append(f"{info.layer}/{info.datatype}")
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            cells.add(layout.cell(iterator.cell_index()).name)
            iterator.next()

    called = len(top.called_cells()) + 1
    detail = (f"{shapes} shapes on layer {'/'.join(str(n) for n in sorted(numbers))} "
              f"(datatypes present: {', '.join(names) or 'none'}) in {called} cells")
    if cells:
        detail += ", in " + " ".join(sorted(cells)[:5])
    print(f"{'PASS' if shapes == 0 else 'FAIL'} top_metal2: {detail}")

    if arguments.planted:
        layer = layout.layer(min(numbers), 0)
        center = top.bbox().center()
        top.shapes(layer).insert(db.Box(center.x, center.y, center.x + int(10 / layout.dbu), center.y + int(10 / layout.dbu)))
        layout.write(arguments.planted)
        print(f"wrote {arguments.planted} with one TopMetal2 box at the centre of {arguments.top}")

    sys.exit(0 if shapes == 0 else 1)


if __name__ == "__main__":
    main()
