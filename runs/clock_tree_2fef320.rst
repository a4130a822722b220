Clock tree after the RTL timing fixes
=====================================

The rerun from synthesis on commit 2fef320 went through stitching and the
clock tree with the port-register pull and the ring balance of commit
cd223fe (``make gds``, eight threads). Figures are the flow's own, both
corners loaded, placement parasitics.

The ring balance worked as measured on the copy: the stage reported the
ring tree 469.1 ps early at SS and 278.7 ps at FF against the 81 registers it
exchanges data with, and +16.7 ps and -13.7 ps after the delay cells on the
ring clock mux's test input. 44 early port registers got a buffer in front
of their clock pin.

===========================  ===================  ===================
figure                       345fb6c              2fef320
===========================  ===================  ===================
setup WNS at SS (ps)         -150.5               -252.2
setup TNS at SS (ns)         -17.6                -32.8
hold WNS at SS / FF (ps)     +24.3 / +6.0         +11.4 / +2.2
core_clk insertion, SS (ps)  484 / 548 / 708      588 / 665 / 806
===========================  ===================  ===================

The worst endpoint after repair is an SI pin, ``u_ring_node.queue[92]_reg/SI``
at -252 ps. The flow times with ``scan_enable`` free and only a setup false
path from the port, so a chain link from a core flop into a ring flop is
bounded there as a ``core_clk`` to ``ring_clk`` crossing. The committed mode
constraints hold SE low in func, where the path does not exist, so this
figure overstates the miss that sign-off will see. The core insertion delay
grew by about 120 ps, which the next run must explain before routing
decisions rest on it. Global route of the rerun then finished with no overflow (M2 37.4%, M3
36.2%, M4 38.9%, M5 17.3%, M6 28.1%, M7 4.4%) and the flow's setup WNS at
-323 ps at SS, again at ``u_ring_node.queue[92]_reg/SI``, with hold at
+11.9 ps at SS and -0.6 ps at FF. Detailed routing started with no
DRT-0418 warning, so every macro pin now has a track through it, and it
passed its first tenth with no violation. It had not finished when the
session ended, so routing, finishing and the full sign-off are still to
be judged.
