Release 1.0: sign-off of the sixth pass
=======================================

``make -j3 signoff`` on 15 cores, started at 23:36 on flow f03919a (flow
files as at 725b1fc) with the build folder of the same flow: its stamps
matched the checkout's content up to global route (RTL 4942da7, tree stage
of flow 26bd94a, global route of 725b1fc), so the run began at the
detailed route. The later commits change records, documents, the pending
list, ``scripts/signoff_summary.py`` and the own checks' make rules (the
clock figures at TT and FF were added before the checks ran), and no flow
stage. Times: detailed route 4 h 14 min (to 03:54), swap ECO 9 min,
finishing 8 min, views 7 min, then the two loads side by side from 04:18 to
05:51 (1 h 33 min, with a third sign-off run beside them) and the own
checks in 35 min.

A rebuild of every stage from an empty folder was not run for this release:
on this machine it takes about 8 h (global route 1 h 25 min, detailed route
4 h 15 min, ECO to views 25 min, sign-off 1 h 30 min), longer than one
working session. CI builds through placement from a clean checkout.

Verdicts::

  SIGNOFF OPEN shofar_smd-func (not signed off): 26 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN shofar_smd-shift (not signed off): 26 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The block is therefore **not signed off**. Every failure is on the pending
list, so ``make signoff`` exits 0; only SIGNOFF PASS is sign-off. The full
excerpt, generated from the two reports by ``scripts/signoff_summary.py``,
is `signoff_725b1fc_summary.txt`_.

What is open
------------

- **Clock slew at TT**: 5 of 19,706 clock pins over 60 ps, worst 61.9 ps at
  ``u_binner.u_bucket_map.compare_record[33]_reg/CLK``, in every mode. They
  are the five loads of the leaf ``clkbuf_4_2__f_u_binner.u_bucket_map.compare_clock``
  (BUFx12), which stands 47 um from them. Three attempts are recorded in
  `Sixth pass`_ (the third pass's tree, which passed; leaf moves; a
  double-width leaf wire).
- **Signal slew at SS**: 8 pins over 0.32 ns, worst 320.8 ps, the eight
  ``A1`` loads at about (65, 125.5) um of net ``_028179_``, whose driver
  ``_078362_`` stands at (188.1, 90.7) um. The swap ECO took the driver
  from BUFx2 RVT to LVT (``reports/5_eco_swaps.txt``), one flavour a
  driver, which left it 0.8 ps over; SLVT was not tried, since the stage
  swaps each driver once. Earlier attempts: repair at global route with a
  30% margin (a9206cb), splits and sizing at global route (39cc281, which
  took the fifth pass from 63 pins on nine nets to these 8), and a sizing
  ECO whose route did not finish (`ECO stage`_).

Closed in this pass: setup in every mode and corner (func +2.5 ps at SS,
where the fifth pass read -29.0 ps), hold (+6.5 ps, FF), and the fifth
pass's 63 slew pins but these 8.

Worst paths
-----------

From the func load's slack check (the shift load's is the same layout and
reads the same)::

  setup/func/SS      +2.5 ps    bucket_in_tdata[55] to u_sort_engine.u_load.beat_data[55]_reg/D
  setup/func/TT      +93.2 ps   stage_out_tready to stage_out_tdata[1]_reg/D
  setup/func/FF      +134.1 ps  stage_out_tready to stage_out_tdata[1]_reg/D
  hold/func/SS       +14.1 ps   channel_in_data[323] to u_channel_pipe.middle_data[323]_reg/D
  hold/func/FF       +6.5 ps    u_sort_engine.u_tree.channel_record[778]_reg/QN to u_sort_engine.u_fetch.g_leaf[3].u_fifo.slot[428]_reg/SI
  setup/shift/SS     +781.4 ps  scan_lockup_8_34/Q to split_index[1]_reg/SI
  hold/shift/SS      +8.5 ps    response_read_data[31]_reg/QN to u_ring_node.serve_read_data[31]_reg/D
  hold/shift/FF      +6.5 ps    (as func at FF)
  setup/capture/SS   +362.4 ps  scan_enable to u_shift_phase.u_group_gate_0.u_cell/ENA
  hold/capture/SS    +8.5 ps    response_read_data[31]_reg/QN to u_ring_node.serve_read_data[31]_reg/D

bist reads as func.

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
bump; the functional drop stays over the 2.0% design budget
(``signoff/pending``, ir_budget).

Own checks on the final netlist and database
--------------------------------------------

