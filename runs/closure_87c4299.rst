Closure pass, flow of 87c4299
=============================

The third pass (`Closure pass 51a24dd`_) met setup and hold in every mode
and corner at sign-off and left three misses of its own: the ``rtl`` check,
62 slew violations, and the project's clock figures. Each had a different
cause. Two were in the flow and one in the project's own timing setup. The
fourth pass rebuilds the frozen RTL (4942da7) from synthesis with these fixes
(``make views THREADS=8`` in ``build/flow``, detailed route at 14 threads).

The rtl check
-------------

Sign-off's ``rtl`` check reported::

  registers  50 of 19953 registers' next states differ from the RTL:
             index_data[0], index_data[10], ... and 45 more

all in the duplicate marker's output FIFO (``fifo_has_index[0..7]``,
``fifo_has_end[0..7]``, ``beat_then_end``, ``index_data``, ``index_last``),
while equivalence with the synthesised netlist, the bench and gate
simulation passed. Synthesis read the RTL with ``--no-implicit-memories``,
which turns an unpacked array into one packed vector with element 0 in the
top bits. The flop that Yosys then named ``fifo_has_index[0]`` held element
7. A one-step SAT run on the duplicate marker alone showed it: with
``fifo_write = 0`` and a push, the flattened read set bit 7, while the
memory read that sign-off uses wrote word 0. Sign-off matched each flop to
the word of the same name and found different next states. Wider arrays
(``fifo_index``, ``fill_pointer``) were named bit by bit, which did not
collide with a word name, and were matched by function.

The first fix (a4ffffa) read the arrays as memories in synthesis too, and
``memory_map`` named each word after its index (``fifo_index[3][17]``). A
floorplan of that netlist passed ``signoff run --only rtl`` (6 of 6 items,
204 s). It also changed the logic that ABC was given, and the staging
output path got worse. From ``stage_out_tready`` to the ``stage_out_tdata``
registers the third pass's netlist has two gates (``OA21x2``, ``OAI21x1``)
and this one five. That whole pass was stopped during the global route's
repair:

==========================  ======================  ======================
func at SS                  third pass (51a24dd)    memories (a9206cb)
==========================  ======================  ======================
placement WNS / TNS         -33.4 ps / -2.6 ns      -66.1 ps / -13.4 ns
tree, after mode passes     -20.0 ps / -0.8 ns      -36.6 ps / -6.6 ns
global route, before repair -68.4 ps                -136.8 ps
global route, repair        -10.5 ps (1 endpoint)   -62.4 ps (769 endpoints),
                                                    stuck for 600 iterations
==========================  ======================  ======================

Synthesis therefore reads the arrays as registers again, as the third pass
did, and only names change. A first reading with memories lists the
one-bit memories (``u_duplicate_mark.fifo_has_index`` and ``fifo_has_end``,
eight words each), and the flop of packed bit ``i`` is renamed to address
``7 - i`` at the end of synthesis. Wider arrays keep their bit names, which
don't collide with word names. The renamed netlist has the same cells of
every type as the third pass's.

Clock figures
-------------

The own clock figures read a ``core_clk`` flop 100.0 ps off the mean on the
third pass's final database, with a mean insertion of 424.4 ps. The same
database timed with sign-off's SS SPEF read 560.6 ps. ``timing_setup.tcl``
ran ``extract_parasitics`` and never wrote and read the SPEF, so the timer
saw pin loads only. With the wires read back, the figures on that database
are:

=============  ======  ======================  =====  ========  ====
clock          mode    insertion min/mean/max  skew   off mean  bar
=============  ======  ======================  =====  ========  ====
core_clk       func    532.3 / 560.6 / 587.4   55.1   28.3      50
ring_clk       func    173.2 / 176.7 / 179.7   6.5    3.5       500
test_clk       shift   568.4 / 596.6 / 623.5   55.1   28.3      125
ring_test_clk  shift   640.5 / 644.0 / 647.1   6.5    3.5       125
=============  ======  ======================  =====  ========  ====

The merge timing check used the same setup. With the wires its worst compare
slack on the third pass is +14.5 ps, against +100.7 ps before, and it still
passes. The setup now fails when a driver with a load has no parasitics. It
was seen to fail on the tree's 621 dummy loads (``clkload*``), whose nets
have no load and no wires, before those were told apart.

Slew
----

The worst of the 62 slew violations at SS was 508.8 ps at ``_130649_/A``.
Its net ``_028736_`` is driven by a synthesis ``BUFx2_ASAP7_75t_SL`` and
has 10 loads spread over 164 x 54 um, with 50.1 fF of extracted wire. The
violations are the same pins at every corner (69 at FF), so the wire's RC
sets them rather than the driver. Repair at global route had passed every
slew on its estimate. It now works to 70% of the slew limit and 80% of the
capacitance limit (``repair_design -slew_margin 30 -cap_margin 20``).

Fourth pass
-----------

The fourth pass (flow 87c4299) started from the renamed netlist, whose cells
are the third pass's, and placement came out better: 83,639 cells at 53%,
func at SS +1.0 ps with no negative slack, hold +11.1 ps (the third pass read
-33.4 ps there). Stitching gave 16 chains, 137 gate clones. The tree and the
mode passes ended at -23.8 ps (TNS -32 ps) at SS and +6.6 ps of hold at FF.

