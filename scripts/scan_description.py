#!/usr/bin/env python3
# Scan chain description of a netlist

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import ASSIGN, INSTANCE, PIN, plain  # noqa: E402

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|\w+)\s*;", re.M)
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def say(text):
    print(f"scan description: {text}", flush=True)


# Classify a cell by its role in a chain or a clock path
def kind(cell):
    name = re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)
    if name.startswith("SDF"):
        return "flop"
    if name.startswith(("DLL", "DHL")):
        return "latch"
    if name.startswith(("BUF", "HB")):
        return "buffer"
    if name.startswith(("INV", "CKINV")):
        return "inverter"
    if name.startswith("ICG"):
        return "clock gate"
    return "other"


class Netlist:
    def __init__(self, path):
        text = path.read_text()
        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            name = plain(name)
            if high:
                step = 1 if int(low) >= int(high) else -1
                for index in range(int(high), int(low) + step, step):
                    self.ports[f"{name}[{index}]"] = direction
            else:
                self.ports[name] = direction
        self.alias = {}
        for match in ASSIGN.finditer(text):
            self.alias[plain(match.group(1))] = plain(match.group(2))
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.driver = {}
        for match in INSTANCE.finditer(text):
            cell, name = match.group(1), plain(match.group(2))
            if cell in ("module", "assign", "input", "output", "inout", "wire"):
                continue
            connections = {pin: self.net(net) for pin, net in PIN.findall(match.group(3))}
            self.cells[name] = cell
            self.pins[name] = connections
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.port_of = {}
        for port in self.ports:
            self.port_of.setdefault(self.net(port), []).append(port)
        self.clock_cache = {}

    # Follow assigns to the net that a name stands for
    def net(self, name):
        name = plain(name)
        for _ in range(64):
            if name not in self.alias:
                return name
            name = self.alias[name]
        raise ValueError(f"assigns loop at {name}")

    # Follow a clock pin back to its port through the tree, counting inversions
    def clock(self, net):
        path = []
        inverted = 0
        while True:
            if net in self.clock_cache:
                port, parity = self.clock_cache[net]
                result = (port, parity ^ inverted)
                break
            inputs = [port for port in self.port_of.get(net, []) if self.ports[port] == "input"]
            if inputs:
                result = (inputs[0], inverted)
                break
            if net not in self.driver:
                raise ValueError(f"clock net {net} has no driver and reaches no input")
            inst, _ = self.driver[net]
            role = kind(self.cells[inst])
            path.append((net, inverted))
            if role == "buffer":
                net = self.pins[inst]["A"]
            elif role == "inverter":
                net = self.pins[inst]["A"]
                inverted ^= 1
            elif role == "clock gate":
                net = self.pins[inst]["CLK"]
            else:
                raise ValueError(f"clock net {net} is driven by {inst} ({self.cells[inst]})")
            if len(path) > 256:
                raise ValueError(f"clock path from {path[0][0]} is longer than 256 cells")
        port, total = result
        for step, before in path:
            self.clock_cache[step] = (port, total ^ before)
        return result

    # Find what a scan net reaches through buffers and inverters
    def next_elements(self, net, scan_outputs):
        found = []
        seen = set()
        frontier = [(net, 0, 0)]
        while frontier:
            current, parity, inverters = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in self.port_of.get(current, []):
                if port in scan_outputs:
                    found.append(("port", port, parity, inverters))
            for inst, pin in self.loads.get(current, ()):
                role = kind(self.cells[inst])
                if role == "flop" and pin == "SI":
                    found.append(("flop", inst, parity, inverters))
                elif role == "latch" and pin == "D":
                    found.append(("latch", inst, parity, inverters))
                elif role == "buffer" and pin == "A":
                    frontier.append((self.pins[inst]["Y"], parity, inverters))
                elif role == "inverter" and pin == "A":
                    frontier.append((self.pins[inst]["Y"], parity ^ 1, inverters + 1))
        return found


# Trace one chain from its scan input to a scan output
def trace_chain(netlist, scan_in, scan_outputs):
    chain = {"scan_in": scan_in, "scan_out": None, "flops": [], "lockups": [], "inverters": 0,
             "polarity": 0}
    net = netlist.net(scan_in)
    visited = set()
    while True:
        found = netlist.next_elements(net, scan_outputs)
        if len(found) != 1:
            where = chain["flops"][-1]["name"] if chain["flops"] else scan_in
            names = ", ".join(element[1] for element in found[:4]) or "nothing"
            raise ValueError(f"after {where} the chain from {scan_in} reaches {names}")
        role, target, parity, inverters = found[0]
        chain["polarity"] ^= parity
        chain["inverters"] += inverters
        if role == "port":
            chain["scan_out"] = target
            return chain
        if target in visited:
            raise ValueError(f"the chain from {scan_in} loops back to {target}")
        visited.add(target)
        pins = netlist.pins[target]
        clock, edge = netlist.clock(pins["CLK"])
        if role == "latch":
            chain["lockups"].append({"name": target, "cell": netlist.cells[target], "clock": clock,
                                     "edge": edge, "after": len(chain["flops"])})
            net = pins["Q"]
            continue
        chain["flops"].append({"name": target, "cell": netlist.cells[target], "clock": clock,
                               "edge": edge, "polarity": chain["polarity"]})
        if "QN" in pins:
            net = pins["QN"]
            chain["polarity"] ^= 1
        else:
            net = pins["Q"]


