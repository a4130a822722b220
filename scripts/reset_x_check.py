#!/usr/bin/env python3
"""Four-state Icarus run: no control output is unknown after reset, on the RTL and a netlist."""

import argparse
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACROS = ["fakeram7_64x256", "fakeram_256x128", "fakeregfile_128x64"]


def run(name, sources, work):
    """Builds and runs one simulation, and returns its verdict line or None."""
    models = os.path.join(work, f"{name}_cells.v")
    if subprocess.run([sys.executable, os.path.join(ROOT, "scripts/gate_models.py"), *sources,
                       "--out", models]).returncode:
        return None
    program = os.path.join(work, f"{name}.vvp")
    macros = [os.path.join(ROOT, f"sim/macros/{macro}.sv") for macro in MACROS]
    build = subprocess.run(["iverilog", "-g2012", "-s", "reset_x_tb", "-o", program,
                            os.path.join(ROOT, "scripts/reset_x_tb.sv"), *sources, *macros, models],
                           capture_output=True, text=True)
    problems = [line for line in (build.stdout + build.stderr).splitlines() if "sorry: constant selects" not in line]
    if build.returncode:
        print("\n".join(problems))
        return None
    log = os.path.join(work, f"{name}.log")
    try:
        with open(log, "w") as text:
            subprocess.run(["vvp", "-n", program], stdout=text, stderr=subprocess.STDOUT, timeout=3600)
    except subprocess.TimeoutExpired:
        return None
    with open(log) as text:
        lines = text.read().splitlines()
    for line in lines:
        if line.startswith("error"):
            print(f"{name}: {line}")
    verdicts = [line for line in lines if line.startswith("RESET X")]
    return verdicts[-1] if verdicts else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="RTL file list")
    parser.add_argument("--netlist", help="a netlist to check as well")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/dft/reset_x"))
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    with open(arguments.design) as text:
        design = json.load(text)
    base = os.path.dirname(os.path.abspath(arguments.design))
    runs = [("rtl", [os.path.join(base, path) for path in design["files"]])]
    if arguments.netlist:
        if not os.path.isfile(arguments.netlist):
            print(f"RESET X FAIL: {arguments.netlist} does not exist")
            sys.exit(1)
        runs.append(("netlist", [arguments.netlist]))

    failed = []
    started = time.time()
    for name, sources in runs:
        verdict = run(name, sources, arguments.work)
        print(f"{name}: {verdict or 'no verdict, the simulation did not build or finish'}")
        if not verdict or "PASS" not in verdict:
            failed.append(name)
    if failed:
        print(f"RESET X FAIL: {', '.join(failed)}")
        sys.exit(1)
    print(f"RESET X PASS: {', '.join(name for name, _ in runs)}, {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
