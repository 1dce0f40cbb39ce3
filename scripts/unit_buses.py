#!/usr/bin/env python3
"""Wire length between the units, RAMs and port groups of a placed and a routed DEF."""
import argparse
import collections
import re
import sys

import layout_units

# Buffers and inverters pass a signal on, so a net that repair split is followed through them
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate|dlyb)")


def pin_group(design, instance_name, pin):
    if instance_name is None:
        return layout_units.port_group(pin)
    return design.instances[instance_name].unit


def signals(design):
    """Nets joined through buffers and inverters into signals, each with its driving group,
    the groups it reaches, its summed HPWL and routed length and its kind."""
    parent = list(range(len(design.nets)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    driven_by = {}
    loads_of = collections.defaultdict(list)
    for index, net in enumerate(design.nets):
        for name, pin in net.pins:
            if name is None:
                continue
            instance = design.instances.get(name)
            if instance is None or not PASS_THROUGH.match(instance.master.name):
                continue
            if instance.master.directions.get(pin) == "OUTPUT":
                driven_by[name] = index
            else:
                loads_of[name].append(index)
    for name, output in driven_by.items():
        for index in loads_of.get(name, ()):
            parent[root(index)] = root(output)

    members = collections.defaultdict(list)
    for index in range(len(design.nets)):
        members[root(index)].append(index)

    for indices in members.values():
        source = None
        sinks = set()
        clock = False
        data_sink = False
        hpwl = 0.0
        routed = 0.0
        longest = 0.0
        for index in indices:
            net = design.nets[index]
            xs = []
            ys = []
            for name, pin in net.pins:
                if name is None:
                    point = design.ports.get(pin)
                    if point is None:
                        continue
                    direction = design.port_directions.get(pin, "INPUT")
                    if direction == "INPUT":
                        source = layout_units.port_group(pin)
                    else:
                        sinks.add(layout_units.port_group(pin))
                        data_sink = True
                else:
                    instance = design.instances.get(name)
                    if instance is None:
                        continue
                    point = instance.pin_point(pin)
                    if instance.unit is not None and not PASS_THROUGH.match(instance.master.name):
                        direction = instance.master.directions.get(pin, "INPUT")
                        if direction == "OUTPUT":
                            source = instance.unit
                        elif pin in layout_units.CLOCK_PINS:
                            clock = True
                        elif pin not in layout_units.SCAN_PINS:
                            sinks.add(instance.unit)
                            data_sink = True
                xs.append(point[0])
                ys.append(point[1])
            if xs:
                length = max(xs) - min(xs) + max(ys) - min(ys)
                hpwl += length
            routed += net.routed
        if clock:
            kind = "clock"
        elif not data_sink:
            kind = "scan"
        elif source is None:
            kind = "undriven"
        else:
            kind = "data"
        yield source, sinks, kind, hpwl, routed, len(indices)


def bus_key(source, sinks):
    others = sorted(sink for sink in sinks if sink != source)
    if not others:
        return None
    if len(others) > 3:
        return f"{source} -> {len(others)} groups"
    return f"{source} -> {', '.join(others)}"


class Tally:
    def __init__(self):
        self.count = 0
        self.total = 0.0
        self.longest = 0.0

    def add(self, length):
        self.count += 1
        self.total += length
        self.longest = max(self.longest, length)


def analyse(design):
    buses = collections.defaultdict(lambda: (Tally(), Tally()))
    kinds = collections.defaultdict(lambda: (Tally(), Tally()))
    for source, sinks, kind, hpwl, routed, _ in signals(design):
        if kind == "data":
            key = bus_key(source, sinks)
            if key is not None:
                placed_tally, routed_tally = buses[key]
                placed_tally.add(hpwl)
                routed_tally.add(routed)
                kind = "between groups"
            else:
                kind = "within a group"
        placed_tally, routed_tally = kinds[kind]
        placed_tally.add(hpwl)
        routed_tally.add(routed)
    return buses, kinds


def unit_table(design):
    """Cells, area and centre of every group, and its RAMs' boxes."""
    lines = ["Group                   Cells   Area um2   Centre x, y um    Middle half x, y um"]
    groups = collections.defaultdict(list)
    for instance in design.instances.values():
        if instance.group in ("fill", None) or instance.master.block:
            continue
        groups[instance.group].append(instance)
    for group, members in sorted(groups.items(), key=lambda item: -len(item[1])):
        area = sum(member.width * member.height for member in members)
        xs = sorted(member.x + member.width / 2 for member in members)
        ys = sorted(member.y + member.height / 2 for member in members)
        quarter = len(xs) // 4
        lines.append(f"{group:22s} {len(members):6d} {area:10.0f}   {xs[len(xs) // 2]:6.0f}, {ys[len(ys) // 2]:6.0f}"
                     f"    {xs[quarter]:4.0f}-{xs[-1 - quarter]:4.0f}, {ys[quarter]:4.0f}-{ys[-1 - quarter]:4.0f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.txt with the RAM roles")
    parser.add_argument("--placed", help="DEF of the detailed placement")
    parser.add_argument("--routed", help="DEF of the routed layout")
    parser.add_argument("--rows", type=int, default=40, help="buses listed")
    args = parser.parse_args()
    if not args.placed and not args.routed:
        sys.exit("unit_buses: give --placed, --routed or both")

    masters = {}
    for lef in args.lef:
        layout_units.read_lef(lef, masters)
    roles = layout_units.read_roles(args.floorplan)

    results = {}
    for stage, path in (("placed", args.placed), ("routed", args.routed)):
        if not path:
            continue
        design = layout_units.read_def(path, masters)
        if stage == "routed" and not design.routed:
            sys.exit(f"unit_buses: {path} holds no routed wires")
        unassigned = layout_units.assign_units(design, roles)
        results[stage] = (path, design, unassigned, *analyse(design))

    for stage, (path, design, unassigned, buses, kinds) in results.items():
        print(f"{stage.capitalize()} layout {path}")
        print(f"  {len(design.instances)} instances, {len(design.nets)} signal nets, "
              f"{unassigned} cells with no unit after the neighbour vote")
        print(f"  {len(buses)} buses between groups")
        total_hpwl = sum(tallies[0].total for tallies in kinds.values())
        print(f"  HPWL of all signal nets {total_hpwl / 1e3:.1f} mm")
        if stage == "routed":
            total_routed = sum(tallies[1].total for tallies in kinds.values())
            print(f"  Routed wire length {total_routed / 1e3:.1f} mm")
        print()
        print("  Signals by kind           Count    HPWL mm" + ("  Routed mm" if stage == "routed" else ""))
        for kind in ("within a group", "between groups", "clock", "scan", "undriven"):
            if kind not in kinds:
                continue
            placed_tally, routed_tally = kinds[kind]
            line = f"  {kind:22s} {placed_tally.count:8d} {placed_tally.total / 1e3:10.1f}"
            if stage == "routed":
                line += f" {routed_tally.total / 1e3:10.1f}"
            print(line)
        print()

    # Buses of both layouts side by side, longest in total first
    keys = set()
    for stage in results:
        keys.update(results[stage][3])
    order_stage = "routed" if "routed" in results else "placed"
    order_index = 1 if order_stage == "routed" else 0

    def order(key):
        tallies = results[order_stage][3].get(key)
        return -(tallies[order_index].total if tallies else 0.0)

    header = f"{'Bus (driver -> loads)':52s}"
    if "placed" in results:
        header += f" {'Nets':>6s} {'HPWL sum':>9s} {'longest':>8s}"
    if "routed" in results:
        header += f" {'Nets':>6s} {'HPWL sum':>9s} {'Routed sum':>10s} {'longest':>8s}"
    print(f"Buses, the {args.rows} longest in total ({order_stage}), lengths in um. A net that repair")
    print("split with buffers counts once, with the length of all its pieces.")
    print()
    print(header)
    for key in sorted(keys, key=order)[:args.rows]:
        line = f"{key:52s}"
        if "placed" in results:
            tallies = results["placed"][3].get(key)
            placed_tally = tallies[0] if tallies else Tally()
            line += f" {placed_tally.count:6d} {placed_tally.total:9.0f} {placed_tally.longest:8.0f}"
        if "routed" in results:
            tallies = results["routed"][3].get(key)
            placed_tally, routed_tally = tallies if tallies else (Tally(), Tally())
            line += f" {placed_tally.count:6d} {placed_tally.total:9.0f} {routed_tally.total:10.0f} {routed_tally.longest:8.0f}"
        print(line)

    print()
    stage = "placed" if "placed" in results else "routed"
    print(f"Groups of the {stage} layout, medians and the middle half of the cell centres")
    for line in unit_table(results[stage][1]):
        print(line)


if __name__ == "__main__":
    main()
