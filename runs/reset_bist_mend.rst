Reset and BIST mend
===================

Two port rules of *Shofar-SMD interface* were broken by release 1.1, and
the RTL at commit 7f0b888 mends both. This record covers the mend, the bench
runs that catch each bug, the size check against the planned 49,000 cells,
the three layout runs of the mended RTL and the sign-off of the third.

The bugs
--------

``stage_out_tvalid`` came straight from a register in ``stage_output``
that the synchronized core reset clears only at the next ``core_clk`` edge.
After ``core_rst_n`` fell between two edges, the port stayed high until
that edge with beat 0 of a burst that the reset had already cut, so a DMA
with ``tready`` high took it. The port is now the valid register ANDed with
the inverted reset, which ``reset_sync`` asserts asynchronously. This is what
``record_output`` already did for ``sorted_out_tvalid`` and
``duplicate_out_tvalid``. ``record_in_tready`` and ``bucket_in_tready`` were
already ANDed with the reset, and no other output of the core is a stream
control.

``STATUS[4]`` was ``memory_bist``'s ``done``, which is set at the end of a
run and cleared only by a core reset. A second BIST started without a core
reset therefore read done from its first poll, and a host following the
documented procedure read the first run's verdict. ``STATUS[4]`` and
``STATUS[5]`` (failed, which is done with a fail bit) are now masked with
``bist_running``. ``BIST_RESULT`` keeps the previous result until the new
one is in, as the interface asks. The other status bits are live
(``[1]`` to ``[3]``) or a sticky event that the host clears (``[6]``).

Bench runs
----------

The bench holds at most twelve runs, so the two new runs follow existing
ones in the same simulation (``+test=core_reset +then=reset_offer`` and
``+test=bist +then=bist_twice``).

=================  ===================================  ====================================
run                on the RTL before the mend           on 7f0b888
=================  ===================================  ====================================
``reset_offer``    BENCH FAIL (31 errors), every one    BENCH PASS
                   of ten trials: ``stage_out_tvalid``
                   high at the fall and at the first
                   edge, a beat taken in reset
``bist_twice``     BENCH FAIL (2 errors): STATUS        BENCH PASS, done at poll 10,
                   ``00000018`` at the first poll, 350  2,950 cycles after each start
                   cycles after the second start
=================  ===================================  ====================================

``reset_offer`` was also run on a scratch copy of the RTL with the reset
term removed from ``sorted_out_tvalid``, ``duplicate_out_tvalid``,
``record_in_tready`` and ``bucket_in_tready`` in turn, and it failed on each.
With the mend, ``signoff run --only lock,design,bench`` passes, 17 of 17
items. ``bist_twice`` can't tell the two runs apart by their result, since
the bench has no way to plant a fault in one run only, so it checks the
STATUS bits at every poll and the time until done (at least 2,560 cycles).
The older reset monitor of the bench checks the stream controls only from
the third edge of a reset, which is why the first bug passed it.

Two own checks were run on the synthesized netlist of 7f0b888, ahead of the
final one: ``scripts/reset_x_check.py`` (RESET X PASS on the RTL and the
netlist, 12 control outputs known in 7,200 reads) and
``scripts/bist_sim.py`` (BIST PASS, and a stuck bit in
``u_sort_engine.g_buffer[1]`` sets ``BIST_RESULT`` 020).

Size
----

The planned size is about 49,000 placed cells, and the size check allows
the synthesized netlist 1.5 times that, 73,500 cells, buffers and ties
aside. Until this run the check was held against a planned 65,000 cells
(97,500 allowed), which release 1.1 met with 82,000 cells in all.

``signoff run signoff/shofar_smd.toml --only size`` on the synthesis of
7f0b888::

  FAIL  size         1 of 2 items passed, 21 s
          fail cells: 75917 cells (at most 73500), buffers and ties aside; 49000 planned
  figures: synth_cells=82725 logic_cells=75917 registers=19323

Three ways to meet it were tried on scratch synthesis runs.

