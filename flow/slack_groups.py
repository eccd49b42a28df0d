#!/usr/bin/env python3
"""Setup slack of one mode and corner of a sign-off run, by register group and as a histogram.

Endpoints are the data pins of registers, scan data inputs included, and output ports. Recovery checks are
left out.
"""

import argparse
import re
import sys


def group_name(pin):
    name = re.sub(r"\$[^/]*", "", pin)
    name = re.sub(r"/[A-Z_0-9]+$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    name = re.sub(r"g_half\[\d\]\.g_band\[\d\]", "g_half[*].g_band[*]", name)
    name = re.sub(r"g_lane\[\d\]", "g_lane[*]", name)
    name = re.sub(r"g_slot\[\d\]", "g_slot[*]", name)
    name = re.sub(r"g_queue\[\d\]", "g_queue[*]", name)
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="sta.tsv of the sign-off run's mode and corner")
    parser.add_argument("--below", type=float, default=0.5, help="list groups with a worst slack below this (ns)")
    parser.add_argument("--bin", type=float, default=0.25, help="histogram bin width (ns)")
    arguments = parser.parse_args()

    groups = {}
    slacks = []
    with open(arguments.table) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) < 7:
                sys.exit(f"unparsed slack line: {line.strip()}")
            check, slack, pin, start = fields[2], float(fields[4]), fields[5], fields[6]
            if check == "recovery":
                continue
            slacks.append(slack)
            key = (check, group_name(pin))
            worst, registers, missing, start_name = groups.get(key, (slack, set(), 0, start))
            if slack <= worst:
                worst, start_name = slack, start
            registers.add(pin.rsplit("/", 1)[0])
            groups[key] = (worst, registers, missing + (slack < 0), start_name)
    if not slacks:
        sys.exit("no setup slack lines in " + arguments.table)

    print(f"{len(slacks)} setup endpoints, worst {min(slacks):+.3f} ns, {sum(s < 0 for s in slacks)} below 0")
    print()
    print("slack (ns)        endpoints")
    low = arguments.bin * (min(slacks) // arguments.bin)
    while low < 2.0:
        count = sum(low <= s < low + arguments.bin for s in slacks)
        print(f"{low:+6.2f} to {low + arguments.bin:+6.2f}  {count:6d}  {'#' * min(60, (count + 9) // 10)}")
        low += arguments.bin
    print(f" 2.00 and over    {sum(s >= 2.0 for s in slacks):6d}")
    print()
    print(f"groups with a worst slack below {arguments.below} ns: worst, registers, endpoints below 0")
    for (check, name), (worst, registers, missing, start) in sorted(groups.items(), key=lambda item: item[1][0]):
        if worst < arguments.below:
            print(f"{worst:+8.3f} {len(registers):5d} {missing:5d}  {check:12s} {name}  from {group_name(start)}")


if __name__ == "__main__":
    main()
