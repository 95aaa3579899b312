#!/usr/bin/env python3
"""Print the setup and hold arcs of ports in a Liberty model, with the
value at a given clock and data slew.

  model_arc.py LIBERTY CLOCK_SLEW DATA_SLEW PORT...
"""
import bisect
import re
import sys


def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0 and text[index] == "}":
            return index + 1
    raise ValueError("unbalanced group")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9]+(?:\.[0-9]*)?(?:e-?[0-9]+)?", text)]


def interpolate(axis, value):
    """Index and weight of value between two axis points, clipped to the table."""
    if len(axis) == 1:
        return 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(index_1, index_2, table, first, second):
    row, row_weight = interpolate(index_1, first)
    column, column_weight = interpolate(index_2, second)
    width = len(index_2)
    corner = lambda r, c: table[min(r, len(index_1) - 1) * width + min(c, width - 1)]
    top = corner(row, column) * (1 - column_weight) + corner(row, column + 1) * column_weight
    bottom = corner(row + 1, column) * (1 - column_weight) + corner(row + 1, column + 1) * column_weight
    return top * (1 - row_weight) + bottom * row_weight


def main():
    path, clock_slew, data_slew = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    text = open(path).read()
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\((\w+)\)\s*\{", text):
        body = text[match.end():group_end(text, match.end() - 1)]
        axes = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
        indices = {name: numbers(values) for name, values in re.findall(r"(index_\d)\s*\(\"([^\"]*)\"\)", body)}
        templates[match.group(1)] = (axes, indices)
    for port in sys.argv[4:]:
        start = text.find(f'pin("{port}")')
        if start < 0:
            print(f"{port}: not in {path}")
            continue
        body = text[start:group_end(text, text.index("{", start))]
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            group = body[timing.start():group_end(body, timing.end() - 1)]
            kind = re.search(r"timing_type\s*:\s*(\w+)", group).group(1)
            if not kind.startswith(("setup", "hold")):
                continue
            for edge, template, values in re.findall(r"(rise|fall)_constraint\s*\((\w+)\)\s*\{\s*values\s*\(([^;]*)\)\s*;", group):
                axes, indices = templates[template]
                index_1, index_2 = indices.get("index_1", [0.0]), indices.get("index_2", [0.0])
                first, second = clock_slew, data_slew
                if axes.get("variable_1") == "constrained_pin_transition":
                    first, second = data_slew, clock_slew
                value = lookup(index_1, index_2, numbers(values), first, second)
                print(f"{port} {kind} {edge} (data {edge}): {value:.2f} ps at clock slew {clock_slew:g} ps and data slew "
                      f"{data_slew:g} ps; table {axes.get('variable_1')} {index_1[0]:g}..{index_1[-1]:g}, "
                      f"{axes.get('variable_2')} {index_2[0]:g}..{index_2[-1]:g}")


if __name__ == "__main__":
    main()
