"""Clock power under each root clock gate of a final netlist: walks the clock network from each
root gate's GCLK through buffers, inverters and inferred clock gates, and sums the power of the
tree cells, inferred gates and clocked flops from the power analysis' instance report
(build/checks/power/WORKLOAD.instances.txt). Prints the buffers of each tree by cell too."""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}


def fail(message):
    sys.exit(f"clock_power: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("instances", help="power analysis' report of power by instance")
    args = parser.parse_args()

    cells, loads = {}, collections.defaultdict(list)
    for match in INSTANCE.finditer(open(args.netlist).read()):
        cell, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append((name, pin))
    power = {}
    for line in open(args.instances):
        fields = line.split()
        if len(fields) == 5:
            try:
                power[fields[4].replace("\\", "")] = float(fields[3])
            except ValueError:
                pass
    if not power:
        fail(f"{args.instances} has no instance power")
    roots = [name for name in cells if re.match(r"u_clock_control\.g_gate\[\d+\]\.", name)
             and "lgcp" in cells[name][0]]
    if not roots:
        fail(f"{args.netlist} has no root clock gate")
    roots.sort(key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)))
    print("gate  tree and gates mW  buffers  gates  flops mW  flops  buffers by cell")
    for root in roots:
        stack, seen = [cells[root][1]["GCLK"]], set()
        tree = flop_power = 0.0
        flops = gates = 0
        buffers = collections.Counter()
        while stack:
            for name, pin in loads.get(stack.pop(), ()):
                if name in seen:
                    continue
                seen.add(name)
                cell, pins = cells[name]
                if "lgcp" in cell and pin == "CLK":
                    tree += power.get(name, 0.0)
                    gates += 1
                    stack.append(pins["GCLK"])
                elif cell.startswith(("sg13g2_buf", "sg13g2_inv")) and pin == "A":
                    tree += power.get(name, 0.0)
                    buffers[cell.replace("sg13g2_", "")] += 1
                    stack.append(pins.get("X") or pins.get("Y"))
                elif pin == "CLK":
                    flop_power += power.get(name, 0.0)
                    flops += 1
        index = re.search(r"\[(\d+)\]", root).group(1)
        listing = " ".join(f"{cell}:{count}" for cell, count in sorted(buffers.items()))
        print(f"{index:>4}  {tree * 1e3:17.3f}  {sum(buffers.values()):7d}  {gates:5d}  "
              f"{flop_power * 1e3:8.3f}  {flops:5d}  {listing}")


if __name__ == "__main__":
    main()
