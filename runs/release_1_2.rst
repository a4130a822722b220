Release 1.2: the mended RTL on its third layout run
===================================================

Release 1.2 carries the RTL of 7f0b888, which mends the two port bugs of
release 1.1 (`Reset and BIST mend`_), on the third layout run of that RTL
(flow d84441b, with the clock-leaf ECO's fix of 41de7a7). ``make -j3
signoff`` at 9b3f32c gave SIGNOFF OPEN for both power loads, with size as
the one open check, on its pending row, and every own check passed. The
commits from 9b3f32c to the release change records, documents and the
pending list, and no flow stage.

Verdicts::

  SIGNOFF OPEN shofar_smd-func (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN shofar_smd-shift (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

The excerpt is `signoff_9b3f32c_summary.txt`_, the figures are in
``runs/signoff.csv``, and the worst paths, margins and the comparison with
release 1.1 are in `Reset and BIST mend`_, "Sign-off of the third run".

How the layout was built
------------------------

Every stage ran by ``make`` in one build folder, from synthesis of
7f0b888 to the views. The tree stage and everything after it ran again
when ``flow/clock_padding.tcl`` came in (8e058ca), and global route and
everything after it when ``flow/route.tcl`` changed (d84441b). At the
sign-off every stage stamp matched the checkout's content, so ``make -j3
signoff`` ran only the two loads and the own checks. A rebuild from a
clean checkout of 16a9cd3, whose flow files are this release's, into an
empty folder was started at 01:34 (synthesis alone until the release runs
had ended, then ``make -j3 signoff`` from 02:33). Compared with this
layout's build folder by ``cmp``:

- the synthesized netlist and the floorplan, scan, stitched placement and
  tree databases (``1_synth.v``, ``2_floorplan.odb``, ``2_scan.odb``,
  ``3_stitch.odb``, ``4_1_cts.odb``, ``4_cts.odb``) are byte-identical,
- the global route's guides (``5_1_route.guide``) are byte-identical, and
  its mode passes print the same slack lines, but its databases
  (``5_1_1_grt.odb``, ``5_1_grt.odb``) are 20 bytes longer. At the first
  difference, 211 kB into the file, two consecutive lists of object
  numbers split the same 14 objects as 6 and 8 in the rebuild and as 8 and
  6 in this layout. What the lists hold was not traced,
- ``3_place.odb`` of this layout's folder differs from the rebuild's, while
  the stitched database made from it is identical. The folder's copy is
  the older file (07:54 on the day of the layout), and what rewrote it was
  not traced.

The detailed route and the later stages had not ended when this record
was written, so whether the rebuild reproduces the final layout is not
known. The rebuild of release 1.1 reproduced its final
DEF byte for byte (`Clean rebuild`_), but that is not a measurement for
this release.

ECO stages in this layout:

- the swap ECO made 104 flavour swaps (5 for setup, 1 for slew, 64 for hold
  in func and 34 in shift) and changed no wire,
- the clock-leaf ECO found no clock net over 90% of the 60 ps limit at TT
  and changed nothing,
- the sizing ECO (``ECO_KIND=route``) was not run, and stays outside the
  default build.

Size
----

The size check is open on its pending row: 75,917 synthesized cells,
buffers and ties aside, against 73,500 (1.5 times the planned 49,000), and
93,912 placed cells. Three ways to reach the bar in synthesis were tried
and none was kept (`Reset and BIST mend`_, "Size"). Release 1.1 met the
check when it was held against a planned 65,000 cells.

Power and IR drop
-----------------

Power at TT, static drop with VDD and VSS fed at the 90 bump points of the
sign-off configuration. The SRAM share rests on the fakeram views and the
specification's added figures, so these are estimates.

=====================  ==============================  ==============================
figure                 func load                       shift load
=====================  ==============================  ==============================
total power            143.3 mW                        20.4 mW
of it SRAMs            94.8 mW                         5.9 mW
VDD drop               2.03% (14.2 mV)                 0.30% (2.1 mV)
VSS drop               1.46% (10.2 mV)                 0.23% (1.6 mV)
=====================  ==============================  ==============================

The worst VDD point is the north-east table macro
``u_duplicate_mark.table_way[1]``, as in release 1.1. The functional drop
stays over the 2.0% design budget (``signoff/pending``, ir_budget) and under
the 2.4% limit.

Own checks
----------

The last lines of each log (``build/dft/logs``)::

  INTERFACE PASS: 42 ports (2054 bits) of build/flow/6_final.v match the table in doc/interface.rst
  RESET X PASS: rtl, netlist, 46 s
  SLVT PASS: 867 of 93912 cells, 0.92% (limit 25%)
  MERGE TIMING PASS: 3 merge nodes single-cycle, worst compare slack 24.4 ps
  CLOCK FIGURES PASS: 4 clocks balanced within 5% of their periods, utilization 55.11%   (SS, TT and FF each)
  BIST PASS: 12 macros pass, and a stuck bit in u_sort_engine.g_buffer[1].u_sram.u_macro sets BIST_RESULT 020, 266 s
  SCAN SHIFT PASS: 16 chains, 9664 test_clk edges, spread 0.08%, 755 s
  CAPTURE X PASS: 19315 bits captured and unloaded, none unknown, seed 1, 675 s

Clock figures, extracted, each corner's libraries loaded alone::

  clock          mode    flops   SS min/mean/max       TT min/mean/max       FF min/mean/max       off mean SS/TT/FF
  core_clk       func    18947   538.2/568.9/594.5     395.4/417.9/437.8     315.1/333.3/349.1     30.7/22.5/18.2 (bar 50)
  ring_clk       func      376   164.9/167.4/169.9     117.7/120.0/122.3     91.1/93.5/95.9        2.5/2.4/2.4
  test_clk       shift   18947   576.5/607.2/632.9     422.8/445.3/465.2     336.3/354.5/370.3     30.7/22.5/18.2 (bar 125)
  ring_test_clk  shift     376   654.4/656.9/659.5     462.3/464.6/466.9     356.3/358.7/361.0     2.5/2.4/2.4

Hand-off views
--------------

``make signoff`` wrote the 19 views from the final database, each timing
model in a session with its corner's libraries loaded alone and from its
mode's SDC without ``set_driving_cell``. ``make check-views`` passed on
them (``views PASS: 19 views in build/flow/views``). Its corner order line
for func reads ``ring_out_data[20]`` cell_fall slow 277.6, typical 198.3,
fast 153.0 ps, so the fast model carries the fast clock-to-output. Read
back once in the tools, by scratch scripts that are not part of the flow:

- OpenROAD read the kit's technology LEF, ``shofar_smd.lef`` and one mode's
  three models in a session, for func, shift and capture in turn, with no
  warning or error: master ``shofar_smd``, 319.68 x 162.0 um, 2,056 terms.
- KLayout read ``shofar_smd.gds``: one top cell ``shofar_smd``, 319.68 x
  162.00 um, 189 cells, 42 layers, of which the three SRAM cells are empty,
  as the kit's fakeram abstracts have no layout.

The release runs
----------------

``signoff run signoff/shofar_smd.toml --release`` was run for each load
after the sign-off, side by side on six jobs each (``--out
build/signoff/release-func`` and ``release-shift``, 01:34 to 03:32). The
release bars allow nothing open, so the pending size row counts as a
failure there::

  SIGNOFF FAIL shofar_smd-func (not signed off): 28 passed; failed: size; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL shofar_smd-shift (not signed off): 28 passed; failed: size; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, the ``record`` check among them, which compared
each run's figures with ``runs/signoff.csv`` as the sign-off had written it
(23 of 23 in each load). Release 1.2 therefore does not meet the release
bars, and size is the only reason.

.. _Reset and BIST mend: reset_bist_mend.rst
.. _Clean rebuild: clean_build_abbf0b0.rst
.. _signoff_9b3f32c_summary.txt: signoff_9b3f32c_summary.txt
