#!/usr/bin/env python3
"""Judge the read-back sessions of the views; prints a record and exits 1 on a failure.

  readback_compare.py ports MODE_CORNER BLOCK_TABLE MODEL_TABLE MODEL_SDC
  readback_compare.py sdc MODE VIEW_LOG PROJECT_LOG [FLOW_METRICS]
  readback_compare.py netlist DEF NETLIST_LOG SUPPLY_NETLIST_LOG
"""
import json
import re
import sys

# the model's slack at a port against the block's, each way
PESSIMISM_PS = 2.0
OPTIMISM_PS = 2.0
# the plain SDC against the project's own; the flow's final report is shown
# beside it only, because it times the router's own extraction (about 9%
# more capacitance than the SPEF views) with the scan controls free
SDC_MATCH_PS = 0.5
PORT_GROUPS = [("matrix stream", "mat_"), ("slice port", "sl_"), ("register port", "cfg_"),
               ("register port", "stat_"), ("scan", "scan_"), ("test mode", "test_mode"), ("reset", "rst_n")]


def group_of(name):
    if name == "cfg_rst_n":
        return "reset"
    return next((group for group, prefix in PORT_GROUPS if name.startswith(prefix)), "other")


def table(path):
    rows = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 4:
            rows[fields[0]] = fields[1:]
    return rows


def bounded_ports(sdc):
    """Inputs and outputs that a set_max_delay names; a Liberty arc can't hold such a bound."""
    text = open(sdc).read().replace("\\\n", " ")
    inputs, outputs = set(), set()
    for line in text.splitlines():
        if line.startswith("set_max_delay"):
            origin, _, ending = line.partition("-to")
            inputs.update(re.findall(r"get_ports \{([^}]+)\}", origin))
            outputs.update(re.findall(r"get_ports \{([^}]+)\}", ending))
    return inputs, outputs


def ports(model_name, block_path, model_path, sdc):
    block, model = table(block_path), table(model_path)
    bounded_inputs, bounded_outputs = bounded_ports(sdc)
    problems = []
    worst = {}
    for name in sorted(set(block) | set(model)):
        if name not in model:
            problems.append(f"{name}: not in the model")
            continue
        if name not in block:
            problems.append(f"{name}: in the model, not in the block")
            continue
        direction, block_slacks = block[name][0], block[name][1:3]
        model_slacks = model[name][1:3]
        arcs = int(model[name][3]) if len(model[name]) > 3 else 0
        if name in bounded_inputs:
            if arcs:
                problems.append(f"{name}: bounded by set_max_delay alone, yet {arcs} arcs in the model")
            continue
        timed = any(value != "-" for value in block_slacks)
        if (timed or direction == "clock") and arcs == 0:
            problems.append(f"{name}: timed in the block, no arc in the model")
        if name in bounded_outputs:
            continue
        for side, ours, theirs in zip(("setup", "hold"), block_slacks, model_slacks):
            if ours == "-" and theirs == "-":
                continue
            if ours == "-" or theirs == "-":
                problems.append(f"{name} {side}: block {ours}, model {theirs}")
                continue
            difference = float(theirs) - float(ours)
            key = (group_of(name), direction, side)
            if key not in worst or abs(difference) > abs(worst[key][0]):
                worst[key] = (difference, name, ours, theirs)
            if difference > OPTIMISM_PS or difference < -PESSIMISM_PS:
                problems.append(f"{name} {side}: block {ours} ps, model {theirs} ps")
    print(f"liberty {model_name}: {len(model)} ports in the model, {len(block)} in the block; "
          f"{len(bounded_inputs)} inputs bounded by set_max_delay alone carry no arc, "
          f"{len(bounded_outputs)} such outputs are not compared")
    for (group, direction, side), (difference, name, ours, theirs) in sorted(worst.items()):
        print(f"liberty {model_name} {group} {direction} {side}: largest difference {difference:+.2f} ps at {name} "
              f"(block {ours}, model {theirs})")
    for problem in problems[:20]:
        print(f"liberty {model_name} problem: {problem}")
    verdict = "FAIL" if problems else "pass"
    print(f"readback liberty_{model_name}: {verdict}, slack at every port within +{OPTIMISM_PS:g}/-{PESSIMISM_PS:g} ps "
          f"of the routed block's, {len(problems)} problems")
    return not problems


