#!/usr/bin/env python3
# Area split at placement

import argparse
import collections
import glob
import os
import re
import sys

DEFAULT_LEF_FOLDER = '/opt/orfs/flow/platforms/asap7/lef'
TOLERANCE = 1.0
TOP = ('top level', '')
REBUFFER_ROWS = 30

# Map instance names to units and parts, first match wins
RULES = [
    (r'u_buffer\.u_bank\d+\.u_way\d+\.u_collar\.g_input_registers\.', 'u_buffer banks', 'input registers'),
    (r'u_buffer\.u_bank\d+\.(ram_\w+|u_address_gate\.|u_data_gate\.)', 'u_buffer banks', 'input registers'),
    (r'u_buffer\.u_bank\d+\.u_way\d+\.u_macro_gate\.', 'u_buffer banks', 'macro clock gates'),
    (r'u_buffer\.u_bank\d+\.u_way\d+\.(u_collar\.|u_macro$)', 'u_buffer banks', 'collars'),
    (r'u_buffer\.u_bank\d+\.', 'u_buffer banks', 'bank logic'),
    (r'u_buffer\.', 'u_buffer rest', ''),
    (r'u_footprint\.u_region_table\.u_region_way\d+\.u_collar\.g_held_inputs\.', 'u_region_table', 'hold registers'),
    (r'u_footprint\.u_region_table\.u_region_way\d+\.u_macro_gate\.', 'u_region_table', 'macro clock gates'),
    (r'u_footprint\.u_region_table\.u_region_way\d+\.(u_collar\.|u_macro$)', 'u_region_table', 'collars'),
    (r'u_footprint\.u_region_table\.', 'u_region_table', 'table logic'),
    (r'u_footprint\.', 'u_footprint rest', ''),
    (r'u_install\.', 'u_install', ''),
    (r'u_registers\.', 'u_registers', ''),
    (r'u_mbist\.', 'u_mbist', ''),
    (r'u_reset_(core|cfg)\.', 'u_reset_core, u_reset_cfg', ''),
]
RULES = [(re.compile(pattern), unit, part) for pattern, unit, part in RULES]
UNIT_NOTES = {
    'u_buffer banks': 'u_bank0 to u_bank7',
    'u_buffer rest': 'u_lookup',
    'u_region_table': 'in u_footprint',
    'u_footprint rest': 'u_tracker, u_replay, u_l2_queue',
}

# Name the kinds of cells that the flow adds
ADDED_KINDS = [
    (r'rebuffer\d', 'rebuffer*'),
    (r'split\d', 'split*'),
    (r'input\d', 'input* port buffers'),
    (r'output\d', 'output* port buffers'),
    (r'load_slew\d', 'load_slew*'),
    (r'wire\d', 'wire*'),
    (r'remap\d', 'remap*'),
    (r'scan_lockup', 'scan lockup latches'),
    (r'scan_', 'scan stitch buffers'),
    (r'PHY_EDGE_ROW', 'edge cells'),
    (r'TAP_', 'tap cells'),
]
ADDED_KINDS = [(re.compile(pattern), kind) for pattern, kind in ADDED_KINDS]

STORAGE = re.compile(r'(DFF|SDF|DHL|DLL)')
CLOCK_GATE = re.compile(r'ICG')
COMPONENT_CLAUSE = re.compile(r'SOURCE \w+|(PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) F?[NSEW]|UNPLACED|WEIGHT \d+'
                              r'|REGION \S+|EEQMASTER \S+|(HALO|ROUTEHALO|PROPERTY|MASKSHIFT) .+')
PLAIN_FLOP = re.compile(r'DFF')
SCAN_FLOP = re.compile(r'SDF')


class SplitError(Exception):
    pass


Master = collections.namedtuple('Master', 'width height kind pins')


def say(text=''):
    print(text, flush=True)


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


# Read every LEF of the kit folder

def read_lef_folder(folder):
    paths = sorted(glob.glob(os.path.join(folder, '*.lef')))
    if not paths:
        raise SplitError(f'no LEF files in {folder}')
    masters = {}
    sites = {}
    for path in paths:
        read_lef(path, masters, sites)
    return masters, sites


