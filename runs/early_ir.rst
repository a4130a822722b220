Early static IR analysis
========================

M5 to M9 were sized from a static IR estimate on a floorplan with the macros at
their planned sites and the loads assumed below. All figures are early
estimates and not a sign-off check. The SRAM loads rest on the fakeram views,
and the cell power is spread evenly instead of coming from a netlist. The
first grid missed the 2.0% design budget on both rails at the functional peak
(2.62% on ``VDD``). The chosen grid reads 1.51% on ``VDD`` and 1.71% on
``VSS``, and the shift peak stays below 0.3%.

Setup
-----

The flow's floorplan stage was not ready, so ``scripts/early_ir.sh`` built a
stand-in. ``scripts/early_netlist.py`` writes a netlist with the real top
ports and the 12 macros, and ``scripts/early_floorplan.tcl`` puts it on the
first-estimate die of 284 x 142 um (core inset by 1.08 um, 39,340 um2), places
the macros, inserts taps and sources ``flow/pdn.tcl``. The macro sites were:

=======================  ==========================================  ===========
macros                   lower-left corners (um)                     orientation
=======================  ==========================================  ===========
4 x fakeram7_64x256      (31.1, 93.7) (84.3, 93.7) (31.1, 45.6)      MY, R0
                         (84.3, 45.6), 2x2 against the north edge
4 x fakeram_256x128      x = 123.1, 151.8, 178.5, 207.3 at y = 56.4  MY, R0 in
                                                                     pairs
4 x fakeregfile_128x64   (260.6, 106.9) (236.2, 85.1) (260.6, 61.9)  R0
                         (236.2, 40.0), two staggered columns
=======================  ==========================================  ===========

``scripts/bump_sources.py`` then wrote the feed points, ten a pad on the M9
straps under it, and ``scripts/early_ir.tcl`` placed 19,556 INVx1 load cells,
one per 4.32 um of every row. It gave each load and each macro its power with
``psm::set_inst_power`` and ran ``analyze_power_grid`` on each net. Sheet
resistances are the platform's RC figures at minimum width (M5 0.463 ohm/sq,
M7 0.401 ohm/sq), and M8 and M9, which have none in the platform, get 0.401
ohm/sq. The supply is 0.7 V, the nominal voltage of the typical corner that
signoff's ir check uses.

Loads
-----

=======  =========================================  ==========  ==========  =======
load     cells                                      macros      total       current
=======  =========================================  ==========  ==========  =======
func     118.0 mW (3 W/mm2 over the whole core)     68 mW       186 mW      266 mA
shift    22.2 mW (4 x 5.56 mW)                      0           22.2 mW     32 mA
=======  =========================================  ==========  ==========  =======

For the functional peak the specification's 3 W/mm2 was applied to the whole
core and spread over the 22,810 um2 of rows, which puts 5.2 W/mm2 in the rows. That
is the 19 mA a bump of design review R4 plus the SRAMs on top, so it is on the
safe side. The SRAMs draw 7 mW per fakeram_256x128, 6 mW per fakeram7_64x256
and 4 mW per fakeregfile_128x64 at their sites.

The shift power comes from ``scripts/shift_power.tcl``, which runs OpenSTA on
a sample of 64 SDFHx1 flops in a chain with the typical RVT Liberty. Each flop
drives its successor and 2.5 logic cells (35,000 cells over 14,000 flops), a
BUFx4 drives every 16 clock pins, and each net carries 1 fF of wire. A group
shifts once every four ``test_clk`` cycles, so each flop is clocked at
100 MHz, and random data toggles its output on half of those edges. That gave
0.397 uW a flop (56% in the flops, 22% in logic, 21% on the clock leaves),
or 5.56 mW for 14,000 flops. Four times that was analysed, as if every flop
shifted at the full 400 MHz. The bound covers the clock root and a failed
stagger, and the functional peak still draws eight times more. The shift
peak is therefore not the binding load here, unlike in the case that
*手把手配置Tessent Automotive-Grade ATPG:从Layout到Pattern的完整流程*,
section 4.2, warns of, because the staggered groups divide the shift clock
by four.

Results
-------

Every run below fed each pad at ten points, five on each of its two
own-net M9 straps. Widths and pitches are in um, the pitch being between
straps of one net.

========  ==========  ==========  ===========  ==========  =========  =========  ==========  ==========
run       M5          M6          M7           M8, M9      func VDD   func VSS   shift VDD   shift VSS
========  ==========  ==========  ===========  ==========  =========  =========  ==========  ==========
before    0.12 / 5.4  0.288/ 5.4  0.544/ 10.8  1.6 / 6.25  2.62%      2.41%      0.35%       0.42%
2         0.216/ 5.4  0.288/ 5.4  0.544/ 10.8  2.0 / 6.25  1.73%      1.88%      0.26%       0.33%
3         0.216/ 5.4  0.288/ 5.4  0.288/ 5.4   2.0 / 6.25  1.65%      1.95%      0.27%       0.34%
4         0.216/ 5.4  0.288/ 5.4  0.544/ 8.1   2.0 / 6.25  1.69%      1.83%      0.26%       0.32%
after     0.216/ 5.4  0.288/ 5.4  0.544/ 5.4   2.0 / 6.25  1.51%      1.71%      0.24%       0.30%
6         0.216/ 5.4  0.416/ 5.4  0.544/ 5.4   2.0 / 6.25  1.48%      1.66%      0.23%       0.29%
========  ==========  ==========  ===========  ==========  =========  =========  ==========  ==========

