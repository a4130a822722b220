Fifth pass, flow of 26bd94a: routing capacity by layer
======================================================

The fourth pass (`Closure pass 87c4299`_), rebuilt from a clean checkout,
met global route with no overflow but its detailed route needed eleven
passes and 3 h 56 min for 83 markers, and had not ended when its machine
stopped. The third pass had routed clean in ten passes and 2 h 37 min. At
that global route the layers stood at M2 39.5%, M3 37.2%, M4 39.3%, M5
18.4%, M6 28.7% and M7 5.0%, with 0.4 of M2 and 0.25 of every other layer
kept free, while the router's markers were on M2 to M4 (metal spacing,
shorts, end-of-line keep-out). M2 and M3 carry the cells' pin access, and
M5 and M7 had room.

The change
----------

The capacity that global route keeps free is now a setting by layer,
``GRT_ADJUST`` in ``flow/config.mk`` (26bd94a): 0.6 on M2, 0.45 on M3,
0.25 on M4 and 0.15 on M5 to M7. The placer does not read it (its global
placement is not routability-driven), so the pass is the fourth pass's up to
the tree: a clean checkout, an empty build folder, ``make grt THREADS=8``,
and placement, stitching and the tree came out with the fourth pass's
figures (83,639 cells at 53%, SS +1.0 ps and hold +11.1 ps at placement;
SS -23.8 ps and FF hold +6.6 ps after the tree's mode passes).

The router also writes its marker report after every pass
(``-drc_report_iter_step 1``), so that a slow route's markers can be
located before it ends.

Global route
------------

A milder setting was run beside it on a copy of the same ``4_cts.odb``, at
six threads (M2 0.5, M3 0.35, M4 0.25, M5 to M7 0.2). Both ended with no
overflow. Figures are func after both repairs, demand in global-route
edges::

  setting                 M2 demand  M3 demand  M5     M7     SS setup          FF hold
  fourth pass (0.4/0.25)  ~278k      ~444k      18.4%  5.0%   -4.2 ps (1 end)   -1.8 ps (1 end)
  mild (0.5/0.35/0.2)     265k       424k       21.2%  6.5%   +5.1 ps           -22.1 ps (TNS -24.0)
  26bd94a (0.6/0.45/...)  209k       372k       24.3%  7.3%   -7.2 ps (1 end)   -1.8 ps (1 end)

The fourth pass's demands are worked back from its usage and capacity, so
they are approximate: the two settings read here
imply raw capacities that differ by up to 9%. The 26bd94a setting moved about a quarter of the M2
demand and a sixth of the M3 demand up, with the same remaining hold miss
(``u_sort_engine.u_load.beat_high_kept_reg``, which repair could not lift
within its margin, RSZ-0064) and one setup endpoint 3 ps worse. The mild
setting's -22.1 ps of hold at FF appeared only after the last incremental
route; its cause was not looked into, since that setting was not taken.
Total wire after global route was 1,149,771 um (mild 1,137,107 um). The
test modes read on the route's parasitics: shift and capture +4.1 ps of
hold at FF and +11.4 ps at SS, setup +774.3 ps and +322.6 ps.

Detailed route
--------------

The detailed route started at 05:00 from ``5_1_grt.odb`` at 14 threads
(``make views THREADS=8``)::

  pass          0      1      2    3    4    5    6    7    8    9
  markers  34,399  5,023  3,493  515  157   95   12   11   11    0
  minutes      28     41     32   24   15   12   24   13   13   35

  [INFO DRT-0267] cpu time = 36:04:57, elapsed time = 03:56:46, memory = 41871.80 (MB), peak = 47757.32 (MB)
  [INFO ANT-0002] Found 0 net violations.

The route ended clean after ten passes, in the same 3 h 57 min that the
fourth pass had spent for 83 markers; pass 9, the router's stubborn-tiles
pass, cleared the last eleven in 35 minutes.

Against the fourth pass (41,698 / 8,036 / 6,389 / 1,097 / 477 / 301 / 206
/ 196 / 160), every pass left fewer markers, by half or more from pass 2
on, but the early passes took as long or longer, with memory at 40 to
46 GB (peak 47.8 GB in pass 2, no swap used).

The per-pass marker reports (``reports/5_route_drc.rpt-N.rpt``, from pass 1
on) locate the tail. Counted on a 20 um grid, pass 1's 5,023 markers were
spread over the block, most thickly in the binner's lower half (x 60 to
120 um, y 0 to 40 um: 1,728 of them). Pass 3's 515 had 396 there, and
all 95 of pass 5 lay within x 67 to 105 um and y 17 to 34 um, 76 of them in
the 10 um square beside the pass-through column at x 95 to 105 um and y 20
to 30 um. 43 of
those 95 touched a clock net. The 11 after pass 7 were seven metal-spacing
markers on the root nets of the bucket map's split-register clock gates
(``clknet_0_u_binner.u_bucket_map.g_split[16,20,24].split_clock_band1``),
three end-of-line keep-outs between the root net of ``g_split[11]`` and the
pass-through flop ``u_channel_pipe.middle_data[216]_reg``, and two against
``VSS``. So the router's tail is one crowded spot: the split registers'
gated-clock roots, which the tree places where the split registers sit,
beside the pass-through column that holds the channel's 528-bit bus
registers. The route's time is mostly in passes 0 to 3 (2 h 5 min), which
cover the whole block, so the capacity setting halved the markers without
shortening the route; a faster route would need fewer wires or vias per
area (1.05 million vias, 962 mm of wire), not a different layer share.

