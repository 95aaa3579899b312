#!/usr/bin/env python3
"""Read the GDS view and hold its top cell and extent to the layout's DEF."""
import re
import sys

import klayout.db

gds, def_path, top = sys.argv[1:4]

with open(def_path) as layout:
    header = layout.read(20000)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header).groups()]
die_um = [value / units for value in die]

library = klayout.db.Layout()
library.read(gds)
tops = [cell.name for cell in library.top_cells()]
problems = []
if tops != [top]:
    problems.append(f"top cells {tops}, expected {top}")
    extent = None
else:
    box = library.cell(top).dbbox()
    extent = [box.left, box.bottom, box.right, box.top]
    if any(abs(a - b) > 0.001 for a, b in zip(extent, die_um)):
        problems.append(f"extent {extent} um against the die {die_um} um")

layers = len(library.layer_indexes())
print(f"gds: top cell {tops}, {library.cells()} cells, {layers} layers, extent {extent} um, die {die_um} um")
for problem in problems:
    print(f"gds problem: {problem}")
print(f"readback gds: {'FAIL' if problems else 'pass'}, one top cell {top} whose extent is the die")
sys.exit(1 if problems else 0)
