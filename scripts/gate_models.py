#!/usr/bin/env python3
"""Zero-delay Verilog models of the kit cells that a netlist instantiates."""

import argparse
import glob
import os
import re
import subprocess
import sys

KIT_LIBERTY = "platforms/asap7/lib/NLDM/asap7sc7p5t_{family}_{vt}_SS_nldm_*.lib*"
FAMILIES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")

# Liberty describes the clock gate by a state table, which read_liberty skips,
# so the gate is written here. Its latch opens while CLK is low.
CLOCK_GATE = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def cells_in(sources):
    cells = set()
    for source in sources:
        with open(source) as text:
            for line in text:
                match = INSTANCE.match(line)
                if match and "_ASAP7_" in match.group(1):
                    cells.add(match.group(1))
    return cells


def kit_modules(flow_home, work):
    libraries = []
    for family in FAMILIES:
        for vt in THRESHOLDS:
            found = sorted(glob.glob(os.path.join(flow_home, KIT_LIBERTY.format(family=family, vt=vt))))
            if not found:
                sys.exit(f"no Liberty for {family} {vt} under {flow_home}")
            libraries.append(found[-1])
    output = os.path.join(work, "kit_cells.v")
    commands = "; ".join(f"read_liberty -ignore_miss_func {library}" for library in libraries)
    commands += f"; write_verilog -noattr {output}"
    environment = dict(os.environ, TMPDIR="/tmp", TERM="xterm")
    subprocess.run(["yosys", "-q", "-p", commands], check=True, env=environment)
    modules = {}
    name = None
    lines = []
    with open(output) as text:
        for line in text:
            if line.startswith("module "):
                name = line.split()[1].split("(")[0]
                lines = []
            if name:
                lines.append(line)
            if line.startswith("endmodule") and name:
                modules[name] = "".join(lines)
                name = None
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+", help="netlists or RTL files")
    parser.add_argument("--out", required=True, help="models file to write")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("FLOW_HOME is not set")
    used = cells_in(arguments.netlist)

    work = os.path.dirname(os.path.abspath(arguments.out))
    os.makedirs(work, exist_ok=True)
    modules = kit_modules(flow_home, work)

    # Physical cells (taps, fill, decap) have no function and no signal pins.
    written = []
    missing = []
    for cell in sorted(used):
        if cell.startswith("ICG"):
            written.append(CLOCK_GATE.format(name=cell))
        elif cell in modules:
            written.append(modules[cell])
        elif re.match(r"^(TAPCELL|FILLER|DECAP)", cell):
            written.append(f"module {cell} ();\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        sys.exit("no model for " + " ".join(missing))
    with open(arguments.out, "w") as text:
        text.write("`timescale 1ns/1ps\n")
        text.write("\n".join(written))
    print(f"{len(written)} cell models in {arguments.out}")


if __name__ == "__main__":
    main()
