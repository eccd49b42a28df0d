"""The clone report against the sink limit and the final netlist"""

import argparse
import re
import sys

from scan_chains import read_netlist

SINK_LIMIT = 24
SUMMARY = {
    "registers cloned": r"registers cloned\s+(\d+)$",
    "copies added": r"copies added\s+(\d+)$",
    "sink limit": r"sink limit\s+(\d+)$",
}


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as channel:
            lines = channel.read().splitlines()
    except OSError as error:
        print(f"FAIL clone_report: {error}")
        sys.exit(1)

    faults = []
    summary = {}
    for key, pattern in SUMMARY.items():
        found = [re.match(pattern, line) for line in lines]
        found = [match for match in found if match]
        if len(found) != 1:
            faults.append(f"no line '{key}'")
        else:
            summary[key] = int(found[0].group(1))
    if summary.get("sink limit") not in (None, SINK_LIMIT):
        faults.append(f"sink limit {summary['sink limit']} instead of {SINK_LIMIT}")

    heading = [index for index, line in enumerate(lines) if line.split()[:1] == ["source"]]
    rows = [line for line in lines[heading[0] + 1:] if line.strip()] if heading else []
    if not heading or lines[heading[0]].split()[-2:] != ["before_ns", "after_ns"]:
        faults.append("no table of slack before and after")

    _, pins, _ = read_netlist(arguments.netlist)
    sources = set()
    missing = []
    for line in rows:
        fields = line.split()
        if len(fields) != 6 or not fields[1].isdigit() or not fields[3].isdigit():
            faults.append(f"unparsed row '{line}'")
            continue
        source, _, register, sinks, before, after = fields
        sources.add(source)
        if number(before) is None or number(after) is None:
            faults.append(f"{register} lacks a slack ({before}, {after})")
        if int(sinks) > SINK_LIMIT:
            faults.append(f"{register} keeps {sinks} sinks")
        if register.replace("\\", "") not in pins:
            missing.append(register)
    if missing:
        faults.append(f"{len(missing)} registers of the report not in the netlist, {' '.join(missing[:3])}")
    if summary.get("registers cloned") != len(sources) or summary.get("copies added") != len(rows) - len(sources):
        faults.append(f"{len(sources)} sources and {len(rows) - len(sources)} copies in the table against the summary")
    if not sources:
        faults.append("no clone listed")

    if faults:
        print(f"FAIL clone_report: {'; '.join(faults[:5])}")
        sys.exit(1)
    print(f"PASS clone_report: {len(sources)} registers cloned, {len(rows) - len(sources)} copies added, "
          f"slack before and after on each of {len(rows)} rows, every register in the netlist")


if __name__ == "__main__":
    main()
