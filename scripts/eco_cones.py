#!/usr/bin/env python3
# Functional ECO cones
#
# Finds the registers, clock-gate enables and macro inputs whose next-state
# function differs between two synthesized netlists, and writes the edits
# that bring their new fan-in cones into a routed netlist. Nets are compared
# by their values over random states of the registers, macros and inputs.
# A gate of a new cone is copied only where no net of the routed netlist
# carries the same values, and gates that drive nothing after the edits are
# removed. The edited netlist is simulated again, and every endpoint must
# then carry the values of the new netlist.
import argparse
import gzip
import random
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^(){},\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
HOLD_TIES = {"scan_en": 0, "test_mode": 0}
# Scan outputs are tied low in the RTL and driven by the chains in the layout
INSERTED_PORTS = ("scan_out",)
CONSTANT_0 = "1'b0"
CONSTANT_1 = "1'b1"


def say(text):
    print(f"eco cones: {text}", flush=True)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def constant(net):
    if re.fullmatch(r"1'[bh]0", net):
        return CONSTANT_0
    if re.fullmatch(r"1'[bh]1", net):
        return CONSTANT_1
    return net


def register_key(name):
    return name.split("$", 1)[0]


# Read the pins, directions and functions of the cells in Liberty files
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                next_open = text.find("{", position)
                next_close = text.find("}", position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            body = text[start:position]
            sequential = bool(re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(|clock_gating_integrated_cell", body))
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body.split("timing")[0].split("internal_power")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[bus.end():bus.end() + 2000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                pins.setdefault(bus.group(1), (direction.group(1) if direction else "", None))
            cells[name] = {"sequential": sequential or not any(f for _, f in pins.values()), "pins": pins}
    return cells


# Turn a Liberty function into a Python expression over integers
# The kit's functions use only !, *, +, parentheses, 0 and 1.
def compile_function(function):
    out = []
    for token in re.findall(r"[A-Za-z_]\w*|\S", function):
        if token == "!":
            out.append("M^")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token == "1":
            out.append("M")
        elif token in ("0", "(", ")"):
            out.append(token)
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            out.append(f"v['{token}']")
        else:
            raise SystemExit(f"eco cones: unsupported function {function}")
    # Negation applies to the next name only
    expression = "".join(out)
    expression = re.sub(r"M\^(v\['\w+'\])", r"(M^\1)", expression)
    if "M^(" in expression or "M^M" in expression:
        raise SystemExit(f"eco cones: unsupported function {function}")
    return expression


def base_pin(pin):
    return pin.split("[", 1)[0]


class Netlist:
    def __init__(self, path, library):
        text = Path(path).read_text()
        self.cells = {}
        self.pins = {}
        self.inputs = []
        self.outputs = []
        for match in PORT.finditer(text.split(");", 1)[1]):
            direction, high, low, names = match.groups()
            for name in names.split(","):
                name = plain(name)
                if high is None:
                    bits = [name]
                else:
                    bits = [f"{name}[{i}]" for i in range(min(int(low), int(high)), max(int(low), int(high)) + 1)]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        for match in INSTANCE.finditer(text):
            cell, name = match.group(1), plain(match.group(2))
            if cell in ("module", "assign", "input", "output", "wire"):
                continue
            connections = {}
            for pin, net in PIN.findall(match.group(3)):
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = constant(bit)
                else:
                    connections[pin] = constant(plain(net))
            self.cells[name] = cell
            self.pins[name] = connections
        self.aliases = {plain(a): constant(plain(b)) for a, b in ASSIGN.findall(text)}
        self.library = library
        self.index()

    def direction(self, name, pin):
        cell = self.library.get(self.cells[name])
        if cell is None:
            return "input"
        return cell["pins"].get(base_pin(pin), ("input", None))[0]

    def index(self):
        self.driver = {CONSTANT_0: ("", CONSTANT_0), CONSTANT_1: ("", CONSTANT_1)}
        self.loads = {}
        for name in self.cells:
            for pin, net in self.pins[name].items():
                if self.direction(name, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("", port)
        for alias, net in self.aliases.items():
            self.loads.setdefault(net, []).append(("", alias))

    def sequential(self, name):
        cell = self.cells[name]
        return cell not in self.library or self.library[cell]["sequential"]

    def output_pins(self, name):
        return [pin for pin in self.pins[name] if self.direction(name, pin) == "output"]


class Simulator:
    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.compiled = {}

    def boundary(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(self.width)

    def function(self, library, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            expression = compile_function(library[cell]["pins"][pin][1])
            self.compiled[key] = compile(expression, f"{cell}.{pin}", "eval")
        return self.compiled[key]

    # Values of every net, with each gate evaluated once its inputs are known
    def run(self, netlist, forced=None):
        values = {CONSTANT_0: 0, CONSTANT_1: self.mask}
        library = netlist.library
        mask = self.mask
        for port in netlist.inputs:
            if port in HOLD_TIES:
                values[port] = mask if HOLD_TIES[port] else 0
            else:
                values[port] = self.boundary(("port", port))
        gates = []
        for name in netlist.cells:
            if netlist.sequential(name):
                for pin in netlist.output_pins(name):
                    state = forced(register_key(name)) if forced else None
                    if state is None:
                        values[netlist.pins[name][pin]] = self.boundary(("state", register_key(name), pin))
                    else:
                        values[netlist.pins[name][pin]] = mask if state != pin.startswith("QN") else 0
            else:
                gates.append(name)
        waiting = {}
        count = {}
        ready = []
        for name in gates:
            unknown = {net for pin, net in netlist.pins[name].items()
                       if netlist.direction(name, pin) != "output" and net not in values and net in netlist.driver}
            count[name] = len(unknown)
            for net in unknown:
                waiting.setdefault(net, []).append(name)
            if not unknown:
                ready.append(name)
        while ready:
            name = ready.pop()
            cell = netlist.cells[name]
            pins = netlist.pins[name]
            environment = {"v": {pin: values.get(net, 0) for pin, net in pins.items()}, "M": mask}
            for pin in netlist.output_pins(name):
                net = pins[pin]
                values[net] = eval(self.function(library, cell, pin), environment) & mask
                for load in waiting.pop(net, []):
                    count[load] -= 1
                    if count[load] == 0:
                        ready.append(load)
        loops = [name for name, left in count.items() if left > 0]
        if loops:
            raise SystemExit(f"eco cones: {len(loops)} gates never evaluated (a loop?), first {loops[0]}")
        for alias, net in netlist.aliases.items():
            values[alias] = values.get(net, 0)
        return values


# Endpoints: data pins of registers, latches, clock gates and macros
def endpoints(netlist):
    result = {}
    gate_key = {}
    for name, cell in netlist.cells.items():
        if not netlist.sequential(name) or cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if "ENA" in netlist.pins[name]:
            loads = sorted(register_key(load) for load, pin in netlist.loads.get(netlist.pins[name].get("GCLK"), []))
            key = ("gate", loads[0] if loads else name)
            gate_key[name] = key
            result[key] = (name, "ENA")
            continue
        for pin, net in netlist.pins[name].items():
            if netlist.direction(name, pin) == "output" or pin in ("CLK", "SE", "SI", "clk"):
                continue
            if cell.startswith("fakeram"):
                result[("macro", name, pin)] = (name, pin)
            else:
                result[("register", register_key(name), pin)] = (name, pin)
    for port in netlist.outputs:
        if not port.startswith(INSERTED_PORTS):
            result[("port", port)] = ("", port)
    return result


def endpoint_net(netlist, endpoint):
    name, pin = endpoint
    if name == "":
        return netlist.aliases.get(pin, pin)
    return netlist.pins[name].get(pin)


# Gates whose outputs reach no load, directly or through other such gates
def dead_cells(netlist, skip=("TAPCELL", "FILLER", "DECAP", "fakeram")):
    port_nets = set(netlist.outputs) | set(netlist.aliases.values())
    load_count = {net: len(loads) for net, loads in netlist.loads.items()}
    dead = set()
    frontier = list(netlist.cells)
    while frontier:
        name = frontier.pop()
        if name in dead or netlist.sequential(name) or netlist.cells[name].startswith(skip):
            continue
        outputs = [netlist.pins[name][pin] for pin in netlist.output_pins(name)]
        if not outputs or any(load_count.get(net, 0) or net in port_nets for net in outputs):
            continue
        dead.add(name)
        for pin, net in netlist.pins[name].items():
            if netlist.direction(name, pin) != "output":
                load_count[net] = load_count.get(net, 1) - 1
                driver = netlist.driver.get(net, ("", ""))[0]
                if driver:
                    frontier.append(driver)
    return dead


# The boundary that a net stands for: a port, a constant, or the output of
# a register, latch, clock gate or macro
def boundary_key(netlist, net):
    name, pin = netlist.driver.get(net, ("", net))
    if not name:
        return ("port", pin)
    if netlist.sequential(name):
        if netlist.cells[name].startswith("fakeram"):
            return ("macro", name, pin)
        return ("state", register_key(name), pin)
    return None


# The boundaries that a net's function reads
def support(netlist, net, cache):
    if net in cache:
        return cache[net]
    result = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in cache and current != net:
            result |= cache[current]
            continue
        key = boundary_key(netlist, current)
        if key is not None:
            if key[0] != "port" or key[1] not in HOLD_TIES:
                result.add(key)
            continue
        name = netlist.driver[current][0]
        stack.extend(other for pin, other in netlist.pins[name].items() if netlist.direction(name, pin) != "output")
    cache[net] = frozenset(result)
    return cache[net]


# Values of a net over a given set of boundary values
def cone_values(netlist, net, assigned, mask, simulator):
    values = {}
    stack = [net]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        key = boundary_key(netlist, current)
        if key is not None:
            if key[0] == "port" and key[1] in HOLD_TIES:
                values[current] = mask if HOLD_TIES[key[1]] else 0
            elif key == ("port", CONSTANT_0):
                values[current] = 0
            elif key == ("port", CONSTANT_1):
                values[current] = mask
            else:
                values[current] = assigned[key]
            stack.pop()
            continue
        name = netlist.driver[current][0]
        inputs = [other for pin, other in netlist.pins[name].items() if netlist.direction(name, pin) != "output"]
        missing = [other for other in inputs if other not in values]
        if missing:
            stack.extend(missing)
            continue
        environment = {"v": {pin: values.get(other, 0) for pin, other in netlist.pins[name].items()}, "M": mask}
        for pin in netlist.output_pins(name):
            values[netlist.pins[name][pin]] = eval(simulator.function(netlist.library, netlist.cells[name], pin),
                                                   environment) & mask
        stack.pop()
    return values[net]


def balanced(value, width, margin):
    ones = bin(value).count("1")
    return margin <= ones <= width - margin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="edit list for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--width", type=int, default=32768)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--exhaustive", type=int, default=16,
                        help="largest number of boundaries for which a matched net is compared on every combination")
    parser.add_argument("--inverter", default="INVx3_ASAP7_75t_SL", help="cell for a substitution of the complement")
    parser.add_argument("--neutral", nargs="*", default=[],
                        help="REGISTER=STATE: states of new registers at which the patched logic acts as the old")
    args = parser.parse_args()

    say(f"reading {len(args.liberty)} Liberty files")
    library = read_liberty(args.liberty)
    simulator = Simulator(args.width, args.seed)
    width, margin = args.width, args.margin

    # Compare the endpoints of the two synthesized netlists
    say(f"simulating {args.old}")
    old = Netlist(args.old, library)
    old_values = simulator.run(old)
    old_points = endpoints(old)
    old_signatures = {key: old_values.get(endpoint_net(old, point)) for key, point in old_points.items()}
    old_gates = {key: point[0] for key, point in old_points.items() if key[0] == "gate"}
    del old_values
    say(f"simulating {args.new}")
    new = Netlist(args.new, library)
    new_values = simulator.run(new)
    new_points = endpoints(new)

    # Nets that depend on a new register
    # Random states reach a rare case (a register read with one address) too
    # seldom, so an endpoint that reads a new register counts as changed
    # whatever its values, and such a net is never matched to a routed net.
    old_registers = {register_key(name) for name in old.cells if old.sequential(name)}
    tainted = set()
    frontier = [net for name in new.cells if new.sequential(name) and register_key(name) not in old_registers
                for net in (new.pins[name][pin] for pin in new.output_pins(name))]
    while frontier:
        net = frontier.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for name, pin in new.loads.get(net, []):
            if name and not new.sequential(name):
                frontier.extend(new.pins[name][out] for out in new.output_pins(name))
    say(f"{len(tainted)} nets of the patched netlist depend on new registers")

    # Values of those nets with the new registers in their neutral states
    neutral_states = {}
    for setting in args.neutral:
        register, state = setting.split("=")
        neutral_states[register] = int(state)

    def forced(key):
        for register, state in neutral_states.items():
            if key == register or key.startswith(register + "["):
                return state
        return None

    neutral = {}
    if neutral_states:
        neutral_values = simulator.run(new, forced)
        neutral = {net: neutral_values[net] for net in tainted if net in neutral_values}
        del neutral_values

    # Order of the tainted nets, drivers first
    depth = {}

    def tainted_depth(net):
        if net in depth:
            return depth[net]
        depth[net] = 0
        name, pin = new.driver.get(net, ("", ""))
        if name and not new.sequential(name):
            inputs = [other for other_pin, other in new.pins[name].items()
                      if new.direction(name, other_pin) != "output" and other in tainted]
            depth[net] = 1 + max((tainted_depth(other) for other in inputs), default=-1)
        return depth[net]

    tainted_order = sorted(tainted, key=lambda net: (tainted_depth(net), net))

    changed = []
    added = []
    for key, point in sorted(new_points.items(), key=lambda item: str(item[0])):
        net = endpoint_net(new, point)
        if key not in old_signatures:
            added.append(key)
        elif new_values.get(net) != old_signatures[key] or net in tainted:
            changed.append(key)
    removed = [key for key in old_signatures if key not in new_points]
    say(f"{len(changed)} endpoints changed, {len(added)} added, {len(removed)} removed")
    for key in changed + added:
        say(f"  {'changed' if key in changed else 'added'} {' '.join(key[1:])} ({key[0]})")
    if removed:
        for key in removed:
            say(f"  removed {' '.join(key[1:])} ({key[0]})")
        raise SystemExit("eco cones: the patched netlist drops endpoints, which this ECO does not handle")

    # Nets of the routed netlist by their values
    say(f"simulating {args.layout}")
    layout = Netlist(args.layout, library)
    dead_before = dead_cells(layout)
    layout_cells_before = {name: layout.cells[name] for name in dead_before}
    say(f"{len(dead_before)} gates of the routed netlist drive nothing already; they are left as they are")
    layout_values = simulator.run(layout)
    by_value = {}
    for net, value in layout_values.items():
        if balanced(value, width, margin) and net in layout.driver:
            by_value.setdefault(value, []).append(net)
    layout_registers = {register_key(name): name for name in layout.cells if layout.sequential(name)}
    layout_inputs = set(layout.inputs)

    # Rank the routed nets that carry one value: a gate's own output first,
    # then buffered copies and hold cells, and input port nets, which are
    # kept out of repair and edits, last
    def rank(net):
        name, pin = layout.driver[net]
        cell = layout.cells.get(name, "")
        depth = 0
        while cell.startswith(("BUF", "HB")) and depth < 20:
            depth += 1
            source = layout.pins[name].get("A")
            if source not in layout.driver:
                break
            name, pin = layout.driver[source]
            cell = layout.cells.get(name, "")
        return (net in layout_inputs, cell.startswith("HB"), depth, net)

    # A routed net may stand for a patched net only if both read the same
    # boundaries, and, where those are 16 or fewer, agree on every
    # combination of them. Equal random values alone once matched a routed
    # net that differed from the patched one in rare cases.
    new_support = {}
    layout_support = {}
    checked = {}

    def same_function(net, other):
        if (net, other) in checked:
            return checked[(net, other)]
        left = support(new, net, new_support)
        right = support(layout, other, layout_support)
        same = left == right
        if same and len(left) <= args.exhaustive:
            keys = sorted(left)
            size = 1 << len(keys)
            mask = (1 << size) - 1
            assigned = {}
            for index, key in enumerate(keys):
                block = (1 << (1 << index)) - 1
                pattern = 0
                for start in range(1 << index, size, 2 << index):
                    pattern |= block << start
                assigned[key] = pattern & mask
            same = cone_values(new, net, assigned, mask, simulator) == cone_values(layout, other, assigned, mask, simulator)
        checked[(net, other)] = same
        return same

    # Copy the cones
    edits = []
    created_cells = []
    created_nets = []
    mapped = {}
    alternatives = {}
    forbidden = set()
    new_flops = {}
    new_to_layout_gate = {}

    def new_net(label):
        name = f"eco_net_{len(created_nets)}"
        created_nets.append(name)
        edits.append(("net", name))
        return name

    # Add a new flop with its output nets; its inputs are connected later
    def add_flop(name):
        if name in new_flops:
            return
        new_flops[name] = {pin_name: new_net("flop") for pin_name in new.output_pins(name)
                           if new.pins[name].get(pin_name) is not None}
        clock = new.pins[name].get("CLK")
        clock_source = clock if clock in ("clk", "cfg_clk") else f"gated:{clock}"
        edits.append(("flop", name, new.cells[name], clock_source))
        for pin_name, target in new_flops[name].items():
            mapped[new.pins[name][pin_name]] = target
            edits.append(("connect", name, pin_name, target))

    def resolve(net):
        if net in mapped:
            return mapped[net]
        value = new_values.get(net)
        if net in new.inputs:
            candidates = sorted([other for other in by_value.get(value, [])
                                 if other not in forbidden and same_function(net, other)], key=rank)
            mapped[net] = candidates[0] if candidates else net
            return mapped[net]
        candidates = []
        if value is not None and net not in tainted and balanced(value, width, margin):
            candidates = [other for other in by_value.get(value, []) if other not in forbidden and same_function(net, other)]
        if candidates:
            candidates = sorted(candidates, key=rank)
            mapped[net] = candidates[0]
            alternatives[candidates[0]] = [other for other in candidates if not rank(other)[1]][:8]
            return mapped[net]
        name, pin = new.driver.get(net, (None, None))
        if name is None:
            raise SystemExit(f"eco cones: net {net} of the patched netlist has no driver")
        if new.sequential(name):
            key = register_key(name)
            if key in layout_registers:
                target = layout.pins[layout_registers[key]].get(pin)
                if target is None:
                    raise SystemExit(f"eco cones: register {key} has no pin {pin} in the layout")
                mapped[net] = target
                return target
            add_flop(name)
            return mapped[net]
        cell = new.cells[name]
        instance = f"eco_cell_{len(created_cells)}"
        created_cells.append((instance, cell))
        edits.append(("inst", instance, cell))
        outputs = {}
        for pin_name in new.output_pins(name):
            out_net = new.pins[name].get(pin_name)
            if out_net is None:
                continue
            target = new_net("gate")
            outputs[pin_name] = target
            mapped[out_net] = target
            edits.append(("connect", instance, pin_name, target))
        for pin_name, in_net in new.pins[name].items():
            if pin_name in outputs or new.direction(name, pin_name) == "output":
                continue
            edits.append(("connect", instance, pin_name, resolve(in_net)))
        return mapped[net]

    def apply(edit_list):
        for edit in edit_list:
            kind = edit[0]
            if kind in ("inst", "flop"):
                layout.cells[edit[1]] = edit[2]
                layout.pins[edit[1]] = {}
            elif kind == "connect":
                layout.pins[edit[1]][edit[2]] = edit[3]
            elif kind == "disconnect":
                layout.pins[edit[1]].pop(edit[2], None)
        layout.index()

    def endpoint_in_layout(key):
        if key[0] == "register":
            name = layout_registers.get(key[1], new_points[key][0])
            return layout.pins.get(name, {}).get(key[2])
        if key[0] == "gate":
            return layout.pins.get(old_gates.get(key), {}).get("ENA")
        if key[0] == "macro":
            return layout.pins.get(key[1], {}).get(key[2])
        return endpoint_net(layout, ("", key[1]))

    # Substitute the first changed nets at their old counterparts
    # A net that depends on new registers, and carries the values of a routed
    # net when those registers are neutral, replaces that net at its loads.
    # The routed logic behind it, sized and buffered by the flow, then stays.
    # Keys of the routed netlist's endpoints, to see where a net leads
    layout_gate_keys = {name: key for key, name in old_gates.items()}
    changed_keys = set(changed)

    def layout_endpoint_key(name, pin):
        if not name:
            return ("port", pin)
        if name in layout_gate_keys:
            return layout_gate_keys[name] if pin == "ENA" else None
        if layout.cells[name].startswith("fakeram"):
            return ("macro", name, pin)
        return ("register", register_key(name), pin)

    # A net may be replaced only where every endpoint behind it changes
    def reaches_only_changed(net):
        seen = set()
        frontier = [net]
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in layout.loads.get(current, []):
                if name and not layout.sequential(name):
                    frontier.extend(layout.pins[name][out] for out in layout.output_pins(name))
                    continue
                if layout_endpoint_key(name, pin) not in changed_keys:
                    return False
        return True

    changed_all = list(changed)
    substituted = []
    # Values of a routed net's fan-out when the net takes other values
    def fan_out_values(root, value):
        gates = []
        seen = set()
        frontier = [root]
        ends = []
        while frontier:
            current = frontier.pop()
            for name, pin in layout.loads.get(current, []):
                if name and not layout.sequential(name):
                    if name not in seen:
                        seen.add(name)
                        gates.append(name)
                        frontier.extend(layout.pins[name][out] for out in layout.output_pins(name))
                else:
                    ends.append((name, pin, current))
        level = {}

        def gate_level(name):
            if name not in level:
                level[name] = 0
                for pin, net in layout.pins[name].items():
                    driver = layout.driver.get(net, ("", ""))[0]
                    if layout.direction(name, pin) != "output" and driver in seen:
                        level[name] = max(level[name], gate_level(driver) + 1)
            return level[name]

        local = {root: value}
        for name in sorted(gates, key=gate_level):
            pins = layout.pins[name]
            environment = {"v": {pin: local.get(net, layout_values.get(net, 0)) for pin, net in pins.items()},
                           "M": simulator.mask}
            for pin in layout.output_pins(name):
                local[pins[pin]] = eval(simulator.function(library, layout.cells[name], pin), environment) & simulator.mask
        return local, ends

    # A substitution stands if every endpoint behind the routed net then
    # carries the values of the patched netlist
    def substitution_holds(root, value):
        local, ends = fan_out_values(root, value)
        for name, pin, net in ends:
            key = layout_endpoint_key(name, pin)
            if key not in new_points or local.get(net, layout_values.get(net)) != new_values.get(endpoint_net(new, new_points[key])):
                return False, set()
        return True, set(local)

    # Nets of the patched logic are tried from the new registers outward, and
    # each routed net goes to the first one whose values make it right
    choice = {}
    covered = set()
    for net in tainted_order:
        if net not in neutral or not balanced(neutral[net], width, margin):
            continue
        for inverted, wanted in ((False, neutral[net]), (True, neutral[net] ^ simulator.mask)):
            counterparts = [other for other in by_value.get(wanted, []) if other not in layout_inputs]
            for other in counterparts:
                name, pin = layout.driver[other]
                source = layout.pins[name].get("A") if layout.cells.get(name, "").startswith(("BUF", "HB")) else None
                if other in covered or source in counterparts or not reaches_only_changed(other):
                    continue
                value = new_values[net] ^ simulator.mask if inverted else new_values[net]
                holds, reached = substitution_holds(other, value)
                if holds:
                    choice[other] = (net, inverted)
                    covered |= reached
    for key in added:
        if key[0] != "register":
            raise SystemExit(f"eco cones: added endpoint {key} is not a register")
        add_flop(new_points[key][0])

    # The routed nets behind a substituted net change their values, so no
    # copied gate may take its input from them
    forbidden.update(covered)
    groups = {}
    for root, (net, inverted) in sorted(choice.items()):
        groups.setdefault((net, inverted), []).append(root)
    for (net, inverted), roots in groups.items():
        target = resolve(net)
        source = target
        if inverted:
            instance = f"eco_cell_{len(created_cells)}"
            created_cells.append((instance, args.inverter))
            edits.append(("inst", instance, args.inverter))
            source = new_net("gate")
            edits.append(("connect", instance, "A", target))
            edits.append(("connect", instance, "Y", source))
        for root in roots:
            for name, pin in list(layout.loads.get(root, [])):
                if not name or name.startswith("eco_cell_"):
                    continue
                edits.append(("disconnect", name, pin))
                edits.append(("connect", name, pin, source))
        substituted.append((net, [("!" if inverted else "") + root for root in roots]))
    say(f"{len(substituted)} nets substituted at their old counterparts")
    for net, roots in substituted:
        say(f"  {net} replaces {' '.join(roots)}")
    substitution_edits = len(edits)
    apply(edits)
    if substituted:
        say("simulating the routed netlist with the substitutions")
        after = simulator.run(layout)
        changed = [key for key in changed if after.get(endpoint_in_layout(key)) != new_values.get(endpoint_net(new, new_points[key]))]
        del after
        say(f"{len(changed)} changed endpoints still differ and get their cones")

    # Reconnect the changed endpoints of the routed netlist
    reconnected = []
    for key in changed:
        point = new_points[key]
        source = resolve(endpoint_net(new, point))
        if key[0] == "register":
            layout_name = layout_registers.get(key[1])
            pin = key[2]
        elif key[0] == "gate":
            layout_name = old_gates[key]
            pin = "ENA"
        elif key[0] == "macro":
            layout_name, pin = key[1], key[2]
        else:
            raise SystemExit(f"eco cones: output port {key[1]} changed its driver function, which this ECO does not handle")
        if layout_name not in layout.cells:
            raise SystemExit(f"eco cones: endpoint {key} has no instance in the layout")
        if layout.pins[layout_name].get(pin) == source:
            continue
        edits.append(("disconnect", layout_name, pin))
        edits.append(("connect", layout_name, pin, source))
        reconnected.append((layout_name, pin))

    # Data cones of the new flops
    flop_lines = []
    for name, outputs in sorted(new_flops.items()):
        for pin_name, in_net in new.pins[name].items():
            if pin_name in outputs or pin_name == "CLK":
                continue
            edits.append(("connect", name, pin_name, resolve(in_net)))
        flop_lines.append(name)

    # Apply the remaining edits to the copy of the routed netlist
    apply(edits[substitution_edits:])

    # Remove the gates that drive nothing now
    removable_prefixes = ("TAPCELL", "FILLER", "DECAP", "fakeram")
    port_nets = set(layout.outputs) | set(layout.aliases.values())
    removed_cells = []
    changed_any = True
    while changed_any:
        changed_any = False
        for name in list(layout.cells):
            cell = layout.cells[name]
            if layout.sequential(name) or cell.startswith(removable_prefixes) or name in dead_before:
                continue
            outputs = [layout.pins[name].get(pin) for pin in layout.output_pins(name)]
            outputs = [net for net in outputs if net is not None]
            if not outputs:
                continue
            if any(layout.loads.get(net) or net in port_nets for net in outputs):
                continue
            removed_cells.append((name, cell))
            edits.append(("remove", name))
            del layout.cells[name]
            del layout.pins[name]
            changed_any = True
        if changed_any:
            layout.index()

    # Check the edited netlist against the patched netlist at every endpoint
    # Other random values than those that the matching used
    say("simulating the edited netlist with other random values")
    del layout_values
    check_simulator = Simulator(args.width, args.seed + 1)
    new_values = check_simulator.run(new)
    edited_values = check_simulator.run(layout)
    edited_points = endpoints(layout)
    failures = 0
    compared = 0
    for key, point in new_points.items():
        if key[0] == "gate":
            layout_name = old_gates.get(key)
            edited_net = layout.pins[layout_name].get("ENA") if layout_name in layout.cells else None
        elif key[0] == "register":
            layout_name = layout_registers.get(key[1])
            if layout_name is None:
                layout_name = new_points[key][0]
            edited_net = layout.pins.get(layout_name, {}).get(key[2])
        elif key[0] == "macro":
            edited_net = layout.pins.get(key[1], {}).get(key[2])
        else:
            edited_net = endpoint_net(layout, ("", key[1]))
        compared += 1
        if edited_net is None or edited_values.get(edited_net) != new_values.get(endpoint_net(new, point)):
            failures += 1
            if failures <= 20:
                say(f"  MISMATCH at {' '.join(key[1:])} ({key[0]})")
    say(f"{compared} endpoints compared with the patched netlist, {failures} differ")

    # A copied gate's input may take any routed net of the same values; the
    # layout stage picks the one whose driver lies nearest
    with open(args.edits, "w") as handle:
        for edit in edits:
            fields = list(edit)
            if edit[0] == "connect" and edit[1].startswith("eco_cell_"):
                fields += [other for other in alternatives.get(edit[3], [])
                           if other != edit[3] and layout.driver.get(other, ("", ""))[0] in layout.cells
                           and other not in port_nets]
            handle.write("\t".join(fields) + "\n")
    cells_of = {}
    for _, cell in created_cells:
        cells_of[cell] = cells_of.get(cell, 0) + 1
    # Synthesized size of the patched cones, for the ECO's bounds
    cone_gates = set()
    frontier = [endpoint_net(new, new_points[key]) for key in changed_all + added]
    while frontier:
        net = frontier.pop()
        name, pin = new.driver.get(net, ("", ""))
        if not name or new.sequential(name) or name in cone_gates:
            continue
        cone_gates.add(name)
        frontier.extend(other for other_pin, other in new.pins[name].items() if new.direction(name, other_pin) != "output")
    tainted_gates = {new.driver[net][0] for net in tainted if new.driver.get(net, ("", ""))[0] and not new.sequential(new.driver[net][0])}

    with open(args.report, "w") as handle:
        handle.write(f"patched cones {len(cone_gates)} gates, {len(tainted_gates)} of them depending on new registers\n")
        handle.write(f"gates of the release that drive nothing, left as they are {len(dead_before)}\n")
        for name in sorted(dead_before):
            handle.write(f"  {name} {layout_cells_before[name]}\n")
        handle.write(f"endpoints changed {len(changed_all)}\n")
        for key in changed_all:
            handle.write(f"  {key[0]} {' '.join(key[1:])}\n")
        handle.write(f"nets substituted {len(substituted)}\n")
        for net, roots in substituted:
            handle.write(f"  {' '.join(roots)}\n")
        handle.write(f"endpoints given their new cones {len(changed)}\n")
        for key in changed:
            handle.write(f"  {key[0]} {' '.join(key[1:])}\n")
        handle.write(f"registers added {len(new_flops)}\n")
        for name in sorted(new_flops):
            handle.write(f"  {name} {new.cells[name]}\n")
        handle.write(f"gates copied {len(created_cells)}\n")
        for cell in sorted(cells_of):
            handle.write(f"  {cell} {cells_of[cell]}\n")
        handle.write(f"gates removed {len(removed_cells)}\n")
        for name, cell in removed_cells:
            handle.write(f"  {name} {cell}\n")
        handle.write(f"pins reconnected {len(reconnected)}\n")
        handle.write(f"endpoints compared {compared}, differing {failures}\n")
    say(f"patched cones hold {len(cone_gates)} gates, {len(tainted_gates)} of them depending on new registers")
    say(f"{len(created_cells)} gates copied, {len(new_flops)} flops added, {len(removed_cells)} gates removed, "
        f"{len(reconnected)} endpoint pins reconnected; edits in {args.edits}")
    if failures:
        say("FAIL: the edited netlist differs from the patched netlist")
        sys.exit(1)
    say("PASS: the edited netlist equals the patched netlist at every endpoint")


if __name__ == "__main__":
    main()
