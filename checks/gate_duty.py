"""Enable duty of every clock gate over the workload against the specification's limits.

The limits are the table headed "clock gates" and "at most" in the specification's Power section. Every gate
in the duty run must match one row, every row must match a gate, and no gate may be open in more of its
cycles than its row allows.
"""

import argparse
import re
import sys


def read_limits(path):
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines):
        if re.match(r"^clock gates\s+at most\s*$", line) and re.match(r"^=+ +=+\s*$", lines[index - 1]):
            break
    else:
        sys.exit(f"FAIL gate_duty: no table headed 'clock gates' and 'at most' in {path}")
    limits = []
    rule = lines[index - 1]
    split = rule.index(" ", rule.index("="))
    for line in lines[index + 2:]:
        if re.match(r"^=+ +=+\s*$", line):
            break
        pattern, value = line[:split].strip(), line[split:].strip()
        match = re.fullmatch(r"``([^`]+)``", pattern)
        if not match or not re.fullmatch(r"[01]\.\d+", value):
            sys.exit(f"FAIL gate_duty: unreadable row in {path}: {line!r}")
        limits.append((match.group(1), float(value)))
    if not limits:
        sys.exit(f"FAIL gate_duty: the limit table in {path} has no rows")
    return limits


def read_gates(path):
    gates = {}
    finished = False
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["GATE"]:
            if len(fields) != 4:
                sys.exit(f"FAIL gate_duty: unreadable line in {path}: {line.rstrip()}")
            name = re.sub(r"^.*?\.dut\.", "", fields[1]).removesuffix(".u_duty")
            enabled, cycles = int(fields[2]), int(fields[3])
            if cycles == 0:
                sys.exit(f"FAIL gate_duty: {name} saw no clock")
            gates[name] = enabled / cycles
        elif line.startswith("BENCH PASS"):
            finished = True
    if not finished:
        sys.exit(f"FAIL gate_duty: the duty run in {path} did not end with BENCH PASS")
    if not gates:
        sys.exit(f"FAIL gate_duty: no GATE lines in {path}")
    return gates


def matches(name, pattern):
    """A star stands for any text, and every other character for itself, brackets included."""
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the duty run")
    parser.add_argument("specification", help="the specification with the limit table")
    arguments = parser.parse_args()
    limits = read_limits(arguments.specification)
    gates = read_gates(arguments.log)

    failed = 0
    used = {pattern: 0 for pattern, _ in limits}
    for name, duty in sorted(gates.items()):
        rows = [(pattern, limit) for pattern, limit in limits if matches(name, pattern)]
        if len(rows) != 1:
            print(f"FAIL gate_duty: {name} matches {len(rows)} rows of the limit table")
            failed += 1
            continue
        pattern, limit = rows[0]
        used[pattern] += 1
        if duty > limit:
            print(f"FAIL gate_duty: {name} is open in {duty:.3f} of its cycles, at most {limit:.2f}")
            failed += 1
    for pattern, count in used.items():
        if count == 0:
            print(f"FAIL gate_duty: no gate matches {pattern}")
            failed += 1
    if failed:
        sys.exit(1)
    print(f"PASS gate_duty: {len(gates)} gates within the {len(limits)} limits of the specification")


if __name__ == "__main__":
    main()
