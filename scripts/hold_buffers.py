#!/usr/bin/env python3
# Hold buffers of a routed netlist by the pin they protect

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

STANDARD = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"^fakeram_\d+x\d+$")
STANDARD_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
STANDARD_INPUTS = re.compile(r"^([A-E][1-3]?|CI|CLK|SE|SI|ENA|SET|RESET)$")
MACRO_OUTPUTS = {"rd_out"}
MACRO_INPUTS = {"addr_in", "ce_in", "clk", "wd_in", "we_in"}
FLOP = re.compile(r"^(A?SYNC_)?S?DFF?[HL]")
LATCH = re.compile(r"^D[HL]Lx")
HOLD_MASTER = re.compile(r"^(BUF|HB)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINVDC)")
CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]

TOKEN = re.compile(r"""\s*(?:
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{},.;:=])
  | (?P<bad>\S+)
)""", re.X | re.S)

CLASSES = (
    "input port to port buffer",
    "D pin fed from a port",
    "D pin fed by logic",
    "scan input fed by a flop",
    "scan input fed from a port",
    "other",
)


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.family = ""
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.tokens = [(match.lastgroup, match.group(match.lastgroup), match.start(match.lastgroup))
                       for match in TOKEN.finditer(self.text) if match.lastgroup and match.lastgroup != "comment"]
        self.position = 0
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.modules = 0
        self.parse()
        self.connect()

    # Token access
    def fail(self, message, index=None):
        index = self.position if index is None else index
        if index < len(self.tokens):
            offset = self.tokens[index][2]
            line = self.text.count("\n", 0, offset) + 1
            snippet = self.text[offset:self.text.find("\n", offset)][:60]
            raise NetlistError(f"{self.path}:{line}: {message} at '{snippet}'")
        raise NetlistError(f"{self.path}: the file ends early, {message}")

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, *kinds):
        if self.position >= len(self.tokens):
            self.fail("in a statement")
        kind, text, _ = self.tokens[self.position]
        if kind == "bad" or (kinds and kind not in kinds):
            self.fail("cannot read")
        self.position += 1
        return text[1:] if kind == "escaped" else text

    def expect(self, symbol):
        if self.peek() != symbol:
            self.fail(f"expected '{symbol}'")
        self.position += 1

    # Statements of one flat module
    def parse(self):
        while self.position < len(self.tokens):
            if self.take("name") != "module":
                self.fail("expected 'module'", self.position - 1)
            self.modules += 1
            if self.modules > 1:
                self.fail("more than one module in a flat netlist", self.position - 1)
            self.take("name", "escaped")
            self.expect("(")
            while self.peek() != ")":
                self.take("name", "escaped")
                if self.peek() == ",":
                    self.position += 1
            self.expect(")")
            self.expect(";")
            while True:
                keyword = self.take("name", "escaped")
                if keyword == "endmodule":
                    break
                if keyword in ("input", "output", "inout", "wire"):
                    self.declaration(keyword)
                elif keyword == "assign":
                    self.assignment()
                else:
                    self.instance(keyword)
        if self.modules == 0:
            raise NetlistError(f"{self.path}: no module found")

    def declaration(self, keyword):
        bounds = None
        if self.peek() == "[":
            self.position += 1
            first = int(self.take("number"))
            self.expect(":")
            last = int(self.take("number"))
            self.expect("]")
            bounds = (first, last)
        while True:
            name = self.take("name", "escaped")
            if bounds:
                self.ranges[name] = bounds
            if keyword != "wire":
                for bit in self.bits(name, bounds):
                    self.ports[bit] = keyword
            if self.peek() != ",":
                break
            self.position += 1
        self.expect(";")

    def bits(self, name, bounds):
        if bounds is None:
            return [name]
        step = -1 if bounds[0] > bounds[1] else 1
        return [f"{name}[{index}]" for index in range(bounds[0], bounds[1] + step, step)]

    # Net expression as a list of bits, None for a constant bit
    def expression(self):
        if self.peek() == "{":
            self.position += 1
            bits = self.expression()
            while self.peek() == ",":
                self.position += 1
                bits += self.expression()
            self.expect("}")
            return bits
        kind = self.tokens[self.position][0] if self.position < len(self.tokens) else None
        if kind == "number":
            self.take("number")
            return [None]
        name = self.take("name", "escaped")
        if self.peek() != "[":
            return self.bits(name, self.ranges.get(name))
        self.position += 1
        first = int(self.take("number"))
        last = first
        if self.peek() == ":":
            self.position += 1
            last = int(self.take("number"))
        self.expect("]")
        return self.bits(name, (first, last))

    def assignment(self):
        start = self.position
        left = self.expression()
        self.expect("=")
        right = self.expression()
        self.expect(";")
        if len(left) != len(right):
            self.fail("assignment of unequal widths", start)
        for target, source in zip(left, right):
            if target is not None and source is not None:
                self.aliases[target] = source

    def instance(self, master):
        start = self.position - 1
        name = self.take("name", "escaped")
        if name in self.instances:
            self.fail(f"instance {name} given twice", start)
        instance = Instance(name, master)
        self.classify_master(instance, start)
        self.expect("(")
        while self.peek() == ".":
            self.position += 1
            pin = self.take("name")
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            self.pin_direction(instance, pin, start)
            instance.pins[pin] = bits
            if self.peek() == ",":
                self.position += 1
        self.expect(")")
        self.expect(";")
        self.instances[name] = instance

    # Cell library rules
    def classify_master(self, instance, start):
        match = STANDARD.match(instance.master)
        if match:
            instance.family = match.group(1)
        elif MACRO.match(instance.master):
            instance.family = "macro"
        else:
            self.fail(f"unknown master {instance.master}", start)

    def pin_direction(self, instance, pin, start):
        if instance.family == "macro":
            if pin in MACRO_OUTPUTS or pin in MACRO_INPUTS:
                return
        elif pin in STANDARD_OUTPUTS or STANDARD_INPUTS.match(pin):
            return
        self.fail(f"unknown pin {pin} of {instance.master}", start)

    # Drivers and loads of every net, with assignments merged
    def connect(self):
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for bit, direction in self.ports.items():
            net = self.net(bit)
            if direction == "input":
                self.drivers[net].append(("port", bit))
            elif direction == "output":
                self.loads[net].append(("port", bit))
        for instance in self.instances.values():
            for pin, bits in instance.pins.items():
                output = pin in STANDARD_OUTPUTS or pin in MACRO_OUTPUTS
                for bit in bits:
                    if bit is None:
                        continue
                    (self.drivers if output else self.loads)[self.net(bit)].append((instance, pin))

    def net(self, bit):
        seen = set()
        while bit in self.aliases:
            if bit in seen:
                raise NetlistError(f"{self.path}: assignments loop through {bit}")
            seen.add(bit)
            bit = self.aliases[bit]
        return bit


