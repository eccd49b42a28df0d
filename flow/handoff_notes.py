#!/usr/bin/env python3
"""Figures of doc/integration.rst from the hand-off LEF, the scan report and a sign-off report.json."""

import argparse
import json
import re
import statistics
import sys
from collections import defaultdict


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"MACRO (\S+)(.*?)END \1", text, re.S)
    if not macro:
        sys.exit(f"FAIL notes: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    pins = []
    for name, pin in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", body, re.S):
        direction = re.search(r"DIRECTION (\w+)", pin).group(1)
        use = re.search(r"USE (\w+)", pin).group(1)
        shapes = []
        layer = None
        for line in pin.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
        antenna = sorted(set(re.findall(r"(ANTENNA\w+)", pin)))
        values = defaultdict(list)
        for field, value in re.findall(r"(ANTENNA\w+) ([\d.]+)", pin):
            values[field].append(float(value))
        pins.append({"name": name, "direction": direction, "use": use, "shapes": shapes, "antenna": antenna,
                     "values": values})
    obstruction = re.search(r"\n  OBS\n(.*?)\n  END", body, re.S)
    obstructed = re.findall(r"LAYER (\S+) ;", obstruction.group(1)) if obstruction else []
    return float(size.group(1)), float(size.group(2)), pins, obstructed


def edge(shape, width, height):
    _, x1, y1, x2, y2 = shape
    if x1 <= 0.01:
        return "west", (y1 + y2) / 2
    if x2 >= width - 0.01:
        return "east", (y1 + y2) / 2
    if y2 >= height - 0.01:
        return "north", (x1 + x2) / 2
    if y1 <= 0.01:
        return "south", (x1 + x2) / 2
    return "inside", (x1 + x2) / 2


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)), rule]
    lines += [" ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(line.rstrip() for line in lines)


def pin_tables(width, height, pins):
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"FAIL notes: pin {pin['name']} has {len(pin['shapes'])} shapes")
        side, position = edge(pin["shapes"][0], width, height)
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        base = re.sub(r"\[\d+\]$", "", pin["name"])
        groups[(side, base)].append((position, pin, layer, round(x2 - x1, 3), round(y2 - y1, 3)))
    rows = []
    for (side, base), members in sorted(groups.items(), key=lambda item: (item[0][0], min(m[0] for m in item[1]))):
        members.sort(key=lambda member: member[0])
        positions = [member[0] for member in members]
        bits = [int(re.search(r"\[(\d+)\]$", m[1]["name"]).group(1)) for m in members if "[" in m[1]["name"]]
        name = f"{base}[{max(bits)}:{min(bits)}]" if bits else base
        layers = "/".join(sorted({member[2] for member in members}))
        sizes = "/".join(sorted({f"{member[3]:g} x {member[4]:g}" for member in members}))
        steps = [round(b - a, 2) for a, b in zip(positions, positions[1:])]
        pitch = f"{statistics.median(steps):g}" if steps else ""
        span = f"{positions[0]:.2f}" if len(positions) == 1 else f"{positions[0]:.2f} to {positions[-1]:.2f}"
        rows.append((side, name, members[0][1]["direction"].lower(), layers, sizes, span, pitch))
    return table(("edge", "pins", "direction", "layer", "shape um", "centre along edge um", "pitch um"), rows)


def supply_table(pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        shapes = sorted(pin["shapes"], key=lambda shape: shape[1])
        layers = "/".join(sorted({shape[0] for shape in shapes}))
        widths = sorted({round(shape[3] - shape[1], 3) for shape in shapes})
        steps = sorted({round(b[1] - a[1], 3) for a, b in zip(shapes, shapes[1:])})
        bottom = min(shape[2] for shape in shapes)
        top = max(shape[4] for shape in shapes)
        rows.append((pin["name"], layers, len(shapes), "/".join(f"{w:g}" for w in widths),
                     "/".join(f"{s:g}" for s in steps), f"{shapes[0][1]:g}", f"{shapes[-1][1]:g}",
                     f"{bottom:g} to {top:g}"))
    return table(("net", "layer", "straps", "width um", "pitch um", "first x um", "last x um", "y um"), rows)


def antenna_table(pins):
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        groups[(pin["direction"].lower(), tuple(sorted(pin["antenna"])))].append(pin)
    rows = []
    for (direction, fields), members in sorted(groups.items()):
        gates = [value for pin in members for value in pin["values"].get("ANTENNAGATEAREA", [])]
        ratios = [value for pin in members for value in pin["values"].get("ANTENNAMAXAREACAR", [])]
        diodes = sorted({value for pin in members for value in pin["values"].get("ANTENNADIFFAREA", [])})
        rows.append((direction, len(members), " ".join(field.replace("ANTENNA", "") for field in fields) or "none",
                     f"{min(gates):g} to {max(gates):g}" if gates else "",
                     "/".join(f"{value:g}" for value in diodes), f"{max(ratios):.1f}" if ratios else ""))
    lines = [table(("direction", "pins", "antenna statements", "gate area um2", "diff area um2", "largest CAR"), rows)]
    bare = [(max(pin["values"]["ANTENNAMAXAREACAR"]), pin["name"]) for pin in pins
            if "ANTENNAMAXAREACAR" in pin["values"] and "ANTENNADIFFAREA" not in pin["values"]]
    lines.append("inputs without a diffusion area, largest cumulative area ratios: "
                 + ", ".join(f"{name} {ratio:.1f}" for ratio, name in sorted(bare, reverse=True)[:5]))
    return "\n\n".join(lines)


def scan_table(path):
    rows = []
    for line in open(path):
        fields = line.split()
        if len(fields) == 7 and fields[0].isdigit():
            rows.append(tuple(fields[:6]))
        elif rows and not line.strip():
            break
    if not rows:
        sys.exit(f"FAIL notes: no chain table in {path}")
    return table(("chain", "clock", "flip-flops", "wire um", "input", "output"), rows)


def report_figures(path):
    report = json.load(open(path))
    figures = report["figures"]
    keys = ["die_width_um", "die_height_um", "core_width_um", "core_height_um", "ir_drop_pct", "ir_drop_mv",
            "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "macro_power_mw", "clock_skew_ns", "port_skew_ns", "clock_slew_ps"]
    keys += sorted(key for key in figures if key.startswith("clock_arrival_"))
    rows = [(key, f"{figures[key]:.6g}") for key in keys]
    for name in ("ir", "power"):
        for item in report["checks"][name]["items"]:
            rows.append((f"{name}/{item['name']}", item["text"]))
        for note in report["checks"][name]["notes"]:
            rows.append((f"{name} note", note))
    return f"verdict {report['verdict']}\n" + table(("figure", "value"), rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--scan", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    width, height, pins, obstructed = read_lef(arguments.lef)
    print(f"Outline: {width:g} x {height:g} um; obstructions on {', '.join(obstructed)}\n")
    print("Pins\n\n" + pin_tables(width, height, pins) + "\n")
    print("Supply pins\n\n" + supply_table(pins) + "\n")
    print("Antenna statements in the LEF\n\n" + antenna_table(pins) + "\n")
    print("Scan chains\n\n" + scan_table(arguments.scan) + "\n")
    print("Sign-off figures\n\n" + report_figures(arguments.report))


if __name__ == "__main__":
    main()
