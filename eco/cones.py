#!/usr/bin/env python3
"""Functional ECO patch: the changed registers' fan-in cones of a new netlist, as edits of a routed layout.

Both netlists are simulated over many random cycles, in which every register output, input port, macro output
and clock gate takes the same random values in both, by name (a cloned register takes its original's). A
register of the new netlist whose inputs then differ from the layout's, or that the layout lacks, is changed.
Its cone is copied from the new netlist into the layout until it reaches a net whose values a layout net
already carries, and every layout cell that the change leaves without a load is removed. A net that is almost
always 0 or always 1 in the simulation is never taken as carried, since few cycles tell it apart. The result is
a Tcl script of database edits and a report; the equivalence check of the patched layout is the proof.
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


def register_inputs(graph, instance):
    """The values of a register's data and reset inputs, clock and scan pins aside."""
    cell, pins = graph.netlist.instances[instance]
    result = {}
    for pin, net in pins.items():
        if graph.direction(cell, pin) != "input" or pin in ("CLK", "SCD", "SCE"):
            continue
        result[pin] = graph.value(net)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="resynthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the release's routed layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cycles", type=int, default=32768)
    parser.add_argument("--rare", type=int, default=64, help="fewest cycles in which a carried net must be 0 and 1")
    parser.add_argument("--fanout", type=int, default=8, help="most loads of a net, the kit's Liberty limit")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True, help="database edits, for the ECO's netlist step")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    new = Graph(Netlist(arguments.new), library, "new", arguments.cycles)
    layout = Graph(Netlist(arguments.layout), library, "layout", arguments.cycles)

    # Changed registers: new ones, and those whose inputs take other values than in the layout
    new_registers = sorted(name for name in new.netlist.instances if new.is_register(name))
    layout_registers = set(name for name in layout.netlist.instances if layout.is_register(name))
    added = [name for name in new_registers if name not in layout_registers]
    missing = sorted(name for name in layout_registers - set(new_registers) if not CLONE.search(name))
    if missing:
        raise SystemExit(f"registers of the layout that the new netlist lacks are not handled: {missing[:5]}")
    changed = [name for name in new_registers
               if name in layout_registers and register_inputs(new, name) != register_inputs(layout, name)]
    changed_clones = sorted(name for name in layout_registers if CLONE.search(name) and CLONE.sub("", name) in changed)
    if changed_clones:
        raise SystemExit(f"cloned registers that change are not handled: {changed_clones[:5]}")

    # Layout nets by their values. A new pin joins a register's own output before a buffered copy of it, and a
    # port's buffer before the port, on a net with a free load; where no such net has one, the driver is copied.
    copies = defaultdict(list)
    low = arguments.rare
    high = arguments.cycles - arguments.rare
    for net, (instance, pin) in layout.driver.items():
        if instance is not None and layout.netlist.instances[instance][0] not in TIE:
            copies[layout.value(net)].append(net)

    copied = {}
    copies_of = {}
    extra_loads = defaultdict(int)
    counter = [0]

    def room(net):
        return len(layout.loads[net]) + extra_loads[net] < arguments.fanout

    def ranked(value):
        nets = copies.get(value, [])
        return sorted(nets, key=lambda net: (0 if layout.leaf_key(net) is not None else 1, nets.index(net)))

    def source_for_use(net):
        """The net that one new pin joins: a layout net with the same values and a free load, else a copy."""
        key = new.leaf_key(net)
        if key is not None and key[0] == "leaf" and key[1] in added:
            return f"@{key[1]}/{key[2]}"
        if key is not None and key[0] == "tie":
            return f"@tie{key[1]}"
        value = new.value(net)
        candidates = ranked(value) if low <= bin(value).count("1") <= high or key is not None else []
        if key is not None and key[0] == "port":
            candidates = candidates + [key[1]]
        for candidate in candidates:
            if room(candidate):
                extra_loads[candidate] += 1
                return candidate
        if key is not None:
            raise SystemExit(f"leaf {key} of the new netlist has no layout net with a free load")
        return copy_of(net)

    def copy_of(net):
        """A copy of the new netlist's driver of a net, with its inputs joined one by one."""
        if net in copies_of:
            return copies_of[net]
        instance, pin = new.driver[net]
        inputs = new.input_pins(instance)
        connections = {input_pin: source_for_use(input_net) for input_pin, input_net in inputs}
        counter[0] += 1
        copy_name = f"{arguments.prefix}_cell_{counter[0]}"
        net_name = f"{arguments.prefix}_net_{counter[0]}"
        connections[pin] = net_name
        copied[copy_name] = (new.netlist.instances[instance][0], connections, instance)
        copies_of[net] = net_name
        return net_name

    register_edits = []
    for name in added + changed:
        cell, pins = new.netlist.instances[name]
        connections = {}
        for pin, net in pins.items():
            if new.direction(cell, pin) != "input" or pin in SCAN_PINS:
                continue
            if name in changed and layout.value(layout.netlist.instances[name][1][pin]) == new.value(net):
                continue
            connections[pin] = source_for_use(net)
        register_edits.append((name, cell, connections))

    # Layout cells that only the changed registers' old inputs kept alive
    used = set()
    for _, _, connections in register_edits:
        used |= set(connections.values())
    for _, connections, _ in copied.values():
        used |= set(connections.values())
    lost_loads = defaultdict(int)
    candidates = []
    for name, _, connections in register_edits:
        if name in changed:
            for pin in connections:
                net = layout.netlist.instances[name][1][pin]
                lost_loads[net] += 1
                candidates.append(net)
    removed_cells = []
    removed = set()
    while candidates:
        net = candidates.pop()
        driver = layout.driver.get(net)
        if net in used or driver is None or driver[0] is None or driver[0] in removed:
            continue
        instance = driver[0]
        cell, pins = layout.netlist.instances[instance]
        if layout.is_leaf_cell(cell) or cell in TIE:
            continue
        outputs = [output_net for pin, output_net in pins.items() if layout.direction(cell, pin) == "output"]
        if any(output_net in used or len(layout.loads[output_net]) > lost_loads[output_net] for output_net in outputs):
            continue
        removed.add(instance)
        removed_cells.append((instance, cell))
        for pin, input_net in pins.items():
            if layout.direction(cell, pin) == "input":
                lost_loads[input_net] += 1
                candidates.append(input_net)

    # Tcl edits
    with open(arguments.tcl, "w") as out:
        out.write("# Generated by eco/cones.py from the resynthesized netlist and the release layout's netlist\n")
        out.write(f"# new registers {len(added)}, changed registers {len(changed)}, copied cells {len(copied)}, "
                  f"removed cells {len(removed_cells)}\n\n")
        out.write("set eco_removed_cells {\n")
        for instance, cell in removed_cells:
            out.write(f"  {{{instance}}}\n")
        out.write("}\n\n# copied cells: name master {pin net ..} source\nset eco_cells {\n")
        for copy_name, (cell, connections, source) in copied.items():
            pairs = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
            out.write(f"  {{{copy_name} {cell} {{{pairs}}} {{{source}}}}}\n")
        out.write("}\n\n# registers: name new|changed master {pin net ..}\nset eco_registers {\n")
        for name, cell, connections in register_edits:
            kind = "new" if name in added else "changed"
            pairs = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
            out.write(f"  {{{{{name}}} {kind} {cell} {{{pairs}}}}}\n")
        out.write("}\n\n# layout nets that carry the same values as a net that the edits read\nset eco_equivalents {\n")
        sources = set(used)
        for net in sorted(sources):
            if net.startswith("@") or net.startswith(arguments.prefix) or net not in layout.driver:
                continue
            others = [other for other in copies.get(layout.value(net), []) if other != net]
            out.write(f"  {{{net}}} {{{' '.join('{' + other + '}' for other in others)}}}\n")
        out.write("}\n")

    with open(arguments.report, "w") as out:
        out.write(f"simulated cycles {arguments.cycles}\n")
        out.write(f"registers in the new netlist {len(new_registers)}\n")
        out.write(f"new registers {len(added)}\n")
        out.write(f"changed registers {len(changed)}\n")
        out.write(f"copied cells {len(copied)}\n")
        out.write(f"removed cells {len(removed_cells)}\n\n")
        for name in added:
            out.write(f"new {name}\n")
        for name, _, connections in register_edits:
            if name in changed:
                out.write(f"changed {name} {' '.join(sorted(connections))}\n")
        by_cell = defaultdict(int)
        for cell, _, _ in copied.values():
            by_cell[cell] += 1
        for cell in sorted(by_cell):
            out.write(f"copied {cell} {by_cell[cell]}\n")
        for instance, cell in removed_cells:
            out.write(f"removed {instance} {cell}\n")
    print(open(arguments.report).read().split("\n\n")[0])


if __name__ == "__main__":
    main()