def read_lef(path, masters, sites):
    macro = None
    site = None
    pin = None
    with open(path, errors='replace') as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]

            # Open a site or a macro
            if macro is None and site is None:
                if keyword == 'MACRO' and len(words) == 2:
                    macro = {'name': words[1], 'size': None, 'class': '', 'pins': {}}
                elif keyword == 'SITE' and len(words) == 2:
                    site = {'name': words[1], 'size': None}
                continue

            # Take the size of a site
            if site is not None:
                if keyword == 'SIZE':
                    site['size'] = (float(words[1]), float(words[3]))
                elif keyword == 'END' and words[1:] == [site['name']]:
                    sites[site['name']] = site['size']
                    site = None
                continue

            # Take size, class and pin directions of a macro
            if keyword == 'SIZE' and pin is None:
                if len(words) < 4 or words[2] != 'BY':
                    raise SplitError(f'{path}:{number}: unparsed SIZE line')
                macro['size'] = (float(words[1]), float(words[3]))
            elif keyword == 'CLASS' and pin is None:
                macro['class'] = ' '.join(word for word in words[1:] if word != ';')
            elif keyword == 'PIN' and pin is None:
                pin = words[1]
                macro['pins'][pin] = None
            elif keyword == 'DIRECTION' and pin is not None:
                macro['pins'][pin] = words[1]
            elif keyword == 'END' and len(words) == 2:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == macro['name']:
                    store_macro(path, macro, masters)
                    macro = None


def store_macro(path, macro, masters):
    if macro['size'] is None:
        raise SplitError(f'{path}: macro {macro["name"]} has no SIZE')
    entry = Master(macro['size'][0], macro['size'][1], macro['class'], macro['pins'])
    known = masters.get(macro['name'])
    if known is not None and (known.width, known.height) != (entry.width, entry.height):
        raise SplitError(f'{path}: macro {macro["name"]} defined again with another size')
    masters[macro['name']] = entry


# Read the sections of a DEF that are asked for

def read_def(path, wanted):
    design = {'dbu': None, 'rows': [], 'PINS': {}, 'COMPONENTS': {}, 'NETS': {}}
    if not os.path.isfile(path):
        raise SplitError(f'{path} is missing')
    section = None
    expected = 0
    statement = []
    start = 0
    remaining = set(wanted)
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            text = line.strip()
            if not text or text.startswith('#'):
                continue

            # Close a section and compare its count
            if section is not None:
                if text == f'END {section}':
                    if statement:
                        raise SplitError(f'{path}:{start}: statement not ended by ;')
                    found = len(design[section])
                    if found != expected:
                        raise SplitError(f'{path}: {section} holds {found} entries, header says {expected}')
                    remaining.discard(section)
                    section = None
                    if not remaining:
                        break
                    continue
                if not statement:
                    start = number
                statement.append(text)
                if text.endswith(';'):
                    parse_statement(path, start, section, ' '.join(statement), design)
                    statement = []
                continue

            # Take units, rows and section headers
            words = text.split()
            if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                design['dbu'] = int(words[3])
            elif words[0] == 'ROW':
                design['rows'].append(parse_row(path, number, words))
            elif words[0] in wanted and len(words) == 3 and words[2] == ';':
                section = words[0]
                expected = int(words[1])
    if section is not None or remaining:
        raise SplitError(f'{path}: ended before the end of {section or ", ".join(sorted(remaining))}')
    if design['dbu'] is None:
        raise SplitError(f'{path}: no UNITS DISTANCE MICRONS line')
    return design


def parse_row(path, number, words):
    pattern = r'ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;'
    match = re.fullmatch(pattern, ' '.join(words))
    if not match:
        raise SplitError(f'{path}:{number}: unparsed ROW line')
    site = match.group(1)
    x, y, columns, lines, step_x, step_y = (int(value) for value in match.groups()[1:])
    return site, x, y, columns, lines, step_x, step_y


def parse_statement(path, number, section, text, design):
    where = f'{path}:{number}'
    if section == 'COMPONENTS':
        match = re.fullmatch(r'-\s+(\S+)\s+(\S+)((?:\s+\+\s+[^+;]*?)*)\s*;', text)
        clauses = re.split(r'\s*\+\s+', match.group(3).strip())[1:] if match else []
        if not match or not all(COMPONENT_CLAUSE.fullmatch(clause.strip()) for clause in clauses):
            raise SplitError(f'{where}: unparsed component: {text[:120]}')
        design['COMPONENTS'][unescape(match.group(1))] = match.group(2)
    elif section == 'NETS':
        match = re.fullmatch(r'-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)\s*(\+.*)?;', text)
        if not match:
            raise SplitError(f'{where}: unparsed net: {text[:120]}')
        pairs = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', match.group(2))
        design['NETS'][unescape(match.group(1))] = [(unescape(owner), unescape(pin)) for owner, pin in pairs]
    elif section == 'PINS':
        match = re.match(r'-\s+(\S+)\s+\+\s+NET\s+\S+', text)
        direction = re.search(r'\+\s+DIRECTION\s+(\w+)', text)
        if not match or not direction:
            raise SplitError(f'{where}: unparsed pin: {text[:120]}')
        design['PINS'][unescape(match.group(1))] = direction.group(1)


