#!/usr/bin/env python3
# Power split of a sign-off run

import argparse
import gzip
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TOLERANCE = 0.001
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', re.M)
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"\\]+)', re.S)
ROWS = (
    ("macro_clock", "macro clock pins"),
    ("macro_input", "macro input pins"),
    ("macro_output", "macro output nets"),
    ("macro_leakage", "macro leakage"),
    ("clock", "clock network"),
    ("register", "registers"),
    ("logic", "logic"),
)


class SplitError(Exception):
    pass


def progress(text):
    print(text, file=sys.stderr, flush=True)


def need(path):
    if not path.is_file():
        raise SplitError(f"missing input {path}")
    return path


def read_text(path):
    need(path)
    if path.suffix == ".gz":
        with gzip.open(path, "rt", errors="replace") as stream:
            return stream.read()
    return path.read_text(errors="replace")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise SplitError(f"{where}: not a number: {text!r}") from None


# Liberty groups

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


def liberty_tokens(text, where):
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise SplitError(f"{where}: cannot read Liberty at offset {position}")
        position = match.end()
        if match.group(1) is not None:
            yield ("word", match.group(1)[1:-1])
        elif match.group(2) is not None:
            yield ("symbol", match.group(2))
        elif match.group(3) is not None:
            yield ("word", match.group(3))


def parse_liberty(text, where):
    tokens = list(liberty_tokens(text, where))
    index = 0

    def take(symbol=None):
        nonlocal index
        if index >= len(tokens):
            raise SplitError(f"{where}: Liberty ends early")
        token = tokens[index]
        if symbol is not None and token != ("symbol", symbol):
            raise SplitError(f"{where}: expected {symbol!r}, found {token[1]!r}")
        index += 1
        return token

    def peek():
        return tokens[index] if index < len(tokens) else ("end", "")

    def body(group):
        while True:
            kind, word = take()
            if (kind, word) == ("symbol", "}"):
                return
            if kind != "word":
                raise SplitError(f"{where}: unexpected {word!r} in {group.kind}({group.name()})")
            if peek() == ("symbol", ":"):
                take(":")
                group.attributes[word] = take()[1]
                if peek() == ("symbol", ";"):
                    take(";")
                continue
            take("(")
            args = []
            while peek() != ("symbol", ")"):
                kind, value = take()
                if kind == "word":
                    args.append(value)
            take(")")
            if peek() == ("symbol", "{"):
                take("{")
                child = Group(word, args)
                body(child)
                group.groups.append(child)
            else:
                group.attributes.setdefault(word, args)
                if peek() == ("symbol", ";"):
                    take(";")

    kind, word = take()
    take("(")
    library = Group(word, [])
    while peek() != ("symbol", ")"):
        kind, value = take()
        if kind == "word":
            library.args.append(value)
    take(")")
    take("{")
    body(library)
    return library


def unit_scale(text, units):
    match = re.match(r"^\s*([\d.]+)\s*([a-zA-Z]+)\s*$", text)
    if not match or match.group(2).lower() not in units:
        raise SplitError(f"unknown unit {text!r}")
    return float(match.group(1)) * units[match.group(2).lower()]


# Liberty cells by kind

def read_libraries(signoff):
    script = read_text(signoff / "power" / "power.tcl")
    line = next((line for line in script.splitlines() if line.startswith("set ::so::libs ")), None)
    if line is None:
        raise SplitError("power.tcl: no 'set ::so::libs' line")
    paths = [Path(path) for path in re.findall(r'"([^"]+)"', line)]
    if not paths:
        raise SplitError("power.tcl: the Liberty list is empty")
    kinds = {}
    macro_texts = {}
    for path in paths:
        progress(f"reading {path}")
        text = read_text(path)
        starts = list(CELL.finditer(text))
        for position, match in enumerate(starts):
            end = starts[position + 1].start() if position + 1 < len(starts) else len(text)
            block = text[match.start():end]
            name = match.group(1)
            if re.search(r"\bmemory\s*\(", block):
                kind = "macro"
                macro_texts[name] = (path, text)
            elif re.search(r"clock_gating_integrated_cell\s*:", block):
                kind = "clock_gate"
            elif re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", block):
                kind = "register"
            else:
                kind = "logic"
            kinds.setdefault(name, kind)
    return kinds, macro_texts


