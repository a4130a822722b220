Shofar-SMD floorplan
====================

The floorplan follows the data flow. Records enter on the west edge, are
binned into the staging macros in the north-west and leave north to the DMA.
Buckets come back from the north into the sort buffers in the north centre,
are merged below them and pass the duplicate table in the north-east on their
way out of the east edge. The pass-through runs straight along the south band
from west to east. Every position below is computed by ``flow/floorplan.tcl``
and the scripts it sources from the synthesized netlist, so the floorplan
follows the design when its size changes.

Outline
-------

The core is sized for 52% utilization of the scan-inserted netlist plus the
macros. The synthesized netlist has plain flops, so the flow counts each of
them at the area of the ``SDFH`` cell that replaces it. With a cell area ``C``
and the macro area ``M`` of 12,966 um2, the core area is ``(C + M) / 0.52``.
The core is twice as wide as it is high, and its height is rounded up to whole
rows (0.27 um) and its width to whole sites (0.054 um). The die adds a 2.16 um
margin, eight rows, on every side.

The current RTL synthesizes to 78,650 cells, 19,337 of them flops, which come
to 12,876 um2 at scan size in the frozen RTL (4942da7). That gives the
figures below, against the first estimate of 284 x 142 um that assumed
8,000 um2 of cells.

================  ==============  ====================
figure            first estimate  frozen RTL, 4942da7
================  ==============  ====================
cell area (um2)   8,000           12,876
core (um)         284 x 142       315.36 x 157.68
die (um)          288 x 146       319.68 x 162.00
================  ==============  ====================

The outline is fixed from RTL freeze on. The floorplan stage still derives it
from the synthesized area, and with the frozen RTL that gives the same core
on every run. After placement, repair buffers and taps bring the utilization
to 53% (26,249 um2 of cells and macros, rerun of 4942da7).

Channels
--------

All macro pins sit on one edge on M4, the west edge in R0. Macros are placed
R0 or MY only, which keeps those pins horizontal and lets us turn a pin edge
east or west to face its logic. Rows are cut 2 um around every macro, and the
pin edge faces a channel that has room for three things:

* The hold buffers. The fakeram views ask for about 50 ps of hold on every
  input, which takes about five ``BUFx2`` cells (0.073 um2 each). At 50% fill
  along the pin edge this needs ``inputs x 5 x 0.073 / (height x 0.5)`` of
  width.
* The data path that works the macros. We find its flops by instance name
  (``u_binner.u_bucket_stage.u_datapath`` for staging and the
  ``u_sort_engine.g_buffer`` wrappers for the sort buffers) and scale their
  area by the design's ratio of all cell area to flop area (1.79 today). A
  register-heavy data path packs well, so the channel is sized at 75% fill
  rather than the 62% of global placement.
* The 2 um keep-out on both sides.

======================  ======  ==============  =========  ==============  ============
macro                   inputs  pin edge (um)   hold (um)  data path (um)  channel (um)
======================  ======  ==============  =========  ==============  ============
``fakeram7_64x256``     264     46.8            4.1        63.4            75.6
``fakeram_256x128``     138     84.0            1.2        2.9             9.3
``fakeregfile_128x64``  144     33.6            3.1        14 (marker)     24.2
======================  ======  ==============  =========  ==============  ============

Every channel is shared by two pin edges, so it counts two keep-outs and two
sets of hold buffers. The staging channel is by far the widest, because the
staging data path holds 6,826 flops (the SRAM input and output registers, the
read-modify-write merge and the burst queues), a third of all flops. Only the
record, its slot and its bucket cross over the macros. The marker's share of
the table channel is a fixed 14 um, since the marker's flops are not all
under one instance.

Regions
-------

The macros are found by their masters and sorted by instance name. They are
placed as follows.

==============  ======================================================================
region          placement
==============  ======================================================================
north-west      Staging macros in two columns of two, flush with the north edge. The
                west column is MY and the east column R0, so both pin edges face the
                channel between them. The block starts 16 um from the west edge,
                which leaves room for ingest and the bucket map with its 2,016
                split-point flops (about 1,300 um2, or 15.5 um at 75% fill over
                the 113 um of height).
north-east      Table macros in two columns of two, MY and R0 around the marker's
                channel, with 10 um between the east column and the east edge for
                the output registers. One row is flush with the north edge and the
                other sits on the south band, so the four macros are as far apart
                as the north region allows.
north, centre   Sort-buffer macros in one row flush with the north edge, centred
                between the other two blocks. Each pair is MY then R0 around its
                shared channel, and the two pairs stand back to back.
south band      The bottom 44 um of the core. It holds the pass-through, the ring
                node, the registers, the BIST controller, the clock muxes and the
                phase counter.
==============  ======================================================================

A single column of four table macros would be 134.4 um high, more than the
112.9 um of core above the south band, which is why the table takes two
columns. The width is what binds. The north row needs 16 + 142.1 (staging) +
89.5 (sort) + 40.9 (table) + 10 um of the 313.7 um, which leaves the sort row
7.6 um from each neighbour on the current outline.
The floorplan stage stops if it would overlap either of them, if a macro
reaches into the south band, or if any macro is outside the core, off the
manufacturing grid, overlapping another or in an orientation other than R0
or MY.

Pass-through
------------

The 528 pass-through bits (512 data and 16 sideband) enter on the west edge
and leave on the east edge in the south band. Bit ``i`` uses the same M4 track
on both edges, and the bits are shared out evenly over the 916 tracks of the
band, about 1.7 tracks a bit. The two register stages are placed by script
ahead of global placement, as two columns at one third and two thirds of the
core width (107 and 211 um on the current outline). Each flop goes into the
row level with its bit's pins, four flops to a row, stepping past tap cells.
The columns split the run into three spans of about 105 um, so each stage has
a third of the width on either side of it. The flops are held in place through
global and detailed placement and released afterwards.

Pins
----

=========  ================================  ========================================
edge       part                              ports
=========  ================================  ========================================
west       south band                        ``channel_in_data``, ``channel_in_side``
west       above the band                    ``record_in_*``
east       south band                        ``channel_out_data``, ``channel_out_side``
east       above the band                    ``sorted_out_*``, ``duplicate_out_*``
north      west half                         ``stage_out_*``
north      east half                         ``bucket_in_*``
south      middle third                      ring, clocks, resets, test and scan ports
=========  ================================  ========================================

West and east pins are on M4 and north and south pins on M5. Within its part
of an edge the pin placer orders the pins by wire length. The north pins lie
over the staging and sort macros, and their wires drop to the logic below on
M5 and above, over the macros' M4 obstructions. Every port gets a buffer next
to its pin ahead of global placement, because a buffer left at a north pin
would sit over a macro, out of the legalizer's reach.

Checks
------

``scripts/check_floorplan.tcl`` runs in CI on the placed database with the
flow's settings. It fails when any of these is not met:

* signal routing up to M7 and no signal pin above it
* a 2:1 core and a 52% sizing, with the placed utilization between 51 and 62%
* every macro in R0 or MY, no row or cell inside a 2 um keep-out, and every
  pin channel wide enough for its hold buffers
* every port on its edge and part of the edge, and each pass-through bit
  entering and leaving at the same height
* every flop a scan flop with SE on ``scan_enable``, apart from the reset
  synchronizers and the shift-phase counter
* once the chains are stitched, 16 chains holding every scan flop, with
  lengths within 2%