def is_hold(instance):
    return instance != "port" and instance.name.startswith("hold")


def single(instance, pin):
    bits = instance.pins.get(pin)
    if not bits or len(bits) != 1 or bits[0] is None:
        raise NetlistError(f"{instance.name}: pin {pin} is not on one net")
    return bits[0]


def group(name):
    return re.sub(r"(\[\d+\])+(\$.*)?$|\$.*$", "", name)


# Walk back from a hold chain's input through buffers and inverters
def source(netlist, net):
    repeaters = 0
    for _ in range(1000):
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return ("undriven" if not drivers else "multiply driven", net, repeaters)
        instance, pin = drivers[0]
        if instance == "port":
            return ("port", pin, repeaters)
        if FLOP.match(instance.family) or LATCH.match(instance.family):
            return ("flop", instance.name, repeaters)
        if instance.family == "macro":
            return ("macro", instance.name, repeaters)
        if not REPEATER.match(instance.family):
            return ("logic", instance.name, repeaters)
        net = netlist.net(single(instance, "A"))
        repeaters += 1
    raise NetlistError(f"buffer loop behind net {net}")


# Follow a hold buffer forward through further hold buffers
def ends(netlist, buffer):
    found = []
    pending = [buffer]
    visited = set()
    while pending:
        current = pending.pop()
        if current.name in visited:
            raise NetlistError(f"hold chain loops through {current.name}")
        visited.add(current.name)
        for instance, pin in netlist.loads.get(netlist.net(single(current, "Y")), []):
            if is_hold(instance):
                pending.append(instance)
            else:
                found.append((instance, pin))
    return found


