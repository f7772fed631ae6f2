#!/usr/bin/env python3
"""Path classes

Sorts the endpoints that scripts/path_classes.tcl lists into the classes of
the speed grade's record, with the count, worst slack and a histogram of
each, and breaks each class's worst path into clock, derate credit, cells
and wire when the detailed report is given.
"""

import argparse
import re
import sys

# Classes in the order they are tried
CLASSES = [
    ("crossing", "crossings between clk and cfg_clk"),
    ("gate", "clock gate enables"),
    ("collar", "collar compare into the fail flags"),
    ("l3", "L3 read into the response registers"),
    ("compactor", "predecoder to compactor"),
    ("install", "rest of the install path"),
    ("footprint", "footprint table read and compare"),
    ("l2_ready", "l2_req_ready to the queue head"),
    ("port", "other ports"),
    ("counter", "event counters"),
    ("wait_limit", "wait limit into the banks"),
    ("other", "the rest"),
]
LABELS = dict(CLASSES)
BINS = [-40, -30, -20, -10, 0, 10, 20, 30, 40, 50]


def is_port(name):
    return "/" not in name


def classify(start, end, launch, capture):
    if launch != capture and "-" not in (launch, capture):
        return "crossing"
    if end.endswith("/ENA"):
        return "gate"
    if "u_collar.mbist_fail" in end:
        return "collar"
    if "u_lookup.lkp_rsp_" in end:
        return "l3"
    if "u_predecode." in start and "u_compactor." in end:
        return "compactor"
    if start.startswith("u_install.") and end.startswith("u_install."):
        return "install"
    if ".counter[" in end or ".counter$" in end:
        return "counter"
    if "u_region_table." in start or "u_region_table." in end:
        return "footprint"
    if start == "l2_req_ready":
        return "l2_ready"
    if is_port(start) or is_port(end):
        return "port:" + re.split(r"[\[_]", start if is_port(start) else end)[0]
    if ".wait_limit" in start:
        return "wait_limit"
    return "other"


def histogram(slacks):
    counts = [0] * (len(BINS) + 1)
    for slack in slacks:
        index = 0
        while index < len(BINS) and slack >= BINS[index]:
            index += 1
        counts[index] += 1
    return counts


def read_endpoints(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["slack_ps", "startpoint", "endpoint", "launch", "capture"]:
            sys.exit(f"path classes: FAIL, unexpected header in {path}: {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"path classes: FAIL, line {number} of {path} has {len(fields)} fields")
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit(f"path classes: FAIL, line {number} of {path} has no slack")
            rows.append((slack, *fields[1:]))
    return rows


def split_path(text):
    """Clock latencies, credit, cell and wire delay of one full_clock_expanded report."""
    lines = text.splitlines()
    launch = capture = credit = uncertainty = setup = None
    cells = wires = 0.0
    stages = 0
    data = False
    required_part = False
    clock_pin = None
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if "data arrival time" in line:
            data = False
            required_part = True
            continue
        if "clock reconvergence pessimism" in line:
            credit = float(fields[0])
        elif "clock uncertainty" in line:
            uncertainty = float(fields[0])
        elif "library setup time" in line or "library hold time" in line:
            setup = float(fields[0])
        # Take the last clock pin of each part, the register's own behind any clock gate
        match = re.search(r"([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)/(CLK|clk)\s+\(", line)
        if match and not required_part:
            launch = float(match.group(2))
            clock_pin = match.group(3)
            cells = wires = 0.0
            stages = 0
            data = True
            continue
        if match and required_part:
            capture = float(match.group(2))
            continue
        if data:
            pin = re.search(r"([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)", line)
            if pin:
                delay = float(pin.group(1))
                # An output pin ends a cell arc, an input pin a wire.
                if re.search(r"/(Y|QN|Q|CON|SN|GCLK)$", pin.group(3)) or re.search(r"/(rd_out|rdata)", pin.group(3)):
                    cells += delay
                    stages += 1
                else:
                    wires += delay
    return {"launch": launch, "capture": capture, "credit": credit, "uncertainty": uncertainty,
            "setup": setup, "cells": cells, "wires": wires, "stages": stages}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="endpoint table from scripts/path_classes.tcl")
    parser.add_argument("--paths", help="detailed paths from scripts/path_classes.tcl")
    parser.add_argument("--worst", help="write each class's worst path here, for the detailed report")
    args = parser.parse_args()

    rows = read_endpoints(args.table)
    classes = {}
    for slack, start, end, launch, capture in rows:
        classes.setdefault(classify(start, end, launch, capture), []).append((slack, start, end))
    print(f"path classes: {len(rows)} endpoints from {args.table}, {sum(1 for row in rows if row[0] < 0)} below 0 ps")
    heading = " ".join(f"{'<' + str(edge):>5}" for edge in BINS) + f" {'>=' + str(BINS[-1]):>5}"
    print(f"{'class':<44} {'miss':>5} {'listed':>6} {'worst':>7}  {heading}")
    for name in sorted(classes, key=lambda key: min(row[0] for row in classes[key])):
        slacks = [row[0] for row in classes[name]]
        label = LABELS.get(name, "port " + name.split(":", 1)[-1])
        counts = " ".join(f"{count:>5}" for count in histogram(slacks))
        print(f"{label:<44} {sum(1 for slack in slacks if slack < 0):>5} {len(slacks):>6} {min(slacks):>7.1f}  {counts}")
    if args.worst:
        with open(args.worst, "w") as out:
            for name, members in classes.items():
                slack, start, end = min(members)
                out.write(f"{name}\t{start}\t{end}\n")
        print(f"path classes: worst path of each class in {args.worst}")
    if args.paths:
        text = open(args.paths).read()
        parts = re.split(r"^CLASS (\S+)\n", text, flags=re.M)
        print(f"\n{'class':<44} {'slack':>7} {'launch':>7} {'capture':>8} {'credit':>7} {'cells':>7} {'wire':>6} {'stages':>6}")
        for index in range(1, len(parts), 2):
            name, report = parts[index], parts[index + 1]
            slack = re.search(r"([-0-9.]+)\s+slack \((MET|VIOLATED)\)", report)
            if not slack:
                sys.exit(f"path classes: FAIL, no slack in the detailed path of {name}")
            split = split_path(report)
            if split["launch"] is None or split["capture"] is None:
                sys.exit(f"path classes: FAIL, no clock arrival in the detailed path of {name}")
            capture = split["capture"] - float(re.search(r"([-0-9.]+)\s+[-0-9.]+\s+clock \S+ \((rise|fall) edge\)",
                                                           report.split("data arrival time")[1]).group(1))
            label = LABELS.get(name, "port " + name.split(":", 1)[-1])
            print(f"{label:<44} {float(slack.group(1)):>7.1f} {split['launch']:>7.1f} {capture:>8.1f} "
                  f"{split['credit'] or 0.0:>7.1f} {split['cells']:>7.1f} {split['wires']:>6.1f} {split['stages']:>6}")


if __name__ == "__main__":
    main()