The summary of the chosen grid::

   LOAD func cells 118.02 mW macros 68.00 mW current 265.7 mA
   DROP func VDD 10.59 mV 1.51 % at load_19534 (273.1590, 140.1300)
   DROP func VSS 11.98 mV 1.71 % at load_910 (3.3210, 4.8600)
   LOAD shift cells 22.24 mW macros 0.00 mW current 31.8 mA
   DROP shift VDD 1.68 mV 0.24 % at load_2079 (279.8010, 9.4500)
   DROP shift VSS 2.08 mV 0.30 % at load_910 (3.3210, 4.8600)
   WITHIN BUDGET (2.0 %)

The first grid failed the budget, and the script exits with an error then::

   DROP func VDD 18.35 mV 2.62 % at table_ram_0 (264.7300, 123.8880)
   DROP func VSS 16.90 mV 2.41 % at load_911 (7.6410, 4.8600)
   OVER BUDGET (2.0 %): func VDD, func VSS

The flow's floorplan stage then worked on a development netlist, and the same analysis
was run on a copy of its database (die 285.12 x 144.72 um, the
flow's own macro sites, the chosen grid). Both loads stay within the budget,
but ``VDD`` keeps only 0.09% of margin, in the north-east corner, which lies
19.7 um beyond the last bump row on this taller outline::

   LOAD func cells 118.27 mW macros 68.00 mW current 266.1 mA
   DROP func VDD 13.36 mV 1.91 % at load_20389 (275.2110, 142.2900)
   DROP func VSS 12.56 mV 1.80 % at load_780 (4.4010, 5.4000)
   DROP shift VDD 1.94 mV 0.28 % at load_779 (280.8810, 5.1300)
   DROP shift VSS 2.18 mV 0.31 % at load_780 (4.4010, 5.4000)

Cause and fix
-------------

To find where the drop of the first grid came from, one group of
layers at a time was set to almost no resistance (with six feed points a pad, where
the first grid read 2.69% on ``VDD``). Without M8, M9 and V8 the ``VDD`` drop
fell to 1.04%, without M5 to M7 to 0.67%, and without M1 to M4 and their vias
to 1.99%. The lateral spread from the bumps on M8 and M9 was the largest
share, and the worst point sat on a table macro, whose 8.4 um outline crosses
only one or two M5 straps.

M8 and M9 went to 2.0 um, the widest the deck allows, with 1.0 um between
straps. Widening M5 to 0.216 um moved the worst ``VDD`` point off the table
macros (1.95% to 1.55% with six points a pad). The rest came from M7, where
the full 0.544 um width at 5.4 um beat both a narrower strap (run 3) and a
sparser one (run 4), since M6 then carries the current further. A wider M6
(run 6) bought 0.05% for another 5% of M6 tracks, and M6 carries the
east-west buses, so it stays at 0.288 um.

Both worst points of the chosen grid are in corners whose nearest bump
carries the other net (the north-east corner for ``VDD``, the south-west
corner for ``VSS``). The grid takes 10.7% of the M5 tracks, 14.2% of M6 and
23.7% of M7.

Not checked
-----------

* The flow's floorplan was only seen with a development netlist. The
  analysis must be repeated with ``scripts/early_ir.sh OUT FLOORPLAN.odb``,
  and ``signoff/bumps.toml`` written again, once the outline is fixed. The
  file now holds the stand-in's points, which fall on the M9 straps of both
  outlines because the straps follow the bump grid.
* The 0.09% margin on the flow's floorplan rests on a cell load that is
  already 1.7 times the specification's density over the rows. If the first
  workload confirms it, the next step is M6 at 0.416 um (about 0.05%, for 5% more of
  the M6 tracks).
* The comparison runs 2, 3, 4 and 6 used 6.3 ohm for a V7 cut instead of the
  platform's 8.2. The before and after runs were repeated with 8.2 and moved
  by less than 0.05 mV.
* pdngen dropped the M2 to M5 vias on one ``VDD`` M5 strap that runs along
  the edge of the east staging macros' halo (PDN-0195, 180 places at
  x = 82.284 um). Its neighbours feed those rows, and the figures above
  include the loss.
* The grid was not run through the DRC deck. The cut pitches follow known
  fixes for V6 and V8, but the M7 to M8 arrays use pdngen's default.
* signoff's ir check was not run, since there is no netlist or workload yet.
  It uses the kit's resistances, and its loads come from the workload.
