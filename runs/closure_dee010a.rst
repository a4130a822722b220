Closure pass, flow of dee010a
=============================

The frozen RTL (4942da7) was taken through the flow with the fixes of the
first whole sign-off's review, in ``build/flow_v3`` at eight threads:
synthesis (reused, same stamp as ``build/flow_next``), the outline by number,
the 2 um gap between stacked staging macros, ``scan_enable`` held in func by
the SDC and dropped for the flow's timing, its own buffer tree, the balanced
clock tree, and a repair pass for each test mode. The clock stage's tree and
func repair (``4_1_cts.odb``) ran with the flow of 8030bf3, and its mode
passes again with dee010a, which mends single-corner hold with buffers only.
Figures are the flow's own, with placement parasitics at the tree and
global-route parasitics for func after global route.

Placement and tree
------------------

Placement read -32.2 ps at SS (TNS -3.8 ns) over 84,509 cells at 53%, against
-40.5 ps in the first pass. The floorplan check passed on the stitched
database (16 chains of 1,207 to 1,208 flops, 346 lockups). ``scan_enable``
got 945 buffers in place of placement's 544, four levels a group.

The balance put 87 leaf branches and 71 gate branches behind extra stages
and moved 258 late registers up a level::

  clock balance level 2: 151 branches, 71 delayed, 0 moved up
  clock balance level 0: 1525 branches, 87 delayed, 0 moved up
  clock balance level -1: 2557 branches, 0 delayed, 258 moved up
  ring tree +16.1 ps off at slow and -10.3 ps at fast after the delay

=======================================  =====================  =====================
after the tree and func repair           slow (SS)              fast (FF)
=======================================  =====================  =====================
``core_clk`` registers, min/mean/max     575.2 / 603.9 / 683.2  336.7 / 352.8 / 379.4
func setup WNS / TNS                     -80.6 ps / -3.4 ns     +119.2 ps
func hold WNS                            +13.5 ps               +6.9 ps
=======================================  =====================  =====================

The register spread includes the lockup latches, which are clocked on the
falling edge and stay up to +70 ps late. Before repair func read -387.8 ps,
worst on ``sorted_out_tvalid``, and the func repair added 714 hold buffers.

Mode passes
-----------

The first try of the passes put up to three RVT HB4 delay cells on north
inputs from a session that loaded FF alone, 520 ps at SS, and func then read
-258.4 ps at SS. With delay cells barred where one corner is loaded::

  4_cts shift before fast setup 702.9 hold -39.2 tns -8557.5
  4_cts shift after, 2379 cells added fast hold 3.9
  4_cts shift after, 37 cells added slow hold 10.5
  4_cts capture after, 11 cells added fast hold 10.0
  4_cts func before slow setup -138.2 tns -18496.8 hold 30.6 fast hold 10.0
  4_cts func after, 27 cells added slow setup -36.8 tns -2849.8 hold 28.0 fast hold -4.1

So the test modes close at the tree, at the price of 2,379 buffers for FF
hold in shift and 58 ps of func setup that the last func pass won back only
in part. Most of those buffers mend skew that the tree does not have. The
passes estimated clock wires at the platform's 51 ohm/um, while the clock
stage builds and balances on M5, and one sort-engine leaf read 69.8 ps at FF
in the shift pass. Read again with the M5 estimate (71f3285), the same
``4_1_cts.odb`` gives shift at FF -18.9 ps with TNS -0.71 ns, against -39.2
ps and -8.56 ns, and its shift pass at FF then closes hold (+10.0 ps) with
184 buffers in place of 2,379. The four test-mode passes with the M5
estimate, run on a copy of ``4_1_cts.odb``::

  4_cts shift after, 184 cells added fast hold 10.0
  4_cts shift before slow hold -26.6 tns -93.6
  4_cts shift after, 13 cells added slow hold 12.2
  4_cts capture after, 0 cells added fast hold 10.0
  4_cts capture after, 0 cells added slow hold 12.2

The last func pass was not run on that copy, to leave memory to the detailed
route beside it. The routing of this pass carries the extra buffers.

Global route
------------

.. image:: 5_1_grt_dee010a.png

The picture is the globally routed database (scripts/layout_picture.py):
binner blue, sort engine green, duplicate marker orange, ring node purple,
the pass-through columns red, other logic grey. The lower staging macros now stand
2 um below the upper ones.

Global route had no overflow on any layer (M2 38.6%, M3 37.1%, M4 39.6%).
Repair on its parasitics took func from -91.2 ps to the figures below. The
test modes, read on placement estimates after the route, lost hold again on
the north inputs (``bucket_in_tdata`` into ``u_sort_engine.u_load.beat_data``).
Read again on the route's own parasitics (a session of the pass after
``global_route -start_incremental``), shift at SS is -6.3 ps on 13
endpoints (TNS -8.8 ps), so most of that loss belongs to the estimate. A
repair there put in 13 hold buffers, but the incremental route in that
session then stopped on congestion (GRT-0116), so the flow only reads there
since 18fa933.

==================================  ===================  ===================
global route                        slow (SS)            fast (FF)
==================================  ===================  ===================
func setup WNS / TNS                +3.6 ps / 0          +156.1 ps / 0
func hold WNS                       +29.2 ps             +10.0 ps
shift and capture hold, estimate    -41.7 ps / -378 ps   -32.5 ps / -680 ps
shift hold, route parasitics        -6.3 ps / -8.8 ps    --
==================================  ===================  ===================

Detailed route started from this database with eight threads. Its first
pass ended with 40,537 violations after 42 min 27 s (peak 37.8 GB, against
36,121 in the first full pass), and it was stopped in the second pass,
because the database carries the 2,379 shift buffers that the M5 estimate
showed to be unneeded and the route could not end within the session. The
clock stage's mode passes and global route were then run again from
``4_1_cts.odb`` with 71f3285, at twelve threads::

  4_cts shift after, 184 cells added fast hold 10.0
  4_cts shift after, 13 cells added slow hold 12.2
  4_cts capture after, 0 cells added (both corners)
  4_cts func before slow setup -96.4 tns -17759.8 hold 29.0 fast hold 10.0
  4_cts func after, 9 cells added slow setup -38.3 tns -4005.2 hold 29.0 fast hold 10.0

Against the first mode passes, func ends 1.5 ps worse in setup at SS (-38.3
against -36.8 ps) but with hold met at FF (+10.0 against -4.1 ps), with 197
test-mode cells in place of 2,427. Global route from there, again with no
overflow on any layer (M2 38.5%, M3 37.0%, M4 39.3%)::

  slow setup_wns -8.1 tns -58.1 hold_wns 29.2
  fast setup_wns 151.8 tns 0.0 hold_wns 4.8
  5_1_grt shift before fast hold 4.8     5_1_grt shift before slow hold 0.8
  5_1_grt capture before fast hold 4.8   5_1_grt capture before slow hold 0.8

So every mode meets hold at both corners on the route's parasitics, and func
setup misses by 8.1 ps at SS (TNS 58 ps). This database
(``build/flow_v3/5_1_grt.odb``) has not been routed in detail. What the route
and extraction leave is for the ECO, whose route is not yet incremental
(`ECO stage`_).

.. _ECO stage: eco_stage.rst
