Sixth pass, flow of 39cc281 to a4851c4: slew splits, far clock leaves, setup margin
===================================================================================

The fifth pass's sign-off (`Sign-off 26bd94a`_) left three classes open:
setup in func and bist at SS (-29.0 ps behind the input
``stage_out_tready``), signal slew (63 pins on nine nets) and clock slew at
TT (5 pins of one leaf at 62.4 ps). The sixth pass keeps the fifth pass's
tree stage (``4_cts.odb``, RTL 4942da7, flow 26bd94a up to the tree) and
changes global route. Every figure below is func unless noted.

Causes, read on the fifth pass's databases
------------------------------------------

Signal slew. The nine nets were read on the final database with the
sign-off SPEF at SS, with the placement estimate, and on the tree stage
after a fresh global route with its parasitics (worst load slew, ps)::

  net                          driver            loads  extracted  placement  global route
  _028031_                     BUFx2             10     369.3      513.3      406.5
  _028043_                     BUFx2             10     358.8      378.1      402.3
  _028184_                     BUFx2             10     394.4      599.6      437.2
  _028179_                     BUFx2             10     325.3      331.5      313.3
  _029374_                     BUFx2             10     364.5      442.7      400.7
  _032641_                     BUFx2             10     356.6      399.1      350.4
  _032978_                     BUFx2             10     320.7      385.8      408.7
  scan_enable_logic_0_10_net   BUFx4 (SE tree)   23     379.9      379.0      403.7
  net560                       BUFx2 (input)     1      349.7      132.2      153.2

Every estimate but the last read the net over the limit, yet
``repair_design -slew_margin 30`` left the eight synthesis nets as they
were: after it, three of them still read 406.5, 437.2 and 400.7 ps on the
global route's parasitics. With ``-max_wire_length`` 100 or 150 (890 and 14
long wires buffered on the placement estimate) it passed them over as
well. None of their drivers, loads or nets is don't-touch. The scan-enable
leaf is don't-touch by design, so that repair leaves the tree as built.
The input buffer's net (103 um, one load) read 153 ps on the estimate and
350 ps extracted; its cause was not found.

Clock slew. The leaf ``clkbuf_4_2__f_u_binner.u_bucket_map.compare_clock``
(BUFx12) stood at (53.6, 70.7) um and its five flops at x 5.9 to 8.9 um,
y 82.1 to 83.4 um: 47 um from its loads, in a column of twelve buffers of
that tree at x = 53.6 um beside a macro, where legalization had put them. On
the tree stage 61 register-only clock leaves stood more than 30 um from
their registers' centre.

Setup. The fifth pass's global route read -7.2 ps at SS with its repair
aimed at 5 ps, and sign-off read -29.0 ps; part of that is the port budgets'
reference register, which global route now picks on its own parasitics
(4ca2384).

The changes (39cc281, 26e9850)
------------------------------

- ``flow/slew_sizing.tcl``, after ``repair_design`` at global route: each
  net of four loads or more still over the slew limit gives its far half of
  loads to a new ``BUFx4f`` at their centre, and a driver still over is
  sized up in its family until its loads read under 70% of the limit. On
  the fifth pass's tree stage with the placement estimate, the 133 pins
  that ``repair_design`` left went to 30 after 17 splits and to 0 after 9
  sizings, and ``check_supplies`` passed once the split of the don't-touch
  scan-enable leaf got its supplies ahead of its mark (26e9850).
- Register-only clock leaves over 30 um from their registers' centre first
  moved to it before global routing (39cc281); they now keep their place
  and get a wire of double width and spacing on M4 to M7, the non-default
  rule ``clock_leaf`` (a4851c4), 61 leaf nets on this tree stage.
- ``repair_timing`` at global route aims at 20 ps of setup margin.

Global route
------------

