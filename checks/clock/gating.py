#!/usr/bin/env python3
"""Share of flops whose clock passes a clock gate: gating.py NETLIST LEF... [--min-gated 0.90]"""
import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<mark>[()\[\]{};:,.=#])
""", re.S | re.X)

FLOP = re.compile(r"sg13g2_s?df")
GATE = re.compile(r"sg13g2_s?lgcp_")
TREE_CELL = re.compile(r"sg13g2_(buf|inv)_")
ROOT_GATE = re.compile(r"u_clock_control\.g_gate\[\d+\]\.")


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            if kind == "escaped":
                value = value[1:]
            yield kind, value, line
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.stream[self.index] if self.index < len(self.stream) else ("end", "", 0)

    def take(self, value=None):
        kind, text, line = self.peek()
        if kind == "end":
            raise NetlistError("netlist ends inside a statement")
        if value is not None and text != value:
            raise NetlistError(f"line {line}: expected {value!r}, found {text!r}")
        self.index += 1
        return text

    def name(self):
        kind, text, line = self.peek()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"line {line}: expected a name, found {text!r}")
        self.index += 1
        return text

    def signal(self):
        """One net, bit, constant or concatenation, as a list of bit names."""
        kind, text, line = self.peek()
        if text == "{":
            self.take("{")
            bits = self.signal()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.signal()
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            return [f"'{text}"]
        base = self.name()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.take()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.take()
                self.take("]")
                step = 1 if int(high) >= int(low) else -1
                return [f"{base}[{i}]" for i in range(int(high), int(low) - step, -step)]
            self.take("]")
            return [f"{base}[{high}]"]
        return [base]

    def names_with_range(self):
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            width = (high, low)
        names = [self.name()]
        while self.peek()[1] == ",":
            self.take(",")
            names.append(self.name())
        self.take(";")
        if width is None:
            return names
        high, low = width
        step = 1 if high >= low else -1
        return [f"{n}[{i}]" for n in names for i in range(high, low - step, -step)]


def read_netlist(path):
    """Ports by direction, aliases from assigns and instances as (cell, {pin: bits})."""
    parser = Parser(open(path).read())
    modules = 0
    ports = {"input": set(), "output": set(), "inout": set()}
    aliases = {}
    instances = {}
    while parser.peek()[0] != "end":
        parser.take("module")
        modules += 1
        if modules > 1:
            raise NetlistError("more than one module; the check wants a flat netlist")
        parser.name()
        if parser.peek()[1] == "(":
            parser.take("(")
            while parser.peek()[1] != ")":
                parser.take()
            parser.take(")")
        parser.take(";")
        while True:
            kind, word, line = parser.peek()
            if word == "endmodule":
                parser.take()
                break
            if word in ports:
                parser.take()
                ports[word].update(parser.names_with_range())
            elif word == "wire":
                parser.take()
                parser.names_with_range()
            elif word == "assign":
                parser.take()
                left = parser.signal()
                parser.take("=")
                right = parser.signal()
                parser.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"line {line}: assign of {len(right)} bits to {len(left)}")
                aliases.update(zip(left, right))
            elif kind in ("name", "escaped"):
                cell = parser.name()
                instance = parser.name()
                parser.take("(")
                pins = {}
                while parser.peek()[1] == ".":
                    parser.take(".")
                    pin = parser.name()
                    parser.take("(")
                    pins[pin] = parser.signal() if parser.peek()[1] != ")" else []
                    parser.take(")")
                    if parser.peek()[1] == ",":
                        parser.take(",")
                parser.take(")")
                parser.take(";")
                if instance in instances:
                    raise NetlistError(f"line {line}: instance {instance} twice")
                instances[instance] = (cell, pins)
            else:
                raise NetlistError(f"line {line}: statement starting with {word!r} not understood")
    if not modules:
        raise NetlistError("no module")
    return ports, aliases, instances


def output_pins(lefs):
    outputs = {}
    for path in lefs:
        macro = pin = None
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
                outputs.setdefault(macro, set())
            elif fields[:1] == ["PIN"] and macro:
                pin = fields[1]
            elif fields[:2] == ["DIRECTION", "OUTPUT"] and macro and pin:
                outputs[macro].add(pin)
    if not outputs:
        raise NetlistError("no cells in the LEF files")
    return outputs


def trace(net, drivers, aliases, inputs, instances):
    """The nearest clock gate on the way back from a clock pin (or None) and the port reached."""
    nearest = None
    for _ in range(200):
        while net in aliases:
            net = aliases[net]
        if net in inputs:
            return nearest, net
        if net not in drivers:
            raise NetlistError(f"clock net {net} has no driver")
        instance, pin = drivers[net]
        cell, pins = instances[instance]
        if GATE.match(cell) and pin == "GCLK":
            if nearest is None:
                nearest = instance
            net = pins["CLK"][0]
        elif TREE_CELL.match(cell):
            net = pins["A"][0]
        else:
            raise NetlistError(f"clock net {net} is driven by {instance} ({cell}), neither a tree cell nor a gate")
    raise NetlistError(f"clock net {net} does not reach a port")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--min-gated", type=float, default=0.90)
    args = parser.parse_args()

    try:
        ports, aliases, instances = read_netlist(args.netlist)
        outputs = output_pins(args.lefs)
        drivers = {}
        for instance, (cell, pins) in instances.items():
            if cell not in outputs:
                raise NetlistError(f"{instance}: cell {cell} is in no LEF")
            for pin in outputs[cell] & pins.keys():
                for bit in pins[pin]:
                    if bit in drivers:
                        raise NetlistError(f"net {bit} has two drivers")
                    drivers[bit] = (instance, pin)

        # Flops by clock and by their nearest gate
        counts = {}
        root_gates = {i for i, (cell, _) in instances.items() if GATE.match(cell) and ROOT_GATE.match(i)}
        for instance, (cell, pins) in instances.items():
            if not FLOP.match(cell):
                continue
            if not pins.get("CLK"):
                raise NetlistError(f"flop {instance} has no clock")
            gate, port = trace(pins["CLK"][0], drivers, aliases, ports["input"], instances)
            kind = "ungated" if gate is None else "root gate" if gate in root_gates else "inferred gate"
            counts[(port, kind)] = counts.get((port, kind), 0) + 1
    except (NetlistError, OSError) as error:
        sys.exit(f"gating: {args.netlist}: {error}")

    flops = sum(counts.values())
    if not flops:
        sys.exit(f"gating: no flops in {args.netlist}")
    gated = sum(n for (_, kind), n in counts.items() if kind != "ungated")
    gates = sum(1 for cell, _ in instances.values() if GATE.match(cell))
    print(f"netlist {args.netlist}")
    print(f"clock gates {gates} ({len(root_gates)} at the root)")
    for (port, kind), number in sorted(counts.items()):
        print(f"{port:<9} {kind:<14} {number:6d} flops")
    share = gated / flops
    print(f"gated {gated} of {flops} flops, {100 * share:.2f}% (at least {100 * args.min_gated:.0f}%)")
    if share < args.min_gated:
        sys.exit(f"gating: only {100 * share:.2f}% of the flops are behind a clock gate")


if __name__ == "__main__":
    main()
