#!/usr/bin/env python3
"""Memory BIST through the ring on a netlist: a clean run, and a run with one stuck SRAM bit."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACROS = ["fakeram7_64x256", "fakeram_256x128", "fakeregfile_128x64"]

# BIST_RESULT bit of each macro instance, and the name of its read port
RESULT_BITS = [
    (r"u_binner\.u_bucket_stage\.u_datapath\.g_macro\[(\d)\]\.u_sram\.u_macro", 0, "rd_out"),
    (r"u_sort_engine\.g_buffer\[(\d)\]\.u_sram\.u_macro", 4, "rd_out"),
    (r"u_duplicate_mark\.table_way\[(\d)\]\.u_table\.u_macro", 8, "rdata_out"),
]


def fail(message):
    print(f"BIST FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="netlist; the RTL of --design if left out")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="RTL file list")
    parser.add_argument("--stuck", default="u_sort_engine.g_buffer[1].u_sram.u_macro",
                        help="macro instance that gets the stuck bit")
    parser.add_argument("--stuck-bit", type=int, default=37, help="read data bit stuck at 0")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/dft/bist"))
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    if arguments.netlist:
        if not os.path.isfile(arguments.netlist):
            fail(f"{arguments.netlist} does not exist")
        sources = [arguments.netlist]
    else:
        base = os.path.dirname(os.path.abspath(arguments.design))
        with open(arguments.design) as text:
            sources = [os.path.join(base, path) for path in json.load(text)["files"]]

    # Stuck bit
    expected = None
    for pattern, base, port in RESULT_BITS:
        match = re.fullmatch(pattern, arguments.stuck)
        if match:
            expected = 1 << (base + int(match.group(1)))
            read_port = port
    if expected is None:
        fail(f"{arguments.stuck} is not one of the 12 macro instances")
    path = f"\\{arguments.stuck} " if arguments.netlist else arguments.stuck
    if arguments.netlist:
        with open(arguments.netlist) as text:
            if not any(f"\\{arguments.stuck} " in line for line in text):
                fail(f"{arguments.stuck} is not in {arguments.netlist}")
    with open(os.path.join(arguments.work, "bist_fault.svh"), "w") as text:
        text.write(f"      force dut.{path}.{read_port}[{arguments.stuck_bit}] = 1'b0;\n")

    # Build once, run twice
    models = os.path.join(arguments.work, "cells.v")
    if subprocess.run([sys.executable, os.path.join(ROOT, "scripts/gate_models.py"), *sources,
                       "--out", models]).returncode:
        fail("no cell models")
    program = os.path.join(arguments.work, "bist.vvp")
    macros = [os.path.join(ROOT, f"sim/macros/{macro}.sv") for macro in MACROS]
    build = subprocess.run(["iverilog", "-g2012", "-s", "bist_tb", "-I", arguments.work, "-o", program,
                            os.path.join(ROOT, "scripts/bist_tb.sv"), *sources, *macros, models],
                           capture_output=True, text=True)
    if build.returncode:
        print("\n".join(line for line in (build.stdout + build.stderr).splitlines()
                        if "sorry: constant selects" not in line))
        fail("iverilog could not build the simulation")

    failed = []
    started = time.time()
    for name, plusargs in (("clean", ["+expected=000"]),
                           ("stuck", ["+stuck", f"+expected={expected:03x}"])):
        log = os.path.join(arguments.work, f"{name}.log")
        try:
            with open(log, "w") as text:
                subprocess.run(["vvp", "-n", program, *plusargs], stdout=text, stderr=subprocess.STDOUT,
                               timeout=3600)
        except subprocess.TimeoutExpired:
            failed.append(f"{name} run timed out")
            continue
        with open(log) as text:
            lines = text.read().splitlines()
        for line in lines:
            if line.startswith(("error", "BIST_RESULT")):
                print(f"{name}: {line}")
        verdicts = [line for line in lines if line.startswith("BIST ")]
        verdict = verdicts[-1] if verdicts else "no verdict"
        print(f"{name}: {verdict}")
        if "PASS" not in verdict:
            failed.append(f"{name} run")
    if failed:
        fail(", ".join(failed))
    print(f"BIST PASS: 12 macros pass, and a stuck bit in {arguments.stuck} sets BIST_RESULT {expected:03x}, "
          f"{time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
