#!/usr/bin/env python3
"""Worst setup and hold slack of the paths from and to each port group, from a sign-off run's timing tables.

Setup comes from the slow corner and hold from the fast corner of one mode. Inputs count where a path starts
at the port, outputs where it ends there. Recovery and removal from ahb_rst_n count as that input's setup and
hold, since the bus times its reset like the other AHB inputs.
"""

import argparse
import fnmatch
import sys
from pathlib import Path

GROUPS = [
    ("pix_in_*", "input", "pix_in_*"),
    ("pix_out_*", "output", "pix_out_*"),
    ("coef_* in", "input", "coef_[dvl]*"),
    ("coef_ready", "output", "coef_ready"),
    ("ahb_h* in", "input", "ahb_h*"),
    ("ahb_rst_n", "input", "ahb_rst_n"),
    ("ahb_h* out", "output", "ahb_h*"),
]


def read_slacks(path, kind):
    """(slack, direction, port) of every timed path of kind max or min that starts or ends at a port."""
    rows = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != kind:
            continue
        if len(fields) != 7:
            sys.exit(f"FAIL port_slack: unparsed line in {path}: {line.strip()}")
        check, slack, end, start = fields[2], float(fields[4]), fields[5], fields[6]
        if check.startswith("output"):
            rows.append((slack, "output", end))
        elif "/" not in start:
            rows.append((slack, "input", start))
    if not rows:
        sys.exit(f"FAIL port_slack: no {kind} slack of a port path in {path}")
    return rows


def worst(rows, direction, pattern):
    found = [row for row in rows if row[1] == direction and fnmatch.fnmatchcase(row[2], pattern)]
    if not found:
        return None
    return min(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the sign-off run's folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--slow", default="slow_1p08V_125C")
    parser.add_argument("--fast", default="fast_1p32V_m40C")
    arguments = parser.parse_args()

    timing = Path(arguments.run) / "timing" / arguments.mode
    setup = read_slacks(timing / arguments.slow / "sta.tsv", "max")
    hold = read_slacks(timing / arguments.fast / "sta.tsv", "min")

    missing = 0
    print(f"{'ports':<12} {'setup (ns)':>10} {'hold (ns)':>10}  worst setup port, worst hold port")
    for label, direction, pattern in GROUPS:
        late = worst(setup, direction, pattern)
        early = worst(hold, direction, pattern)
        if late is None or early is None:
            print(f"FAIL port_slack: no {'setup' if late is None else 'hold'} path for {label}")
            missing += 1
            continue
        print(f"{label:<12} {late[0]:>+10.3f} {early[0]:>+10.3f}  {late[2]}, {early[2]}")
    if missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
