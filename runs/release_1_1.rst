Release 1.1: sign-off after the clock-leaf ECO
==============================================

``make -j3 signoff`` on 15 cores at c56019a, from 09:08 to 11:11, gave
SIGNOFF PASS for both power loads, and every own check passed. The layout
is the sixth pass's routed database (RTL 4942da7, tree stage of flow
26bd94a, global and detailed route of 725b1fc) with two ECOs on it: the
clock-leaf ECO, which routed one clock leaf again on M4 to M7
(`Clock-leaf ECO`_), and the swap ECO with its two rounds of slew swaps
(`Sixth pass`_, "Sign-off of the rounds").

How the run was made
--------------------

- The build folder was the release 1.0 run's, whose stages matched the
  checkout's content up to the detailed route.
- The clock-leaf ECO and the swap ECO were run by ``make`` at c56019a's flow
  files in a scratch folder on that folder's routed database
  (``FLOW_DIR=/var/cache/shofar_smd/s12/flow``, 08:48 to 09:04), and their
  databases, extraction, reports and logs were copied into the build folder
  with the stage stamps matching; ``make -j3 signoff`` then ran finishing
  (5 min), views (8 min) and the two loads side by side with the own
  checks (09:21 to 11:11, with a ``--release`` run beside them).
- The commits after c56019a change records, documents and the pending list,
  and no flow stage.
