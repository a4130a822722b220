ECO stage
=========

The ECO repairs the routed database on extracted parasitics and must then
route only the nets it changed. In the first whole pass (`Full pass
b5bbbee`_) its detailed route restarted over the whole block (1.39 M markers,
45 GB) and was stopped, so sign-off finished the route without the ECO and
read 218 slew violations and -10.5 ps of hold at FF.

Repair
------

``flow/eco.tcl`` was rewritten and run on copies of the routed database of
49a1623 (``/var/cache/shofar_smd/eco_test``, 4 threads). It keeps the tree's
buffers from repair, extracts parasitics and reads them per corner, loads the
global-route guides, runs ``repair_design`` and ``repair_timing`` (5 ps of
margin on setup and hold) and puts delay cells on the hold endpoints that
``repair_timing`` leaves (RSZ-0064). Unchanged cells are locked around
legalization. Every net on an added, resized, moved or removed cell loses its
wires and is listed in ``reports/5_eco_nets.txt``.

=====================================  ==================  ==================
figure                                 before              after repair
=====================================  ==================  ==================
SS setup WNS / TNS (ps)                -148.2 / -7,849.5   +3.0 / 0
SS hold WNS (ps)                       +17.6               +15.6
FF hold WNS / TNS (ps)                 -11.9 / -286.2      -16.8 / -94.4
slew / capacitance violations          238 / 0             115 / 0
=====================================  ==================  ==================

The figures after repair use extracted wires with estimates for the new nets.
``repair_design`` found only 17 of the 238 slew violations, because it
estimates wires here (EST-0027) rather than reading the SPEF. The repair
session took 5.3 minutes and peaked at 4.7 GB. It added 231 cells and
resized 207, which changes 2,973 nets.

Routing
-------

The router did not stay incremental in any attempt. With no repair at all
and only six nets' wires destroyed, a plain ``detailed_route`` still ran
track assignment over the whole block (about 784,000 wires), and its first
pass reached 16.5 GB without a progress line after 10.5 minutes. Two more
variants behaved the same: the single-step router mode with the first pass
in rip-up mode 3 (stopped at 12.6 GB), and clearing the global-route guides
of every unchanged net, which cut track assignment to about 34,500 wires but
still grew the first pass to 20.5 GB in 12 minutes. Holding the unchanged
nets as special nets in odb crashed in ``getShape``.

