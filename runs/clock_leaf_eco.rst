Clock-leaf ECO
==============

The clock-slew miss of the sixth pass, its cause, and a fourth attempt at
it: the one leaf routed again on M4 to M7 in a window cut from the routed
block (``flow/eco_clock.tcl``).

The miss
--------

Sign-off of the sixth pass (flow 725b1fc, swap ECO; `Release 1.0`_) read 5
of 19,706 clock pins over the 60 ps clock slew limit at TT in every mode,
worst 61.9 ps at ``u_binner.u_bucket_map.compare_record[33]_reg/CLK``: the
five loads of the gated leaf ``clknet_4_2__leaf_u_binner.u_bucket_map.compare_clock``,
whose driver ``clkbuf_4_2__f_u_binner.u_bucket_map.compare_clock`` (BUFx12)
stands at (53.6, 70.7) um and its registers at x 5.9 to 8.9 um, y 82.1 to
83.4 um. Three attempts were recorded before (`Sixth pass`_): the third
pass's tree, which passed; moving far leaves to their registers before
global route, which spread ``core_clk`` to 86.7 ps; and a double-width leaf
wire, which left 525 rect-only router markers.

Cause
-----

The driver's output read 11.6 ps and its loads 62 ps, so the wire, not the
buffer, sets the slew. Decoded from the routed database (a probe over the
net's ``dbWire``), the leaf ran 44.0 um on M2, 28.2 um on M3 and 4.4 um on
M4, the most resistive layers: its global route went south to y = 63.3 um,
west on M2 for 44 um and north on M3 to the registers. The flow sets the
clock layer range M4 to M7 (``routing_layers`` in ``flow/setup.tcl``), but
this global router applies it only to clock nets that drive other clock
cells; a leaf, which drives registers, is routed as a signal from M2 up.
Summed roughly over the route guides of the global-route stage (each
guide's long side less one gcell), the 2,579 clock nets had about 28.6 mm of
guide on M2 and M3 against 26.0 mm on M4 to M7, and 540 of them more than
20 um on M2 and M3.

The fix
-------

A fix at global route would route every leaf again and, with it, the whole
block's detailed route (4 h 14 min on the sixth pass). This router also
restarts over the whole block on an ECO of a routed database (`ECO stage`_).
The ECO therefore routes the net in a window cut from the block:

- ``select`` reads the routed database at TT on a new extraction and lists
  every clock net whose register, latch, gate or macro clock pins read over
  the limit; only this leaf did, and the six pins next over it read 57.2 ps
  and below (clock-gate pins of ``clknet_3_6_0_u_binner.clock``);
- ``cut`` keeps the 3,686 cells that touch a window of the leaf's cells plus
  10 um (2.2 to 64.4 um by 60.7 to 93.7 um), every wire, and the leaf without
  its wires, and grows the die to hold those cells whole;
- ``scripts/eco_hold_nets.py window`` holds the 95,817 other routed nets as
  special wiring and keeps the 111,307 of their wiring statements near the
  die;
- ``route`` global-routes the leaf on M4 to M7 (66 um) and routes it in
  detail in 15 s at 4 threads, peak 2.0 GB, with 0 router markers;
- ``splice`` copies the new wires into the routed database, opcode by opcode
  the same as the window's, and writes ``5_eco_clock.odb``.

The swap ECO then starts from that database.

Results
-------

Run in ``/var/cache/shofar_smd/s12/flow`` (not committed) from the routed
database of 725b1fc, at the commit of this record; the clock-leaf ECO took
3 min 51 s at 4 threads with a sign-off run beside it.

==========================================  ==================  ==================
figure                                      before              after
==========================================  ==================  ==================
leaf wires by layer (um)                    M2 44.0, M3 28.2,   M3 0.9, M4 3.5,
                                            M4 4.4              M5 13.1, M6 44.8
worst of the five clock pins at TT (ps)     61.9                22.1
clock pins over 90% of the limit at TT      12                  7 (57.2 ps worst)
func SS setup / FF hold after the swap ECO  +2.7 / +6.5         +2.7 / +6.5
shift and capture hold, FF / SS             +6.5 / +8.5         +6.5 / +8.5
slew violations at SS                       0                   0
==========================================  ==================  ==================

Read before the swap ECO, on the new wires alone, the five registers'
clock came earlier, and the scan hop ``compare_record[33]_reg/QN`` into
``compare_record[52]_reg/SI`` read +3.2 ps of hold at FF (func, shift and
capture); the swap ECO's hold passes, run after the clock-leaf ECO, take it
back to the +6.5 ps that the stage reached before.

Sign-off (c56019a)
------------------

``make -j3 signoff`` at c56019a, with the clocks row of ``signoff/pending``
removed, from this run's ECO databases copied into the build folder whose
stages matched the checkout's content (finishing, views and both loads,
09:08 to 11:11, with the func load's ``--release`` run beside it). Excerpt
in ``runs/signoff_c56019a_summary.txt``, figures in ``runs/signoff.csv``.

- SIGNOFF PASS for ``func`` and for ``shift``, 28 checks passed in each,
  none open; ``clocks`` 32 of 32 items, ``electrical`` 25 of 25.
- Setup +2.5 ps at SS in func and bist (``bucket_in_tdata[55]`` into
  ``u_sort_engine.u_load.beat_data[55]_reg``), +94.2 ps at TT, +134.7 ps at
  FF; shift +781.4 ps and capture +362.4 ps at SS.
- Hold +14.1 ps at SS and +6.5 ps at FF in func and bist; +8.5 ps at SS and
  +6.5 ps at FF in shift and capture.
- IR drop: func 2.02% VDD, 1.72% VSS; shift 0.30% VDD, 0.26% VSS. Power
  143.1 mW (func) and 20.3 mW (shift), estimates on the fakeram views.
- DRC 0 judged markers; the deck runs on a sample of the die's 10 um
  windows. That sample (109 of 544 windows) held none of the leaf's 44
  wire segments, read afterwards from the window files and the final DEF;
  a second draw that does hold them is recorded below.
- Every own check passed: interface, reset and capture unknowns, SLVT
  (1,314 of 93,656 cells, 1.40%), merge compare (+21.4 ps), clock figures at
  SS, TT and FF (``core_clk`` 562.1 / 413.3 / 330.0 ps mean, farthest
  register 39.3 / 32.5 / 29.0 ps off it, as before the ECO), BIST with its
  stuck-bit run, and scan shift over all 16 chains.

Checks seen to fail
-------------------

The window step's parse stopped on its first run with "unparsed
rectangle" on a held net's patch, before its rectangle parse was mended,
so a wiring line that it cannot read stops it. The route step's edge check
fails as it must: the same window DEF routed
with its window shrunk to 5.2 to 10.0 um by 80.0 to 84.5 um stopped with
FLW-0043 (the leaf comes within 1 um of the window's edge). The marker
check fails as it must: the same window DEF with a held net added whose
wiring blankets M1 to M4 over the leaf's driver (52 to 58 um by 69.5 to
72.5 um) stopped with FLW-0042 on 4 router markers; with the blanket on M1
alone and over a smaller box, the router found another way in and ended
with no marker. The copy's compare (FLW-0044) has not been seen to fail
(Later probes, below).

Weaknesses
----------

- The cause stays in the global route: a leaf is still routed as a signal,
  so another pass can bring other long leaves; the ECO takes up only those
  over the limit, and the next 57.2 ps pins are 2.8 ps under it.
- The window holds the other nets as special wiring, which carries no
  non-default rule: 23 nets of the tree with the double-spacing rule
  (``CTS_NDR_*``) have wiring in this window, and the window's router saw
  them at default spacing. Sign-off's DRC judges the kit's rules, not the
  tree's wider spacing.
- The window route's legality rests on the router's own check in the
  window and on sign-off's DRC deck, which samples windows of the die; one
  draw of that deck has held the leaf's driver end (below), the rest of
  its 44.8 um of M6 and 13.1 um of M5 has not been judged by it.
- The copy's compare (FLW-0044) has still not been seen to fail (below).

Later probes
------------

Both were run on the release 1.1 databases (the routed block of flow
725b1fc with this ECO, c56019a).

DRC over the leaf. The sign-off's windows were read back from their GDS
files (the bounding box of the V2 layer in each): three of them overlap
the ECO's window, and none holds a segment of the leaf. The deck was
therefore run once more with another draw,
``signoff run signoff/shofar_smd.toml -D load=func --only drc --seed 1``:
PASS, 3 of 3 items, 881 s, 0 judged markers (179,942 markers in 16 rules
that stock blocks break too, not judged). Its window 40
(51.5 to 60.5 um by 66.1 to 76.8 um) holds 11 of the leaf's 44 segments:
the via stack at its driver, ``clkbuf_4_2__f_u_binner.u_bucket_map.compare_clock``
(54.1, 70.8 um), and the east end of its M6 run. Of the unjudged markers
in that window, one ``V5.M6.AUX.2`` lies on the leaf's own V5 via, a rule
with 182 markers in that window.

The copy's compare. A pair of databases was built whose blocks each gained
one via at the same index under different names (``probe_window_via`` in
the window's block, ``probe_route_via`` in the routed block), with the
leaf's window wire encoded again to use the window's via. The splice step
on that pair passed the compare: ``dbWire append`` copied the block via by
its name, so the copy matched its source. The step then stopped reading
back its own SPEF (STA-1670); the probe's wire, one point and one via, was
the only change, and the syntax error was not followed further. A pair
whose technologies number one via differently could not be built: with a
technology via created in the session (``dbTechVia_create``) and used by
the window wire, the wire's via read back without a name once the
database had been written and read. The compare therefore stays unseen to
fail.

.. _Release 1.0: release_1_0.rst
.. _Sixth pass: sixth_pass_39cc281.rst
.. _ECO stage: eco_stage.rst
