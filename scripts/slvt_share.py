#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist or a database (at most 25%)."""

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

LIMIT_PCT = 25.0
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")

# Taps, fill and decap are physical only and no cells of the design.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

MASTERS = """set block [ord::get_db_block]
foreach inst [$block getInsts] {
  puts "master [[$inst getMaster] getName]"
}
"""


def from_netlist(path):
    counts = collections.Counter()
    with open(path) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match:
                counts[match.group(1)] += 1
    return counts


def from_database(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(MASTERS)
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-db", path, script.name],
                                capture_output=True, text=True, timeout=1800)
    finally:
        os.unlink(script.name)
    if result.returncode:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        return None
    counts = collections.Counter()
    for line in result.stdout.splitlines():
        if line.startswith("master ") and "_ASAP7_75t_" in line:
            counts[line.split()[1]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or database (.odb)")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.design):
        print(f"SLVT FAIL: {arguments.design} does not exist")
        sys.exit(1)

    counts = from_database(arguments.design) if arguments.design.endswith(".odb") else from_netlist(arguments.design)
    if not counts:
        print(f"SLVT FAIL: no standard cells read from {arguments.design}")
        sys.exit(1)

    flavours = collections.Counter()
    for cell, count in counts.items():
        if not PHYSICAL.match(cell):
            flavours[cell.rsplit("_", 1)[1]] += count
    total = sum(flavours.values())
    share = 100.0 * flavours["SL"] / total
    names = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
    print(", ".join(f"{names.get(flavour, flavour)} {count}" for flavour, count in sorted(flavours.items())))
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"SLVT {verdict}: {flavours['SL']} of {total} cells, {share:.2f}% (limit {LIMIT_PCT:.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
