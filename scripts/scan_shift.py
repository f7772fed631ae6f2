#!/usr/bin/env python3
# Scan shift check of a netlist

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", re.M)
THRESHOLDS = ("R", "L", "SL")


def say(text):
    print(f"scan shift: {text}", flush=True)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)


# Read the instances and scan port assigns of a netlist
def read_netlist(path):
    text = path.read_text()
    cells = {}
    pins = {}
    spans = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), plain(match.group(2))
        if cell in ("module", "assign") or "{" in match.group(3):
            continue
        connections = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
        cells[name] = cell
        pins[name] = connections
        spans[name] = match.span(3)
        for pin, net in connections.items():
            loads.setdefault(net, []).append((name, pin))
    out_ports = {}
    for match in ASSIGN.finditer(text):
        out_ports[plain(match.group(2))] = plain(match.group(1))
    return text, cells, pins, spans, loads, out_ports


# Classify a cell for the chain trace
def kind(cell):
    name = base_cell(cell)
    if name.startswith(("SDFH", "SDFL")):
        return "flop"
    if name.startswith(("DLL", "DHL")):
        return "latch"
    if name.startswith(("BUF", "HB")):
        return "buffer"
    if name.startswith(("INV", "CKINV")):
        return "inverter"
    return "other"


# Find the scan inputs or scan pins that a net reaches through buffers,
# inverters and lockup latches
def next_links(net, netlist):
    _, cells, pins, _, loads, out_ports = netlist
    found = []
    seen = set()
    frontier = [(net, 0, 0, 0)]
    while frontier:
        current, parity, inverters, latches = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        port = out_ports.get(current, current if current.startswith("scan_out[") else None)
        if port and port.startswith("scan_out["):
            found.append(("port", port, parity, inverters, latches))
        for inst, pin in loads.get(current, ()):
            what = kind(cells[inst])
            if what == "flop" and pin == "SI":
                found.append(("flop", inst, parity, inverters, latches))
            elif what == "buffer" and pin == "A":
                frontier.append((pins[inst].get("Y"), parity, inverters, latches))
            elif what == "inverter" and pin == "A":
                frontier.append((pins[inst].get("Y"), parity ^ 1, inverters + 1, latches))
            elif what == "latch" and pin == "D":
                frontier.append((pins[inst].get("Q"), parity, inverters, latches + 1))
    return found


# Follow one chain from its scan input to a scan output
def trace_chain(chain, netlist):
    pins = netlist[2]
    result = {"flops": [], "inverters": 0, "lockups": 0, "parity": 0, "end": None, "problem": None}
    net = f"scan_in[{chain}]"
    visited = set()
    while True:
        links = next_links(net, netlist)
        if len(links) != 1:
            where = result["flops"][-1] if result["flops"] else f"scan_in[{chain}]"
            names = ", ".join(link[1] for link in links[:4]) or "nothing"
            result["problem"] = f"after {where} the chain reaches {names}"
            return result
        what, target, parity, inverters, latches = links[0]
        result["parity"] ^= parity
        result["inverters"] += inverters
        result["lockups"] += latches
        if what == "port":
            result["end"] = target
            return result
        if target in visited:
            result["problem"] = f"the chain loops back to {target}"
            return result
        visited.add(target)
        result["flops"].append(target)
        result["parity"] ^= 1
        net = pins[target].get("QN")


# Read the flow's chain report
def read_report(path):
    chains = {}
    for line in path.read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) == 5:
            chains[int(fields[0])] = {
                "flops": int(fields[1]),
                "lockups": int(fields[2]),
                "first": fields[3].replace("\\", ""),
                "last": fields[4].replace("\\", ""),
            }
    return chains


