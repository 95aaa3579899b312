"""Functional patch of a placed netlist: flow/eco_patch.py [options].

The new netlist comes from synthesis of the patched RTL and the base netlist
from the routed layout. Registers, ports and macro pins are matched by name
and both netlists are simulated on the same random words. A register, clock
gate enable, macro input or output port whose input differs, or that only the
new netlist has, is a target. Its fan-in cone in the new netlist is copied
until a net is reached whose words equal those of a base net, which is used in
its place. Base cells that drive nothing afterwards are listed for removal.
The result is a Tcl file of calls to the ECO stage's own procedures.
"""
import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

import numpy

sys.setrecursionlimit(1000000)


# liberty

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, start, kind):
    """(name, body, end) of each group KIND (...) { ... } from START on, one level down."""
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth, index = 1, match.end()
        while depth:
            brace = text.find("{", index)
            close = text.find("}", index)
            if brace != -1 and brace < close:
                depth, index = depth + 1, brace + 1
            else:
                depth, index = depth - 1, close + 1
        yield match.group(1), text[match.end():index - 1]
        position = index


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"([^\"]*)\"", body)
    return match.group(1) if match else None


def top_level(body):
    """The body with nested groups removed."""
    while True:
        stripped = re.sub(r"\{[^{}]*\}", "", body)
        if stripped == body:
            return body
        body = stripped


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.clock_pin = None
        self.gate = False
        self.buses = {}

    def direction(self, pin):
        if pin in self.outputs:
            return "output"
        if pin in self.inputs:
            return "input"
        return self.buses.get(pin.split("[")[0], "")

    @property
    def macro(self):
        return bool(self.buses) or (self.outputs and all(function is None for function in self.outputs.values()) and not self.gate)


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for name, body in groups(text, 0, "cell"):
            if name not in wanted:
                continue
            cell = Cell(name)
            flat = top_level(body)
            if "clock_gating_integrated_cell" in flat:
                cell.gate = True
            for pin, pin_body in groups(body, 0, "pin"):
                pin_flat = top_level(pin_body)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_flat)
                direction = direction.group(1) if direction else ""
                if direction == "input":
                    cell.inputs.append(pin)
                elif direction == "output":
                    cell.outputs[pin] = attribute(pin_flat, "function") or attribute(pin_flat, "state_function")
            for bus, bus_body in groups(body, 0, "bus"):
                direction = re.search(r"direction\s*:\s*(\w+)", top_level(bus_body))
                cell.buses[bus] = direction.group(1) if direction else ""
            for state, ff_body in groups(body, 0, "ff"):
                cell.state = [part.strip() for part in state.split(",")]
                cell.next_state = attribute(ff_body, "next_state")
                cell.clock_pin = attribute(ff_body, "clocked_on")
            cells[name] = cell
    return cells


TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|(.))")


