Closure pass, flow of 51a24dd
=============================

The frozen RTL (4942da7) was built again from synthesis on a new machine,
with the committed flow of 51a24dd (``make grt THREADS=8`` in
``build/flow``), the same flow that the second pass (`Closure pass dee010a`_)
had reached when its build was lost. Its detailed route ran with 14 threads
(``ROUTE_THREADS``, 63552dc). Figures are the flow's own: placement
parasitics at placement and at the tree, the route's own parasitics after
global route.

Placement and tree
------------------

Placement read -33.4 ps at SS (TNS -2.64 ns) and hold +11.4 ps over 84,498
cells at 53%, no SLVT. Stitching gave 16 chains of 1,207 to 1,208 flops,
341 lockups and 123 gate clones, and the floorplan check passed on the
stitched database (die, shape, stack gap, chains). The early sign-off on
``3_place.odb`` passed lock, placement and sdc (44 of 44 items).

The clock stage balanced the tree in five steps (80 gate branches delayed at
level 2, 15 at level 3, 5 late subtrees moved up, 101 and 2 leaf branches
delayed, 264 late registers moved up a level), and put the ring tree 17.1 ps
late at SS and 11.9 ps early at FF against the crossing registers. Before
repair func read -221.8 ps; repair and 1,137 hold buffers left:

=======================================  =====================  =====================
after the tree and func repair           slow (SS)              fast (FF)
=======================================  =====================  =====================
``core_clk`` registers, min/mean/max     576.0 / 598.4 / 671.5  337.3 / 349.1 / 381.4
``ring_clk`` registers, min/mean/max     176.3 / 178.9 / 193.5  97.1 / 98.9 / 102.3
func setup WNS / TNS                     -48.4 ps / -2.99 ns    +131.1 ps
func hold WNS                            +19.6 ps               +4.1 ps
=======================================  =====================  =====================

The mode passes (``reports/4_cts_modes.txt``)::

  4_cts shift before fast setup 516.4 tns 0.0 hold -29.1 tns -619.9
  4_cts shift after, 183 cells added fast hold 10.0
  4_cts shift before slow setup 46.9 hold 1.3
  4_cts shift after, 21 cells added slow hold 10.3
  4_cts capture after, 0 cells added (both corners, hold 10.0 FF, 10.3 SS)
  4_cts func before slow setup -43.1 tns -1984.6 hold 17.8 fast hold 10.0
  4_cts func after, 4 cells added slow setup -20.0 tns -821.1 hold 17.8 fast hold 10.0

Global route
------------

Global route had no overflow on any layer (M2 38.7%, M3 36.5%, M4 39.1%,
M5 18.5%, M6 29.1%, M7 4.7%), 1,128,593 um of wire over 95,491 nets. Before
repair func read -68.4 ps at SS and -9.6 ps of hold; ``repair_design`` mended
19 slew violations with 34 buffers, ``repair_timing`` resized 310 cells (287
of them by flavour) and added 368 hold buffers::

  slow setup_wns -10.5 tns -10.5 hold_wns 10.2
  fast setup_wns 165.6 tns 0.0 hold_wns 6.8
  5_1_grt shift before fast hold 3.9     5_1_grt shift before slow hold 4.9
  5_1_grt capture before fast hold 3.9   5_1_grt capture before slow hold 4.9

So one func endpoint misses setup by 10.5 ps at SS, and every mode meets hold
at both corners on the route's parasitics. Against the second pass at the
same point, func setup is 2.4 ps worse in WNS but its TNS is 10.5 ps against
58 ps, and the test modes hold 3.9 ps at FF against 4.8 and 4.9 ps at SS
against 0.8.

.. _Closure pass dee010a: closure_dee010a.rst

Detailed route
--------------

.. image:: 5_route_51a24dd.png

The picture is the routed database (scripts/layout_picture.py): binner
blue, sort engine green, duplicate marker orange, ring node purple, the
pass-through columns red, other logic grey, macros dark.

The route started from ``5_1_grt.odb`` with 14 threads and ended clean
after ten passes, in 2 h 37 min with a peak of 45.9 GB (the machine's 47 GB
and swap beside it; no swap was used)::

  pass        0       1      2      3     4     5    6    7    8    9
  markers  40,240  6,790  5,262   573   108    54   11    8    8    0

  [INFO DRT-0267] cpu time = 26:45:12, elapsed time = 02:37:31, memory = 39529.70 (MB), peak = 45943.69 (MB)
  [INFO ANT-0002] Found 0 net violations.

The first pass took 21 min against 42 min at eight threads in the second
pass. The stacked staging macros, 2 um apart since cd11a63, left no marker.

