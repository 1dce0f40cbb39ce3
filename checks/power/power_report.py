#!/usr/bin/env python3
"""Power table of the gate-level runs, and the idle and partial-load ratios against full load."""
import argparse
import collections
import itertools
import math
import pathlib
import re
import sys

RUNS = ("full_load", "partial_load", "idle")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
IDLE_LIMIT = 0.15
PARTIAL_LIMIT = 0.50
RAM_LINE = re.compile(r"POWER ram (\S+) (\S+) (\w+) edges((?: \d+){8})")
RAM_UNKNOWN = re.compile(r"POWER ram (\S+) (\S+) (\w+) unknown (\d+)")


class Missing(Exception):
    pass


def read(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise Missing(str(error))


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Missing(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Missing(f"{where}: '{text}' is not finite")
    return value


# Simulation log: window and RAM clock edges
def simulation(path):
    text = read(path)
    verdicts = re.findall(r"^BENCH (PASS|FAIL.*)$", text, re.M)
    if not verdicts:
        raise Missing(f"{path}: no BENCH verdict")
    strobes = re.search(r"^FIGURE power_strobes (\d+) (\d+)$", text, re.M)
    start = re.search(r"^FIGURE power_from_ns ([\d.]+)$", text, re.M)
    end = re.search(r"^FIGURE power_to_ns ([\d.]+)$", text, re.M)
    if not (strobes and start and end):
        raise Missing(f"{path}: the power window was not printed whole")
    edges = []
    unknown = []
    for line in text.splitlines():
        if not line.startswith("POWER "):
            continue
        if match := RAM_LINE.fullmatch(line):
            edges.append((match.group(1), match.group(2), match.group(3), [int(value) for value in match.group(4).split()]))
        elif match := RAM_UNKNOWN.fullmatch(line):
            unknown.append((match.group(2), int(match.group(4))))
        else:
            raise Missing(f"{path}: unreadable line '{line}'")
    return {
        "verdict": "PASS" if verdicts[-1] == "PASS" and len(verdicts) == 1 else verdicts[-1],
        "strobes": (int(strobes.group(1)), int(strobes.group(2))),
        "start_ns": float(start.group(1)),
        "end_ns": float(end.group(1)),
        "edges": edges,
        "unknown": unknown,
    }


# Timing tool log: parasitics, annotation and the power groups in W
def analysis(path):
    text = read(path)
    if re.search(r"^\[?ERROR|^Error", text, re.M):
        raise Missing(f"{path}: the analysis reported an error")
    parasitics = re.search(r"^PARASITICS (.+)$", text, re.M)
    annotated = re.search(r"^saif\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not (parasitics and annotated and unannotated):
        raise Missing(f"{path}: no parasitics or annotation lines")
    groups = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s", text, re.M)
        if not match:
            raise Missing(f"{path}: no {group} row in the power report")
        groups[group] = [number(value, f"{path}, {group} row") for value in match.groups()]
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    return {"parasitics": parasitics.group(1), "annotated": int(annotated.group(1)), "pins": pins, "groups": groups}


# Netlist: master of every instance, with escapes taken out of the names
def masters(netlist):
    text = read(netlist)
    found = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if match.group(1) not in ("module", "input", "output", "inout", "wire"):
            found[match.group(2).replace("\\", "")] = match.group(1)
    if not found:
        raise Missing(f"{netlist}: no cell instances")
    return found


def role(name, master):
    if master is None:
        return "fill, tap and antenna cells" if re.match(r"FILLER|TAP|PHY|ANTENNA", name) else None
    if master.startswith("RM_IHPSG13"):
        return "SRAM macros"
    if "gcp" in master:
        return "clock gates"
    if name.startswith("clkbuf") or name.startswith("clkload"):
        return "clock tree, root branches" if name.endswith("_clk") else "clock tree, gated branches"
    if re.match(r"sg13g2_(s?dfr|dl)", master):
        unit = re.sub(r"\[\d+\]$", "", name.split(".")[0]) if "." in name else "unnamed"
        return f"flops of {unit}"
    return "other logic and buffers"


# Instance report: total power of each instance, summed by role
def instance_power(path, cells):
    sums = collections.defaultdict(float)
    rows = 0
    for line in read(path).splitlines():
        fields = line.split()
        if not fields or set(line.strip()) <= set("-") or fields[0] in ("Internal", "Power"):
            continue
        if len(fields) != 5:
            raise Missing(f"{path}: unreadable line '{line.strip()}'")
        name = fields[4].replace("\\", "")
        kind = role(name, cells.get(name))
        if kind is None:
            raise Missing(f"{path}: instance {name} is not in the netlist")
        sums[kind] += number(fields[3], f"{path}, {name}")
        rows += 1
    if rows < len(cells):
        raise Missing(f"{path}: {rows} instances, the netlist has {len(cells)}")
    return sums


# SRAM Liberty: energy of a clock edge by the state of its port
def clock_energies(liberty):
    """{(clock pin, (men, wen, ren)): pJ} from the clock pins' conditional internal power."""
    text = read(liberty)
    energies = {}
    for pin in re.finditer(r"pin\((\w*CLK)\)\s*\{", text):
        name = pin.group(1)
        prefix = name[: -len("CLK")]
        following = re.compile(r"\n\s*(?:pin|bus)\s*\(").search(text, pin.end())
        body = text[pin.end(): following.start() if following else len(text)]
        for block in re.finditer(r'when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([^)]+)\);\s*\}'
                                 r'\s*fall_power\("scalar"\)\s*\{\s*values\s*\(([^)]+)\);', body):
            condition = block.group(1)
            energy = number(block.group(2).strip(' "'), liberty) + number(block.group(3).strip(' "'), liberty)
            for state in itertools.product((0, 1), repeat=3):
                values = dict(zip((f"{prefix}MEN", f"{prefix}WEN", f"{prefix}REN"), state))
                terms = [term.strip() for term in condition.split("&")]
                if all(values.get(term.lstrip("!")) == (0 if term.startswith("!") else 1) for term in terms):
                    energies[(name, state)] = energy
    if not energies:
        raise Missing(f"{liberty}: no conditional clock power found")
    return energies


def counted_ram_mw(run, liberty_dir, corner):
    """Clock-pin energy of the counted RAM edges over the window, in mW."""
    total_pj = 0.0
    tables = {}
    for master, instance, pin, counts in run["edges"]:
        if master not in tables:
            tables[master] = clock_energies(pathlib.Path(liberty_dir) / f"{master}_{corner}.lib")
        for index, count in enumerate(counts):
            state = ((index >> 2) & 1, (index >> 1) & 1, index & 1)
            if count and (pin, state) not in tables[master]:
                raise Missing(f"{master}: no clock energy for {pin} in state {state}")
            total_pj += count * tables[master].get((pin, state), 0.0)
    window_ns = run["end_ns"] - run["start_ns"]
    return total_pj / window_ns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="holds RUN.sim.log, RUN.power.log and RUN.instances.txt of each run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty-dir", required=True, help="the kit's SRAM Liberty folder")
    parser.add_argument("--corner", default="typ_1p20V_25C")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--layout", default="")
    parser.add_argument("--commit", default="")
    parser.add_argument("--min-annotated", type=float, default=0.95)
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    try:
        cells = masters(args.netlist)
        runs = {}
        for name in RUNS:
            runs[name] = simulation(folder / f"{name}.sim.log") | analysis(folder / f"{name}.power.log")
            runs[name]["ram_counted_mw"] = counted_ram_mw(runs[name], args.liberty_dir, args.corner)
            runs[name]["roles"] = instance_power(folder / f"{name}.instances.txt", cells)
    except Missing as error:
        sys.exit(f"power_report: {error}")

    # Every RAM port prints its functional and BIST clock edges
    ports = sum(2 if "_2P_" in master else 1 for master in cells.values() if master.startswith("RM_IHPSG13"))
    problems = []
    for name, run in runs.items():
        if run["verdict"] != "PASS":
            problems.append(f"{name}: the testbench did not pass at gate level ({run['verdict']})")
        if run["annotated"] < args.min_annotated * run["pins"]:
            problems.append(f"{name}: activity on {run['annotated']} of {run['pins']} pins")
        if len(run["edges"]) != 2 * ports:
            problems.append(f"{name}: {len(run['edges'])} RAM clock counts, where {ports} ports give {2 * ports}")
        if run["unknown"]:
            problems.append(f"{name}: RAM clock edges with unknown controls at {run['unknown'][0][0]}")
        if run["groups"]["Total"][3] <= 0:
            problems.append(f"{name}: no power")
    reference = runs["full_load"]
    for name, run in runs.items():
        if run["strobes"] != reference["strobes"]:
            problems.append(f"{name}: window from strobe {run['strobes'][0]} to {run['strobes'][1]}, "
                            f"full load from {reference['strobes'][0]} to {reference['strobes'][1]}")
        if abs((run["end_ns"] - run["start_ns"]) - (reference["end_ns"] - reference["start_ns"])) > 0.01:
            problems.append(f"{name}: window of {run['end_ns'] - run['start_ns']:.3f} ns, full load "
                            f"{reference['end_ns'] - reference['start_ns']:.3f} ns")
    parasitics = {run["parasitics"] for run in runs.values()}
    if len(parasitics) != 1:
        problems.append(f"the runs used different parasitics: {sorted(parasitics)}")
    if problems:
        sys.exit("power_report: " + "\n  ".join(problems))

    # Standard cells are every group but the macros
    def group(run, name):
        return 1e3 * run["groups"][name][3]

    def cells_mw(run):
        return group(run, "Total") - group(run, "Macro")

    lines = [
        "Power of the attitude engine over whole epochs, typical corner (1.20 V, 25 C)",
        "",
        f"netlist     {args.netlist}",
        f"layout      {args.layout}",
        f"parasitics  {reference['parasitics']}",
        f"commit      {args.commit}",
        f"window      strobe {reference['strobes'][0]} to strobe {reference['strobes'][1]}, "
        f"{reference['end_ns'] - reference['start_ns']:.1f} ns in every run",
        "",
        f"{'mW':14}{'sequential':>12}{'combinational':>15}{'clock':>9}{'cells':>9}{'macro':>9}{'total':>9}"
        f"{'SRAM count':>12}",
    ]
    for name, run in runs.items():
        lines.append(
            f"{name:14}{group(run, 'Sequential'):12.3f}{group(run, 'Combinational'):15.3f}{group(run, 'Clock'):9.3f}"
            f"{cells_mw(run):9.3f}{group(run, 'Macro'):9.3f}{group(run, 'Total'):9.3f}{run['ram_counted_mw']:12.3f}"
        )

    # The partial-load ratio must hold with either SRAM figure
    def counted(run):
        return cells_mw(run) + run["ram_counted_mw"]

    verdicts = [
        ("idle cells / full-load cells", cells_mw(runs["idle"]) / cells_mw(reference), IDLE_LIMIT),
        ("partial load / full load, cells and SRAM", group(runs["partial_load"], "Total") / group(reference, "Total"),
         PARTIAL_LIMIT),
        ("the same with counted SRAM energy", counted(runs["partial_load"]) / counted(reference), PARTIAL_LIMIT),
    ]
    lines.append("")
    for label, ratio, limit in verdicts:
        lines.append(f"{label:42} {100 * ratio:6.1f}%  limit {100 * limit:.0f}%  "
                     f"{'PASS' if ratio <= limit else 'FAIL'}")

    # Where the power goes, by the role of each instance
    roles = sorted(set().union(*(run["roles"] for run in runs.values())), key=lambda role: -reference["roles"][role])
    lines += ["", f"{'mW by instance role':34}" + "".join(f"{name:>14}" for name in RUNS)]
    for kind in roles:
        values = [runs[name]["roles"][kind] for name in RUNS]
        if max(values) >= 1e-5:
            lines.append(f"{kind:34}" + "".join(f"{1e3 * value:14.3f}" for value in values))

    lines += [
        "",
        "SRAM figures are estimates. The kit gives the macros typical Liberty with one scalar",
        "energy a clock edge for each state of MEN, WEN and REN, which the timing tool weights by",
        "the probability of each state taken from signal duty cycles, as if the pins were",
        "independent. 'SRAM count' is the same clock energy summed over the edges counted in the",
        "simulation, state by state (address and data pin energy and leakage left out).",
    ]
    if "estimate" in reference["parasitics"]:
        lines.append("Wire loads are the placement estimate, not extracted parasitics.")
    report = "\n".join(lines) + "\n"
    pathlib.Path(args.out).write_text(report)
    print(report, end="")
    if any(ratio > limit for _, ratio, limit in verdicts):
        sys.exit(1)


if __name__ == "__main__":
    main()
