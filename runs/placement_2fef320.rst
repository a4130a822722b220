Placement after the RTL timing fixes
====================================

The flow was rerun from synthesis on commit 2fef320 (RTL with the registered
gate wake-up, the seven-way bucket-map count and the marker's free-running
stage 1; macros snapped onto the M4 grid; SE pins held low by case in func,
bist and capture), eight threads. Timing is at SS with placement parasitics
and ideal clocks, in func.

=============================  ===========  ===========
figure                         467d33a      2fef320
=============================  ===========  ===========
placed cells                   82,021       81,043
SLVT share                     0%           0%
setup WNS (ps)                 -26.6        -61.9
setup TNS (ps)                 -134         -1,036
hold WNS (ps)                  +10.8        +11.0
=============================  ===========  ===========

The count stage of the bucket map is no longer on the list. The worst paths
now end in the compare stage, ``input_record`` to ``group_count``::

  0.0    0.0 ^ u_binner.input_record[1]_reg/CLK (SDFHx1_ASAP7_75t_L)
 58.0   58.0 ^ u_binner.input_record[1]_reg/QN (SDFHx1_ASAP7_75t_L)
 34.8   92.8 ^ place10603/Y (BUFx6f_ASAP7_75t_L)
 50.4  143.2 ^ _128393_/Y (OA211x2_ASAP7_75t_R)
  ...  (a chain of 12 OA211, OA222 and OR gates)
 50.6  956.2 v _128508_/Y (MAJx2_ASAP7_75t_R)
 48.0 1004.2 ^ _128513_/Y (XNOR2x2_ASAP7_75t_R)
       -61.9   slack (VIOLATED)

ABC has turned the RTL's comparison tree back into a chain of twelve AND-OR
gates, and the stage now also holds the first full-adder level of the
seven-way count. The first placed figure of 467d33a was within 50 ps of the
period; this one is not. The fix is in synthesis, not placement: keep the
comparison tree's levels as nets, as the merge node already does, or map
this unit at a tighter ABC target.

The flow's own timing report for this stage crashed in OpenSTA
(``sta::CheckFanouts::check``, signal 11) on this database; the figures above
come from a plain ``report_checks`` session on the same database and SDC.