=============================================  ============  ====================================
synthesis                                      cells         result
=============================================  ============  ====================================
as built                                       75,917        size fails
flops mapped with the inversion at D (a        73,523        size fails by 23
techmap onto DFFHQNx1 ahead of dfflibmap)
the same, and the pass-through's middle        72,377        size passes, but the ``rtl`` check
stage held inverted in the RTL                               fails: 15,072 of 17,886 registers'
                                                             next states differ, since each
                                                             register holds the inverse of its
                                                             RTL value
the usual mapping, the pass-through's          74,917        size fails
output stage held inverted in the RTL
ABC at a 1,200 or 1,400 ps target, or          74,917        the same cells as 1,000 ps
area-only mapping (output stage inverted)
=============================================  ============  ====================================

The kit's flops have a QN output only, and about 2,400 of the cells are the
inverters behind them, which ABC can't fold into the logic. The rest of the
excess is the binner's flops and the leaf FIFOs (``First synthesis``). None
of the three was kept, and the block is built from the usual mapping. The
size check stays in ``signoff/pending`` with this figure, and the planned
49,000 placed cells are missed as well.

Layout run
----------

``make -j3 signoff`` was started at 07:32 UTC on 2026-12-26 on the RTL of
7f0b888 with the flow of release 1.1, into an empty build folder. The
global-route stage stopped at 08:52 with RSZ-3006: the slew split of
``flow/slew_sizing.tcl`` put a buffer ahead of the far loads of
``scan_enable_buffered1985``, one of them a scan-enable tree buffer marked
don't-touch (ODB-1211). The split now lifts a held load's mark for the edit
as it already did for the driver and the net (2ef2d05), and the stage was
run again from the tree's database at 08:56.

==============================  ========  ===========================================
stage                           ended     figures (SS unless noted, ps)
==============================  ========  ===========================================
synthesis                       07:33     82,725 cells, 19,323 flops
placement and chain stitch      07:54     setup -9.1 (TNS -24.7), hold +17.2
clock tree and func repair      08:11
mode passes                     08:28     func setup -19.9 (one endpoint), hold
                                          +16.9; FF hold +7.0
global route and repair         09:19     setup -5.5 (one endpoint), hold +13.5;
                                          FF setup +155.3, hold +0.7; 0 pins over
                                          the slew limit
==============================  ========  ===========================================

Before its repair the global route read setup -66.0 ps and hold -11.1 ps,
and repair_design left 137 pins over the slew limit (547.7 ps the worst),
which the flow's own split and sizing brought to none. The release's pass
read +15.8 ps at the same point. The detailed route started at 09:20, at
fourteen threads with about 42 GB in use.

=====  =========  ==============
pass   markers    release 1.1
=====  =========  ==============
0      33,046     33,686
1      4,534      4,764
2      3,436      3,542
3      285        505
4      181        215
5      59         114
6      51         91
7      50         29
=====  =========  ==============

From the sixth pass on the router works guide tiles, about 30 min a pass,
and the count falls slowly. After the seventh pass the 50 markers (30 metal
spacing, 9 end-of-line keep-out, 7 shorts, 2 cut spacing, 2 end-of-line
spacing) lie in two patches of a few microns at about (67, 30) um and
(101, 29) um and one point at (137.7, 25.3) um, all in the split-point
clock gating of ``u_binner.u_bucket_map``: the nets named most often are
``g_split[10].u_gate.enable`` and the tree nets
``clknet_0_u_binner.u_bucket_map.g_split[39].split_clock`` and
``g_split[14]``, ``[15]`` and ``[29]``, with VSS in six markers. The eighth
pass left the same 50. The ninth, a stubborn-tiles pass, had 17 left at
80% of its tiles at 14:26, 5 h 6 min into the route. The route, the ECOs,
the views and the sign-off of this run had not ended when this record was
written, and the run was stopped with the session, so no routed database of
the mended RTL exists yet. Its global route (``5_1_grt.odb``
of 2ef2d05) was kept in the build folder but not routed again, since the
router repeats a route pass for pass at a fixed thread count and would have
met the same patches.

Second layout run, with padding at the split-point clock cells
---------------------------------------------------------------

