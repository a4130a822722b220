# Shofar-SMD

`shofar_smd` is one memory channel's coordinate sorter and duplicate marker,
hardened as a single ASAP7 block at 1.0 GHz. Records come in from the west and
are binned into 64 coordinate buckets, which a DMA engine stores and returns
whole. Each bucket is merge-sorted in on-chip buffers, checked for duplicate
pairs and sent out east with the losers' indices. The memory channel's 528-bit
read bus passes through the block in exactly two cycles. The die carries two
copies, one per channel.

![routed block, third pass (flow 51a24dd, ECO e4136b1)](runs/5_route_51a24dd.png)

The block is **not signed off**. The last whole sign-off is that of the
third pass (RTL 4942da7, flow 51a24dd, swap ECO e4136b1; `make signoff` at
51436ec): SIGNOFF FAIL for both loads, 22 checks passed in each, record in
`runs/signoff.csv`. Setup and hold are met in every mode and corner (worst
+3.6 ps and +5.6 ps), and clocks, crossings, routing, DRC, LVS, equivalence,
gate simulation and IR drop pass. Two sign-off checks failed, and their
causes are now found and fixed in the flow (runs, closure pass 87c4299):

- `rtl`: 50 registers of the duplicate marker's output FIFO differed from
  the RTL, because synthesis named the flops of two one-bit arrays by packed
  bit, in reverse of their addresses. 87c4299 renames them by address, and
  `signoff run --only rtl` passes on a floorplan of the new netlist.
- signal slew: 62 pins over 0.32 ns at SS, worst 508.8 ps, at the far loads
  of long synthesis-buffer nets that the repair at global route passed on its
  estimate. a9206cb repairs there with a 30% slew margin.

The fourth pass (flow 87c4299 with ce1e183), which carries both fixes, met
placement with no negative slack and ended global route with no overflow,
-4.2 ps at SS on one endpoint and -1.8 ps of hold at FF on another, against
-10.5 ps in the third pass. Rebuilt from a clean checkout, its detailed
route converged slowly (83 router markers after eleven passes and 3 h 56
min) and was lost with its machine. The fifth pass (26bd94a) keeps more of
M2 and M3 free at global route and is otherwise the fourth: no overflow,
-7.2 ps at SS on one endpoint and -1.8 ps of hold at FF, and its detailed
route ended clean after ten passes (3 h 57 min), its last markers in one
spot of the binner beside the pass-through column (runs, fifth pass
26bd94a). Its swap ECO met hold in every mode (+5.4 ps at FF) but left func
at -30.5 ps at SS (TNS -2.2 ns) and 63 pins over the slew limit, read on the
extracted wires: this pass does not close setup or slew. No sign-off has run
on the fourth or fifth pass.
The project's clock figures, open after the third pass, were wrong in the
check itself, which timed the routed block without its wires; with them the third pass meets
the bar (4c80a12). The functional IR drop, 2.03%, is under the 2.4% limit
but over the 2.0% design budget.

`signoff/pending` lists every open item with its figure and cause.

| target | bar | measured | run, commit | state |
|---|---|---|---|---|
| sort throughput | at most 538 cycles a pass | 522 (2,612 cycles, 5 passes) | signoff bench, third-pass sign-off (e4136b1) | met |
| ingest | at least 98% | 99.2% | same | met |
| pass-through latency | exactly 2 cycles | 2 | same | met |
| bench and coverage | every run passes, 90% of lines and branches | 17 of 17 bench items, coverage 3 of 3 | same | met |
| mutants | 26 of 30, 14 of 20 in control | pass (one survivor, a staging macro's BIST address bit inverted: March C- gives the same result under any fixed reordering of words) | same | met |
| equivalence, gate simulation | final netlist equal to the synthesised one; every run on the netlists | equiv 6 of 6, gatesim 24 of 24 | same | met |
| final netlist against the RTL | rtl check | third pass: 50 registers of the duplicate marker's output FIFO differ; a floorplan of the renamed netlist (87c4299) passes 6 of 6 items | third-pass sign-off (e4136b1); runs, closure pass 87c4299 | open, fix awaiting a whole run |
| crossings | every crossing listed and of its scheme | all pass; the lockup after a synchronizer's first stage is gone | same | met |
| setup, every mode, SS/TT/FF | slack at least 0 | met, worst +3.6 ps; flow's own reading after the ECO +3.6 ps func at SS | same; runs, closure pass 51a24dd | met |
| hold, every mode and corner | slack at least 0 | met, worst +5.6 ps; flow's own reading +7.0 ps func at FF, +5.8 ps shift at FF | same | met |
| port-register skew, clock slew | sign-off clocks check | clocks check passes (33 items) in both loads | same | met |
| signal slew | at most 0.32 ns | 62 pins over at SS, worst 508.8 ps | third-pass sign-off (e4136b1) | open, fix a9206cb awaiting a whole run |
| routing, DRC, LVS, antennas | clean | router 0 markers, sign-off routing passes; DRC 0 judged markers on 109 of 544 windows; LVS passes | same | met |
| IR drop, functional peak | at most 2.4% (design budget 2.0%) | 2.03% VDD (14.2 mV), 1.62% VSS, with the SRAMs' 68 mW added (estimate); runs/ir_51a24dd.rst | third-pass sign-off (e4136b1) | met (budget missed) |
| IR drop, shift peak | at most 2.4% | 0.30% VDD (2.1 mV), 0.23% VSS | same, shift load | met |
| SLVT share | at most 25% of cells | 1.36% (1,275 of 93,714) | own check, third-pass final netlist | met |
| merge compare and select | one cycle, no exception | 3 nodes single-cycle, worst compare slack +14.5 ps with extracted wires | own check on the third pass's database, 4c80a12 | met |
| 16 chains within 2%, lockups | own scan shift simulation | 16 chains of 1,207 to 1,208 flops, 341 lockups; shift passes (spread 0.08%) | same | met |
| memory BIST on all 12 SRAMs | own simulation through the ring | passes, and fails as it must with one stuck bit | same | met |
| no unknown control output after reset | own four-state run | passes on the RTL and the final netlist | same | met |
| no unknown captured bit | own four-state capture run | 19,315 bits, none unknown | same | met |
| skew and insertion | own clock figures | core_clk 532.3 / 560.6 / 587.4 ps at SS, 28.3 ps off the mean (bar 50); test_clk 28.3 ps (bar 125) | own check on the third pass's database, 4c80a12 | met |
| interface document | ports of the final netlist as in the interface document | 42 ports, 2,054 bits, as documented | own check on the third pass's netlist, 0b44f66 | met |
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
make checks      # the project's own checks on build/flow's final netlist and database
make views       # hand-off views in build/flow/views; make check-views reads them back
```

On 15 cores and 47 GB (fifth pass, 26bd94a), an empty build folder reaches
global route in about 1 h 25 min at eight threads, and the detailed route
takes about 4 h at fourteen, with a peak of 47.8 GB; the ECO, finishing and
views add about 45 min and the sign-off about 2 h 25 min. Stages rerun only
when the content of their inputs changes, so a build folder that outlives
the checkout is reused.
