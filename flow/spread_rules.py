#!/usr/bin/env python3
"""Copy of extraction rules with every capacitance scaled: spread_rules.py RULES FACTOR OUT"""
import re
import sys

rules, factor, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]

# Rows of a DIST table: distance, coupling capacitance, other capacitance, resistance. The
# tables of resistance alone (RESOVER) hold two distances in front and stay as they are.
section = re.compile(r"^Metal \d+ (\w+)")
row = re.compile(r"^(\s*)(\S+)(\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s*)$")
lines = []
inside = False
kind = None
scaled = 0
for line in open(rules):
    header = section.match(line)
    if header:
        kind = header.group(1)
    if line.startswith("DIST count"):
        inside = kind != "RESOVER"
    elif line.startswith("END DIST"):
        inside = False
    elif inside:
        match = row.match(line.rstrip("\n"))
        if not match:
            sys.exit(f"spread_rules: unexpected row in a table: {line.rstrip()}")
        parts = list(match.groups())
        parts[3] = f"{float(parts[3]) * factor:g}"
        parts[5] = f"{float(parts[5]) * factor:g}"
        line = "".join(parts) + "\n"
        scaled += 1
    lines.append(line)
if not scaled:
    sys.exit(f"spread_rules: no table rows in {rules}")
with open(out, "w") as output:
    output.writelines(lines)