# Read a flat gate-level Verilog netlist

def read_netlist(path):
    if not os.path.isfile(path):
        raise SplitError(f'{path} is missing')
    cells = {}
    vectors = {}
    statement = []
    start = 0
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            text = re.sub(r'\(\*.*?\*\)', '', line.split('//')[0]).strip()
            if not text:
                continue
            if not statement and text == 'endmodule':
                continue
            if not statement:
                start = number
            statement.append(text)
            if text.endswith(';'):
                parse_verilog(path, start, ' '.join(statement), cells, vectors)
                statement = []
    if statement:
        raise SplitError(f'{path}:{start}: statement not ended by ;')
    return cells


def parse_verilog(path, number, text, cells, vectors):
    where = f'{path}:{number}'
    if text.startswith('module '):
        return

    # Note the ranges of vectors
    match = re.fullmatch(r'(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+);', text)
    if match:
        if match.group(2):
            for name in match.group(5).split(','):
                vectors[unescape(name.strip())] = (int(match.group(3)), int(match.group(4)))
        return

    # Take an instance and its pins
    match = re.fullmatch(r'(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;', text)
    if not match:
        raise SplitError(f'{where}: unparsed statement: {text[:120]}')
    master, name, body = match.groups()
    connections = re.findall(r'\.(\w+)\s*\(([^()]*)\)', body)
    if len(connections) != len(re.findall(r'\.\w+\s*\(', body)):
        raise SplitError(f'{where}: unparsed pins of {name}')
    pins = {}
    for pin, expression in connections:
        expression = expression.strip()
        if expression.startswith('{') and expression.endswith('}'):
            bits = []
            for element in expression[1:-1].split(','):
                bits.extend(expand(element, vectors, where))
        else:
            bits = expand(expression, vectors, where)
        if len(bits) == 1:
            pins[pin] = bits[0]
        else:
            for position, bit in enumerate(reversed(bits)):
                pins[f'{pin}[{position}]'] = bit
        for key in [key for key, bit in pins.items() if bit is None]:
            del pins[key]
    cells[unescape(name)] = (master, pins)


# Expand a net, a bit, a range or a constant into single bits, most significant first

def expand(expression, vectors, where):
    expression = expression.strip()
    if not expression:
        return [None]
    constant = re.fullmatch(r"(\d*)'[bB]([01xXzZ_]+)", expression)
    if constant:
        digits = constant.group(2).replace('_', '')
        return [None] * int(constant.group(1) or len(digits))
    constant = re.fullmatch(r"(\d+)'[hHdD][0-9a-fA-FxXzZ_]+", expression)
    if constant:
        return [None] * int(constant.group(1))
    match = re.fullmatch(r'(\\\S+|[A-Za-z_][\w$]*)\s*(\[(\d+)(:(\d+))?\])?', expression)
    if not match:
        raise SplitError(f'{where}: unparsed connection {expression[:80]}')
    name = unescape(match.group(1))
    if match.group(2) is None:
        if name not in vectors:
            return [name]
        left, right = vectors[name]
    elif match.group(4) is None:
        return [f'{name}[{match.group(3)}]']
    else:
        left, right = int(match.group(3)), int(match.group(5))
    step = -1 if left >= right else 1
    return [f'{name}[{bit}]' for bit in range(left, right + step, step)]


# Name the unit of an instance, or none for an anonymous cell

def label_of(name):
    for pattern, unit, part in RULES:
        if pattern.match(name):
            return unit, part
    if '.' in name:
        return name.split('.')[0], ''
    return None


def label_text(label):
    unit, part = label
    return f'{unit}: {part}' if part else unit


def label_key(label):
    units = [unit for _, unit, _ in RULES]
    parts = [(unit, part) for _, unit, part in RULES]
    if label == TOP:
        return (len(units) + 1, 0, '')
    if label[0] in units:
        position = parts.index(label) if label in parts else 0
        return (units.index(label[0]), position, label[1])
    return (len(units), 0, label_text(label))


def pick(votes):
    return sorted(votes.items(), key=lambda item: (-item[1], label_key(item[0])))[0][0]


# Give each anonymous cell the unit that most of its neighbours belong to