The first run of 39cc281 (``make -j3 signoff``) stopped after its repairs,
at ``check_supplies``: the scan-enable split ``slew_split_20657`` had no
supplies, since ``global_connect`` skips a don't-touch cell. Its figures up
to then: 61 leaves moved; before repair SS -113.3 ps, FF hold -10.7 ps;
``repair_design`` left 124 pins over the slew limit, 13 nets were split and
2 drivers sized; the first ``repair_timing`` met 1,152 endpoints to
+11.6 ps (33 under the 20 ps margin) and inserted 114 hold buffers; the
incremental route of its nets read -5.3 ps, and the second repair +12.1 ps.

The second run (26e9850) repeated those figures exactly and ended at SS
+12.2 ps with no TNS, FF hold +10.0 ps, no overflow (M2 45.1%, M3 42.4%,
M4 41.7%, M5 24.2%, M6 31.2%, M7 7.2% before repair), and one pin over
the slew limit on the estimate. Its clock tree and test modes were read
before the detailed route went on:

- clock figures at TT on the placement estimate (``clock_figures.py`` with
  the TT libraries) against the fifth pass's global route::

    core_clk            min     mean    max     spread  off mean (bar 50)
    fifth pass          429.3   462.4   491.9   62.6    33.1
    leaves moved        431.6   470.5   518.3   86.7    47.7

- shift and capture, one corner a session, read on the route's parasitics:
  hold -6.3 ps at FF (TNS -138 ps) and -13.0 ps at SS (TNS -21 ps), where
  the fifth pass read +4.1 and +11.4 ps. The worst, at SS, is the input
  ``channel_in_data[140]`` into ``u_channel_pipe.middle_data[140]_reg``,
  whose clock arrives at 715.5 ps against 578.1 ps at the port budget's
  reference register.

Of this pass's changes only the moves touch the tree: each moved leaf's
input wire loads the buffer above it, and the tree was balanced at the
tree stage for the old places. Whether the register at the west edge sits
under a moved leaf was not traced. A flop 47.7 ps off the
mean on an estimate would not hold the 50 ps bar once extracted (the fifth
pass went from 33.1 ps here to 38.4 ps at sign-off, at SS), so the
detailed route was stopped a minute in and the moves were replaced by the
wider leaf wire (a4851c4), which leaves every cell of the tree in place.

.. _Sign-off 26bd94a: signoff_26bd94a.rst

The third run (a4851c4, ``make -j3 signoff`` from global route on) widened
61 leaf nets and kept every tree cell in place. Global route, func::

  step                                  SS setup            FF hold
  before repair                         -158.8 ps           -17.0 ps (both corners' worst)
  after the first repair, rerouted      -6.2 ps             +5.4 ps
  end of stage                          -1.2 ps (TNS -3.0)  +5.2 ps

``repair_design`` left 118 pins over the slew limit; 12 nets were split
and 2 drivers sized, and 2 pins were left over on the estimate at the end.
No overflow (M2 45.3%, M3 42.6%, M4 41.8%, M5 24.1%, M6 31.8%, M7 7.4%).
The first ``repair_timing`` stopped at +0.2 ps with 104 endpoints under its
20 ps margin (RSZ-0062), all behind ``stage_out_tready``, and hold at
+5.4 ps (RSZ-0064, ``u_sort_engine.bucket_waiting_reg``). The clock
figures on the placement estimate at TT equal the fifth pass's (core_clk
429.3 / 462.4 / 491.9 ps, 33.1 ps off the mean), since the estimate does
not see the wider wires; global route, which does, read 45 ps more setup
miss before repair than the second run, so the wider leaves moved
arrivals that the estimate does not show. The detailed route went on from
this database.

The test modes read at global route: shift and capture hold -3.2 ps at
FF and -16.2 ps at SS (TNS -42.3 ps), the worst ``scan_in[2]`` through
``scan_in_buffer_2`` into ``u_binner.u_record_ingest.spare_record[58]_reg/SI``.
``mode_repair.tcl`` reads the SDC before the route's parasitics, so the
port budgets' reference register comes from arrivals without wires
(571.3 ps at SS, against 676.4 ps at that flop). Read again on the same
database with the SDC read a second time after the parasitics (a probe,
one corner a session), shift holds +10.2 ps at SS and +2.7 ps at FF. The
misses are the reference's, not the layout's; the mode passes still read
in the old order, since changing them would rebuild the tree stage, and
the weakness is listed.

