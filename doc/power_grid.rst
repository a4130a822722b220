Shofar-SMD power grid
=====================

The block is fed from the top level's bump array through a mesh on M8 and M9
that carries nothing but power. M7, M6 and M5 straps take the current down to
the standard cell rails on M1 and M2 and to the SRAMs' supply rails on M4.
There is one supply pair, ``VDD`` and ``VSS``, at 0.7 V in the typical corner
that the IR analysis uses. The grid is built by ``flow/pdn.tcl`` in the
floorplan stage, after macro placement and tap cells, and every position in it
is taken from the die and core of the database, so it follows the outline
when the first synthesis resizes it.

Bumps
-----

The bumps sit on a 50 um pitch with the first at (25, 25) um from the block
origin. A bump carries ``VDD`` where its column and row indices add up to an
even number and ``VSS`` otherwise, and each has a 16 um landing pad. The die
of the fixed outline, 319.68 x 162.00 um, lies under six columns and three
rows of whole pads:

======  ======  ======  ======  ======  ======  ======
y (um)  x = 25  75      125     175     225     275
======  ======  ======  ======  ======  ======  ======
125     VDD     VSS     VDD     VSS     VDD     VSS
75      VSS     VDD     VSS     VDD     VSS     VDD
25      VDD     VSS     VDD     VSS     VDD     VSS
======  ======  ======  ======  ======  ======  ======

Only pads that lie wholly over the block are counted. Each rail is fed at the
M9 straps of its own net under its pads. ``scripts/bump_sources.py`` reads
those straps from a database of the flow and writes five points, 3.2 um apart,
on every own-net strap under each pad into ``signoff/bumps.toml``. With two
straps under each pad that makes ten points a pad, which stands for the V9
array that the top level drops onto the straps. The committed file is
generated from the final database of the fixed outline, and its header names
that database and the die. The floorplan database gives the same points,
because the grid is not changed after the floorplan stage. Generate the file
again whenever the outline or the M9 straps change:

.. code-block:: sh

   openroad -python -no_init scripts/bump_sources.py build/flow/6_final.odb signoff/bumps.toml

The script stops with an error and writes nothing when a pad has no strap of
its own net wholly under it.

Budget
------

The specification's limit is 3% per rail at 1.25 times each peak load. Static
drop scales with current, so that is 2.4% (16.8 mV) at the peak itself. We
design to 2.0% (14 mV) and keep 0.4% for what the early loads miss.

The loads are derived in the run record of the early static IR analysis. The
functional peak draws about 186 mW (266 mA), which is 30 mA for each of the
nine ``VDD`` bumps. The table macros are the densest spot, at 4 mW on 281 um2.
The shift peak draws about 6 mW with staggered groups, so the functional peak
sets the grid.

Layers
------

Straps come in ``VDD``/``VSS`` pairs, and the pitch below is from one strap to
the next of the same net.

=====  ==========  ==========  ==========  ===========  =============
layer  direction   width (um)  pitch (um)  VDD to VSS   signal tracks
                                           space (um)   taken
=====  ==========  ==========  ==========  ===========  =============
M1     horizontal  0.018       0.54        rails        cell rails
M2     horizontal  0.018       0.54        rails        cell rails
M5     vertical    0.216       5.4         0.072        10.7%
M6     horizontal  0.288       5.4         0.096        14.2%
M7     vertical    0.544       5.4         0.48         23.7%
M8     horizontal  2.0         6.25        1.125        power only
M9     vertical    2.0         6.25        1.125        power only
=====  ==========  ==========  ==========  ===========  =============

A strap takes every track whose wire would come closer than the minimum
spacing, which is its width plus one minimum pitch (for M7, 0.544 + 0.096 um,
or 10 tracks of 0.064 um). The M2 to M5 via stacks land on M3 under each M5
strap and take about another 10% of M3.

M8 and M9 are sized by the DRC deck. A long edge on either layer needs 1.0 um
to its neighbour (M8.S.8, M9.S.8) and no wire may be wider than 2.0 um
(M8.W.5, M9.W.5), so at most 2 / (2 x 3.0) = 33% of the layer can belong to
one net. We use 2.0 um straps at 6.25 um, 32% per net. The pitch divides the
bump pitch eight times, and the ``VDD`` straps sit a quarter pitch to the
right of (above) each bump centre and the ``VSS`` straps a quarter pitch to
the left (below), so every pad covers two whole straps of its own net on
each layer whichever net it carries.

