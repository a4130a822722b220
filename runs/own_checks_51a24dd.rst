Own checks of the third pass
============================

The project's own checks on the third pass's final netlist and database
(RTL 4942da7, flow 51a24dd, swap ECO e4136b1). Scan, capture, BIST, reset and
SLVT ran in its ``make signoff`` at 51436ec. Merge timing and the clock
figures were run again on the same database at 4c80a12, once the checks read
the extracted wires. These are the last lines of each log.

Scan shift
----------

``make check-scan``: all 16 chains shifted from an unknown state in the four
staggered groups.

::

  chain 12: group 3, 1207 flops,     inverting, 1208 bits out as shifted in
  chain 13: group 3, 1207 flops,     inverting, 1208 bits out as shifted in
  chain 14: group 3, 1207 flops,     inverting, 1208 bits out as shifted in
  chain 15: group 3, 1208 flops, not inverting, 1209 bits out as shifted in
  SCAN SHIFT PASS: 16 chains, 9664 test_clk edges, spread 0.08%, 287 s

Capture
-------

``make check-capture-x``: random chains loaded, one capture with
``scan_enable`` low in test mode, then an unload, every flop, latch and SRAM
word starting unknown.

::

  chain 13: group 3, 1207 flops, tail out after 1207 shifts
  chain 14: group 3, 1207 flops, tail out after 1207 shifts
  chain 15: group 3, 1208 flops, tail out after 1208 shifts
  unloaded 19315 captured bits
  CAPTURE X PASS: 19315 bits captured and unloaded, none unknown, seed 1, 260 s

Memory BIST
-----------

``make check-bist``: March C- on all 12 SRAMs through the ring, once clean and
once with bit 37 of sort buffer macro 1 stuck at 0.

::

  144 cell models in build/dft/bist/cells.v
  clean: BIST_RESULT 00010000 after 3 polls, expected fails 000
  clean: BIST PASS: result 000 as expected
  stuck: BIST_RESULT 00010020 after 3 polls, expected fails 020
  stuck: BIST PASS: result 020 as expected
  BIST PASS: 12 macros pass, and a stuck bit in u_sort_engine.g_buffer[1].u_sram.u_macro sets BIST_RESULT 020, 118 s

Reset unknowns
--------------

``make check-reset-x``: four-state runs of the RTL and the final netlist.

::

  2 cell models in build/dft/reset_x/rtl_cells.v
  rtl: RESET X PASS: 12 control outputs known in 7200 reads
  144 cell models in build/dft/reset_x/netlist_cells.v
  netlist: RESET X PASS: 12 control outputs known in 7200 reads
  RESET X PASS: rtl, netlist, 25 s

SLVT share
----------

``make check-slvt``.

::

  LVT 32577, RVT 59862, SLVT 1275
  SLVT PASS: 1275 of 93714 cells, 1.36% (limit 25%)

Merge timing
------------

``make check-merge``, with the extracted wires read back (4c80a12).

::

  parasitics: 621 unannotated drivers, all on nets without a load
  mode func, corner SS, extracted parasitics, propagated clocks
  merge node                                                    select      loop  worst path
  u_sort_engine.u_tree.g_level[0].g_item[0].g_node.u_node         67.5      14.5  u_sort_engine.leaf_record[2]_reg -> u_sort_engine.u_tree.channel_record[953]_reg
  u_sort_engine.u_tree.g_level[0].g_item[1].g_node.u_node        158.1      15.3  u_sort_engine.leaf_record[395]_reg -> u_sort_engine.u_fetch.count[11]_reg
  u_sort_engine.u_tree.g_level[1].g_item[0].g_node.u_node        151.6      71.2  u_sort_engine.u_tree.channel_record[927]_reg -> u_sort_engine.u_tree.channel_record[1000]_reg
  MERGE TIMING PASS: 3 merge nodes single-cycle, worst compare slack 14.5 ps

Clock figures
-------------

``make check-clocks``, with the extracted wires read back (4c80a12).

::

  mode func, corner SS, extracted parasitics, propagated clocks
  mode shift, corner SS, extracted parasitics, propagated clocks
  utilization 55.05% (cells and macros over the core)
  clock          mode    flops   insertion min/mean/max ps  skew ps  off mean    bar
  core_clk       func    18947    532.3    560.6    587.4     55.1      28.3   50.0
  ring_clk       func      376    173.2    176.7    179.7      6.5       3.5  500.0
  test_clk       shift   18947    568.4    596.6    623.5     55.1      28.3  125.0
  ring_test_clk  shift     376    640.5    644.0    647.1      6.5       3.5  125.0
  CLOCK FIGURES PASS: 4 clocks balanced within 5% of their periods, utilization 55.05%