def compile_function(text):
    """Python source for a liberty function over bit-parallel integers."""
    tokens = [(name, symbol) for name, symbol in TOKEN.findall(text) if name or symbol.strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def primary():
        nonlocal position
        name, symbol = peek()
        if symbol == "!":
            position += 1
            return f"(~{primary()} & M)"
        if symbol == "(":
            position += 1
            inner = expression()
            position += 1
            result = f"({inner})"
        elif symbol in ("0", "1"):
            position += 1
            result = "0" if symbol == "0" else "M"
        else:
            position += 1
            result = f"v[{name!r}]"
        while peek()[1] == "'":
            position += 1
            result = f"(~{result} & M)"
        return result

    def term():
        nonlocal position
        parts = [primary()]
        while True:
            name, symbol = peek()
            if symbol in ("*", "&"):
                position += 1
                parts.append(primary())
            elif name or symbol in ("!", "("):
                parts.append(primary())
            else:
                return " & ".join(parts)

    def xor_term():
        nonlocal position
        parts = [term()]
        while peek()[1] == "^":
            position += 1
            parts.append(term())
        return " ^ ".join(f"({part})" for part in parts)

    def expression():
        nonlocal position
        parts = [xor_term()]
        while peek()[1] in ("+", "|"):
            position += 1
            parts.append(xor_term())
        return " | ".join(f"({part})" for part in parts)

    source = expression()
    if position != len(tokens):
        raise ValueError(f"liberty function not read: {text}")
    return source


# verilog

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
ELEMENT = re.compile(r"\\\S+\s|[^,{}\s]+")


def expand(pin, net):
    """Bit pins of a connection, a concatenation taken from its most significant bit."""
    if not net.startswith("{"):
        return [(pin, clean(net))]
    elements = [clean(element) for element in ELEMENT.findall(net[1:-1])]
    return [(f"{pin}[{len(elements) - 1 - index}]", element) for index, element in enumerate(elements)]
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        text = read_text(path)
        body = text[text.index(");", text.index("module")) + 2:]
        self.inputs, self.outputs = [], []
        for direction, high, low, names in PORT.findall(body):
            for name in names.split(","):
                name = clean(name)
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.instances = {}
        self.master = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign") or master not in cells:
                if master not in ("module", "input", "output", "wire", "assign", "endmodule"):
                    self.unknown = getattr(self, "unknown", set()) | {master}
                continue
            name = clean(name)
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net:
                    pins.update(expand(pin, net))
            self.instances[name] = pins
            self.master[name] = master
            cell = cells[master]
            for pin, net in pins.items():
                direction = cell.direction(pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        self.alias = {}
        for left, right in ASSIGN.findall(body):
            self.alias[clean(left)] = clean(right)
        for port in self.outputs:
            self.loads[self.resolve(port)].append(("port", port))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 8:
            net, seen = self.alias[net], seen + 1
        return net


# simulation

class Simulator:
    def __init__(self, netlist, cells, words, constants, seed_names):
        self.netlist = netlist
        self.cells = cells
        self.mask = (1 << words) - 1
        self.value = {}
        self.constants = constants
        self.seed_names = seed_names
        self.functions = {}

    def source(self, key):
        """Random words: a quarter even, a quarter mostly 0, a quarter mostly 1 and a quarter
        with a bias drawn for each block of 64, so that wide AND and equality terms are not
        taken for constants."""
        seed = int.from_bytes(hashlib.sha256(hash_key(key).encode()).digest()[:8], "little")
        generator = numpy.random.default_rng(seed)
        width = self.mask.bit_length()
        quarter = width // 4
        blocks = quarter // 64
        bias = numpy.concatenate([
            numpy.full(quarter, 0.5), numpy.full(quarter, 0.03), numpy.full(quarter, 0.97),
            numpy.repeat(generator.choice([0.02, 0.1, 0.3, 0.5, 0.7, 0.9, 0.98], blocks), 64)])
        bits = generator.random(width) < bias
        return int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = eval("lambda v, M: " + compile_function(self.cells[master].outputs[pin]))
        return self.functions[key]

    def register_value(self, name):
        """Data value of a register, by name, the same in both netlists."""
        return self.source(("register", name))

    def state_values(self, name, master):
        cell = self.cells[master]
        data = self.register_value(name)
        positive = cell.next_state.replace(" ", "") in ("D", "(D)")
        first = data if positive else data ^ self.mask
        values = {cell.state[0]: first}
        if len(cell.state) > 1:
            values[cell.state[1]] = first ^ self.mask
        return values

    def net(self, net):
        net = self.netlist.resolve(net)
        if net in self.value:
            return self.value[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return self.mask
        if net in self.constants:
            result = self.mask if self.constants[net] else 0
        elif net in self.netlist.inputs:
            result = self.source(("port", net))
        elif net in self.netlist.driver:
            instance, pin = self.netlist.driver[net]
            master = self.netlist.master[instance]
            cell = self.cells[master]
            if cell.gate:
                result = self.source(("clock", instance))
            elif cell.macro:
                result = self.source(("macro", instance, pin))
            elif cell.state:
                values = self.state_values(instance, master)
                result = self.function(master, pin)(values, self.mask)
            else:
                pins = self.netlist.instances[instance]
                values = {name: self.net(pins[name]) if name in pins else 0 for name in cell.inputs}
                result = self.function(master, pin)(values, self.mask)
        else:
            result = 0
        self.value[net] = result
        return result

    def next_data(self, instance):
        """The data a register takes at its clock, with scan enable low."""
        master = self.netlist.master[instance]
        cell = self.cells[master]
        pins = self.netlist.instances[instance]
        values = {name: self.net(pins[name]) if name in pins else 0 for name in cell.inputs}
        for name in cell.inputs:
            if name in ("SE",):
                values[name] = 0
        state = eval("lambda v, M: " + compile_function(cell.next_state))(values, self.mask)
        positive = cell.next_state.replace(" ", "") in ("D", "(D)")
        return state if positive else state ^ self.mask


def hash_key(key):
    return "|".join(str(part) for part in key)


# sinks

def sinks(netlist, cells, ignored):
    """Every compared input: register data, clock gate enables, macro inputs, output ports."""
    found = {}
    for instance, pins in netlist.instances.items():
        cell = cells[netlist.master[instance]]
        if cell.state:
            found[("register", instance)] = ("register", instance)
        elif cell.gate:
            for pin in cell.inputs:
                if pin not in ("CLK",) and pin in pins:
                    found[("gate", instance, pin)] = ("net", pins[pin])
        elif cell.macro:
            for pin, net in pins.items():
                if cell.direction(pin) == "input" and pin not in ("clk", "CLK"):
                    found[("macro", instance, pin)] = ("net", net)
    for port in netlist.outputs:
        if not any(re.fullmatch(pattern, port) for pattern in ignored):
            found[("port", port)] = ("net", netlist.resolve(port))
    return found


def sink_value(simulator, sink):
    kind, what = sink
    if kind == "register":
        return simulator.next_data(what)
    return simulator.net(what)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--constant", action="append", default=[], help="PORT=0|1")
    parser.add_argument("--ignore-port", action="append", default=[], help="regular expression")
    parser.add_argument("--words", type=int, default=65536)
    parser.add_argument("--target", action="append", default=[],
                        help="regular expression of a register that is a target even where the words agree")
    parser.add_argument("--scan-twin", action="append", default=[], help="FLOP=SCANFLOP")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    wanted = set()
    for path in (args.base, args.new):
        wanted |= set(re.findall(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\(", read_text(path), re.M))
    cells = read_liberty(args.lib, wanted)
    constants = {}
    for item in args.constant:
        port, value = item.split("=")
        constants[port] = int(value)
    base = Netlist(args.base, cells)
    new = Netlist(args.new, cells)
    for netlist, name in ((base, "base"), (new, "new")):
        unknown = getattr(netlist, "unknown", set())
        if unknown:
            sys.exit(f"eco patch: {name} netlist has cells without liberty: {sorted(unknown)[:5]}")
    base_sim = Simulator(base, cells, args.words, constants, None)
    new_sim = Simulator(new, cells, args.words, constants, None)

    # targets
    base_sinks = sinks(base, cells, args.ignore_port)
    new_sinks = sinks(new, cells, args.ignore_port)
    targets, added_registers = [], []
    for key, sink in new_sinks.items():
        if key not in base_sinks:
            if key[0] == "register":
                added_registers.append(key[1])
                targets.append(key)
                continue
            sys.exit(f"eco patch: new netlist has an input the base lacks: {key}")
        forced = key[0] == "register" and any(re.fullmatch(pattern, key[1]) for pattern in args.target)
        if forced or sink_value(new_sim, sink) != sink_value(base_sim, base_sinks[key]):
            targets.append(key)
    removed = [key for key in base_sinks if key not in new_sinks and key[0] != "macro"]
    removed_registers = [key[1] for key in removed if key[0] == "register"]
    if [key for key in removed if key[0] != "register"]:
        sys.exit(f"eco patch: base inputs missing from the new netlist: {removed[:5]}")

    # base nets by their words, without clock nets and ports
    by_value = {}
    clock_like = set()
    for instance, pins in base.instances.items():
        cell = cells[base.master[instance]]
        if cell.gate or cell.state:
            for pin in ("CLK",):
                if pin in pins:
                    clock_like.add(pins[pin])
    for net in list(base.driver) + base.inputs:
        if net in clock_like or net in constants:
            continue
        value = base_sim.net(net)
        driver = base.driver.get(net)
        rank = 3
        if driver:
            master = base.master[driver[0]]
            cell = cells[master]
            if master.startswith("TIE"):
                rank = -1
            elif cell.state:
                rank = 0
            elif master.startswith(("HB", "BUF")):
                rank = 2
            else:
                rank = 1
        if value not in by_value or rank < by_value[value][0]:
            by_value[value] = (rank, net)

    lines, created, mapped = [], {}, {}
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f"{args.prefix}{kind}{counter[0]}"

    def realize(net):
        net = new.resolve(net)
        if net in mapped:
            return mapped[net]
        value = new_sim.net(net)
        driver = new.driver.get(net)
        is_register = driver and cells[new.master[driver[0]]].state
        if not (is_register and driver[0] in added_registers) and value in by_value:
            mapped[net] = by_value[value][1]
            return mapped[net]
        if net in new.inputs:
            sys.exit(f"eco patch: port {net} has no equal in the base netlist")
        if not driver:
            sys.exit(f"eco patch: net {net} has no driver in the new netlist")
        instance, pin = driver
        if instance not in created:
            make_cell(instance)
        mapped[net] = created[instance][pin]
        return mapped[net]

    def make_cell(instance):
        master = new.master[instance]
        cell = cells[master]
        pins = new.instances[instance]
        outputs = {pin: new_name("net") for pin in cell.outputs if pin in pins}
        if cell.state:
            name = instance
            twin = dict(item.split("=") for item in args.scan_twin).get(master)
            if not twin:
                sys.exit(f"eco patch: no scan twin for {master}")
            created[instance] = outputs
            clock_driver = new.driver.get(new.resolve(pins[cell.clock_pin]))
            clock_net = new.resolve(pins[cell.clock_pin])
            if clock_net in new.inputs:
                root = ("port", clock_net)
            elif clock_driver and cells[new.master[clock_driver[0]]].gate:
                root = ("gate", clock_driver[0])
            else:
                sys.exit(f"eco patch: clock of {instance} is neither a port nor a clock gate")
            lines.append(f"eco_flop {{{name}}} {twin} {root[0]} {{{root[1]}}}")
            for pin, net in outputs.items():
                lines.append(f"eco_net {net}")
                lines.append(f"eco_connect {{{name}}} {pin} {net}")
            data = realize(pins["D"])
            lines.append(f"eco_connect {{{name}}} D {{{data}}}")
            return
        name = new_name("cell")
        created[instance] = outputs
        lines.append(f"eco_cell {name} {master}")
        for pin, net in outputs.items():
            lines.append(f"eco_net {net}")
            lines.append(f"eco_connect {name} {pin} {net}")
        for pin in cell.inputs:
            if pin in pins:
                source = realize(pins[pin])
                lines.append(f"eco_connect {name} {pin} {{{source}}}")

    # cones of the targets, then the changed inputs moved over
    moves = []
    for key in targets:
        if key[0] == "register" and key[1] in added_registers:
            if key[1] not in created:
                make_cell(key[1])
            continue
        if key[0] == "register":
            source = realize(new.instances[key[1]]["D"])
            moves.append(f"eco_move {{{key[1]}}} D {{{source}}}")
        elif key[0] in ("gate", "macro"):
            source = realize(new_sinks[key][1])
            moves.append(f"eco_move {{{key[1]}}} {key[2]} {{{source}}}")
        else:
            source = realize(new_sinks[key][1])
            moves.append(f"eco_port {{{key[1]}}} {{{source}}}")

    # base cells that drive nothing once the inputs have moved
    moved_pins = set()
    for key in targets:
        if key[0] == "register" and key[1] not in added_registers:
            moved_pins.add((key[1], "D"))
        elif key[0] in ("gate", "macro"):
            moved_pins.add((key[1], key[2]))
    used_nets = {net for net in mapped.values()}
    live = set()
    stack = []
    for instance, pins in base.instances.items():
        cell = cells[base.master[instance]]
        if cell.state or cell.gate or cell.macro or not cell.outputs:
            live.add(instance)
            for pin, net in pins.items():
                if cell.direction(pin) == "input" and (instance, pin) not in moved_pins:
                    stack.append(net)
    for port in base.outputs:
        if ("port", port) not in targets:
            stack.append(base.resolve(port))
    stack.extend(used_nets)
    seen_nets = set()
    while stack:
        net = base.resolve(stack.pop())
        if net in seen_nets:
            continue
        seen_nets.add(net)
        driver = base.driver.get(net)
        if not driver or driver[0] in live:
            continue
        live.add(driver[0])
        cell = cells[base.master[driver[0]]]
        for pin, source in base.instances[driver[0]].items():
            if pin in cell.inputs:
                stack.append(source)
    dead = sorted(instance for instance in base.instances if instance not in live)

    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines + moves + [f"eco_remove {{{name}}}" for name in dead]) + "\n")

    masters = defaultdict(int)
    for line in lines:
        parts = line.split()
        if parts[0] in ("eco_cell", "eco_flop"):
            masters[parts[2] if parts[0] == "eco_cell" else parts[-3]] += 1
    with open(args.report, "w") as handle:
        handle.write(f"targets {len(targets)}\n")
        for key in targets:
            handle.write(f"  target {' '.join(key)}\n")
        handle.write(f"registers added {len(added_registers)}\n")
        handle.write(f"registers removed {len(removed_registers)}\n")
        handle.write(f"cells added {sum(masters.values())}\n")
        for master, count in sorted(masters.items()):
            handle.write(f"  {master} {count}\n")
        handle.write(f"base nets reused {len([net for net in mapped.values() if not net.startswith(args.prefix)])}\n")
        handle.write(f"cells removed {len(dead)}\n")
        for name in dead:
            handle.write(f"  removed {name} {base.master[name]}\n")
    print(open(args.report).read().split("  removed")[0].rstrip())


if __name__ == "__main__":
    import threading

    # deep cones need more stack than the main thread has, and an exit in the
    # thread must reach the process
    outcome = []

    def run():
        try:
            main()
            outcome.append(0)
        except SystemExit as stop:
            print(stop, file=sys.stderr)
            outcome.append(1)

    threading.stack_size(1 << 29)
    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else 1)
