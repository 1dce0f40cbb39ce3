#!/usr/bin/env python3
"""Layout edits of a functional ECO: the cones of the new netlist that the routed layout lacks.

usage: eco_patch.py OLD_NETLIST NEW_NETLIST LAYOUT_NETLIST LIBERTY... --registers PATTERNS --out EDITS.tcl
"""

import argparse
import fnmatch
import hashlib
import re
import sys
from collections import defaultdict

FLOP_CELLS = {"sg13g2_dfrbpq_1", "sg13g2_sdfrbpq_1"}
GATE_CELL = "sg13g2_slgcp_1"
SCAN_FLOP = "sg13g2_sdfrbpq_1"
# Cells of a layout's netlist with no logic: decoupling capacitors and fillers
PHYSICAL_ONLY = re.compile(r"sg13g2_(decap|fill)_\d+$")


def die(message):
    sys.exit(f"eco_patch: {message}")


# Liberty: output pins of every cell and macro

FUNCTIONS = {}


def read_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        with open(path) as source:
            for line in source:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    FUNCTIONS[(cell, pin)] = match.group(1)
    return outputs


def evaluator(cell, pin):
    """Python function of a cell output on bit-parallel integers, from its Liberty function."""
    text = FUNCTIONS.get((cell, pin))
    if text is None or "IQ" in text:
        return None
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)), key=len, reverse=True)
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", expression))
    arguments = ", ".join(names)
    return names, eval(f"lambda MASK, {arguments}: ({expression}) & MASK" if names else f"lambda MASK: ({expression}) & MASK")


# Structural Verilog of one flat module

