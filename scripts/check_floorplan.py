#!/usr/bin/env python3
"""Holds a placed DEF to the floorplan and scan targets: check_floorplan.py PLACED.def FLOW_OUT_DIR"""
import math
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Plan: role, name key, orientation and column
MACROS = {
    "ACC0": ("MX", "west"), "ACC1": ("R0", "west"), "ACC2": ("MX", "west"), "ACC3": ("R0", "west"),
    "RESID0": ("MX", "west"), "RESID1": ("R0", "west"), "NCO": ("MX", "west"),
    "COV0": ("MX", "east"), "COV1": ("R0", "east"), "GEOM": ("MX", "east"), "PRED": ("MX", "east"),
}
WEST_ORDER = ["ACC0", "ACC1", "ACC2", "ACC3", "RESID0", "RESID1", "NCO"]
EAST_ORDER = ["COV0", "COV1", "GEOM", "PRED"]
DEF_ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)")
INVERTING = re.compile(r"sg13g2_inv")
SCAN_FLOP = "sg13g2_sdfrbpq_1"
CLOCK_CELLS = re.compile(r"sg13g2_(buf|inv|slgcp|lgcp)")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
        if not ok:
            self.failures += 1


def settings():
    values = {}
    for line in (ROOT / "flow" / "settings.tcl").read_text().splitlines():
        match = re.match(r"set (\w+) (\S+)$", line.strip())
        if match:
            values[match.group(1)] = match.group(2)
    return values


