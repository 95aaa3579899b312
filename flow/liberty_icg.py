#!/usr/bin/env python3
"""Run-time copies of cell libraries in which the gated clock arcs of the
integrated clock gates carry no 'when' condition.

  liberty_icg.py FOLDER LIBERTY...

The timer passes no clock edge through a clock gate whose enable or test
enable is held at 1 by case analysis while that arc has a condition, so in
the shift mode every register behind a gate would go untimed. Sign-off times
them; its copies of the libraries drop the same conditions.
"""
import gzip
import sys
from pathlib import Path


def opened(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def open_gate(when):
    """True for the condition of the arc that passes the clock with the enable at 1."""
    condition = when.split(":", 1)[1].strip().strip(";").strip('"')
    expression = condition.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    try:
        return bool(eval(expression, {"__builtins__": {}}, {"ENA": True, "SE": False}))
    except NameError:
        return False


def unconditioned(lines):
    """Drops the when of combinational timing groups inside clock gate cells; returns the lines and the count."""
    out, dropped, gate = [], 0, False
    for line in lines:
        text = line.strip()
        if text.startswith("cell (") or text.startswith("cell("):
            gate = False
        if text.startswith("clock_gating_integrated_cell"):
            gate = True
        if gate and text.startswith("when :") and out and "timing_type : combinational" in out[-1] and open_gate(text):
            out.append(line[:len(line) - len(line.lstrip())] + "\n")
            dropped += 1
            continue
        out.append(line)
    return out, dropped


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    for name in sys.argv[2:]:
        with opened(name) as source:
            lines, dropped = unconditioned(source.readlines())
        copy = folder / Path(name).name.removesuffix(".gz")
        copy.write_text("".join(lines))
        print(f"liberty_icg: {dropped} conditions dropped in {copy.name}")


if __name__ == "__main__":
    main()
