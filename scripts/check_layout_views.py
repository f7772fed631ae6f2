#!/usr/bin/env python3
# Checks of the layout views

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
SEGMENT = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)([^\n;]*)")
BIN = 4000
TOLERANCE = 0.0005


class CheckError(Exception):
    pass


def say(check, text):
    print(f"{check}: {text}", flush=True)


def section(text, name):
    start = re.search(rf"^{name}\b[^\n]*\n", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    if not start or not end:
        raise CheckError(f"no {name} section")
    return text[start.end():end.start()]


# Turn a shape of a placed pin into die coordinates
def orient(box, origin, orientation):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turns = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x),
             "W": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
             "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}
    if orientation not in turns:
        raise CheckError(f"pin orientation {orientation}")
    moved = [turns[orientation](x, y) for x, y in corners]
    xs = [x + origin[0] for x, _ in moved]
    ys = [y + origin[1] for _, y in moved]
    return (min(xs), min(ys), max(xs), max(ys))


# Read die, pins, blockages and wires of a DEF
def read_def(path, wires=False):
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise CheckError(f"no units or die area in {path}")
    scale = int(units.group(1))
    layout = {"scale": scale, "die": tuple(int(value) for value in die.groups()), "pins": {},
              "blockages": [], "points": defaultdict(list)}

    # Read the pins
    for entry in re.split(r"^\s*-\s+", section(text, "PINS"), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        ports = re.split(r"\+\s+PORT\b", entry)
        ports = ports[1:] if len(ports) > 1 else ports
        shapes = []
        for port in ports:
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            boxes = re.findall(r"\+\s+LAYER\s+(\w+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)?\s*"
                               r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not place or not boxes or re.search(r"\+\s+(POLYGON|VIA)\b", port):
                raise CheckError(f"pin {name}: shape not read")
            origin = (int(place.group(1)), int(place.group(2)))
            for layer, *corners in boxes:
                shapes.append((layer, orient(tuple(int(value) for value in corners), origin, place.group(3))))
        layout["pins"][name] = {"direction": direction.group(1).lower() if direction else "input",
                                "use": use.group(1).upper() if use else "SIGNAL", "shapes": shapes}

    # Read the blockages
    if re.search(r"^BLOCKAGES\b", text, re.M):
        for line in section(text, "BLOCKAGES").splitlines():
            match = re.match(r"\s*-\s+LAYER\s+(\w+).*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             line)
            if match:
                layout["blockages"].append((match.group(1), tuple(int(value) for value in match.groups()[1:])))

    # Read the wire points of every net, special nets too
    if wires:
        for name in ("SPECIALNETS", "NETS"):
            for match in SEGMENT.finditer(section(text, name)):
                x = y = None
                for px, py in POINT.findall(match.group(2)):
                    x = x if px == "*" else int(px)
                    y = y if py == "*" else int(py)
                    if x is None or y is None:
                        raise CheckError(f"wire point without a start on {match.group(1)}")
                    layout["points"][match.group(1)].append((x, y))
    return layout


# Read the macro of a LEF abstract
def read_lef(path):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": defaultdict(list)}
    state = None
    pin = None
    layer = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            state = "macro"
        elif state is None:
            continue
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "PIN" and state == "macro":
            pin = {"direction": "input", "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            state = "pin"
        elif keyword == "OBS":
            state = "obs"
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = [float(word) for word in words[1:] if word not in ("MASK", ";")]
            values = values[-4:]
            box = (min(values[0], values[2]), min(values[1], values[3]),
                   max(values[0], values[2]), max(values[1], values[3]))
            if state == "pin":
                pin["shapes"].append((layer, box))
            elif state == "obs":
                macro["obstructions"][layer].append(box)
            else:
                raise CheckError(f"{path}:{number}: RECT outside a pin or OBS")
        elif keyword in ("POLYGON", "VIA"):
            raise CheckError(f"{path}:{number}: {keyword} is not read")
        elif keyword == "DIRECTION" and state == "pin":
            pin["direction"] = words[1].lower()
        elif keyword == "USE" and state == "pin":
            pin["use"] = words[1].upper()
        elif keyword == "END" and len(words) > 1 and state == "pin" and words[1] in macro["pins"]:
            state = "macro"
        elif keyword == "END" and len(words) == 1 and state == "obs":
            state = "macro"
    if macro["size"] is None:
        raise CheckError(f"no macro size in {path}")
    return macro


def microns(box, scale, offset=(0, 0)):
    return tuple((value - offset[index % 2]) / scale for index, value in enumerate(box))


def same_box(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def text_box(box):
    return "(" + " ".join(f"{value:.3f}" for value in box) + ")"


# Find the points that no rectangle of a layer covers
def uncovered(points, boxes):
    full = set()
    partial = defaultdict(list)
    for box in boxes:
        x1, y1, x2, y2 = box
        for bx in range(int(x1 // BIN), int(x2 // BIN) + 1):
            for by in range(int(y1 // BIN), int(y2 // BIN) + 1):
                if x1 <= bx * BIN and x2 >= (bx + 1) * BIN and y1 <= by * BIN and y2 >= (by + 1) * BIN:
                    full.add((bx, by))
                else:
                    partial[(bx, by)].append(box)
    missed = []
    for x, y in points:
        key = (int(x // BIN), int(y // BIN))
        if key in full:
            continue
        if not any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in partial.get(key, ())):
            missed.append((x, y))
    return missed


# Compare the abstract with the layout
def check_abstract(arguments):
    problems = []
    say("abstract", f"reading {arguments.def_file}")
    layout = read_def(Path(arguments.def_file), wires=True)
    say("abstract", f"reading {arguments.lef}")
    macro = read_lef(Path(arguments.lef))
    scale = layout["scale"]
    die = layout["die"]
    offset = (die[0], die[1])

    # Compare the size
    width = (die[2] - die[0]) / scale
    height = (die[3] - die[1]) / scale
    say("abstract", f"LEF size {macro['size'][0]} x {macro['size'][1]} um, die {width} x {height} um")
    if not same_box(macro["size"], (width, height)) or not same_box(macro["origin"], (0.0, 0.0)):
        problems.append("size or origin differs from the die")

    # Compare every pin with its shapes
    missing = sorted(set(layout["pins"]) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(layout["pins"]))
    say("abstract", f"LEF pins {len(macro['pins'])}, layout pins {len(layout['pins'])}")
    for name in missing[:5]:
        problems.append(f"pin {name} is missing from the LEF")
    for name in extra[:5]:
        problems.append(f"pin {name} is in the LEF only")
    shape_count = 0
    wrong = []
    for name in sorted(set(layout["pins"]) & set(macro["pins"])):
        expected = sorted((layer, microns(box, scale, offset)) for layer, box in layout["pins"][name]["shapes"])
        found = sorted(macro["pins"][name]["shapes"])
        shape_count += len(expected)
        if (len(expected) != len(found)
                or any(a[0] != b[0] or not same_box(a[1], b[1]) for a, b in zip(expected, found))):
            wrong.append(f"pin {name}: LEF {found[:2]}, layout {expected[:2]}")
        elif layout["pins"][name]["direction"] != macro["pins"][name]["direction"]:
            wrong.append(f"pin {name}: LEF direction {macro['pins'][name]['direction']}")
    say("abstract", f"{shape_count} pin shapes compared, {len(wrong)} differ in layer, box or direction")
    problems += wrong[:5]
    if len(wrong) > 5:
        problems.append(f"{len(wrong) - 5} more pins differ")

    # Find the keep-out on each of its layers
    keep_out = tuple(float(value) for value in arguments.keep_out.split())
    for layer in arguments.keep_out_layers.split():
        in_layout = any(blocked == layer and same_box(microns(box, scale, offset), keep_out)
                        for blocked, box in layout["blockages"])
        in_lef = any(same_box(box, keep_out) for box in macro["obstructions"].get(layer, ()))
        say("abstract", f"keep-out {text_box(keep_out)} on {layer}: layout {'yes' if in_layout else 'no'}, "
            f"LEF {'yes' if in_lef else 'no'}")
        if not in_layout:
            problems.append(f"the layout has no blockage of the keep-out on {layer}")
        if not in_lef:
            problems.append(f"the LEF has no obstruction of the keep-out on {layer}")

    # Cover the wires of every used layer with obstructions or pins
    say("abstract", "layer  wire points  obstructions  uncovered")
    for layer in sorted(layout["points"], key=lambda name: (len(name), name)):
        points = layout["points"][layer]
        boxes = [tuple(round(value * scale) + offset[index % 2] for index, value in enumerate(box))
                 for box in macro["obstructions"].get(layer, [])]
        boxes += [box for pin in layout["pins"].values() for shape_layer, box in pin["shapes"]
                  if shape_layer == layer]
        missed = uncovered(points, boxes)
        say("abstract", f"{layer:<5}  {len(points):11d}  {len(macro['obstructions'].get(layer, [])):12d}  "
            f"{len(missed):9d}")
        if not macro["obstructions"].get(layer):
            problems.append(f"the LEF has no obstruction on {layer}, which the layout routes")
        elif missed:
            x, y = missed[0]
            problems.append(f"{len(missed)} wire points on {layer} lie outside the obstructions, "
                            f"the first at ({(x - offset[0]) / scale:.3f}, {(y - offset[1]) / scale:.3f})")
    return problems


# Sort the layout's pin shapes by edge
def pin_order(layout):
    x_low, y_low, x_high, y_high = layout["die"]
    scale = layout["scale"]
    rows = defaultdict(list)
    problems = []
    for name, pin in layout["pins"].items():
        for layer, box in pin["shapes"]:
            edges = [edge for edge, touches in (("west", box[0] <= x_low), ("east", box[2] >= x_high),
                                                ("north", box[3] >= y_high), ("south", box[1] <= y_low)) if touches]
            if pin["use"] in ("POWER", "GROUND"):
                edge = "supply"
            elif len(edges) == 1:
                edge = edges[0]
            else:
                problems.append(f"pin {name} touches {len(edges)} die edges")
                continue
            shape = microns(box, scale, (x_low, y_low))
            along = (shape[1] + shape[3]) / 2 if edge in ("west", "east") else (shape[0] + shape[2]) / 2
            rows[edge].append((along, name, pin["direction"], layer, shape))
    for edge in rows:
        rows[edge].sort(key=lambda row: (row[0], row[1]))
    return rows, problems


# Compare the pin order file with the DEF
def check_pins(arguments):
    say("pins", f"reading {arguments.def_file}")
    layout = read_def(Path(arguments.def_file))
    expected, problems = pin_order(layout)
    say("pins", f"reading {arguments.pins}")
    found = defaultdict(list)
    for number, line in enumerate(Path(arguments.pins).read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#") or line.split()[0] == "edge":
            continue
        fields = line.split()
        if len(fields) != 10:
            raise CheckError(f"{arguments.pins}:{number}: {len(fields)} fields, not 10")
        edge, order, name, direction, layer = fields[:5]
        along, *box = (float(value) for value in fields[5:])
        found[edge].append((int(order), along, name, direction, layer, tuple(box)))
    for edge in sorted(set(expected) | set(found)):
        rows = expected.get(edge, [])
        listed = found.get(edge, [])
        differ = 0
        if [row[0] for row in listed] != list(range(1, len(listed) + 1)):
            problems.append(f"{edge}: the order numbers do not run from 1")
        for index, (row, entry) in enumerate(zip(rows, listed), start=1):
            along, name, direction, layer, box = row
            if (entry[2], entry[3], entry[4]) != (name, direction, layer) or abs(entry[1] - along) > TOLERANCE \
                    or not same_box(entry[5], box):
                differ += 1
                if differ <= 3:
                    problems.append(f"{edge} {index}: file has {entry[2]} {entry[3]} {entry[4]} at {entry[1]:.4f}, "
                                    f"layout {name} {direction} {layer} at {along:.4f}")
        if len(rows) != len(listed):
            problems.append(f"{edge}: file lists {len(listed)} shapes, layout has {len(rows)}")
        layers = ", ".join(sorted({row[3] for row in rows}))
        span = f"{rows[0][0]:.3f} to {rows[-1][0]:.3f} um" if rows else "none"
        say("pins", f"{edge:<6} {len(rows):3d} shapes in the layout, {len(listed):3d} in the file, "
            f"{differ} differ, {layers}, along {span}")
    return problems


# Read a table that starts under a heading line
def table(lines, heading):
    if heading not in lines:
        raise CheckError(f"no table {heading!r}")
    start = lines.index(heading) + 2
    rows = []
    for line in lines[start:]:
        if not line.strip() or line.startswith("#"):
            break
        rows.append(line.split())
    return rows


# Compare the scan description with the stitch report
def check_scan(arguments):
    problems = []
    say("scan", f"reading {arguments.description}")
    lines = Path(arguments.description).read_text().splitlines()
    totals = re.search(r"^# (\d+) chains, (\d+) flops in chains, (\d+) scan flops in the netlist$",
                       "\n".join(lines), re.M)
    if not totals:
        raise CheckError("no chain totals in the description")
    chains = {}
    for fields in table(lines, "# chains"):
        if len(fields) != 8:
            raise CheckError(f"chain line {' '.join(fields)!r} not read")
        chains[int(fields[0])] = {"scan_in": fields[1], "scan_out": fields[2], "flops": int(fields[3]),
                                  "lockups": int(fields[4]), "segments": fields[7], "order": [], "after": []}
    for fields in table(lines, "# lockups"):
        chains[int(fields[0])]["after"].append(int(fields[1]))
    for fields in table(lines, "# flops"):
        chains[int(fields[0])]["order"].append((int(fields[1]), fields[2], fields[5]))

    # Read the stitch report
    say("scan", f"reading {arguments.report}")
    report_lines = [line.split() for line in Path(arguments.report).read_text().splitlines() if line.strip()]
    header = report_lines[0]
    if not {"chain", "flops", "lockups", "first", "last"} <= set(header):
        raise CheckError(f"report header {' '.join(header)!r} not read")
    report = {}
    for fields in report_lines[1:]:
        if len(fields) != len(header):
            raise CheckError(f"report line {' '.join(fields)!r} not read")
        row = dict(zip(header, fields))
        report[int(row["chain"])] = {"flops": int(row["flops"]), "lockups": int(row["lockups"]),
                                     "first": row["first"].replace("\\", ""), "last": row["last"].replace("\\", "")}

    # Count the chains and their balance
    say("scan", f"{len(chains)} chains described, {len(report)} reported, {arguments.chains} required")
    if len(chains) != arguments.chains or len(report) != arguments.chains:
        problems.append(f"{len(chains)} chains described and {len(report)} reported, not {arguments.chains}")
    if int(totals.group(2)) != int(totals.group(3)):
        problems.append(f"{totals.group(2)} flops in chains but {totals.group(3)} scan flops in the netlist")
    lengths = [chain["flops"] for chain in chains.values()]
    if lengths:
        shortest, longest = min(lengths), max(lengths)
        say("scan", f"lengths {shortest} to {longest}, a spread of {100 * (longest - shortest) / shortest:.2f}% "
            f"against {100 * arguments.balance:.0f}%")
        if longest - shortest > arguments.balance * shortest:
            problems.append(f"chain lengths {shortest} to {longest} are not within {100 * arguments.balance:.0f}%")

    # Compare each chain with the report
    say("scan", "chain  flops  lockups  domain changes  ends")
    for number in sorted(set(chains) | set(report)):
        chain = chains.get(number)
        expected = report.get(number)
        if chain is None or expected is None:
            problems.append(f"chain {number} is {'not described' if chain is None else 'not reported'}")
            continue
        order = chain["order"]
        if [position for position, _, _ in order] != list(range(1, chain["flops"] + 1)):
            problems.append(f"chain {number}: the flop list does not run from 1 to {chain['flops']}")
            continue
        changes = [position for position in range(1, len(order)) if order[position - 1][1] != order[position][1]]
        runs = []
        for position, clock, _ in order:
            if runs and runs[-1][0] == clock:
                runs[-1][2] = position
            else:
                runs.append([clock, position, position])
        if ",".join(f"{clock}:{first}-{last}" for clock, first, last in runs) != chain["segments"]:
            problems.append(f"chain {number}: segments {chain['segments']} do not match the flop list")
        ends = chain["scan_in"] == f"scan_in[{number}]" and chain["scan_out"] == f"scan_out[{number}]" \
            and order[0][2] == expected["first"] and order[-1][2] == expected["last"]
        say("scan", f"{number:5d}  {chain['flops']:5d}  {chain['lockups']:7d}  {len(changes):14d}  "
            f"{'as reported' if ends else 'differ'}")
        if chain["flops"] != expected["flops"] or chain["lockups"] != expected["lockups"]:
            problems.append(f"chain {number}: {chain['flops']} flops and {chain['lockups']} lockups described, "
                            f"{expected['flops']} and {expected['lockups']} reported")
        if not ends:
            problems.append(f"chain {number}: runs from {chain['scan_in']} ({order[0][2]}) to {chain['scan_out']} "
                            f"({order[-1][2]}), not as reported")
        if len(chain["after"]) != chain["lockups"]:
            problems.append(f"chain {number}: {len(chain['after'])} lockups listed, {chain['lockups']} counted")
        for position in changes:
            if chain["after"].count(position) != 1:
                problems.append(f"chain {number}: the clock changes after flop {position} without one lockup")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Check the layout views against the layout and the stitch report.")
    checks = parser.add_subparsers(dest="check", required=True)
    abstract = checks.add_parser("abstract", help="LEF abstract against the DEF")
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--def", dest="def_file", required=True)
    abstract.add_argument("--keep-out", required=True, help="obstruction box in um, x1 y1 x2 y2")
    abstract.add_argument("--keep-out-layers", required=True)
    pins = checks.add_parser("pins", help="pin order file against the DEF")
    pins.add_argument("--pins", required=True)
    pins.add_argument("--def", dest="def_file", required=True)
    scan = checks.add_parser("scan", help="scan description against the stitch report")
    scan.add_argument("--description", required=True)
    scan.add_argument("--report", required=True)
    scan.add_argument("--chains", type=int, required=True)
    scan.add_argument("--balance", type=float, required=True)
    arguments = parser.parse_args()

    run = {"abstract": check_abstract, "pins": check_pins, "scan": check_scan}[arguments.check]
    try:
        problems = run(arguments)
    except Exception as error:
        print(f"FAIL: {arguments.check} check could not run: {error}")
        return 1
    for problem in problems:
        say(arguments.check, problem)
    if problems:
        print(f"FAIL: {arguments.check} check, {len(problems)} problems")
        return 1
    print(f"PASS: {arguments.check} check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
