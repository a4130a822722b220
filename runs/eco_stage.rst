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

.. _Full pass b5bbbee: full_pass_b5bbbee.rst
