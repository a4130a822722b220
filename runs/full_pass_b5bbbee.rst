First full pass, frozen RTL
===========================

The frozen RTL (4942da7) was rebuilt from synthesis with the flow of
b5bbbee, whose only back-end change is plain names for the re-hung SRAM
clock nets, and taken through ``make gds`` at eight threads. Synthesis,
floorplan, scan and placement repeated the earlier rerun of 4942da7 exactly
(84,280 placed cells, setup -40.5 ps, hold +10.8 ps). Figures below are the
flow's own, both corners loaded.

Clock tree and global route
---------------------------

=============================  ============  ============
figure                         clock tree    global route
=============================  ============  ============
setup WNS at SS before repair  -230.9 ps     -153.1 ps
setup WNS at SS after repair   -99.4 ps      -101.8 ps
setup TNS at SS after repair   -23.5 ns      -2.7 ns
hold WNS at SS / FF            +13.2 / +9.9  0.0 / -10.1
overflow                       --            0
=============================  ============  ============

Global route used 38.8% of M2, 35.9% of M3, 38.5% of M4, 17.8% of M5,
28.5% of M6 and 4.5% of M7, with no overflow. The ``core_clk`` registers
arrive between 530 and 720 ps at SS (mean 593) and between 313 and 400 ps
at FF.

Reading the tree
----------------

The worst path after the tree (placement parasitics) runs inside the merge
tree, ``channel_record[927]`` to ``channel_record[992]``, at -123.6 ps. Its
logic takes 916 ps, but the launch register is clocked 168 ps after the
capture register::

  launch   u_shift_phase.u_group_gate_2.u_cell/GCLK  ICGx1_ASAP7_75t_R  9.5 fF  slew 150.2  delay 102.9
           ... u_sort_engine.u_clock_gate.u_cell_band2, five buffer levels     658.2
  capture  delaybuf_44 ... delaybuf_49 (BUFx12_ASAP7_75t_SL)
           u_shift_phase.u_group_gate_3.u_cell/GCLK  ICGx1_ASAP7_75t_SL
           ... u_sort_engine.u_clock_gate.u_cell, five buffer levels          490.7

Two things stand out. The shift-group gates are the RTL's x1 cells, and
group 2's gate drives its tree root with a 150 ps slew at SS. And the tree
mixes Vt: the root buffers and group 3's balancing buffers had been swapped
to SLVT by the stage's timing repair, while group 2's gate stayed RVT. The
two branches therefore scale differently between corners. The north port
register ``u_sort_engine.u_load.beat_data[166]`` is clocked 80 ps before the
mean at SS but 67 ps after the reference register at FF, so hold repair at
FF put two ``HB4xp67`` cells on ``bucket_in_tdata[166]`` (about 130 ps at FF,
345 ps at SS), and that input path misses setup by 88 ps at SS after
global route. 72 of the 137 worst endpoints after global route are such
``beat_data`` inputs and 58 are ``stage_out_tdata`` outputs.

The registers under one functional clock gate also spread widely, from
526 to 662 ps under ``u_sort_engine.u_clock_gate.u_cell``, because every
gate copy that scan stitching made for a band hangs at a leaf of that
band's group tree, at a depth that differs from band to band.

The next tree therefore makes every clock gate LVT (x4 for the shift-group
and ring gates, x2 for the rest) before the tree is built, and marks every
cell of the built tree don't-touch before any repair.

Detailed route
--------------

Detailed routing took 3 h 03 min at eight threads and peaked at 41.9 GB::

  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0267] cpu time = 22:43:07, elapsed time = 03:02:34, memory = 37325.20 (MB), peak = 41916.48 (MB)
  [INFO ANT-0002] Found 0 net violations.

Both violations are M4 metal spacing at y = 113.04 um, between the bottom
edge of staging macro 2 (3) and the wire on ``macro_read_data[0]`` of
staging macro 0 (1), the macro stacked below it. That pin sits at the top
of its macro's pin edge and the channel between the two macros leaves the
router no legal way out. The same two markers were left on 2fef320. With
placement parasitics the routed block read -88.8 ps setup at SS and
-30.9 ps hold at FF.

ECO
---

The ECO stage now read its own SPEF, since the re-hung SRAM clock nets have
plain names (b5bbbee). Extracted before the ECO::

  slow setup_wns -148.2 tns -7849.5 hold_wns 17.6 tns 0.0
  fast setup_wns 136.2 tns 0.0 hold_wns -11.9 tns -286.2

Setup repair ended at +0.2 ps by its own count. Hold repair left
``u_channel_pipe.middle_data[117]`` at -11.9 ps (RSZ-0064), and the stage
then crashed with signal 11 in ``sta::Properties::getProperty`` on a path
end: every ``insert_buffer`` frees the path ends that ``find_timing_paths``
returned, and the loop read the next one. 49a1623 names the endpoints
first. Rerun, the stage got through the delay cells (8 by pin) and the
incremental global route (817 nets rerouted), but its detailed route then
started over the whole block::

  Completing 30% with 1387266 violations.
  elapsed time = 00:11:25, memory = 45326.18 (MB).

That is another three hours and more memory than the machine has beside
anything else, so it was stopped. The session reads the routed database
with no global route in it, so ``global_route -start_incremental`` likely
has no guides to keep and the router sees every net as new. Loading the
guides that the global-route stage wrote, or running the incremental
global route from them, is to be tried on a copy before the next ECO.

The sign-off pass below therefore finishes the routed database as it
stands (``FINISH_INPUT = 5_route``), without the ECO's repairs. Finishing
placed 674,134 fillers and wrote the GDS in about three minutes. The flow's
own static IR figure, fed over every top strap, is 0.33% on VDD and 0.32%
on VSS.

