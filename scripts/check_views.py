#!/usr/bin/env python3
"""Hand-off views against the final database, the netlist and each other."""

import argparse
import hashlib
import mmap
import re
import sys
from pathlib import Path

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
PORT_DECLARATION = re.compile(r'\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|[^\s;]+)\s*;')
WIRE_DECLARATION = re.compile(r'\s*wire\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|[^\s;]+)\s*;')
ASSIGNMENT = re.compile(r'\s*assign\s+(\\\S+\s|[^\s=]+)\s*=')
ALIAS = re.compile(r'\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;')
TIE_CELL = re.compile(r'\s*TIE(?:HI|LO)\w*\s+\S+\s*\(\s*\.[HL]\s*\((\\\S+\s|[^\s)]+)\s*\)\s*\)\s*;')
SDC_CLOCK = re.compile(r'^create_clock\b.*\[get_ports \{([^}]*)\}\]\s*$', re.M)
SDC_PORT_DELAY = re.compile(r'^set_(?:input|output)_delay\b.*\[get_ports \{([^}]*)\}\]\s*$', re.M)
SDC_CASE = re.compile(r'^set_case_analysis\s+\S+\s+\[get_ports \{([^}]*)\}\]\s*$', re.M)
CLOCK_TO_OUTPUT = ('rising_edge', 'falling_edge')
CHECKS = ('setup_rising', 'setup_falling', 'hold_rising', 'hold_falling',
          'recovery_rising', 'recovery_falling', 'removal_rising', 'removal_falling')


class Problems(list):
    def add(self, view, text):
        self.append(f'{view}: {text}')
        print(f'FAIL {view}: {text}')


def plain_name(name):
    return name.strip().replace('\\', '')


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f'{name}[{index}]' for index in range(low, high + 1)]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 22), b''):
            digest.update(block)
    return digest.hexdigest()


def listed(items, limit=5):
    items = sorted(items)
    text = ', '.join(items[:limit])
    return text + (f' and {len(items) - limit} more' if len(items) > limit else '')


# Netlist

def read_netlist(path, top):
    ports = {}
    wires = set()
    aliased = set()
    sources = {}
    constants = set()
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = re.match(rf'\s*module\s+{re.escape(top)}\b', line) is not None
                continue
            if line.startswith('endmodule'):
                break
            match = PORT_DECLARATION.match(line)
            if match:
                for bit in bits(plain_name(match.group(4)), match.group(2), match.group(3)):
                    ports[bit] = match.group(1)
                continue
            match = WIRE_DECLARATION.match(line)
            if match:
                wires.update(bits(plain_name(match.group(3)), match.group(1), match.group(2)))
                continue
            match = TIE_CELL.match(line)
            if match:
                constants.add(plain_name(match.group(1)))
                continue
            match = ALIAS.match(line)
            if match:
                sources[plain_name(match.group(1))] = plain_name(match.group(2))
            match = ASSIGNMENT.match(line)
            if match:
                aliased.add(plain_name(match.group(1)))
    if not inside:
        raise ValueError(f'no module {top}')
    # A port driven through an assign has no net of its own, the driver's net carries it.
    nets = wires | (set(ports) - aliased)
    tied = {port for port in ports if port in constants or sources.get(port) in constants
            or re.fullmatch(r"\d*'[bh][01]", sources.get(port, ''))}
    return ports, nets, tied


# DEF die, in um

def read_die(path):
    units = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r'\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', line)
            if match:
                units = int(match.group(1))
            if line.lstrip().startswith('DIEAREA'):
                numbers = [int(value) for value in re.findall(r'-?\d+', line)]
                xs, ys = numbers[0::2], numbers[1::2]
                if units is None or len(xs) < 2:
                    raise ValueError(f'unreadable DIEAREA: {line.strip()}')
                return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units
            if line.lstrip().startswith('COMPONENTS'):
                break
    raise ValueError('no DIEAREA')


# LEF

def read_lef(path, top):
    size = None
    pins = {}
    pin = None
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[:2] == ['MACRO', top]
                continue
            if words[:2] == ['END', top]:
                if pin is not None:
                    raise ValueError(f'PIN {pin} is not closed')
                break
            if words[0] == 'SIZE':
                size = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN' and pin is None:
                pin = words[1]
                pins[pin] = {'DIRECTION': None, 'USE': 'SIGNAL'}
            elif pin and words[0] in ('DIRECTION', 'USE'):
                pins[pin][words[0]] = words[1]
            elif pin and words[:2] == ['END', pin]:
                pin = None
    if not inside:
        raise ValueError(f'no MACRO {top}')
    return size, pins


