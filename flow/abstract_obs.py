#!/usr/bin/env python3
"""Keep the obstructions of an abstract LEF on routing layers below M9.

The writer blocks every layer in use, implants and the supply pin layer
among them, and an M9 blockage over the whole block would cover its own
supply pins.
"""
import re
import sys

source, target = sys.argv[1:3]
kept = {f"M{number}" for number in range(1, 9)}

out = []
in_obs = False
keep_layer = False
for line in open(source):
    stripped = line.strip()
    if stripped == "OBS":
        in_obs = True
    elif in_obs and stripped == "END":
        in_obs = False
    elif in_obs:
        layer = re.match(r"LAYER\s+(\S+)", stripped)
        if layer:
            keep_layer = layer.group(1) in kept
        if not keep_layer:
            continue
    out.append(line)
open(target, "w").writelines(out)