The last lines of each log (``build/dft/logs``)::

  INTERFACE PASS: 42 ports (2054 bits) of build/flow/6_final.v match the table in doc/interface.rst
  RESET X PASS: rtl, netlist, 28 s
  SLVT PASS: 1313 of 93656 cells, 1.40% (limit 25%)
  MERGE TIMING PASS: 3 merge nodes single-cycle, worst compare slack 21.4 ps
  CLOCK FIGURES PASS: 4 clocks balanced within 5% of their periods, utilization 55.20%   (SS, TT and FF each)
  BIST PASS: 12 macros pass, and a stuck bit in u_sort_engine.g_buffer[1].u_sram.u_macro sets BIST_RESULT 020, 160 s
  SCAN SHIFT PASS: 16 chains, 9664 test_clk edges, spread 0.08%, 395 s
  CAPTURE X PASS: 19315 bits captured and unloaded, none unknown, seed 1, 378 s

Scan shift through all 16 chains in the four staggered groups, from an
unknown state::

  chain lengths 1207 to 1208, spread 0.08%
  chain 0: group 0, 1207 flops,     inverting, 1208 bits out as shifted in
  ...
  chain 15: group 3, 1208 flops, not inverting, 1209 bits out as shifted in

Memory BIST through the ring, clean and with one stuck bit::

  clean: BIST PASS: result 000 as expected
  stuck: BIST_RESULT 00010020 after 3 polls, expected fails 020
  stuck: BIST PASS: result 020 as expected

Clock figures, extracted, each corner's libraries loaded alone::

  clock          mode    flops   SS min/mean/max       TT min/mean/max       FF min/mean/max       off mean SS/TT/FF
  core_clk       func    18947   530.3/562.1/601.4     389.0/413.3/445.7     309.7/330.0/359.0     39.3/32.5/29.0 (bar 50)
  ring_clk       func      376   170.8/173.6/176.1     121.6/124.2/126.4     94.0/96.6/98.7        2.8/2.6/2.5
  test_clk       shift   18947   560.5/592.3/631.5     410.9/435.2/467.6     326.5/346.8/375.8     39.3/32.5/29.0 (bar 125)
  ring_test_clk  shift     376   638.8/641.7/644.1     450.4/453.0/455.2     346.0/348.5/350.6     2.8/2.6/2.5

.. _signoff_725b1fc_summary.txt: signoff_725b1fc_summary.txt
.. _Sixth pass: sixth_pass_39cc281.rst
.. _ECO stage: eco_stage.rst

Hand-off views
--------------

``make signoff`` rebuilt the 19 views from the final database
(``make views``), and ``make check-views`` (``scripts/check_views.py``,
which parses each file itself) passed on them afterwards::

  ok   shofar_smd.lef: 319.68 x 162.0 um, 2054 signal pins
  ok   func corner order: 2054 clock-to-output values; closest ring_out_data[20] cell_fall: slow 284.3, typical 201.9, fast 154.7 ps
  ok   shift corner order: 2054 clock-to-output values; closest stage_out_tdata[184] cell_fall: slow 720.9, typical 532.6, fast 426.2 ps
  ok   func arcs: every one of the 2031 ports timed in func has arcs at every corner, to core_clk, ring_clk
  ok   capture arcs: every one of the 2032 ports timed in capture has arcs at every corner, to test_clk
  ok   shofar_smd_slow.spef: all 95818 nets of the netlist
  views PASS: 19 views in build/flow/views

Read back once in the tools (scratch scripts, not part of the flow):

- OpenROAD read the kit's technology LEF, ``shofar_smd.lef`` and the three
  func models (slow, typical, fast) in one session with no warning or
  error: master ``shofar_smd``, 319.68 x 162.0 um, 2,056 terms (2,054
  signals, VDD, VSS). Loading the models of all three modes in one session
  instead gives STA-1111 warnings, since OpenSTA then compares the func,
  shift and capture cells as corners of one cell and their arcs differ by
  mode; a parent loads one mode's models at a time.
- KLayout read ``shofar_smd.gds``: one top cell ``shofar_smd``, 319.68 x
  162.00 um, 204 cells, 42 layers, of which the three SRAM cells
  (``fakeram7_64x256``, ``fakeram_256x128``, ``fakeregfile_128x64``) are
  empty, as the kit's fakeram abstracts have no layout.

The release run
---------------

``signoff run signoff/shofar_smd.toml -D load=func --release`` ran beside
the two loads at three jobs (``--out build/signoff/release-func``); the
shift load was not run with ``--release``. It ended at 06:58::

  SIGNOFF FAIL shofar_smd-func (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars leave no item open, so the two pending items fail it (the
same 8 slew pins at SS and 5 clock pins at TT); its ``record`` check
compared the run's figures with ``runs/signoff.csv`` and passed 23 of 23.