The third attempt held them through a DEF (``scripts/eco_hold_nets.py``,
run by hand in ``/var/cache/shofar_smd/eco3``, three threads under an 8 GB
watchdog while the block's main detailed route ran beside it). The repaired
database was written as a DEF (61 MB), and 91,638 unchanged nets moved to
SPECIALNETS with their widths, vias and end extensions. All 1,888,219 of
their wire shapes matched the original wires. In a session from that DEF,
global route took the 2,974 changed nets in 2 s with no overflow, pin access
took 9 min 56 s (1.7 GB), and track assignment covered about 41,000 wires
against 784,000 before. The route is therefore restricted to the changed
nets. The first detailed-route pass still grew by 2 to 4 GB for each tenth
of the die, with or without the held wires present:

=========================================  ================================================
run                                        stopped at
=========================================  ================================================
3 threads                                  8.5 GB after about 60 s, no progress line
1 thread, stored access points             8.4 GB after 3 min 40 s
single-step, rip-up mode 3                 8.7 GB, "Completing 10% with 0 violations"
held wires deleted altogether              8.45 GB, "Completing 30% with 1195 violations"
=========================================  ================================================

None finished under the 8 GB cap, so whether the pass levels off below the
stage's 12 GB limit is not known. The splice back into a database was run on
stand-in wiring only: the routed nets' wires are copied net by net from a
second database read from the spliced DEF, since ``read_def -incremental``
loads no wires, and a copy of 3,594 nets gave a DEF identical on all 94,613
nets. The transform's compare fails as it must on one changed coordinate and
on changed nets left open. Not integrated into ``flow/eco.tcl``.

The stage therefore watches its routing session and stops it (FLW-0024) past
12 GB or 10 markers a changed net, fails (FLW-0023) when the router touched
more other nets than it changed, and fails before routing (FLW-0020) when
more than 100 unchanged nets have lost their wires. That last check failed
as it must on a copy of the routed database with 2,000 wires destroyed
(1,955 nets reported). The real run stopped with FLW-0024 after pin access
(8 min 26 s) and a first pass that had reached 16.2 GB.

Not done: a finished route of the changed nets, the slack and router markers
after it, and slew repair on the SPEF. The next try is the held-net route
without the 8 GB cap, on a machine with nothing else routing. Until the route is incremental, the ECO stage fails
and a whole sign-off run finishes the route as it stands
(``make signoff FINISH_INPUT=5_route``).

Sizing ECO on the fifth pass
----------------------------

Flow 26bd94a with ``flow/eco.tcl`` as rewritten at the commit of this
section, run with ``ECO_KIND=route`` on the swapped routed database of the
fifth pass (``5_eco_swap.odb``, the same content as the swap ECO's
``5_eco.odb``), the machine otherwise idle, the router at 14 threads. Logs
under ``/var/cache/shofar_smd/eco4/logs`` (not committed).

Repair. The session reads SS alone and the swap ECO's extraction of the
routed wires, which a flavour swap leaves valid. It sizes up the driver of
each net with a load over the slew limit, to the smallest drive of the same
family and flavour that brings every load of the net under 90% of the
limit, and then runs ``repair_timing -setup`` with buffering, buffer
removal, cloning, pin swaps and downsizing all off, 5 ps of margin. The
scan-enable tree's one leaf over the limit is sized too and stays
don't-touch; the clock tree is not touched.

=====================================  ==================  ==================
figure, SS, extracted wires            before              after sizing
=====================================  ==================  ==================
func setup WNS / TNS (ps)              -31.7 / -31.7       +6.9 / 0
slew violations (pins / nets)          63 / 9              0
cells resized                          --                  13 (9 for slew, 4 for setup, 2 of them flavour only)
nets to reroute                        --                  31
=====================================  ==================  ==================

Note that this repair read the SDC before the SPEF, so that the port
budgets' reference register was chosen on unextracted arrivals. Sign-off of
the same database later read -29.0 ps on 141 endpoints behind the input
``stage_out_tready``, which this reading did not show, and +4.1 ps on the
output that it took for the worst (`Sign-off of the fifth pass`_). The
stage now reads the SPEF first. Its repair session alone
(``ECO_REPAIR_ONLY=1``) then reads -27.1 ps (TNS -1.73 ns) and 63 slew pins
before, and +6.5 ps with no slew pin after sizing 17 cells, with 39 nets to
route, on the old wires.

The nine slew nets are eight synthesis buffers of ten loads over 170 to
250 um of wire (BUFx2 to BUFx3, BUFx4 or BUFx5) and the scan-enable leaf
``scan_enable_logic_0_10`` with 24 loads over 333 um (BUFx4 to BUFx10).
The setup figure is on the old wires; the sized cells moved 1.3 um in all.
The repair session takes 2 minutes and 3.4 GB. Hold after the sizing was
not read, since the route never finished.

Route. None of five tries finished:

1. With the incremental global route closed (``global_route
   -end_incremental``), the guides of 55,671 of the 95,963 nets differed
   from those of the routed database, compared net by net in two sessions.
   The router's first pass, in its incremental rip-up mode, ran like a
   whole first pass (10% at 5 min 23 s and 22.9 GB, 20% at 7 min 5 s and
   34.1 GB) and stopped with DRT-1231: pin
   ``u_duplicate_mark.table_way[3].u_table.read_data[61]_reg/SE`` has no
   access point, on the scan-enable net ``scan_enable_group3_0_164_net``,
   which the ECO had not changed.
2. Without any global route, ``repair_timing`` crashed (signal 11 in
   ``VTSwapSpeedMove``). The stage now opens the incremental global route
   for the resizer and never closes it, so every net keeps the guides that
   the routed database holds.
3. Guides kept: the same DRT-1231 on the same pin, 20% into the first pass
   (6 min 56 s, 34.1 GB).
4. ``pin_access`` run in the repair session found no pin of a routed net
   without a preferred access point, so it does not predict DRT-1231. The
   stage now destroys the wires of a DRT-1231 pin's net and starts the
   route again; the second attempt passed that pin and read 892 markers 30%
   into the first pass (7 min 22 s, 41.3 GB), and the watchdog stopped it
   at its limit of 10 markers a changed net (500). A whole first pass reads
   6,851 markers at that point, so the limit is now 100 a net, at least
   5,000.
5. The routing session, run by itself on the repaired database of try 4
   (the first DRT-1231 net already without wires), reached 40% with the
   same 892 markers (12 min 46 s, 40.5 GB) and stopped with DRT-1231 on
   ``u_sort_engine.leaf_record[108]_reg/SE``, another scan-enable pin of an
   unchanged net.

Every DRT-1231 so far is on the SE pin of a scan flop whose net the ECO did
not touch, and each costs 14 to 20 minutes of pin access, track assignment
and first pass before it shows; how many more there are is not known. The
first pass of this router's incremental mode visits the whole block at the
memory and about the time of a whole first pass (some 30 minutes and 40 GB
at 14 threads), so a finished ECO route would take about an hour.

A lead on DRT-1231: on the first pin, the new pin access puts the SE pin's
one preferred access point at (283.293, 115.407) um on M1, while the routed
wire meets the pin with a via at (283.293, 115.515) um, so the router finds
no access point where the existing wire lands. On the second pin no via of
the net lies inside the pin's box at all. Both were read from the repaired
database with ``odb::dbWireDecoder``; a check over every routed pin was not
written.

The default ECO stays the swap ECO (``ECO_KIND=swap``). The fifth pass's
sign-off runs on it, with the setup and slew misses that this sizing would
mend. Next: find the pins that DRT-1231 would stop on before routing, from
where each routed net's wire meets its pin against the access points of a
new pin access, and take those nets up with the changed ones; or carry the
sizing to global route, ahead of a new detailed route.

.. _Full pass b5bbbee: full_pass_b5bbbee.rst
.. _Sign-off of the fifth pass: signoff_26bd94a.rst
