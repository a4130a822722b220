Worst paths at global route, second pass
========================================

The globally routed database of the second pass (``build/flow_v3``, flow of
dee010a) read one mode and one corner a session on the route's own
parasitics (``flow/mode_repair.tcl`` with ``READ_ONLY``), at SS. These
sessions read func 20 ps worse than the stage's own two-corner session did
(-16.7 against +3.6 ps), so the spread between estimates is of that size.
Shift was read the same way in *Closure pass, flow of dee010a*.

func, SS::

  max_delay/setup group core_clk
  duplicate_out_tvalid (output)        1123.46 1140.14  -16.68 (VIOLATED)
  sorted_out_tvalid (output)           1123.46 1129.96   -6.50 (VIOLATED)
  min_delay/hold group core_clk
  u_binner.record_waiting_reg/D        654.87   653.62   -1.25 (VIOLATED)
  min_delay/hold group ring_clk
  u_ring_node.queue[117]_reg/SI        197.71   230.51   32.80 (MET)

capture, SS::

  max_delay/setup group test_clk
  u_shift_phase.u_group_gate_1.u_cell/ENA   2552.11 2186.29  365.82 (MET)
  u_shift_phase.u_group_gate_0.u_cell/ENA   2561.91 2184.43  377.49 (MET)
  min_delay/hold group ring_test_clk
  u_ring_node.serve_read_data[30]_reg/D     725.43   731.81    6.38 (MET)
  min_delay/hold group test_clk
  u_binner.record_waiting_reg/D             685.86   679.61   -6.25 (VIOLATED)

In capture the worst setup paths are the ``scan_enable`` fall into the
shift-group gates, with 366 ps to spare, and every SE pin has more. The ring
crossings that missed hold by 140 ps in the first pass now pass by 6 ps. bist
reads the func constraints unchanged and was not read separately.
