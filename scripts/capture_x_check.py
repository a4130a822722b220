#!/usr/bin/env python3
"""Four-state scan capture of a netlist: no captured bit may unload as unknown."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACROS = ["fakeram7_64x256", "fakeram_256x128", "fakeregfile_128x64"]
CHAINS = 16
GROUPS = 4
LISTED = 40


def fail(message):
    print(f"CAPTURE X FAIL: {message}")
    sys.exit(1)


def netlist_facts(path):
    """Returns the scan port widths and the instance names of a netlist."""
    widths = {}
    instances = set()
    port = re.compile(r"^\s*(input|output)\s+\[(\d+):0\]\s+(scan_in|scan_out)\s*;")
    instance = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as text:
        for line in text:
            match = port.match(line)
            if match:
                widths[match.group(3)] = int(match.group(2)) + 1
                continue
            match = instance.match(line)
            if match:
                instances.add(match.group(1).lstrip("\\"))
    return widths, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="scan_chains.json from the stitch stage")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/dft/capture_x"))
    parser.add_argument("--seed", type=int, default=1, help="seed of the load and the input values")
    parser.add_argument("--skip-load", type=int, metavar="CHAIN",
                        help="leave this chain's scan_in unknown during the load (a run that must fail)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    os.makedirs(arguments.work, exist_ok=True)

    # Chain description against the netlist
    try:
        with open(arguments.chains) as text:
            description = json.load(text)
        chains = sorted(description["chains"], key=lambda chain: chain["chain"])
        if [chain["chain"] for chain in chains] != list(range(CHAINS)):
            fail(f"{arguments.chains} does not describe chains 0 to {CHAINS - 1}")
        for chain in chains:
            if chain["group"] != chain["chain"] // GROUPS:
                fail(f"chain {chain['chain']} is in group {chain['group']}, not {chain['chain'] // GROUPS}")
            if chain["length"] != len(chain["flops"]) or chain["inverting"] != bool(chain["length"] % 2):
                fail(f"chain {chain['chain']} has an inconsistent length or parity")
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read {arguments.chains}: {error}")
    widths, instances = netlist_facts(arguments.netlist)
    for port in ("scan_in", "scan_out"):
        if widths.get(port) != CHAINS:
            fail(f"{arguments.netlist} has {widths.get(port, 'no')} {port} bits for {CHAINS} chains")
    for chain in chains:
        absent = [flop for flop in chain["flops"] if flop not in instances]
        if absent:
            fail(f"chain {chain['chain']}: {len(absent)} flops are not in the netlist, first {absent[0]}")
    flops = sum(chain["length"] for chain in chains)
    print(f"{CHAINS} chains, {flops} flops, lengths {min(c['length'] for c in chains)} to "
          f"{max(c['length'] for c in chains)}")
    table = os.path.join(arguments.work, "chains.txt")
    with open(table, "w") as text:
        for chain in chains:
            text.write(f"{chain['chain']} {chain['group']} {chain['length']} {int(chain['inverting'])}\n")

    # Models and build
    models = os.path.join(arguments.work, "cells.v")
    if subprocess.run([sys.executable, os.path.join(ROOT, "scripts/gate_models.py"), arguments.netlist,
                       "--out", models]).returncode:
        fail("no cell models")
    program = os.path.join(arguments.work, "capture_x.vvp")
    sources = [os.path.join(ROOT, "scripts/capture_x_tb.sv"), models, arguments.netlist]
    sources += [os.path.join(ROOT, f"sim/macros/{macro}.sv") for macro in MACROS]
    build = subprocess.run(["iverilog", "-g2012", "-s", "capture_x_tb", "-o", program, *sources],
                           capture_output=True, text=True)
    if build.returncode:
        print(build.stdout + build.stderr)
        fail("iverilog could not build the simulation")

    # Run
    log = os.path.join(arguments.work, "capture_x.log")
    plusargs = [f"+chains={table}", f"+seed={arguments.seed}"]
    if arguments.skip_load is not None:
        plusargs.append(f"+skip_load={arguments.skip_load}")
    started = time.time()
    try:
        with open(log, "w") as text:
            subprocess.run(["vvp", "-n", program, *plusargs], stdout=text, stderr=subprocess.STDOUT,
                           timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {arguments.timeout} s")
    with open(log) as text:
        lines = text.read().splitlines()

    # Unknown bits by chain, position and flop
    unknown = re.compile(r"^unknown chain (\d+) position (\d+)$")
    found = []
    for line in lines:
        match = unknown.match(line)
        if match:
            found.append((int(match.group(1)), int(match.group(2))))
        elif not line.startswith("CAPTURE X"):
            print(line)
    per_chain = {}
    for number, (chain, position) in enumerate(sorted(found)):
        if not 0 <= position < chains[chain]["length"]:
            fail(f"position {position} is outside chain {chain}")
        per_chain[chain] = per_chain.get(chain, 0) + 1
        if number < LISTED:
            print(f"unknown: chain {chain} position {position} {chains[chain]['flops'][position]}")
    if len(found) > LISTED:
        print(f"... {len(found) - LISTED} more, in chains "
              + ", ".join(f"{chain} ({count})" for chain, count in sorted(per_chain.items())))

    verdict = [line for line in lines if line.startswith("CAPTURE X")]
    if not verdict:
        fail(f"simulation ended without a verdict, see {log}")
    counted = [line for line in lines if line.startswith("unloaded ")]
    if not counted or int(counted[-1].split()[1]) != flops:
        fail(f"the simulation did not unload {flops} bits, see {log}")
    if found or "PASS" not in verdict[-1]:
        fail(verdict[-1].split(": ", 1)[-1])
    print(f"{verdict[-1]}, seed {arguments.seed}, {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
