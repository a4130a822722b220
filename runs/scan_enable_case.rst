scan_enable held low in func and bist
=====================================

The first whole sign-off (`Full pass b5bbbee`_) failed setup by 634 ps at SS
in func and bist, on 421 endpoints behind ``scan_enable``. That path does not
exist in function. ``scan_enable`` was left free in the func constraints and
``signoff/shofar_smd.toml`` gave it a 0.5 ns budget against ``core_clk``, so
the shift-group gate enables were timed as 1 GHz paths from the port.

Does a held enable stop the clock?
----------------------------------

The old note in the scan-select constraints said that a constant enable would
stop ``core_clk`` at the group gates. With ``scan_enable`` at 0 every group
gate has ``ENA`` at 1, and the ICG's ``GCLK`` is ``CLK`` ANDed with the output
of its internal latch, so logically the clock passes. What OpenROAD's
timer does with it was read on the clock-tree database of 7b45528
(``build/flow_next/4_cts.odb``), in one session with and one without
``set_case_analysis 0 [get_ports scan_enable]``, reporting the setup and hold
paths into ``u_binner.u_bucket_stage.u_datapath.burst[1303]_reg``, a register
behind ``u_shift_phase.u_group_gate_1``::

  case on scan_enable      report_checks -to .../burst[1303]_reg/D
  none                     setup slack 677.6 ps, hold slack 92.6 ps, through
                           u_shift_phase.u_group_gate_1.u_cell/GCLK (ICGx4)
  0 at the port            No paths found.  (setup and hold)

So OpenROAD's timer passes no clock edge through an ICG whose enable is held
at 1, and the registers behind it drop out of its timing. Sign-off times
them. Its slack and clocks checks were run in func alone on the final layout
of 49a1623 with the case in place (a scratch configuration holding only the
func mode, ``--only slack,clocks``). Its worst setup path is clocked through
both a group gate and the gates below it::

  0.2897 ^ u_shift_phase.u_group_gate_3.u_cell/GCLK (ICGx1_ASAP7_75t_SL)
  0.4214 ^ u_duplicate_mark.u_clock_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
  0.5889 ^ u_duplicate_mark.table_way[1].u_table.read_data[50]_reg/CLK
  ...
  1.1671 ^ u_shift_phase.u_group_gate_2.u_cell/GCLK (ICGx1_ASAP7_75t_R)

  fail setup/func/SS: -0.14869 ns, bucket_in_tdata[189] to
       u_sort_engine.u_load.beat_data[189]_reg/D; 197 of 41119 endpoints miss
  fail hold/func/FF: -0.010502 ns; 79 of 41112 endpoints miss

The ``scan_enable`` miss is gone. The same probe read the port registers
again: ``u_shift_phase.phase[1]`` is no port register once the port is held,
and the worst is now ``u_binner.u_bucket_stage.u_datapath.burst[201]_reg``,
57.5 ps from the mean at SS (2 of 2,213 over 50 ps), against 90.8 ps in the
first pass. That layout predates the balanced tree. What is left on that old layout is the
north input ports behind two hold buffers each (``hold18872``, ``hold15527``,
HB4 delay cells put in for FF hold) and the FF hold misses of the first pass.
The sign-off constraints therefore hold ``scan_enable`` at 0 in func and bist
by case analysis, as they hold ``test_mode``, and the extra 0.5 ns budget is
gone from the configuration.

The flow's own sessions drop the case again as the SDC sets it
(``open_clock_gates`` in ``flow/setup.tcl``, called from ``read_constraints``
before the SDC measures the mean register arrival), and do the same with a
``test_mode`` case of 1, which holds every functional gate's SE at 1 in shift
and capture. The cases were first moved onto the loads instead (the SE pins of
the scan flops, the clock mux selects). That failed twice: with the port also
cut by a false path, placement stopped on 19,534 SE pins reported as
unconstrained endpoints, and without it the SE pins were still timed from
the port, so OpenROAD did not hold a case set on a load pin here. The first
func reading through ``read_constraints`` also stopped, in the SDC itself
(``at_mean_arrival: ring_clk reaches every register inverted``), because the
case stopped the ring gate before the mean was measured. The flow therefore
times both ports' fan-out in both states, which is pessimistic only, and
gives ``scan_enable`` a zero input delay against the mean arrival in func and
bist.

Where scan_enable switches
--------------------------

In capture the port is now left free, so its whole distribution is timed
against ``test_clk`` within the tester's 1.0 ns: the fall after the last shift
edge must reach every SE pin and group gate before the capture edge. The
distribution is a buffer tree of its own, one per shift group and one for
the other loads, built before the clock tree (``flow/scan_enable_tree.tcl``)
and kept from repair. On the stitched database of 7b45528 with the tree in
place (placement parasitics, clocks ideal), the capture mode read::

  group0..3   4,828 to 4,829 SE pins each, 5 levels
  logic       223 pins, 3 levels
  SE pins     setup slack 853.4 ps (SS), hold slack 208.5 ps

The need for the tree shows on the old final layout of 49a1623, whose
``scan_enable`` still hangs on placement's repair buffers. Sign-off timing of
capture there, read with the new constraints (a whole-configuration run on
``build/flow``, stopped after its timing group), failed setup by 1.58 ns at
SS, 6,928 endpoints, from ``scan_enable`` into
``u_duplicate_mark.table_way[1].u_table.read_data[50]_reg/SE``. The port's
fall took 2.87 ns to get there through a daisy chain of 23 buffers
(``place13977`` to ``place13889``, each driving 34 to 62 loads), where the
tree of the second pass has four levels.

.. _Full pass b5bbbee: full_pass_b5bbbee.rst