def parse_def(path):
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        sections[name] = match.group(1) if match else ""

    components = {}
    for entry in sections["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x) / units, int(y) / units, orient)

    pins = {}
    for entry in sections["PINS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET.*?\+ LAYER (\S+).*?\+ PLACED \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            name, layer, x, y = match.groups()
            pins[name] = (layer, int(x) / units, int(y) / units)

    nets = {}
    routed_layers = set()
    for entry in sections["NETS"].split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, body = match.groups()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
        nets[name] = connections
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", body))
    return units, die, components, pins, nets, routed_layers


def read_record(path):
    record = {"macro": {}}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "macro":
            role, name, orient = fields[1:4]
            record["macro"][role] = (name, orient, *map(float, fields[4:8]))
        else:
            record[fields[0]] = float(fields[1])
    return record


def master_sizes():
    sizes = {}
    kit = pathlib.Path(__import__("os").environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    lefs = [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + sorted((kit / "sg13g2_sram/lef").glob("RM_IHPSG13_*.lef"))
    for lef in lefs:
        text = lef.read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def main(def_path, flow_out):
    def_path = pathlib.Path(def_path)
    flow_out = pathlib.Path(flow_out)
    for path in (def_path, flow_out / "floorplan.txt", flow_out / "scan_chains.txt"):
        if not path.exists():
            sys.exit(f"missing {path}")
    target = settings()
    record = read_record(flow_out / "floorplan.txt")
    units, die, components, pins, nets, routed_layers = parse_def(def_path)
    sizes = master_sizes()
    report = Report()

    # Frozen outline, and the starting utilization that the RTL reaches in it
    utilization = float(target["utilization"])
    ceiling = float(target["utilization_ceiling"])
    aspect = float(target["aspect"])
    core_width, core_height = record["core_width_um"], record["core_height_um"]
    needed_area = record["cell_area_um2"] + record["scan_area_um2"] + record["macro_area_um2"]
    report.check("outline", abs(record["die_width_um"] - float(target["frozen_die_width"])) < 0.01
                 and abs(record["die_height_um"] - float(target["frozen_die_height"])) < 0.01,
                 f"die {record['die_width_um']:.2f} x {record['die_height_um']:.2f} um, frozen "
                 f"{target['frozen_die_width']} x {target['frozen_die_height']} um")
    report.check("starting utilization", needed_area / (core_width * core_height) <= ceiling,
                 f"{100 * needed_area / (core_width * core_height):.1f}% of the core "
                 f"({100 * utilization:.0f}% planned, ceiling {100 * ceiling:.0f}%)")
    report.check("aspect ratio", abs(core_width / core_height - aspect) < 0.01,
                 f"{core_width / core_height:.3f}, target {aspect}")
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    report.check("die in record", abs(die_width - record["die_width_um"]) < 0.01 and abs(die_height - record["die_height_um"]) < 0.01,
                 f"DEF die {die_width:.2f} x {die_height:.2f} um")

    cells = [(n, c) for n, c in components.items() if not c[0].startswith("RM_")]
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for _, c in cells if c[0] in sizes)
    macro_area = record["macro_area_um2"]
    placed_util = (cell_area + macro_area) / (core_width * core_height)
    start_util = needed_area / (core_width * core_height)
    report.check("utilization", placed_util <= start_util + 0.04,
                 f"{100 * placed_util:.1f}% of the core after repair, {100 * start_util:.1f}% at synthesis")

    # Macros by role, orientation and column
    core_left = record.get("core_left_um", (die_width - core_width) / 2)
    core_right = core_left + core_width
    setback = float(target["column_setback"])
    halo = float(target["macro_halo"])
    boxes = {}
    for role, (orient, column) in MACROS.items():
        if role not in record["macro"]:
            report.check(f"macro {role}", False, "not in the floorplan record")
            continue
        name = record["macro"][role][0]
        if name not in components:
            report.check(f"macro {role}", False, f"{name} not in the DEF")
            continue
        master, x, y, def_orient = components[name]
        width, height = sizes[master]
        boxes[role] = (x, y, x + width, y + height)
        placed = DEF_ORIENT.get(def_orient, def_orient)
        edge = x - core_left if column == "west" else core_right - (x + width)
        report.check(f"macro {role}", placed == orient and abs(edge - setback) < 0.5,
                     f"{name} {placed} (plan {orient}), {edge:.2f} um from the {column} core edge")
    for order in (WEST_ORDER, EAST_ORDER):
        heights = [boxes[r][1] for r in order if r in boxes]
        report.check("column order", heights == sorted(heights), " south to north: " + " ".join(order))

    # Keep-outs: no standard cell within the halo of a macro
    intruders = []
    for name, (master, x, y, _) in cells:
        if master not in sizes:
            continue
        width, height = sizes[master]
        for role, (x0, y0, x1, y1) in boxes.items():
            if x < x1 + halo and x + width > x0 - halo and y < y1 + halo and y + height > y0 - halo:
                intruders.append(f"{name} at {role}")
    report.check("macro keep-outs", not intruders, f"{len(intruders)} cells within {halo} um of a macro {intruders[:3]}")

    # Pins by side
    def side(x, y):
        if x <= 1:
            return "west"
        if x >= die[2] - 1:
            return "east"
        if y >= die[3] - 1:
            return "north"
        if y <= 1:
            return "south"
        return "inside"

    wrong = []
    signal_pins = {n: p for n, p in pins.items() if n not in ("VDD", "VSS")}
    for name, (_, x, y) in signal_pins.items():
        wanted = "west" if name.startswith(("dump_", "nco_")) else "east" if name.startswith("state_") else "north"
        if side(x, y) != wanted:
            wrong.append(f"{name} on {side(x, y)}")
    report.check("pin sides", len(signal_pins) == 364 and not wrong,
                 f"{len(signal_pins)} pins, {len(wrong)} on the wrong side {wrong[:3]}")

    # A buffer of its own at each port that switches; the clocks get their trees later
    port_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net
    unbuffered = []
    unread = 0
    for name in signal_pins:
        if name in ("clk", "host_clk"):
            continue
        cells_on_net = [(i, p) for i, p in nets.get(port_net.get(name), []) if i != "PIN"]
        if not cells_on_net:
            unread += 1
        elif len(cells_on_net) != 1 or not components.get(cells_on_net[0][0], ("",))[0].startswith("sg13g2_buf_"):
            unbuffered.append(name)
    report.check("port buffers", not unbuffered,
                 f"{len(unbuffered)} ports without a buffer of their own {unbuffered[:3]}, {unread} unconnected")

    # Scan chains, traced through the netlist from scan_in to scan_out
    pin_net = {}
    net_sinks = {}
    net_ports = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                net_ports.setdefault(net, []).append(pin)
            else:
                pin_net[(instance, pin)] = net
                net_sinks.setdefault(net, []).append((instance, pin))

    def follow(net, inverted=False, seen=0):
        """The scan flop or scan_out port that a scan net reaches through buffers."""
        reached = []
        for instance, pin in net_sinks.get(net, []):
            master = components.get(instance, ("",))[0]
            if pin == "SCD" and master == SCAN_FLOP:
                reached.append((instance, inverted))
            elif PASS_THROUGH.match(master) and pin == "A" and seen < 16:
                output = pin_net.get((instance, "Y")) or pin_net.get((instance, "X"))
                if output:
                    reached += follow(output, inverted ^ bool(INVERTING.match(master)), seen + 1)
        for port in net_ports.get(net, []):
            if port.startswith("scan_out"):
                reached.append((port, inverted))
        return reached

    flops = {n for n, c in components.items() if c[0] == SCAN_FLOP}
    unswapped = [n for n, c in components.items() if re.match(r"sg13g2_dfr", c[0])]
    report.check("scan flops", flops and not unswapped, f"{len(flops)} scan flops, {len(unswapped)} plain flops left")

    recorded = {}
    for line in (flow_out / "scan_chains.txt").read_text().splitlines():
        fields = line.split()
        recorded[int(fields[1])] = (fields[2], fields[4:])

    chains = int(target["scan_chains"])
    lengths = {}
    stitched = set()
    problems = []
    for index in range(chains):
        start = f"scan_in[{index}]"
        net = next((n for n, ports in net_ports.items() if start in ports), None)
        order = []
        end = None
        inverted = False
        while net is not None:
            reached = follow(net, inverted)
            if len(reached) != 1:
                problems.append(f"chain {index} splits or stops after {len(order)} flops")
                break
            target_name, inverted = reached[0]
            if target_name.startswith("scan_out"):
                end = target_name
                break
            if target_name in stitched:
                problems.append(f"chain {index} loops at {target_name}")
                break
            stitched.add(target_name)
            order.append(target_name)
            net = pin_net.get((target_name, "Q"))
        if end != f"scan_out[{index}]" or inverted:
            problems.append(f"chain {index} ends at {end} {'inverted' if inverted else ''}")
        if order and "stage1_q" in order[-1]:
            problems.append(f"chain {index} ends on a synchronizer first stage {order[-1]}")
        if index in recorded and recorded[index][1] != order:
            problems.append(f"chain {index} differs from scan_chains.txt")
        lengths[index] = len(order)
    report.check("chain connectivity", not problems, f"{chains} chains traced; {problems[:3]}")
    report.check("chains cover flops", stitched == flops, f"{len(stitched)} of {len(flops)} scan flops on a chain")

    core_lengths = [lengths[i] for i in range(chains - 1)]
    spread = (max(core_lengths) - min(core_lengths)) / max(core_lengths) if max(core_lengths) else 1
    report.check("clk chain balance", spread <= 0.02,
                 f"{min(core_lengths)} to {max(core_lengths)} flops, spread {100 * spread:.2f}% (limit 2%)")
    clocks = {i: recorded.get(i, ("?",))[0] for i in range(chains)}
    report.check("chain clocks", all(clocks[i] == "clk" for i in range(chains - 1)) and clocks[chains - 1] == "host_clk",
                 f"chains 0-{chains - 2} on clk, chain {chains - 1} on {clocks[chains - 1]} with {lengths[chains - 1]} flops")

    # Signals on Metal1 to Metal5 only
    layers = target["signal_layers"].split("-")
    allowed = {f"Metal{i}" for i in range(1, 6)}
    report.check("routing layers", set(layers) <= allowed and routed_layers <= allowed,
                 f"signal layers {target['signal_layers']}, routed on {sorted(routed_layers) or 'nothing yet'}")
    pin_layers = {p[0] for p in signal_pins.values()}
    report.check("pin layers", pin_layers <= allowed, f"{sorted(pin_layers)}")

    print(f"{report.failures} checks failed" if report.failures else "all floorplan and scan checks pass")
    return 1 if report.failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2]))
