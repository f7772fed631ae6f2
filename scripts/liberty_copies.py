#!/usr/bin/env python3
# Run-time copies of the register libraries

import argparse
import re
import sys
from pathlib import Path

GATED_WHEN = 'when : "(ENA) + (!ENA * SE)";'


# Drop the condition of the clock gates' enabled clock arc
# The kit's ICG cells give CLK to GCLK two falling arcs under complementary
# conditions. A gate whose ENA or SE is held by case analysis then loses the
# arc in the timer, and its registers go untimed. The copies keep the arc
# whatever the enable, as the sign-off reads it. Nothing else is changed.
def copy_library(source, target):
    cell = ""
    pin = ""
    dropped = 0
    previous = ""
    lines = []
    for line in source.read_text().splitlines(keepends=True):
        text = line.strip()
        match = re.match(r"cell\s*\(\s*(\S+?)\s*\)", text)
        if match:
            cell = match.group(1)
        match = re.match(r"pin\s*\(\s*(\S+?)\s*\)", text)
        if match:
            pin = match.group(1)
        if cell.startswith("ICG") and pin == "GCLK" and text == GATED_WHEN and previous == "timing_type : combinational_fall;":
            dropped += 1
            continue
        lines.append(line)
        if text:
            previous = text
    target.write_text("".join(lines))
    return dropped


def main():
    parser = argparse.ArgumentParser(description="Write run-time copies of the kit's register libraries.")
    parser.add_argument("--kit", required=True, help="folder of the kit's NLDM libraries")
    parser.add_argument("--out", required=True, help="folder of the copies")
    parser.add_argument("--corners", default="SS FF TT")
    arguments = parser.parse_args()

    kit = Path(arguments.kit)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    failed = 0
    for corner in arguments.corners.split():
        for vt in ("LVT", "RVT", "SLVT"):
            name = f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"
            source = kit / name
            if not source.is_file():
                print(f"FAIL: {source} is missing")
                failed += 1
                continue
            dropped = copy_library(source, out / name)
            # Expect one arc for each of the kit's ten clock gates
            if dropped != 10:
                print(f"FAIL: {name}: {dropped} clock gate conditions dropped, expected 10")
                failed += 1
            else:
                print(f"liberty copies: {name}, {dropped} clock gate conditions dropped", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
