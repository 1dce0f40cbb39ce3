#!/usr/bin/env python3
"""Proof that a filter lane ignores its operand inputs while no operation is valid.

The mutation check of release 1.3 left mutant 98 undecided: vector_registers.sv loads lane 0's
operand registers (operand_a, operand_b, a_from_ram, ram_zero, write_add) in every cycle instead
of only with a valid operation. Both designs then differ only in cycles in which the lane's
operand_valid_in is 0. This script proves, for the lane's RTL, that such differences reach no
output of the lane and no pin of its covariance RAM.

The lane is read by Yosys with the RAM cut out (its outputs become inputs, shared by both copies,
and its inputs outputs, of which all but the clock and the reset, wired straight through, are
compared), the reset held off (it sets equal constants in both copies), undefined constants read
as 0 in both copies, and every
flop turned into a pair of ports: its value now (.q) and its next value (.d). Two copies A and B
get the same inputs, but for the five operand inputs, which B takes from free inputs whenever
operand_valid_in is 0. The invariant is that every flop of A equals B's, but for the shift
register write_add_q, whose stage i must be equal only where write_back_q's stage i is set. The
solver proves in one step, for every state and input, that the invariant and the input relation
give equal outputs, equal RAM pins and the invariant again; equal starts meet the invariant, so
by induction the two copies never differ at the lane's outputs or RAM pins.

As a control, the same proof with a_in free in every cycle must fail, and does; the script
fails unless the proof passes and the control fails.

usage: operand_hold.py RTL_DIR WORK_DIR
"""
import pathlib
import re
import subprocess
import sys

OPERANDS = ["a_in", "b_in", "a_from_ram_in", "ram_zero_in", "write_add_in"]
LANE_OUTPUTS = ["product", "win_rdata", "win_done", "bist_fail", "bist_fail_addr", "bist_fail_port_b"]

rtl = pathlib.Path(sys.argv[1]).resolve()
work = pathlib.Path(sys.argv[2])
work.mkdir(parents=True, exist_ok=True)

# The RAM is a black box here; its ports follow the project's wrapper
ram_ports = re.search(r"module sram_2p_256x32 \((.*?)\);", (rtl / "sram_2p_256x32.sv").read_text(), re.S)
if not ram_ports:
    sys.exit("operand_hold: no module sram_2p_256x32 in the RTL")
(work / "ram_box.sv").write_text("(* blackbox *)\nmodule sram_2p_256x32 (" + ram_ports.group(1) + ");\nendmodule\n")

(work / "open.ys").write_text(f"""\
read_slang {rtl}/lane_multiplier.sv {rtl}/filter_lane.sv {work.resolve()}/ram_box.sv --top filter_lane
hierarchy -top filter_lane
proc
flatten
expose -evert t:sram_2p_256x32
delete -port filter_lane/rst_n
connect -set rst_n 1'b1
opt
memory
opt
dffunmap
expose -evert-dff
opt_clean
rename filter_lane lane_step
write_verilog -noattr {work.resolve()}/lane_step.v
""")
result = subprocess.run(["yosys", "-q", "-s", str(work / "open.ys")], capture_output=True, text=True)
if result.returncode != 0:
    sys.exit(f"operand_hold: yosys could not open the lane:\n{result.stdout}{result.stderr}")

ports = {}
for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:0\]\s+)?(\\\S+|\w+)\s*;",
                                         (work / "lane_step.v").read_text(), re.M):
    ports[name.lstrip("\\")] = (direction, int(re.search(r"\d+", width).group()) + 1 if width else 1)

states = sorted(name[:-2] for name, (direction, _) in ports.items() if direction == "input" and name.endswith(".q"))
for state in states:
    if ports.get(state + ".d", ("", 0))[0] != "output":
        sys.exit(f"operand_hold: flop {state} has no next value")
inputs = sorted(name for name, (direction, _) in ports.items() if direction == "input" and not name.endswith(".q"))
compared = sorted(name for name, (direction, _) in ports.items() if direction == "output" and not name.endswith((".c", ".d"))
                  and (name in LANE_OUTPUTS or name.startswith("u_cov_ram."))
                  and name not in ("u_cov_ram.clk", "u_cov_ram.rst_n"))
for needed in OPERANDS + ["operand_valid_in", "clk"]:
    if needed not in inputs:
        sys.exit(f"operand_hold: the lane has no input {needed}")
for needed in ["write_add_q", "write_back_q"]:
    if needed not in states:
        sys.exit(f"operand_hold: the lane has no flop {needed}")
missing = [name for name in LANE_OUTPUTS if name not in compared and name not in states]
if missing:
    sys.exit(f"operand_hold: lane outputs neither compared nor flops: {missing}")


