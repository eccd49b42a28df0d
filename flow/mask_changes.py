"""Mask change list of two GDS files of one block, by GDS layer and datatype"""

import argparse
import hashlib
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db


def fail(message):
    print(f"FAIL mask_changes: {message}")
    sys.exit(1)


def layer_key(text):
    match = re.fullmatch(r"(\d+)/(\d+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"'{text}' is not LAYER/DATATYPE")
    return int(match[1]), int(match[2])


def label(key):
    return f"{key[0]}/{key[1]}"


def layer_names(path):
    """Names of the kit's layer properties, such as Metal2.drawing for 10/0"""
    names = {}
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)[^<]*</source>", Path(path).read_text()):
        names.setdefault(layer_key(source), name)
    return names


def read_gds(path, top_name):
    try:
        layout = db.Layout()
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    others = [cell.name for cell in layout.top_cells() if cell.name != top_name]
    if others:
        fail(f"{path} holds other top cells than {top_name}: {' '.join(others[:5])}")
    return layout, top


def layer_keys(layout):
    return {index: (layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


def differences(reference_top, new_top):
    """Boxes of the shapes and placements on one side only, by cell name and layer, side 0 for the reference"""
    found = defaultdict(list)
    state = {}
    compare = db.LayoutDiff()

    def begin_cell(cell_reference, cell_new):
        state["cell"] = (cell_reference or cell_new).name

    def begin_layer(info, index_reference, index_new):
        state["layer"] = (info.layer, info.datatype)

    def shape(side):
        return lambda item, property_id: found[(state["cell"], state["layer"])].append((side, item.bbox()))

    # A placement counts on every layer that its cell holds
    def placement(side, layout):
        keys = layer_keys(layout)

        def record(array, property_id):
            for index, key in keys.items():
                box = array.bbox(layout, index)
                if not box.empty():
                    found[(state["cell"], key)].append((side, box))
        return record

    compare.on_begin_cell = begin_cell
    compare.on_begin_layer = begin_layer
    for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
        setattr(compare, f"on_{kind}_in_a_only", shape(0))
        setattr(compare, f"on_{kind}_in_b_only", shape(1))
    compare.on_instance_in_a_only = placement(0, reference_top.layout())
    compare.on_instance_in_b_only = placement(1, new_top.layout())

    # Properties carry net names and no mask data. Without the verbose flag the compare reports no shape.
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.BoxesAsPolygons
             | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.DontSummarizeMissingLayers)
    compare.compare(reference_top, new_top, flags)
    return found


def changed_cell_windows(layout, top, changed):
    """Boxes of every placement of a changed cell in top cell coordinates, by layer"""
    indexes = {key: index for index, key in layer_keys(layout).items()}
    windows = defaultdict(list)
    targets = [layout.cell(name).cell_index() for name in changed if layout.cell(name) is not None]
    if not targets:
        return windows
    iterator = top.begin_instances_rec()
    iterator.targets = targets
    while not iterator.at_end():
        cell = iterator.inst_cell()
        for key in changed[cell.name]:
            if key in indexes:
                windows[key].append(cell.bbox(indexes[key]).transformed(iterator.trans() * iterator.inst_trans()))
        iterator.next()
    return windows


def move_one_shape(layout, top, key, path):
    """Copy of a layout with one shape of a layer moved by 0.1 um, in the top cell or else in its least placed child"""
    index = layout.find_layer(*key)
    holders = []
    if index is not None:
        for cell_index in [top.cell_index()] + list(top.each_child_cell()):
            cell = layout.cell(cell_index)
            if any(not shape.is_text() for shape in cell.shapes(index).each()):
                holders.append((cell != top, sum(1 for _ in cell.each_parent_inst()), cell.name))
    if not holders:
        fail(f"no shape on {label(key)} to move")
    _, placements, name = min(holders)
    shape = next(shape for shape in layout.cell(name).shapes(index).each() if not shape.is_text())
    before = str(shape)
    shape.transform(db.Trans(round(0.1 / layout.dbu), 0))
    layout.write(path)
    print(f"wrote {path} with {before} of {name} on {label(key)} moved by 0.1 um in x ({placements or 1} placements)")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="GDS of the earlier release")
    parser.add_argument("new", help="GDS of the new release")
    parser.add_argument("--allowed", nargs="+", type=layer_key, required=True, metavar="LAYER/DATATYPE",
                        help="layers that may change")
    parser.add_argument("--top", default="niaouli_dmr")
    parser.add_argument("--names", help="the kit's layer properties, for the layer names")
    parser.add_argument("--output", required=True)
    parser.add_argument("--moved", help="also write a copy of the new GDS with one shape of --moved-layer moved")
    parser.add_argument("--moved-layer", type=layer_key, default=(1, 0))
    arguments = parser.parse_args()

    output = Path(arguments.output)
    output.unlink(missing_ok=True)
    start = time.monotonic()
    names = {}
    if arguments.names:
        try:
            names = layer_names(arguments.names)
        except OSError as error:
            fail(f"cannot read the layer names: {error}")

    reference, reference_top = read_gds(arguments.reference, arguments.top)
    new, new_top = read_gds(arguments.new, arguments.top)
    if reference.dbu != new.dbu:
        fail(f"database units differ, {reference.dbu} um against {new.dbu} um")

    # Shapes and placements on one side only, once in each cell
    found = differences(reference_top, new_top)
    removed = Counter()
    added = Counter()
    windows = defaultdict(list)
    changed = defaultdict(set)
    for (cell, key), boxes in found.items():
        for side, box in boxes:
            (added if side else removed)[key] += 1
            if cell == arguments.top:
                windows[key].append(box)
        if cell != arguments.top:
            changed[cell].add(key)
    for layout, top in ((reference, reference_top), (new, new_top)):
        for key, boxes in changed_cell_windows(layout, top, changed).items():
            windows[key] += boxes

    # Outside the windows both files hold the same shapes, so the XOR of the merged layers of the flattened
    # top cells lies inside them, and the XOR of the shapes that touch the windows is the whole XOR.
    layers = sorted(set(layer_keys(reference).values()) | set(layer_keys(new).values()))
    rows = []
    outside = []
    for key in layers:
        difference = 0
        if windows[key]:
            area = db.Region([box.enlarged(1, 1) for box in windows[key]])
            area.merge()
            regions = []
            labels = []
            for layout, top in ((reference, reference_top), (new, new_top)):
                index = layout.find_layer(*key)
                if index is None:
                    regions.append(db.Region())
                    labels.append(Counter())
                    continue
                regions.append(db.Region(db.RecursiveShapeIterator(layout, top, index, area, False)))
                texts = db.Texts(db.RecursiveShapeIterator(layout, top, index, area, False))
                labels.append(Counter((text.string, text.trans.disp.x, text.trans.disp.y) for text in texts.each()))
            difference = (regions[0] ^ regions[1]).count()
            difference += sum(((labels[0] - labels[1]) + (labels[1] - labels[0])).values())
        allowed = key in arguments.allowed
        if difference and not allowed:
            outside.append(key)
        rows.append((key, names.get(key, "-"), "yes" if allowed else "no", len(windows[key]), difference,
                     removed[key], added[key]))

    lines = [
        f"Mask changes of {arguments.top}",
        f"reference {arguments.reference} sha256 {digest(arguments.reference)}",
        f"new       {arguments.new} sha256 {digest(arguments.new)}",
        "",
        "changed: polygons of the XOR of the merged layer of the flattened top cell, and labels that differ",
        "removed, added: shapes and cell placements on one side only, counted once in each cell",
        "windows: areas around these, and around the placements of a changed cell, where the XOR is taken",
        "",
        f"{'layer':<8} {'name':<22} {'may change':<10} {'windows':>8} {'changed':>8} {'removed':>8} {'added':>8}",
    ]
    for key, name, allowed, *counts in rows:
        lines.append(f"{label(key):<8} {name:<22} {allowed:<10} " + " ".join(f"{count:>8}" for count in counts))
    lines.append("")

    verdicts = [f"FAIL mask_layer: {label(row[0])} {row[1]}, {row[4]} changed shapes, not a layer that may change"
                for row in rows if row[0] in outside]
    differing = [label(row[0]) for row in rows if row[4]]
    summary = (f"{len(differing)} of {len(rows)} layers changed ({' '.join(differing) or 'none'}), layers that may "
               f"change {' '.join(label(key) for key in sorted(arguments.allowed))}, {time.monotonic() - start:.0f} s")
    verdicts.append(f"{'FAIL' if outside else 'PASS'} mask_changes: {summary}")
    lines += verdicts
    output.write_text("\n".join(lines) + "\n")
    for verdict in verdicts:
        print(verdict)

    if arguments.moved:
        move_one_shape(new, new_top, arguments.moved_layer, arguments.moved)
    sys.exit(1 if outside else 0)


if __name__ == "__main__":
    main()
