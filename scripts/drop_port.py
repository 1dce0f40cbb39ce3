#!/usr/bin/env python3
"""Copies a flat Verilog netlist from stdin to stdout with one output port made an inner wire."""
import re
import sys

port = sys.argv[1]
text = sys.stdin.read()
header_end = text.index(");")
header = text[:header_end]
header = re.sub(r",\s*\b%s\b" % port, "", header)
header = re.sub(r"\b%s\b\s*,\s*" % port, "", header)
body = text[header_end:]
body, count = re.subn(r"^(\s*)output(\s+\[[^\]]+\])?\s+%s\s*;" % port, r"\1wire\2 %s;" % port, body, flags=re.M)
if count != 1:
    sys.exit(f"output {port} not declared once in the netlist")
sys.stdout.write(header + body)
