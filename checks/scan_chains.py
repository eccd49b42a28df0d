"""Scan chains of a netlist, traced from each scan_in port through the SCD and Q pins of the scan flip-flops"""

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate4sd[123])_\d+$")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    cells = {}
    pins = {}
    loads = defaultdict(list)
    with open(path) as channel:
        text = channel.read()
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("assign"):
            target, source = statement[len("assign"):].split("=")
            loads[net_name(source)].append(("assign", net_name(target)))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        cell, instance = match.group(1), net_name(match.group(2))
        cells[instance] = cell
        pins[instance] = {pin: net_name(net) for pin, net in CONNECTION.findall(match.group(3))}
        for pin, net in pins[instance].items():
            loads[net].append((instance, pin))
    return cells, pins, loads


class Netlist:
    def __init__(self, path):
        self.cells, self.pins, self.loads = read_netlist(path)

    def reach(self, net):
        """Scan inputs and output ports behind a net, through repeaters, each with its inversion"""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                found.append((net, inverted))
            for instance, pin in self.loads.get(net, []):
                if instance == "assign":
                    pending.append((pin, inverted))
                    continue
                cell = self.cells[instance]
                kind = REPEATER.match(cell)
                if kind and pin == "A":
                    output = self.pins[instance].get("Y" if kind.group(1) == "inv" else "X")
                    if output:
                        pending.append((output, inverted ^ (kind.group(1) == "inv")))
                elif pin == "SCD":
                    found.append((instance, inverted))
        return found

    def trace(self, index):
        """Flip-flops from scan_in[index] on, the port where the chain ends, its inversion and the clones"""
        net = f"scan_in[{index}]"
        order = []
        on_chain = set()
        inverted = 0
        shadows = 0
        while True:
            reached = self.reach(net)
            ports = [(name, flip) for name, flip in reached if name.startswith("scan_out[")]
            flops = [(name, flip) for name, flip in reached if not name.startswith("scan_out[")]
            onward = [(name, flip) for name, flip in flops if self.reach(self.pins[name].get("Q", ""))]
            if len(onward) > 1:
                return order, f"a fork into {onward[0][0]} and {onward[1][0]}", inverted, shadows
            if not onward:
                if len(ports) != 1:
                    return order, f"{len(ports)} output ports", inverted, shadows
                return order, ports[0][0], inverted ^ ports[0][1], shadows
            name, flip = onward[0]
            if name in on_chain:
                return order, f"a loop at {name}", inverted, shadows
            shadows += len(flops) - 1
            on_chain.add(name)
            order.append(name)
            inverted ^= flip
            net = self.pins[name].get("Q", "")


def read_report(path):
    """Chain lengths and flip-flop order as the stitching step wrote them"""
    lengths = {}
    orders = defaultdict(list)
    with open(path) as channel:
        lines = channel.read().splitlines()
    if not lines or not lines[0].startswith("chain"):
        raise ValueError(f"{path}: no chain table")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) == 7 and fields[0].isdigit():
            lengths[int(fields[0])] = int(fields[2])
        elif len(fields) == 2 and fields[0].isdigit():
            orders[int(fields[0])].append(fields[1].replace("\\", ""))
        elif fields:
            raise ValueError(f"{path}: unparsed line '{line}'")
    return lengths, orders


def swap_scan_inputs(netlist_path, output_path, first, second):
    """Copy of the netlist with the SCD connections of two flip-flops exchanged"""
    with open(netlist_path) as channel:
        text = channel.read()
    spans = []
    for instance in (first, second):
        head = re.compile(r"^\s*\w+\s+" + re.escape("\\" + instance) + r"\s*\(", re.M).search(text)
        scan_input = re.compile(r"\.SCD\(([^()]*)\)").search(text, head.end(), text.index(";", head.end()))
        spans.append((scan_input.start(1), scan_input.end(1), scan_input.group(1)))
    (start_a, end_a, net_a), (start_b, end_b, net_b) = sorted(spans)
    with open(output_path, "w") as channel:
        channel.write(text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("plusargs", help="chain lengths and inversions for the shift bench")
    parser.add_argument("--broken", help="also write a copy with one scan input swapped between chains 2 and 5")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    try:
        report_lengths, report_orders = read_report(arguments.report)
    except (OSError, ValueError) as error:
        print(f"FAIL scan_report: {error}")
        report_lengths, report_orders = {}, {}

    failed = 0
    traces = {}
    plusargs = []
    for index in range(CHAINS):
        order, end, inverted, shadows = netlist.trace(index)
        traces[index] = order
        expected = report_lengths.get(index)
        faults = []
        if end != f"scan_out[{index}]":
            faults.append(f"ends on {end}")
        if expected != len(order):
            faults.append(f"report gives {expected}")
        elif order != report_orders.get(index, []):
            reported = report_orders.get(index, [])
            position = next((i for i, (a, b) in enumerate(zip(order, reported)) if a != b), len(reported))
            faults.append(f"order differs from the report at flip-flop {position}")
        verdict = "FAIL" if faults else "PASS"
        failed += bool(faults)
        print(f"{verdict} scan_trace_{index}: {len(order)} flip-flops, {shadows} clones beside the chain, "
              f"{'inverted' if inverted else 'same polarity'} at the output"
              + (f", {', '.join(faults)}" if faults else ""))
        plusargs.append(f"+length{index}={len(order)} +inverted{index}={inverted}")

    longest = max(len(order) for order in traces.values())
    plusargs.append(f"+shift_cycles={longest + 256}")
    with open(arguments.plusargs, "w") as channel:
        channel.write("\n".join(plusargs) + "\n")

    if arguments.broken:
        first = traces[2][len(traces[2]) // 2]
        second = traces[5][len(traces[5]) // 2]
        swap_scan_inputs(arguments.netlist, arguments.broken, first, second)
        print(f"wrote {arguments.broken} with the scan inputs of {first} and {second} swapped")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