def strip_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def split_top(text, separator=","):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}        # instance: cell type
        self.pins = {}         # instance: {pin bit: net}
        self.driver = {}       # net: (instance, pin bit)
        self.loads = defaultdict(list)
        self.inputs = set()
        self.output_ports = set()
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        # Escaped names end at white space and may hold ';'
        escaped = {}

        def protect(match):
            key = f"__escaped_{len(escaped)}__"
            escaped[key] = match.group(0)[1:]
            return key + " "
        body = re.sub(r"\\\S+", protect, body)

        def name(token):
            token = token.strip()
            return escaped.get(token, token)

        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            head = statement.split(" ", 1)[0]
            if head in ("input", "output", "wire", "inout"):
                rest = statement[len(head):].strip()
                width = None
                match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
                if match:
                    width = (int(match.group(1)), int(match.group(2)))
                    rest = match.group(3)
                for item in rest.split(","):
                    item = name(item)
                    bits = [item] if width is None else [
                        f"{item}[{index}]" for index in range(min(width), max(width) + 1)]
                    if head == "input":
                        self.inputs.update(bits)
                    elif head == "output":
                        self.output_ports.update(bits)
                continue
            if head == "assign":
                die(f"{path}: assign statements are not handled: {statement[:80]}")
            match = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)$", statement)
            if not match:
                die(f"{path}: unparsed statement: {statement[:80]}")
            cell, instance, connections = match.group(1), name(match.group(2)), match.group(3)
            if PHYSICAL_ONLY.match(cell):
                continue
            pins = {}
            for item in split_top(connections):
                item = item.strip()
                pin_match = re.match(r"\.(\w+)\s*\((.*)\)$", item, flags=re.S)
                if not pin_match:
                    die(f"{path}: unparsed connection of {instance}: {item[:60]}")
                pin, expression = pin_match.group(1), pin_match.group(2).strip()
                if not expression:
                    continue
                if expression.startswith("{"):
                    nets = [name(part) for part in split_top(expression.strip("{}"))]
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
                else:
                    pins[pin] = name(expression)
            self.cells[instance] = cell
            self.pins[instance] = pins
            cell_outputs = outputs.get(cell)
            if cell_outputs is None:
                die(f"{path}: no Liberty for cell {cell}")
            for pin, net in pins.items():
                if pin.split("[")[0] in cell_outputs:
                    if net in self.driver:
                        die(f"{path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def is_flop(self, instance):
        return self.cells[instance] in FLOP_CELLS

    def is_gate(self, instance):
        return self.cells[instance] == GATE_CELL

    def is_macro(self, instance):
        return self.cells[instance].startswith("RM_")


# Structural keys

def structural_keys(netlist, outputs):
    keys = {}

    def leaf(net):
        if net in netlist.inputs:
            return f"port {net}"
        driver = netlist.driver.get(net)
        if driver is None:
            return f"undriven {net}"
        instance, pin = driver
        if netlist.is_flop(instance) or netlist.is_macro(instance) or netlist.is_gate(instance):
            return f"{netlist.cells[instance] if netlist.is_macro(instance) else 'start'} {instance} {pin}"
        return None

    def key(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in keys:
                stack.pop()
                continue
            start = leaf(current)
            if start is not None:
                keys[current] = hashlib.sha1(start.encode()).hexdigest()
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            inputs = sorted((p, n) for p, n in netlist.pins[instance].items()
                            if p.split("[")[0] not in outputs[netlist.cells[instance]])
            missing = [n for _, n in inputs if n not in keys]
            if missing:
                if len(stack) > 200000:
                    die(f"combinational loop through {current}")
                stack.extend(missing)
                continue
            if function_of(netlist.cells[instance]) == "sg13g2_buf":
                keys[current] = keys[inputs[0][1]]
            else:
                text = function_of(netlist.cells[instance]) + " " + pin + " " + " ".join(f"{p}={keys[n]}" for p, n in inputs)
                keys[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return keys[net]

    return key


# Signatures: every net's values under the same random values at the starts of cones

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def start_value(start):
    import random
    return random.Random(hashlib.sha1(start.encode()).hexdigest()).getrandbits(WIDTH)


def signatures(netlist, outputs):
    values = {}
    cache = {}

    def start_of(net):
        if net in netlist.inputs:
            return f"port {net}"
        driver = netlist.driver.get(net)
        if driver is None:
            return f"undriven {net}"
        instance, pin = driver
        if netlist.is_flop(instance) or netlist.is_macro(instance) or netlist.is_gate(instance):
            return f"start {instance} {pin}"
        return None

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            start = start_of(current)
            if start is not None:
                values[current] = start_value(start)
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            cell = netlist.cells[instance]
            if (cell, pin) not in cache:
                cache[(cell, pin)] = evaluator(cell, pin)
            function = cache[(cell, pin)]
            if function is None:
                die(f"no function for {cell}/{pin}")
            names, body = function
            missing = [netlist.pins[instance][name] for name in names
                       if netlist.pins[instance].get(name) is not None and netlist.pins[instance][name] not in values]
            if missing:
                stack.extend(missing)
                continue
            arguments = [values[netlist.pins[instance][name]] if name in netlist.pins[instance] else 0 for name in names]
            values[current] = body(MASK, *arguments)
            stack.pop()
        return values[net]

    return value


class Prover:
    """Proofs by the SMT solver that a net of the new netlist computes what an old net computes,
    over the same starts of cones (registers, clock gates, RAM outputs and ports by name)."""

    def __init__(self, old, new):
        import subprocess
        self.netlists = {"o": old, "n": new}
        self.ids = {}
        self.starts = {}
        self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, text=True, bufsize=1)
        self.send("(set-option :timeout 20000)")
        self.counts = defaultdict(int)

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def start_of(self, netlist, net):
        if net in netlist.inputs:
            return f"port {net}"
        driver = netlist.driver.get(net)
        if driver is None:
            return f"undriven {net}"
        instance, pin = driver
        if netlist.is_flop(instance) or netlist.is_macro(instance) or netlist.is_gate(instance):
            return f"start {instance} {pin}"
        return None

    def symbol(self, side, net):
        netlist = self.netlists[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in self.ids:
                stack.pop()
                continue
            start = self.start_of(netlist, current)
            if start is not None:
                if start not in self.starts:
                    self.starts[start] = f"s{len(self.starts)}"
                    self.send(f"(declare-const {self.starts[start]} Bool)")
                self.ids[(side, current)] = self.starts[start]
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            names = liberty_names(netlist.cells[instance], pin)
            inputs = [netlist.pins[instance].get(name) for name in names]
            missing = [n for n in inputs if n is not None and (side, n) not in self.ids]
            if missing:
                stack.extend(missing)
                continue
            values = {name: (self.ids[(side, n)] if n is not None else "false") for name, n in zip(names, inputs)}
            symbol = f"{side}{len(self.ids)}"
            self.send(f"(declare-const {symbol} Bool)")
            self.send(f"(assert (= {symbol} {smt_function(netlist.cells[instance], pin, values)}))")
            self.ids[(side, current)] = symbol
            stack.pop()
        return self.ids[(side, net)]

    def equal(self, old_net, new_net):
        """True only where the solver proves the two nets equal; a difference or an undecided
        proof is False."""
        first, second = self.symbol("o", old_net), self.symbol("n", new_net)
        self.send(f"(push 1)\n(assert (not (= {first} {second})))\n(check-sat)\n(pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            die(f"the SMT solver answered {answer!r}")
        self.counts[{"unsat": "proved", "sat": "differ", "unknown": "undecided"}[answer]] += 1
        return answer == "unsat"

    def equal_complement(self, old_net, new_net):
        first, second = self.symbol("o", old_net), self.symbol("n", new_net)
        self.send(f"(push 1)\n(assert (= {first} {second}))\n(check-sat)\n(pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            die(f"the SMT solver answered {answer!r}")
        self.counts[{"unsat": "proved", "sat": "differ", "unknown": "undecided"}[answer]] += 1
        return answer == "unsat"

    def close(self):
        self.process.stdin.close()
        self.process.wait()


def liberty_names(cell, pin):
    text = FUNCTIONS.get((cell, pin))
    if text is None or "IQ" in text:
        die(f"no function for {cell}/{pin}")
    return sorted(set(re.findall(r"[A-Za-z_]\w*", text)))


def smt_function(cell, pin, values):
    """SMT term of a Liberty function: ! and ' negate, * or juxtaposition and, ^ xor, + or."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^'&|]|[01]", FUNCTIONS[(cell, pin)])
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token == "!":
            term = f"(not {factor()})"
        elif token == "(":
            term = disjunction()
            if take() != ")":
                die(f"unbalanced function of {cell}/{pin}")
        elif token in ("0", "1"):
            term = "true" if token == "1" else "false"
        elif re.match(r"[A-Za-z_]", token):
            term = values[token]
        else:
            die(f"unparsed function of {cell}/{pin}: {FUNCTIONS[(cell, pin)]}")
        while peek() == "'":
            take()
            term = f"(not {term})"
        return term

    def conjunction():
        terms = [factor()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(factor())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        term = terms[0]
        for other in terms[1:]:
            term = f"(xor {term} {other})"
        return term

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    term = disjunction()
    if peek() is not None:
        die(f"unparsed function of {cell}/{pin}: {FUNCTIONS[(cell, pin)]}")
    return term


def reaches(netlist, outputs, starts):
    """Whether a net's cone holds one of the given start nets, such as a new register's output."""
    known = {}

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in known:
                stack.pop()
                continue
            if current in starts:
                known[current] = True
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None or netlist.is_flop(driver[0]) or netlist.is_macro(driver[0]) or netlist.is_gate(driver[0]):
                known[current] = False
                stack.pop()
                continue
            instance = driver[0]
            inputs = [n for p, n in netlist.pins[instance].items()
                      if p.split("[")[0] not in outputs[netlist.cells[instance]]]
            missing = [n for n in inputs if n not in known]
            if missing:
                stack.extend(missing)
                continue
            known[current] = any(known[n] for n in inputs)
            stack.pop()
        return known[net]

    return value


# Names in the layout database

def def_name(verilog_name):
    """Name in the layout database of an instance or net of the netlist."""
    return verilog_name.replace("[", "\\[").replace("]", "\\]")


def function_of(cell):
    return re.sub(r"_\d+$", "", cell)


def tcl_items(text):
    """Items of a Tcl list in braces, one level deep."""
    items, depth, current = [], 0, []
    for char in text.strip():
        if char == "{":
            depth += 1
            if depth == 1:
                continue
        elif char == "}":
            depth -= 1
            if depth == 0:
                items.append("".join(current))
                current = []
                continue
        if depth == 0 and char == " ":
            if current:
                items.append("".join(current))
                current = []
            continue
        current.append(char)
    if current:
        items.append("".join(current))
    return items


def layout_to_verilog(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def check_edits(placed, new, lines, outputs, targets):
    """Applies the edits to the layout's netlist in memory and has the SMT solver prove that every
    target pin (a new or changed register's D and RESET_B, a gate's enable) computes what the new
    netlist's does. A difference or an undecided proof stops the script."""
    import copy
    patched = copy.copy(placed)
    patched.cells = dict(placed.cells)
    patched.pins = dict(placed.pins)
    patched.driver = dict(placed.driver)

    def net_of(reference):
        kind, *rest = tcl_items(reference)
        if kind == "new":
            return "__new__" + rest[0]
        if kind == "port":
            return layout_to_verilog(rest[0])
        if kind == "pin":
            instance, pin = layout_to_verilog(rest[0]), rest[1]
            if pin not in patched.pins.get(instance, {}):
                die(f"check: the edits read {instance}/{pin}, which the layout's netlist lacks")
            return patched.pins[instance][pin]
        die(f"check: unknown reference {reference}")

    gate_enables = {}
    for line in lines:
        words = tcl_items(line)
        command = words[0]
        if command == "eco_flop":
            instance = layout_to_verilog(words[1])
            patched.cells[instance] = SCAN_FLOP
            patched.pins[instance] = {"Q": "__flop__" + instance}
            patched.driver["__flop__" + instance] = (instance, "Q")
        elif command == "eco_cell":
            name, cell, connections = words[1], words[2], tcl_items(words[3])
            patched.cells[name] = cell
            patched.pins[name] = {}
            for pin, reference in zip(connections[0::2], connections[1::2]):
                net = net_of(reference)
                patched.pins[name][pin] = net
                if pin.split("[")[0] in outputs[cell]:
                    patched.driver[net] = (name, pin)
        elif command == "eco_gate":
            gate_enables[words[1]] = net_of(words[2])
        elif command == "eco_connect":
            instance = layout_to_verilog(words[1])
            patched.pins[instance] = dict(patched.pins[instance])
            patched.pins[instance][words[2]] = net_of(words[3])
        else:
            die(f"check: unknown edit {command}")

    prover = Prover(patched, new)
    failed = []
    for kind, name, pin, new_net in targets:
        net = gate_enables[name] if kind == "newgate" else patched.pins[name][pin]
        if not prover.equal(net, new_net):
            failed.append(f"{name}/{pin}")
    prover.close()
    if failed:
        die(f"check: {len(failed)} pins of the patched layout differ from the new netlist or were not proved, "
            f"such as {', '.join(failed[:5])}")
    return len(targets)


def tcl_word(text):
    return "{" + text + "}"


# A net of the new netlist is found in the layout where a net of the base layout's own netlist has
# its structural key (cells and start points, buffers passed through), or where the SMT solver
# proves a net of the layout with the same signature equal to it. The layout's netlist, not the old
# synthesis, is what the cones are matched against: the base layout's repairs moved inputs of cells
# that kept their names (the inverter _055717_ reads another net of the layout than in the
# synthesis, and its output computes another function), and matches by the synthesis' names broke
# 21 bits of the read data on eco_g. Everything else in the cones of the changed registers and
# clock gate enables is copied. The old synthesis serves to find the registers that the patch
# changes; those outside the patch's list are compared by signature and must compute what they
# did, and the sign-off's equivalence check after layout is what settles it.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old_netlist")
    parser.add_argument("new_netlist")
    parser.add_argument("layout_netlist", help="the base layout's final netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--registers", required=True, help="file of register name patterns, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco_pf_")
    # Signatures leave rare conditions such as address decodes unseen, so an old net that only
    # matches by signature (or by its complement, through a new inverter) is taken as a cone input
    # only where the SMT solver proves the two equal; a difference or an undecided proof copies
    parser.add_argument("--structural-only", action="store_true",
                        help="take cone inputs from the layout by structural key alone")
    parser.add_argument("--check-edits", help="check this edits file against the netlists instead of the copy's own")
    parser.add_argument("--map", help="also write each copied cell's name with its instance in the new netlist")
    parser.add_argument("--candidates", type=int, default=4,
                        help="old nets of one signature tried with the solver before copying")
    options = parser.parse_args()

    outputs = read_outputs(options.liberty)
    old = Netlist(options.old_netlist, outputs)
    new = Netlist(options.new_netlist, outputs)
    placed = Netlist(options.layout_netlist, outputs)
    layout = {def_name(instance): cell for instance, cell in placed.cells.items()}
    old_key = structural_keys(old, outputs)
    new_key = structural_keys(new, outputs)
    placed_key = structural_keys(placed, outputs)
    patterns = [line.split("#")[0].strip() for line in open(options.registers)]
    patterns = [pattern for pattern in patterns if pattern]

    old_value = signatures(old, outputs)
    new_value = signatures(new, outputs)
    placed_value = signatures(placed, outputs)

    # Logic nets of the layout, by structural key and by signature. A signature that is constant
    # over the random values says little, so such nets match by key alone. Clock nets and the
    # outputs of registers, gates and RAMs are not logic; tie cells are left out too.
    usable, usable_value = {}, {}
    for net, (instance, pin) in sorted(placed.driver.items()):
        if placed.is_flop(instance) or placed.is_gate(instance) or placed.is_macro(instance):
            continue
        if placed.cells[instance].startswith("sg13g2_tie") or net.startswith("clknet") or instance.startswith("clkbuf"):
            continue
        usable.setdefault(placed_key(net), (instance, pin))
        signature = placed_value(net)
        if signature not in (0, MASK):
            usable_value.setdefault(signature, []).append((net, instance, pin))

    for instance in old.cells:
        if (old.is_flop(instance) or old.is_gate(instance)) and instance not in new.cells:
            if old.is_flop(instance):
                die(f"register {instance} is gone from the new netlist; removal is not handled")
        if (old.is_flop(instance) or old.is_macro(instance)) and def_name(instance) not in layout:
            die(f"{instance} of the old netlist is not in the layout")

    # A net whose cone holds a new register differs from every old net: random values seldom
    # reach such a difference when a rare condition guards it, such as one register address
    new_starts = {new.pins[i]["Q"] for i, c in new.cells.items() if c in FLOP_CELLS and i not in old.cells}
    tainted = reaches(new, outputs, new_starts)

    # Registers: new ones, the patch's changed ones, and the rest, which must compute what they
    # did (synthesis restructures them, so their cones are compared by signature)
    added, changed, restructured = [], {}, 0
    listed = lambda instance: any(fnmatch.fnmatchcase(instance, pattern) for pattern in patterns)
    for instance, cell in sorted(new.cells.items()):
        if cell not in FLOP_CELLS:
            continue
        if instance not in old.cells:
            if not listed(instance):
                die(f"register {instance} is new, but the patch's list names it nowhere")
            added.append(instance)
            continue
        pins = [pin for pin in ("D", "RESET_B")
                if new_value(new.pins[instance][pin]) != old_value(old.pins[instance][pin])
                or tainted(new.pins[instance][pin])]
        if pins and not listed(instance):
            die(f"register {instance} computes another {' and '.join(pins)}, but the patch's list names it nowhere")
        if pins:
            changed[instance] = pins
        elif any(new_key(new.pins[instance][pin]) != old_key(old.pins[instance][pin]) for pin in ("D", "RESET_B")):
            restructured += 1
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(instance, pattern) for instance in added + list(changed)):
            die(f"pattern {pattern} matches no new or changed register")

    # Clock gates: each gate of the new netlist with the registers it clocks. The root gates keep
    # their names. An inferred gate that clocks an old register is that register's gate in the
    # layout, and one with only new registers is new.
    gate_registers = defaultdict(list)
    for gate in (g for g in new.cells if new.is_gate(g)):
        for load, pin in new.loads[new.pins[gate]["GCLK"]]:
            if new.is_flop(load):
                gate_registers[gate].append(load)

    def old_gate_of(register):
        driver = old.driver.get(old.pins[register]["CLK"])
        return driver[0] if driver and old.is_gate(driver[0]) else None

    new_gates, kept_gates, gate_changes = [], {}, []
    for gate in sorted(gate_registers):
        olds = [r for r in gate_registers[gate] if r in old.cells]
        if not olds:
            new_gates.append(gate)
            continue
        old_gates = {old_gate_of(r) for r in olds}
        if len(old_gates) != 1 or None in old_gates:
            die(f"clock gate {gate} clocks registers of several old gates: {sorted(map(str, old_gates))}")
        old_gate = old_gates.pop()
        old_set = {load for load, _ in old.loads[old.pins[old_gate]["GCLK"]] if old.is_flop(load)}
        if not old_set <= set(gate_registers[gate]):
            die(f"old clock gate {old_gate} clocks registers outside new gate {gate}")
        kept_gates[gate] = old_gate
        if new_value(new.pins[gate]["GATE"]) != old_value(old.pins[old_gate]["GATE"]) or tainted(new.pins[gate]["GATE"]):
            if not all(listed(r) for r in gate_registers[gate]):
                die(f"clock gate {old_gate} gets another enable, but not all its registers are listed")
            gate_changes.append(gate)

    clock_source = {}
    for instance in added:
        net = new.pins[instance]["CLK"]
        driver = new.driver.get(net)
        if driver is None:
            if net not in new.inputs:
                die(f"new register {instance} has an undriven clock")
            clock_source[instance] = f"port {tcl_word(net)}"
        elif not new.is_gate(driver[0]):
            die(f"new register {instance} is clocked by a {new.cells[driver[0]]}")
        elif driver[0] in kept_gates:
            clock_source[instance] = f"gate {tcl_word(def_name(kept_gates[driver[0]]))}"
        else:
            clock_source[instance] = f"newgate {tcl_word(options.prefix + 'gate_' + str(new_gates.index(driver[0]) + 1))}"

    # A new gate hangs on the clock net of the old gate beside it: behind the same root gate,
    # with the longest common start of register names
    def neighbour(gate):
        source = new.driver.get(new.pins[gate]["CLK"])
        names = gate_registers[gate]
        best, best_length = None, -1
        for candidate in (g for g in old.cells if old.is_gate(g)):
            old_source = old.driver.get(old.pins[candidate]["CLK"])
            same = (source is None and old_source is None and new.pins[gate]["CLK"] == old.pins[candidate]["CLK"]) or \
                   (source is not None and old_source is not None and source[0] == old_source[0])
            if not same:
                continue
            for load, _ in old.loads[old.pins[candidate]["GCLK"]]:
                length = len(_common_start(load, names[0]))
                if length > best_length:
                    best, best_length = candidate, length
        if best is None:
            die(f"no old clock gate shares the clock of new gate {gate}")
        return best

    # Cone copy
    lines = []
    created = {}      # new netlist instance: layout name
    net_of = {}       # new netlist net: Tcl net reference
    counter = [0]
    matched = [0]
    inverted = [0]
    skipped = [0]
    inverters = []

    def reference(net):
        """A Tcl reference to the layout net that carries this net of the new netlist."""
        if net in net_of:
            return net_of[net]
        if net in new.inputs:
            ref = f"port {tcl_word(def_name(net))}"
        else:
            driver = new.driver.get(net)
            if driver is None:
                die(f"net {net} of the new netlist has no driver")
            instance, pin = driver
            if new.is_flop(instance):
                ref = f"pin {tcl_word(def_name(instance))} {pin}"
            elif new.is_macro(instance):
                ref = f"pin {tcl_word(def_name(instance))} {pin}"
            elif new.is_gate(instance):
                die(f"clock gate output {net} reaches a data pin")
            elif not tainted(net) and new_key(net) in usable:
                old_instance, old_pin = usable[new_key(net)]
                ref = f"pin {tcl_word(def_name(old_instance))} {old_pin}"
            elif function_of(new.cells[instance]) == "sg13g2_buf":
                # Synthesis buffers are not copied: the repairs buffer the copied nets by their places
                ref = reference(new.pins[instance]["A"])
                skipped[0] += 1
            else:
                ref = None if options.structural_only or tainted(net) else proven_match(net)
                if ref is None:
                    ref = copy_cell(instance, pin)
        net_of[net] = ref
        return ref

    prover = None if options.structural_only else Prover(placed, new)

    def proven_match(net):
        """An old net that the solver proves equal to this net, or its complement behind a new
        inverter; None where neither is proved."""
        signature = new_value(net)
        for candidate, old_instance, old_pin in usable_value.get(signature, [])[:options.candidates]:
            if prover.equal(candidate, net):
                matched[0] += 1
                return f"pin {tcl_word(def_name(old_instance))} {old_pin}"
        for candidate, old_instance, old_pin in usable_value.get(MASK ^ signature, [])[:options.candidates]:
            if prover.equal_complement(candidate, net):
                inverted[0] += 1
                counter[0] += 1
                name = f"{options.prefix}{counter[0]}"
                lines.append(f"eco_cell {name} sg13g2_inv_1 {{A {{pin {tcl_word(def_name(old_instance))} {old_pin}}} "
                             f"Y {{new {name}_Y}}}}")
                inverters.append(name)
                return f"new {name}_Y"
        return None

    def copy_cell(instance, pin):
        if instance not in created:
            counter[0] += 1
            name = f"{options.prefix}{counter[0]}"
            created[instance] = name
            connections = []
            for p, n in sorted(new.pins[instance].items()):
                if p.split("[")[0] in outputs[new.cells[instance]]:
                    connections.append(f"{p} {{new {name}_{p}}}")
                else:
                    connections.append(f"{p} {{{reference(n)}}}")
            lines.append(f"eco_cell {name} {new.cells[instance]} {{{' '.join(connections)}}}")
        return f"new {created[instance]}_{pin}"

    # Deep cones recurse: raise the limit for the copy
    sys.setrecursionlimit(1000000)

    # New flops first, since the cones of others read them
    for instance in added:
        lines.append(f"eco_flop {tcl_word(def_name(instance))} {SCAN_FLOP} {{{clock_source[instance]}}}")
    for index, gate in enumerate(new_gates):
        enable = reference(new.pins[gate]["GATE"])
        name = options.prefix + "gate_" + str(index + 1)
        lines.append(f"eco_gate {name} {{{enable}}} {{pin {tcl_word(def_name(neighbour(gate)))} CLK}}")
    for instance in added:
        for pin in ("D", "RESET_B"):
            lines.append(f"eco_connect {tcl_word(def_name(instance))} {pin} {{{reference(new.pins[instance][pin])}}}")
    for instance, pins in sorted(changed.items()):
        for pin in pins:
            lines.append(f"eco_connect {tcl_word(def_name(instance))} {pin} {{{reference(new.pins[instance][pin])}}}")
    for gate in gate_changes:
        lines.append(f"eco_connect {tcl_word(def_name(kept_gates[gate]))} GATE {{{reference(new.pins[gate]['GATE'])}}}")

    # Output ports and RAM inputs must keep their drivers
    for port in sorted(new.output_ports):
        if port in new.driver and port in old.driver and old_value(port) != new_value(port):
            die(f"output port {port} changed; not handled")
    for instance in new.cells:
        if new.is_macro(instance):
            for pin, net in new.pins[instance].items():
                if pin.split("[")[0] in outputs[new.cells[instance]]:
                    continue
                old_net = old.pins[instance].get(pin)
                if old_net is None or old_value(old_net) != new_value(net):
                    die(f"RAM input {instance}/{pin} changed; not handled")

    # The edits, applied to the layout's netlist, must give every target pin the new netlist's
    # function; the layout stage keeps functions (buffers, taps and repairs), and the sign-off's
    # equivalence check judges the final layout
    targets = []
    for instance in added:
        for pin in ("D", "RESET_B"):
            targets.append(("register", instance, pin, new.pins[instance][pin]))
    for instance, pins in sorted(changed.items()):
        for pin in ("D", "RESET_B"):
            targets.append(("register", instance, pin, new.pins[instance][pin]))
    for gate in gate_changes:
        targets.append(("gate", kept_gates[gate], "GATE", new.pins[gate]["GATE"]))
    for index, gate in enumerate(new_gates):
        targets.append(("newgate", options.prefix + "gate_" + str(index + 1), "GATE", new.pins[gate]["GATE"]))
    if options.check_edits:
        lines = [line for line in open(options.check_edits).read().splitlines() if line and not line.startswith("#")]
    proved = check_edits(placed, new, lines, outputs, targets)
    if options.check_edits:
        print(f"check: {options.check_edits}: all {proved} target pins proved")
        return
    print(f"check: the solver proved all {proved} target pins of the patched layout's netlist equal to the new netlist's")

    if options.map:
        with open(options.map, "w") as out:
            for instance, name in sorted(created.items(), key=lambda item: item[1]):
                out.write(f"{name} {instance}\n")
    with open(options.out, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from the old and new netlists and the base layout's netlist\n")
        out.write("\n".join(lines) + "\n")

    counts = defaultdict(int)
    for instance in created:
        counts[new.cells[instance]] += 1
    counts["sg13g2_inv_1 (complements)"] = len(inverters)
    print(f"registers added {len(added)}, changed {len(changed)}, "
          f"clock gates added {len(new_gates)}, with a new enable {len(gate_changes)}, "
          f"cells copied {len(created) + len(inverters)}")
    print(f"registers restructured by synthesis with equal signatures: {restructured}; "
          f"synthesis buffers passed through: {skipped[0]}")
    if prover is not None:
        prover.close()
        print(f"cone inputs found in the layout by signature and proved by the solver: {matched[0]}, "
              f"as complements behind a new inverter: {inverted[0]}; solver answers: "
              + ", ".join(f"{key} {prover.counts[key]}" for key in ("proved", "differ", "undecided")))
    for instance in added:
        print(f"  added {instance}")
    for instance, pins in sorted(changed.items()):
        print(f"  changed {instance} {' '.join(pins)}")
    for index, gate in enumerate(new_gates):
        print(f"  new gate {options.prefix}gate_{index + 1} ({gate}): {len(gate_registers[gate])} registers")
    for gate in gate_changes:
        print(f"  new enable of gate {kept_gates[gate]} ({gate})")
    for cell, count in sorted(counts.items()):
        print(f"  copied {cell} {count}")


def _common_start(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


if __name__ == "__main__":
    main()