ECO by flavour swaps
--------------------

The ECO (``make eco``, ECO_KIND swap, the stage as committed in e4136b1, with the swappable
``scan_enable`` tree) extracted the routed wires once and ran its sessions
on that SPEF. It changed 113 cells' flavour and no wire, cell or net, and
took about ten minutes in all::

  5_eco func before slow setup -28.6 tns -204.0 hold 13.9 fast hold 4.0 slew violations 205
  40 setup swaps at SS, 22 slew swaps, 33 hold swaps at FF
  5_eco shift before fast hold 2.6 -> 8 hold swaps -> 5.8
  5_eco shift before slow hold -6.3 tns -15.3 -> 10 hold swaps -> 8.1
  5_eco capture before fast hold 5.8, slow hold 8.1 (no swap needed)
  5_eco func after, read slow setup 3.6 tns 0.0 hold 13.9 fast setup 163.7 hold 7.0 slew violations 126

The last line is a session of its own that read the final database and the
SPEF afresh, and each test-mode session's first line reads the database that
the one before it wrote. SLVT went from 1,262 to 1,275 of 93,428 cells
(1.36%).

Within a session, the figures printed after hold swaps are wrong: the shift
session at FF read -1,623 ps of setup after 8 swaps, where the next session
read the same database at +741.2 ps. A swap of a flop appears to leave its
nets without their SPEF parasitics in that session, so the timer falls back
on wire-load models there. A probe that swapped one buffer and one OAI21 on
the worst path and back read the same worst slack throughout. The swap
decisions after such a swap may therefore rest on wrong slacks; that can only
have refused swaps, since a falsely negative setup slack takes a hold swap
back, and the fresh readings above are the figures that count. This is a
listed weakness of the stage, not mended.

126 slew violations stay. Before the swaps the 205 were load pins of ordinary
logic (85 A, 29 A2, 25 B1, 20 A1 pins and others), 15 clock-gate SE pins and
two ENA pins, the worst 543.7 ps at SS against 320 ps on ``_130649_/A``. A
faster flavour of the driver does not reach the limit there, and more drive
needs new wires, which this router would route over the whole block (runs,
ECO stage). Their drivers were not examined further in this pass.

Sign-off
--------

``make -j3 signoff`` on this database (finished from ``5_eco``, views built
by the same run; the make rule of 51436ec, run from the working tree of
e4136b1) ran both loads side by side and the own checks beside them. It took
about 2 h 25 min, most of it in the routing check::

  SIGNOFF FAIL shofar_smd-func (not signed off): 22 passed; failed: rtl, crossings, routing, slack,
  clocks, record; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The shift load ended the same way. crossings, routing, slack, clocks and
record failed only because their pending rows had nothing left under them,
so those rows are gone. Figures: setup slack +3.6 ps, hold +5.6 ps (worst of
all modes and corners), power 142.8 mW for the functional load and 20.3 mW
for the shift load (SRAM power an estimate), IR drop 2.03% VDD and 1.62% VSS
at the functional peak and 0.30% and 0.23% at the shift peak, DRC 0 judged
markers on 109 of 544 windows, LVS, equivalence and gate simulation pass.

The real misses:

- electrical: 62 pins over the 0.32 ns slew limit at SS, 23 at TT and 69 at
  FF, worst 508.8 ps on ``_130649_/A``. Its net ``_028736_`` is driven by a
  synthesis ``BUFx2`` with ten loads, which the repair at global route
  passed on its estimate.
- rtl: 50 registers differ from the RTL in the check's comparison, all in
  the duplicate marker's output stage (``fifo_has_index[0..7]``,
  ``fifo_has_end[0..7]``, ``beat_then_end``, ``index_data[31:0]``,
  ``index_last``), and 3 are undecided. equiv (final netlist against the
  synthesised one), gatesim and the bench pass, and rtl passed on the first
  whole pass's netlist of the same RTL. The cause was not found.

The own checks on the same final netlist and database passed (reset
unknowns, SLVT 1.36%, merge single-cycle with +100.7 ps, BIST clean and with
its stuck bit, scan shift through all 16 chains, capture with no unknown
among 19,315 bits), except the clock figures: ``core_clk`` insertion 350.5 /
424.4 / 524.4 ps at SS on the extraction, a flop 100.0 ps off the mean
against 50 ps. At the tree the placement estimate read a mean of 598.4 ps,
so the estimate the balance worked on was about 170 ps longer than the
routed tree, and the balance does not carry over; the late flops were not
located in this pass. ``make check-views`` passed on the views of this run
(13 views), and the bump feed points generated from ``6_final.odb`` came out
identical to ``signoff/bumps.toml``.