- A rebuild of every stage from an empty folder was not run for this
  sign-off. It was run afterwards on the release commit itself: ``make
  -j3 signoff`` from a clean checkout of abbf0b0 into an empty folder took
  6 h 39 min and gave SIGNOFF PASS for both loads with every own check
  passing, the final DEF byte-identical to this sign-off's (`Clean
  rebuild`_).

Verdicts::

  SIGNOFF PASS shofar_smd-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS shofar_smd-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The full excerpt, generated from the two reports by
``scripts/signoff_summary.py``, is `signoff_c56019a_summary.txt`_; the
figures are in ``runs/signoff.csv`` (``--record``).

What closed since release 1.0
-----------------------------

- **Clock slew at TT**: 0 of 19,706 clock pins over 60 ps; the worst is
  54.1 ps at ``u_binner.u_bucket_map.compare_record[90]_reg/CLK``. The five
  pins that read 61.9 ps read 22.1 ps on the clock-leaf ECO's extraction.
  Port-register skew 24.5 ps at TT (bar 50).
- **Signal slew at SS**: 0 pins over 0.32 ns; the worst is 319.2 ps at
  ``_079874_/A``, 0.8 ps under the limit, which is little margin.

Worst paths
-----------

From the func load's slack check (the shift load's reads the same)::

  setup/func/SS      +2.5 ps    bucket_in_tdata[55] to u_sort_engine.u_load.beat_data[55]_reg/D
  setup/func/TT      +94.2 ps   stage_out_tready to stage_out_tdata[1]_reg/D
  setup/func/FF      +134.7 ps  stage_out_tready to stage_out_tdata[1]_reg/D
  hold/func/SS       +14.1 ps   channel_in_data[323] to u_channel_pipe.middle_data[323]_reg/D
  hold/func/FF       +6.5 ps    u_sort_engine.u_tree.channel_record[778]_reg/QN to u_sort_engine.u_fetch.g_leaf[3].u_fifo.slot[428]_reg/SI
  setup/shift/SS     +781.4 ps  scan_lockup_8_34/Q to split_index[1]_reg/SI
  hold/shift/SS      +8.5 ps    response_read_data[31]_reg/QN to u_ring_node.serve_read_data[31]_reg/D
  hold/shift/FF      +6.5 ps    (as func at FF)
  setup/capture/SS   +362.4 ps  scan_enable to u_shift_phase.u_group_gate_0.u_cell/ENA
  hold/capture/SS    +8.5 ps    response_read_data[31]_reg/QN to u_ring_node.serve_read_data[31]_reg/D

bist reads as func. The setup margin at SS is 2.5 ps and the hold margin
at FF 6.5 ps; a parent that times the block flat should expect hold inside
it to read a few picoseconds worse than here.

IR drop and power
-----------------

Static drop with VDD and VSS fed at the 90 bump points of the sign-off
configuration; power at TT. The SRAM share rests on the fakeram views and
the specification's added figures, so these are estimates.

=====================  ==============================  ==============================
figure                 func load                       shift load
=====================  ==============================  ==============================
total power            143.1 mW                        20.3 mW
of it SRAMs            94.9 mW                         5.9 mW
clock                  13.5 mW                         2.8 mW
leakage                1.65 mW                         1.65 mW
VDD drop               2.02% (14.2 mV)                 0.30% (2.1 mV)
VSS drop               1.72% (12.1 mV)                 0.26% (1.8 mV)
=====================  ==============================  ==============================

The check's lines (limit 2.4% a rail)::

  func   drop/VDD pass 2.0244 % (at most 2.4), 14.2 mV at u_duplicate_mark.table_way[1].u_table.u_macro (303.34, 143.184)
  func   drop/VSS pass 1.7237 % (at most 2.4), 12.1 mV at clkbuf_macro_u_sort_engine_g_buffer_3__u_sram_u_macro_clk (238.734, 159.3)
  shift  drop/VDD pass 0.29957 % (at most 2.4), 2.1 mV at u_duplicate_mark.table_way[1].u_table.u_macro (303.34, 143.184)
  shift  drop/VSS pass 0.25714 % (at most 2.4), 1.8 mV at output1999 (126.117, 159.3)

The worst VDD region is the north-east table macro, farthest from a VDD
bump; the functional drop stays 0.02 points over the 2.0% design budget
(``signoff/pending``, ir_budget), under the 2.4% limit.

Own checks on the final netlist and database
--------------------------------------------

The last lines of each log (``build/dft/logs``)::

  INTERFACE PASS: 42 ports (2054 bits) of build/flow/6_final.v match the table in doc/interface.rst
  RESET X PASS: rtl, netlist, 28 s
  SLVT PASS: 1314 of 93656 cells, 1.40% (limit 25%)
  MERGE TIMING PASS: 3 merge nodes single-cycle, worst compare slack 21.4 ps
  CLOCK FIGURES PASS: 4 clocks balanced within 5% of their periods, utilization 55.20%   (SS, TT and FF each)
  BIST PASS: 12 macros pass, and a stuck bit in u_sort_engine.g_buffer[1].u_sram.u_macro sets BIST_RESULT 020, 198 s
  SCAN SHIFT PASS: 16 chains, 9664 test_clk edges, spread 0.08%, 500 s
  CAPTURE X PASS: 19315 bits captured and unloaded, none unknown, seed 1, 477 s

Clock figures, extracted, each corner's libraries loaded alone::

  clock          mode    flops   SS min/mean/max       TT min/mean/max       FF min/mean/max       off mean SS/TT/FF
  core_clk       func    18947   530.3/562.1/601.4     389.0/413.3/445.7     309.7/330.0/359.0     39.3/32.5/29.0 (bar 50)
  ring_clk       func      376   170.8/173.6/176.1     121.6/124.2/126.4     94.0/96.6/98.7        2.8/2.6/2.5
  test_clk       shift   18947   560.5/592.2/631.5     410.9/435.2/467.6     326.5/346.8/375.8     39.3/32.5/29.0 (bar 125)
  ring_test_clk  shift     376   638.8/641.7/644.1     450.4/453.0/455.2     346.0/348.5/350.6     2.8/2.6/2.5

Hand-off views
--------------

``make signoff`` rebuilt the 19 views from the final database, each timing
model in a session with its corner's libraries loaded alone and from its
mode's SDC without ``set_driving_cell``. ``make check-views`` passed on
them afterwards (``views PASS: 19 views in build/flow/views``); its corner
order line for func reads ``ring_out_data[20]`` cell_fall slow 284.3,
typical 201.9, fast 154.7 ps, so the fast model carries the fast
clock-to-output. Read back once in the tools (scratch scripts, not part of
the flow):

- OpenROAD read the kit's technology LEF, ``shofar_smd.lef`` and one mode's
  three models (slow, typical, fast) in a session, for func, shift and
  capture in turn, with no warning or error: master ``shofar_smd``, 319.68
  x 162.0 um, 2,056 terms. All three modes in one session give STA-1111
  warnings, since OpenSTA then compares the modes' cells as corners of one
  cell; a parent loads one mode's models at a time.
- KLayout read ``shofar_smd.gds``: one top cell ``shofar_smd``, 319.68 x
  162.00 um, 204 cells, 42 layers, of which the three SRAM cells are empty,
  as the kit's fakeram abstracts have no layout.

The release runs
----------------

``signoff run signoff/shofar_smd.toml --release`` was started for the func
load beside the two loads (four jobs, ``--out build/signoff/release-func``)
and for the shift load after them (six jobs,
``--out build/signoff/release-shift``). The func load's ended at 11:12::

  SIGNOFF PASS shofar_smd-func: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` check compared the run's figures with ``runs/signoff.csv``
as ``make signoff`` had just written it, and passed 23 of 23. The shift
load's ended at 12:55, after 1 h 41 min on six jobs::

  SIGNOFF PASS shofar_smd-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with its ``record`` check at 23 of 23 as well.

.. _signoff_c56019a_summary.txt: signoff_c56019a_summary.txt
.. _Sixth pass: sixth_pass_39cc281.rst
.. _Clock-leaf ECO: clock_leaf_eco.rst
.. _Clean rebuild: clean_build_abbf0b0.rst
