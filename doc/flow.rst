Shofar-SMD implementation flow
==============================

The block is built flat in ASAP7 by OpenROAD, with Yosys for synthesis and
KLayout for the GDS. ``make`` runs one OpenROAD session a stage, each reading
the database of the stage before it from ``build/flow`` and writing its own.
A stage reruns when the content of its scripts, constraints or settings
changes (``scripts/stamp``), never on file dates alone. The settings live in
``flow/config.mk``, the rules of the back-end stages in ``flow/backend.mk``.

=====================  ====================  ==========================  ===============================
stage                  script                database                    make target
=====================  ====================  ==========================  ===============================
synthesis              ``synth.tcl``         ``1_synth.v``               ``synth``
floorplan, grid        ``floorplan.tcl``     ``2_floorplan.odb``         ``floorplan``
scan flops             ``scan.tcl``          ``2_scan.odb``              ``scan``
placement              ``place.tcl``         ``3_place.odb``             ``place``
scan chains            ``scan_stitch.tcl``   ``3_stitch.odb``            ``stitch``
clock tree             ``clock.tcl``         ``4_cts.odb``               ``cts``
global route           ``route.tcl``         ``5_1_grt.odb``             ``grt``
detailed route         ``route.tcl``         ``5_route.odb``             ``route``
clock-leaf ECO         ``eco_clock.tcl``     ``5_eco_clock.odb``         ``eco``
ECO                    ``eco_swap.tcl``      ``5_eco.odb``               ``eco``
fill, GDS, netlist     ``finish.tcl``        ``6_final.odb``, ``.gds``   ``finish``, ``gds``
hand-off views         ``views.tcl``         ``views/``                  ``views``
sign-off               ``signoff``           ``build/signoff/``          ``signoff``
=====================  ====================  ==========================  ===============================

Corners and modes
-----------------

Timing is closed at the SS corner (0.63 V, 100 C) for setup and at both SS and
FF for hold, with 5% on-chip variation as the SDC sets it. The front stages
load SS only. The clock, routing and ECO stages load SS as ``slow`` and FF as
``fast`` in one session and repair both at once. The fakeram views have a
typical corner only, so the same Liberty serves both corners and the SDC
doubles their derate. Any figure that depends on them is an estimate.

The stages repair against the functional SDC (``flow/constraints/func.sdc``).
Sign-off reads four modes, so after the tree every test mode gets a repair
pass of its own (``flow/mode_repair.tcl``), because OpenSTA holds one mode a
session, and func is read and repaired once more last for what those passes
did to it. The test modes are repaired one corner a session. Their ring clock
is a generated clock on the ring mux, and with both corners loaded its
latency mixes them: a fast launch against a slow capture read -267 ps of hold
at the ring crossings that neither corner has, against -50 ps at SS and
-36 ps at FF read one corner at a time. After global route the test modes are
only read, on the route's parasitics, and the ECO repairs them on extracted
ones. A repair there would need the route again, and
``global_route -end_incremental`` in a session of its own stopped on
congestion (GRT-0116) that the stage's own route did not have.

OpenROAD's timer passes no clock edge through an ICG whose enable or test
enable is held at 1 (runs, ``scan_enable`` held low). In func and bist the
SDC holds ``scan_enable`` low, which holds the shift-group gates' ``ENA``
high, and in shift and capture ``test_mode`` holds every functional gate's
``SE`` high. Every flow session therefore calls ``open_clock_gates`` after
reading a mode. It moves the ``scan_enable`` case to the SE pins of the scan
flops, moves a ``test_mode`` case of 1 to its loads other than the gates, and
stops the stage if any gate pin is still held high. Sign-off reads the SDC as
written.

``scan_enable`` has a buffer tree of its own (``flow/scan_enable_tree.tcl``),
built before the clock tree and kept from repair: one tree a shift group and
one for the other loads, cut by recursive bisection into leaves of at most 24
SE pins on a ``BUFx4`` and upper levels of at most 8 on a ``BUFx8``. It needs
no speed. It switches only in capture, where it is timed against ``test_clk``
inside the tester's 1.0 ns, with over 800 ps to spare.

Clock tree
----------

``core_clk`` passes a clock mux at the root, then four shift-group gates, then
the functional gates of the binner, sort engine and duplicate marker. The
tree is built with ``BUFx12_ASAP7_75t_L`` on every level, in clusters of at
most 20 sinks within 40 um. The tool reports ``-balance_levels`` as obsolete
(CTS-0132), so the gated branches are not levelled by it, and the port
registers are pulled to the mean afterwards as described below. A full leaf cluster is about
10 fF of clock pins and 15 fF of wire, which a ``BUFx12`` drives with well
under the 60 ps of clock-pin slew that sign-off allows at TT. The platform
estimates clock wires at 51 ohm/um, while M5, near which they are routed, has
19 ohm/um. The tree is therefore sized with ``set_wire_rc -clock -layer M5``,
which gives a shorter and better balanced tree than the platform's figure.

