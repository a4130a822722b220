Sign-off of the fifth pass
==========================

``make -j3 signoff`` at 0cc5ee3 (``ECO_KIND=swap``) on the fifth pass's
database (flow 26bd94a, swap ECO), on 15 cores. The finishing stage and the
views were rebuilt from the swapped database first (10 minutes), and the rest
came from the build folder of the fifth pass. The two loads took 1 h 16 min
side by side, and the own checks 19 minutes. Both loads end with
SIGNOFF FAIL, 24 checks passed in each, and every own check passes.

::

  SIGNOFF FAIL shofar_smd-func (not signed off): 24 passed; failed: rtl, clocks; open: slack, electrical; ...
  SIGNOFF FAIL shofar_smd-shift (not signed off): 24 passed; failed: rtl, clocks; open: slack, electrical; ...

Results
-------

===========  ==================================================================  =========================
check        result                                                              state
===========  ==================================================================  =========================
rtl          every item of the final netlist against the RTL passes; it fails     fixed, row removed
             only because ``shofar_smd:rtl`` had nothing left under it
slack        func and bist setup at SS -29.0 ps, 141 of 41,186 endpoints,         open
             TNS -1.99 ns; TT +61.1 ps, FF +104.2 ps; hold met everywhere,
             worst +5.4 ps (func, shift and capture at FF)
electrical   63 pins over 0.32 ns at SS (worst 394.4 ps, ``_135064_/A1``) and     open
             5 at TT, in every mode
clocks       5 of 19,706 clock pins over 60 ps at TT, worst 62.4 ps at            new miss
             ``u_binner.u_bucket_map.compare_record[33]_reg/CLK``
ir           VDD 2.02% (14.2 mV), VSS 1.72% (12.1 mV) in the func load;           met, over the 2.0% budget
             VDD 0.30%, VSS 0.26% in the shift load
power        143.1 mW func at TT, 20.3 mW shift                                  met
drc, lvs,    pass                                                                met
routing,
crossings,
equiv, bench
===========  ==================================================================  =========================

Power and IR are estimates, since the SRAMs' share rests on the fakeram views
and the specification's added figures.

Setup
-----

The worst path runs from the input ``stage_out_tready`` through the
output-stage load enable (``place9176``, 25 loads, then ``place9174``, a
BUFx6f with 33 loads and 123 ps) to ``stage_out_tdata[98]_reg/D``. Its input
budget (550 ps) counts from ``u_duplicate_mark.fill_pointer[193]_reg/CLK``,
the register that ``at_mean_arrival`` chose, which the clock reaches at
602.8 ps at SS. The swap ECO read this miss too (-30.5 ps, TNS -2.2 ns,
with SPEF and SDC read in that order), but a flavour swap cannot mend it,
since the path's gates are already SLVT. The sizing ECO (`ECO stage`_) and
the single-corner reading in the fifth pass's record read the SDC before the
SPEF, so ``at_mean_arrival`` picked its reference register on unextracted
arrivals. They found the output ``stage_out_tdata[14]`` the worst (-31.7 ps,
which sign-off reads at +4.1 ps) and missed these input paths. Read in the
other order on the same swapped database at SS, the flow gives -27.1 ps on
``stage_out_tdata[98]_reg/D`` and TNS -1.73 ns, within 2 ps of sign-off.
``flow/eco.tcl`` now reads the SPEF first.

The global-route stage read its SDC before it had parasitics too, and
repaired against the same stale reference. ``flow/route.tcl`` now reads the
SDC again once global route has estimated them. Tried on a copy of the fifth
pass's clock-tree database (``/var/cache/shofar_smd/exp/grtB``, eight
threads, 30 minutes), the stage's first repair then works on the
``stage_out_tdata`` registers behind ``stage_out_tready`` and ends as
follows, in the stage's own two-corner reading:

=========================  ====================  ====================
figure                     fifth pass            SDC read again
=========================  ====================  ====================
SS setup WNS / TNS (ps)    -7.2 / -7.2           +5.0 / 0
FF hold WNS (ps)           -1.8                  +10.0
overflow                   0                     0
design area (um2)          27,678                27,658
=========================  ====================  ====================

The test modes were not read on it, and the fix still needs a new detailed
route (about 4 hours) before sign-off can show it. The mode passes of
``flow/mode_repair.tcl`` (after the tree, and the read-only passes after
global route) still read their SDC before their parasitics; they are
unchanged and untested in this respect.

Clock slew
----------

The five pins are the only loads of one leaf of the gated ``compare_clock``
branch (``clknet_4_2__leaf_u_binner.u_bucket_map.compare_clock``, a BUFx12
whose five flops spread over 48 x 13 um), 61.8 to 62.4 ps at TT on the
extracted wires. The third pass passed this check.

Own checks
----------

::

  INTERFACE PASS: 42 ports (2054 bits) of build/flow/6_final.v match the table in doc/interface.rst
  RESET X PASS: rtl, netlist, 28 s
  SLVT PASS: 912 of 93799 cells, 0.97% (limit 25%)
  MERGE TIMING PASS: 3 merge nodes single-cycle, worst compare slack 13.3 ps
  CLOCK FIGURES PASS: 4 clocks balanced within 5% of their periods, utilization 55.22%
  BIST PASS: 12 macros pass, and a stuck bit in u_sort_engine.g_buffer[1].u_sram.u_macro sets BIST_RESULT 020, 145 s
  SCAN SHIFT PASS: 16 chains, 9664 test_clk edges, spread 0.08%, 308 s
  CAPTURE X PASS: 19315 bits captured and unloaded, none unknown, seed 1, 300 s

Clock figures at each corner, from ``scripts/clock_figures.py`` with each
corner's libraries (the TT and FF runs were made by hand on the same
database; the script's header line names SS whatever libraries it is given,
a fault of its labelling that is not yet mended):

=============  ====================  ====================  ====================  ==========
clock          SS min/mean/max (ps)  TT                    FF                    off mean
=============  ====================  ====================  ====================  ==========
core_clk       534.4/562.8/601.2     392.6/413.8/445.5     313.1/330.6/358.8     38.4 SS
ring_clk       171.2/173.9/175.9     121.9/124.4/126.3     94.3/96.8/98.7        2.7 SS
test_clk       565.1/593.5/631.9     414.8/436.1/467.8     330.0/347.5/375.7     38.4 SS
=============  ====================  ====================  ====================  ==========

The hand-off views that ``make signoff`` rebuilt were read back by
``make check-views`` afterwards::

  views PASS: 19 views in build/flow/views

.. _ECO stage: eco_stage.rst
