# Shofar-SMD

`shofar_smd` is one memory channel's coordinate sorter and duplicate marker,
hardened as a single ASAP7 block at 1.0 GHz. Records come in from the west and
are binned into 64 coordinate buckets, which a DMA engine stores and returns
whole. Each bucket is merge-sorted in on-chip buffers, checked for duplicate
pairs and sent out east with the losers' indices. The memory channel's 528-bit
read bus passes through the block in exactly two cycles. The die carries two
copies, one per channel.

![final block, fifth pass (flow 26bd94a, swap ECO)](runs/6_final_26bd94a.png)

The block is **not signed off**. The last whole sign-off is that of the
fifth pass (RTL 4942da7, flow 26bd94a with its swap ECO; `make signoff` at
0cc5ee3): SIGNOFF FAIL for both loads, 24 checks passed in each, and every
own check passes (runs, sign-off of the fifth pass; `runs/signoff.csv`).
Hold is met in every mode and corner (+5.4 ps), and the RTL comparison,
crossings, routing, DRC, LVS, equivalence, gate simulation and IR drop pass.
Three classes stay open:

- setup in func and bist at SS, -29.0 ps on 141 endpoints behind the input
  `stage_out_tready`. The flow's sizing ECO read its SDC before its SPEF
  and so took the port budgets from another reference register, which hid
  these paths from it, and global route had done the same. Both now read
  the SDC with parasitics in place. Global route then ends at +5.0 ps with
  no overflow on a copy of the fifth pass, which needs a new detailed route.
- signal slew, 63 pins over 0.32 ns at SS (worst 394.4 ps) on nine nets. A
  sizing ECO mends them and setup on the extracted wires, but this router
  did not finish the route of its changed nets (DRT-1231 on unchanged
  scan-enable pins), so the default flow keeps the swap ECO
  (`runs/eco_stage.rst`).
- clock slew at TT, 5 pins at 62.4 ps against 60, the loads of one gated
  leaf of 48 um.

A sixth pass changes global route for these classes: nets that
`repair_design` leaves over the slew limit are split and sized, and setup
is repaired to a 20 ps margin. Two ways of mending the far clock leaf were
tried and taken out (moved leaves unbalanced the tree; a double-width leaf
wire left 525 rect-only router markers), and the pass's global route runs
again without them. It has no finished detailed route or sign-off at this
commit (`runs/sixth_pass_39cc281.rst`).

The functional IR drop, 2.02%, is under the 2.4% limit but over the 2.0%
design budget. `signoff/pending` lists every open item with its figure and
cause.

| target | bar | measured | run, commit | state |
|---|---|---|---|---|
| sort throughput | at most 538 cycles a pass | 522 (2,612 cycles, 5 passes) | signoff bench, fifth-pass sign-off (0cc5ee3) | met |
| ingest | at least 98% | 99.2% | same | met |
| pass-through latency | exactly 2 cycles | 2 | same | met |
| bench and coverage | every run passes, 90% of lines and branches | 17 of 17 bench items, coverage 3 of 3 | same | met |
| mutants | 26 of 30, 14 of 20 in control | pass (one survivor, a staging macro's BIST address bit inverted: March C- gives the same result under any fixed reordering of words) | same | met |
| equivalence, gate simulation | final netlist equal to the synthesised one; every run on the netlists | equiv 6 of 6, gatesim 24 of 24 | same | met |
| final netlist against the RTL | rtl check | every item passes; the check fails only on its pending row, now removed | same | met |
| crossings | every crossing listed and of its scheme | 12 of 12 | same | met |
| setup, every mode, SS/TT/FF | slack at least 0 | func and bist at SS -29.0 ps, 141 endpoints, TNS -1.99 ns; TT +61.1 ps, FF +104.2 ps; test modes met | same | open |
| hold, every mode and corner | slack at least 0 | met, worst +5.4 ps at FF | same | met |
| port-register skew, clock slew | sign-off clocks check | 28 of 32 items; 5 clock pins at 62.4 ps at TT (bar 60) | same | open |
| signal slew | at most 0.32 ns | 63 pins over at SS, worst 394.4 ps; 5 over at TT | same | open |
| routing, DRC, LVS, antennas | clean | router 0 markers, sign-off routing passes; DRC 0 judged markers on 109 of 544 windows; LVS passes | same | met |
| IR drop, functional peak | at most 2.4% (design budget 2.0%) | 2.02% VDD (14.2 mV), 1.72% VSS, with the SRAMs' 68 mW added (estimate) | same | met (budget missed) |
| IR drop, shift peak | at most 2.4% | 0.30% VDD (2.1 mV), 0.26% VSS | same, shift load | met |
| SLVT share | at most 25% of cells | 0.97% (912 of 93,799) | own check, same run | met |
| merge compare and select | one cycle, no exception | 3 nodes single-cycle, worst compare slack +13.3 ps | same | met |
| 16 chains within 2%, lockups | own scan shift simulation | 16 chains of 1,207 to 1,208 flops; shift passes (spread 0.08%) | same | met |
| memory BIST on all 12 SRAMs | own simulation through the ring | passes, and fails as it must with one stuck bit | same | met |
| no unknown control output after reset | own four-state run | passes on the RTL and the final netlist | same | met |
| no unknown captured bit | own four-state capture run | 19,315 bits, none unknown | same | met |
| skew and insertion | own clock figures | core_clk 534.4 / 562.8 / 601.2 ps at SS, 38.4 ps off the mean (bar 50); test_clk 38.4 ps (bar 125) | same | met |
| interface document | ports of the final netlist as in the interface document | 42 ports, 2,054 bits, as documented | same | met |
| utilization | reported | 55.22% of the core | same | -- |
| hand-off views | GDS, LEF, netlist, SPEF per corner, Liberty per mode (func, shift, capture) and corner, SDC per mode | built by `make signoff` on the fifth pass; `make check-views` passes (19 views) | fifth-pass final database | met |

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
takes about 4 h at fourteen, with a peak of 47.8 GB; the swap ECO, finishing
and views add about 30 min and the sign-off about 1 h 20 min. Stages rerun only
when the content of their inputs changes, so a build folder that outlives
the checkout is reused.
