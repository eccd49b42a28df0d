#!/usr/bin/env python3
"""Port timing of the block's Liberty views against the routed block, by corner and mode."""

import argparse
import csv
import re
import sys
from pathlib import Path

LATE_KINDS = {"setup", "recovery", "path_delay", "arrival"}
EARLY_KINDS = {"hold", "removal", "arrival"}


def read_figures(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or set(rows[0]) != {"port", "direction", "late_kind", "late", "early_kind", "early"}:
        raise SystemExit(f"FAIL compare: {path} has no table of port figures")
    return {row["port"]: row for row in rows}


def pin_capacitances(path):
    text = open(path).read()
    found = re.findall(r'pin\("([^"]+)"\) \{\s*direction : \w+;\s*capacitance : ([\d.]+);', text)
    if not found:
        raise SystemExit(f"FAIL compare: no pin capacitance in {path}")
    return {name: float(value) for name, value in found}


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(block, view, long_nets, limits):
    """One row a port and figure: (port, figure, kinds, view, block, difference in ps, limit, note)."""
    rows = []
    faults = []
    if set(block) != set(view):
        faults.append(f"ports differ: only in the block {sorted(set(block) - set(view))}, "
                      f"only in the view {sorted(set(view) - set(block))}")
    for port in sorted(set(block) & set(view)):
        if block[port]["direction"] != view[port]["direction"]:
            faults.append(f"{port}: {block[port]['direction']} in the block, {view[port]['direction']} in the view")
            continue
        output = block[port]["direction"] == "output"
        for figure, kinds in (("late", LATE_KINDS), ("early", EARLY_KINDS)):
            block_kind = block[port][f"{figure}_kind"]
            view_kind = view[port][f"{figure}_kind"]
            if block_kind == view_kind and block_kind in ("clock", "none"):
                continue
            if output and block_kind == "path_delay":
                rows.append((port, figure, block_kind, view_kind, None, None, None, "bound without clock latency"))
                continue
            if block_kind not in kinds or view_kind not in kinds:
                faults.append(f"{port}: {figure} figure is {block_kind} in the block and {view_kind} in the view")
                continue
            view_ns = float(view[port][figure])
            block_ns = float(block[port][figure])
            difference = (view_ns - block_ns) * 1000.0
            optimistic = difference > 0 if output and figure == "early" else difference < 0
            if port in long_nets:
                note = "long port net"
                limit = limits["long_net"]
            else:
                note = "optimistic" if optimistic else "pessimistic"
                limit = limits[note]
            rows.append((port, figure, block_kind, view_kind, view_ns, block_ns, difference, note))
            if abs(difference) > limit:
                faults.append(f"{port}: {figure} figure differs by {difference:+.1f} ps ({note}), over {limit:g} ps")
    return rows, faults


def print_table(title, rows):
    print(title)
    print(f"{'port (worst bit)':<22} {'bits':>4} {'figure':<6} {'kind':<10} {'view ns':>9} {'block ns':>9} "
          f"{'diff ps':>8}  note")
    worst = {}
    bits = {}
    for row in rows:
        key = (bus(row[0]), row[1])
        bits.setdefault(key, set()).add(row[0])
        if row[6] is None:
            worst.setdefault(key, row)
        elif key not in worst or worst[key][6] is None or abs(row[6]) > abs(worst[key][6]):
            worst[key] = row
    for key in sorted(worst):
        port, figure, block_kind, _, view_ns, block_ns, difference, note = worst[key]
        if difference is None:
            print(f"{port:<22} {len(bits[key]):>4} {figure:<6} {block_kind:<10} {'':>9} {'':>9} {'':>8}  {note}")
        else:
            print(f"{port:<22} {len(bits[key]):>4} {figure:<6} {block_kind:<10} {view_ns:>9.4f} {block_ns:>9.4f} "
                  f"{difference:>+8.1f}  {note}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--optimistic-ps", type=float, required=True)
    parser.add_argument("--pessimistic-ps", type=float, required=True)
    parser.add_argument("--long-net-pf", type=float, required=True)
    parser.add_argument("--long-net-ps", type=float, required=True)
    arguments = parser.parse_args()
    limits = {"optimistic": arguments.optimistic_ps, "pessimistic": arguments.pessimistic_ps,
              "long_net": arguments.long_net_ps}

    summary = []
    faults = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            block = read_figures(arguments.work / f"block_{mode}_{corner}.tsv")
            view = read_figures(arguments.work / f"view_{mode}_{corner}.tsv")
            # one view of each mode serves both grades, whose constraints differ only in the pixel period
            view_mode = mode.split("_")[0]
            prefix = "niaouli_dmr" if view_mode == "func" else f"niaouli_dmr_{view_mode}"
            capacitances = pin_capacitances(arguments.handoff / f"{prefix}_{corner}.lib")
            long_nets = {port for port, value in capacitances.items() if value > arguments.long_net_pf}
            rows, found = compare(block, view, long_nets, limits)
            faults += [f"{mode} {corner}: {fault}" for fault in found]
            with open(arguments.work / f"compare_{mode}_{corner}.tsv", "w") as handle:
                handle.write("port\tfigure\tblock_kind\tview_kind\tview_ns\tblock_ns\tdifference_ps\tnote\n")
                for row in rows:
                    handle.write("\t".join("" if value is None else
                                           f"{value:.4f}" if isinstance(value, float) else str(value)
                                           for value in row) + "\n")
            print_table(f"{mode} mode, {corner} corner: view minus routed block", rows)
            timed = [row for row in rows if row[6] is not None]
            if not timed:
                faults.append(f"{mode} {corner}: no port compared")
                continue
            for label in ("optimistic", "pessimistic", "long port net"):
                group = [row for row in timed if row[7] == label]
                if group:
                    largest = max(group, key=lambda row: abs(row[6]))
                    summary.append((mode, corner, label, len(group), largest))

    print(f"{'mode':<12} {'corner':<6} {'view':<14} {'figures':>7}  largest difference")
    for mode, corner, label, count, row in summary:
        print(f"{mode:<12} {corner:<6} {label:<14} {count:>7}  {row[6]:+.1f} ps, {row[0]} {row[1]}")
    for fault in faults:
        print(f"FAIL compare: {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS compare: no view optimistic by more than {arguments.optimistic_ps:g} ps or pessimistic by more "
          f"than {arguments.pessimistic_ps:g} ps, and ports on nets over {arguments.long_net_pf:g} pF within "
          f"{arguments.long_net_ps:g} ps")


if __name__ == "__main__":
    main()
