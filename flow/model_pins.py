#!/usr/bin/env python3
"""Fit the input pin capacitances of a Liberty model to the routed block.

  model_pins.py scale FACTOR LIBERTY_IN LIBERTY_OUT
  model_pins.py fit BLOCK_TABLE TABLE_0 TABLE_1 LIBERTY_0 LIBERTY_1 LIBERTY_OUT
                                          LIBERTY_OUT takes LIBERTY_0's arcs

A driver at the top sees a model pin as one lumped capacitance, but in the
block it drives the wire from the pin to the first cells, whose resistance
shields part of it. With the SDC's driving cell the model then timed long
inputs up to 13 ps late, pessimistic for setup and optimistic for hold. The
slack of each input is linear enough in the pin capacitance to fit it from
two models, the writer's (TABLE_0) and one with every input scaled
(TABLE_1), and a second fit from the first one and the writer's takes up
the rest. The setup slack sets the maximum of the capacitance range, which
the timer uses for late paths, and the hold slack its minimum.
"""
import re
import sys


def pin_groups(text):
    """(name, start, end of the attributes before the first timing group) of every input pin."""
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        end = text.find("timing()", match.end())
        close = text.find("\n    }", match.end())
        if end < 0 or end > close:
            end = close
        head = text[match.start():end]
        if "direction : input" in head and "clock : true" not in head:
            yield match.group(1), match.start(), end


def capacitance(head):
    return float(re.search(r"\n\s*capacitance : ([0-9.eE+-]+)", head).group(1))


def capacitance_range(head):
    """Early and late capacitance of the pin: the bounds of its rise range, or its capacitance."""
    match = re.search(r"rise_capacitance_range \(([0-9.eE+-]+), ([0-9.eE+-]+)\)", head)
    if match:
        return float(match.group(1)), float(match.group(2))
    value = capacitance(head)
    return value, value


def with_capacitance(head, low, high):
    head = re.sub(r"(\n\s*(?:rise_|fall_)?capacitance : )[0-9.eE+-]+", lambda m: f"{m.group(1)}{high:.6f}", head)
    return re.sub(r"((?:rise|fall)_capacitance_range \()[0-9.eE+-]+, [0-9.eE+-]+",
                  lambda m: f"{m.group(1)}{low:.6f}, {high:.6f}", head)


def rewrite(text, values):
    out, position = [], 0
    for name, start, end in pin_groups(text):
        out.append(text[position:start])
        head = text[start:end]
        if name in values:
            head = with_capacitance(head, *values[name])
        out.append(head)
        position = end
    out.append(text[position:])
    return "".join(out)


def table(path):
    rows = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 4 and fields[1] == "in":
            rows[fields[0]] = (fields[2], fields[3])
    return rows


def solve(target, first, second, c_first, c_second):
    """Capacitance at which the slack meets the block's, on the line through two models."""
    if "-" in (target, first, second):
        return None
    target, first, second = float(target), float(first), float(second)
    if abs(second - first) < 0.01:
        return None
    return c_first + (target - first) * (c_second - c_first) / (second - first)


def main():
    if sys.argv[1] == "scale":
        factor, source, target = float(sys.argv[2]), sys.argv[3], sys.argv[4]
        text = open(source).read()
        values = {}
        for name, start, end in pin_groups(text):
            value = capacitance(text[start:end]) * factor
            values[name] = (value, value)
        open(target, "w").write(rewrite(text, values))
        print(f"model_pins: {len(values)} input capacitances scaled by {factor:g}")
        return

    block, first, second = table(sys.argv[2]), table(sys.argv[3]), table(sys.argv[4])
    text_first, text_second = open(sys.argv[5]).read(), open(sys.argv[6]).read()
    second_caps = {name: capacitance_range(text_second[start:end]) for name, start, end in pin_groups(text_second)}
    values, fitted, kept = {}, 0, 0
    for name, start, end in pin_groups(text_first):
        early_first, late_first = capacitance_range(text_first[start:end])
        early_second, late_second = second_caps[name]
        if name not in block or name not in first or name not in second:
            kept += 1
            continue
        late = solve(block[name][0], first[name][0], second[name][0], late_first, late_second)
        early = solve(block[name][1], first[name][1], second[name][1], early_first, early_second)
        late = late_first if late is None else min(max(late, 0.0), 2 * late_first)
        early = early_first if early is None else min(max(early, 0.0), 2 * early_first)
        values[name] = (min(early, late), max(early, late))
        fitted += 1
    open(sys.argv[7], "w").write(rewrite(text_first, values))
    print(f"model_pins: {fitted} input capacitance ranges fitted, {kept} kept as written")


if __name__ == "__main__":
    main()
