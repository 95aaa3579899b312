#!/usr/bin/env python3
"""Set the block's worst input paths beside the model's arcs.

  model_path_table.py PATHS LIBERTY

PATHS is the report of model_paths.tcl. For each path the block's margin is
counted from the port and the clock pin, as the model's arc is: data delay
from the port to the register, less the capture clock's arrival from the
clock pin, plus the register's setup time (for hold: arrival less data plus
hold time). The arc is read at the clock and data slews of the path.
"""
import re
import subprocess
import sys
from pathlib import Path


def paths(report):
    for block in report.split("Startpoint: ")[1:]:
        port = block.split()[0]
        side = re.search(r"Path Type: (\w+)", block).group(1)
        endpoint = re.search(r"Endpoint: (\S+)", block).group(1)
        lines = block.splitlines()
        data_in = next(line for line in lines if line.rstrip().endswith(f"{port} (in)"))
        arrival = float(re.search(r"([-0-9.]+)\s+data arrival time", block).group(1))
        capture = block.split("data arrival time", 1)[1]
        clock_in = next(line for line in capture.splitlines() if re.search(r"\^ \w+ \(in\)$", line.rstrip()))
        clock_pin = [line for line in capture.splitlines() if "/CLK (" in line][0]
        check = re.search(r"([-0-9.]+)\s+[-0-9.]+\s+library (setup|hold) time", capture)
        uncertainty = re.search(r"([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty", capture).group(1)
        crpr = re.search(r"([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism", capture).group(1)
        data_fields = data_in.split()
        clock_fields = clock_in.split()
        yield {
            "port": port, "side": side, "endpoint": endpoint,
            "edge": "rise" if " ^ " in data_in else "fall",
            "data_slew": float(data_fields[1]), "port_time": float(data_fields[3]),
            "clock_slew": float(clock_fields[1]), "clock_time": float(clock_fields[3]),
            "clock_edge_time": float(clock_fields[3]) - float(clock_fields[2]),
            "arrival": arrival, "clock_at_register": float(clock_pin.split()[2]),
            "check": abs(float(check.group(1))), "uncertainty": uncertainty, "crpr": crpr,
        }


def main():
    report, liberty = Path(sys.argv[1]).read_text(), sys.argv[2]
    here = Path(__file__).parent
    print("port side edge endpoint | data from port, clock from pin, check | block margin, model arc, difference "
          "| data slew, clock slew, uncertainty, crpr")
    for path in paths(report):
        data = path["arrival"] - path["port_time"]
        clock = path["clock_at_register"] - path["clock_time"]
        if path["side"] == "max":
            margin = data - clock + path["check"]
            kind = "setup"
        else:
            margin = clock - data + path["check"]
            kind = "hold"
        arcs = subprocess.run([sys.executable, str(here / "model_arc.py"), liberty, str(path["clock_slew"]),
                               str(path["data_slew"]), path["port"]], capture_output=True, text=True, check=True).stdout
        arc = re.search(rf"{kind}_rising {path['edge']} \(data {path['edge']}\): ([-0-9.]+)", arcs)
        model = float(arc.group(1)) if arc else float("nan")
        print(f"{path['port']} {kind} {path['edge']} {path['endpoint']} | {data:.2f}, {clock:.2f}, {path['check']:.2f} | "
              f"{margin:.2f}, {model:.2f}, {model - margin:+.2f} | {path['data_slew']:.2f}, {path['clock_slew']:.2f}, "
              f"{path['uncertainty']}, {path['crpr']}")


if __name__ == "__main__":
    main()
