# Shofar-SMD

`shofar_smd` is one memory channel's coordinate sorter and duplicate marker,
hardened as a single ASAP7 block at 1.0 GHz. Records come in from the west and
are binned into 64 coordinate buckets, which a DMA engine stores and returns
whole. Each bucket is merge-sorted in on-chip buffers, checked for duplicate
pairs and sent out east with the losers' indices. The memory channel's 528-bit
read bus passes through the block in exactly two cycles. The die carries two
copies, one per channel.

![final block, sixth pass (flow 725b1fc, swap ECO)](runs/6_final_725b1fc.png)

**Release 1.0** is the commit named under *Release* below. The block is
**not signed off**: its sign-off (`make signoff`, sixth pass, RTL 4942da7,
flow 725b1fc with its swap ECO) gives SIGNOFF OPEN for both loads, 26
checks passed in each, and every own check passes. Two items stay open,
each on `signoff/pending` with its figure and cause:

- clock slew at TT: 5 of 19,706 clock pins at up to 61.9 ps against 60, the
  five loads of one gated `compare_clock` leaf that stands 47 um from them;
  three ways of mending it are recorded, and none is in this layout.
- signal slew at SS: 8 pins of one net at 320.8 ps against 320, whose
  driver stands 125 um from them; the swap ECO moved the driver one
  flavour (RVT to LVT), and mending it needs a faster flavour or a
  reroute.

Setup and hold are met in every mode and corner, as are routing, DRC, LVS,
IR drop, the RTL comparison, crossings and the gate simulations
(`runs/release_1_0.rst`, `runs/signoff.csv`). `signoff run --release` on the
func load gives SIGNOFF FAIL on the same two items (27 checks passed). The functional IR drop, 2.02%, is
under the 2.4% limit and over the 2.0% design budget.

| target | bar | measured | run, commit | state |
|---|---|---|---|---|
| sort throughput | at most 538 cycles a pass | 522 (2,612 cycles, 5 passes) | release sign-off, sixth pass (run started at f03919a) | met |
| ingest | at least 98% | 99.2% | same | met |
| pass-through latency | exactly 2 cycles | 2 | same | met |
| bench and coverage | every run passes, 90% of lines and branches | 17 of 17 bench items, coverage 3 of 3 | same | met |
| mutants | 26 of 30, 14 of 20 in control | pass (one survivor, a staging macro's BIST address bit inverted: March C- gives the same result under any fixed reordering of words) | same | met |
| equivalence, gate simulation | final netlist equal to the synthesised one; every run on the netlists | equiv 6 of 6, gatesim 24 of 24 | same | met |
| final netlist against the RTL | rtl check | 6 of 6 | same | met |
| crossings | every crossing listed and of its scheme | 12 of 12 | same | met |
| setup, every mode, SS/TT/FF | slack at least 0 | worst +2.5 ps (func and bist at SS); TT +93.2 ps, FF +134.1 ps; shift +781.4 ps, capture +362.4 ps at SS | same | met |
| hold, every mode and corner | slack at least 0 | worst +6.5 ps at FF | same | met |
| port-register skew, clock slew | sign-off clocks check | open: 5 clock pins at 61.9 ps at TT (bar 60); port skew passes | same | open |
| signal slew | at most 0.32 ns | open: 8 pins at SS, worst 320.8 ps; none at TT or FF | same | open |
| routing, DRC, LVS, antennas | clean | router 0 markers after 12 passes; sign-off routing, DRC (0 judged markers) and LVS pass; the kit has no antenna rules | same | met |
| IR drop, functional peak | at most 2.4% (design budget 2.0%) | 2.02% VDD (14.2 mV), 1.72% VSS, with the SRAMs' 68 mW added (estimate) | same | met (budget missed) |
| IR drop, shift peak | at most 2.4% | 0.30% VDD (2.1 mV), 0.26% VSS | same, shift load | met |
| SLVT share | at most 25% of cells | 1.40% (1,313 of 93,656) | own check, same run | met |
| merge compare and select | one cycle, no exception | 3 nodes single-cycle, worst compare slack +21.4 ps | same | met |
| 16 chains within 2%, lockups | own scan shift simulation | 16 chains of 1,207 to 1,208 flops; shift passes (spread 0.08%) | same | met |
| memory BIST on all 12 SRAMs | own simulation through the ring | passes, and fails as it must with one stuck bit | same | met |
| no unknown control output after reset | own four-state run | passes on the RTL and the final netlist | same | met |
| no unknown captured bit | own four-state capture run | 19,315 bits, none unknown | same | met |
| skew and insertion | own clock figures at SS, TT, FF | core_clk mean 562.1 / 413.3 / 330.0 ps, farthest flop 39.3 / 32.5 / 29.0 ps off the mean (bar 50) | same | met |
| interface document | ports of the final netlist as in the interface document | 42 ports, 2,054 bits, as documented | same | met |
| utilization | reported | 55.20% of the core | same | -- |
| hand-off views | GDS, LEF, netlist, SPEF per corner, Liberty per mode (func, shift, capture) and corner, SDC per mode | built by `make signoff`; `make check-views` passes (19 views); LEF and Liberty read back in OpenROAD, GDS in KLayout | same | met |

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

On 15 cores and 47 GB, an empty build folder reaches global route in about
1 h 25 min at eight threads (fifth pass), and the detailed route takes about
4 h 15 min at fourteen, with a peak of 47.7 GB; the swap ECO, finishing and
views add about 25 min and the sign-off about 1 h 30 min (sixth pass). A
whole build from an empty folder (about 8 h) has not been run for the
release; the release run began at the detailed route from a build folder
whose stages matched the checkout's content. Stages rerun only
when the content of their inputs changes, so a build folder that outlives
the checkout is reused.

## Release

Release 1.0 is commit 0c8cc0f (tag `v1.0`). Its figures are those of the
sixth pass's sign-off (`runs/release_1_0.rst`): SIGNOFF OPEN for both loads,
so the block is not signed off, with the two open items listed above and in
`signoff/pending`.

After the release, the swap ECO swaps slew drivers in up to two rounds of
one flavour each (1b56e3a). On a copy of the release's routed database it
takes the last slew driver to SLVT and reads no slew violation, setup
+2.7 ps at SS and hold +6.5 ps at FF (`runs/sixth_pass_39cc281.rst`); no
sign-off has run on it yet, so the electrical row stays open.
