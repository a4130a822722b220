# Shofar-SMD

`shofar_smd` is one memory channel's coordinate sorter and duplicate marker,
hardened as a single ASAP7 block at 1.0 GHz. Records come in from the west and
are binned into 64 coordinate buckets, which a DMA engine stores and returns
whole. Each bucket is merge-sorted in on-chip buffers, checked for duplicate
pairs and sent out east with the losers' indices. The memory channel's 528-bit
read bus passes through the block in exactly two cycles. The die carries two
copies, one per channel.

![final block of the mended RTL (flow d84441b; the swap ECO changes cells' flavours, not the picture)](runs/6_final_d84441b.png)

**Release 1.2** is commit 1c75303 (tag `v1.2`), named under *Release*
below. It mends two port bugs of release 1.1 (RTL 7f0b888): `stage_out_tvalid`
stayed high up to a cycle after `core_rst_n` fell, and `STATUS[4]` and
`[5]` went on reporting the previous BIST while a second one ran. Two bench
runs fail on the old RTL and pass on the new (`runs/reset_bist_mend.rst`).
The mended RTL was laid out again, and its sign-off (`make -j3 signoff` at
9b3f32c, flow d84441b and 41de7a7) gives **SIGNOFF OPEN for both power
loads**: 27 checks pass in each, and the one open check is size, on its
pending row. Every own check passes (`runs/reset_bist_mend.rst`, "Sign-off
of the third run"; `runs/signoff_9b3f32c_summary.txt`; `runs/signoff.csv`).
The figures in the table below are this sign-off's.

The size check holds the synthesized netlist to 1.5 times the planned
49,000 cells, 73,500 cells with buffers and ties aside. The block has
75,917 and places 93,912 cells. Three ways to reach the bar in synthesis
were tried and none was kept (`runs/reset_bist_mend.rst`, "Size"), so the
row stays in `signoff/pending` and the size target is missed. Release 1.1
(abbf0b0, tag `v1.1`) gave SIGNOFF PASS when the check was held against a
planned 65,000 cells; it still has both port bugs.

Closed: every timing, slew, clock, routing, DRC, LVS, IR, bench, coverage,
mutant and equivalence check of sign-off, and every own check. Open, in
`signoff/pending`: size (missed, above); the functional IR drop, 2.03%,
under the 2.4% limit and over the 2.0% design budget; the insert-and-reroute
ECO (`ECO_KIND=route`), which has not finished a route on this OpenROAD.
The swap ECO acted on this layout (104 flavour swaps). The clock-leaf ECO
ran and found no clock net over 90% of the 60 ps limit, so it changed
nothing. It stays in the flow, since it acts only where a leaf is over that
limit, and it last changed a layout at c56019a, release 1.1's
(`runs/clock_leaf_eco.rst`). The sizing ECO (`ECO_KIND=route`) stays in the
tree outside the default build and CI, and was last run at flow 26bd94a
(`runs/eco_stage.rst`).

Thin margins: setup +1.1 ps at SS, hold +1.9 ps at FF (capture mode,
`scan_in[0]` into the first flop of chain 0), signal slew 313.4 ps against
320 at SS. A parent that times the block flat should expect hold inside it
to read a few picoseconds worse than here.

| target | bar | measured | run, commit | state |
|---|---|---|---|---|
| sort throughput | at most 538 cycles a pass | 522 (2,612 cycles, 5 passes) | sign-off at 9b3f32c | met |
| ingest | at least 98% | 99.2% | same | met |
| pass-through latency | exactly 2 cycles | 2 | same | met |
| bench and coverage | every run passes, the reset and second-BIST runs included; 90% of lines and branches | 17 of 17 bench items, coverage 3 of 3 | same | met |
| size | about 49,000 placed cells; synthesized at most 73,500, buffers and ties aside | 75,917 synthesized (82,725 in all, 19,323 flops); 93,912 placed, 14,440 um2 of cells in a 49,726 um2 core | same | missed (pending) |
| mutants | 26 of 30, 14 of 20 in control | pass (one survivor, a staging macro's BIST address bit inverted: March C- gives the same result under any fixed reordering of words) | same | met |
| equivalence, gate simulation | final netlist equal to the synthesised one; every run on the netlists | equiv 6 of 6, gatesim 24 of 24 | same | met |
| final netlist against the RTL | rtl check | 6 of 6 | same | met |
| crossings | every crossing listed and of its scheme | 12 of 12 | same | met |
| setup, every mode, SS/TT/FF | slack at least 0 | worst +1.1 ps (func and bist at SS); TT +100.7 ps, FF +145.7 ps; shift +691.9 ps, capture +244.7 ps at SS | same | met |
| hold, every mode and corner | slack at least 0 | worst +1.9 ps (capture at FF); func +5.8 ps and shift +3.7 ps at FF; +8.4 ps at SS in shift and capture | same | met |
| port-register skew, clock slew | sign-off clocks check | port skew 18.4 ps at TT, 26.2 ps at SS (bar 50); clock slew worst 44.6 ps at TT (bar 60) | same | met |
| signal slew | at most 0.32 ns | 0 pins over; worst 313.4 ps at SS | same | met |
| routing, DRC, LVS, antennas | clean | router 0 markers after 7 passes; sign-off routing, DRC (0 judged markers, on a sample of 109 of 544 windows) and LVS pass; the kit has no antenna rules | same | met |
| IR drop, functional peak | at most 2.4% (design budget 2.0%) | 2.03% VDD (14.2 mV), 1.46% VSS, with the SRAMs' 68 mW added (estimate) | same | met (budget missed, pending) |
| IR drop, shift peak | at most 2.4% | 0.30% VDD (2.1 mV), 0.23% VSS | same, shift load | met |
| SLVT share | at most 25% of cells | 0.92% (867 of 93,912) | own check, same run | met |
| merge compare and select | one cycle, no exception | 3 nodes single-cycle, worst compare slack +24.4 ps | same | met |
| 16 chains within 2%, lockups | own scan shift simulation | 16 chains of 1,207 to 1,208 flops; shift passes (spread 0.08%) | same | met |
| memory BIST on all 12 SRAMs | own simulation through the ring | passes, and fails as it must with one stuck bit | same | met |
| no unknown control output after reset | own four-state run | passes on the RTL and the final netlist | same | met |
| no unknown captured bit | own four-state capture run | 19,315 bits, none unknown | same | met |
| skew and insertion | own clock figures at SS, TT, FF | core_clk mean 568.9 / 417.9 / 333.3 ps, farthest flop 30.7 / 22.5 / 18.2 ps off the mean (bar 50) | same | met |
| interface document | ports of the final netlist as in the interface document | 42 ports, 2,054 bits, as documented | same | met |
| utilization | reported | 55.11% of the core | same | -- |
| hand-off views | GDS, LEF, netlist, SPEF per corner, Liberty per mode (func, shift, capture) and corner, SDC per mode | built by `make signoff`, one corner a session; `make check-views` passes (19 views) | same | met |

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

On 15 cores and 47 GB, `make -j3 signoff` from a clean checkout of
release 1.1 took 6 h 39 min: global route ended after 1 h 16 min, the
detailed route took 3 h 40 min at fourteen threads with a peak of 46.9 GB,
the ECOs, finishing and views 23 min, and the sign-off of both loads beside
the own checks 1 h 12 min (`runs/clean_build_abbf0b0.rst`). On the mended
RTL's layout the detailed route took 1 h 28 min (peak 44.1 GB) and the
sign-off of both loads 1 h 55 min (`runs/reset_bist_mend.rst`). Stages
rerun only when the content of their inputs changes, so a build folder that
outlives the checkout is reused.

## Release

Release 1.2 is commit 1c75303 (tag `v1.2`), the mended RTL of 7f0b888
on the third layout run (flow d84441b and 41de7a7). Its figures are those
of the sign-off at 9b3f32c: SIGNOFF OPEN for both loads, size the one open
check, on its pending row, and every own check passing
(`runs/release_1_2.rst`). The commits from 9b3f32c to the release change
records, documents and the pending list, and no flow stage. The stages of
this layout were built in one build folder, whose stamps matched the
checkout's content at the sign-off. `signoff run --release` fails on both
loads with size as its one failed check, since the release bars allow
nothing open. A rebuild from a clean checkout of 16a9cd3, whose flow files
are the release's, into an empty folder was started after the sign-off.
Its databases are byte-identical to this layout's up to the clock tree, and
its global route gives the same guides and slack with a database that
differs in 20 bytes of one internal table. Its detailed route had not ended
when this was written (`runs/release_1_2.rst`).

Release 1.1 is commit abbf0b0 (tag `v1.1`). Its figures are those of the
sign-off at c56019a (`runs/release_1_1.rst`): SIGNOFF PASS for both loads,
with the size check then held against a planned 65,000 cells. Built again
from a clean checkout of abbf0b0, it gave SIGNOFF PASS for both loads with
the same figures (`runs/clean_build_abbf0b0.rst`). It has the two port bugs
that release 1.2 mends. Release 1.0 (0c8cc0f, tag `v1.0`) was not signed
off: it left 5 clock pins at 61.9 ps at TT and 8 signal pins at 320.8 ps at
SS (`runs/release_1_0.rst`).
