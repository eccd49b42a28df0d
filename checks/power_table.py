"""Power of a sign-off power run by unit and kind, as reStructuredText tables.

Writes the power of each unit and kind from power/instances.tsv of a sign-off run, and the load duty of each
register group and the enable duty of each clock gate from the log of the duty run.
"""

import argparse
import collections
import re
import sys

# Instance prefixes and the units that they belong to, first match wins
UNITS = [
    ("u_rebuild.u_loader.", "coefficient loader"),
    ("u_rebuild.u_decoder.", "token decoder"),
    ("u_rebuild.u_dequantizer.", "dequantizer"),
    ("u_rebuild.u_row_transform.", "row transform"),
    ("u_rebuild.u_transpose.", "transpose buffer"),
    ("u_rebuild.u_column_transform.", "column transform"),
    ("u_rebuild.u_writer.", "tile writer"),
    ("u_rebuild.", "rebuild control"),
    ("u_correction.u_tile_buffer.", "tile buffer"),
    ("u_correction.u_pixel_path.u_prefetch.", "prefetch and staging"),
    ("u_correction.u_pixel_path.g_lane", "pixel lanes"),
    ("u_correction.u_pixel_path.", "pixel path control"),
    ("u_correction.", "half control"),
    ("u_registers.", "register file"),
    ("u_ahb.", "AHB slave"),
    ("u_pix_reset", "reset synchronizers"),
    ("spare_", "spare cells"),
]
KINDS = ["flip-flops", "clock gates", "clock tree", "SRAMs", "logic"]


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return "top level"


def kind_of(name, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if "gcp" in cell:
        return "clock gates"
    if re.search(r"dfrbp|dfrbpq|dllrq|dlhq", cell):
        return "flip-flops"
    if name.startswith("clkbuf") or re.match(r"(pix_clk|ahb_clk)_root$", name) or name.startswith("sram_clock"):
        return "clock tree"
    return "logic"


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def unit_table(path):
    power = collections.defaultdict(lambda: collections.defaultdict(float))
    count = collections.defaultdict(lambda: collections.defaultdict(int))
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            name, cell, total = fields[0], fields[1], float(fields[-1])
            kind = kind_of(name, cell)
            unit = "clock tree" if kind == "clock tree" else unit_of(name)
            power[unit][kind] += total * 1e3
            count[unit][kind] += 1
    units = [unit for _, unit in UNITS] + ["top level", "clock tree"]
    units = list(dict.fromkeys(unit for unit in units if unit in power))
    rows = []
    for unit in units:
        flops = count[unit]["flip-flops"]
        rows.append([unit] + [f"{power[unit][kind]:.2f}" for kind in KINDS]
                    + [f"{sum(power[unit].values()):.2f}", flops])
    totals = [sum(power[unit][kind] for unit in units) for kind in KINDS]
    rows.append(["total"] + [f"{value:.2f}" for value in totals] + [f"{sum(totals):.2f}",
                                                                  sum(count[unit]["flip-flops"] for unit in units)])
    return rst_table(["unit"] + [f"{kind} mW" for kind in KINDS] + ["total mW", "flip-flops"], rows)


def duty_tables(path):
    loads, gates = [], []
    with open(path) as log:
        for line in log:
            fields = line.split()
            if fields[:1] == ["LOAD"]:
                name, bits, changes, cycles = fields[1], int(fields[2]), int(fields[3]), int(fields[4])
                loads.append([name, bits, f"{changes / cycles:.3f}"])
            elif fields[:1] == ["GATE"]:
                name, enabled, cycles = fields[1], int(fields[2]), int(fields[3])
                name = re.sub(r"^.*?\.dut\.", "", name).removesuffix(".u_duty")
                gates.append([name, f"{enabled / cycles:.3f}"])
    if not loads:
        sys.exit(f"{path}: no LOAD lines")
    text = rst_table(["register group", "bits", "load duty"], loads)
    if gates:
        text += "\n\n" + rst_table(["clock gate", "enable duty"], gates)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--duty", help="log of the duty run")
    arguments = parser.parse_args()
    if not arguments.instances and not arguments.duty:
        parser.error("give --instances, --duty or both")
    tables = []
    if arguments.instances:
        tables.append(unit_table(arguments.instances))
    if arguments.duty:
        tables.append(duty_tables(arguments.duty))
    print("\n\n".join(tables))


if __name__ == "__main__":
    main()