On the routed database, placement parasitics read -14.9 ps (TNS -156 ps)
at SS and -38.7 ps of hold at FF (TNS -6.7 ns). These are the stage's
record only: the ECO reads the extracted wires.

.. image:: 6_final_26bd94a.png

The picture is the finished database of this pass
(``scripts/layout_picture.py``, 6_final.odb): binner blue, sort engine green,
duplicate marker orange, ring node purple, the pass-through column red,
other logic grey, macros dark. The router's last markers lay in the binner
just left of the red column, near the bottom edge.

ECO by flavour swaps
--------------------

The swap ECO (``make eco``, ECO_KIND swap) extracted the routed wires and
read func on them before its swaps (``reports/5_eco.txt``)::

  5_eco func before slow setup -65.5 tns -6348.2 hold 25.5 tns 0.0 fast setup 105.5 tns 0.0 hold -2.7 tns -5.2 slew violations 100
  5_eco shift before slow setup 403.6 tns 0.0 hold 2.1 tns 0.0 slew violations 63
  5_eco capture before slow setup 403.6 tns 0.0 hold 8.3 tns 0.0 slew violations 63
  5_eco func after, read slow setup -30.5 tns -2205.2 hold 28.2 tns 0.0 fast setup 104.6 tns 0.0 hold 5.4 tns 0.0 slew violations 63

The last line is the session that read the swapped database and the SPEF
afresh. Hold is met in every mode (+5.4 ps at FF), but func misses setup
at SS by 30.5 ps (TNS -2.2 ns) and 63 pins exceed the slew limit. The third
pass had gone from -10.5 ps at global route to -28.6 ps extracted; this
pass went from -7.2 ps to -65.5 ps, so the wires that the new capacity
setting sent up to M4 to M7 cost more delay once extracted than global
route's estimate gave them. Which paths lost it, and by how much each, has
not been read yet, and sign-off has not run on this database. The pass
therefore does not close setup or slew.

A scratch session then read ``5_eco.odb`` with its SPEF at SS alone (func
SDC, one corner loaded) and named a single failing endpoint, TNS -31.7 ps::

  stage_out_tdata[14]_reg/QN (SDFHx1_L)    3 loads, 20.5 fF, slew 261.2 ps   171.3
  _075345_/Y (INVx1_ASAP7_75t_SL)          1 load, 21.1 fF, slew 238.0 ps    139.1
  output1775/Y (BUFx2_ASAP7_75t_SL)        7.1 fF                             82.4
  stage_out_tdata[14] (out)                arrival 1018.6, required 986.9   -31.7

an output whose flop and an INVx1 drive long wires to the port buffer. The
next worst endpoints there were +3.2 ps (``u_binner.u_bucket_stage.fill``).
The ECO's own two-corner session read TNS -2.2 ns on the same database;
which reading is right, and why they differ, has not been settled. The
swap ECO cannot mend a weak driver, since it changes flavours only and the
insert-and-reroute ECO is not available (``signoff/pending``, eco_route).

.. _Closure pass 87c4299: closure_87c4299.rst

What stays open
---------------

- Setup at SS in func (above) and 63 slew pins: both need resized or added
  cells after the route, which only the insert-and-reroute ECO could give,
  and that ECO restarts the detailed route over the whole block on this
  OpenROAD (``signoff/pending``, eco_route). The alternative is more margin
  in the repair at global route, which costs another detailed route of
  about 4 h.
- The difference between the ECO's two-corner TNS (-2.2 ns) and the
  single-corner reading (-31.7 ps, one endpoint) on the same database.
- Sign-off has not run on this pass, so its rtl check (renamed FIFO flops,
  87c4299) and its slew figures have not been judged on a whole pass.
- The route still takes about 4 h, most of it in its first four passes.
