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
frozen RTL (4942da7) with the flow of 49a1623 and gave SIGNOFF FAIL for both
loads (runs, first full pass of the frozen RTL). Its misses were worked class
by class since, and a second pass of the frozen RTL with those fixes
(`build/flow_v3`, flow of dee010a, runs, closure pass) has reached global
route with func setup +3.6 ps at SS and hold +10.0 ps at FF, no overflow.
Its detailed route was stopped in the second pass, because a clock-wire
estimate had put 2,379 unneeded buffers into the test-mode passes; those
passes were rerun with the fix, and global route from them reads func setup
-8.1 ps at SS (TNS 58 ps) with hold met in every mode at both corners on the
route's parasitics (+4.8 ps FF, +0.8 ps SS in shift), no overflow. That
database has not been routed in detail yet. That pass has not been through sign-off, so the
table below still gives the first pass's sign-off figures, with the second
pass's flow figures where they exist. What changed:

- `scan_enable` is held low in func and bist by the SDC, the 0.5 ns budget on
  it is gone, and capture times its switch against `test_clk`; it has its own
  buffer tree (runs, `scan_enable` held low).
- A repair pass for each test mode at each corner after the clock tree, and
  func once more.
- A balanced clock tree, one LVT buffer throughout (specification, Clocks).
- The outline is set by number, with a 2 um gap between stacked staging macros.
- The functional IR load carries the specification's 68 mW of SRAM power.
- A four-state capture check and the full set of hand-off views (`make views`,
  `make check-views`).

Still open: the ECO's detailed route restarts over the whole block on this
OpenROAD, so the stage stops itself and the repairs it makes on extracted
parasitics (slew, FF hold, test-mode hold at the north inputs) do not reach
the layout yet (runs, ECO stage). `signoff/pending` lists every open item.

| target | bar | measured | run, commit | state |
|---|---|---|---|---|
| sort throughput | at most 538 cycles a pass | 522 (2,612 cycles, 5 passes) | signoff bench, first whole pass (49a1623) | met |
| ingest | at least 98% | 99.2% | same | met |
| pass-through latency | exactly 2 cycles | 2 | same | met |
| bench and coverage | every run passes, 90% of lines and branches | 12 of 12 runs, 17 of 17 items; 99.05% lines, 98.40% branches | same | met |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20; the survivor (a staging macro's BIST address bit inverted) is a listed weakness of the bench, since March C- gives the same result under any fixed reordering of words | same | met |
| equivalence, gate simulation | proved; every run on the netlists | pass on the final netlist | same | met |
| crossings | every crossing listed and of its scheme | 11 of 12 in the first pass (a lockup after a synchronizer's first stage); fixed in 8485976 and restitched in the second pass, not yet signed off | first pass; second pass stitch | open |
| setup, every mode, SS | slack at least 0 | first pass -634 ps (scan_enable); with the new constraints the old layout reads -148.7 ps in func (north inputs) and -1.58 ns in capture (SE fan-out through 23 repair buffers, which the designed SE tree replaces); second pass +3.6 ps func at global route (flow) | first pass; probe; flow_v3 (dee010a) | open |
| hold, every mode and corner | slack at least 0 | first pass -10.5 ps FF, -140 ps SS shift; second pass func +10.0 ps FF, shift -6.3 ps SS at global route on its parasitics (flow, 13 north-input endpoints) | same | open |
| port-register skew | within 50 ps of the mean | first pass 90.8 ps; 57.5 ps on the old layout once scan_enable is held (probe); the balanced tree put port registers within -18 to +25 ps at SS before repair | probe; tree run on 7b45528 | open |
| clock-pin slew | at most 60 ps at TT | first pass 69.6 ps (12 pins); balanced tree 47 ps worst at SS before repair | same | open |
| signal slew | at most 0.32 ns | first pass 218 pins; the ECO's repair takes 238 to 115 on extracted wires but cannot be routed yet | first pass; ECO test on 49a1623 | open |
| routing, DRC, LVS, antennas | clean | first pass 2 M4 markers at stacked staging macros (gap added in b9c5de7, being routed); DRC 0 judged markers on 109 of 544 windows, LVS and antennas pass | first pass | open |
| IR drop, functional peak | at most 2.4% (design budget 2.0%) | 2.02% VDD (14.2 mV) with the SRAMs' 68 mW added, 141.2 mW; 0.02 points over the design budget | signoff power,ir on the first pass's layout (22d1f2f config) | met (budget missed) |
| IR drop, shift peak | at most 2.4% | 0.30% (2.1 mV) | same | met |
| power, functional load | reported | 141.2 mW at TT, 94.9 mW in the SRAMs (estimate) | same | -- |
| SLVT share | at most 25% of cells | 1.01% (934 of 92,171) | own check, final netlist of the first whole pass | met |
| merge compare and select | one cycle, no exception | 3 nodes single-cycle, worst compare slack +96.2 ps | same | met |
| 16 chains within 2%, lockups | own scan shift simulation | 16 chains of 1,207 to 1,208 flops, 339 lockups; shift passed (spread 0.08%) | same | met |
| memory BIST on all 12 SRAMs | own simulation through the ring | passes, and fails as it must with one stuck bit | same | met |
| no unknown control output after reset | own four-state run | passes on the RTL and the final netlist | same | met |
| no unknown captured bit | own four-state capture run | 19,315 bits, none unknown, three seeds | own check, final netlist of the first pass (00a325d) | met |
| skew and insertion | own clock figures | core_clk a flop 40.0 ps off the mean (bar 50), test_clk 40.0 ps (bar 125), utilization 55.34%: pass at the clock tree (placement estimate); first pass failed at 187 ps | clock tree of flow_v3 (d0dfaa8 check) | open until routed |
| hand-off views | GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode | complete, check-views passes; corners ordered on all 2,054 clock-to-output values | make views on the first pass's final database (1b70cfa) | met for that database |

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