# Group the flops of a chain into runs of one clock
def segments(chain):
    runs = []
    for position, flop in enumerate(chain["flops"], start=1):
        domain = clock_name(flop)
        if runs and runs[-1][0] == domain:
            runs[-1][2] = position
        else:
            runs.append([domain, position, position])
    return runs


def clock_name(element):
    return element["clock"] + ("/fall" if element["edge"] else "")


def polarity(value):
    return "inverted" if value else "same"


# Write the description
def write(chains, scan_flops, netlist_name, path):
    lines = [f"# btbp scan chains, traced from {netlist_name}",
             "# Shift with scan_en and test_mode at 1. Polarity is that of the bit at a flop's SI or at",
             "# scan_out against the bit given at scan_in. Positions count flops from scan_in, from 1.",
             f"# {len(chains)} chains, {sum(len(chain['flops']) for chain in chains)} flops in chains, "
             f"{scan_flops} scan flops in the netlist",
             "",
             "# chains",
             f"{'chain':>5} {'scan_in':<12} {'scan_out':<12} {'flops':>5} {'lockups':>7} {'inverters':>9} "
             f"{'scan_out_polarity':<17} segments"]
    for number, chain in enumerate(chains):
        runs = ",".join(f"{domain}:{first}-{last}" for domain, first, last in segments(chain))
        lines.append(f"{number:>5} {chain['scan_in']:<12} {chain['scan_out']:<12} {len(chain['flops']):>5} "
                     f"{len(chain['lockups']):>7} {chain['inverters']:>9} {polarity(chain['polarity']):<17} {runs}")
    lines += ["", "# lockups", f"{'chain':>5} {'after':>5} {'latch':<24} {'cell':<20} clock"]
    for number, chain in enumerate(chains):
        for lockup in chain["lockups"]:
            lines.append(f"{number:>5} {lockup['after']:>5} {lockup['name']:<24} {lockup['cell']:<20} "
                         f"{clock_name(lockup)}")
    lines += ["", "# flops", f"{'chain':>5} {'position':>8} {'clock':<8} {'polarity':<8} {'cell':<20} flop"]
    for number, chain in enumerate(chains):
        for position, flop in enumerate(chain["flops"], start=1):
            lines.append(f"{number:>5} {position:>8} {clock_name(flop):<8} {polarity(flop['polarity']):<8} "
                         f"{flop['cell']:<20} {flop['name']}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and describe them.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    if out.exists():
        out.unlink()

    try:
        # Read the netlist
        say(f"reading {arguments.netlist}")
        netlist = Netlist(Path(arguments.netlist))
        scan_flops = sum(1 for cell in netlist.cells.values() if kind(cell) == "flop")
        say(f"{len(netlist.cells)} instances, {scan_flops} scan flops")

        # Find the scan ports in index order
        def bits(base):
            found = [port for port in netlist.ports if re.fullmatch(rf"{re.escape(base)}\[\d+\]", port)]
            return sorted(found, key=lambda port: int(port[len(base) + 1:-1]))
        scan_inputs = bits(arguments.scan_in)
        scan_outputs = set(bits(arguments.scan_out))
        if not scan_inputs or len(scan_inputs) != len(scan_outputs):
            raise ValueError(f"{len(scan_inputs)} scan inputs and {len(scan_outputs)} scan outputs")

        # Trace every chain
        chains = []
        say("chain  flops  lockups  inverters  scan_out     polarity  segments")
        for scan_in in scan_inputs:
            chain = trace_chain(netlist, scan_in, scan_outputs)
            chains.append(chain)
            runs = ", ".join(f"{domain} {first}-{last}" for domain, first, last in segments(chain))
            say(f"{len(chains) - 1:5d}  {len(chain['flops']):5d}  {len(chain['lockups']):7d}  "
                f"{chain['inverters']:9d}  {chain['scan_out']:<12} {polarity(chain['polarity']):<8}  {runs}")
        ends = [chain["scan_out"] for chain in chains]
        if len(set(ends)) != len(ends):
            raise ValueError("two chains end at the same scan output")
    except Exception as error:
        print(f"FAIL: scan description of {arguments.netlist}: {error}")
        return 1

    write(chains, scan_flops, Path(arguments.netlist).name, out)
    total = sum(len(chain["flops"]) for chain in chains)
    print(f"PASS: scan description of {arguments.netlist}, {len(chains)} chains of {total} flops in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