Clock gates and tree buffers (e02a0c6)
--------------------------------------

From the tree reading above, e02a0c6 makes every clock gate LVT before the
tree is built (x4 for the shift-group and ring gates, x2 for the rest) and
marks every buffer and mux of the built tree don't-touch before the first
repair. It was run from the same ``3_stitch.odb`` through global route, at
four threads instead of eight, beside the sign-off pass. The first try also
marked the gates, and global route then stopped in ``repair_design``::

  [ERROR RSZ-3006] Failed to insert buffer before loads for net u_binner.u_bucket_map.u_compare_gate.enable

so the gates stay free. ``global_connect`` skips don't-touch cells, so it
now runs before the flag is set.

==============================  =================  =================
figure, flow's own, SS          first full pass    e02a0c6
==============================  =================  =================
tree, before repair             -230.9 ps          -186.2 ps
tree, after repair              -99.4 ps           -21.1 ps
tree TNS after repair           -23.5 ns           -0.85 ns
global route, before repair     -153.1 ps          -45.5 ps
global route, after repair      -101.8 ps          -57.7 ps
global route TNS                -2.67 ns           -0.22 ns
hold at global route, SS / FF   0.0 / -10.1 ps     +10.0 / +4.0 ps
core_clk arrival, SS            530 / 593 / 720    523 / 560 / 660
==============================  =================  =================

The 26 endpoints left after global route are port paths, ``stage_out_tdata``
outputs and ``beat_data`` inputs from ``bucket_in_tdata`` (-39.7 ps on a
plain placement-parasitics reading). The arrivals under one gate still spread by up to
137 ps, which the tree builder does not level across gated branches
(CTS-0132). This version has not been routed.

Sign-off, functional load
-------------------------

``make signoff FINISH_INPUT=5_route`` wrote the views and ran ``signoff run``
on the functional load (70 min at eight threads, most of it in the routing
and timing checks)::

  SIGNOFF FAIL shofar_smd-func (not signed off): 11 passed; failed: gatesim, equiv, rtl, crossings,
  placement, macros, grid, antenna, power, ir, drc, lvs, corners, parasitics; open: routing, slack,
  clocks, electrical, record

All the failed checks but crossings failed only because their pending rows
had nothing left under them, so those rows are gone. The real misses:

==========================  ==============================================================
check                       figure
==========================  ==============================================================
setup, func and bist        -634 ps at SS, ``scan_enable`` into ``u_group_gate_1`` ENA,
                            421 endpoints, TNS -43.5 ns (-290 ps TT, -94 ps FF)
hold, func and bist         -10.5 ps at FF, 79 endpoints
hold, shift and capture     -140 ps at SS, ``response_read_data`` into
                            ``u_ring_node.serve_read_data``, 36 endpoints
port-register skew          90.8 ps at SS (``u_shift_phase.phase[1]``, 4 of 2,215)
clock-pin slew              69.6 ps at TT, 12 pins
signal slew                 218 pins over 0.32 ns at SS, worst 668 ps
routing                     the 2 M4 spacing markers above
crossings                   acknowledge synchronizer's first stage feeds ``scan_lockup_8_12``
record                      no row in ``runs/signoff.csv``; ``make signoff`` now passes
                            ``--record``
==========================  ==============================================================

The ``scan_enable`` miss comes from the flow: from the tree on it gave the
port a setup false path, so nothing buffered its fan-out, while sign-off
times it against the port's 0.5 ns budget in func and bist. The flow must
stop excepting it. The hold misses are what the skipped ECO was for. The
functional IR drop read 1.06% (7.4 mV) at the bumps, power 73.2 mW at TT
(26.9 mW in the SRAMs, an estimate from the fakeram views), DRC 0 judged
markers on 109 of 544 windows, and equivalence, gate simulation, LVS and
the grid passed. The project's own checks on the same final netlist and
database: scan shift through all 16 chains passed (1,207 to 1,208 flops,
spread 0.08%), BIST passed and failed as it must with a stuck bit, no
control output is unknown after reset, SLVT is 1.01% of cells, the three
merge nodes are single-cycle (worst compare slack +96.2 ps), and the clock
figures failed: ``core_clk`` skew 283.3 ps with a flop 187.3 ps off the
mean, at 54.66% utilization.

Sign-off, shift load
--------------------

The shift load ran next in the same ``make signoff`` and ended with SIGNOFF
FAIL. Its timing, routing, clock and slew misses are those of the functional
load, since both read the same modes on the same database. IR drop at the
shift peak read 0.30% (2.1 mV) and power 20.0 mW. The own checks that
``make signoff`` runs after both loads stopped at the first failure: reset,
SLVT and merge passed and the clock figures failed as above, so the BIST and
scan shift simulations did not run there. They passed in a ``make -k checks``
on the same final netlist and database beforehand, and ``make signoff`` now
runs its checks with ``-k``.

Scan enable with a setup check (7b45528)
----------------------------------------

With the port's setup false path gone, a rerun from synthesis at four
threads (flow of 7b45528, beside the sign-off pass) read at its clock tree::

  slow setup_wns -398.0 tns -3270968.4 hold_wns 6.3 tns 0.0
  fast setup_wns -175.1 tns -333145.4 hold_wns 7.7 tns 0.0

Nearly every SE pin now misses, even at FF, so the timing repair cannot
mend the ``scan_enable`` fan-out one path at a time. It needs a buffer tree
of its own that reaches about 19,300 SE pins within the port's budget. The
run was still in global route when the session ended and was not judged
further.
