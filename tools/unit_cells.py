"""Cell count, flip-flops and area of a flat netlist, by unit of the architecture's size table."""

import re
import sys

# Instance prefixes of each unit; the first that matches wins
UNITS = [
    ("loader and token decoder", ["u_rebuild.u_loader.", "u_rebuild.u_decoder."]),
    ("dequantizer", ["u_rebuild.u_dequantizer."]),
    ("row transform", ["u_rebuild.u_row_transform."]),
    ("transpose buffer", ["u_rebuild.u_transpose."]),
    ("column transform", ["u_rebuild.u_column_transform."]),
    ("tile writer and tile-buffer muxes", ["u_rebuild.u_writer.", "u_correction.u_tile_buffer."]),
    ("pixel path with read staging", ["u_correction.u_pixel_path."]),
    ("half control", ["u_correction.u_half_control."]),
    ("rebuild and correction glue", ["u_rebuild.", "u_correction."]),
    ("register file, AHB slave and top", [""]),
]

SCAN_EXTRA_UM2 = 14.5

# Clock tree allowance: leaves of eight flip-flops, as the cells' fan-out limit of 8 asks, and a tree of the
# same fan-out above them, all of this buffer
CLOCK_BUFFER = "sg13g2_buf_4"
CLOCK_FANOUT = 8

UTILIZATION = 0.56


def read_liberty(paths):
    cells = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                name = match.group(1)
                cells[name] = {"area": 0.0, "flop": False, "macro": "RM_IHPSG13" in name}
                continue
            if name is None:
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cells[name]["area"] == 0.0:
                cells[name]["area"] = float(match.group(1))
            if re.match(r"\s*ff\s*\(", line):
                cells[name]["flop"] = True
    return cells


def read_instances(path):
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    found = []
    for line in open(path):
        match = instance.match(line)
        if match and match.group(1) != "module":
            found.append((match.group(1), match.group(2).lstrip("\\")))
    return found


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: unit_cells.py NETLIST REPORT LIBERTY...")
    netlist, report, liberties = sys.argv[1], sys.argv[2], sys.argv[3:]
    library = read_liberty(liberties)

    totals = {unit: {"cells": 0, "flops": 0, "area": 0.0} for unit, _ in UNITS}
    macros = {"count": 0, "area": 0.0}
    for master, name in read_instances(netlist):
        if master not in library:
            sys.exit(f"{netlist}: {name} is a {master}, which no library holds")
        cell = library[master]
        if cell["macro"]:
            macros["count"] += 1
            macros["area"] += cell["area"]
            continue
        unit = next(unit for unit, prefixes in UNITS if any(name.startswith(prefix) for prefix in prefixes))
        totals[unit]["cells"] += 1
        totals[unit]["flops"] += cell["flop"]
        totals[unit]["area"] += cell["area"]

    lines = [f"{'unit':36} {'cells':>7} {'flops':>6} {'area um2':>10} {'scan area um2':>14}"]
    for unit, _ in UNITS:
        entry = totals[unit]
        scan_area = entry["area"] + SCAN_EXTRA_UM2 * entry["flops"]
        lines.append(f"{unit:36} {entry['cells']:7d} {entry['flops']:6d} {entry['area']:10.0f} {scan_area:14.0f}")
    cells = sum(entry["cells"] for entry in totals.values())
    flops = sum(entry["flops"] for entry in totals.values())
    area = sum(entry["area"] for entry in totals.values())
    lines.append(f"{'total':36} {cells:7d} {flops:6d} {area:10.0f} {area + SCAN_EXTRA_UM2 * flops:14.0f}")
    lines.append(f"macros: {macros['count']}, {macros['area']:.0f} um2")

    # outline sizing
    buffers = 0
    sinks = flops
    while sinks > 1:
        sinks = -(-sinks // CLOCK_FANOUT)
        buffers += sinks
    tree_area = buffers * library[CLOCK_BUFFER]["area"]
    cell_area = area + SCAN_EXTRA_UM2 * flops + tree_area
    core = (cell_area + macros["area"]) / UTILIZATION
    height = (core / 2) ** 0.5
    lines.append(f"clock tree allowance: {buffers} x {CLOCK_BUFFER}, {tree_area:.0f} um2")
    lines.append(f"cell area with scan and tree: {cell_area:.0f} um2")
    lines.append(f"core at {UTILIZATION:.0%} with the macros: {core / 1e6:.3f} mm2, {2 * height:.0f} x {height:.0f} um")
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
