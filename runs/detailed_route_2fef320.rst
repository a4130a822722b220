Detailed route of 2fef320 and the bucket-map rerun
==================================================

Detailed route of 2fef320
-------------------------

The global-routed database of the 2fef320 rerun (runs, clock tree of
2fef320) was taken through detailed routing with eight threads
(``make gds FLOW_DIR=build/flow_a THREADS=8``, started from
``5_1_grt.odb``). The router's closing lines::

  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0267] cpu time = 21:23:24, elapsed time = 02:50:43, memory = 38114.10 (MB), peak = 41070.46 (MB)
  [INFO ANT-0002] Found 0 net violations.
  [INFO ANT-0001] Found 0 pin violations.

No DRT-0255 or DRT-0418 appeared, so the macro snap onto the M4 grid cured
the pin access that stopped the earlier route. Two router violations were
left after the last pass; they were not located before the session ended.
The run took 2 h 51 min and peaked at 41 GB, so two detailed routes of this
block cannot run side by side on a 47 GB machine.

The layout picture of the routed database is ``5_route_2fef320.png``.

ECO stage failed
----------------

The ECO stage extracts the routed database, writes a SPEF and reads it
back for each corner. OpenSTA refused the SPEF that OpenROAD had just
written::

  [ERROR STA-1670] build/flow_a/5_eco_before.spef line 86543, syntax error
  Error: eco.tcl, 29 STA-1670

Line 86543 lies in the name map, at the first macro clock net whose name
carries escaped generate indices
(``clknet_macro_u_binner_u_bucket_stage_u_datapath_g_macro\_0\__u_sram_u_macro_clk``).
Diagnosis, not yet tried: the writer escapes the underscore after an
escaped digit in a way the reader does not accept. The fix for the next run
is to keep the extracted parasitics in the session for the ECO's timing
rather than a write-and-read round trip, or to rename the clock nets that
the flow creates for the re-hung SRAM clock pins to plain names. Because
the ECO stopped, there is no 6_final database, no GDS and no full sign-off
run from this route.

Rerun with the bucket-map compare tree (4942da7)
------------------------------------------------

The RTL change of 4942da7 (the key-against-split-point compare written as
nibble compares merged in kept halves) and the flow's free scan enable were
rerun from synthesis with eight threads. Flow's own figures, func at SS:

=============================  ===========  ===========
figure                         2fef320      4942da7
=============================  ===========  ===========
placed cells                   81,043       84,280
utilization after placement    --           53%
setup WNS, placement (ps)      -61.9        -40.5
hold WNS, placement (ps)       +11.0        +10.8
setup WNS, tree, before repair --           -230.9
=============================  ===========  ===========

The placed figure is within 50 ps of the period. A plain ``report_checks``
session on ``3_place.odb`` with placement parasitics and ideal clocks read
the same -40.5 ps (TNS -3,007 ps) in func and in bist, worst at
``stage_out_tdata[238]_reg/D``; the bucket map's compare stage is off the
list. After the tree the worst paths seen on the 2fef320 tree (same
flow settings) were real core paths, not scan links: the record-ingest
spare clock gate's enable (-124 ps, a 400 ps slew on an AND3x1 driving
25 fF, and 136 ps of launch-to-capture skew into the gate) and the
``sorted_out_tready`` input fanning out to 136 loads
(-119 ps). Repair after the tree ended with RSZ-0062 (setup not fully
repaired); its final figure was not read. Global routing had started when
the session ended, so this rerun has no routed figures.
