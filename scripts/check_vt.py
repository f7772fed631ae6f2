#!/usr/bin/env python3
# Threshold voltage share of a netlist or layout

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$")


# List the masters of a DEF or a Verilog netlist
def masters(path):
    text = path.read_text()
    if path.suffix == ".def":
        components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M)
    return re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+\s|[A-Za-z_][\w$]*)\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold flavour.")
    parser.add_argument("design", nargs="?", default="build/btbp/final.def", help="a .def or a .v")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    # Count cells by flavour
    # Fill, decap and tap cells and the macros are left out.
    path = Path(arguments.design)
    print(f"check vt: reading {path}", flush=True)
    counts = Counter()
    left_out = Counter()
    for master in masters(path):
        match = CELL.match(master)
        if not match:
            if master != "module":
                left_out["macro"] += 1
            continue
        if PHYSICAL.match(match.group(1)):
            left_out["fill, decap or tap"] += 1
            continue
        counts[FLAVOURS[match.group(2)]] += 1

    # Report the shares
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL: no standard cells found in {path}")
        return 1
    print(f"{'flavour':8s} {'cells':>7s} {'share':>7s}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:8s} {counts[flavour]:7d} {100.0 * counts[flavour] / total:6.1f}%")
    print(f"{'total':8s} {total:7d}")
    for kind, count in sorted(left_out.items()):
        print(f"left out: {count} {kind} instances")
    share = 100.0 * counts["SLVT"] / total
    if share > arguments.limit:
        print(f"FAIL: SLVT is {share:.1f}% of {total} cells, above {arguments.limit:g}%")
        return 1
    print(f"PASS: SLVT is {share:.1f}% of {total} cells, within {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
