# Shofar-SMD

`shofar_smd` is one memory channel's coordinate sorter and duplicate marker,
hardened as a single ASAP7 block at 1.0 GHz. Records come in from the west and
are binned into 64 coordinate buckets, which a DMA engine stores and returns
whole. Each bucket is merge-sorted in on-chip buffers, checked for duplicate
pairs and sent out east with the losers' indices. The memory channel's 528-bit
read bus passes through the block in exactly two cycles. The die carries two
copies, one per channel.

![routed block, rerun of 4942da7 with the flow of b5bbbee](runs/5_route_b5bbbee.png)

The block is **not signed off**. The first whole sign-off pass ran on the
frozen RTL (4942da7) with the flow of 49a1623, from synthesis to GDS, with
the routed database finished as it stood, because the ECO's detailed
route restarted over the whole block and was stopped (runs, first full pass
of the frozen RTL). `signoff run` gave SIGNOFF FAIL for both loads:
stale pending rows aside, the misses are setup on the `scan_enable`
fan-out (-634 ps at SS), hold at FF and in the test modes, port-register
skew, slew, two router markers and one synchronizer crossing. The shift load
read the same misses, with IR drop at 0.30%. The RTL is frozen
at 4942da7 (outline in the specification, Floorplan); from then on an RTL
change needs a reason from a report, a review or a failing test, written in
its commit, and CI runs coverage beside the bench and mutants. Since the
pass, e02a0c6 made the clock gates LVT and kept the tree's buffers from
repair, which took global route from -101.8 ps to -57.7 ps at SS (flow's
figure, not routed), and 8485976 keeps lockups off synchronizer first
stages, and 7b45528 gives the `scan_enable` fan-out a setup check in the flow (its clock-tree stage then read -398 ps at SS with TNS -3,271 ns, so that fan-out needs a designed buffer tree); none of these is in the sign-off figures below. The table gives the
measured figures and the run that made each; `signoff/pending` lists every
open item.

| target | bar | measured | run, commit | state |
|---|---|---|---|---|
| sort throughput | at most 538 cycles a pass | 522 (2,612 cycles, 5 passes) | signoff bench, first whole pass (49a1623) | met |
| ingest | at least 98% | 99.2% | same | met |
| pass-through latency | exactly 2 cycles | 2 | same | met |
| bench and coverage | every run passes, 90% of lines and branches | 12 of 12 runs, 17 of 17 items; 99.05% lines, 98.40% branches | same | met |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20; the survivor (a staging macro's BIST address bit inverted) is a listed weakness of the bench, since March C- gives the same result under any fixed reordering of words | same | met |
| equivalence, gate simulation | proved; every run on the netlists | pass on the final netlist | same | met |
| crossings | every crossing listed and of its scheme | 11 of 12; the acknowledge synchronizer's first stage feeds a lockup latch | same | open (fixed in 8485976, not rebuilt) |
| setup, every mode, SS | slack at least 0 | -634 ps in func and bist (scan_enable fan-out), +722 ps shift, +318 ps capture | same | open |
| hold, every mode and corner | slack at least 0 | -10.5 ps FF in func and bist; -140 ps SS in shift and capture | same | open |
| port-register skew | within 50 ps of the mean | 90.8 ps at SS (4 of 2,215 registers) | same | open |
| clock-pin slew | at most 60 ps at TT | 69.6 ps (12 pins) | same | open |
| signal slew | at most 0.32 ns | 218 pins over at SS, worst 668 ps | same | open |
| routing, DRC, LVS, antennas | clean | 2 M4 spacing markers at stacked staging macros; DRC 0 judged markers on 109 of 544 windows, LVS and antennas pass | same | open |
| IR drop, functional peak | at most 2.4% | 1.06% (7.4 mV) | same | met |
| IR drop, shift peak | at most 2.4% | 0.30% (2.1 mV) | signoff, shift load of the first whole pass (49a1623) | met |
| power, functional load | reported | 73.2 mW at TT, 26.9 mW of it in the SRAMs (estimate) | same | -- |
| SLVT share | at most 25% of cells | 1.01% (934 of 92,171) | own check, final netlist of the first whole pass | met |
| merge compare and select | one cycle, no exception | 3 nodes single-cycle, worst compare slack +96.2 ps | same | met |
| 16 chains within 2%, lockups | own scan shift simulation | 16 chains of 1,207 to 1,208 flops, 339 lockups; shift passed (spread 0.08%) | same | met |
| memory BIST on all 12 SRAMs | own simulation through the ring | passes, and fails as it must with one stuck bit | same | met |
| no unknown control output after reset | own four-state run | passes on the RTL and the final netlist | same | met |
| skew and insertion | own clock figures | core_clk skew 283.3 ps, a flop 187.3 ps off the mean; utilization 54.66% | same | open |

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
make ci          # the test command: bench, mutants, coverage, flow through placement, early sign-off, floorplan check
make place       # flow through placement in build/flow
make signoff     # the whole block from a clean checkout, both power loads and the own checks
```