Cause. The two patches lie where the bucket map's split-point clock gates
cluster. The tree gives each of the 139 gates (63 split-point gates and 76
band copies) a ``BUFx12`` root and two ``BUFx12`` fanout buffers beside it,
417 buffers in all. On the global-routed database of 2ef2d05 a 6 x 6 um
window at (67.5, 30.5) um held 212 cells at 79% cell area, among them 12
of those gates and 20 of their buffers, and the 3 x 3 um bins with the
most clock cells (13 to 16), around (93 to 102, 27 to 36) um, held 81% to
100% cell area (cells counted by their centres), against a placement
density of 62%.

Change (8e058ca, ``flow/clock_padding.tcl``). Every cell that drives a
split-point clock net, 556 in all, carries two sites of placement padding
on each side in each legalization after the tree: the tree's own, the mode
passes' and the global-route repair's. Tried on the tree database of
2ef2d05, the padding moved 1,442 cells by at most 5.3 um and
``check_placement`` passed.

``make -j3 signoff`` was started at 15:05 UTC on 2026-12-26 in the build
folder of the first run, so it began at the clock stage. Its figures, from
``reports/4_cts.txt``, ``4_cts_modes.txt``, ``5_1_grt.txt`` and
``5_1_grt_modes.txt``:

==============================  ========  ===========================================
stage                           ended     figures (SS unless noted, ps)
==============================  ========  ===========================================
clock tree and func repair      15:24     setup -45.6 (TNS -262.9), hold +11.7;
                                          FF hold +5.8; core_clk registers
                                          584.7 / 612.9 / 688.6 at SS
mode passes                     15:43     func setup -20.0 (one endpoint), hold
                                          +16.9; FF hold +7.0
global route and repair         16:11     setup -37.0 (one endpoint), hold +14.5;
                                          FF setup +148.6, hold +10.0; 0 pins
                                          over the slew or capacitance limit
==============================  ========  ===========================================

The legalizations after the tree moved single cells by up to 18 to 24 um
(the tree's 18.2 um, the func mode pass 22.1 um, the global-route repair
24.4 um). The worst setup path at global route, read again in a session of
its own on the route's parasitics (-27.1 ps there), runs from the input
``bucket_in_tdata[56]`` through two RVT ``HB4xp67`` hold cells (149 and
141 ps) to ``u_sort_engine.u_load.beat_data[56]_reg``: a port whose hold
repair costs its setup, as in the first run, where the same register group
led the list. The padding does not lie on it. Shift and capture read
+151.1 ps of setup and +4.2 ps of hold at SS, +7.0 ps of hold at FF.
The detailed route started at 16:15, at fourteen threads, and peaked at
47.8 GB, at the machine's memory with a little swap.

=====  =========  ============  ==========================  ==================
pass   markers    first run     naming a split-point        of them a root
                                clock net                   net (``clknet_0_``)
=====  =========  ============  ==========================  ==================
0      33,819     33,046
1      4,518      4,534
2      3,485      3,436
3      460        285           228                         207
4      150        181           101                         92
5      89         59            65                          60
=====  =========  ============  ==========================  ==================

(The commit message of d84441b gives 66 for the fifth pass; the count of
the marker report is 65.)

The first six passes took 2 h 53 min (28, 42, 34, 30, 21 and 18 min). The
markers lay in the same two patches, at about (60 to 70, 20 to 30) um and
(90 to 100, 30 to 40) um. The padding had not thinned the cells there: on
this run's global-route database the 3 x 3 um bins with the most clock cells
(11 to 14) held 72% to 100% cell area, and the 6 x 6 um window at (67.5,
30.5) um 79%, as before. After the third pass the 207 markers on a root net lay
mostly on M3 (91) and M2 (76), most of them metal spacing, and 31 markers
named VSS.

Cause. The tree gives the nets at the top of each tree a non-default rule of
double spacing (``CTS_NDR_*``). In the bucket map those are, for each of the
139 gates, the gate's output and its root buffer's output: 278 nets of a few
microns, each leaving its pins on M2 and M3 among the gates and buffers,
where double spacing leaves the router little room. On nets this short the
rule guards against little coupling.