def spread_labels(labels, neighbours):
    result = dict(labels)
    done = set()
    for first in neighbours:
        if first in result or first in done:
            continue
        stack = [(first, iter(neighbours[first]))]
        opened = {first}
        while stack:
            cell, pending = stack[-1]
            descended = False
            for other in pending:
                if other in result or other in done or other in opened or other not in neighbours:
                    continue
                opened.add(other)
                stack.append((other, iter(neighbours[other])))
                descended = True
                break
            if descended:
                continue
            stack.pop()
            opened.discard(cell)
            done.add(cell)
            votes = collections.Counter(result[other] for other in neighbours[cell] if other in result)
            if votes:
                result[cell] = pick(votes)
    return result


def attribute(cells, masters):
    # Connect outputs to inputs through the nets
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            direction = masters[master].pins.get(pin, 'missing')
            if direction == 'missing':
                raise SplitError(f'master {master} of {name} has no pin {pin}')
            if direction == 'OUTPUT':
                drivers[net].append(name)
            else:
                loads[net].append(name)

    # Vote by the loads, then by the drivers, then fall back to the top level
    # Synthesis flattens the design, so only registers, clock gates and macros
    # keep their hierarchical names and every other cell must be placed by vote.
    labels = {name: label_of(name) for name in cells if label_of(name) is not None}
    anonymous = [name for name in cells if name not in labels]
    fanout = {name: [] for name in anonymous}
    fanin = {name: [] for name in anonymous}
    for name in anonymous:
        for pin, net in cells[name][1].items():
            if masters[cells[name][0]].pins[pin] == 'OUTPUT':
                fanout[name].extend(loads[net])
            else:
                fanin[name].extend(drivers[net])
    labels = spread_labels(labels, fanout)
    by_loads = sum(1 for name in anonymous if name in labels)
    unresolved = {name: fanin[name] for name in anonymous if name not in labels}
    labels = spread_labels(labels, unresolved)
    by_drivers = sum(1 for name in anonymous if name in labels) - by_loads
    for name in anonymous:
        labels.setdefault(name, TOP)
    say(f'area split: {len(cells) - len(anonymous)} named cells, {by_loads} anonymous cells placed by their loads, '
        f'{by_drivers} by their drivers, {len(anonymous) - by_loads - by_drivers} left at the top level')
    return labels


def added_kind(name, master):
    if 'TIE' in master.kind:
        return 'tie cells'
    for pattern, kind in ADDED_KINDS:
        if pattern.match(name):
            return kind
    return 'other (' + re.sub(r'[\d_]+$', '', name) + '*)'


def read_check_line(build):
    pattern = (r'check: utilization\s+\w+\s+([\d.]+)% \(cells (\d+), taps (\d+), '
               r'macros (\d+) um2 over (\d+) um2')
    for log in ('check_utilization.log', 'check_floorplan.log'):
        path = os.path.join(build, 'logs', log)
        if not os.path.isfile(path):
            continue
        with open(path, errors='replace') as text:
            for line in text:
                match = re.search(pattern, line)
                if match:
                    return path, line.strip(), [float(value) for value in match.groups()]
    return None


class Row:
    def __init__(self):
        self.synth_cells = 0
        self.synth_area = 0
        self.flops = 0
        self.flop_area = 0
        self.placed_flop_area = 0
        self.gates = 0
        self.removed_area = 0
        self.swap_area = 0
        self.resize_area = 0
        self.placed_area = 0

    def add(self, other):
        for key, value in vars(other).items():
            setattr(self, key, getattr(self, key) + value)


# Split one build

