#!/usr/bin/env python3
"""Copy a netlist with one deliberate change, to see a gate-level check fail on it."""
import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()]*?)\s*\)")


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            self.statements = source.read().split(";")
        self.instances = {}
        for index, statement in enumerate(self.statements):
            match = INSTANCE.match(statement)
            if match and not statement.lstrip().startswith(("module", "input", "output", "wire", "assign")):
                name = match.group(2).lstrip("\\")
                pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
                self.instances[name] = (match.group(1), pins, index)
        self.driver = {}
        for name, (cell, pins, _) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = name

    def pin(self, name, pin):
        if name not in self.instances:
            sys.exit(f"no instance {name}")
        return self.instances[name][1][pin]

    def connect(self, name, pin, net):
        cell, pins, index = self.instances[name]
        # An escaped name ends at white space, so it keeps one before the parenthesis
        text = f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"
        statement, count = re.subn(r"\." + pin + r"\(\s*(\\\S+ |[^()]*?)\s*\)", lambda _: text,
                                   self.statements[index])
        if count != 1:
            sys.exit(f"{name} has no single pin {pin}")
        self.statements[index] = statement
        pins[pin] = net

    def source(self, net):
        # First cell behind buffers and inverters, with the count of inversions on the way
        inversions = 0
        while net in self.driver:
            name = self.driver[net]
            cell, pins, _ = self.instances[name]
            if cell.startswith("sg13g2_inv_"):
                inversions += 1
            elif not cell.startswith("sg13g2_buf_"):
                return name, inversions
            net = pins["A"]
        return net, inversions

    def write(self, path):
        with open(path, "w") as out:
            out.write(";".join(self.statements))


def chain_cells(path, chain):
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if len(words) > 4 and words[0] == "chain" and int(words[1]) == chain:
                return [re.sub(r"\\(.)", r"\1", word) for word in words[4:]]
    sys.exit(f"{path}: no chain {chain}")


def port_flop(netlist, port):
    name, _ = netlist.source(port)
    if name not in netlist.instances or "Q" not in netlist.instances[name][1]:
        sys.exit(f"port {port} is not driven from a flop through buffers")
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    change = parser.add_subparsers(dest="change", required=True)
    swap = change.add_parser("swap-cells", help="exchange two cells of a chain")
    swap.add_argument("chains")
    swap.add_argument("chain", type=int)
    swap.add_argument("first", type=int)
    swap.add_argument("second", type=int)
    cut = change.add_parser("cut-chain", help="tie the scan input of one chain cell low")
    cut.add_argument("chains")
    cut.add_argument("chain", type=int)
    cut.add_argument("position", type=int)
    bypass = change.add_parser("bypass-cell", help="feed the cell after one chain cell from the one before")
    bypass.add_argument("chains")
    bypass.add_argument("chain", type=int)
    bypass.add_argument("position", type=int)
    reset = change.add_parser("drop-reset", help="tie high the reset of the flop behind an output port")
    reset.add_argument("port")
    change.add_parser("connect-test-enables",
                      help="drive every clock gate test enable that is tied off from scan_en")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)

    if args.change == "swap-cells":
        cells = chain_cells(args.chains, args.chain)
        first, second = sorted((args.first, args.second))
        if first < 0 or second + 1 >= len(cells) or second - first < 2:
            sys.exit("the two positions must be apart by two or more, and neither may end the chain")
        # i-1 > j > i+1 ... j-1 > i > j+1
        moved = [cells[first], cells[first + 1], cells[second], cells[second + 1]]
        before = {name: netlist.pin(name, "SCD") for name in moved}
        netlist.connect(cells[first], "SCD", before[cells[second]])
        netlist.connect(cells[second], "SCD", before[cells[first]])
        netlist.connect(cells[first + 1], "SCD", before[cells[second + 1]])
        netlist.connect(cells[second + 1], "SCD", before[cells[first + 1]])
        print(f"chain {args.chain}: {cells[first]} and {cells[second]} exchanged")

    elif args.change == "cut-chain":
        cell = chain_cells(args.chains, args.chain)[args.position]
        netlist.connect(cell, "SCD", "1'b0")
        print(f"chain {args.chain}: scan input of {cell} tied low")

    elif args.change == "bypass-cell":
        cells = chain_cells(args.chains, args.chain)
        if not 0 < args.position < len(cells) - 1:
            sys.exit("the cell must have neighbours in the chain")
        netlist.connect(cells[args.position + 1], "SCD", netlist.pin(cells[args.position], "SCD"))
        print(f"chain {args.chain}: {cells[args.position]} left out, one cell shorter")

    elif args.change == "drop-reset":
        flop = port_flop(netlist, args.port)
        netlist.connect(flop, "RESET_B", "1'b1")
        print(f"reset of {flop} (behind {args.port}) tied high")

    elif args.change == "connect-test-enables":
        count = 0
        for name, (cell, pins, _) in list(netlist.instances.items()):
            if cell.startswith("sg13g2_slgcp_"):
                root, _ = netlist.source(pins["SCE"])
                if root in netlist.instances and netlist.instances[root][0].startswith("sg13g2_tie"):
                    netlist.connect(name, "SCE", "scan_en")
                    count += 1
        print(f"{count} clock gate test enables moved from a tie cell to scan_en")

    netlist.write(args.output)


if __name__ == "__main__":
    main()