def slacks(log):
    found = {}
    for line in open(log):
        match = re.match(r"slack (\w+) setup (\S+) hold (\S+)", line)
        if match:
            found[match.group(1)] = (match.group(2), match.group(3))
    return found


def sdc(mode, view_log, project_log, metrics=None):
    view, project = slacks(view_log), slacks(project_log)
    problems = []
    if not view or not project:
        problems.append("a session printed no slack")
    for corner in sorted(project):
        ours = view.get(corner, ("-", "-"))
        print(f"sdc {mode} {corner}: setup {ours[0]} ps, hold {ours[1]} ps "
              f"(project SDC {project[corner][0]}, {project[corner][1]})")
        for side, plain, own in zip(("setup", "hold"), ours, project[corner]):
            if plain == "-" or own == "-" or abs(float(plain) - float(own)) > SDC_MATCH_PS:
                problems.append(f"{corner} {side}: {plain} against {own}")
    if metrics and mode == "func" and view:
        flow = json.load(open(metrics))
        setup = float(flow["finish__timing__setup__ws"])
        hold = float(flow["finish__timing__hold__ws"])
        ours_setup = min(float(pair[0]) for pair in view.values() if pair[0] != "-")
        ours_hold = min(float(pair[1]) for pair in view.values() if pair[1] != "-")
        print(f"sdc {mode}: worst setup {ours_setup:.2f} ps, hold {ours_hold:.2f} ps; "
              f"flow's final report {setup:.2f}, {hold:.2f} (scan controls free there)")
    for problem in problems:
        print(f"sdc {mode} problem: {problem}")
    verdict = "FAIL" if problems else "pass"
    print(f"readback sdc_{mode}: {verdict}, slack equal to the project SDC's within {SDC_MATCH_PS:g} ps")
    return not problems


def counts(log):
    for line in open(log):
        if line.startswith("netlist instances"):
            fields = line.split()
            return dict(zip(fields[1::2], map(int, fields[2::2])))
    return None


def netlist(def_path, plain_log, supply_log):
    components = None
    with open(def_path) as layout:
        for line in layout:
            match = re.match(r"COMPONENTS (\d+) ;", line)
            if match:
                components = int(match.group(1))
                break
    plain, supply = counts(plain_log), counts(supply_log)
    problems = []
    if plain is None or supply is None or components is None:
        problems.append("a netlist or the DEF did not read")
    else:
        print(f"netlist: {plain['instances']} instances and {plain['ports']} ports; "
              f"with supplies {supply['instances']} instances ({supply['physical']} physical), "
              f"{supply['ports']} ports, {supply['tied']} of {supply['supply_pins']} supply pins tied, "
              f"{supply['macro_open']} SRAM supply pins unseen by the linker; DEF {components} components")
        if supply["instances"] != components:
            problems.append("supply netlist instances differ from the DEF's components")
        if plain["instances"] != supply["instances"] - supply["physical"]:
            problems.append("netlist instances differ from the supply netlist's logic cells")
        if supply["ports"] != plain["ports"] + 2:
            problems.append("supply netlist lacks the VDD and VSS ports")
        if supply["tied"] + supply["macro_open"] != supply["supply_pins"]:
            problems.append("supply pins left open")
    for problem in problems:
        print(f"netlist problem: {problem}")
    verdict = "FAIL" if problems else "pass"
    print(f"readback netlist: {verdict}, both netlists link and match the layout's cells")
    return not problems


if __name__ == "__main__":
    checks = {"ports": ports, "sdc": sdc, "netlist": netlist}
    if len(sys.argv) < 2 or sys.argv[1] not in checks:
        sys.exit(__doc__)
    sys.exit(0 if checks[sys.argv[1]](*sys.argv[2:]) else 1)
