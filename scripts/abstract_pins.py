#!/usr/bin/env python3
# Abstract pins in pin order

import argparse
import sys
from pathlib import Path

TOLERANCE = 0.0005
MACRO_KEYWORDS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PIN", "OBS", "END"}
PIN_KEYWORDS = {"DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "END"}


class ViewError(Exception):
    pass


def say(text):
    print(f"abstract pins: {text}", flush=True)


# Read the macro of the abstract, obstructions skipped
def read_abstract(path):
    macro = {"name": None, "class": None, "foreign": None, "origin": (0.0, 0.0), "size": None, "pins": {}}
    state = None
    pin = None
    layer = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        where = f"{path}:{number}"
        if state is None:
            if keyword == "MACRO":
                if macro["name"] is not None:
                    raise ViewError(f"{where}: a second macro")
                macro["name"] = words[1]
                state = "macro"
            continue
        if state == "obs":
            if words == ["END"]:
                state = "macro"
            continue
        if state == "pin":
            if keyword not in PIN_KEYWORDS:
                raise ViewError(f"{where}: {keyword} in pin {pin['name']} is not read")
            if keyword == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif keyword == "USE":
                pin["use"] = words[1].upper()
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = [float(word) for word in words[1:] if word != "MASK"][-4:]
                if len(values) != 4 or layer is None:
                    raise ViewError(f"{where}: rectangle not read")
                box = (min(values[0], values[2]), min(values[1], values[3]),
                       max(values[0], values[2]), max(values[1], values[3]))
                pin["shapes"].append((layer, box))
            elif keyword == "END" and len(words) > 1:
                if words[1] != pin["name"]:
                    raise ViewError(f"{where}: END {words[1]} inside pin {pin['name']}")
                state = "macro"
            continue
        if keyword not in MACRO_KEYWORDS:
            raise ViewError(f"{where}: {keyword} in the macro is not read")
        if keyword == "CLASS":
            macro["class"] = " ".join(words[1:])
        elif keyword == "FOREIGN":
            macro["foreign"] = " ".join(words[1:])
        elif keyword == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            if words[1] in macro["pins"]:
                raise ViewError(f"{where}: pin {words[1]} given twice")
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            layer = None
            state = "pin"
        elif keyword == "OBS":
            state = "obs"
        elif keyword == "END":
            state = "done"
            break
    if state != "done" or macro["size"] is None:
        raise ViewError(f"{path}: no complete macro with a size")
    if not macro["pins"]:
        raise ViewError(f"{path}: the macro has no pins")
    return macro


# Read the rows of the pin order file
def read_pin_order(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#") or line.split()[0] == "edge":
            continue
        fields = line.split()
        if len(fields) != 10:
            raise ViewError(f"{path}:{number}: {len(fields)} fields, not 10")
        edge, order, name, direction, layer = fields[:5]
        try:
            box = tuple(float(value) for value in fields[6:])
            rows.append((edge, int(order), name, direction, layer, box))
        except ValueError:
            raise ViewError(f"{path}:{number}: order or box not read")
    if not rows:
        raise ViewError(f"{path}: no pins listed")
    return rows


def same_box(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def number(value):
    return f"{value:.3f}"


# Give each pin order row its shape in the abstract
def pin_lines(macro, rows):
    taken = {name: [False] * len(pin["shapes"]) for name, pin in macro["pins"].items()}
    lines = []
    for edge, order, name, direction, layer, box in rows:
        pin = macro["pins"].get(name)
        if pin is None:
            raise ViewError(f"{edge} {order}: pin {name} is not in the abstract")
        if pin["direction"] != direction:
            raise ViewError(f"{edge} {order}: pin {name} is {direction} in the pin order, "
                            f"{pin['direction']} in the abstract")
        match = next((index for index, (shape_layer, shape) in enumerate(pin["shapes"])
                      if not taken[name][index] and shape_layer == layer and same_box(shape, box)), None)
        if match is None:
            raise ViewError(f"{edge} {order}: no shape of {name} on {layer} at {box} in the abstract")
        taken[name][match] = True
        shape = pin["shapes"][match][1]
        lines.append(" ".join([edge, str(order), name, direction, pin["use"], layer] + [number(v) for v in shape]))
    left = [name for name, marks in taken.items() if not all(marks)]
    if left:
        raise ViewError(f"{len(left)} pins of the abstract have shapes missing from the pin order, "
                        f"the first {left[0]}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Print the abstract's size and pins in pin order.")
    parser.add_argument("views", help="views folder with the abstract and the pin order file")
    parser.add_argument("--design", default="btbp")
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", help="release and commit of the views, written as comment lines")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.unlink(missing_ok=True)
    views = Path(arguments.views)
    abstract = views / f"{arguments.design}.lef"
    order = views / f"{arguments.design}_pins.txt"
    try:
        say(f"reading {abstract}")
        macro = read_abstract(abstract)
        say(f"reading {order}")
        rows = read_pin_order(order)
        lines = pin_lines(macro, rows)
    except (OSError, ViewError) as error:
        print(f"FAIL: abstract pins: {error}", flush=True)
        return 1

    # Write the text
    text = []
    if arguments.source:
        text += [f"# Generated by scripts/abstract_pins.py from the views of {arguments.source}.",
                 "# Size, pins and pin order of the abstract, obstructions left out. Do not edit."]
    text += [f"macro {macro['name']}", f"class {macro['class']}", f"foreign {macro['foreign']}",
             f"origin {number(macro['origin'][0])} {number(macro['origin'][1])}",
             f"size {number(macro['size'][0])} {number(macro['size'][1])}",
             f"pins {len(macro['pins'])} shapes {len(lines)}",
             "edge order pin direction use layer x_low y_low x_high y_high"]
    out.write_text("\n".join(text + lines) + "\n")
    say(f"{len(macro['pins'])} pins, {len(lines)} shapes, size {number(macro['size'][0])} x "
        f"{number(macro['size'][1])} um, written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
