#!/usr/bin/env python3
"""Spare cells left near each unit of a finished layout."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_(.+)_(inv|buf|hold|nand|nor|and|or|aoi22_|oai22_|aoi|oai|xor|flop|tie)(\d+)$")

# Units by the instance names of their registers
UNITS = [
    ("register block", r"^u_registers\.u_registers\."),
    ("lookup response registers", r"^u_buffer\.u_lookup\.lkp_rsp_"),
    ("install queue", r"^u_install\.u_install_queue\."),
    ("compactor", r"^u_install\.u_compactor\."),
    ("trackers", r"^u_footprint\.u_tracker\."),
    ("L2 queue", r"^u_footprint\.u_l2_queue\."),
] + [(f"bank {bank} control", rf"^u_buffer\.u_bank{bank}\.(?!u_way)") for bank in range(8)]


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M):
        name, master, x, y = match.groups()
        components[name] = (master, int(x) / 1000, int(y) / 1000)
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--taken", help="the ECO's list of spares taken")
    parser.add_argument("--radius", type=float, default=40.0, help="reach from a unit's centre, um")
    parser.add_argument("--gates", type=int, default=20)
    parser.add_argument("--flops", type=int, default=4)
    args = parser.parse_args()

    components = read_components(args.def_path)
    taken = set()
    if args.taken:
        with open(args.taken) as handle:
            next(handle)
            taken = {line.split("\t")[1] for line in handle if line.strip()}
    spares = {}
    clusters = defaultdict(Counter)
    for name, (master, x, y) in components.items():
        match = SPARE.match(name)
        if match:
            spares[name] = (match.group(1), match.group(2), x, y)
            clusters[match.group(1)][match.group(2)] += 1
    missing = taken - set(spares)
    if missing:
        sys.exit(f"spare plan: FAIL, taken spares not in the layout: {sorted(missing)[:3]}")
    kinds = Counter(kind for cluster, kind, x, y in spares.values())
    print(f"spare plan: {len(clusters)} clusters, {len(spares)} cells, {len(taken)} taken")
    print("spare plan: kinds " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))

    # Count the free spares within reach of each unit's registers
    failed = []
    print(f"spare plan: free spares within {args.radius:.0f} um of each unit's centre")
    print(f"{'unit':28s} {'x_um':>7s} {'y_um':>7s} {'gates':>6s} {'flops':>6s}  kinds")
    for unit, pattern in UNITS:
        points = [(x, y) for name, (master, x, y) in components.items()
                  if re.search(pattern, name) and not name.startswith("spare_")]
        if not points:
            sys.exit(f"spare plan: FAIL, no cell of the {unit}")
        cx = sum(x for x, y in points) / len(points)
        cy = sum(y for x, y in points) / len(points)
        near = Counter(kind for name, (cluster, kind, x, y) in spares.items()
                       if name not in taken and kind != "tie" and math.hypot(x - cx, y - cy) <= args.radius)
        gates = sum(count for kind, count in near.items() if kind != "flop")
        flops = near["flop"]
        print(f"{unit:28s} {cx:7.1f} {cy:7.1f} {gates:6d} {flops:6d}  "
              + " ".join(f"{kind}:{count}" for kind, count in sorted(near.items())))
        if gates < args.gates or flops < args.flops:
            failed.append(unit)
    if failed:
        print(f"spare plan: FAIL, fewer than {args.gates} gates and {args.flops} flops free near: {', '.join(failed)}")
        sys.exit(1)
    print(f"spare plan: PASS, at least {args.gates} gates and {args.flops} flops free near every unit")


if __name__ == "__main__":
    main()
