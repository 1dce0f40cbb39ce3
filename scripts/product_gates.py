#!/usr/bin/env python3
"""Writes a copy of each named RTL module whose products are spelled out in Yosys's gates."""
import argparse
import pathlib
import re
import subprocess

# The same reading as the sign-off's comparison with the RTL, up to its product mapping. Only
# the product and sum cells and what they map to become gates; the rest stays word level.
SCRIPT = """
read_slang --top {module} {source}
hierarchy -top {module}
proc -norom; opt_expr -keepdc; opt_clean; wreduce -keepdc; opt_clean
alumacc t:$mul t:$mul %co2 t:$add %i %u
select -set words t:$macc* %n
{techmap}
select -assert-none t:$macc* t:$fa t:$lcu t:$alu @words %n %i
opt_clean
write_verilog -noattr {output}
"""


def keep_register_names(text):
    """Give back its own name to a register that wreduce narrowed and Yosys wrote as _N_."""
    for match in list(re.finditer(r"\n  assign (\w+)\[(\d+):(\d+)\] = (_\d+_);", text)):
        name, high, low, register = match.groups()
        width = int(high) - int(low)
        if not re.search(rf"\n  reg \[{width}:0\] {register};", text):
            continue
        text = text.replace(match.group(0), "")
        text = re.sub(rf"\n  reg \[\d+:0\] {register};", "", text)
        text = re.sub(rf"\b{register} <=", f"{name}[{high}:{low}] <=", text)
        text = re.sub(rf"\n  wire (\[\d+:0\]) {name};", rf"\n  reg \1 {name};", text)
    return text


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("folder", type=pathlib.Path)
parser.add_argument("sources", nargs="+", type=pathlib.Path)
arguments = parser.parse_args()
arguments.folder.mkdir(parents=True, exist_ok=True)

for source in arguments.sources:
    output = arguments.folder / f"{source.stem}.v"
    # Each pass maps one level: products, then full adders and carry units, then their parts.
    script = SCRIPT.format(module=source.stem, source=source, output=output, techmap="\n".join(["techmap @words %n"] * 6))
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    output.write_text(keep_register_names(output.read_text()))
    print(output)
