#!/usr/bin/env python3
"""Nets of the routed layout that carry a given function of named registers, for the ECO of release 2.3.

Every register output, input port and macro output of the layout's netlist takes random values over many cycles,
and every other net is simulated from them through the cells' Liberty functions. A net whose values equal a
wanted function, or its complement, carries it. Address bits are drawn mostly 0, so that the decodes of low
addresses are common. The equivalence check of the ECO's netlist is the proof; this only finds candidates.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

TIE = {"sg13g2_tielo": "0", "sg13g2_tiehi": "1"}
SKIPPED = re.compile(r"^sg13g2_(fill|decap|antennanp)")
CLONE = re.compile(r"_clone\d+$")
SCAN_PINS = ("CLK", "SCD", "SCE")


def base_cell(cell):
    return re.sub(r"_\d+$", "", cell)


# Liberty: pin directions and sequential cells
def read_liberty(paths):
    directions = defaultdict(dict)
    sequential = set()
    functions = defaultdict(dict)
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cell_depth = depth
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                match = re.match(r"\s*bus\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
                if re.match(r"\s*(ff|latch|ff_bank)\s*\(", line) and cell:
                    sequential.add(cell)
                depth += line.count("{") - line.count("}")
                if cell_depth is not None and depth <= cell_depth:
                    cell = None
                    pin = None
                    cell_depth = None
    return directions, sequential, functions


# Structural Verilog as the synthesis and layout tools write it
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhH][0-9a-fA-F_xXzZ]+|\d+|[(){}\[\],.;:]")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            yield token[1:]
        else:
            yield token


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        stream = list(tokens(open(path).read()))
        position = 0
        while position < len(stream):
            token = stream[position]
            if token in ("input", "output", "inout", "wire"):
                position = self._declaration(stream, position)
            elif token in ("module", "endmodule", "assign"):
                if token == "assign":
                    raise SystemExit(f"{path}: assign statements are not read")
                position = self._skip_statement(stream, position) if token == "module" else position + 1
            else:
                position = self._instance(stream, position)

    def _skip_statement(self, stream, position):
        while stream[position] != ";":
            position += 1
        return position + 1

    def _declaration(self, stream, position):
        kind = stream[position]
        position += 1
        width = None
        if stream[position] == "[":
            high = int(stream[position + 1])
            low = int(stream[position + 3])
            width = (high, low)
            position += 5
        while stream[position] != ";":
            name = stream[position]
            if name != ",":
                if kind != "wire":
                    self.ports[name] = kind
                    if width:
                        self.widths[name] = width
            position += 1
        return position + 1

    def _instance(self, stream, position):
        cell = stream[position]
        name = stream[position + 1]
        position += 2
        assert stream[position] == "(", (cell, name, stream[position])
        position += 1
        pins = {}
        while stream[position] != ")":
            if stream[position] == ",":
                position += 1
                continue
            assert stream[position] == ".", (name, stream[position])
            pin = stream[position + 1]
            position += 3
            nets = []
            if stream[position] == "{":
                position += 1
                while stream[position] != "}":
                    if stream[position] != ",":
                        nets.append(self._bit(stream, position))
                        position += self._bit_length(stream, position)
                    else:
                        position += 1
                position += 1
            elif stream[position] != ")":
                nets.append(self._bit(stream, position))
                position += self._bit_length(stream, position)
            assert stream[position] == ")", (name, pin, stream[position])
            position += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        self.instances[name] = (cell, pins)
        return position + 2

    @staticmethod
    def _bit(stream, position):
        token = stream[position]
        if stream[position + 1] == "[" and not token.endswith("]"):
            return f"{token}[{stream[position + 2]}]"
        return token

    @staticmethod
    def _bit_length(stream, position):
        token = stream[position]
        if stream[position + 1] == "[" and not token.endswith("]"):
            return 4
        return 1


def compile_function(expression, inputs):
    """A Liberty function as Python over integers whose bits are the simulated cycles."""
    text = expression.replace("*", " & ").replace("+", " | ").replace("!", " ~")
    for name in sorted(inputs, key=len, reverse=True):
        text = re.sub(rf"\b{re.escape(name)}\b", f"v[{name!r}]", text)
    return eval(f"lambda v: {text}")


class Graph:
    """Drivers and loads of every net, and each net's value over many random cycles."""

    def __init__(self, netlist, library, name, bits):
        self.netlist = netlist
        self.name = name
        self.library = library
        self.bits = bits
        self.mask = (1 << bits) - 1
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, (cell, pins) in netlist.instances.items():
            if SKIPPED.match(cell):
                continue
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    if net in self.driver:
                        raise SystemExit(f"{name}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for port, kind in netlist.ports.items():
            for bit in self.port_bits(port):
                if kind == "input":
                    self.driver[bit] = (None, bit)
                else:
                    self.loads[bit].append((None, bit))
        self.values = {}

    def port_bits(self, port):
        if port in self.netlist.widths:
            high, low = self.netlist.widths[port]
            step = 1 if high >= low else -1
            return [f"{port}[{index}]" for index in range(low, high + step, step)]
        return [port]

    def direction(self, cell, pin):
        table = self.library.directions.get(cell)
        if table is None:
            raise SystemExit(f"{self.name}: cell {cell} is in no Liberty file")
        if pin in table:
            return table[pin]
        bus = pin.split("[")[0]
        if bus in table:
            return table[bus]
        raise SystemExit(f"{self.name}: pin {cell}/{pin} is in no Liberty file")

    def is_register(self, instance):
        return self.netlist.instances[instance][0] in self.library.sequential

    def is_leaf_cell(self, cell):
        return (cell in self.library.sequential or base_cell(cell) == "sg13g2_slgcp" or cell.startswith("RM_")
                or cell not in self.library.functions)

    def input_pins(self, instance):
        cell, pins = self.netlist.instances[instance]
        return [(pin, pins[pin]) for pin in sorted(pins) if self.direction(cell, pin) == "input"]

    def leaf_key(self, net):
        """The name by which a net's value is drawn, the same in every netlist, or None for logic."""
        instance, pin = self.driver[net]
        if instance is None:
            return ("port", pin)
        cell = self.netlist.instances[instance][0]
        if cell in TIE:
            return ("tie", TIE[cell])
        if self.is_leaf_cell(cell):
            return ("leaf", CLONE.sub("", instance), pin)
        return None

    def draw(self, key):
        if key[0] == "tie":
            return self.mask if key[1] == "1" else 0
        return random.Random(repr(key)).getrandbits(self.bits)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                raise SystemExit(f"{self.name}: net {current} has no driver")
            key = self.leaf_key(current)
            if key is not None:
                self.values[current] = self.draw(key)
                stack.pop()
                continue
            instance, pin = self.driver[current]
            inputs = self.input_pins(instance)
            missing = [input_net for _, input_net in inputs if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            cell = self.netlist.instances[instance][0]
            function = self.library.functions[cell][pin]
            self.values[current] = function({input_pin: self.values[input_net] for input_pin, input_net in inputs}) \
                & self.mask
            stack.pop()
        return self.values[net]


class Library:
    def __init__(self, paths):
        self.directions, self.sequential, expressions = read_liberty(paths)
        self.functions = {}
        for cell, pins in expressions.items():
            if cell in self.sequential:
                continue
            inputs = [pin for pin, direction in self.directions[cell].items() if direction == "input"]
            self.functions[cell] = {pin: compile_function(text, inputs) for pin, text in pins.items()}


class BiasedGraph(Graph):
    """Random leaf values, with the listed leaves drawn 1 in one cycle of sixteen."""

    def __init__(self, netlist, library, bits, rare_leaves):
        super().__init__(netlist, library, "layout", bits)
        self.rare_leaves = rare_leaves

    def draw(self, key):
        value = super().draw(key)
        if key[0] == "leaf" and key[1] in self.rare_leaves:
            for round_ in range(3):
                value &= random.Random(repr(key) + str(round_)).getrandbits(self.bits)
        return value


# The patch's join points, as functions of named registers
ADDRESS = [f"u_ahb.access_address[{bit}]" for bit in range(10)]
NAMED = {
    "request": "u_registers.u_request_sync.stage2",
    "acknowledge": "u_registers.access_acknowledge",
    "write": "u_ahb.access_write",
}
WANTED = {
    "ctrl_write": lambda v, ctrl: v["request"] & ~v["acknowledge"] & v["write"] & ctrl,
    "ctrl_select": lambda v, ctrl: ctrl,
    "strobe": lambda v, ctrl: v["request"] & ~v["acknowledge"],
}


def register_instance(graph, name):
    """The one register whose output net has the RTL name (clones aside)."""
    instance, _ = graph.driver.get(name, (None, None))
    if instance is None or not graph.is_register(instance):
        raise SystemExit(f"no register drives net {name}")
    return CLONE.sub("", instance)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the release's routed layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cycles", type=int, default=8192)
    parser.add_argument("--rare", type=int, default=256, help="fewest cycles in which a candidate is 0 and 1")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    netlist = Netlist(arguments.layout)
    probe = Graph(netlist, library, "layout", 1)
    rare_leaves = {register_instance(probe, name) for name in ADDRESS}
    graph = BiasedGraph(netlist, library, arguments.cycles, rare_leaves)

    values = {key: graph.value(name) for key, name in NAMED.items()}
    ctrl = graph.mask
    for name in ADDRESS:
        ctrl &= ~graph.value(name)
    targets = {key: function(values, ctrl) & graph.mask for key, function in WANTED.items()}

    lines = []
    failed = []
    for key, target in targets.items():
        ones = bin(target).count("1")
        if not arguments.rare <= ones <= arguments.cycles - arguments.rare:
            raise SystemExit(f"{key}: the draw gives {ones} of {arguments.cycles} cycles at 1, too few to tell nets apart")
        found = []
        for net, (instance, pin) in graph.driver.items():
            if instance is None:
                continue
            value = graph.value(net)
            if value == target:
                found.append((net, 1, len(graph.loads[net])))
            elif value == target ^ graph.mask:
                found.append((net, 0, len(graph.loads[net])))
        found.sort(key=lambda item: (item[2], item[0]))
        lines.append((key, ones, found))
        if not found:
            failed.append(key)

    with open(arguments.tcl, "w") as out:
        out.write(f"# Generated by eco/locate.py from {arguments.layout}\n")
        out.write("# nets that carry each join point of the patch: name, polarity (1 true, 0 complement), loads\n")
        for key, _, found in lines:
            entries = " ".join(f"{{{{{net}}} {polarity} {loads}}}" for net, polarity, loads in found)
            out.write(f"set located({key}) {{{entries}}}\n")
    with open(arguments.report, "w") as out:
        out.write(f"simulated cycles {arguments.cycles}\n")
        for key, ones, found in lines:
            out.write(f"{key}: 1 in {ones} cycles, {len(found)} nets\n")
            for net, polarity, loads in found:
                out.write(f"  {net} {'true' if polarity else 'complement'} {loads} loads\n")
    print(open(arguments.report).read())
    if failed:
        raise SystemExit(f"no layout net carries {', '.join(failed)}")


if __name__ == "__main__":
    main()
