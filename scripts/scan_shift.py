#!/usr/bin/env python3
"""Scan shift simulation of a netlist through the chains that scan_stitch.tcl wrote."""

import argparse
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACROS = ["fakeram7_64x256", "fakeram_256x128", "fakeregfile_128x64"]
CHAINS = 16
GROUPS = 4


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="scan_chains.json from the stitch stage")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/dft/scan"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    os.makedirs(arguments.work, exist_ok=True)

    # Chain description
    try:
        with open(arguments.chains) as text:
            description = json.load(text)
        chains = sorted(description["chains"], key=lambda chain: chain["chain"])
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {arguments.chains}: {error}")
    if [chain["chain"] for chain in chains] != list(range(CHAINS)):
        fail(f"{arguments.chains} does not describe chains 0 to {CHAINS - 1}")
    for chain in chains:
        if chain["group"] != chain["chain"] // GROUPS:
            fail(f"chain {chain['chain']} is in group {chain['group']}, not {chain['chain'] // GROUPS}")
        if chain["length"] != len(chain["flops"]) or chain["inverting"] != bool(chain["length"] % 2):
            fail(f"chain {chain['chain']} has an inconsistent length or parity")
    lengths = [chain["length"] for chain in chains]
    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
    print(f"chain lengths {min(lengths)} to {max(lengths)}, spread {spread:.2f}%")
    if spread > 2.0:
        fail(f"chain lengths spread {spread:.2f}%, more than 2%")
    table = os.path.join(arguments.work, "chains.txt")
    with open(table, "w") as text:
        for chain in chains:
            text.write(f"{chain['chain']} {chain['group']} {chain['length']} {int(chain['inverting'])}\n")

    # Models and build
    models = os.path.join(arguments.work, "cells.v")
    if subprocess.run([sys.executable, os.path.join(ROOT, "scripts/gate_models.py"), arguments.netlist,
                       "--out", models]).returncode:
        fail("no cell models")
    program = os.path.join(arguments.work, "scan_shift.vvp")
    sources = [os.path.join(ROOT, "scripts/scan_shift_tb.sv"), models, arguments.netlist]
    sources += [os.path.join(ROOT, f"sim/macros/{macro}.sv") for macro in MACROS]
    build = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", program, *sources],
                           capture_output=True, text=True)
    if build.returncode:
        print(build.stdout + build.stderr)
        fail("iverilog could not build the simulation")

    # Run
    log = os.path.join(arguments.work, "scan_shift.log")
    started = time.time()
    try:
        with open(log, "w") as text:
            subprocess.run(["vvp", "-n", program, f"+chains={table}"], stdout=text, stderr=subprocess.STDOUT,
                           timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {arguments.timeout} s")
    with open(log) as text:
        lines = text.read().splitlines()
    for line in lines:
        if not line.startswith("SCAN SHIFT"):
            print(line)
    verdict = [line for line in lines if line.startswith("SCAN SHIFT")]
    if not verdict or "PASS" not in verdict[-1]:
        fail(verdict[-1].split(": ", 1)[-1] if verdict else f"simulation ended without a verdict, see {log}")
    print(f"{verdict[-1]}, spread {spread:.2f}%, {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
