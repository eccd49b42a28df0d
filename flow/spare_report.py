#!/usr/bin/env python3
"""Spare cell groups of a DEF with their places, nearest units and the tie cell of every input."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

GROUP_SIZE = 19
KINDS = ("flop", "buf", "mux", "xor", "nand", "nor", "inv", "tielo", "tiehi")
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
REACH_UM = 250.0

REGIONS = {
    "channel": "read channel between the tile SRAM halves",
    "band": "transform region between the upper tile SRAMs and the coefficient SRAMs",
    "north_west": "west of the coefficient SRAMs",
    "north_east": "east of the coefficient SRAMs",
    "west": "strip west of the tile columns",
    "east": "strip east of the tile columns",
    "gap": "gap between two tile columns",
}

# A unit is a top-level instance, or an instance inside one of these two, which hold units only
CONTAINERS = ("u_rebuild", "u_correction")

SPARE_NAME = re.compile(r"spare_(?P<group>(?P<region>[a-z_]+?)_(?P<index>\d+))_(?P<kind>[a-z]+)_(?P<number>\d+)$")

MAP_HEADER = ["spare", "cell", "role", "pins"]


def fail(faults):
    for fault in faults[:20]:
        print(f"FAIL spare_report: {fault}")
    if len(faults) > 20:
        print(f"FAIL spare_report: {len(faults) - 20} more faults")
    sys.exit(1)


def read_lef(path):
    """Size in um and pin directions of each macro."""
    macros = {}
    macro = pin = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            macro = {"size": None, "pins": {}}
            macros[fields[1]] = macro
        elif macro is None:
            continue
        elif fields[0] == "SIZE":
            macro["size"] = (float(fields[1]), float(fields[3]))
        elif fields[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL"}
            macro["pins"][fields[1]] = pin
        elif pin is not None and fields[0] in ("DIRECTION", "USE"):
            pin[fields[0].lower()] = fields[1]
        elif fields[0] == "END" and len(fields) > 1 and fields[1] in macro["pins"]:
            pin = None
    return macros


def read_flip_flops(path):
    """Cells of a Liberty file that hold an ff group."""
    flops = set()
    name = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            name = match.group(1)
        elif name and re.match(r"\s*ff\s*\(", line):
            flops.add(name)
    return flops


def read_def(path):
    """Design name, database units, placed components and the pin connections of every net."""
    design = database_units = None
    components = {}
    nets = {}
    section = None
    statement = []
    connections = None
    for line in open(path):
        if section is None:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                database_units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            continue
        if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
            continue

        if section == "components":
            statement += line.split()
            if statement[-1] != ";":
                continue
            name, master = statement[1], statement[2]
            place = None
            for status in ("PLACED", "FIXED", "COVER"):
                if status in statement:
                    at = statement.index(status)
                    place = (int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
            components[name] = (master, place)
            statement = []
            continue

        # Connections come before the first property of a net, and the routes after it
        fields = line.split()
        if fields and fields[0] == "-":
            connections = []
            nets[fields[1]] = connections
            fields = fields[2:]
        if connections is None:
            continue
        for position, field in enumerate(fields):
            if field in ("+", ";"):
                connections = None
                break
            if field == "(":
                connections.append((fields[position + 1], fields[position + 2]))
    return design, database_units, components, nets


def read_spare_map(path):
    """Spares that an ECO brought into use: cell, role and the net of each pin, by instance"""
    used = {}
    faults = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail([f"spare map unreadable: {error}"])
    if not lines or lines[0].split("\t") != MAP_HEADER:
        fail([f"{path} does not start with the header {' '.join(MAP_HEADER)}"])
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(MAP_HEADER) or not all(field.strip() for field in fields):
            faults.append(f"{path} line {number} does not hold four fields")
            continue
        spare, cell, role, pin_list = (field.strip() for field in fields)
        pins = {}
        for pair in pin_list.split():
            pin, _, net = pair.partition("=")
            if not pin or not net or pin in pins:
                faults.append(f"{path} line {number}: '{pair}' is not one PIN=NET pair")
                continue
            pins[pin] = net
        if spare in used:
            faults.append(f"{path} line {number}: {spare} is listed twice")
        used[spare] = {"cell": cell, "role": role, "pins": pins}
    return used, faults


def plain(name):
    """Net name without the escapes of DEF, as the ECO's map and the DEF may differ in them"""
    return name.replace("\\", "")