# Write a netlist copy with a fault in the chains
# Swapping the scan inputs of two flops in different chains splices the
# chains together, and tying one scan input low cuts a chain. Tying one scan
# enable low leaves the chain whole for the trace, so only the shift sees it.
def write_fault(netlist, traces, fault, path):
    text, _, pins, spans, _, _ = netlist
    first = traces[3]["flops"][len(traces[3]["flops"]) // 2]
    second = traces[9]["flops"][len(traces[9]["flops"]) // 3]
    if fault == "swap":
        changes = [(first, "SI", pins[second]["SI"]), (second, "SI", pins[first]["SI"])]
        say(f"fault: scan inputs of {first} (chain 3) and {second} (chain 9) swapped")
    elif fault == "cut":
        changes = [(first, "SI", "1'b0")]
        say(f"fault: scan input of {first} (chain 3) tied low")
    else:
        changes = [(first, "SE", "1'b0")]
        say(f"fault: scan enable of {first} (chain 3) tied low")
    for name, pin, net in sorted(changes, key=lambda change: spans[change[0]][0], reverse=True):
        start, end = spans[name]
        body = re.sub(rf"\.{pin}\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda match: f".{pin}({escape(net)})",
                      text[start:end], count=1)
        text = text[:start] + body + text[end:]
    path.write_text(text)


def escape(net):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?|\d+'b[01]", net):
        return net
    return f"\\{net} "


# Write the cell models for every threshold flavour
# Only the RVT models ship, so the LVT and SLVT cells are renamed copies. Each
# register output gets 20 ps of delay, so that no flop depends on the order in
# which the simulator evaluates the zero-delay clock buffers in front of it.
def write_models(platform, work):
    folder = platform / "verilog" / "stdcell"
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [folder / "empty.v"]
    models = work / "cells.v"
    with models.open("w") as out:
        for flavour in THRESHOLDS:
            for source in sources:
                text = source.read_text()
                if "_SEQ_" in source.name:
                    text = re.sub(r"\bbuf \((QN?), ", r"buf #(0.02) (\1, ", text)
                if flavour != "R":
                    text = re.sub(r"primitive .*?endprimitive", "", text, flags=re.S)
                    text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                out.write(text)
                out.write("\n")
    return models


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("--netlist", default="build/btbp/final.v")
    parser.add_argument("--chains", default="build/btbp/reports/scan_chains.txt")
    parser.add_argument("--work", default="build/btbp/scan_shift")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--fault", choices=("swap", "cut", "enable"), help="check a copy of the netlist with this fault")
    arguments = parser.parse_args()

    netlist_path = Path(arguments.netlist)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    problems = []

    # Read the report and the netlist
    report = read_report(Path(arguments.chains))
    say(f"{len(report)} chains in {arguments.chains}")
    say(f"reading {netlist_path}")
    netlist = read_netlist(netlist_path)
    say(f"{len(netlist[1])} instances read")

    # Put in the fault and read the copy
    if arguments.fault:
        traces = {chain: trace_chain(chain, netlist) for chain in report}
        netlist_path = work / f"final_{arguments.fault}.v"
        write_fault(netlist, traces, arguments.fault, netlist_path)
        netlist = read_netlist(netlist_path)

    # Trace each chain and compare it with the report
    say("chain  flops  lockups  inverters  inverts  end")
    table = []
    for chain in sorted(report):
        trace = trace_chain(chain, netlist)
        expected = report[chain]
        flops = trace["flops"]
        inverts = trace["parity"]
        say(f"{chain:5d}  {len(flops):5d}  {trace['lockups']:7d}  {trace['inverters']:9d}  {inverts:7d}  "
            f"{trace['end'] or '-'}")
        if trace["problem"]:
            problems.append(f"chain {chain}: {trace['problem']}")
        elif trace["end"] != f"scan_out[{chain}]":
            problems.append(f"chain {chain}: ends at {trace['end']}")
        if trace["end"] != f"scan_out[{chain}]" or trace["problem"]:
            inverts = expected["flops"] % 2
        if len(flops) != expected["flops"] or trace["lockups"] != expected["lockups"]:
            problems.append(f"chain {chain}: {len(flops)} flops and {trace['lockups']} lockups traced, "
                            f"{expected['flops']} and {expected['lockups']} reported")
        elif flops and (flops[0] != expected["first"] or flops[-1] != expected["last"]):
            problems.append(f"chain {chain}: runs from {flops[0]} to {flops[-1]}, not as reported")
        table.append(f"{chain} {expected['flops']} {inverts}")
    for problem in problems:
        say(f"trace: {problem}")

    # Write the chain table, the models and the file list
    chain_table = work / "chains.txt"
    chain_table.write_text("\n".join(table) + "\n")
    if not arguments.platform:
        say("FAIL, no platform folder given (--platform or PLATFORM_DIR)")
        return 1
    models = write_models(Path(arguments.platform), work)
    file_list = work / "files.f"
    sources = [models] + sorted((ROOT / "tb" / "macros").glob("*.v")) + [netlist_path.resolve(),
                                                                         ROOT / "tests" / "scan_shift_tb.sv"]
    file_list.write_text("\n".join(str(Path(source).resolve()) for source in sources) + "\n")
    say(f"chain table {chain_table}, models {models}")

    # Run the simulator
    say("simulating the shift")
    log_path = work / "simulation.log"
    command = ["sh", str(ROOT / "tools" / "sim.sh"), "gates", str(file_list), "scan_shift_tb",
               f"+chains={chain_table.resolve()}"]
    verdict = None
    with log_path.open("w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith(("scan shift:", "chain ", " ")) or "passed," in line:
                print(line.rstrip(), flush=True)
            if line.strip() in ("SCAN SHIFT PASS", "SCAN SHIFT FAIL"):
                verdict = line.strip()
        status = process.wait()
    say(f"simulator exit {status}, log {log_path}")

    if verdict != "SCAN SHIFT PASS" or status != 0:
        problems.append(f"simulation: {verdict or 'no verdict'}")
    if problems:
        print(f"FAIL: scan shift of {netlist_path}, {len(problems)} problems")
        return 1
    print(f"PASS: scan shift of {netlist_path}, {len(report)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
