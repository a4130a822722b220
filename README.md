# Shofar-SMD

`shofar_smd` is one memory channel's coordinate sorter and duplicate marker,
hardened as a single ASAP7 block at 1.0 GHz. Records come in from the west and
are binned into 64 coordinate buckets, which a DMA engine stores and returns
whole. Each bucket is merge-sorted in on-chip buffers, checked for duplicate
pairs and sent out east with the losers' indices. The memory channel's 528-bit
read bus passes through the block in exactly two cycles. The die carries two
copies, one per channel.

![routed block, third pass (flow 51a24dd, ECO e4136b1)](runs/5_route_51a24dd.png)

The block is **not signed off**. The frozen RTL (4942da7) was built again
from synthesis with the committed flow (runs, closure pass 51a24dd): global
route without overflow, a clean detailed route, and an ECO that repairs by
threshold-voltage swaps alone, since this router reroutes the whole block
for any ECO that needs new wires. `make signoff` on that database (started
at e4136b1 with the side-by-side sign-off rule committed next, in 51436ec) gave
SIGNOFF FAIL for both loads (22 checks passed in each, record in
`runs/signoff.csv`). Setup and hold are met in every mode and corner (worst
+3.6 ps and +5.6 ps), and the clocks, crossings, routing and record checks
pass: each of them failed only because its pending row had nothing left
under it, and those rows are gone. What stays open:

- signal slew: 62 pins over 0.32 ns at SS, worst 508.8 ps, on nets of
  synthesis BUFx2 drivers with ten loads that the repair at global route
  passed on its estimate;
- the `rtl` check: 50 registers of the duplicate marker's output FIFO differ
  from the RTL in its comparison, while equivalence with the synthesised
  netlist, gate simulation and the bench pass; cause not found;
- the project's clock figures: a `core_clk` flop 100.0 ps off the mean
  arrival against 50 ps;
- the functional IR drop, 2.03%, under the 2.4% limit but over the 2.0%
  design budget.

`signoff/pending` lists every open item with its figure and cause.

| target | bar | measured | run, commit | state |
|---|---|---|---|---|
| sort throughput | at most 538 cycles a pass | 522 (2,612 cycles, 5 passes) | signoff bench, third-pass sign-off (e4136b1) | met |
| ingest | at least 98% | 99.2% | same | met |
| pass-through latency | exactly 2 cycles | 2 | same | met |
| bench and coverage | every run passes, 90% of lines and branches | 17 of 17 bench items, coverage 3 of 3 | same | met |
| mutants | 26 of 30, 14 of 20 in control | pass (one survivor, a staging macro's BIST address bit inverted: March C- gives the same result under any fixed reordering of words) | same | met |
| equivalence, gate simulation | final netlist equal to the synthesised one; every run on the netlists | equiv 6 of 6, gatesim 24 of 24 | same | met |
| final netlist against the RTL | rtl check | 50 registers of the duplicate marker's output FIFO differ, 3 undecided | same | open |
| crossings | every crossing listed and of its scheme | all pass; the lockup after a synchronizer's first stage is gone | same | met |
| setup, every mode, SS/TT/FF | slack at least 0 | met, worst +3.6 ps; flow's own reading after the ECO +3.6 ps func at SS | same; runs, closure pass 51a24dd | met |
| hold, every mode and corner | slack at least 0 | met, worst +5.6 ps; flow's own reading +7.0 ps func at FF, +5.8 ps shift at FF | same | met |
| port-register skew, clock slew | sign-off clocks check | clocks check passes (33 items) in both loads | same | met |
| signal slew | at most 0.32 ns | 62 pins over at SS, worst 508.8 ps | same | open |
| routing, DRC, LVS, antennas | clean | router 0 markers, sign-off routing passes; DRC 0 judged markers on 109 of 544 windows; LVS passes | same | met |
| IR drop, functional peak | at most 2.4% (design budget 2.0%) | 2.03% VDD (14.2 mV), 1.62% VSS, with the SRAMs' 68 mW added (estimate) | same | met (budget missed) |
| IR drop, shift peak | at most 2.4% | 0.30% VDD (2.1 mV), 0.23% VSS | same, shift load | met |
| SLVT share | at most 25% of cells | 1.36% (1,275 of 93,714) | own check, third-pass final netlist | met |
| merge compare and select | one cycle, no exception | 3 nodes single-cycle, worst compare slack +100.7 ps | same | met |
| 16 chains within 2%, lockups | own scan shift simulation | 16 chains of 1,207 to 1,208 flops, 341 lockups; shift passes (spread 0.08%) | same | met |
| memory BIST on all 12 SRAMs | own simulation through the ring | passes, and fails as it must with one stuck bit | same | met |
| no unknown control output after reset | own four-state run | passes on the RTL and the final netlist | same | met |
| no unknown captured bit | own four-state capture run | 19,315 bits, none unknown | same | met |
| skew and insertion | own clock figures | core_clk 350.5 / 424.4 / 524.4 ps at SS, a flop 100.0 ps off the mean (bar 50); test_clk 100.0 ps (bar 125) | same | open |
| utilization | reported | 55.05% of the core | same | -- |
| hand-off views | GDS, LEF, netlist, SPEF per corner, Liberty per mode (func, shift, capture) and corner, SDC per mode | built by `make views` on a copy of the third pass; `make check-views` passes (19 views) | third-pass final database | met |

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
