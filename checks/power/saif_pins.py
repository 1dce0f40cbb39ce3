#!/usr/bin/env python3
"""Turns the net activity of a flat netlist into activity on the pins of its cells."""
import argparse
import re
import sys

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
SELECT = rf"{IDENTIFIER}\s*(?:\[\s*\d+\s*\])?"
CONSTANT = r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+"


def fail(message):
    sys.exit(f"saif_pins: {message}")


def plain(name):
    """A name without Verilog or SAIF escapes, so that both sides compare."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# SAIF reading
def tokens(text):
    for match in re.finditer(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+', text):
        yield match.group(0)


def tree(text):
    stack = [[]]
    for token in tokens(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                fail("unbalanced parentheses in the activity file")
            node = stack.pop()
            stack[-1].append(node)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        fail("the activity file is cut short or unbalanced")
    return stack[0][0]


def find_scope(node, path):
    """The INSTANCE node at PATH (names split on /), or None."""
    if not path:
        return node
    for child in node:
        if isinstance(child, list) and child and child[0] == "INSTANCE" and len(child) > 1:
            if plain(child[1]) == path[0]:
                return find_scope(child, path[1:])
    return None


def net_records(scope):
    records = {}
    for child in scope:
        if isinstance(child, list) and child and child[0] == "NET":
            for entry in child[1:]:
                if not isinstance(entry, list) or not entry or not all(isinstance(item, list) for item in entry[1:]):
                    fail(f"unreadable net entry {entry}")
                fields = {}
                for item in entry[1:]:
                    if len(item) != 2 or item[0] not in ("T0", "T1", "TX", "TZ", "TC", "IG", "TB") or not item[1].isdigit():
                        fail(f"unreadable entry for net {entry[0]}: {item}")
                    fields[item[0]] = int(item[1])
                records[plain(entry[0])] = fields
    return records


# Netlist reading
def widths(text):
    sizes = {}
    for match in re.finditer(rf"\b(?:input|output|inout|wire)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*([^;]+);", text):
        high, low = int(match.group(1)), int(match.group(2))
        for name in match.group(3).split(","):
            sizes[plain(name)] = (high, low)
    return sizes


def bits(expression, sizes):
    """Net bits of a port expression, most significant first; None for a constant bit."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            fail(f"unreadable concatenation {expression[:60]}")
        result = []
        for part in re.findall(rf"{CONSTANT}|{SELECT}", expression[1:-1]):
            result += bits(part, sizes)
        return result
    if re.fullmatch(CONSTANT, expression):
        width = int(expression.split("'")[0] or 1)
        return [None] * width
    match = re.fullmatch(rf"({IDENTIFIER})\s*(?:\[\s*(\d+)\s*\])?", expression + (" " if expression.startswith("\\") else ""))
    if not match:
        fail(f"unreadable connection {expression[:60]}")
    name = plain(match.group(1))
    if match.group(2) is not None:
        return [f"{name}[{match.group(2)}]"]
    if name in sizes:
        high, low = sizes[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def instances(text, sizes):
    """(cell, instance, {pin: net bit}) of every cell; bus pins are split into PIN[i]."""
    pattern = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({IDENTIFIER})\s*\((.*?)\)\s*;", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, ports = match.group(1), plain(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for port in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", ports):
            nets = bits(port.group(2), sizes)
            if len(nets) == 1:
                pins[port.group(1)] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{port.group(1)}[{index}]"] = net
        yield cell, name, pins


def entry(name, fields):
    values = " ".join(f"({key} {value})" for key, value in fields.items())
    return f"({escaped(name)} {values})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("activity", help="net activity, SAIF")
    parser.add_argument("output", help="pin activity, SAIF")
    parser.add_argument("--scope", default="attitude_engine_tb/dut")
    parser.add_argument("--duration-ps", type=int, help="window length that the file must cover")
    parser.add_argument("--min-share", type=float, default=0.95, help="least share of connected pins with a net record")
    args = parser.parse_args()

    try:
        with open(args.activity) as stream:
            saif = tree(stream.read())
        with open(args.netlist) as stream:
            netlist = stream.read()
    except OSError as error:
        fail(str(error))

    # Header and window
    if not saif or saif[0] != "SAIFILE":
        fail(f"{args.activity} is not a SAIF file")
    header = {node[0]: node[1:] for node in saif if isinstance(node, list) and node and node[0] != "INSTANCE"}
    if header.get("TIMESCALE") != ["1", "ps"]:
        fail(f"timescale {header.get('TIMESCALE')} where 1 ps was written")
    duration = int(header.get("DURATION", ["0"])[0])
    if args.duration_ps is not None and duration != args.duration_ps:
        fail(f"the activity covers {duration} ps, the window {args.duration_ps} ps")
    scope = find_scope(saif, args.scope.split("/"))
    if scope is None:
        fail(f"no instance {args.scope} in {args.activity}")
    records = net_records(scope)
    if not records:
        fail(f"no net records under {args.scope}")
    toggles = sum(fields.get("TC", 0) for fields in records.values())
    if toggles == 0:
        fail(f"no net toggles in {args.activity}")

    # Pins of every cell
    if netlist.count("module ") < 1:
        fail(f"no module in {args.netlist}")
    sizes = widths(netlist)
    cells = list(instances(netlist, sizes))
    if not cells:
        fail(f"no cell instances in {args.netlist}")
    connected = found = 0
    lines = [
        "(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )",
        '(PROGRAM_NAME "saif_pins")', "(DIVIDER / )", "(TIMESCALE 1 ps)", f"(DURATION {duration})",
    ]
    path = args.scope.split("/")
    for name in path:
        lines.append(f"(INSTANCE {escaped(name)}")
    lines.append("(NET")
    lines += [entry(name, fields) for name, fields in sorted(records.items())]
    lines.append(")")
    missing = []
    for cell, name, pins in cells:
        known = []
        for pin, net in pins.items():
            if net is None:
                continue
            connected += 1
            if net in records:
                found += 1
                known.append(entry(pin, records[net]))
            elif len(missing) < 5:
                missing.append(f"{name}/{pin} ({net})")
        if known:
            lines += [f"(INSTANCE {escaped(name)}", "(NET", *known, ")", ")"]
    lines += [")"] * len(path) + [")"]

    share = found / connected if connected else 0.0
    print(f"SAIF_PINS cells {len(cells)} pins {connected} annotated {found} ({100 * share:.2f}%) "
          f"nets {len(records)} toggles {toggles} duration_ps {duration}")
    if share < args.min_share:
        fail(f"only {100 * share:.1f}% of the connected pins have a net record, for example {', '.join(missing)}")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
