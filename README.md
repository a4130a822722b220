# Shofar-SMD

`shofar_smd` is one memory channel's coordinate sorter and duplicate marker,
hardened as a single ASAP7 block at 1.0 GHz. Records come in from the west and
are binned into 64 coordinate buckets, which a DMA engine stores and returns
whole. Each bucket is merge-sorted in on-chip buffers, checked for duplicate
pairs and sent out east with the losers' indices. The memory channel's 528-bit
read bus passes through the block in exactly two cycles. The die carries two
copies, one per channel.

![placed block](runs/3_place.png)

The block is **not signed off**. The table below gives the measured figures
and the run that made each.

| target | bar | measured | run, commit | state |
|---|---|---|---|---|
| sort throughput | at most 538 cycles a pass | 522 (2,612 cycles, 5 passes) | bench workload, cf8768e | met |
| ingest | at least 98% | 99.3% | bench workload, cf8768e | met |
| pass-through latency | exactly 2 cycles | 2 | bench workload, cf8768e | met |
| bench, coverage, mutants | every run passes, 90% lines and branches, 85% and 70% of mutants | 12 of 12 runs; 99.0% lines, 98.1% branches; 29 of 30 and 19 of 20 | signoff, cf8768e | met |
| setup, func and bist, SS | slack at least 0 after routing | -26.6 ps at placement | placement at K = 4, 467d33a | open |
| hold, every mode, SS and FF | slack at least 0 | +10.8 ps at placement, ideal clocks | placement at K = 4, 467d33a | open |
| IR drop, both peaks | at most 2.4% at the peak load | 1.51% VDD, 1.71% VSS, early estimate | early static IR analysis | open |
| SLVT share | at most 25% of cells | 0% at placement | placement at K = 4, 467d33a | open |
| merge compare and select | one cycle, no exception | not run on the final netlist | | open |
| 16 chains within 2%, lockups | own scan simulation | not run on the final netlist | | open |
| memory BIST on all 12 SRAMs | own simulation through the ring | not run on the final netlist | | open |

Figures that rest on the fakeram views (SRAM timing and power) are estimates.

## Layout

- `rtl/` SystemVerilog, one module per file
- `sim/macros/` simulation models of the SRAMs
- `model/`, `tb/` reference model and self-checking testbench
- `flow/` Tcl flow by stage, constraints by mode in `flow/constraints/`
- `signoff/` sign-off configuration, locked limits, power loads, bump sources
- `scripts/` the project's own checks and the scripts they use
- `doc/` specification, interface, unit notes, flow, test, integration notes, design review
- `runs/` run table and records

## Use

The tools are those of the machine: Yosys with read_slang, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, the ASAP7 platform under `$FLOW_HOME`, and
the `signoff` command, which is the project's sign-off.

```
make ci          # the test command: bench, mutants, flow through placement, early sign-off, floorplan check
make place       # flow through placement in build/flow
make signoff     # the whole block from a clean checkout, both power loads and the own checks
```