def split_build(build, masters, sites, options):
    say(f'area split: build {build}')
    paths = {stage: os.path.join(build, f'{stage}.def') for stage in ('floorplan', 'global', 'place')}

    # Read the netlists and layouts
    say(f'area split: reading {os.path.join(build, "synth.v")}')
    cells = read_netlist(os.path.join(build, 'synth.v'))
    say(f'area split: reading {paths["place"]}')
    place = read_def(paths['place'], {'PINS', 'COMPONENTS', 'NETS'})
    say(f'area split: reading components of {paths["floorplan"]} and {paths["global"]}')
    floorplan = read_def(paths['floorplan'], {'COMPONENTS'})['COMPONENTS']
    global_place = read_def(paths['global'], {'COMPONENTS'})['COMPONENTS']
    dbu = place['dbu']
    say(f'area split: {len(cells)} cells at synthesis, {len(place["COMPONENTS"])} components at placement')

    # Check that every master has a size and every pin a direction
    for name, master in list(place['COMPONENTS'].items()) + [(name, cell[0]) for name, cell in cells.items()]:
        if master not in masters:
            raise SplitError(f'master {master} of {name} has no size in the LEF folder')
        for pin, direction in masters[master].pins.items():
            if direction is None:
                raise SplitError(f'pin {pin} of master {master} has no direction')

    def area(master):
        entry = masters[master]
        return round(entry.width * dbu) * round(entry.height * dbu)

    # Measure as the floorplan check does
    check = {'cells': 0, 'taps': 0, 'macros': 0}
    for name, master in place['COMPONENTS'].items():
        kind = masters[master].kind
        if kind.startswith('BLOCK'):
            check['macros'] += area(master)
        elif kind == 'CORE WELLTAP':
            check['taps'] += area(master)
        elif kind != 'CORE SPACER':
            check['cells'] += area(master)

    # Take the core as the box around the rows, less the keep-out square
    if not place['rows']:
        raise SplitError(f'{paths["place"]} has no rows, so the core area is unknown')
    corners = []
    for site, x, y, columns, lines, step_x, step_y in place['rows']:
        if site not in sites or sites[site] is None:
            raise SplitError(f'site {site} has no size in the LEF folder')
        width = round(sites[site][0] * dbu)
        height = round(sites[site][1] * dbu)
        corners.append((x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height))
    left, bottom, right, top = zip(*corners)
    core = (min(left), min(bottom), max(right), max(top))
    keepout = round(24.0 * dbu)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - keepout * keepout
    utilization = 100.0 * (check['cells'] + check['taps'] + check['macros']) / core_area
    square = dbu * dbu

    # Attribute the synthesized cells to units
    labels = attribute(cells, masters)

    # Follow each synthesized cell to placement
    rows = collections.defaultdict(Row)
    macro_count = 0
    for name, (master, _) in cells.items():
        if masters[master].kind.startswith('BLOCK'):
            macro_count += 1
            continue
        row = rows[labels[name]]
        cell_area = area(master)
        row.synth_cells += 1
        row.synth_area += cell_area
        if STORAGE.match(master):
            row.flops += 1
            row.flop_area += cell_area
        elif CLOCK_GATE.match(master):
            row.gates += 1
        placed = place['COMPONENTS'].get(name)
        if placed is None:
            row.removed_area -= cell_area
            continue
        swapped = floorplan.get(name, master)
        swap = 0
        if PLAIN_FLOP.match(master) and SCAN_FLOP.match(swapped):
            swap = area(swapped) - cell_area
        row.swap_area += swap
        row.resize_area += area(placed) - cell_area - swap
        row.placed_area += area(placed)
        if STORAGE.match(master):
            row.placed_flop_area += area(placed)

    # Sort the cells that the flow added by kind and stage
    additions = collections.defaultdict(lambda: [0, 0, collections.Counter()])
    for name, master in place['COMPONENTS'].items():
        if name in cells or masters[master].kind.startswith('BLOCK') or masters[master].kind == 'CORE SPACER':
            continue
        kind = added_kind(name, masters[master])
        stage = 'floorplan' if name in floorplan else 'global placement' if name in global_place else 'placement'
        additions[kind][0] += 1
        additions[kind][1] += area(master)
        additions[kind][2][stage] += 1

    # Compare the sum of the parts with the check's figure
    present = sum(row.synth_area + row.removed_area for row in rows.values())
    swaps = sum(row.swap_area for row in rows.values())
    resizes = sum(row.resize_area for row in rows.values())
    added = sum(value[1] for value in additions.values())
    total = check['cells'] + check['taps']
    parts = present + swaps + resizes + added
    failures = []
    if abs(parts - total) / square > TOLERANCE:
        failures.append(f'parts add up to {parts / square:.3f} um2, the check counts {total / square:.3f} um2')
    logged = read_check_line(build)
    if logged is None and not options.no_check_log:
        failures.append(f'no utilization line of the floorplan check under {os.path.join(build, "logs")}')
    elif logged is not None:
        path, line, (logged_utilization, logged_cells, logged_taps, logged_macros, logged_core) = logged
        mine = [check['cells'] / square, check['taps'] / square, check['macros'] / square, core_area / square]
        for title, value, reference in zip(('cells', 'taps', 'macros', 'core'), mine,
                                           (logged_cells, logged_taps, logged_macros, logged_core)):
            if abs(value - reference) > TOLERANCE:
                failures.append(f'{title} {value:.3f} um2 here, {reference:.0f} um2 in {path}')
        if abs(utilization - logged_utilization) > 0.01:
            failures.append(f'utilization {utilization:.2f}% here, {logged_utilization:.2f}% in {path}')

    result = {
        'build': build, 'rows': rows, 'additions': additions, 'check': check, 'core_area': core_area,
        'utilization': utilization, 'square': square, 'total': total, 'parts': parts, 'present': present,
        'swaps': swaps, 'resizes': resizes, 'added': added, 'logged': logged, 'failures': failures,
        'macro_count': macro_count,
    }
    result['trace'] = lambda: trace_rebuffers(place, cells, labels, masters, area)
    return result