The route was stopped at 19:16, at the start of its sixth pass, since the
first run had stalled at about 50 markers in the same patches from its
sixth pass on, at 30 to 60 min a pass.

Third layout run, without the non-default rule on the split-point nets
----------------------------------------------------------------------

Change (d84441b, ``flow/route.tcl``). The global-route stage
takes the rule off the 278 split-point clock nets before it routes; the 268
other tree nets that carry one keep it. The padding stays. ``make -j3
signoff`` was started again at 19:18 in the same build folder, so it began
at the global route, from the second run's mode passes (``4_cts.odb``).

==============================  ========  ===========================================
stage                           ended     figures (SS unless noted, ps)
==============================  ========  ===========================================
global route and repair         19:49     setup -3.8 (one endpoint), hold +27.7;
                                          FF setup +159.6, hold +4.1; 0 pins over
                                          the slew or capacitance limit; no
                                          overflow (M2 43.3%, M3 42.2%, M4 41.6%)
shift and capture, read only    19:54     setup +146.4, hold +3.5 at SS; hold
                                          -3.5 (TNS -6.2) at FF, left to the
                                          swap ECO's hold swaps
==============================  ========  ===========================================

The detailed route started at 19:54 at fourteen threads.

=====  =========  ==========  ==========  =========
pass   markers    minutes     second run  first run
=====  =========  ==========  ==========  =========
0      29,987     19.5        33,819      33,046
1      3,559      27.2        4,518       4,534
2      2,170      17.1        3,485       3,436
3      69         9.5         460         285
4      9          3.0         150         181
5      9          0.8         89          59
6      0          11.2        --          51
=====  =========  ==========  ==========  =========