Before the tree is built every clock gate is made LVT, ``ICGx4`` for the
four shift-group gates and the ring gate and ``ICGx2`` for the rest. The RTL
instantiates RVT ``ICGx1`` cells, and on the first full pass a group gate
drove its tree root with a 150 ps slew at SS while the LVT buffers around it
moved far less between corners. Branches that were late at SS were then
early at FF, and hold repair at FF put delay cells on input paths that
needed the time for setup at SS. For the same reason every buffer and mux
of the built tree is marked don't-touch before the first repair, since
timing repair would otherwise swap tree buffers to SLVT on critical paths.
The flag stays in the database, so the routing and ECO stages leave those
cells alone too. The gates themselves stay free, because a don't-touch
load stops ``repair_design`` from buffering the gate's enable net
(RSZ-3006).

The SRAM clock pins are taken off the net before the tree is built, because
the tree builder would put the 12 macros on a tree of their own that arrives
well before the flops. Afterwards each macro clock pin gets its own buffer
beside it, fed from the tree net two levels above the leaf buffer nearest to
the pin. A macro clock pin has a load of 25 fF, about as much as 50 flops (a
flop's clock pin is 0.49 fF), so on a leaf of its own it was clocked about
40 ps after the flops that feed it. With 50 ps of hold at every macro input
that cost several hold buffers per pin. Two levels up it lands within a few
picoseconds of those flops.

The bucket map gates each split point's registers with a clock gate of its
own, and the tree gives each such gate a ``BUFx12`` root and two fanout
buffers beside it: 139 gates and 417 buffers in about 80 x 67 um. Every cell
that drives a split-point clock net carries two sites of placement padding
on each side in each legalization after the tree (``flow/clock_padding.tcl``),
which leaves tracks for pin access between neighbours. Without it, the
detailed route of the mended RTL left all its markers after the fifth pass
in two patches of these cells at 79% cell area (runs, reset and BIST mend).

After the tree, a port register clocked more than 45 ps after the mean
``core_clk`` arrival at SS has its clock pin moved up past its leaf buffer,
and one more than 45 ps early gets a ``BUFx2`` in front of its clock pin, so
that every port register lands inside the 50 ps that sign-off allows. In
shift and capture both roots carry ``test_clk``, and the ring tree would
arrive about 360 ps before the core registers it exchanges data with. The
stage measures that gap on a temporary clock at the ``test_clk`` port and
puts delay cells on the ring clock mux's test input only, which leaves
``ring_clk``'s own tree short in func and bist.

Port budgets count from the mean register arrival (``at_mean_arrival`` in the
SDC), which only exists once the tree is built. After the tree, the stage
sets ``::clock_tree_built``, reads the SDC again and then repairs setup and
hold at both corners, followed by detailed placement. The hold margin is
10 ps and the setup margin 10 ps. Every macro input pays for the hold margin
in buffers, so it covers only part of the step from placement estimates to
extracted parasitics, and the routing and ECO stages repair again on better
parasitics.

The platform bars every ``*xp*`` cell, which includes the kit's delay cells
``HB1xp67`` to ``HB4xp67``. The back-end stages free those four for hold
repair. A delay cell gives the delay of two or three ``BUFx2`` in less area,
which matters most in the narrow channels at the macro pins.

Routing
-------

Signals route on M2 to M7, with M1 for pin access only. M8 and M9 carry
nothing but the power mesh. Clock nets are kept on M4 to M7, around the M5
that the tree was sized for and clear of the crowded M2 and M3. Global
routing reserves part of each layer for the detailed router
(``GRT_ADJUST``): 60% of M2, which also holds the cell rails and the most
pin access, 45% of M3, 25% of M4 and 15% of M5 to M7. With 40% of M2 and
25% of every other layer, the fourth pass's detailed route needed eleven
passes and about four hours for its last 83 markers on M2 to M4 while M5
and M7 were under a fifth full (runs, fifth pass 26bd94a).

The tree gives the nets at the top of each tree a non-default rule of double
spacing. The global-route stage takes it off the bucket map's 278
split-point clock nets, each gate's output and its root buffer's output, a
few microns long and crowded among the gates, where the rule left most of
the detailed route's markers on M2 and M3 (runs, reset and BIST mend). The
other 268 tree nets that carry the rule keep it.

The tree's leaves are routed as the tree stage placed them. In the fifth
pass legalization had left some in columns at a macro's edge, and one of
them, 47 um from its five flops, missed the clock-pin slew limit at TT.
Moving such leaves to their registers unbalanced the tree, and a wire of
twice the width broke the layers' rect-only rule (runs, sixth pass).

Timing is repaired on global-route parasitics, each repair followed by
detailed placement and an incremental global route of the nets that moved.
The SDC is read again once those parasitics exist, because
``at_mean_arrival`` picks the port budgets' reference register from the
arrivals known when it is read; read on ideal wires, the reference sat
about 35 ps off sign-off's (runs, sign-off of the fifth pass).
``repair_design`` works to 70% of the slew limit and 80% of the capacitance
limit, and passes over some ten-load nets of a few hundred microns that its
own estimate reads over the limit. ``slew_sizing.tcl`` then gives each net
of four loads or more that is still over the limit a ``BUFx4f`` for its far
half of loads (``slew_split_*``; a split of the ``scan_enable`` tree stays
don't-touch), and sizes up in its family a driver still over, until its
loads read under 70% of the limit. ``repair_timing`` works to 20 ps of setup
margin and 10 ps of hold margin, and runs twice, the second time on the
routes of the nets that the first changed.
Detailed routing is run only once global routing shows no overflow and
timing is close to met. The technology LEF has no antenna rules and the kit
has no diode cell, so ``check_antennas`` runs for the record after each
routing step and there is nothing to repair.

Clock-leaf ECO
--------------

The global router gives its clock layer range (M4 to M7) only to clock nets
that drive other clock cells; a leaf of the tree, which drives registers, is
routed as a signal from M2 up. A long leaf on M2 and M3 can then break the
clock slew limit at its registers. ``eco_clock.tcl`` takes up, on the routed
database, every clock net whose register, latch, clock-gate or macro clock
pins read over the sign-off's clock slew limit at TT (``CLOCK_SLEW_LIMIT_PS``,
60 ps) on a new extraction, and routes it again on M4 to M7:

- ``select`` lists those nets (``reports/5_eco_clock_nets.txt``) and a
  window around their cells with ``ECO_CLOCK_MARGIN_UM`` (10 um) of margin;
- ``cut`` writes the window as a DEF: the cells that touch it, every wire,
  the listed nets without theirs, and the die grown to hold those cells
  whole;
- ``scripts/eco_hold_nets.py window`` holds every other net as special
  wiring, so that the router takes up only the listed nets;
- ``route`` reads that DEF on the kit's technology, global-routes the listed
  nets with M4 to M7 as their layers and routes them in detail with the
  block's layers; it fails on any router marker (FLW-0042) and on a wire
  within 1 um of the window's edge (FLW-0043), past which the window holds
  no shapes;
- ``splice`` gives each listed net the window's wires on the routed
  database, compares the copy with its source opcode by opcode (FLW-0044),
  writes ``5_eco_clock.odb`` and reads the sinks again at TT on a new
  extraction. The figures are in ``reports/5_eco_clock.txt``.

With no net over the limit the database is copied as it is. The swap ECO
then starts from ``5_eco_clock.odb``, so that its hold repair sees the new
clock arrivals.

ECO
---

The ECO repairs the routed database on its extracted parasitics. It has two
kinds, chosen by ``ECO_KIND``.

``swap``, the default, runs ``eco_swap.tcl`` and changes no wire. A cell of
the kit has the same outline and pin shapes in its R, L and SL flavours, so a
cell swapped for another flavour keeps its routing; the stage compares the
two masters' outlines and pin shapes before each swap and refuses any other.
Clock gates, macros and the clock tree's cells are never swapped; the
``scan_enable`` tree, kept from resizing and buffering, may change flavour.
Its sessions share one extraction (``5_eco.spef``, written by the first) and
each writes ``5_eco_swap.odb`` in turn, which becomes ``5_eco.odb``:

- ``func`` at SS and FF together: ``repair_timing -setup`` with the flavour
  swap as its only move (no buffering, sizing, cloning or pin swaps), a
  faster flavour for each driver over its slew limit, one flavour a round
  for up to two rounds until none is over, and hold at FF by
  slower flavours. A hold swap takes the cell on the failing path with the
  most setup slack, and is taken back if its setup slack falls under 5 ps.
  The SLVT share must stay at or under 24%.
- ``shift`` and ``capture``, one corner a session, since their ring clock
  mixes corners when two are loaded: hold swaps only, on cells that kept at
  least 40 ps of func setup slack in the ``func`` session
  (``reports/5_eco_func_slack.txt``).
- ``func`` read again at both corners for what the test-mode swaps did.

Every session checks that no cell moved and no pin changed its net
(FLW-0032), and every swap is listed in ``reports/5_eco_swaps.txt`` with the
figures of each session in ``reports/5_eco.txt``. What a swap cannot repair
stays for sign-off to show.

``route`` runs the swap sessions and then ``eco.tcl``, which sizes cells
and reroutes the nets on them. Its repair session reads SS alone, and the
extraction ahead of the SDC, since ``at_mean_arrival`` picks the port
budgets' reference register from the arrivals known when the SDC is read.
It sizes up the driver of each net with a load over the slew limit, to the
smallest drive of its family that brings every load under 90% of the limit,
and runs ``repair_timing -setup`` with sizing and flavour swaps as its only
moves. The clock tree is kept, and the ``scan_enable`` tree's leaves may be
sized. The unchanged cells are locked around legalization, the wires of
every net on a changed cell are destroyed and listed in
``reports/5_eco_nets.txt``, and every net keeps the route guides of the
routed database, since closing an incremental global route rewrote over half
of them. The routing session routes in single passes, the first in the
router's incremental rip-up mode and the rest on markers only. A pin that
the router stops on for want of an access point (DRT-1231) has its net's
wires destroyed, and the route starts again. The session is watched, and the
stage fails when the router reports far more markers than a repair of the
changed nets would (FLW-0024), touches many other nets (FLW-0023), or when
unchanged nets have lost their wires before it starts (FLW-0020). Each mode
is then read on a new extraction, one corner a session. On this OpenROAD the
route has not finished: its first pass visits the whole block and stops on
DRT-1231 at scan-enable pins of unchanged nets (runs, ECO stage).

Finishing
---------

Every row is filled with ``FILLER`` and ``FILLERxp5`` cells of all three Vt
flavours, since the filler step matches each gap's implant to its
neighbours. The taps from the floorplan stay. Decap cells are left out,
because after routing they can break spacing to the wires above them. The database and the
DEF are written before any extraction, which would drop the router's
patches. The netlist leaves out fillers and taps.

The GDS is streamed from the DEF by KLayout with the platform's layer map:
routing on datatype 0, pins on 251, labels on 2. The kit's cells are merged
from its GDS as instances, not flattened. The fakeram macros have no layout
and stay empty cells, which sign-off treats as black boxes. KLayout reads
the LEFs named in the technology file relative to the DEF's folder, so
``make`` generates ``klayout.lyt`` in ``build/flow`` next to the DEF.

The stage ends with the flow's own static IR analysis of both rails at SS,
fed over all M9 straps and with the timer's default activity. The platform
gives M8 and M9 no resistance, which stops the analysis (PSM-0021), so they
get the extraction rules' values of 8.4 and 8.9 mohm per square first. The
figure reads lower than sign-off's, which feeds each rail at its bumps only,
and serves to catch a broken grid rather than to judge the limit.

Hand-off views
--------------

================================  ======================================================
file                              contents
================================  ======================================================
``shofar_smd.gds``                layout, a copy of ``6_final.gds``
``shofar_smd.lef``                abstract, occupied layers blocked whole
``shofar_smd.v``                  final netlist without fillers and taps
``shofar_smd_MODE_CORNER.lib``    timing model of ``func``, ``shift`` and ``capture``,
                                  each at ``slow``, ``typical`` and ``fast``
``shofar_smd_CORNER.spef``        extracted parasitics, one file a corner
``shofar_smd_MODE.sdc``           constraints of ``func``, ``bist``, ``shift`` and
                                  ``capture``
``manifest.txt``                  every file with its corner or mode, hash, commit and run
================================  ======================================================

The modes that get a timing model are listed in ``VIEW_MODES`` in
``flow/backend.mk``. bist reads the functional constraints unchanged, so it
has none of its own. Each model is written in a session with only its own
corner loaded, because a model written with several corners loaded takes the
slow corner's clock-to-output and hides hold misses at the top. It reads its
corner's SPEF and its mode's SDC with ``set_driving_cell`` switched off,
because ``write_timing_model`` would count the input's driving cell into
every arc, which made each clock-to-output 10 to 19 ps longer at SS and would
hide that much hold at the top. The kit has one set of extraction rules, so
the three SPEF files are one extraction and differ only in their date line.
``make check-views`` (``scripts/check_views.py``) checks the set, as
described in *Shofar-SMD integration notes*.

Sign-off
--------

``make signoff`` builds the block to GDS and the views, runs ``signoff`` once
for each power load (``-D load=func`` and ``-D load=shift``, each with its
own output folder), and then the project's own checks (``make checks``).
Every step runs even when an earlier one fails, and the target fails if any
of them did.

Status
------

Every stage has run on the full design. The last whole sign-off is that of
the third pass; the runs since, and where each stands, are in the run table
(``runs/index.rst``).
