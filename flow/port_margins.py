# flow/port_margins.py VIEWS...: worst setup and hold margin of each port group
# over both corners, from the port tables that make port-margins writes under
# each mode's SDC view (work/ports_sdc_MODE_CORNER.txt, slack in ps)
import fnmatch
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
GROUPS = [
    ("matrix stream inputs", "func", "in", ["mat_*"]),
    ("matrix stream output", "func", "out", ["mat_ready"]),
    ("slice port inputs", "func", "in", ["sl_in_valid", "sl_in_data*", "sl_out_ready"]),
    ("slice port outputs", "func", "out", ["sl_in_ready", "sl_out_valid", "sl_out_data*"]),
    ("register port inputs", "func", "in", ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*"]),
    ("register port and status outputs", "func", "out", ["cfg_ack", "cfg_rdata*", "stat_*"]),
    ("rst_n", "func", "in", ["rst_n"]),
    ("cfg_rst_n", "func", "in", ["cfg_rst_n"]),
    ("scan_in in func mode", "func", "in", ["scan_in*"]),
    ("scan_out in func mode", "func", "out", ["scan_out*"]),
    ("scan_in in shift mode", "shift", "in", ["scan_in*"]),
    ("scan_out in shift mode", "shift", "out", ["scan_out*"]),
]


def read_table(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5 or fields[1] not in ("in", "out", "clock"):
            sys.exit(f"port margins: {path} line {number} does not parse: {line}")
        rows.append(fields[:4])
    if not rows:
        sys.exit(f"port margins: {path} is empty")
    return rows


def worst(tables, direction, patterns, column):
    best, ports = None, set()
    for corner, rows in tables.items():
        for name, side, setup, hold in rows:
            if side != direction or not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                continue
            ports.add(name)
            value = setup if column == "setup" else hold
            if value == "-":
                continue
            if best is None or float(value) < best[0]:
                best = (float(value), name, corner)
    return best, len(ports)


def shown(result):
    if result is None:
        return "none"
    value, name, corner = result
    return f"{value:+.1f} ps ({name}, {corner})"


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: port_margins.py VIEWS...")
    for views in sys.argv[1:]:
        work = Path(views) / "work"
        print(f"views {views}")
        for label, mode, direction, patterns in GROUPS:
            tables = {corner: read_table(work / f"ports_sdc_{mode}_{corner}.txt") for corner in CORNERS}
            setup, count = worst(tables, direction, patterns, "setup")
            hold, _ = worst(tables, direction, patterns, "hold")
            if count == 0 or setup is None:
                sys.exit(f"port margins: no port of {label} is timed for setup in {views}")
            print(f"  {label} ({count} ports): setup {shown(setup)}, hold {shown(hold)}")


if __name__ == "__main__":
    main()
