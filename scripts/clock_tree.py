"""Clock tree of a placed or routed DEF, by branch: walks each clock from its port through buffers,
inverters and clock gates, and prints
- for the trunk (port to root gates and ungated sinks) and each root gate's branch: the sinks
  (flip-flops, RAM clock pins, inferred clock gates) and the tree cells by cell and level, level 1
  being the cells that the root gate (or the port) drives;
- for the inferred clock gates below each root gate: their count, flops per gate, how far each
  gate stands from the centre of its flops and how wide its flops spread, and the cells between
  gate and flops;
- buffers by cell and by level over the whole design.
Fails on a DEF without the clock ports or root gates, or with a clock net that it cannot follow."""
import argparse
import collections
import re
import statistics
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}
ROOT_GATE = re.compile(r"^u_clock_control\.g_gate\\?\[(\d+)\\?\]\.")
TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_")


def fail(message):
    sys.exit(f"clock_tree: {message}")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Instances (master, x, y in um) and, per net, its driver and its loads."""
    components, drivers, loads = {}, {}, collections.defaultdict(list)
    scale = None
    section = None
    statement = []
    ended = set()
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text in ("END COMPONENTS", "END NETS", "END DESIGN"):
                ended.add(text)
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(text.split()[3])
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS ") or text.startswith("SPECIALNETS "):
                    section = "nets" if text.startswith("NETS ") else "special"
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "special":
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            joined = " ".join(statement)
            statement = []
            if not joined.startswith("- "):
                continue
            if section == "components":
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", joined)
                if match:
                    name, master, x, y = match.groups()
                    components[unescape(name)] = (master, int(x), int(y))
                else:
                    match = re.match(r"-\s+(\S+)\s+(\S+)", joined)
                    components[unescape(match.group(1))] = (match.group(2), None, None)
            else:
                head = joined.split(" + ")[0]
                net = unescape(head.split()[1])
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    inst = unescape(inst)
                    if inst == "PIN":
                        drivers[net] = ("PIN", pin)
                    elif pin in OUTPUTS:
                        drivers[net] = (inst, pin)
                    else:
                        loads[net].append((inst, pin))
    missing = {"END COMPONENTS", "END NETS", "END DESIGN"} - ended
    if missing:
        fail(f"{path} is cut short: no {', '.join(sorted(missing))}")
    if scale is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    if not components:
        fail(f"{path} has no components")
    return scale, components, drivers, loads


class Branch:
    def __init__(self, name):
        self.name = name
        self.flops = 0
        self.rams = 0
        self.gates = []          # inferred gates directly in this branch
        self.cells = collections.Counter()   # (cell, level) -> count
        self.root_gates = 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--clock", action="append", default=None,
                        help="clock port to follow (default clk and host_clk)")
    args = parser.parse_args()
    clocks = args.clock or ["clk", "host_clk"]

    scale, components, drivers, loads = read_def(args.def_file)
    out_net = collections.defaultdict(dict)
    for net, (inst, pin) in drivers.items():
        if inst != "PIN":
            out_net[inst][pin] = net
    port_net = {pin: net for net, (inst, pin) in drivers.items() if inst == "PIN"}

    def master(inst):
        if inst not in components:
            fail(f"{inst} is on a clock net but not among the components")
        return components[inst][0]

    def place(inst):
        _, x, y = components[inst]
        if x is None:
            return None
        return x / scale, y / scale

    branches = {}
    totals = collections.Counter()
    inferred = collections.defaultdict(list)   # branch name -> list of (flops, distance, spread, cells)
    diodes = [0]   # antenna diodes on clock nets, which are neither tree cells nor sinks

    def walk_gate(gate):
        """Sinks and cells below an inferred gate: flops, cells by cell, flop places."""
        flops, cells, places = 0, collections.Counter(), []
        stack = [(out_net[gate].get("GCLK"), 1)]
        while stack:
            net, level = stack.pop()
            if net is None:
                fail(f"clock gate {gate} has an unconnected output")
            for inst, pin in loads.get(net, ()):
                cell = master(inst)
                if "antenna" in cell:
                    diodes[0] += 1
                elif TREE_CELL.match(cell) and pin == "A":
                    cells[cell.replace("sg13g2_", "")] += 1
                    totals[(cell, f"gate+{level}")] += 1
                    stack.append((out_net[inst].get("X") or out_net[inst].get("Y"), level + 1))
                elif pin == "CLK" and "lgcp" not in cell:
                    flops += 1
                    if place(inst):
                        places.append(place(inst))
                elif "lgcp" in cell:
                    fail(f"clock gate {inst} below clock gate {gate}")
                else:
                    fail(f"{inst} ({cell}) takes the clock of gate {gate} on pin {pin}, which is no tree cell or sink")
        gate_place = place(gate)
        distance = spread = None
        if places and gate_place:
            cx = statistics.fmean(p[0] for p in places)
            cy = statistics.fmean(p[1] for p in places)
            distance = abs(gate_place[0] - cx) + abs(gate_place[1] - cy)
            spread = (max(p[0] for p in places) - min(p[0] for p in places)
                      + max(p[1] for p in places) - min(p[1] for p in places))
        return flops, cells, distance, spread

    for clock in clocks:
        if clock not in port_net:
            fail(f"{args.def_file} has no net on port {clock}")
        trunk = branches.setdefault(clock, Branch(f"{clock} trunk"))
        stack = [(port_net[clock], 1, trunk)]
        while stack:
            net, level, branch = stack.pop()
            for inst, pin in loads.get(net, ()):
                cell = master(inst)
                root = ROOT_GATE.match(inst)
                if "antenna" in cell:
                    diodes[0] += 1
                elif TREE_CELL.match(cell) and pin == "A":
                    branch.cells[(cell.replace("sg13g2_", ""), level)] += 1
                    totals[(cell, level if branch is trunk else f"root+{level}")] += 1
                    output = out_net[inst].get("X") or out_net[inst].get("Y")
                    if output is None:
                        fail(f"tree cell {inst} drives nothing")
                    stack.append((output, level + 1, branch))
                elif "lgcp" in cell and pin == "CLK" and root and branch is trunk:
                    trunk.root_gates += 1
                    name = f"root gate {root.group(1)}"
                    below = branches.setdefault(name, Branch(name))
                    stack.append((out_net[inst].get("GCLK"), 1, below))
                elif "lgcp" in cell and pin == "CLK":
                    flops, cells, distance, spread = walk_gate(inst)
                    branch.gates.append(inst)
                    inferred[branch.name].append((flops, distance, spread, cells))
                elif cell.startswith("RM_"):
                    branch.rams += 1
                elif pin == "CLK":
                    branch.flops += 1
                else:
                    fail(f"{inst} ({cell}) takes a clock net on pin {pin}, which is no tree cell, gate or sink")
    roots = sum(b.root_gates for b in branches.values())
    if "clk" in clocks and roots != 15:
        fail(f"found {roots} root gates under the clock ports, not 15")

    print(f"Clock tree of {args.def_file}")
    print()
    print("branch           flops  RAM  gates  gated flops  tree cells (cell@level:count)")
    for name in sorted(branches, key=lambda n: (not n.endswith("trunk"),
                                                int(re.sub(r"\D", "", n) or 0))):
        branch = branches[name]
        gated = sum(entry[0] for entry in inferred[name])
        listing = " ".join(f"{cell}@{level}:{count}"
                           for (cell, level), count in sorted(branch.cells.items(),
                                                              key=lambda item: (item[0][1], item[0][0])))
        print(f"{name:16s} {branch.flops:5d} {branch.rams:4d} {len(branch.gates):6d} {gated:11d}  {listing}")
    flops = sum(b.flops for b in branches.values())
    rams = sum(b.rams for b in branches.values())
    gates = sum(len(b.gates) for b in branches.values())
    gated = sum(entry[0] for entries in inferred.values() for entry in entries)
    print(f"{'all':16s} {flops:5d} {rams:4d} {gates:6d} {gated:11d}  flip-flops in all: {flops + gated}, "
          f"antenna diodes on clock nets: {diodes[0]}")
    print()
    print("inferred gates    gates  flops per gate (min/median/max)  gate to flop centre um (median/max)"
          "  flop spread um (median/max)  cells below gates")
    for name in sorted(inferred, key=lambda n: (not n.endswith("trunk"), int(re.sub(r"\D", "", n) or 0))):
        entries = inferred[name]
        if not entries:
            continue
        flops = [entry[0] for entry in entries]
        distances = [entry[1] for entry in entries if entry[1] is not None]
        spreads = [entry[2] for entry in entries if entry[2] is not None]
        cells = collections.Counter()
        for entry in entries:
            cells.update(entry[3])
        listing = " ".join(f"{cell}:{count}" for cell, count in sorted(cells.items()))
        dist = f"{statistics.median(distances):7.1f} {max(distances):7.1f}" if distances else "      -       -"
        spr = f"{statistics.median(spreads):7.1f} {max(spreads):7.1f}" if spreads else "      -       -"
        print(f"{name:16s} {len(entries):6d}  {min(flops):5d} {statistics.median(flops):6.1f} {max(flops):5d}"
              f"                      {dist}                     {spr}  {listing}")
    print()
    print("tree cells by level (trunk levels are numbered from the port, root+N below a root gate,"
          " gate+N below an inferred gate)")
    by_level = collections.defaultdict(collections.Counter)
    for (cell, level), count in totals.items():
        by_level[str(level)][cell.replace("sg13g2_", "")] += count
    def level_key(level):
        kind = 0 if level.isdigit() else (1 if level.startswith("root") else 2)
        return kind, int(re.sub(r"\D", "", level))
    for level in sorted(by_level, key=level_key):
        listing = " ".join(f"{cell}:{count}" for cell, count in sorted(by_level[level].items()))
        print(f"  {level:8s} {sum(by_level[level].values()):6d}  {listing}")
    all_cells = collections.Counter()
    for (cell, _), count in totals.items():
        all_cells[cell.replace("sg13g2_", "")] += count
    print(f"  all      {sum(all_cells.values()):6d}  " +
          " ".join(f"{cell}:{count}" for cell, count in sorted(all_cells.items())))


if __name__ == "__main__":
    main()