Below M8 the widths were chosen from the early analysis. M7 takes the widest
strap in the technology's width table (0.544 um), at 5.4 um. Narrower or
sparser M7 straps lost 0.1 to 0.25% on ``VSS``, because M6 then carries the
current further to the next M7 strap. M5 is widened from the kit's 0.12 um to
0.216 um, which removed a hot spot on the table macros, whose narrow outline
crosses only one or two M5 straps. M6 keeps the kit's 0.288 um, because M6
carries the long east-west buses and a wider strap bought only 0.05%.

Vias
----

=========  ==================================  =================================
layers     array at each crossing              note
=========  ==================================  =================================
M1-M2      along the rails                     pdngen default
M2-M5      6 V2, 4 V3, 1 V4                    stacked, one stack per rail and
                                               M5 strap
M4-M5      1 or 2 V4                           SRAM supply rails under the M5
                                               straps
M5-M6      4 V5
M6-M7      4 x 7 V6                            cut pitch 0.078 um
M7-M8      26 x 7 V7
M8-M9      17 x 18 V8                          cut pitch 0.114 um
=========  ==================================  =================================

pdngen's own arrays above M6 put V6 cuts 34 nm apart where the deck wants
45 nm, and its V8 arrays break the GDS wire check, so both connections are
given an explicit cut pitch.

Macros
------

The SRAMs have their supply rails on M4, east-west across the whole macro,
one of each net every 0.768 um. A macro grid connects every M5 strap of the core grid that crosses
a macro to those rails, and M6 to M9 run over the macros unchanged. It applies
to macros in R0 and MY only, so a macro placed in any other orientation shows
up as an unconnected supply.

Checks
------

The grid is analysed early by ``scripts/early_ir.tcl`` on a floorplan
database with assumed loads, and finally by signoff's ir check for both loads
with ``signoff/bumps.toml`` as its sources. M8 and M9 have no resistance in
the platform. The early analysis gives them 0.401 ohm/sq, as M7, which is a
little above the extraction rules' 0.34 and 0.36 ohm/sq (8.4e-3 and 8.9e-3 in
``set_layer_rc`` units at minimum width). signoff applies the kit's own
figures whatever the flow sets.

Measured drop
-------------

These figures come from signoff's power and ir checks alone, on the final
database of the first whole pass (RTL 4942da7, flow of 49a1623,
``build/flow/6_final.odb``), with the configuration of b9fa6a4 plus the SRAM
estimates in the functional load and the bump points generated from that
database. The runs wrote to ``/var/cache/shofar_smd/ir_func`` and
``/var/cache/shofar_smd/ir_shift``. The bump points are the same as before, so
only the added SRAM power moves a figure. Every figure rests on the fakeram
views and is an estimate.

=======================  ==========  ==========  ===============  ===============
load                     power (mW)  SRAMs (mW)  VDD drop         VSS drop
=======================  ==========  ==========  ===============  ===============
func, Liberty only       73.2        26.9        0.95% (6.7 mV)   1.06% (7.4 mV)
func, with estimates     141.2       94.9        2.02% (14.2 mV)  1.27% (8.9 mV)
shift                    20.0        5.9         0.30% (2.1 mV)   0.24% (1.7 mV)
=======================  ==========  ==========  ===============  ===============

The first row is the first whole sign-off. The shift load read the same in
that sign-off and in this run. Both loads pass the 2.4% limit, but ``VDD``
at the functional peak is 0.02% over our 2.0% design budget::

   drop/VDD  2.0227 % (at most 2.4), 14.2 mV at u_duplicate_mark.table_way[1].u_table.u_macro (303.34, 143.184)
   drop/VSS  1.2709 % (at most 2.4), 8.9 mV at u_binner.u_bucket_stage.u_datapath.g_macro[0].u_sram.u_macro (34.785, 136.128)

The worst ``VDD`` point is where the early analysis put it. Two table macros
sit in the north-east corner, whose nearest pad (275, 125) carries ``VSS``,
and each draws 5 mW there (1.0 mW from Liberty and the 4 mW estimate) on
281 um2. ``table_way[0]`` reads 12.5 mV and ``table_way[3]`` 9.1 mV, and no
other macro passes 8.2 mV.

The sum over-counts the SRAMs, because Liberty's 26.9 mW already holds part
of the access power. To bound that, the functional load was run once more with
each estimate reduced by its macro's Liberty figure (4.16, 3.15 and 2.98 mW),
so that the SRAMs draw exactly the specification's 68 mW. That run read
1.62% (11.3 mV) on ``VDD`` at the same table macro and 1.16% (8.1 mV) on
``VSS``, with 114.3 mW in all. Its configuration is not committed, and its
output is in ``/var/cache/shofar_smd/ir_func_net``. The committed load keeps
the full estimates on the safe side, so the design budget is missed by
0.02% only when the access power is counted twice.

The grid, DRC, LVS and timing checks were not part of these runs.
