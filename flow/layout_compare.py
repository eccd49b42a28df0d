"""Compare the outline, pins, macros and power grid of two layouts from their DEF and abstract LEF."""

import argparse
import hashlib
import re
import sys


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if match is None:
        sys.exit(f"{path}: no {name} section")
    return match.group(1)


def def_items(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA .*$", text, re.M)
    if die is None:
        sys.exit(f"{path}: no DIEAREA")

    # pins: one entry a pin, all its lines
    pins = {}
    for entry in re.split(r"\n(?=\s*- )", section(text, "PINS", path).strip()):
        name = entry.split()[1]
        pins[name] = " ".join(entry.split())

    # macros: name, master, status, place and orientation
    macros = {}
    for match in re.finditer(r"^\s*- (\S+) (RM_IHPSG13_\S+)(.*?);", section(text, "COMPONENTS", path), re.M | re.S):
        macros[match.group(1)] = f"{match.group(2)} {' '.join(match.group(3).split())}"

    # power grid: every shape and via of the supply nets, with the nets' connection patterns
    grid = {}
    for entry in re.split(r"\n(?=\s*- )", section(text, "SPECIALNETS", path).strip()):
        name = entry.split()[1]
        lines = [" ".join(line.split()) for line in entry.splitlines()]
        grid[name] = hashlib.sha256("\n".join(lines).encode()).hexdigest()
        grid[f"{name} shapes"] = str(sum(1 for line in lines if re.match(r"(\+ ROUTED|NEW) ", line)))

    return {"die": {"DIEAREA": die.group(0)}, "pins": pins, "macros": macros, "grid": grid}


def lef_items(path):
    text = open(path).read()
    # the antenna areas follow the wires at each pin, so they are compared apart from the pin's shapes
    pins = {}
    antennas = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        lines = [" ".join(line.split()) for line in match.group(2).splitlines()]
        pins[match.group(1)] = " ".join(line for line in lines if not line.startswith("ANTENNA"))
        antennas[match.group(1)] = " ".join(line for line in lines if line.startswith("ANTENNA"))
    size = re.search(r"^\s*SIZE .*$", text, re.M)
    if not pins or size is None:
        sys.exit(f"{path}: no PIN section or SIZE")
    return {"lef pins": pins, "lef size": {"SIZE": size.group(0).strip()}, "lef antenna areas": antennas}


def compare(kind, new, old):
    names = sorted(set(new) | set(old))
    differing = [name for name in names if new.get(name) != old.get(name)]
    verdict = "PASS" if names and not differing else "FAIL"
    shown = " ".join(differing[:4])
    print(f"{verdict} {kind}: {len(names) - len(differing)} of {len(names)} equal {shown}".rstrip())
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", nargs=2, required=True, metavar=("NEW", "OLD"))
    parser.add_argument("--lef", nargs=2, required=True, metavar=("NEW", "OLD"))
    arguments = parser.parse_args()

    new = def_items(arguments.defs[0]) | lef_items(arguments.lef[0])
    old = def_items(arguments.defs[1]) | lef_items(arguments.lef[1])
    results = [compare(kind, new[kind], old[kind]) for kind in new if kind != "lef antenna areas"]
    antennas = new["lef antenna areas"]
    changed = [name for name in antennas if antennas[name] != old["lef antenna areas"].get(name)]
    print(f"note: the pin antenna areas of {len(changed)} of {len(antennas)} pins differ with the wires at the pins")
    if not all(results):
        sys.exit(1)


if __name__ == "__main__":
    main()
