#!/usr/bin/env python3
"""Compares the pins of two LEF abstracts of one macro: names in order,
direction, use, and every shape with its layer. Exits 1 on any difference,
2 when a file has no pins."""

import re
import sys


def pins(path):
    text = open(path).read()
    found = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        found.append((name, direction and direction.group(1), use and use.group(1), sorted(shapes)))
    if not found:
        sys.exit(f"lef pins: no pins in {path}")
    return found


def main():
    reference, other = pins(sys.argv[1]), pins(sys.argv[2])
    differences = 0
    if [pin[0] for pin in reference] != [pin[0] for pin in other]:
        print("lef pins: the pin names or their order differ")
        differences += 1
    others = {pin[0]: pin for pin in other}
    for pin in reference:
        if pin[0] not in others:
            print(f"lef pins: {pin[0]} missing")
            differences += 1
        elif others[pin[0]] != pin:
            print(f"lef pins: {pin[0]} differs: {pin[1:]} against {others[pin[0]][1:]}")
            differences += 1
    for name in others.keys() - {pin[0] for pin in reference}:
        print(f"lef pins: {name} added")
        differences += 1
    if differences:
        sys.exit(1)
    print(f"lef pins: pass, {len(reference)} pins equal in name, order, direction, use and shapes")


if __name__ == "__main__":
    main()
