# Shofar-SMD

`shofar_smd` is one memory channel's coordinate sorter and duplicate marker,
hardened as a single ASAP7 block at 1.0 GHz. Records come in from the west and
are binned into 64 coordinate buckets, which a DMA engine stores and returns
whole. Each bucket is merge-sorted in on-chip buffers, checked for duplicate
pairs and sent out east with the losers' indices. The memory channel's 528-bit
read bus passes through the block in exactly two cycles. The die carries two
copies, one per channel.

![final block, sixth pass (flow 725b1fc; the ECOs of c56019a change one wire and some cells' flavours, not the picture)](runs/6_final_725b1fc.png)

**Release 1.1** is commit abbf0b0 (tag `v1.1`), named under *Release* below.
Its sign-off (`make signoff` at c56019a: RTL 4942da7, the sixth pass's
routed layout of flow 725b1fc with the clock-leaf ECO and the swap ECO)
gives **SIGNOFF PASS for both power loads**, 28 checks passed in each, and
every own check passes (`runs/release_1_1.rst`, `runs/signoff.csv`).
`signoff run --release` gives SIGNOFF PASS on both loads as well. The
release commit was then built again by `make -j3 signoff` from a clean
checkout into an empty folder (6 h 39 min): SIGNOFF PASS for both loads,
every own check passing, the same figures, and a final DEF byte-identical
to the release's (`runs/clean_build_abbf0b0.rst`). The lock check is not
applicable in a clone with no locked limits beside it; `signoff lock` in
the working checkout passes.

**The RTL has changed since release 1.1.** Commit 7f0b888 mends two port
bugs that release 1.1 has: `stage_out_tvalid` stayed high up to a cycle
after `core_rst_n` fell, and `STATUS[4]` and `[5]` went on reporting the
previous BIST while a second one ran. Two new bench runs fail on the old RTL
and pass on the new (`runs/reset_bist_mend.rst`). Three layout runs of the
mended RTL were made in turn (`runs/reset_bist_mend.rst`). The first
stalled at about 50 router markers in the bucket map's split-point clock
gating and was stopped with its session. The second, with placement padding
around those gates' tree cells (8e058ca), left 89 markers after six router
passes, most on the gates' short root nets, and was stopped. The third
routes those nets without the tree's double-spacing rule (d84441b): its
detailed route ended with no marker after seven passes in 1 h 28 min, and
the swap ECO's closing read is SS setup +3.4 ps and FF hold +7.4 ps with no
pin over the slew limit (`runs/5_route_d84441b.png`). Its finishing and
views ended; its sign-off had not ended when this was written. The mended RTL is therefore not signed
off on a layout, and the flow at HEAD has not given a signed-off layout. The
layout figures below are release 1.1's, and its layout still has both
bugs. The size check, now held against the planned 49,000 cells, fails and
is listed in `signoff/pending`.

Thin margins: setup +2.5 ps at SS, hold +6.5 ps at FF, signal slew 319.2 ps
against 320 at SS. Still listed in `signoff/pending`, with no sign-off check
under them: the functional IR drop, 2.02%, is under the 2.4% limit and over
the 2.0% design budget; the insert-and-reroute ECO (`ECO_KIND=route`) has
not finished a route on this OpenROAD.

| target | bar | measured | run, commit | state |
|---|---|---|---|---|
| sort throughput | at most 538 cycles a pass | 522 (2,612 cycles, 5 passes) | release 1.1 sign-off (c56019a); the clean rebuild of abbf0b0 reads the same | met |
| ingest | at least 98% | 99.2% | same | met |
| pass-through latency | exactly 2 cycles | 2 | same | met |
| bench and coverage | every run passes, 90% of lines and branches | 17 of 17 bench items, coverage 3 of 3 | same | met |
| bench at the mended RTL | every run passes, the reset and second-BIST runs included | 17 of 17 bench items; coverage 3 of 3; mutants pass (one survivor, as above) | `signoff run --only lock,design,bench` and `--only mutants,coverage` at 7f0b888 | met (RTL only) |
| size | about 49,000 placed cells; synthesized at most 73,500, buffers and ties aside | 75,917 synthesized (82,725 in all, 19,323 flops) at 7f0b888; release 1.1 places 93,656 cells, 14,480 um2 of cells in a 49,726 um2 core | `signoff run --only size` at 7f0b888; release 1.1 | missed (pending) |
| mutants | 26 of 30, 14 of 20 in control | pass (one survivor, a staging macro's BIST address bit inverted: March C- gives the same result under any fixed reordering of words) | same | met |
| equivalence, gate simulation | final netlist equal to the synthesised one; every run on the netlists | equiv 6 of 6, gatesim 24 of 24 | same | met |
| final netlist against the RTL | rtl check | 6 of 6 | same | met |
| crossings | every crossing listed and of its scheme | 12 of 12 | same | met |
| setup, every mode, SS/TT/FF | slack at least 0 | worst +2.5 ps (func and bist at SS); TT +94.2 ps, FF +134.7 ps; shift +781.4 ps, capture +362.4 ps at SS | same | met |
| hold, every mode and corner | slack at least 0 | worst +6.5 ps at FF; +8.5 ps at SS in shift and capture | same | met |
| port-register skew, clock slew | sign-off clocks check | port skew 24.5 ps at TT (bar 50); clock slew worst 54.1 ps at TT (bar 60), the leaf that read 61.9 ps now 22.1 ps | same | met |
| signal slew | at most 0.32 ns | 0 pins over; worst 319.2 ps at SS | same | met |
| routing, DRC, LVS, antennas | clean | router 0 markers after 12 passes, the ECO's window route 0; sign-off routing, DRC (0 judged markers, on a sample of 109 of 544 windows) and LVS pass; the kit has no antenna rules | same | met |
| IR drop, functional peak | at most 2.4% (design budget 2.0%) | 2.02% VDD (14.2 mV), 1.72% VSS, with the SRAMs' 68 mW added (estimate) | same | met (budget missed) |
| IR drop, shift peak | at most 2.4% | 0.30% VDD (2.1 mV), 0.26% VSS | same, shift load | met |
| SLVT share | at most 25% of cells | 1.40% (1,314 of 93,656) | own check, same run | met |
| merge compare and select | one cycle, no exception | 3 nodes single-cycle, worst compare slack +21.4 ps | same | met |
| 16 chains within 2%, lockups | own scan shift simulation | 16 chains of 1,207 to 1,208 flops; shift passes (spread 0.08%) | same | met |
| memory BIST on all 12 SRAMs | own simulation through the ring | passes, and fails as it must with one stuck bit | same | met |
| no unknown control output after reset | own four-state run | passes on the RTL and the final netlist | same | met |
| no unknown captured bit | own four-state capture run | 19,315 bits, none unknown | same | met |
| skew and insertion | own clock figures at SS, TT, FF | core_clk mean 562.1 / 413.3 / 330.0 ps, farthest flop 39.3 / 32.5 / 29.0 ps off the mean (bar 50) | same | met |
| interface document | ports of the final netlist as in the interface document | 42 ports, 2,054 bits, as documented | same | met |
| utilization | reported | 55.20% of the core | same | -- |
| hand-off views | GDS, LEF, netlist, SPEF per corner, Liberty per mode (func, shift, capture) and corner, SDC per mode | built by `make signoff`, one corner a session; `make check-views` passes (19 views); LEF and Liberty read back in OpenROAD, GDS in KLayout | same | met |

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

On 15 cores and 47 GB, `make -j3 signoff` from a clean checkout of the
release took 6 h 39 min: global route ended after 1 h 16 min, the detailed
route took 3 h 40 min at fourteen threads with a peak of 46.9 GB, the ECOs,
finishing and views 23 min, and the sign-off of both loads beside the own
checks 1 h 12 min (`runs/clean_build_abbf0b0.rst`). Stages rerun only
when the content of their inputs changes, so a build folder that outlives
the checkout is reused.

## Release

Release 1.1 is commit abbf0b0 (tag `v1.1`). Its figures are those of the
sign-off at c56019a (`runs/release_1_1.rst`): SIGNOFF PASS for both loads.
The commits from c56019a to the release change records, documents and the
pending list, and no flow stage. Built again from a clean checkout of
abbf0b0, it gave SIGNOFF PASS for both loads with the same figures
(`runs/clean_build_abbf0b0.rst`). Release 1.0 (0c8cc0f, tag `v1.0`) was not
signed off: it left 5 clock pins at 61.9 ps at TT and 8 signal pins at
320.8 ps at SS (`runs/release_1_0.rst`).
