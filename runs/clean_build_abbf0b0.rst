Release 1.1 rebuilt from a clean checkout
=========================================

The release commit abbf0b0 (tag ``v1.1``) was cloned into an empty folder
and built with ``make -j3 signoff`` on 15 cores, starting at 13:21 UTC on
2026-12-25 with no build folder. Every stage ran from the checkout's files;
nothing was copied in. Stage ends, from the products' times:

==============================  ========  =====================================
stage                           ended     reproduction against the release's build folder
==============================  ========  =====================================
synthesis                       13:22:19  ``1_synth.v`` byte-identical (MD5)
floorplan                       13:23:48  ``2_floorplan.odb`` identical
scan flops                      13:25:19  ``2_scan.odb`` identical
placement                       13:38:03  ``3_place.odb`` identical
chain stitch                    13:38:14  ``3_stitch.odb`` identical
clock tree and func repair      13:56:12  ``4_1_cts.odb`` identical
mode passes                     14:11:01  ``4_cts.odb`` identical
global route and repair         14:37:29  see below
detailed route                  18:24:54  see below
clock-leaf ECO                  18:27:17  same leaf, same report
swap ECO                        18:33:42  same flavour swaps
finishing and GDS               18:39:54  ``6_final.def`` byte-identical
views                           18:47:51  identical but for dates
==============================  ========  =====================================

Global route. ``5_1_grt.odb`` is not byte-identical to the release's: 5,571
of its 109,169,239 bytes differ, in lists of object numbers (groups of the
same numbers in another order). Its log is line for line the same apart
from the router's runtime (2 min 44 s against 3 min 11 s), the route guides
(``5_1_route.guide``) are byte-identical, and so are its figures (SS setup
+15.8 ps, hold +21.0 ps; FF setup +148.0 ps, hold +9.7 ps).

Detailed route. 3 h 40 min at fourteen threads, peak 46.9 GB (the
release's route: 4 h 14 min, 47.7 GB). The marker counts after each of the
13 passes are the release's, pass for pass (33,686, 4,764, 3,542, 505, 215,
114, 91, 29, 12, 8, 7, 7, 0), and the stage's figures on the placement
estimate are the same (SS setup -14.9 ps, hold -38.9 ps; FF setup
+171.4 ps, hold -56.5 ps; the swap ECO repairs on the extracted wires).
``5_route.odb`` has the release's size, 165,034,257 bytes, and differs in
4,255 bytes, again in object lists.

ECOs. The clock-leaf ECO chose the same net
(``clknet_4_2__leaf_u_binner.u_bucket_map.compare_clock``) and wrote the
same report, and the swap ECO made the same flavour swaps
(``5_eco_swaps.txt`` identical).


Final database and views. ``6_final.def``, written from the final
database, is byte-identical to the release's, so the layout, netlist and
placement are the same; ``6_final.odb`` differs in the same 4,255 bytes of
object lists. The GDS files have the same 18,827,098 records and differ
only in the date fields of the library's and the 201 structures' headers
(BGNLIB, BGNSTR). Of the views, the netlist, LEF, Liberty models and SDC
files are byte-identical to the release's, and the SPEF files differ only
in their ``*DATE`` line.

Sign-off. The sign-off of both loads and the own checks ran from 18:48 in
the same ``make`` run, and the run ended at 20:00:07 with exit status 0,
6 h 39 min after it began::

  SIGNOFF PASS shofar_smd-func: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS shofar_smd-shift: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check passed: interface (42 ports, 2,054 bits), reset unknowns
on the RTL and the final netlist, SLVT (1,314 of 93,656 cells, 1.40%), merge
compare (+21.4 ps), clock figures at SS, TT and FF (utilization 55.20%),
BIST on all 12 SRAMs with its stuck-bit run (result 020), scan shift over
16 chains (spread 0.08%) and the capture of 19,315 bits with none unknown.

The excerpt generated from the two reports by ``scripts/signoff_summary.py``
is `signoff_abbf0b0_clean_summary.txt`_; apart from its header line and the
lock row it is line for line the excerpt of the release's sign-off
(`signoff_c56019a_summary.txt`_), every figure included (setup +2.5 ps at
SS, hold +6.5 ps at FF, IR drop 2.02% VDD in the functional load). The
figures that ``--record`` wrote are those already in ``runs/signoff.csv``.

The lock check is not applicable here, where the release's sign-off
passed it: the clone lay in a folder with no locked limits beside it, and
the check's note reads "there is no ../shared/lock, so nothing was
compared". The locked limits themselves are the repository's copy, which
the lock comparison in the working checkout passed in the same session
(``signoff lock``: LOCK PASS, 0 of 1 locked files missing or changed).

Not run on this rebuild: ``signoff run --release`` (run on the release's
own sign-off for both loads, `Release 1.1`_).

.. _signoff_abbf0b0_clean_summary.txt: signoff_abbf0b0_clean_summary.txt
.. _signoff_c56019a_summary.txt: signoff_c56019a_summary.txt
.. _Release 1.1: release_1_1.rst
