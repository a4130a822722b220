Placement at K = 4
==================

The flow ran synthesis, floorplan, scan swap and placement on the RTL of
commit 467d33a (``make place``, eight threads, 14 minutes for placement).
Timing is the flow's report at SS with placement parasitics and ideal clocks,
one session a mode, with the SDC of each mode.

.. image:: 3_place.png

Cells are coloured by unit: binner blue, sort engine green, duplicate marker
and output stage orange, pass-through red (first column), control and BIST
purple, buffers and other cells grey, macros dark. The staging macros stand
either side of the staging data path, the sort buffers form a row under the
north edge, and the table macros sit in two columns facing the marker.

=========================  =======================
figure                     value
=========================  =======================
core                       313.7 x 156.9 um
utilization                51.9% at the floorplan
placed cells               82,021 (LVT 29,747, RVT 52,274, SLVT 0)
scan flops (SDFH)          19,328, 8 kept plain
=========================  =======================

=======  =========  =========  =========
mode     WNS (ps)   TNS (ps)   hold (ps)
=======  =========  =========  =========
func     -26.6      -134.1     +10.8
bist     -26.6      -134.1     +10.8
shift    +879       0          +10.8
capture  +881       0          +10.8
=======  =========  =========  =========

The worst func paths end in the bucket map's count stage::

  Startpoint: u_binner.u_bucket_map.group_count[3]_reg
  Endpoint: u_binner.mapped_bucket[4]_reg
     2    1.9   36.0   62.5   62.5 v u_binner.u_bucket_map.group_count[3]_reg/QN (SDFHx1_ASAP7_75t_L)
     1    1.1   17.4   60.2  122.7 ^ _088023_/Y (XOR2x2_ASAP7_75t_R)
     ...  (22 XOR-type stages)
                             -26.6   slack (VIOLATED)

ABC left the sum of 21 two-bit group counts as an XOR chain. The next two
are a record bit into the same compare stage (-19.9 ps) and the duplicate
marker's signature fold (-17.0 ps). Placed timing is within 50 ps of the
period in func and bist, which was the aim before the clock tree. The chains
were not stitched in this run, so about 19,000 slew misses on the shared
scan-in tie net appear in the reports and mean nothing yet.

``signoff run --early`` on this database passed lock, placement (taps),
sdc, constrained and exceptions in every mode.
