Fifth pass, flow of 26bd94a: routing capacity by layer
======================================================

The fourth pass (`Closure pass 87c4299`_), rebuilt from a clean checkout,
met global route with no overflow but its detailed route needed eleven
passes and 3 h 56 min for 83 markers, and had not ended when its machine
stopped. The third pass had routed clean in ten passes and 2 h 37 min. At
that global route the layers stood at M2 39.5%, M3 37.2%, M4 39.3%, M5
18.4%, M6 28.7% and M7 5.0%, with 0.4 of M2 and 0.25 of every other layer
kept free, while the router's markers were on M2 to M4 (metal spacing,
shorts, end-of-line keep-out). M2 and M3 carry the cells' pin access, and
M5 and M7 had room.

The change
----------

The capacity that global route keeps free is now a setting by layer,
``GRT_ADJUST`` in ``flow/config.mk`` (26bd94a): 0.6 on M2, 0.45 on M3,
0.25 on M4 and 0.15 on M5 to M7. The placer does not read it (its global
placement is not routability-driven), so the pass is the fourth pass's up to
the tree: a clean checkout, an empty build folder, ``make grt THREADS=8``,
and placement, stitching and the tree came out with the fourth pass's
figures (83,639 cells at 53%, SS +1.0 ps and hold +11.1 ps at placement;
SS -23.8 ps and FF hold +6.6 ps after the tree's mode passes).

The router also writes its marker report after every pass
(``-drc_report_iter_step 1``), so that a slow route's markers can be
located before it ends.

Global route
------------

A milder setting was run beside it on a copy of the same ``4_cts.odb``, at
six threads (M2 0.5, M3 0.35, M4 0.25, M5 to M7 0.2). Both ended with no
overflow. Figures are func after both repairs, demand in global-route
edges::

  setting                 M2 demand  M3 demand  M5     M7     SS setup          FF hold
  fourth pass (0.4/0.25)  ~278k      ~444k      18.4%  5.0%   -4.2 ps (1 end)   -1.8 ps (1 end)
  mild (0.5/0.35/0.2)     265k       424k       21.2%  6.5%   +5.1 ps           -22.1 ps (TNS -24.0)
  26bd94a (0.6/0.45/...)  209k       372k       24.3%  7.3%   -7.2 ps (1 end)   -1.8 ps (1 end)

The fourth pass's demands are worked back from its usage and capacity, so
they are approximate: the two settings read here
imply raw capacities that differ by up to 9%. The 26bd94a setting moved about a quarter of the M2
demand and a sixth of the M3 demand up, with the same remaining hold miss
(``u_sort_engine.u_load.beat_high_kept_reg``, which repair could not lift
within its margin, RSZ-0064) and one setup endpoint 3 ps worse. The mild
setting's -22.1 ps of hold at FF appeared only after the last incremental
route; its cause was not looked into, since that setting was not taken.
Total wire after global route was 1,149,771 um (mild 1,137,107 um). The
test modes read on the route's parasitics: shift and capture +4.1 ps of
hold at FF and +11.4 ps at SS, setup +774.3 ps and +322.6 ps.

Detailed route
--------------

The detailed route started at 05:00 from ``5_1_grt.odb`` at 14 threads::

  pass          0       1
  markers  34,399
  minutes      28

Against the fourth pass's 41,698 markers after pass 0 (25 min), pass 0 left
17% fewer. The per-pass marker report did not appear in the reports folder
after pass 0.

.. _Closure pass 87c4299: closure_87c4299.rst