# Liberty

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    # write_timing_model ends the cell's area attribute without a semicolon.
    text = re.sub(r'^(\s*\w+\s*:\s*[^;{}\n]*?)\s*$', r'\1;', text, flags=re.M)
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group('file', [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in (';', '}'):
            if token == '}':
                if len(stack) == 1:
                    raise ValueError('unbalanced braces')
                stack.pop()
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ''
        if following == ':':
            end = index + 2
            while end < len(tokens) and tokens[end] not in (';', '}'):
                end += 1
            stack[-1].attributes[token] = ' '.join(tokens[index + 2:end]).strip('"')
            index = end
        elif following == '(':
            end = tokens.index(')', index + 2)
            arguments = [item.strip('"') for item in tokens[index + 2:end] if item != ',']
            if end + 1 < len(tokens) and tokens[end + 1] == '{':
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes[token] = arguments
                index = end + 1
        else:
            raise ValueError(f'unparsed Liberty near {" ".join(tokens[index:index + 4])!r}')
    if len(stack) != 1:
        raise ValueError('unbalanced braces')
    libraries = root.children('library')
    if len(libraries) != 1:
        raise ValueError(f'{len(libraries)} library groups')
    return libraries[0]


def liberty_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == 'pin':
            pins[group.arguments[0]] = group
        elif group.kind == 'bus':
            for pin in group.children('pin'):
                pins[pin.arguments[0]] = pin
    return pins


def first_value(timing, table):
    groups = timing.children(table)
    if not groups:
        return None
    return float(groups[0].attributes['values'][0].split(',')[0])


def arcs(pin, types):
    found = {}
    for timing in pin.children('timing'):
        kind = timing.attributes.get('timing_type')
        if kind in types:
            found[(timing.attributes.get('related_pin'), kind)] = timing
    return found


# SPEF

def read_spef(path):
    design = None
    names = {}
    ports = set()
    nets = set()
    section = None
    digest = hashlib.sha256()
    with open(path) as stream:
        for line in stream:
            if line.startswith('*DATE'):
                continue
            digest.update(line.encode())
            if line.startswith('*D_NET'):
                words = line.split()
                nets.add(names.get(words[1], words[1]))
                section = None
            elif line.startswith('*DESIGN '):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith('*NAME_MAP'):
                section = 'names'
            elif line.startswith('*PORTS'):
                section = 'ports'
            elif section == 'names':
                words = line.split(None, 1)
                if len(words) == 2:
                    names[words[0]] = plain_name(words[1])
            elif section == 'ports':
                words = line.split()
                if len(words) >= 2:
                    ports.add(names.get(words[0], plain_name(words[0])))
    nets = {plain_name(net) for net in nets}
    return design, ports, nets, digest.hexdigest()


# Checks by view

def check_files(view_dir, expected, problems):
    present = {}
    for name in expected:
        path = view_dir / name
        if not path.is_file():
            problems.add(name, 'missing')
        elif path.stat().st_size == 0:
            problems.add(name, 'empty')
        else:
            present[name] = path
    return present


def check_gds(path, top, problems):
    name = top.encode()
    if len(name) % 2:
        name += b'\0'
    with open(path, 'rb') as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[:4] != b'\x00\x06\x00\x02':
            problems.add(path.name, 'does not start with a GDSII header record')
            return
        structure = (4 + len(name)).to_bytes(2, 'big') + b'\x06\x06' + name
        if data.find(structure) < 0:
            problems.add(path.name, f'defines no structure {top}')
            return
    print(f'ok   {path.name}: GDSII with structure {top}')


def check_lef(path, top, die, ports, problems):
    before = len(problems)
    size, pins = read_lef(path, top)
    if size is None:
        problems.add(path.name, f'MACRO {top} has no SIZE')
    elif die is not None and (abs(size[0] - die[0]) > 0.001 or abs(size[1] - die[1]) > 0.001):
        problems.add(path.name, f'SIZE {size[0]} BY {size[1]} differs from the die {die[0]} x {die[1]} um')
    signals = {name: pin['DIRECTION'] for name, pin in pins.items() if pin['USE'] not in ('POWER', 'GROUND')}
    uses = {pin['USE'] for pin in pins.values()}
    if not {'POWER', 'GROUND'} <= uses:
        problems.add(path.name, 'has no power or no ground pin')
    if ports is None:
        problems.add(path.name, 'pins not compared, the netlist is missing or unread')
    elif set(signals) != set(ports):
        problems.add(path.name, f'pins differ from the netlist ports: only in LEF {listed(set(signals) - set(ports))}; '
                                f'only in netlist {listed(set(ports) - set(signals))}')
    else:
        wrong = [name for name, direction in signals.items() if (direction or '').lower() != ports[name]]
        if wrong:
            problems.add(path.name, f'pin directions differ from the netlist: {listed(wrong)}')
    if len(problems) == before:
        print(f'ok   {path.name}: {size[0]} x {size[1]} um, {len(signals)} signal pins')
    return {name for name, pin in pins.items() if pin['USE'] in ('POWER', 'GROUND')}


def check_liberty(path, top, library_name, ports, supplies, problems):
    before = len(problems)
    library = read_liberty(path)
    name = library.arguments[0] if library.arguments else ''
    if name != library_name:
        problems.add(path.name, f'library is {name}, not {library_name}')
    cells = [cell for cell in library.children('cell') if cell.arguments[:1] == [top]]
    if not cells:
        problems.add(path.name, f'has no cell {top}')
        return None
    pins = liberty_pins(cells[0])
    count = sum(len(pin.children('timing')) for pin in pins.values())
    if not pins:
        problems.add(path.name, 'has no pins')
    if not count:
        problems.add(path.name, 'has no timing arcs')
    # The model lists the supplies as plain pins, the netlist has no supply ports.
    signals = set(pins) - supplies
    if ports is not None and signals != set(ports):
        problems.add(path.name, f'pins differ from the netlist ports: only in Liberty {listed(signals - set(ports))}; '
                                f'only in netlist {listed(set(ports) - signals)}')
    voltage = library.attributes.get('nom_voltage', '?')
    temperature = library.attributes.get('nom_temperature', '?')
    if len(problems) == before:
        print(f'ok   {path.name}: {len(pins)} pins, {count} arcs, {voltage} V, {temperature} C')
    return pins


def check_corner_order(mode, corners, libraries, problems):
    # Corners are given slowest first, so every value must fall along the list.
    view = f'Liberty {mode}'
    if len(corners) < 2:
        problems.add(view, 'corner order needs two corners or more')
        return
    if any(libraries.get(corner) is None for corner in corners):
        problems.add(view, 'corner order not judged, a corner is missing or unread')
        return
    slowest = libraries[corners[0]]
    compared = 0
    unordered = []
    closest = None
    for name, pin in sorted(slowest.items()):
        if pin.attributes.get('direction') != 'output':
            continue
        per_corner = [arcs(libraries[corner].get(name, Group('pin', [])), CLOCK_TO_OUTPUT) for corner in corners]
        for key in per_corner[0]:
            if not all(key in found for found in per_corner):
                problems.add(view, f'{name} has its {key[1]} arc from {key[0]} in some corners only')
                continue
            for table in ('cell_rise', 'cell_fall'):
                values = [first_value(found[key], table) for found in per_corner]
                if None in values:
                    continue
                compared += 1
                text = ', '.join(f'{corner} {value:.1f}' for corner, value in zip(corners, values))
                if not all(slow > fast for slow, fast in zip(values, values[1:])):
                    unordered.append(f'{name} {table} ({text} ps)')
                gap = min(slow - fast for slow, fast in zip(values, values[1:]))
                if closest is None or gap < closest[0]:
                    closest = (gap, name, table, values)
    if not compared:
        problems.add(view, 'no clock-to-output arc found in every corner, so the corner order is undecided')
        return
    if unordered:
        problems.add(view, f'{len(unordered)} of {compared} clock-to-output values are not ordered by corner, '
                           f'such as {"; ".join(unordered[:3])}')
        return
    _, name, table, values = closest
    text = ', '.join(f'{corner} {value:.1f}' for corner, value in zip(corners, values))
    print(f'ok   {mode} corner order: {compared} clock-to-output values; closest {name} {table}: {text} ps')
    # One input's setup for the record, which need not fall with the corner
    for name, pin in sorted(slowest.items()):
        setup = [arcs(libraries[corner].get(name, Group('pin', [])), ('setup_rising',)) for corner in corners]
        keys = set.intersection(*(set(found) for found in setup))
        if pin.attributes.get('direction') == 'input' and keys:
            key = sorted(keys)[0]
            values = [first_value(found[key], 'rise_constraint') for found in setup]
            if None not in values:
                text = ', '.join(f'{corner} {value:.1f}' for corner, value in zip(corners, values))
                print(f'     setup of {name} to {key[0]}: {text} ps')
                break


def read_sdc_ports(path):
    text = path.read_text()

    def named(pattern):
        return {plain_name(name) for group in pattern.findall(text) for name in group.split()}

    return named(SDC_CLOCK), named(SDC_PORT_DELAY), named(SDC_CASE)


def check_mode_arcs(mode, corners, libraries, sdc, tied, problems):
    # Every port that the mode's SDC times needs an arc, to a clock port of that mode.
    view = f'Liberty {mode}'
    if sdc is None:
        problems.add(view, f'arcs not judged, the {mode} SDC view is missing or unread')
        return
    if tied is None:
        problems.add(view, 'arcs not judged, the netlist is missing or unread')
        return
    if any(libraries.get(corner) is None for corner in corners):
        problems.add(view, 'arcs not judged, a corner is missing or unread')
        return
    clocks, timed, held = sdc
    if not clocks:
        problems.add(view, f'arcs not judged, the {mode} SDC view creates no clock on a port')
        return
    required = timed - held - tied - clocks
    before = len(problems)
    for corner in corners:
        related = set()
        bare = set()
        for name, pin in libraries[corner].items():
            timings = pin.children('timing')
            related.update(timing.attributes.get('related_pin') for timing in timings
                           if timing.attributes.get('timing_type') in CLOCK_TO_OUTPUT + CHECKS)
            if not timings and name in required:
                bare.add(name)
        if related != clocks:
            problems.add(view, f'{corner} arcs refer to {listed(related) or "no clock"}, '
                               f'but the {mode} clocks are {listed(clocks)}')
        if bare:
            problems.add(view, f'{corner} has no arc on {len(bare)} ports that the {mode} SDC times: {listed(bare)}')
    if len(problems) == before:
        print(f'ok   {mode} arcs: every one of the {len(required)} ports timed in {mode} has arcs at every corner, '
              f'to {listed(clocks)}')


def check_spef(path, top, ports, nets, problems):
    before = len(problems)
    design, spef_ports, spef_nets, digest = read_spef(path)
    if design != top:
        problems.add(path.name, f'design is {design}, not {top}')
    if not spef_nets:
        problems.add(path.name, 'has no nets')
    if ports is not None and spef_ports != set(ports):
        problems.add(path.name, f'ports differ from the netlist: only in SPEF {listed(spef_ports - set(ports))}; '
                                f'only in netlist {listed(set(ports) - spef_ports)}')
    if nets is None:
        problems.add(path.name, 'nets not compared, the netlist is missing or unread')
    else:
        missing = nets - spef_nets
        extra = spef_nets - nets
        if missing:
            problems.add(path.name, f'{len(missing)} netlist nets are not in the SPEF: {listed(missing)}')
        if extra:
            problems.add(path.name, f'{len(extra)} SPEF nets are not in the netlist: {listed(extra)}')
    if len(problems) == before:
        print(f'ok   {path.name}: all {len(spef_nets)} nets of the netlist')
    return digest


CASE = re.compile(r'^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]', re.M)
MODE_PORTS = ('scan_enable', 'test_mode')


def source_cases(path, seen=None):
    """Cases on the mode ports that a constraint file and the project files it sources set."""
    seen = seen or set()
    if path in seen:
        return {}
    seen.add(path)
    text = path.read_text()
    cases = {}
    for line in text.splitlines():
        match = re.match(r'\s*source\s+(flow/\S+)', line)
        if match:
            cases.update(source_cases(Path(match.group(1)), seen))
        match = CASE.match(line)
        if match and match.group(2) in MODE_PORTS:
            cases[match.group(2)] = match.group(1)
    return cases


def check_sdc(path, top, problems, source=None):
    before = len(problems)
    text = path.read_text()
    if not re.search(rf'^current_design\s+{re.escape(top)}\s*$', text, re.M):
        problems.add(path.name, f'no current_design {top}')
    clocks = re.findall(r'^create_clock\b', text, re.M)
    if not clocks:
        problems.add(path.name, 'creates no clock')
    cases = {}
    if source is not None:
        if not source.is_file():
            problems.add(path.name, f'its source {source} is missing')
        else:
            expected = source_cases(source)
            cases = {port: value for value, port in CASE.findall(text) if port in MODE_PORTS}
            if cases != expected:
                problems.add(path.name, f'mode cases {cases or "none"}, the source sets {expected or "none"}')
    if len(problems) == before:
        shown = ', '.join(f'{port} {value}' for port, value in sorted(cases.items())) or 'no case'
        print(f'ok   {path.name}: create_clock {len(clocks)}, {shown}, {text.count(chr(10))} lines')


def check_manifest(path, present, problems):
    listed_files = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 4 and re.fullmatch(r'[0-9a-f]{16}', words[3]):
            listed_files[words[0]] = words[3]
    before = len(problems)
    for name, view in present.items():
        if name not in listed_files:
            problems.add(path.name, f'does not list {name}')
        elif not sha256(view).startswith(listed_files[name]):
            problems.add(path.name, f'{name} has changed since the manifest was written')
    if len(problems) == before:
        print(f'ok   {path.name}: lists the {len(present)} views with their hashes')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('view_dir', type=Path)
    parser.add_argument('--def', dest='def_file', type=Path, required=True, help='DEF of the final database')
    parser.add_argument('--top', default='shofar_smd')
    parser.add_argument('--corners', nargs='+', default=['slow', 'typical', 'fast'], help='slowest first')
    parser.add_argument('--modes', nargs='+', default=['func', 'bist', 'shift', 'capture'], help='modes with an SDC')
    parser.add_argument('--timing-modes', nargs='+', default=['func', 'shift', 'capture'], help='modes with a Liberty')
    parser.add_argument('--constraints', type=Path, default=Path('flow/constraints'), help='source SDC of each mode')
    options = parser.parse_args()
    top = options.top
    problems = Problems()

    # Presence
    expected = [f'{top}.gds', f'{top}.lef', f'{top}.v']
    expected += [f'{top}_{corner}.spef' for corner in options.corners]
    expected += [f'{top}_{mode}_{corner}.lib' for mode in options.timing_modes for corner in options.corners]
    expected += [f'{top}_{mode}.sdc' for mode in options.modes]
    present = check_files(options.view_dir, expected + ['manifest.txt'], problems)

    def guarded(view, action, *arguments):
        if view not in present:
            return None
        try:
            return action(present[view], *arguments)
        except Exception as error:
            problems.add(view, f'could not be read: {error}')
            return None

    # Netlist and die, the references for the rest
    ports = nets = tied = die = None
    netlist = guarded(f'{top}.v', read_netlist, top)
    if netlist:
        ports, nets, tied = netlist
        if not ports:
            problems.add(f'{top}.v', f'module {top} has no ports')
        else:
            print(f'ok   {top}.v: {len(ports)} ports, {len(nets)} nets')
    try:
        die = read_die(options.def_file)
    except Exception as error:
        problems.add(options.def_file.name, f'no die read from the database DEF: {error}')

    # Layout views
    guarded(f'{top}.gds', check_gds, top, problems)
    supplies = guarded(f'{top}.lef', check_lef, top, die, ports, problems) or set()

    # Timing models, by mode
    for mode in options.timing_modes:
        libraries = {corner: guarded(f'{top}_{mode}_{corner}.lib', check_liberty, top, f'{top}_{mode}_{corner}',
                                     ports, supplies, problems)
                     for corner in options.corners}
        check_corner_order(mode, options.corners, libraries, problems)
        sdc = guarded(f'{top}_{mode}.sdc', read_sdc_ports) if mode in options.modes else None
        check_mode_arcs(mode, options.corners, libraries, sdc, tied, problems)

    # Parasitics
    digests = {corner: guarded(f'{top}_{corner}.spef', check_spef, top, ports, nets, problems)
               for corner in options.corners}
    if None not in digests.values() and len(set(digests.values())) != 1:
        problems.add('SPEF', 'the corners are not one extraction, as the manifest says they are')

    # Constraints and manifest
    for mode in options.modes:
        guarded(f'{top}_{mode}.sdc', check_sdc, top, problems, options.constraints / f'{mode}.sdc')
    guarded('manifest.txt', check_manifest, {name: path for name, path in present.items() if name != 'manifest.txt'},
            problems)

    if problems:
        print(f'views FAIL: {len(problems)} problem{"s" if len(problems) > 1 else ""} in {options.view_dir}')
        return 1
    print(f'views PASS: {len(expected)} views in {options.view_dir}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