The route ended at 21:28 with no marker after seven passes, in 1 h 28 min
at a peak of 44.1 GB (release 1.1's: 13 passes, 3 h 40 min, 46.9 GB). The
nine markers of the fourth and fifth passes were metal spacing and shorts
on M3 against VDD or VSS, scattered over the core, none in the bucket map's
split-point gating (picture of the routed database:
``5_route_d84441b.png``). ``check_antennas`` found no violation (the kit has no
antenna rules). On the placement estimate the routed database reads SS
setup +12.9 ps and hold +24.0 ps, FF setup +141.1 ps and hold -34.5 ps
(TNS -5.60 ns); the swap ECO repairs on the extracted wires (release 1.1's
route read -56.5 ps of FF hold at this point).

The clock-leaf ECO found no clock sink over 90% of the 60 ps limit at TT,
and then stopped: its select step wrote a net list holding one newline,
which make took for a net, and the cut step found no window
(``eco_clock.tcl``, 290). The list is now empty when there is no net
(41de7a7), and ``make -j3 signoff`` was started again at 21:38 from the
routed database.

The swap ECO (21:39 to 21:51) read func on the extracted wires at SS setup
-8.3 ps (TNS -12.1 ps) and FF hold -0.3 ps, with one pin over the slew
limit (``slew_split_19987/A``, 327.4 ps). It made 104 flavour swaps (5 for
setup, 1 for slew, 64 for hold in func and 34 in shift) and no change of
wire. Its closing read, a session of its own on the final database::

  5_eco func after, read slow setup 3.4 tns 0.0 hold 28.1 tns 0.0 fast setup 147.2 tns 0.0 hold 7.4 tns 0.0 slew violations 0

The figures that the func and shift sessions print after their swaps
(down to -1,523 ps) are the in-session error listed in `Closure pass
51a24dd`_ and are not the database's. The capture sessions, which read the
database afresh after the shift swaps, read +8.4 ps of hold at SS and
+1.9 ps at FF; the sign-off reads every mode again.

Finishing (``6_final.odb`` at 21:54, GDS at 21:57) and the hand-off views
(22:05) followed, and ``make -j3 signoff`` started the sign-off of both
loads with the own checks at 22:06 in the same ``make`` run. The session
ended before a verdict, and the sign-off was run again in full from the kept
build folder (`Sign-off of the third run`_).

Sign-off of the third run
-------------------------

``make -j3 signoff`` at 9b3f32c, a clean tree whose flow files are those of
d84441b and 41de7a7, ran from 23:32 to 01:27 on 15 cores. Every stage
stamp matched the checkout's content, so only the two loads and the own
checks ran, on the final database of the third run. The exceptions,
clocks, sdc and routing checks reported last, 1 h 50 min to 1 h 56 min in::

  SIGNOFF OPEN shofar_smd-func (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN shofar_smd-shift (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one check that is not passed is size, on its pending row (75,917
synthesized cells, buffers and ties aside, against 73,500; `Size`_). Every
other check passes in both loads, and ``make checks`` ended with exit
status 0. The excerpt, generated from the two reports by
``scripts/signoff_summary.py``, is `signoff_9b3f32c_summary.txt`_, and the
figures are in ``runs/signoff.csv`` (``--record``).

========================  ==============================  ==============================
figure                    release 1.1 (c56019a)           third run (9b3f32c)
========================  ==============================  ==============================
verdict, both loads       SIGNOFF PASS                    SIGNOFF OPEN, size only
setup, worst              +2.5 ps, func at SS             +1.1 ps, func at SS
hold, worst               +6.5 ps, func at FF             +1.9 ps, capture at FF
signal slew, worst        319.2 ps at SS                  313.4 ps at SS
clock slew, worst         54.1 ps at TT                   44.6 ps at TT
port skew at TT           24.5 ps                         18.4 ps (26.2 ps at SS)
placed cells              93,656                          93,912
cell area                 14,480 um2                      14,440 um2
utilization (own check)   55.20%                          55.11%
router markers            0                               0
IR drop, func, VDD        2.02% (14.2 mV)                 2.03% (14.2 mV)
IR drop, shift, VDD       0.30%                           0.30%
SLVT share                1.40%                           0.92%
========================  ==============================  ==============================

Worst paths from the func load's slack check (the shift load's reads the
same)::

  setup/func/SS      +1.1 ps    bucket_in_tdata[79] to u_sort_engine.u_load.beat_data[79]_reg/D
  setup/func/TT      +100.7 ps  stage_out_tready to stage_out_tdata[105]_reg/D
  hold/func/SS       +28.1 ps   u_binner.u_bucket_stage.spill_bucket[4]_reg/QN to u_binner.u_bucket_stage.spill_bucket[1]_reg/SI
  hold/func/FF       +5.8 ps    scan_in[0] to u_binner.u_bucket_map.g_split[61].point[16]_reg/SI
  setup/shift/SS     +691.9 ps  ring_node_id[1] to ring_out_data[21]_reg/D
  hold/shift/SS      +8.4 ps    response_read_data[19]_reg/QN to u_ring_node.serve_read_data[19]_reg/D
  hold/shift/FF      +3.7 ps    scan_in[0] to u_binner.u_bucket_map.g_split[61].point[16]_reg/SI
  setup/capture/SS   +244.7 ps  scan_enable to u_shift_phase.u_group_gate_0.u_cell/ENA
  hold/capture/FF    +1.9 ps    scan_in[0] to u_binner.u_bucket_map.g_split[61].point[16]_reg/SI

The margins are thinner than release 1.1's. The setup path is the
``bucket_in`` input budget into the sort engine's load register, and the
hold path is ``scan_in[0]`` into the first flop of chain 0, a port path
whose margin rests on the input delay of the scan SDC. A parent that times
the block flat should expect hold inside the block to read a few
picoseconds worse than here. The functional VDD drop is 2.03%, under the
2.4% limit and still over the 2.0% design budget (``signoff/pending``). The
SRAM timing and power behind these figures come from the fakeram views, so
they are estimates.

The ECO stages in this layout: the swap ECO made 104 flavour swaps, and the
clock-leaf ECO found no clock net over 90% of the 60 ps limit, so it
changed nothing. The sizing and route ECO (``ECO_KIND=route``) was not run.

.. _Closure pass 51a24dd: closure_51a24dd.rst
.. _signoff_9b3f32c_summary.txt: signoff_9b3f32c_summary.txt