# Trace a hold buffer back to the input of its chain
def chain_input(netlist, buffer):
    visited = set()
    while True:
        visited.add(buffer.name)
        net = netlist.net(single(buffer, "A"))
        drivers = netlist.drivers.get(net, [])
        if len(drivers) == 1 and is_hold(drivers[0][0]):
            buffer = drivers[0][0]
            if buffer.name in visited:
                raise NetlistError(f"hold chain loops through {buffer.name}")
            continue
        return net


# Class of a buffer by the pins at the end of its chain
# A D pin fed by a flop through repeaters alone counts as fed by logic. A
# buffer whose ends fall in different classes counts as other.
def classify(netlist, buffer):
    kind, origin, repeaters = source(netlist, chain_input(netlist, buffer))
    classes = set()
    groups = []
    for instance, pin in ends(netlist, buffer):
        if instance == "port":
            classes.add("other")
            groups.append(pin)
        elif REPEATER.match(instance.family) and kind == "port" and repeaters == 0:
            classes.add("input port to port buffer")
            groups.append(group(origin))
        elif FLOP.match(instance.family) and pin == "D" and kind in ("port", "logic", "flop"):
            classes.add("D pin fed from a port" if kind == "port" else "D pin fed by logic")
            groups.append(group(instance.name))
        elif FLOP.match(instance.family) and pin == "SI" and kind in ("flop", "port"):
            classes.add("scan input fed by a flop" if kind == "flop" else "scan input fed from a port")
            groups.append(group(instance.name))
        else:
            classes.add("other")
            groups.append(f"{instance.name}/{pin}")
    if len(classes) != 1:
        return "other", groups or ["no load"], f"{kind} {origin}"
    return classes.pop(), sorted(set(groups)), f"{kind} {origin}"


# Cell areas in um2 from the platform's standard cell LEFs
def read_areas(platform):
    areas = {}
    for name in CELL_LEFS:
        path = Path(platform) / "lef" / name
        macro = None
        sizes = 0
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                areas[macro] = float(words[1]) * float(words[3])
                macro = None
                sizes += 1
        if not sizes:
            raise NetlistError(f"{path}: no cell sizes found")
    return areas


def is_sequential(instance):
    family = instance.family
    return family == "macro" or family.startswith("ICG") or bool(FLOP.match(family) or LATCH.match(family))


# RTL unit of an instance, with the buffer banks split into their parts
# The bank input registers sit in the bank (ram_*) in release 1.2 and in each
# way's collar (g_input_registers) in release 1.3, and both count as the bank's.
def unit(name):
    parts = group(name).split(".")
    if len(parts) == 1:
        return re.sub(r"_\d+$", "", parts[0])
    if "u_collar" in parts:
        index = parts.index("u_collar")
        owner = ".".join(parts[:index - 1])
        if parts[index + 1:index + 2] == ["g_input_registers"]:
            return f"{owner} input registers"
        return f"{owner} collars"
    if parts[-1] == "u_macro":
        return ".".join(parts[:-2]) + " macros"
    if parts[0] == "u_buffer" and len(parts) == 3 and parts[2].startswith("ram_"):
        return ".".join(parts[:2]) + " input registers"
    if len(parts) > 2 and parts[1].startswith("u_"):
        return ".".join(parts[:2])
    return parts[0]


# Group of a start or end point
def place(netlist, instance, pin):
    if instance == "port":
        direction = netlist.ports[pin]
        if direction == "output":
            return "output port"
        return f"{direction} port " + re.sub(r"\[\d+\]$", "", pin)
    if instance.family.startswith("ICG"):
        parts = group(instance.name).split(".")
        return (".".join(parts[:2]) if len(parts) > 2 else "inferred") + " clock gates"
    return unit(instance.name)


# Gather each hold chain from its first cell forward
# A cell whose input is not driven by exactly one hold cell starts a chain, so
# a cell on a net shorted between two chains lands in more than one.
def chains(netlist, buffers):
    found = []
    for first in buffers:
        drivers = netlist.drivers.get(netlist.net(single(first, "A")), [])
        if len(drivers) == 1 and is_hold(drivers[0][0]):
            continue
        members = []
        loads = []
        pending = [first]
        while pending:
            current = pending.pop()
            if current in members:
                continue
            members.append(current)
            for instance, pin in netlist.loads.get(netlist.net(single(current, "Y")), []):
                if is_hold(instance):
                    pending.append(instance)
                else:
                    loads.append((instance, pin))
        found.append((first, members, loads))
    return found


