# flow/port_margins.py VIEWS...: worst setup (slow) and hold (fast) margin of
# each functional port group, from the port tables of make views
import fnmatch
import sys
from pathlib import Path

GROUPS = [
    ("matrix stream inputs", "in", ["mat_*"]),
    ("matrix stream output", "out", ["mat_ready"]),
    ("slice port inputs", "in", ["sl_*"]),
    ("slice port outputs", "out", ["sl_*"]),
    ("register port inputs", "in", ["cfg_*"]),
    ("register port and status outputs", "out", ["cfg_*", "stat_*"]),
]


def read_table(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        name, direction, setup, hold, _ = line.split()
        rows.append((name, direction, setup, hold))
    return rows


def worst(rows, direction, patterns, column):
    best = None
    for name, side, setup, hold in rows:
        if side != direction or not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            continue
        value = setup if column == "setup" else hold
        if value == "-":
            continue
        if best is None or float(value) < best[0]:
            best = (float(value), name)
    return best


def main():
    for views in sys.argv[1:]:
        work = Path(views) / "work"
        slow = read_table(work / "ports_block_slow.txt")
        fast = read_table(work / "ports_block_fast.txt")
        print(f"views {views}")
        for label, direction, patterns in GROUPS:
            setup = worst(slow, direction, patterns, "setup")
            hold = worst(fast, direction, patterns, "hold")
            if setup is None or hold is None:
                sys.exit(f"port margins: no timed port in {label} of {views}")
            print(f"  {label}: setup {setup[0]:+.1f} ps ({setup[1]}, slow), "
                  f"hold {hold[0]:+.1f} ps ({hold[1]}, fast)")


if __name__ == "__main__":
    main()