Global route had no overflow on any layer. Before repair func read -97.4 ps
at SS and -21.5 ps of hold. With the margins of a9206cb ``repair_design``
found 163 slew violations (19 in the third pass) and mended them with 255
buffers and 47 resized cells. ``repair_timing`` then reached +5.4 ps at SS
and +5.6 ps of hold, but once the nets that it changed had been routed
again, the figures read::

  slow setup_wns -41.8 tns -85.9 hold_wns 28.7 tns 0.0
  fast setup_wns 139.4 tns 0.0 hold_wns -3.5 tns -8.7

The third pass had read -10.5 ps at this point, and its detailed route read
-28.6 ps once extracted, which the swap ECO just closed. So that run was
stopped as its detailed route began. The global step now repairs a second
time on the rerouted nets (``flow/route.tcl``, ce1e183), and the pass went
on from the tree's database. The first repair came out the same, and the
rerouted nets had five endpoints over, the worst three of them::

  u_sort_engine.u_load.beat_data[176]_reg/D        -41.81
  u_sort_engine.u_load.beat_data[169]_reg/D        -14.66
  u_binner.u_bucket_map.group_count[23]_reg/D      -14.60

The second repair resized 5 cells and removed 5 buffers, and after its own
incremental route the step ended with no overflow (M2 39.5%, M3 37.2%, M4
39.3%, M5 18.4%, M6 28.7%, M7 5.0%)::

  slow setup_wns -4.2 tns -4.2 hold_wns 18.3 tns 0.0
  fast setup_wns 139.4 tns 0.0 hold_wns -1.8 tns -1.8
  5_1_grt shift before fast setup 728.7 hold 6.5     5_1_grt shift before slow setup 278.3 hold 8.9
  5_1_grt capture before fast setup 728.7 hold 6.5   5_1_grt capture before slow setup 278.3 hold 8.9

One func endpoint misses setup by 4.2 ps at SS and one hold by 1.8 ps at FF
(``u_sort_engine.u_load.beat_high_kept_reg``), against -10.5 ps at SS in the
third pass. The detailed route started at 14 threads.

Rebuilt from a clean checkout
-----------------------------

The machine that ran the fourth pass was replaced during its detailed route,
and nothing of its build folder was kept. The pass was therefore run again
from a clean checkout of b51204d, whose flow is that of 87c4299 and ce1e183,
with an empty build folder: ``make views THREADS=8``, detailed route at 14
threads. Every figure up to the detailed route came out as in the first
run, since the thread count is pinned:

=============================  ==========================================
stage                          figures (func unless named)
=============================  ==========================================
placement                      83,639 cells, 53%; SS +1.0 ps, TNS 0;
                               hold +11.1 ps
tree, before the mode passes   SS -61.0 ps (TNS -462 ps), FF hold +6.1 ps;
                               ``core_clk`` 574.4 / 599.7 / 678.3 ps at SS
                               on the placement estimate
tree, after the mode passes    SS -23.8 ps (TNS -32 ps), FF hold +6.6 ps
global route, two repairs      SS -4.2 ps (1 endpoint), FF hold -1.8 ps
                               (1 endpoint); shift and capture hold +6.5
                               ps at FF and +8.9 ps at SS
=============================  ==========================================

The detailed route started at 23:00 from ``5_1_grt.odb`` with 14 threads.
Its markers fell more slowly than in the third pass, and after eleven
passes (3 h 56 min) it had not ended::

  pass          0      1      2      3     4     5     6     7     8     9    10
  markers  41,698  8,036  6,389  1,097   477   301   206   196   160   147    83
  minutes      25     36     30     27    17    16    14    14    16    18    16

The markers after pass 9, by kind and layer, as the router gave them::

  Viol/Layer     M1   M2   V2   M3   V3   M4   V4
  CutSpcTbl       0    0    0    0    6    0    3
  EOL             0    3    0    3    0    4    0
  Metal Spacing   1   23    0   24    0    5    0
  Short           0   19    1    8    0    2    0
  eolKeepOut      0   15    0   15    0   15    0

From the fourth pass on, each pass spent nearly all its time in a few
workers: pass 9 went from 20% to 30% in 3 min 39 s, from 40% to 50% in
7 min 49 s and took about 3 min for each of two more steps, with two cores
busy and no swapping (41.3 GB resident, peak 47.8 GB in pass 1). The third
pass had 573 markers after pass 3 and none after pass 9. Where the
remaining markers lie is not known yet, because the router writes its
marker report only when it ends; the stage does not ask for one per pass.

For where to look, the cells that global route added to the tree's database
were listed (names and places read from ``4_cts.odb`` and ``5_1_grt.odb``):
754 cells, of which 496 hold delay cells (``HB4xp67``), 210 wire buffers,
45 slew buffers and 3 rebuffers. 122 of them lie within 6 um of a macro's
edge, 37 beside sort buffer 0 and 18 beside each of staging macros 1 and 3.
Whether the markers lie there was not seen.

.. _Closure pass 51a24dd: closure_51a24dd.rst