def macro_model(name, path, text):
    library = parse_liberty(text, str(path))
    capacitance = library.attributes.get("capacitive_load_unit")
    if not isinstance(capacitance, list) or len(capacitance) != 2:
        raise SplitError(f"{path}: no capacitive_load_unit")
    farads = number(capacitance[0], str(path)) * {"ff": 1e-15, "pf": 1e-12}.get(capacitance[1].lower(), 0)
    volts = unit_scale(library.attributes.get("voltage_unit", "1V"), {"v": 1.0, "mv": 1e-3})
    if farads == 0:
        raise SplitError(f"{path}: unknown capacitive_load_unit {capacitance}")
    joules = farads * volts * volts
    widths = {}
    for bus_type in library.find("type"):
        low, high = sorted((int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"])))
        widths[bus_type.name()] = range(low, high + 1)
    cell = next((cell for cell in library.find("cell") if cell.name() == name), None)
    if cell is None:
        raise SplitError(f"{path}: no cell {name}")
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.name()] = macro_pin(group, [group.name()], False, joules, path)
        elif group.kind == "bus":
            if group.find("pin"):
                raise SplitError(f"{path}: pin groups inside bus({group.name()}) are not read")
            bits = widths.get(group.attributes.get("bus_type"))
            if bits is None:
                raise SplitError(f"{path}: bus({group.name()}) has an unknown bus_type")
            names = [f"{group.name()}[{bit}]" for bit in bits]
            pins[group.name()] = macro_pin(group, names, True, joules, path)
    return {"pins": pins}


def macro_pin(group, bits, bus, joules, path):
    direction = group.attributes.get("direction")
    tables = []
    for power in group.find("internal_power"):
        if direction != "input":
            raise SplitError(f"{path}: internal power on {direction} {group.name()} is not modelled here")
        energies = []
        for edge in ("rise_power", "fall_power"):
            for table in power.find(edge):
                values = table.attributes.get("values")
                if not values:
                    raise SplitError(f"{path}: {group.name()} {edge} has no values")
                figures = [number(value, str(path)) for text in values for value in text.replace(",", " ").split()]
                if max(figures) - min(figures) > 1e-9 * max(1.0, abs(max(figures))):
                    progress(f"note: {group.name()} {edge} depends on the slew; the table's mean is used")
                energies.append(sum(figures) / len(figures))
        if not energies:
            continue
        tables.append({"energy": sum(energies) / len(energies) * joules, "when": power.attributes.get("when")})
    return {
        "bits": bits,
        "bus": bus,
        "direction": direction,
        "clock": group.attributes.get("clock") == "true",
        "tables": tables,
    }


# when conditions, with pins taken as independent

def when_duty(expression, duty_of):
    tokens = re.findall(r"[\w\[\]]+|[!()&|^*+']", expression)
    position = 0

    def primary():
        nonlocal position
        if position >= len(tokens):
            raise SplitError(f"cannot read when {expression!r}")
        token = tokens[position]
        position += 1
        if token == "!":
            value = 1.0 - primary()
        elif token == "(":
            value = either()
            if position >= len(tokens) or tokens[position] != ")":
                raise SplitError(f"cannot read when {expression!r}")
            position += 1
        elif re.fullmatch(r"[\w\[\]]+", token):
            value = {"1": 1.0, "0": 0.0}.get(token)
            value = duty_of(token) if value is None else value
        else:
            raise SplitError(f"cannot read when {expression!r}")
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = 1.0 - value
        return value

    def both():
        nonlocal position
        value = primary()
        while position < len(tokens) and (tokens[position] in "&*" or re.fullmatch(r"[\w\[\]]+|!|\(", tokens[position])):
            if tokens[position] in "&*":
                position += 1
            value *= primary()
        return value

    def either():
        nonlocal position
        value = both()
        while position < len(tokens) and tokens[position] in "|+^":
            operator = tokens[position]
            position += 1
            other = both()
            value = value * (1 - other) + other * (1 - value) if operator == "^" else 1 - (1 - value) * (1 - other)
        return value

    duty = either()
    if position != len(tokens):
        raise SplitError(f"cannot read when {expression!r}")
    return duty


# sign-off outputs

def read_instances(path):
    progress(f"reading {path}")
    rows = []
    with need(path).open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            raise SplitError(f"{path}: header is not {' '.join(COLUMNS)}")
        for line_number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not line.endswith("\n"):
                raise SplitError(f"{path}:{line_number}: cannot parse {line.strip()!r}")
            internal, switching, leakage, total = (number(field, f"{path}:{line_number}") for field in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise SplitError(f"{path}:{line_number}: total_w is not the sum of its parts")
            rows.append((fields[0], fields[1], internal, switching, leakage))
    if not rows:
        raise SplitError(f"{path}: no instances")
    return rows


def read_activity(path):
    progress(f"reading {path}")
    activity = {}
    applying = False
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        if applying or not line.strip():
            continue
        match = ACTIVITY.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            activity[name] = (number(match.group(2), f"{path}:{line_number}"), number(match.group(3), f"{path}:{line_number}"))
        elif line.startswith("foreach "):
            applying = True
        else:
            raise SplitError(f"{path}:{line_number}: cannot parse {line.strip()[:80]!r}")
    if not applying or not activity:
        raise SplitError(f"{path}: incomplete activity file")
    return activity


def read_groups(path):
    progress(f"reading {path}")
    groups = {}
    clocks = []
    finished = False
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith("["):
            continue
        if fields[0] == "GROUP" and len(fields) == 3:
            groups[fields[2]] = fields[1]
        elif fields[0] == "CLOCK" and len(fields) == 4:
            clocks.append((int(fields[3]), fields[1]))
        elif line.strip() == "SCRIPT FINISHED":
            finished = True
        else:
            raise SplitError(f"{path}:{line_number}: cannot parse {line.strip()[:80]!r}")
    if not finished or not clocks:
        raise SplitError(f"{path}: the clock report did not finish")
    return groups, max(clocks)[1]


def workload_period(path, clock):
    for line in read_text(path).splitlines():
        fields = line.split()
        if fields[:3] == ["SIGNOFF", "clock", clock] and len(fields) >= 4:
            return number(fields[3], str(path)) * 1e-9
    raise SplitError(f"{path}: no 'SIGNOFF clock {clock}' line")


def configured_estimates(path):
    progress(f"reading {path}")
    estimates = {}
    try:
        settings = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise SplitError(f"{path}: {error}") from None
    includes = settings.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        estimates.update(configured_estimates(Path(include)))
    estimates.update(settings.get("power", {}).get("macro_mw", {}))
    return estimates


# split

def classify(rows, kinds, groups):
    classes = {}
    for name, cell, internal, switching, leakage in rows:
        kind = kinds.get(cell)
        group = groups.get(name)
        if kind is None:
            if internal or switching or leakage or group:
                raise SplitError(f"cannot classify {name} ({cell}): no Liberty view, yet it has power or a group")
            classes[name] = "physical"
        elif kind == "macro":
            classes[name] = "macro"
        elif kind == "register":
            if group != "sequential":
                raise SplitError(f"cannot classify {name} ({cell}): a register the timer does not list as one")
            classes[name] = "register"
        elif kind == "clock_gate" or group == "clock":
            classes[name] = "clock"
        elif group is None:
            classes[name] = "logic"
        else:
            raise SplitError(f"cannot classify {name} ({cell}): group {group} for a {kind} cell")
    missing = [name for name in groups if name not in classes]
    if missing:
        raise SplitError(f"{len(missing)} instances of the clock report are not in instances.tsv, such as {missing[0]}")
    return classes


def macro_pins(name, model, activity):
    def density(bit):
        key = f"{name}.{bit}"
        if key not in activity:
            raise SplitError(f"no activity for {key}")
        return activity[key]

    parts = defaultdict(float)
    toggles = defaultdict(float)
    duties = {}
    for pin_name, pin in model["pins"].items():
        for bit in pin["bits"]:
            rate, duty = density(bit)
            toggles[pin_name] += rate
            if not pin["bus"]:
                duties[pin_name] = duty
            for table in pin["tables"]:
                share = 1.0
                if table["when"]:
                    share = when_duty(table["when"], lambda token: density(token)[1])
                watts = table["energy"] * share * rate
                # The timer applies no internal_power group inside a bus(), so those tables are kept apart.
                if pin["clock"]:
                    parts["clock"] += watts
                elif pin["bus"]:
                    parts["bus"] += watts
                else:
                    parts["scalar"] += watts
    return parts, toggles, duties


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description="Split a sign-off run's power into macros, clock network, registers and logic.")
    parser.add_argument("signoff", type=Path, help="sign-off output folder that holds power/ and activity/")
    parser.add_argument("--config", type=Path, help="sign-off configuration or limits, read from the project's root, to account for [power] macro_mw")
    options = parser.parse_args()
    signoff = options.signoff

    # read the inputs
    rows = read_instances(signoff / "power" / "instances.tsv")
    power_log = read_text(signoff / "power" / "power.log")
    if "SCRIPT FINISHED" not in power_log or "NO LIBERTY" in power_log:
        raise SplitError("power.log: the power run did not finish cleanly")
    report = json.loads(read_text(signoff / "report.json"))
    figures = report.get("figures", {})
    for figure in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(figure), (int, float)):
            raise SplitError(f"report.json: no figure {figure}")
    groups, core_clock = read_groups(signoff / "power" / "clocks.log")
    period = workload_period(signoff / "activity" / "run.log", core_clock)
    activity = read_activity(signoff / "activity" / "activity.tcl")
    kinds, macro_texts = read_libraries(signoff)

    # classify the instances
    classes = classify(rows, kinds, groups)
    models = {}
    parts = defaultdict(float)
    types = defaultdict(lambda: {"count": 0, "internal": 0.0, "parts": defaultdict(float), "toggles": defaultdict(float), "duties": defaultdict(float), "added": 0.0})
    for name, cell, internal, switching, leakage in rows:
        kind = classes[name]
        if kind == "macro":
            if cell not in models:
                models[cell] = macro_model(cell, *macro_texts[cell])
            pins, toggles, duties = macro_pins(name, models[cell], activity)
            summary = types[cell]
            summary["count"] += 1
            summary["internal"] += internal
            for key, value in pins.items():
                summary["parts"][key] += value
            for key, value in toggles.items():
                summary["toggles"][key] += value
            for key, value in duties.items():
                summary["duties"][key] += value
            parts["macro_clock"] += pins["clock"]
            parts["macro_input"] += internal - pins["clock"]
            parts["macro_output"] += switching
            parts["macro_leakage"] += leakage
        elif kind != "physical":
            parts[kind] += internal + switching + leakage
    physical = sum(1 for kind in classes.values() if kind == "physical")

    # print the split
    total = sum(internal + switching + leakage for _, _, internal, switching, leakage in rows)
    parts_sum = sum(parts.values())
    print(f"power split of {report.get('name', signoff.name)}, workload clock {core_clock} at {period * 1e9:.4g} ns")
    print()
    print(f"{'part':<24}{'mW':>10}{'share':>9}")
    for key, label in ROWS:
        print(f"{label:<24}{parts[key] * 1e3:>10.3f}{percent(parts[key], total):>8.1f}%")
    print(f"{'sum of parts':<24}{parts_sum * 1e3:>10.3f}")
    print(f"{'instances.tsv total':<24}{total * 1e3:>10.3f}")
    print(f"({physical} instances without a Liberty view and without power, such as fill, decap and tap cells)")
    failures = []
    if abs(parts_sum - total) > TOLERANCE * total:
        failures.append(f"the parts sum to {parts_sum * 1e3:.3f} mW, the instances to {total * 1e3:.3f} mW")
    reported = (figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]) * 1e-3
    if abs(reported - total) > TOLERANCE * total:
        failures.append(f"instances.tsv sums to {total * 1e3:.3f} mW, the report's internal, switching and leakage to {reported * 1e3:.3f} mW")

    # check the macro pins against the instances
    print()
    print("macro internal power by pin, from the Liberty and the activity (mW)")
    print(f"{'macro type':<18}{'count':>6}{'clock':>10}{'inputs':>10}{'sum':>10}{'instances':>11}{'difference':>12}{'bus pins':>10}")
    for cell, summary in sorted(types.items()):
        pins = summary["parts"]
        counted = pins["clock"] + pins["scalar"]
        difference = summary["internal"] - counted
        print(f"{cell:<18}{summary['count']:>6}{pins['clock'] * 1e3:>10.3f}{pins['scalar'] * 1e3:>10.3f}{counted * 1e3:>10.3f}"
              f"{summary['internal'] * 1e3:>11.3f}{difference * 1e3:>+12.4f}{pins['bus'] * 1e3:>10.3f}")
        if abs(difference) > TOLERANCE * summary["internal"]:
            failures.append(f"{cell}: the pins give {counted * 1e3:.3f} mW, the instances' internal power {summary['internal'] * 1e3:.3f} mW")
    print("The timer charges the internal power of scalar pins only. The 'bus pins' column is what the")
    print("Liberty gives for the tables inside bus() groups (addresses, write data), which are in no figure.")

    # print the macros' activity
    print()
    print("macro activity per macro and per clock cycle (input toggles, and the high share of scalar inputs)")
    for cell, summary in sorted(types.items()):
        count = summary["count"]
        model = models[cell]
        clock_pins = [pin for pin, data in model["pins"].items() if data["clock"]]
        edges = sum(summary["toggles"][pin] for pin in clock_pins) / count * period
        print(f"{cell}: {count} instances, {edges:.3f} clock edges per cycle")
        for pin, data in model["pins"].items():
            if data["clock"]:
                continue
            width = len(data["bits"])
            line = f"  {pin:<10}{data['direction']:<8}{width:>4} {'bit ' if width == 1 else 'bits'} {summary['toggles'][pin] / count * period:>9.3f} toggles"
            if not data["bus"]:
                line += f", high {summary['duties'][pin] / count:.1%}"
            print(line)

    # compare with the sign-off's figures
    macros = parts["macro_clock"] + parts["macro_input"] + parts["macro_output"] + parts["macro_leakage"]
    added = figures["macro_power_mw"] * 1e-3 - macros
    print()
    print(f"sign-off power_mw {figures['power_mw']:.3f} mW, macro_power_mw {figures['macro_power_mw']:.3f} mW")
    print(f"added to the macros outside instances.tsv: {added * 1e3:.3f} mW")
    if abs(figures["power_mw"] * 1e-3 - total - added) > TOLERANCE * total:
        failures.append(f"power_mw exceeds the instances by {(figures['power_mw'] * 1e-3 - total) * 1e3:.3f} mW, not only by the macros' addition")
    if options.config:
        estimates = configured_estimates(options.config)
        configured = 0.0
        for cell, summary in sorted(types.items()):
            value = estimates.get(cell, 0.0)
            configured += value * 1e-3 * summary["count"]
            print(f"  [power] macro_mw.{cell} = {value} on {summary['count']} instances: {value * summary['count']:.3f} mW")
        if abs(configured - added) > TOLERANCE * max(added, total):
            failures.append(f"[power] macro_mw gives {configured * 1e3:.3f} mW, the sign-off added {added * 1e3:.3f} mW")

    print()
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    print("PASS: the parts add up to the instances, and the macro pins to the macros' internal power")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (SplitError, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