# Find what the rebuffer cells sit between

def trace_rebuffers(place, cells, labels, masters, area):
    components = place['COMPONENTS']
    net_of = {}
    drivers = {}
    loads = collections.defaultdict(list)

    # Leave out scan inputs, because the chains are stitched after the rebuffering
    for net, pairs in place['NETS'].items():
        for owner, pin in pairs:
            if owner == 'PIN':
                direction = place['PINS'].get(pin)
                if direction is None:
                    raise SplitError(f'net {net} names port {pin}, which PINS lacks')
                if direction == 'INPUT':
                    drivers[net] = ('port', pin)
                else:
                    loads[net].append(('port', pin))
                continue
            master = components.get(owner)
            if master is None:
                raise SplitError(f'net {net} names instance {owner}, which COMPONENTS lacks')
            direction = masters[master].pins.get(pin)
            if direction is None:
                raise SplitError(f'net {net} names pin {pin} of {master}, which its LEF lacks')
            net_of[(owner, pin)] = net
            if direction == 'OUTPUT':
                drivers[net] = ('cell', owner)
            elif pin != 'SI':
                loads[net].append(('cell', owner))

    def passes(owner):
        if owner in cells:
            return False
        entry = masters[components[owner]]
        inputs = [pin for pin, direction in entry.pins.items() if direction == 'INPUT']
        outputs = [pin for pin, direction in entry.pins.items() if direction == 'OUTPUT']
        return len(inputs) == 1 and len(outputs) == 1

    def end_label(kind, name):
        if kind == 'port':
            return ('ports', re.sub(r'\[\d+\]$', '', name))
        if masters[components[name]].kind.startswith('BLOCK'):
            return (labels[name][0], 'macros')
        if name in cells:
            return labels[name]
        return ('added', added_kind(name, masters[components[name]]))

    def pins_of(owner, wanted):
        return [pin for pin, direction in masters[components[owner]].pins.items() if direction == wanted]

    # Walk up to the driving cell and down to the loads, through added buffers
    pairs = collections.defaultdict(lambda: [0, 0])
    for name, master in components.items():
        if not name.startswith('rebuffer'):
            continue
        source = ('cell', name)
        seen = set()
        while source[0] == 'cell' and passes(source[1]) and source[1] not in seen:
            seen.add(source[1])
            net = net_of.get((source[1], pins_of(source[1], 'INPUT')[0]))
            source = drivers.get(net, ('none', 'undriven'))
        driver = end_label(*source) if source[0] != 'none' else ('undriven', '')
        ends = set()
        pending = [name]
        seen = set()
        while pending:
            owner = pending.pop()
            seen.add(owner)
            for pin in pins_of(owner, 'OUTPUT'):
                for kind, load in loads.get(net_of.get((owner, pin)), []):
                    if kind == 'cell' and passes(load):
                        if load not in seen:
                            pending.append(load)
                    else:
                        ends.add(end_label(kind, load))
        key = (driver, tuple(sorted(ends, key=label_key)))
        pairs[key][0] += 1
        pairs[key][1] += area(master)
    return pairs


# Print the tables of one build

def percent(value, total):
    return f'{100.0 * value / total:5.1f}%' if total else '    -'