# Walk back from a chain's input through logic to the points that launch it
# Each group found is kept with the number of cells between it and the chain.
def launches(netlist, net):
    depths = {}
    level = [net]
    seen = {net}
    depth = 0
    while level:
        following = []
        for current in level:
            drivers = netlist.drivers.get(current, [])
            if len(drivers) != 1:
                depths.setdefault("multiply driven net" if drivers else "undriven net", depth)
                continue
            instance, pin = drivers[0]
            if instance == "port" or is_sequential(instance):
                depths.setdefault(place(netlist, instance, pin), depth)
                continue
            for input_pin, bits in instance.pins.items():
                if input_pin in STANDARD_OUTPUTS:
                    continue
                for bit in bits:
                    if bit is not None and netlist.net(bit) not in seen:
                        seen.add(netlist.net(bit))
                        following.append(netlist.net(bit))
        level = following
        depth += 1
    return depths


# Follow a chain's loads through logic to the pins that capture it
def captures(netlist, loads):
    found = set()
    pending = list(loads)
    seen = set()
    while pending:
        instance, pin = pending.pop()
        if instance == "port":
            found.add((place(netlist, instance, pin), "port"))
            continue
        if is_sequential(instance):
            found.add((place(netlist, instance, pin), pin))
            continue
        if instance.name in seen:
            continue
        seen.add(instance.name)
        for output, bits in instance.pins.items():
            if output in STANDARD_OUTPUTS:
                for bit in bits:
                    if bit is not None:
                        pending.extend(netlist.loads.get(netlist.net(bit), []))
    return found


class Pair:
    def __init__(self):
        self.chains = 0
        self.cells = 0
        self.area = 0.0
        self.pins = Counter()


# Tally the hold cells of every chain by its start and end group
def place_chains(netlist, buffers, areas):
    missing = sorted({buffer.master for buffer in buffers if buffer.master not in areas})
    if missing:
        raise NetlistError(f"no size in the cell LEFs for {', '.join(missing)}")
    pairs = defaultdict(Pair)
    placed = Counter()
    deeper = 0
    for first, members, loads in chains(netlist, buffers):
        depths = launches(netlist, netlist.net(single(first, "A")))
        nearest = min(depths.values(), default=None)
        starts = sorted(name for name, depth in depths.items() if depth == nearest)
        if len(depths) > len(starts):
            deeper += 1
        ends = captures(netlist, loads)
        pair = pairs[(" + ".join(starts) or "constant", " + ".join(sorted({name for name, _ in ends})) or "no load")]
        pair.chains += 1
        pair.cells += len(members)
        pair.area += sum(areas[member.master] for member in members)
        pair.pins["+".join(sorted({pin for _, pin in ends})) or "none"] += len(members)
        placed.update(member.name for member in members)
    return pairs, placed, deeper


