Scan stitching, clock tree and global route
===========================================

The flow carried the placed block of commit 345fb6c through scan stitching,
the clock tree and global route with its repair (``make stitch cts grt``,
six and eight threads). The constraints were those of commit 67f1519, in
which func, bist and capture left ``scan_enable`` free without a case on the
SE pins. Timing is the flow's own report with both corners loaded and
placement or global-route parasitics.

Stitching gave 16 chains of 1,208 to 1,209 flops (0.08% spread), four per
band of 4,832 flops, with 330 lockups and 98 functional gates cloned per
band. The floorplan check passed on the stitched database.

=========================  ==============  ==============  =============
figure                     placement       clock tree      global route
=========================  ==============  ==============  =============
setup WNS at SS (ps)       -66.2           -150.5          -171.2
setup TNS at SS (ns)       -31.4           -17.6           -19.7
hold WNS at SS (ps)        +10.7           +24.3           +17.5
setup WNS at FF (ps)       --              +114.3          +101.7
hold WNS at FF (ps)        --              +6.0            +9.4
core_clk insertion, SS     --              484 / 548 / 708 ps (min / mean / max)
ring_clk insertion, SS     --              191 / 193 / 200 ps
overflow                   --              --              0
=========================  ==============  ==============  =============

Global route used 27.8% of the M2 to M7 resources (M2 37.9%, M3 36.1%, M4
38.5%, M5 17.2%, M6 27.3%, M7 4.5%) with no overflow, for 1,087,792 um of
wire, so the staging channel and the pass-through band route as planned.

The placement figures differ from the earlier placed run (-26.6 ps) because
the constraints changed in between: with ``scan_enable`` free, every shift
path into an SI pin became a functional path. The worst endpoint at global
route was such a path, ``request_write_data[24]_reg/SI``, a chain link from
a ring flop into a core flop that the crossing bound of 1.0 ns then covered.
That reading was wrong for the function, so the SE pins now carry the case
(commit 84188a3), and sign-off judges this layout with it.

What the tree left open, from the reports:

* The core insertion delay is 550 ps on average with a 224 ps spread, so the
  port registers lie up to 143 ps from the mean arrival, against the 50 ps
  that the specification allows.
* The enables of the binner's and the sort engine's clock gates include the
  stream inputs' tvalid, which arrive with the input budget, and they miss
  setup at the gates by 300 to 430 ps after the tree. The RTL must register
  them.
* In shift and capture both roots carry ``test_clk``, and the ring tree is
  about 350 ps shorter than the core tree, so the ring-to-core links miss
  hold there.