Detailed route of a4851c4 and the fourth global route
-----------------------------------------------------

The detailed route of a4851c4 started at 19:42 at 14 threads. Markers
after each pass, against the fifth pass's::

  pass           0        1       2       3       4
  fifth pass     34,399   5,023   3,493   515     157
  a4851c4        35,677   5,737   4,252   1,008   649

After the fourth pass 525 of the 649 were rect-only markers (M4 102, M5
414, M6 9), all on the widened leaf nets (``clknet_split_28`` 33,
``clknet_split_5`` and ``clknet_split_10`` 24 each, ...); the fifth pass
had none of that kind. They fell by 45 in two passes, so the route was
stopped at 22:25: a wire twice the layer's width makes shapes at its turns
and vias that the layers' rect-only rule refuses. The far leaves now stay
as the tree built them, with neither move nor wider wire, and global route
runs again with the slew splits and the 20 ps setup margin alone (flow at
the commit of this paragraph). The clock-slew miss of the fifth pass has
then had three attempts (the third pass's tree, which passed; the moves;
the wider wire) and stays listed if sign-off shows it again.

The fourth global route (725b1fc, ``make -j3 signoff`` from global route
on, 22:24 to 22:57) kept the tree stage's clock leaves as built. Func::

  step                                  SS setup            FF hold
  before repair                         -123.0 ps           -11.6 ps (both corners' worst)
  after the first repair, rerouted      -3.8 ps             +2.7 ps
  end of stage                          +15.8 ps (TNS 0)    +9.7 ps

``repair_design`` left 125 pins over the slew limit, among them the SE pins
of the group gates' and band copies' scan-enable nets (worst 377.9 ps at
``u_duplicate_mark.u_clock_gate.u_cell/SE``); 13 nets were split and 3
drivers sized (BUFx2 to BUFx4), and the stage ended with 0 pins over the
slew limit and 0 over the capacitance limit on the route's parasitics. No
overflow (M2 44.5%, M3 42.5%, M4 41.7%, M5 24.3%, M6 31.8%, M7 7.3%). The
first ``repair_timing`` stopped at +17.6 ps with 9 endpoints under its
20 ps margin, all ``stage_out_tdata`` registers behind ``stage_out_tready``.

The test modes read at global route (``mode_repair.tcl``, SDC before the
parasitics): shift and capture setup +319.8 ps at SS and +775.5 ps at FF,
hold -11.1 ps at SS (TNS -53.4 ps) and +0.3 ps at FF. The probe that reads
the SDC a second time after the parasitics, one corner a session on a copy
of this database, read shift hold +11.4 ps at SS and +4.1 ps at FF, so the
SS miss is again the reference register's and not the layout's. The
detailed route went on from this database at 14 threads (23:36).

Detailed route and swap ECO of 725b1fc
--------------------------------------

The detailed route ran from 23:36 to 03:54 (4 h 14 min at 14 threads,
peak 47.7 GB, no swap used). Markers after each pass::

  pass    0       1      2      3    4    5    6   7   8   9   10  11  12 (stubborn tiles)
  count   33,686  4,764  3,542  505  215  114  91  29  12  8   7   7   0

The last seven (passes 10 and 11) lay on don't-touch nets: scan-enable
group nets against VSS and an end-of-line rule on M4, a gated clock net
against VDD on M3, and a lockup latch against a clock band net on M2; the
stubborn-tiles pass cleared them. The antenna check found nothing. On the
placement estimate the routed database reads -14.9 ps at SS and -56.5 ps
of hold at FF (``reports/5_route.txt``), figures that the extraction below
replaces.

The swap ECO (``reports/5_eco.txt``) extracted the wires and read, then
swapped flavours::

  5_eco func before slow setup -6.6 tns -6.6 hold 7.5 tns 0.0 fast setup 133.7 tns 0.0 hold -1.6 tns -3.1 slew violations 13
  5_eco func after setup swaps slow setup 3.0 tns 0.0 hold 7.5 tns 0.0 fast setup 133.7 tns 0.0 hold -1.6 tns -3.1 slew violations 13
  5_eco shift before slow setup 362.4 tns 0.0 hold 2.5 tns 0.0 slew violations 8
  5_eco shift after hold swaps slow setup 362.4 tns 0.0 hold 8.5 tns 0.0 slew violations 8
  5_eco capture after hold swaps fast setup 812.7 tns 0.0 hold 6.5 tns 0.0 slew violations 0
  5_eco func after, read slow setup 2.7 tns 0.0 hold 14.3 tns 0.0 fast setup 133.7 tns 0.0 hold 6.5 tns 0.0 slew violations 8

The last line is the session that read the swapped database and the SPEF
afresh. Between them, the func session's line after its hold swaps read
-1,362 ps of setup at SS (and the shift session's -1,597 ps at FF) in the
same session that had read +3.0 ps a step before; the fifth pass's ECO
showed the same. The fresh read does not show it, and sign-off is the
judge, but the cause of those in-session figures has not been found.

Eight slew pins remain at SS, 375.5 ps: the ``A1`` inputs of eight AO21x1
at about (65, 125.5) um on net ``_028179_``, whose driver ``_078362_``
(BUFx2) stands at (188.1, 90.7) um beside its two other loads, 125 um
away. The fifth pass's global route read this net at 313.3 ps, under the
limit, so neither ``repair_design`` nor the split at global route took it,
and a flavour swap does not reach the limit.

The clock pins were read on the ECO's database and extraction with the TT
libraries (a probe, func SDC): the same five ``compare_record`` flops over
60 ps as in the fifth pass, 61.4 to 61.9 ps, and the next clock pins at
57.2 ps (``g_split[4].u_gate.u_cell/CLK``).

After the release: slew swaps in rounds
---------------------------------------

The sign-off left eight slew pins 0.8 ps over at SS on the net of
``_078362_``, which the swap ECO had moved from RVT to LVT in its one round
of slew swaps. ``flow/eco_swap.tcl`` now swaps slew drivers one flavour a
round, for up to two rounds, until no driver is over. Tried on a copy of
this pass's routed database with its extraction (the func pass and a fresh
read, in a scratch folder; the test modes' hold passes were not run), the
second round took ``_078362_`` on to SLVT, and the fresh read gave::

  5_eco func after, read slow setup 2.7 tns 0.0 hold 9.1 tns 0.0 fast setup 133.7 tns 0.0 hold 6.5 tns 0.0 slew violations 0

No sign-off has run on it: the change reruns the ECO, finishing, views and
sign-off (about 2 h), which the release did not wait for.

Sign-off of the rounds (18ff268)
--------------------------------

``make -j3 signoff`` at 18ff268 reran the swap ECO with its two rounds,
finishing, views and both sign-off loads on this pass's routed database
(build folder of the release, 07:24 to 09:07). The swap ECO's closing read
(``reports/5_eco.txt``)::

  5_eco func after, read slow setup 2.7 tns 0.0 hold 14.3 tns 0.0 fast setup 133.7 tns 0.0 hold 6.5 tns 0.0 slew violations 0

Sign-off gave SIGNOFF OPEN for both loads, 27 checks passed in each, with
``clocks`` the only open check (the five clock pins at 61.9 ps at TT) and
``electrical`` passing (25 of 25 items). Setup +2.5 ps at SS (func and
bist, ``bucket_in_tdata[55]`` into ``u_sort_engine.u_load.beat_data[55]_reg``),
+93.2 ps at TT and +134.1 ps at FF; hold +14.1 ps at SS and +6.5 ps at FF.
Every own check passed (SLVT 1.40%, merge compare +21.4 ps, clock figures,
scan shift, BIST with its stuck-bit run, capture and reset unknowns). The
electrical row of ``signoff/pending`` was removed before the run. The
clock-slew miss had its fourth attempt next (`Clock-leaf ECO`_).

.. _Clock-leaf ECO: clock_leaf_eco.rst