def print_build(result):
    square = result['square']
    total = result['total']
    rows = result['rows']
    check = result['check']

    def um2(value):
        return f'{value / square:9.1f}'

    say()
    say(f'Build {result["build"]}')
    say(f'Placement: {result["utilization"]:.2f}% (cells {check["cells"] / square:.0f}, '
        f'taps {check["taps"] / square:.0f}, macros {check["macros"] / square:.0f} um2 '
        f'over {result["core_area"] / square:.0f} um2)')
    if result['logged']:
        say(f'Floorplan check: {result["logged"][1]}')

    # Print units with their area at synthesis and what the flow did to their cells
    say()
    say('Synthesized cells by unit (um2; scan swap, resizing and removal are the flow\'s changes)')
    header = (f'{"unit":50} {"cells":>6} {"flops":>6} {"synth":>9} {"removed":>9} {"scan swap":>9} '
              f'{"resizing":>9} {"placed":>9} {"share":>6}')
    say(header)
    say('-' * len(header))
    units = collections.defaultdict(Row)
    for label, row in rows.items():
        units[(label[0], '')].add(row)
    grand = Row()
    for label in sorted(units, key=label_key):
        row = units[label]
        grand.add(row)
        name = label[0] + (f' ({UNIT_NOTES[label[0]]})' if label[0] in UNIT_NOTES else '')
        say(f'{name:50} {row.synth_cells:6d} {row.flops:6d} {um2(row.synth_area)} {um2(row.removed_area)} '
            f'{um2(row.swap_area)} {um2(row.resize_area)} {um2(row.placed_area)} {percent(row.placed_area, total)}')
    say('-' * len(header))
    say(f'{"synthesized cells":50} {grand.synth_cells:6d} {grand.flops:6d} {um2(grand.synth_area)} '
        f'{um2(grand.removed_area)} {um2(grand.swap_area)} {um2(grand.resize_area)} {um2(grand.placed_area)} '
        f'{percent(grand.placed_area, total)}')
    say(f'({result["macro_count"]} macros left out)')

    # Print the parts of the banks and of the region table
    say()
    say('Parts of the buffer banks and of the region table (um2)')
    header = (f'{"part":44} {"cells":>6} {"flops":>6} {"flop um2":>9} {"gates":>6} {"synth":>9} {"scan swap":>9} '
              f'{"placed":>9} {"share":>6}')
    say(header)
    say('-' * len(header))
    for label in sorted(rows, key=label_key):
        if label[0] not in ('u_buffer banks', 'u_region_table'):
            continue
        row = rows[label]
        say(f'{label_text(label):44} {row.synth_cells:6d} {row.flops:6d} {um2(row.flop_area)} {row.gates:6d} '
            f'{um2(row.synth_area)} {um2(row.swap_area)} {um2(row.placed_area)} {percent(row.placed_area, total)}')

    # Print the cells that the flow added
    say()
    say('Cells added by the flow (um2)')
    header = f'{"kind":44} {"cells":>6} {"area":>9} {"share":>6}  stage'
    say(header)
    say('-' * len(header))
    additions = result['additions']
    for kind in sorted(additions, key=lambda kind: -additions[kind][1]):
        count, kind_area, stages = additions[kind]
        stage_text = ', '.join(f'{stage} {number}' for stage, number in stages.most_common())
        say(f'{kind:44} {count:6d} {um2(kind_area)} {percent(kind_area, total)}  {stage_text}')
    say('-' * len(header))
    say(f'{"added cells":44} {sum(value[0] for value in additions.values()):6d} {um2(result["added"])} '
        f'{percent(result["added"], total)}')

    # Print the sum
    say()
    say('Sum of the parts against the check\'s cells and taps (um2)')
    say(f'  synthesized area of cells still present  {result["present"] / square:10.3f}')
    say(f'  scan swap                                {result["swaps"] / square:10.3f}')
    say(f'  resizing                                 {result["resizes"] / square:10.3f}')
    say(f'  added cells, taps included               {result["added"] / square:10.3f}')
    say(f'  sum                                      {result["parts"] / square:10.3f}')
    say(f'  cells and taps as the check counts them  {total / square:10.3f}')



# Print where the rebuffer cells sit

def print_rebuffers(result, pairs):
    square = result['square']
    count = sum(value[0] for value in pairs.values())
    say()
    say(f'Rebuffer cells by the units of the driver and of the loads ({count} cells, um2, scan inputs left out)')
    header = f'{"cells":>6} {"area":>8}  driver -> loads'
    say(header)
    say('-' * 72)
    ordered = sorted(pairs.items(), key=lambda item: (-item[1][0], label_key(item[0][0])))
    for (driver, ends), (cells_count, cells_area) in ordered[:REBUFFER_ROWS]:
        names = [label_text(end) for end in ends]
        shown = ' + '.join(names[:3]) + (f' + {len(names) - 3} more' if len(names) > 3 else '')
        say(f'{cells_count:6d} {cells_area / square:8.1f}  {label_text(driver)} -> {shown or "nothing"}')
    rest = ordered[REBUFFER_ROWS:]
    if rest:
        say(f'{sum(value[0] for _, value in rest):6d} {sum(value[1] for _, value in rest) / square:8.1f}  '
            f'{len(rest)} other pairs')

    # Print the rebuffer cells by the unit that their loads lie in
    say()
    say('Rebuffer cells by load unit (a cell with loads in several units counts in each)')
    reach = collections.defaultdict(lambda: [0, 0])
    for (driver, ends), (cells_count, cells_area) in pairs.items():
        for end in ends:
            reach[end][0] += cells_count
            reach[end][1] += cells_area
    for end in sorted(reach, key=lambda end: -reach[end][0]):
        say(f'{reach[end][0]:6d} {reach[end][1] / square:8.1f}  {label_text(end)}')


