#!/usr/bin/env python3
"""A wrapper with the block's own ports around one instance of it, so that
the block's constraints apply unchanged when it is read as a Liberty cell.

usage: views_wrapper.py NETLIST CELL OUTPUT
"""
import re
import sys

netlist, cell, output = sys.argv[1:4]

declarations = []
inside = False
with open(netlist) as lines:
    for line in lines:
        if re.match(rf"\s*module\s+{re.escape(cell)}\b", line):
            inside = True
        elif inside and re.match(r"\s*(input|output|inout)\b", line):
            declarations.append(line.strip())
        elif inside and re.match(r"\s*(wire|endmodule)\b|\s*\w+\s+\w+\s*\(", line):
            break
if not declarations:
    sys.exit(f"views_wrapper: no ports of module {cell} in {netlist}")

names = [re.sub(r"[;\s]+$", "", d).split()[-1] for d in declarations]
with open(output, "w") as wrapper:
    wrapper.write(f"module {cell}_wrapper ({', '.join(names)});\n")
    for declaration in declarations:
        wrapper.write(f"  {declaration}\n")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    wrapper.write(f"  {cell} u_block (\n    {connections});\nendmodule\n")