def ident(name):
    return "s_" + re.sub(r"\W", "_", name)


def port(name):
    return "\\" + name + " " if re.search(r"\W", name) else name


def pair(free_always):
    lines = ["module pair_check("]
    decls = []
    for name in inputs:
        decls.append(f"  input [{ports[name][1] - 1}:0] {ident(name)}")
    for name in OPERANDS:
        decls.append(f"  input [{ports[name][1] - 1}:0] {ident(name)}_free")
    # Under the invariant every flop of B but write_add_q equals A's, so B reads A's values
    for state in states:
        decls.append(f"  input [{ports[state + '.q'][1] - 1}:0] a_{ident(state)}")
    decls.append(f"  input [{ports['write_add_q.q'][1] - 1}:0] b_{ident('write_add_q')}")
    decls.append("  output ok")
    lines.append(",\n".join(decls) + ");")
    for copy in "ab":
        for name in compared:
            lines.append(f"  wire [{ports[name][1] - 1}:0] {copy}_out_{ident(name)};")
        for state in states:
            lines.append(f"  wire [{ports[state + '.d'][1] - 1}:0] {copy}_next_{ident(state)};")
    for name in OPERANDS:
        valid = "1'b0" if name == free_always else ident("operand_valid_in")
        lines.append(f"  wire [{ports[name][1] - 1}:0] b_{ident(name)} = {valid} ? {ident(name)} : {ident(name)}_free;")
    for copy in "ab":
        connections = []
        for name in inputs:
            source = f"b_{ident(name)}" if copy == "b" and name in OPERANDS else ident(name)
            connections.append(f".{port(name)}({source})")
        for state in states:
            source = "b" if copy == "b" and state == "write_add_q" else "a"
            connections.append(f".{port(state + '.q')}({source}_{ident(state)})")
            connections.append(f".{port(state + '.d')}({copy}_next_{ident(state)})")
        for name in compared:
            connections.append(f".{port(name)}({copy}_out_{ident(name)})")
        lines.append(f"  lane_step copy_{copy} (\n    " + ",\n    ".join(connections) + ");")

    def invariant(prefix_a, prefix_b):
        terms = []
        for state in states:
            a, b = f"{prefix_a}{ident(state)}", f"{prefix_b}{ident(state)}"
            if state == "write_add_q":
                wb = f"{prefix_a}{ident('write_back_q')}"
                terms += [f"(!{wb}[{i}] || {a}[{i}] == {b}[{i}])" for i in range(ports[state + ".q"][1])]
            else:
                terms.append(f"{a} == {b}")
        return " && ".join(terms)

    def invariant_add(prefix_a, prefix_b):
        a, b, wb = f"{prefix_a}{ident('write_add_q')}", f"{prefix_b}{ident('write_add_q')}", f"{prefix_a}{ident('write_back_q')}"
        return " && ".join(f"(!{wb}[{i}] || {a}[{i}] == {b}[{i}])" for i in range(ports["write_add_q.q"][1]))

    lines.append(f"  wire now_ok = {invariant_add('a_', 'b_')};")
    lines.append(f"  wire next_ok = {invariant('a_next_', 'b_next_')};")
    same = " && ".join(f"a_out_{ident(n)} == b_out_{ident(n)}" for n in compared)
    lines.append(f"  wire same = {same};")
    lines.append("  assign ok = !now_ok || (same && next_ok);")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prove(label, free_always):
    (work / f"pair_{label}.v").write_text(pair(free_always))
    script = (f"read_verilog {work.resolve()}/lane_step.v {work.resolve()}/pair_{label}.v\n"
              "hierarchy -top pair_check\nflatten\nsetundef -zero\nopt\n"
              "sat -prove ok 1 -show-ports pair_check\n")
    (work / f"prove_{label}.ys").write_text(script)
    run = subprocess.run(["yosys", "-s", str(work / f"prove_{label}.ys")], capture_output=True, text=True)
    (work / f"prove_{label}.log").write_text(run.stdout + run.stderr)
    if "SAT proof finished - no model found: SUCCESS!" in run.stdout and run.returncode == 0:
        return "proved"
    if "SAT proof finished - model found: FAIL!" in run.stdout:
        return "refuted"
    sys.exit(f"operand_hold: the {label} proof did not end (see {work / f'prove_{label}.log'})")


verdict = prove("hold", None)
control = prove("control", "a_in")
print(f"operand_hold: {len(states)} flops, {len(compared)} outputs and RAM pins compared; "
      f"operands held while invalid: {verdict}; control with a_in free in every cycle: {control}")
if verdict != "proved" or control != "refuted":
    sys.exit("operand_hold: FAIL")
print("operand_hold: PASS")
