# Shofar-SMD

`shofar_smd` is one memory channel's coordinate sorter and duplicate marker,
hardened as a single ASAP7 block at 1.0 GHz. Records come in from the west and
are binned into 64 coordinate buckets, which a DMA engine stores and returns
whole. Each bucket is merge-sorted in on-chip buffers, checked for duplicate
pairs and sent out east with the losers' indices. The memory channel's 528-bit
read bus passes through the block in exactly two cycles. The die carries two
copies, one per channel.

![routed block, rerun of 4942da7 with the flow of b5bbbee](runs/5_route_b5bbbee.png)

The block is **not signed off**, and `make signoff` has not yet run to the
end. The 2fef320 layout was placed, stitched, given a clock tree and routed
(two router violations left, no antenna violation); its ECO stage stopped
when OpenSTA refused the SPEF that OpenROAD wrote (STA-1670), so there is no
final database, GDS or full sign-off run yet (runs, detailed route of
2fef320). The RTL is frozen at 4942da7 (outline in the specification, Floorplan); from then on an RTL change needs a reason from a report, a review or a failing test, written in its commit, and CI runs coverage beside the bench and mutants. The table gives the measured figures and the
run that made each; `signoff/pending` lists every open item.

| target | bar | measured | run, commit | state |
|---|---|---|---|---|
| sort throughput | at most 538 cycles a pass | 522 (2,612 cycles, 5 passes) | bench workload, d29a500 | met |
| ingest | at least 98% | 99.3% | bench workload, d29a500 | met |
| pass-through latency | exactly 2 cycles | 2 | bench workload, d29a500 | met |
| bench and coverage | every run passes, 90% of lines and branches | 12 of 12 runs, 17 of 17 items; 99.05% lines, 98.40% branches | signoff --only bench and coverage, 05ebe3c | met |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20; the survivor (a staging macro's BIST address bit inverted) is a listed weakness of the bench, since March C- gives the same result under any fixed reordering of words | signoff --only mutants, 05ebe3c | met |
| equivalence, gate simulation | proved; every run on the netlists | pass on the global-routed netlist | signoff, 84188a3 layout of 345fb6c | open (final netlist) |
| crossings, structure | every crossing listed and of its scheme | pass on the global-routed netlist | signoff, 6699b6c | open (final netlist) |
| setup, every mode, SS | slack at least 0 after routing | -40.5 ps at placement in func and in bist; -230.9 ps after the clock tree before repair | Rerun with the bucket-map compare tree, 4942da7 | open |
| hold, every mode, SS and FF | slack at least 0 | +17.5 ps SS, +9.4 ps FF in func after global route; test-mode ring links now balanced by the flow | Scan stitching, clock tree and global route, 345fb6c | open |
| port-register skew | within 50 ps of the mean | up to 143 ps after the clock tree; the flow now pulls them in | same | open |
| IR drop, both peaks | at most 2.4% at the peak load | 1.51% VDD, 1.71% VSS at the functional peak, early estimate | Early static IR analysis | open |
| SLVT share | at most 25% of cells | 0% at placement | Placement after the RTL timing fixes, 2fef320 | open (final netlist) |
| merge compare and select | one cycle, no exception | passes on a trial placement | own check | open (final netlist) |
| 16 chains within 2%, lockups | own scan shift simulation | 16 chains of 1,208 to 1,209 flops, 330 lockups; simulation passed on a trial placement | own check | open (final netlist) |
| memory BIST on all 12 SRAMs | own simulation through the ring | passes on the synthesized netlist, and fails as it must with one stuck bit | own check, 2fef320 | open (final netlist) |
| no unknown control output after reset | own four-state run | passes on the RTL and the synthesized netlist | own check, 2fef320 | open (final netlist) |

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