# Print the builds side by side

def print_comparison(results):
    say()
    say('Placed area side by side (um2; the last column is the last build minus the first)')
    titles = [os.path.basename(os.path.dirname(os.path.abspath(result['build']))) for result in results]
    header = f'{"group":44} ' + ' '.join(f'{title[:12]:>12}' for title in titles) + f' {"change":>9}'
    say(header)
    say('-' * len(header))
    labels = sorted({label for result in results for label in result['rows']}, key=label_key)
    lines = []
    for label in labels:
        values = [result['rows'][label].placed_area / result['square'] if label in result['rows'] else 0.0
                  for result in results]
        flops = [(result['rows'][label].flops, result['rows'][label].placed_flop_area / result['square'])
                 if label in result['rows'] else (0, 0.0) for result in results]
        lines.append((label_text(label), values, flops))
    kinds = sorted({kind for result in results for kind in result['additions']})
    for kind in kinds:
        values = [result['additions'][kind][1] / result['square'] if kind in result['additions'] else 0.0
                  for result in results]
        lines.append(('added: ' + kind, values, None))
    for title, values, flops in lines:
        say(f'{title:44} ' + ' '.join(f'{value:12.1f}' for value in values) + f' {values[-1] - values[0]:+9.1f}')
    totals = [result['total'] / result['square'] for result in results]
    say('-' * len(header))
    say(f'{"cells and taps":44} ' + ' '.join(f'{value:12.1f}' for value in totals) + f' {totals[-1] - totals[0]:+9.1f}')
    say()
    say('Flops (count and placed um2)')
    totals = [[0, 0.0] for _ in results]
    for title, values, flops in lines:
        if not flops or not any(count for count, _ in flops):
            continue
        for total, (count, flop_area) in zip(totals, flops):
            total[0] += count
            total[1] += flop_area
        say(f'{title:44} ' + ' '.join(f'{count:6d} {flop_area:5.0f}' for count, flop_area in flops)
            + f' {flops[-1][0] - flops[0][0]:+6d} {flops[-1][1] - flops[0][1]:+6.1f}')
    say(f'{"all flops":44} ' + ' '.join(f'{count:6d} {flop_area:5.0f}' for count, flop_area in totals)
        + f' {totals[-1][0] - totals[0][0]:+6d} {totals[-1][1] - totals[0][1]:+6.1f}')


def main():
    parser = argparse.ArgumentParser(description='Split the standard-cell area at placement by unit and by flow step.')
    parser.add_argument('builds', nargs='+', help='build folders holding synth.v and floorplan, global and place DEF')
    parser.add_argument('--lef', default=DEFAULT_LEF_FOLDER, help='folder of the kit\'s LEF files')
    parser.add_argument('--no-check-log', action='store_true',
                        help='do not require the utilization line of the floorplan check in the build\'s logs')
    options = parser.parse_args()

    try:
        say(f'area split: reading LEF files in {options.lef}')
        masters, sites = read_lef_folder(options.lef)
        say(f'area split: {len(masters)} masters')
        results = []
        for build in options.builds:
            result = split_build(build, masters, sites, options)
            print_build(result)

            # Stop at a build whose parts do not add up
            if result['failures']:
                say()
                for failure in result['failures']:
                    say(f'area split: FAIL {build}: {failure}')
                return 1

            say(f'area split: tracing the rebuffer cells of {build}')
            print_rebuffers(result, result['trace']())
            results.append(result)
        if len(results) > 1:
            print_comparison(results)
    except SplitError as error:
        say(f'area split: FAIL {error}')
        return 1
    except (OSError, ValueError, IndexError, KeyError) as error:
        say(f'area split: FAIL {type(error).__name__}: {error}')
        return 1

    say()
    for result in results:
        say(f'area split: PASS {result["build"]}: parts add up to the check\'s '
            f'{result["total"] / result["square"]:.1f} um2 of cells and taps')
    return 0


if __name__ == '__main__':
    sys.exit(main())
