#!/usr/bin/env python3
"""Port table of the interface document against a netlist's top module."""

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r'^``(\w+)``\s+(in|out|inout)\s+(\d+)(\s|$)')
PORT = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;')
DIRECTIONS = {'in': 'input', 'out': 'output', 'inout': 'inout'}


def document_ports(path):
    lines = Path(path).read_text().splitlines()
    try:
        start = lines.index('Ports')
    except ValueError:
        raise SystemExit(f'INTERFACE FAIL: {path} has no Ports section')
    ports = {}
    rules = 0
    for line in lines[start + 2:]:
        if line.startswith('=' * 10):
            rules += 1
            if rules == 3:
                break
            continue
        if rules != 2 or not line.strip():
            continue
        match = ROW.match(line)
        if match:
            ports[match.group(1)] = (DIRECTIONS[match.group(2)], int(match.group(3)))
        elif line.startswith('``'):
            raise SystemExit(f'INTERFACE FAIL: unparsed port row: {line.strip()}')
    if rules != 3 or not ports:
        raise SystemExit(f'INTERFACE FAIL: the port table of {path} could not be read')
    return ports


def netlist_ports(path, top):
    ports = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = re.match(rf'\s*module\s+{re.escape(top)}\b', line) is not None
                continue
            if line.startswith('endmodule'):
                break
            match = PORT.match(line)
            if match:
                width = 1 if match.group(2) is None else abs(int(match.group(2)) - int(match.group(3))) + 1
                ports[match.group(4)] = (match.group(1), width)
    if not inside:
        raise SystemExit(f'INTERFACE FAIL: {path} has no module {top}')
    if not ports:
        raise SystemExit(f'INTERFACE FAIL: no ports read from {path}')
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--document', default='doc/interface.rst')
    parser.add_argument('--top', default='shofar_smd')
    options = parser.parse_args()

    documented = document_ports(options.document)
    built = netlist_ports(options.netlist, options.top)
    problems = []
    for name in sorted(set(documented) | set(built)):
        if name not in built:
            problems.append(f'{name} is in the document only')
        elif name not in documented:
            problems.append(f'{name} is in the netlist only')
        elif documented[name] != built[name]:
            problems.append(f'{name} is {documented[name][0]} [{documented[name][1]}] in the document, '
                            f'{built[name][0]} [{built[name][1]}] in the netlist')
    for problem in problems:
        print(f'FAIL {problem}')
    bits = sum(width for _, width in built.values())
    if problems:
        print(f'INTERFACE FAIL: {len(problems)} of {len(built)} ports differ')
        return 1
    print(f'INTERFACE PASS: {len(built)} ports ({bits} bits) of {options.netlist} '
          f'match the table in {options.document}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
