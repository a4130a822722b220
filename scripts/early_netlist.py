#!/usr/bin/env python3
"""Port-only netlist of shofar_smd with its 12 macros, for grid work ahead of synthesis."""

import argparse
import re
from pathlib import Path

MACROS = [
    ("fakeram7_64x256", "stage_ram", 4),
    ("fakeram_256x128", "sort_ram", 4),
    ("fakeregfile_128x64", "table_ram", 4),
]


def ports(source):
    text = re.sub(r"//.*", "", source.read_text())
    header = re.search(r"module\s+shofar_smd\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"{source}: no port list of shofar_smd")
    found = []
    for entry in header[1].split(","):
        words = re.match(r"\s*(input|output)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)\s*$", entry)
        if not words:
            raise SystemExit(f"{source}: cannot read the port '{entry.strip()}'")
        found.append((words[1], words[2] or "", words[3]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=Path, default=Path("rtl/shofar_smd.sv"))
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()

    found = ports(options.rtl)
    lines = ["module shofar_smd ("]
    lines += [f"  {name}," for _, _, name in found[:-1]] + [f"  {found[-1][2]}", ");"]
    lines += [f"  {direction} {width} {name};".replace("  ;", ";") for direction, width, name in found]
    for master, stem, count in MACROS:
        lines += [f"  {master} {stem}_{index} ();" for index in range(count)]
    lines.append("endmodule")

    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text("\n".join(lines) + "\n")
    print(f"{options.out}: {len(found)} ports, {sum(count for *_, count in MACROS)} macros")


if __name__ == "__main__":
    main()