def unit_of(instance):
    parts = instance.replace("\\", "").split(".")
    if len(parts) == 1:
        return "top level"
    if parts[0] in CONTAINERS and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="standard cell LEF")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty")
    parser.add_argument("--output", required=True)
    parser.add_argument("--map", help="spare map of an ECO: the spares that it brought into use")
    arguments = parser.parse_args()

    # A report left from an earlier run must not stand for this one
    output = Path(arguments.output)
    output.unlink(missing_ok=True)

    macros = read_lef(arguments.lef)
    flop_cells = read_flip_flops(arguments.liberty)
    if not flop_cells:
        fail([f"no flip-flop cell in {arguments.liberty}"])
    design, database_units, components, nets = read_def(arguments.def_file)
    if design is None or database_units is None:
        fail([f"{arguments.def_file} gives no design name or no database units"])
    used = {}
    faults = []
    if arguments.map:
        used, faults = read_spare_map(arguments.map)

    def box(name):
        master, place = components[name]
        if master not in macros or macros[master]["size"] is None:
            faults.append(f"{name} is a {master}, which the LEF does not hold")
            return None
        if place is None:
            faults.append(f"{name} is not placed")
            return None
        width, height = macros[master]["size"]
        x, y, orientation = place[0] / database_units, place[1] / database_units, place[2]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    # Spare cells by group
    groups = defaultdict(list)
    for name in components:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match["kind"] not in KINDS or match["region"] not in REGIONS:
            faults.append(f"{name} is not named spare_<region>_<index>_<kind>_<number> with a known region and kind")
            continue
        groups[match["group"]].append((KINDS.index(match["kind"]), int(match["number"]), name, match["region"]))
    if not groups:
        fail(faults + [f"{arguments.def_file} holds no spare cell"])

    # Pin of every connection, and the driving pins of every net
    net_of = {}
    drivers = defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                drivers[net].append((instance, pin))
                continue
            master = components.get(instance, (None, None))[0]
            direction = macros.get(master, {"pins": {}})["pins"].get(pin, {}).get("direction")
            if direction in ("OUTPUT", "INOUT"):
                drivers[net].append((instance, pin))

    # Flip-flop centres by unit, spares left out
    flops = []
    for name, (master, place) in components.items():
        if master in flop_cells and not name.startswith("spare_"):
            corners = box(name)
            if corners:
                flops.append(((corners[0] + corners[2]) / 2, (corners[1] + corners[3]) / 2, unit_of(name)))
    if not flops:
        faults.append(f"{arguments.def_file} holds no flip-flop of {arguments.liberty}")

    group_lines = []
    cell_lines = []
    cell_count = 0
    region_order = list(REGIONS)
    ordered = sorted(groups, key=lambda group: (region_order.index(groups[group][0][3]), int(group.rsplit("_", 1)[1])))
    for group in ordered:
        members = sorted(groups[group])
        region = members[0][3]
        cell_count += len(members)
        if len(members) != GROUP_SIZE:
            faults.append(f"group {group} has {len(members)} cells, not {GROUP_SIZE}")

        corners = [corner for corner in (box(member[2]) for member in members) if corner]
        if not corners:
            continue
        centre_x = (min(corner[0] for corner in corners) + max(corner[2] for corner in corners)) / 2
        centre_y = (min(corner[1] for corner in corners) + max(corner[3] for corner in corners)) / 2
        near = Counter(unit for x, y, unit in flops if math.hypot(x - centre_x, y - centre_y) <= REACH_UM)
        ranked = sorted(near.items(), key=lambda item: (-item[1], item[0]))
        listing = ", ".join(f"{unit} {count}" for unit, count in ranked) or "none"
        group_lines.append(f"{group:<14} {region:<11} {centre_x:11.2f} {centre_y:11.2f}  {listing}")

        # Every input of an unused spare on a net that one tie cell drives alone
        for _, _, name, _ in members:
            master = components[name][0]
            pins = macros.get(master, {"pins": {}})["pins"]
            if name in used:
                cell_lines.append(f"{name:<30} {master:<15} in use: {used[name]['role']}")
                continue
            if master in TIE_CELLS:
                outputs = [pin for pin, value in pins.items() if value["direction"] == "OUTPUT"]
                net = net_of.get((name, outputs[0])) if len(outputs) == 1 else None
                loads = len(nets[net]) - 1 if net else 0
                cell_lines.append(f"{name:<30} {master:<15} drives {net or 'nothing'}, {loads} inputs")
                continue
            inputs = [pin for pin, value in sorted(pins.items())
                      if value["direction"] == "INPUT" and value["use"] not in ("POWER", "GROUND")]
            if not inputs:
                faults.append(f"{name} is a {master}, which has no input")
            ties = []
            for pin in inputs:
                net = net_of.get((name, pin))
                sources = drivers.get(net, [])
                if net is None:
                    faults.append(f"{name}/{pin} is on no net")
                elif len(sources) != 1 or sources[0][0] == "PIN" or components[sources[0][0]][0] not in TIE_CELLS:
                    named = ", ".join("/".join(source) for source in sources) or "nothing"
                    faults.append(f"{name}/{pin} is on {net}, driven by {named}, not by one tie cell")
                else:
                    ties.append(f"{pin} {sources[0][0]}")
            cell_lines.append(f"{name:<30} {master:<15} {', '.join(ties)}")

    # Spares in use: the map's cell and nets, and every input off the tie nets unless the map keeps it there
    def tie_driven(net):
        sources = drivers.get(net, [])
        return len(sources) == 1 and sources[0][0] != "PIN" and components[sources[0][0]][0] in TIE_CELLS

    spare_names = {member[2] for members in groups.values() for member in members}
    used_rows = []
    for name, entry in sorted(used.items()):
        if name not in components:
            faults.append(f"{name} of the spare map is not in {arguments.def_file}")
            continue
        if name not in spare_names:
            faults.append(f"{name} of the spare map is no spare cell")
            continue
        master = components[name][0]
        if master != entry["cell"]:
            faults.append(f"{name} is a {master}, the spare map gives {entry['cell']}")
            continue
        pins = macros.get(master, {"pins": {}})["pins"]
        listed = []
        moved = connected = 0
        for pin, net in sorted(entry["pins"].items()):
            if pin not in pins:
                faults.append(f"{name}/{pin} of the spare map is no pin of {master}")
                continue
            actual = net_of.get((name, pin))
            if actual is None or plain(actual) != plain(net):
                faults.append(f"{name}/{pin} is on {actual or 'no net'}, the spare map gives {net}")
                continue
            kept = pins[pin]["direction"] == "INPUT" and tie_driven(actual)
            listed.append(f"{pin} {actual}{' (tie kept)' if kept else ''}")
        for pin, value in sorted(pins.items()):
            net = net_of.get((name, pin))
            if value["use"] in ("POWER", "GROUND"):
                continue
            if value["direction"] == "INPUT":
                if net is None:
                    faults.append(f"{name}/{pin} is in use and on no net")
                elif not tie_driven(net):
                    moved += 1
                elif pin not in entry["pins"]:
                    faults.append(f"{name}/{pin} is still on its tie net {net}")
            elif value["direction"] in ("OUTPUT", "INOUT") and net is not None and len(nets[net]) > 1:
                connected += 1
        if not moved or not connected:
            lacking = "no input left its tie net" if not moved else "no output drives a load"
            faults.append(f"{name} is in the spare map, but {lacking}")
        used_rows.append((name, master, entry["role"], ", ".join(listed)))

    if faults:
        fail(faults)

    regions_used = [region for region in REGIONS if any(members[0][3] == region for members in groups.values())]
    holding = "every input of a spare cell on a tie cell"
    verdict = "every input on a tie cell"
    if arguments.map:
        holding = verdict = f"{len(used)} in use, every input of an unused spare on a tie cell"
    lines = [
        f"Spare cells of {design}, from {Path(arguments.def_file).name}",
        f"{len(groups)} groups, {cell_count} cells, {holding}",
        "",
        "region      place",
        *(f"{region:<11} {REGIONS[region]}" for region in regions_used),
        "",
        f"group          region      centre x um centre y um  flip-flops within {REACH_UM:.0f} um of the centre, by unit",
        *group_lines,
        "",
        "instance                       cell            inputs and their tie cells",
        *cell_lines,
    ]
    if arguments.map:
        width = max([len("function")] + [len(row[2]) for row in used_rows])
        lines += [
            "",
            f"Spares in use, from {Path(arguments.map).name}",
            f"{'instance':<30} {'cell':<15} {'function':<{width}} pins and nets",
            *(f"{name:<30} {master:<15} {role:<{width}} {pins}" for name, master, role, pins in used_rows),
        ]
    output.write_text("\n".join(lines) + "\n")
    print(f"PASS spare_report: {len(groups)} groups, {cell_count} cells, {verdict}")


if __name__ == "__main__":
    main()