def main():
    parser = argparse.ArgumentParser(description="Count the hold buffers of a netlist by the pin they protect.")
    parser.add_argument("netlist", nargs="?", default="build/btbp/final.v", help="a flat Verilog netlist")
    parser.add_argument("--limit", type=int, default=1000, help="most hold buffers allowed")
    parser.add_argument("--groups", type=int, default=5, help="port or register groups shown per class")
    parser.add_argument("--pairs", type=int, default=25, help="start and end group pairs shown")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"), help="platform folder with the cell LEFs")
    arguments = parser.parse_args()

    # Read the netlist
    path = Path(arguments.netlist)
    print(f"hold buffers: reading {path}", flush=True)
    try:
        if not arguments.platform:
            raise NetlistError("no platform folder given (--platform or PLATFORM_DIR)")
        areas = read_areas(arguments.platform)
        netlist = Netlist(path)
        buffers = [instance for instance in netlist.instances.values() if is_hold(instance)]
        for buffer in buffers:
            if not HOLD_MASTER.match(buffer.family) or set(buffer.pins) != {"A", "Y"}:
                pins = ", ".join(sorted(buffer.pins))
                raise NetlistError(f"hold instance {buffer.name} is no buffer ({buffer.master}, pins {pins})")
        print(f"hold buffers: {len(netlist.instances)} instances, {len(buffers)} hold buffers", flush=True)

        # Classify each buffer by its chain's ends and source
        counts = Counter()
        groups = defaultdict(Counter)
        masters = Counter(buffer.master for buffer in buffers)
        others = []
        for buffer in buffers:
            kind, names, origin = classify(netlist, buffer)
            counts[kind] += 1
            for name in names:
                groups[kind][name] += 1
            if kind == "other":
                others.append(f"{buffer.name}: from {origin} to {', '.join(names)}")
    except (OSError, UnicodeDecodeError, ValueError, NetlistError) as error:
        print(f"FAIL: {error}")
        return 1

    # Report the classes
    total = len(buffers)
    print(f"{'class':28s} {'buffers':>8s} {'share':>7s}")
    for kind in CLASSES:
        share = 100.0 * counts[kind] / total if total else 0.0
        print(f"{kind:28s} {counts[kind]:8d} {share:6.1f}%")
    print(f"{'total':28s} {total:8d}")
    for master, count in sorted(masters.items()):
        print(f"master: {count} {master}")

    # Show where they are
    for kind in CLASSES[:-1]:
        if groups[kind]:
            largest = groups[kind].most_common(arguments.groups)
            print(f"{kind}: " + ", ".join(f"{name} {count}" for name, count in largest))
    for line in others[:10]:
        print(f"other: {line}")
    if len(others) > 10:
        print(f"other: {len(others) - 10} more")

    # Walk every chain to its start and end groups
    print("hold buffers: walking each chain back through logic to its start and forward to its end", flush=True)
    try:
        pairs, placed, deeper = place_chains(netlist, buffers, areas)
    except NetlistError as error:
        print(f"FAIL: {error}")
        return 1

    # Rank the pairs and sum the rest
    ranked = sorted(pairs.items(), key=lambda item: (-item[1].cells, item[0]))
    rows = []
    for (start, end), pair in ranked[:arguments.pairs]:
        pins = next(iter(pair.pins)) if len(pair.pins) == 1 else ", ".join(
            f"{pin} {count}" for pin, count in sorted(pair.pins.items(), key=lambda item: (-item[1], item[0])))
        rows.append((pair.chains, pair.cells, pair.area, start, end, pins))
    rest = [pair for _, pair in ranked[arguments.pairs:]]
    if rest:
        rows.append((sum(pair.chains for pair in rest), sum(pair.cells for pair in rest),
                     sum(pair.area for pair in rest), f"{len(rest)} more pairs", "", ""))
    table_cells = sum(pair.cells for pair in pairs.values())
    table_area = sum(pair.area for pair in pairs.values())
    rows.append((sum(pair.chains for pair in pairs.values()), table_cells, table_area, "total", "", ""))

    # Report the cells by start and end group
    print("hold cells by start and end group of their chain")
    print("start: the flops, latches, macros or input ports nearest the chain input, walked back through logic")
    print("end: the flop, latch, macro, clock gate or output port pins the chain reaches, walked forward through logic")
    if deeper:
        print(f"{deeper} chains also reach other start groups further back, which are not shown")
    start_width = max(len("start"), *(len(row[3]) for row in rows))
    end_width = max(len("end"), *(len(row[4]) for row in rows))
    print(f"{'chains':>6s} {'cells':>6s} {'um2':>8s}  {'start':{start_width}s}  {'end':{end_width}s}  pins")
    for chains_count, cells_count, area, start, end, pins in rows:
        print(f"{chains_count:6d} {cells_count:6d} {area:8.2f}  {start:{start_width}s}  {end:{end_width}s}  {pins}".rstrip())

    # Check that every hold cell sits in exactly one chain
    buffer_area = sum(areas[buffer.master] for buffer in buffers)
    repeated = sum(1 for count in placed.values() if count > 1)
    unplaced = sum(1 for buffer in buffers if buffer.name not in placed)
    if table_cells != total or abs(table_area - buffer_area) > 1e-6 or repeated or unplaced:
        print(f"FAIL: the start and end table holds {table_cells} hold cells ({table_area:.2f} um2) against "
              f"{total} ({buffer_area:.2f} um2), with {repeated} in more than one chain and {unplaced} in none")
        return 1

    # Compare with the limit
    if total > arguments.limit:
        print(f"FAIL: {total} hold buffers, above {arguments.limit}")
        return 1
    print(f"PASS: {total} hold buffers, within {arguments.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
