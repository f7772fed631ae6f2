#!/usr/bin/env python3
"""ECO 2 edits: register LOOKUP_OFF made from spare cells."""

import argparse
import glob
import gzip
import re
import sys
from collections import defaultdict

# Liberty functions
OUTPUT_FUNCTIONS = {"IQ": "Q", "IQN": "QN"}


def read_liberty(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                name, pin_body = pin.groups()
                if not re.search(r"direction\s*:\s*\"?output", pin_body):
                    continue
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                functions.setdefault(cell.group(1), {})[name] = function.group(1) if function else None
    return functions


# DEF components and connections
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        components[name] = (master, (int(place.group(2)), int(place.group(3))) if place else None)
    pins = defaultdict(dict)
    ports = {}
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^()]* \))*)", section, re.M):
        net = match.group(1)
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
            if inst == "PIN":
                ports[net] = pin
            else:
                pins[inst][pin] = net
    return components, pins, ports


class Netlist:
    def __init__(self, components, pins, ports, functions):
        self.components = components
        self.pins = pins
        self.ports = ports
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for inst, connections in pins.items():
            outputs = functions.get(components[inst][0], {})
            for pin, net in connections.items():
                if pin in outputs:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.components[inst][0]

    def location(self, inst):
        return self.components[inst][1]

    # A net is a source when its driver is a register, a macro, a port or a
    # cell whose function reads something other than its pins
    def inputs_of(self, net):
        if net not in self.driver:
            return None
        inst, pin = self.driver[net]
        function = self.functions.get(self.master(inst), {}).get(pin)
        if function is None or function in OUTPUT_FUNCTIONS:
            return None
        names = set(re.findall(r"[A-Z][A-Z0-9]*", function))
        if not names <= set(self.pins[inst]):
            return None
        return function, {name: self.pins[inst][name] for name in names}

    def support(self, net, limit):
        seen, found, stack = set(), [], [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            cone = self.inputs_of(current)
            if cone is None:
                found.append(current)
                if len(found) > limit:
                    return None
                continue
            stack.extend(cone[1].values())
        return found

    # Truth table of a net over the given sources, one bit per input pattern
    def table(self, net, sources):
        size = 1 << len(sources)
        full = (1 << size) - 1
        cache = self.__dict__.setdefault("tables", {})
        values = cache.setdefault(tuple(sources), {})
        for index, source in enumerate(sources):
            if source in values:
                continue
            pattern = 0
            for row in range(size):
                if (row >> index) & 1:
                    pattern |= 1 << row
            values[source] = pattern

        def value(current):
            if current in values:
                return values[current]
            cone = self.inputs_of(current)
            if cone is None:
                raise ValueError(f"{current} is outside the sources")
            function, inputs = cone
            if function.strip() in ("0", "1"):
                result = 0 if function.strip() == "0" else full
            else:
                expression = re.sub(r"\b([A-Z][A-Z0-9]*)\b", lambda m: f"value(inputs['{m.group(1)}'])", function)
                expression = expression.replace("!", "full ^ ").replace("*", "&").replace("+", "|")
                result = eval(expression, {"value": value, "inputs": inputs, "full": full})
            values[current] = result
            return result

        return value(net)

    # Nets that depend on the given nets through combinational cells
    def forward_cone(self, nets):
        cone, stack = set(), list(nets)
        while stack:
            net = stack.pop()
            if net in cone:
                continue
            cone.add(net)
            for inst, pin in self.loads[net]:
                outputs = self.functions.get(self.master(inst), {})
                if self.master(inst).startswith(("DFF", "SDF", "ICG", "DLL")):
                    continue
                for out, function in outputs.items():
                    if function is not None and function not in OUTPUT_FUNCTIONS and out in self.pins[inst]:
                        stack.append(self.pins[inst][out])
        return cone

    # Simulate nets with some sources held and the rest random, and tell
    # which nets are constant ("zeros" or "ones")
    def simulate(self, held, nets, patterns=256, seed=1):
        import random
        generator = random.Random(seed)
        full = (1 << patterns) - 1
        values = {net: (full if level == "ones" else 0) for net, level in held.items()}

        def value(current):
            if current in values:
                return values[current]
            cone = self.inputs_of(current)
            if cone is None:
                result = generator.getrandbits(patterns)
            else:
                function, inputs = cone
                if function.strip() in ("0", "1"):
                    result = 0 if function.strip() == "0" else full
                else:
                    expression = re.sub(r"\b([A-Z][A-Z0-9]*)\b", lambda m: f"value(inputs['{m.group(1)}'])", function)
                    expression = expression.replace("!", "full ^ ").replace("*", "&").replace("+", "|")
                    result = eval(expression, {"value": value, "inputs": inputs, "full": full})
            values[current] = result
            return result

        results = {}
        for net in nets:
            result = value(net)
            results[net] = "zeros" if result == 0 else "ones" if result == full else "varies"
        return results

    # Ports and registers that a load pin's cell reaches
    def port_reach(self, inst, pin):
        ends = set()
        for end_inst, end_pin in self.fanout_endpoints(None, start=[(inst, pin)]):
            ends.add(end_inst)
        return ends

    def fanout_endpoints(self, net, start=None):
        endpoints, seen, stack = set(), set(), [net] if net else []
        first = list(start or [])
        while stack or first:
            if first:
                pending = [first.pop()]
            else:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in self.ports:
                    endpoints.add(("PIN " + self.ports[current], ""))
                pending = self.loads[current]
            for inst, pin in pending:
                outputs = self.functions.get(self.master(inst), {})
                combinational = [out for out, function in outputs.items()
                                 if function is not None and function not in OUTPUT_FUNCTIONS]
                if combinational and not self.master(inst).startswith(("DFF", "SDF", "ICG", "DLL")):
                    for out in combinational:
                        if out in self.pins[inst]:
                            stack.append(self.pins[inst][out])
                else:
                    endpoints.add((inst, pin))
        return endpoints


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    print("eco: reading the Liberty functions")
    functions = read_liberty(sorted(glob.glob(f"{args.liberty}/asap7sc7p5t_*_SS_nldm_*.lib*")))
    print(f"eco: reading {args.def_path}")
    components, pins, ports = read_def(args.def_path)
    netlist = Netlist(components, pins, ports, functions)
    edits = Edits(netlist)

    # Find the response registers
    hit_flop = only(name for name in components if re.search(r"u_lookup\.lkp_rsp_hit\$", name))
    hit_data = pins[hit_flop]["D"]
    hit_state = pins[hit_flop]["QN"]

    # Find the way selects of the eight banks
    # The hit register's D is an OR tree whose 16 leaves are the way selects
    # (bank select and way match), each buffered out to the payload muxes.
    leaves = []

    def walk(net, reader):
        inst, pin = netlist.driver[net]
        if netlist.master(inst).startswith("OR"):
            for name, value in pins[inst].items():
                if name != pin:
                    walk(value, inst)
        else:
            leaves.append((net, reader))

    walk(hit_data, hit_flop)
    if len(leaves) != 16:
        sys.exit(f"eco: FAIL, {len(leaves)} leaves in the hit OR tree, 16 expected")
    selects = []
    for leaf, tree_gate in leaves:
        root = leaf
        while netlist.master(netlist.driver[root][0]).startswith("BUF"):
            root = pins[netlist.driver[root][0]]["A"]
        tree_pin = only(pin for inst, pin in netlist.loads[leaf] if inst == tree_gate)
        selects.append((root, leaf, tree_gate, tree_pin))

    # Check that each way select reaches only the response registers
    for root, leaf, tree_gate, tree_pin in selects:
        for inst, pin in netlist.fanout_endpoints(root):
            if not (re.search(r"u_lookup\.lkp_rsp_(payload\\\[|hit\$)", inst) and pin == "D"):
                sys.exit(f"eco: FAIL, way select {root} reaches {inst}/{pin}")
    print(f"eco: 16 way selects found, each reaching only the response registers")

    # Find the register block's nets by function
    def flop(pattern):
        return only(name for name in components if re.search(pattern, name) and "D" in pins[name])

    address = [pins[flop(rf"u_reg_port\.access_address\\\[{bit}\\\]")]["QN"] for bit in range(2, 12)]
    done = pins[flop(r"u_registers\.done\$")]["QN"]
    request = pins[flop(r"u_sync_request\.second\$")]["QN"]
    access_write = pins[flop(r"u_reg_port\.access_write\$")]["QN"]
    write_data = pins[flop(r"u_reg_port\.access_wdata\\\[0\\\]")]["QN"]
    reset_late = pins[flop(r"u_reset_core\.reset_late\$")]["QN"]
    read_flop = flop(r"u_registers\.read_data\\\[0\\\]\$")
    read_data = pins[read_flop]["D"]
    sources = address + [done, request, access_write, reset_late, "test_mode", "rst_n"]
    size = 1 << len(sources)
    full = (1 << size) - 1
    variables = []
    for index in range(len(sources)):
        pattern = 0
        for row in range(size):
            if (row >> index) & 1:
                pattern |= 1 << row
        variables.append(pattern)
    # the registers' QN outputs hold the complements
    word = [full ^ variables[bit] for bit in range(10)]
    done_value, request_value, write_value = (full ^ variables[10], full ^ variables[11], full ^ variables[12])

    # Collect the nets of the control registers' cones
    candidates = set()
    stack = [pins[name]["D"] for name in components
             if re.search(r"u_registers\.u_registers\.(control|l2_gap|wait_limit|replay_min|misaligned|read_data)", name)]
    while stack:
        net = stack.pop()
        if net in candidates:
            continue
        cone = netlist.inputs_of(net)
        if cone is None:
            continue
        candidates.add(net)
        stack.extend(cone[1].values())
    tables = {}
    for net in candidates:
        found = netlist.support(net, len(sources))
        if found is not None and set(found) <= set(sources):
            tables[net] = netlist.table(net, sources)
    print(f"eco: {len(tables)} nets of the register block tabled over {len(sources)} sources")

    # The core reset is the one function of the reset inputs alone whose
    # complement qualifies the write strobe
    reset_tables = {table for net, table in tables.items()
                    if all(not depends(table, index, size) for index in range(13))}
    write_net = None
    for reset in reset_tables:
        write_table = request_value & (full ^ done_value) & (full ^ reset) & write_value
        matches = [net for net, table in tables.items() if table == write_table]
        if matches:
            write_net, reset_table = matches, reset
            break
    if write_net is None:
        sys.exit("eco: FAIL, no net of the register block is the write strobe")
    read_table = request_value & (full ^ done_value) & (full ^ reset_table) & (full ^ write_value)
    high_zero = full
    for bit in range(4, 10):
        high_zero &= full ^ word[bit]
    found = {
        "write": write_net,
        "read": [net for net, table in tables.items() if table == read_table],
        "reset_n": [net for net, table in tables.items() if table == full ^ reset_table],
        "word_high_zero": [net for net, table in tables.items() if table == high_zero],
        "word_bit3": [net for net, table in tables.items() if table == word[3]],
    }
    for name, nets in found.items():
        if not nets:
            sys.exit(f"eco: FAIL, no net of the register block gives {name}")
        print(f"eco: {name} is on {', '.join(sorted(nets))}")

    # Build the register
    # The spare flop holds off, so its QN is off_n. It stands in the spine
    # beside the masks that it drives. Its QN drives one buffer beside it,
    # whose output (the trunk) feeds the masks' buffers, and a buffer on the
    # trunk takes off_n back to the
    # register block. D = !reset & (write to
    # 0x020 ? wdata[0] : off), with the word decoded from the address
    # register's complements and the high-word decode of the release.
    register_area = [netlist.location(read_flop)]
    low_pair = edits.gate("and", {"A": address[1], "B": address[0]})
    low_bits = edits.gate("and", {"A": address[2], "B": edits.nearest(found["word_bit3"], register_area)})
    low_word = edits.gate("and", {"A": low_pair, "B": low_bits})
    word_hit = edits.gate("and", {"A": low_word, "B": edits.nearest(found["word_high_zero"], register_area)})
    write_n = edits.gate("nand", {"A": word_hit, "B": edits.nearest(found["write"], register_area)})
    write_hit = edits.gate("inv", {"A": write_n})
    off_n = edits.new_net("eco_lookup_off_n")
    off_local = edits.new_net("eco_lookup_off_n_registers")
    next_off = edits.gate("aoi22_", {"A1": write_hit, "A2": write_data, "B1": write_n, "B2": off_local})
    held = edits.gate("and", {"A": next_off, "B": edits.nearest(found["reset_n"], register_area)})
    spine = [netlist.location(netlist.driver[root][0]) for root, leaf, tree_gate, tree_pin in selects]
    edits.flop({"D": held}, "QN", off_n, "eco_lookup_off", near=spine, weight_inputs=False)
    trunk = edits.gate("buf", {"A": off_n}, output=edits.new_net("eco_lookup_off_n_trunk"))

    # Read the register in bit 0
    read_n = edits.gate("nand", {"A": edits.nearest(found["read"], register_area), "B": word_hit})
    read_term = edits.gate("nor", {"A": read_n, "B": off_local})
    read_value = edits.gate("or", {"A": read_data, "B": read_term})
    edits.move(read_flop, "D", read_value)

    # Keep the hit OR tree on the unbuffered way selects
    # A leaf that the tree reads through buffers is read at the buffers'
    # input instead, so that the buffers carry the payload side alone.
    for root, leaf, tree_gate, tree_pin in selects:
        if leaf != root:
            edits.move(tree_gate, tree_pin, root)

    # Find where the bank selects enter the payload side
    # Every net that depends on a bank select and still reaches the hit
    # register gives its loads that reach only payload registers to a masked
    # copy. The copy is the net ANDed with off_n where the net is 0 with no
    # bank selected, or ORed with off where it is 1, found by simulating the
    # cone with every bank select low.
    select_flops = sorted(name for name in components if re.search(r"u_lookup\.select\\\[\d\\\]", name))
    if len(select_flops) != 8:
        sys.exit(f"eco: FAIL, {len(select_flops)} bank select registers, 8 expected")
    select_nets = [pins[name]["QN"] for name in select_flops]
    dependent = netlist.forward_cone(select_nets)
    payload = re.compile(r"u_lookup\.lkp_rsp_payload\\\[")

    def reaches(inst, pin):
        ends = set()
        for end_inst, end_pin in netlist.fanout_endpoints(None, start=[(inst, pin)]):
            if end_pin in ("SI", "SE"):
                continue
            if end_inst == hit_flop and end_pin == "D":
                ends.add("hit")
            elif payload.search(end_inst) and end_pin == "D":
                ends.add("payload")
            else:
                ends.add(end_inst)
        return ends

    cuts = []
    for net in sorted(dependent):
        loads = [(inst, pin) for inst, pin in netlist.loads[net] if pin not in ("SI", "SE")]
        sides = {(inst, pin): reaches(inst, pin) for inst, pin in loads}
        if not any("hit" in ends for ends in sides.values()):
            continue
        for (inst, pin), ends in sides.items():
            if ends - {"hit", "payload"}:
                sys.exit(f"eco: FAIL, bank select net {net} reaches {sorted(ends - {'hit', 'payload'})[:2]}")
        payload_loads = [load for load, ends in sides.items() if ends == {"payload"}]
        if payload_loads:
            cuts.append((net, payload_loads))
    idle = netlist.simulate({net: "ones" for net in select_nets}, [net for net, loads in cuts])
    print(f"eco: {len(cuts)} bank select nets feed the payload side, {len(dependent)} nets depend on the selects")

    # Drive off_n from the trunk to the AND masks through buffers, one for at
    # most four masks taken in order across the spine
    off_true = edits.new_net("eco_lookup_off")
    gated = sorted((edits.where(net)[0], net) for net, loads in cuts if idle[net] == "zeros")
    group_net = {}
    for first in range(0, len(gated), 4):
        group = [net for x, net in gated[first:first + 4]]
        branch = edits.new_net(f"eco_lookup_off_n_{first // 4}")
        edits.gate("buf", {"A": trunk}, output=branch, place_at=group, weight_inputs=False)
        for net in group:
            group_net[net] = branch

    # Mask each entry to the payload side
    masks = []
    for index, (net, payload_loads) in enumerate(cuts):
        masked = edits.new_net(f"eco_way_select_{index}")
        if idle[net] == "zeros":
            kind, other = "and", group_net[net]
        elif idle[net] == "ones":
            kind, other = "or", off_true
        else:
            sys.exit(f"eco: FAIL, net {net} is not constant with no bank selected")
        points = [net] + [inst for inst, pin in payload_loads]
        edits.gate(kind, {"A": net, "B": other}, output=masked, place_at=points)
        masks.append(masked)
        for inst, pin in payload_loads:
            edits.move(inst, pin, masked)

    # Mask the hit at the output with the copy of off that the payload was
    # loaded under, and leave the hit register to the hit counter
    port_buffer = netlist.driver[only(net for net, port in ports.items() if port == "lkp_rsp_hit")][0]
    port_input = pins[port_buffer]["A"]
    inversions, current = 0, port_input
    while current != hit_state:
        inst, pin = netlist.driver[current]
        if not netlist.master(inst).startswith(("INV", "BUF")):
            sys.exit(f"eco: FAIL, the hit port is driven through {inst}, not through repeaters")
        inversions += netlist.master(inst).startswith("INV")
        current = pins[inst]["A"]
    if inversions % 2 != 1:
        sys.exit("eco: FAIL, the hit port's buffer input is not the hit register's true output")
    response_off_n = edits.new_net("eco_response_off_n")
    edits.gate("inv", {"A": trunk}, output=off_true, place_at=[port_buffer, hit_flop])
    edits.flop({"D": off_true}, "QN", response_off_n, "eco_response_off", near=[netlist.location(port_buffer)])
    masked_hit = edits.gate("and", {"A": port_input, "B": response_off_n}, place_at=[port_buffer])
    edits.move(port_buffer, "A", masked_hit)

    # Buffer off_n back to the register block
    edits.gate("buf", {"A": trunk}, output=off_local, near=register_area)

    edits.write(args.edits, args.report)


SPARE = re.compile(r"^spare_(.+)_(inv|buf|hold|nand|nor|and|or|aoi22_|oai22_|aoi|oai|xor|flop)(\d+)$")


class Edits:
    """Spare cells taken, by the nearest free spare of the kind needed."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.free = defaultdict(list)
        for name, (master, location) in netlist.components.items():
            match = SPARE.match(name)
            if match:
                self.free[match.group(2)].append((name, location))
        self.lines = []
        self.taken = []
        self.count = 0
        self.driver = {}

    def new_net(self, name):
        self.lines.append(f"net\t{name}")
        return name

    def where(self, net):
        if net in self.driver:
            return self.driver[net]
        if net in self.netlist.driver:
            return self.netlist.location(self.netlist.driver[net][0])
        return None

    def nearest(self, nets, area):
        x = sum(point[0] for point in area) / len(area)
        y = sum(point[1] for point in area) / len(area)
        return min(sorted(nets), key=lambda net: abs(self.where(net)[0] - x) + abs(self.where(net)[1] - y))

    # Take the free spare of a kind nearest to the centroid of the points
    def take(self, kind, points):
        points = [point for point in points if point is not None]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        spares = self.free[kind]
        if not spares:
            sys.exit(f"eco: FAIL, no free spare of kind {kind}")
        best = min(spares, key=lambda spare: (abs(spare[1][0] - x) + abs(spare[1][1] - y), spare[0]))
        spares.remove(best)
        return best, (x, y)

    def connect(self, inst, pin, net):
        self.lines.append(f"connect\t{inst}\t{pin}\t{net}")

    def gate(self, kind, inputs, output=None, place_at=None, near=None, role=None, weight_inputs=True):
        points = [self.where(net) for net in inputs.values()] if weight_inputs else []
        points += [self.netlist.location(inst) for inst in place_at or []
                   if inst in self.netlist.components] + [self.where(net) for net in place_at or []
                   if net not in self.netlist.components]
        points += near or []
        (name, location), target = self.take(kind, points)
        if output is None:
            self.count += 1
            output = self.new_net(f"eco_lookup_off_{self.count}")
        for pin, net in inputs.items():
            self.connect(name, pin, net)
        self.connect(name, "Y", output)
        self.driver[output] = location
        self.taken.append((role or output, name, self.netlist.master(name), location, target, inputs, output))
        return output

    def flop(self, inputs, output_pin, output, role, near=None, weight_inputs=True):
        points = [self.where(net) for net in inputs.values()] if weight_inputs else []
        points += near or []
        (name, location), target = self.take("flop", points)
        for pin, net in inputs.items():
            self.connect(name, pin, net)
        self.connect(name, output_pin, output)
        self.driver[output] = location
        self.taken.append((role, name, self.netlist.master(name), location, target, inputs, output))

    def move(self, inst, pin, net):
        self.connect(inst, pin, net)
        old = self.netlist.pins[inst].get(pin)
        if old is not None and (inst, pin) in self.netlist.loads[old]:
            self.netlist.loads[old].remove((inst, pin))
        self.netlist.pins[inst][pin] = net
        self.netlist.loads[net].append((inst, pin))

    def write(self, edits_path, report_path):
        with open(edits_path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
        with open(report_path, "w") as handle:
            handle.write("role\tspare\tmaster\tx_um\ty_um\tdistance_um\tinputs\toutput\n")
            for role, name, master, location, target, inputs, output in self.taken:
                distance = (abs(location[0] - target[0]) + abs(location[1] - target[1])) / 1000
                pins_text = " ".join(f"{pin}={net}" for pin, net in inputs.items())
                handle.write(f"{role}\t{name}\t{master}\t{location[0] / 1000:.2f}\t{location[1] / 1000:.2f}\t"
                             f"{distance:.1f}\t{pins_text}\t{output}\n")
        moved = sum(1 for line in self.lines if line.startswith("connect"))
        print(f"eco: {len(self.taken)} spares taken, {moved} pin connections, edits in {edits_path}, spares in {report_path}")


def depends(table, index, size):
    shift = 1 << index
    return any(((table >> row) & 1) != ((table >> (row | shift)) & 1) for row in range(size) if not (row >> index) & 1)


def only(items):
    items = list(items)
    if len(items) != 1:
        sys.exit(f"eco: FAIL, {len(items)} matches where one was expected: {items[:4]}")
    return items[0]


if __name__ == "__main__":
    main()
