Shofar-SMD integration notes
============================

``shofar_smd`` is delivered as a flat hardened block for the chip top. The die
carries two copies, one per memory channel. Each copy sorts and marks its own
channel's records, carries that channel's read bus from west to east with two
cycles of latency, and answers on the register ring at its own address. These
notes give what the top must provide and what it can rely on. The port and
register contract is *Shofar-SMD interface*, and the design is described in
*Shofar-SMD specification*.

Placement and strapping
-----------------------

Both copies are placed unmirrored (R0), with the block origin on the bump
grid as described under Power. A mirrored copy would find its bumps 11 to
18 um off the pads that its grid expects, because the die (318.1 x 161.2 um)
is not a multiple of the 50 um pitch in either direction.

``ring_node_id[3:0]`` is strapped at the top. The two copies need different
values, and neither may equal the address of any other node on the ring.
Packets addressed to other nodes pass through a copy with two ``ring_clk``
cycles of latency.

Ports and budgets
-----------------

Budgets are the delays outside the block, counted from the block's mean clock
arrival at its registers. Inputs have a minimum delay of 0, so the top must
hold input data until that arrival. The block's timing assumes a
``BUFx4_ASAP7_75t_R`` driving each input and 4 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 16 44 16 24

   * - interface
     - ports
     - edge
     - budget
   * - pass-through in
     - ``channel_in_data[511:0]``, ``channel_in_side[15:0]``
     - west, lower part
     - 500 ps at ``core_clk``
   * - records in
     - ``record_in_*``
     - west, upper part
     - 400 ps at ``core_clk``
   * - pass-through out
     - ``channel_out_data[511:0]``, ``channel_out_side[15:0]``
     - east, lower part
     - 500 ps at ``core_clk``
   * - sorted records
     - ``sorted_out_*``
     - east, upper part
     - 450 ps at ``core_clk``
   * - duplicate indices
     - ``duplicate_out_*``
     - east, upper part
     - 450 ps at ``core_clk``
   * - DMA staging out
     - ``stage_out_*``
     - north, west half
     - 550 ps at ``core_clk``
   * - bucket in
     - ``bucket_in_*``
     - north, east half
     - 550 ps at ``core_clk``
   * - ring
     - ``ring_in_*``, ``ring_out_*``, ``ring_node_id``
     - south
     - 4 ns at ``ring_clk``
   * - test
     - ``test_mode``, ``scan_enable``, ``scan_in``, ``scan_out``
     - south
     - scan ports 0.5 ns at ``core_clk`` in function and BIST
   * - clocks, resets
     - ``core_clk``, ``ring_clk``, ``test_clk``, ``core_rst_n``,
       ``ring_rst_n``
     - south
     -

In shift and capture all ports have a 1.0 ns tester budget on ``test_clk``,
and the ring ports count from the ring tree's own generated clock. The DMA
engine sits across the die, so it takes the largest share of a core period
(550 ps) and leaves the block 420 ps for the north ports.

The DMA's stream side must share ``core_rst_n`` with the block. After a core
reset both 256-bit streams then restart at a packet boundary. A
``stage_out`` burst that the reset cut short is not finished, and the DMA
discards it.

Clocks
------

=============  ==========  ==================================  ===========================
clock          frequency   relation                            used in
=============  ==========  ==================================  ===========================
``core_clk``   1.0 GHz     main clock                          function, memory BIST
``ring_clk``   100 MHz     asynchronous to ``core_clk``        function, memory BIST
``test_clk``   400 MHz     from the tester                     shift, capture
=============  ==========  ==================================  ===========================

A ``clock_mux`` at the root of each domain selects ``test_clk`` while
``test_mode`` is high. The top needs no clock mux of its own for this block.
``test_mode`` is static for the length of a test. Change it only while the
clocks are stopped, and reset both domains after leaving test mode, since
scan leaves the registers in an arbitrary state. In function and memory BIST
``test_clk`` may be held low.

The block balances its tree so that the port registers lie within 50 ps of
the mean ``core_clk`` arrival. The Liberty views carry the insertion delay,
and the top's tree must allow for it at the clock pins.

Scan
----

The block has 16 scan chains, ``scan_in[c]`` to ``scan_out[c]``, in four shift
groups of four. Group ``g`` holds chains ``4g`` to ``4g + 3`` and lies in the
``g``-th band from the west. With ``scan_enable`` high each group shifts on
every fourth ``test_clk`` edge, group 0 first, so the groups' shift edges are
2.5 ns apart. The window for each group's ``scan_in`` and ``scan_out`` bits is
given in *Shofar-SMD specification*, section Scan. The tester holds
``core_rst_n`` and ``ring_rst_n`` high in shift and capture.

Power
-----

The block's grid ends on M8 and M9, which carry power only and are fed by the
top's bump array. We assume the following:

* the bump array has a 50 um pitch with the block origin on the grid,
* the first bump is at (25, 25) um in block coordinates,
* bump ``(i, j)`` at ``(25 + 50i, 25 + 50j)`` um is VDD when ``i + j`` is even
  and VSS otherwise,
* each bump has a 16 um landing pad,
* M8 and M9 over the block belong to the top's bumps and carry nothing else.

The block sits under 18 whole pads, nine per rail.

The IR-drop limit is 3% per rail at 1.25 times each peak load, or 2.4% at the
peak itself. The block takes the whole of that budget for its own drop below
the bumps, measured from the M9 points under the pads. Drops add, so the top
must budget the drop in its bumps, package and any grid above them
separately, on top of the block's 2.4%.

Signals route on M1 to M7 only. With M8 and M9 reserved for power, the top
can't route signals over the block and must take them round it.

Hand-off views
--------------

The Makefile builds these from the routed database:

=============  ==================================================
view           contents
=============  ==================================================
GDS            full layout
LEF            abstract with pins and obstructions
Liberty        timing view at SS, TT and FF
netlist        final Verilog netlist
SPEF           extracted parasitics
SDC            constraints for func, bist, shift and capture
=============  ==================================================

The SRAMs use the kit's fakeram views, which have a typical corner only and
a 218 ps clock to output. Figures that rest on them, SRAM timing, power and
IR drop included, are estimates, and the views above carry them as such.
