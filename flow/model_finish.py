#!/usr/bin/env python3
"""Finish a Liberty model of the block for one mode and corner.

  model_finish.py MODEL_SDC LIBERTY_IN LIBERTY_OUT
  model_finish.py --move PORT PS LIBERTY_IN LIBERTY_OUT   a faulty copy, PORT's setup checks PS later

The writer puts the block's derates into the setup and hold checks but not
into the clock-to-output arcs. Those arcs are scaled here by the SDC's late
and early derates (the early arc is the group with an sdf_cond), so that every
arc carries the block's on-chip variation and the top sets a derate of 1.0 on
the model. Inputs that the mode bounds only by set_max_delay from the port
reach no register in a clocked relation (synchronizer first stages, scan
inputs held off): their check arcs are dropped and the bound stays in the
mode's SDC view.
"""
import re
import sys


def statements(sdc):
    return open(sdc).read().replace("\\\n", " ").splitlines()


def derates(sdc):
    found = {}
    for line in statements(sdc):
        match = re.match(r"set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$", line.strip())
        if match:
            found[match.group(1)] = float(match.group(2))
    if set(found) != {"early", "late"}:
        sys.exit(f"model_finish: no global early and late derate in {sdc}")
    return found


def bounded_inputs(sdc):
    names = set()
    for line in statements(sdc):
        if line.startswith("set_max_delay") and "-from" in line:
            origin = line.split("-from", 1)[1].split("-to", 1)[0]
            names.update(re.findall(r"get_ports \{([^}]+)\}", origin))
    return names


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced group")


NUMBER = r"-?[0-9]+(?:\.[0-9]*)?(?:e-?[0-9]+)?"


def changed_tables(group, tables, change):
    """Applies change to every number of the values of the named tables in a timing group."""
    def values(match):
        numbers = re.sub(NUMBER, lambda number: f"{change(float(number.group(0))):.4f}", match.group(2))
        return match.group(1) + numbers + match.group(3)
    return re.sub(rf"((?:{tables})\s*\([^)]*\)\s*\{{\s*values\s*\()([^;]*?)(\)\s*;)", values, group, flags=re.S)


def moved(group, offset):
    return changed_tables(group, "rise_constraint|fall_constraint", lambda value: value + offset)


def scaled(group, factor):
    return changed_tables(group, "cell_rise|cell_fall", lambda value: value * factor)


def finish(text, factors, bounded, move=None):
    out, position, counts = [], 0, {"scaled": 0, "dropped": 0, "moved": 0}
    for pin in re.finditer(r'pin\s*\("?([^")]+)"?\)\s*\{', text):
        if pin.start() < position:
            continue
        end = group_end(text, pin.end() - 1)
        out.append(text[position:pin.start()])
        body = text[pin.start():end]
        name = pin.group(1)
        pieces, inner = [], 0
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            if timing.start() < inner:
                continue
            close = group_end(body, timing.end() - 1)
            group = body[timing.start():close]
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            kind = kind.group(1) if kind else "combinational"
            pieces.append(body[inner:timing.start()])
            if move:
                pieces.append(moved(group, move[1]) if name == move[0] and kind.startswith("setup") else group)
                counts["moved"] += name == move[0] and kind.startswith("setup")
            elif name in bounded and kind.startswith(("setup", "hold")):
                counts["dropped"] += 1
                pieces.append("")
            elif kind in ("rising_edge", "falling_edge", "combinational"):
                early = "sdf_cond" in group
                pieces.append(scaled(group, factors["early" if early else "late"]))
                counts["scaled"] += 1
            else:
                pieces.append(group)
            inner = close
        pieces.append(body[inner:])
        out.append("".join(pieces))
        position = end
    out.append(text[position:])
    return "".join(out), counts


def main():
    if sys.argv[1] == "--move":
        port, offset, source, target = sys.argv[2], float(sys.argv[3]), sys.argv[4], sys.argv[5]
        text, counts = finish(open(source).read(), {}, set(), (port, offset))
        if not counts["moved"]:
            sys.exit(f"model_finish: no setup arc of {port} in {source}")
        open(target, "w").write(text)
        print(f"model_finish: {counts['moved']} setup arcs of {port} moved by {offset:+g} ps")
        return
    sdc, source, target = sys.argv[1:4]
    factors = derates(sdc)
    bounded = bounded_inputs(sdc)
    text, counts = finish(open(source).read(), factors, bounded)
    note = (f'  comment : "every arc carries the block derates (late {factors["late"]}, early {factors["early"]}); '
            f'set a derate of 1.0 on this cell";')
    text = re.sub(r'^\s*comment\s*:\s*"[^"]*"\s*;', note, text, count=1, flags=re.M)
    open(target, "w").write(text)
    print(f"model_finish: {counts['scaled']} output arcs scaled by {factors['late']} and {factors['early']}, "
          f"{counts['dropped']} check arcs dropped from {len(bounded)} bounded inputs ({' '.join(sorted(bounded))})")


if __name__ == "__main__":
    main()
