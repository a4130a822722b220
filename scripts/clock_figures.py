#!/usr/bin/env python3
"""Utilization, and insertion delay and skew per clock, from a database with a built clock tree."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# core_clk and ring_clk are read in func, test_clk and the ring root's test
# clock in shift. Every flip-flop must lie within 5% of its clock's period
# of the clock's mean arrival, the balance that the specification asks of
# the whole core tree.
MODES = ["func", "shift"]
OFF_MEAN_PCT = 5.0


def fail(message):
    print(f"CLOCK FIGURES FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("--threads", default="3")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.database):
        fail(f"{arguments.database} does not exist")

    rows = []
    utilization = None
    for mode in MODES:
        environment = dict(os.environ, CHECK_MODE=mode, THREADS=arguments.threads)
        try:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", arguments.threads,
                                     "-db", os.path.abspath(arguments.database), "scripts/clock_figures.tcl"],
                                    cwd=ROOT, env=environment, capture_output=True, text=True, timeout=3600)
        except subprocess.TimeoutExpired:
            fail(f"openroad ran past an hour in mode {mode}")
        lines = result.stdout.splitlines()
        if result.returncode or not any(line.startswith("UTILIZATION") for line in lines):
            print("\n".join(line for line in (result.stdout + result.stderr).splitlines()[-30:]))
            fail(f"openroad stopped in mode {mode}")
        for line in lines:
            if line.startswith("mode "):
                print(line)
            elif line.startswith("UTILIZATION"):
                utilization = float(line.split()[1])
            elif line.startswith("NO TREE"):
                print(f"utilization {utilization:.2f}%")
                fail("the database has no clock tree, so there is no insertion delay or skew to measure")
            elif line.startswith("CLOCK "):
                rows.append((mode, line.split()))

    print(f"utilization {utilization:.2f}% (cells and macros over the core)")
    print(f"{'clock':14} {'mode':6} {'flops':>6} {'insertion min/mean/max ps':>27} {'skew ps':>8} {'off mean':>9} {'bar':>6}")
    misses = []
    for mode, words in rows:
        name = words[1]
        figures = dict(word.split("=") for word in words[2:])
        if figures["registers"] == "0":
            misses.append(f"{name} reaches no flip-flop in {mode}")
            continue
        figures = {key: float(value) for key, value in figures.items()}
        off = figures["off_mean"]
        bar = figures["period"] * OFF_MEAN_PCT / 100
        print(f"{name:14} {mode:6} {figures['registers']:6.0f} {figures['insertion_min']:8.1f} "
              f"{figures['insertion_mean']:8.1f} {figures['insertion_max']:8.1f} {figures['skew']:8.1f} "
              f"{off:9.1f} {bar:6.1f}")
        if off > bar:
            misses.append(f"{name} has a flop {off:.1f} ps off its mean arrival, over {bar:.1f} ps")
    if misses:
        fail("; ".join(misses))
    print(f"CLOCK FIGURES PASS: {len(rows)} clocks balanced within {OFF_MEAN_PCT:.0f}% of their periods, "
          f"utilization {utilization:.2f}%")


if __name__ == "__main__":
    main()
