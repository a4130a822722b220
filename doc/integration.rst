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
grid as described under Power. A mirrored copy would find its bumps off the
pads that its grid expects, by 12.0 um in y (MX) or 19.7 um in x (MY),
because the die (319.68 x 162.00 um) is not a multiple of the 50 um pitch in
either direction. A mirrored copy would also swap its pin sides: MY puts the
record and pass-through inputs on the east edge and the outputs on the west,
and MX puts the DMA ports on the south edge with the ring and test ports.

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
     - ``scan_in``, ``scan_out`` and ``test_mode`` 0.5 ns at ``core_clk``
       in function and BIST, where ``scan_enable`` is static low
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
discards it. The consumers of ``sorted_out`` and ``duplicate_out`` must be
reset with the core as well. A bucket cut by a core reset is not finished on
either stream.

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

The block balances its tree so that every register lies within 50 ps of
the mean ``core_clk`` arrival. The top balances its own tree to the clock
pins against the insertion delay below, which the Liberty views also carry.
These are the register arrivals of the release 1.2 database (the mended
RTL's third layout run, flow d84441b, with the swap ECO), from the
project's clock figures on extracted wires with each corner's libraries
loaded alone (``make checks`` at 9b3f32c, targets ``check-clocks`` and
``check-clocks-corners``):

=============  ======  ======================  ======================  ======================
clock          sinks   SS min/mean/max (ps)    TT min/mean/max (ps)    FF min/mean/max (ps)
=============  ======  ======================  ======================  ======================
``core_clk``   18,947  538.2 / 568.9 / 594.5   395.4 / 417.9 / 437.8   315.1 / 333.3 / 349.1
``ring_clk``   376     164.9 / 167.4 / 169.9   117.7 / 120.0 / 122.3   91.1 / 93.5 / 95.9
=============  ======  ======================  ======================  ======================

The farthest register lies 30.7 ps from the mean ``core_clk`` arrival at SS,
22.5 ps at TT and 18.2 ps at FF. In shift and capture ``test_clk`` reaches
the core registers through the clock muxes at 607.2 ps on average at SS
(445.3 ps at TT, 354.5 ps at FF), about 38 ps after ``core_clk`` does at
SS, and the ring registers at 656.9 ps (464.6 ps, 358.7 ps).

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous, and a
pulse of any length is seen. Each is released inside the block on the second
edge of its own clock after it rises, so the top needs no synchronizer of its
own, and a source may offer data from the first cycle after the rise. The two
resets are independent and may be released in either order. The ring keeps
forwarding other nodes' packets through both, and while the core is in reset
requests to this node are answered with CORE_RESET. The DMA's stream side
and the consumers of ``sorted_out`` and ``duplicate_out`` must be reset with
``core_rst_n``, as noted under Ports and budgets. The port
behaviour is given in *Shofar-SMD interface*, section Resets.

Memory BIST
-----------

The twelve SRAMs are tested through the ring, in the bist mode, with
``test_mode`` low and both functional clocks running. The host waits until
``STATUS[0]`` (address 3) shows the block idle, writes 4 to ``CONTROL``
(address 2), polls ``STATUS`` until bit 4 shows done and reads
``BIST_RESULT`` (address 4). A clean run reads ``0x00010000``. Bits [11:0]
hold one fail bit per macro, [3:0] for the staging macros, [7:4] for the sort
buffers and [11:8] for the table. The run takes about 2,600 ``core_clk``
cycles, set by the sort buffers' 256 words. March C- leaves patterns in the staging and sort buffers,
so the host must assert ``core_rst_n`` before the block takes records again.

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
peak itself, and it covers the block and the top together, because their
drops add. The block's own drop below the bumps, measured from the M9 points
under the pads, is 2.03% of VDD at the functional peak, or 2.53% at 1.25
times the peak (the release 1.2 sign-off at 9b3f32c, an estimate, since the
SRAMs' power comes from their fakeram views). That leaves the top about 0.47% at
1.25 times the peak for its bumps, package and anything it adds between them
and the block.

Signals route on M1 to M7 only. With M8 and M9 reserved for power, the top
can't route signals over the block and must take them round it.

Hand-off views
--------------

The block is handed over as one folder, ``views/`` in the flow's build
folder, which ``make views`` writes from the final database
(``6_final.odb``) and its GDS. The abstract and netlist, each corner and each
mode get an OpenROAD session of their own.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - file
     - view
     - how it is made
   * - ``shofar_smd.gds``
     - layout
     - a copy of ``6_final.gds``
   * - ``shofar_smd.lef``
     - abstract
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``shofar_smd.v``
     - gate netlist
     - ``write_verilog`` without fill, tap and end cells, the same file as
       ``6_final.v``
   * - ``shofar_smd_MODE_CORNER.lib``
     - timing model of ``func``, ``shift`` and ``capture``, each at ``slow``,
       ``typical`` and ``fast``
     - ``write_timing_model``, one session for each mode and corner, on that
       corner's SPEF
   * - ``shofar_smd_CORNER.spef``
     - parasitics, one file a corner
     - ``extract_parasitics`` with the kit's ``rcx_patterns.rules``
   * - ``shofar_smd_MODE.sdc``
     - constraints of ``func``, ``bist``, ``shift`` and ``capture``
     - ``write_sdc`` after the mode's SDC has been read on the routed block
       with the slow SPEF
   * - ``manifest.txt``
     - list of the views
     - ``make views``

The manifest gives every file with its corner or mode and the first 16 digits
of its SHA-256. It also names the commit that wrote the views, the run that
made the database, and the database's own hash. The run defaults to the
build folder's path and is named on the command line for a delivery, for
example ``make views VIEW_RUN="first whole pass, RTL 4942da7, flow 49a1623"``.

The abstract is the whole die, 319.68 x 162.00 um. Signal pins are on M4 at
the east and west edges and on M5 at the north and south edges, VDD and VSS
are the M9 straps, and M1 to M9 are blocked over the whole block.

Timing models
~~~~~~~~~~~~~

The corners are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C) libraries. The make rules give the typical and fast sessions
the TT or FF libraries in place of the SS ones, so that every session has a
single corner loaded. With several corners loaded, ``write_timing_model`` has
been seen to give every model the slow corner's clock-to-output, and the fast
model would then hide hold misses at the top.

Each model session reads its mode's SDC with ``set_driving_cell`` replaced
by an empty procedure, because ``write_timing_model`` counts the driving cell of
every input, the clock ports included, into the arcs. A slow model written on
the same database with the ``BUFx4`` drivers kept had every clock-to-output
9.6 to 19.0 ps longer, which would make hold at the top's receiving
registers look that much better than it is. The arcs also carry no OCV
derate. On a four-cell netlist the model came out the same with and without
the 5% derates, so the top derates the block's arcs as it derates its own
cells.

There are models for func, shift and capture, named
``shofar_smd_MODE_CORNER.lib`` with the library of the same name and the cell
``shofar_smd``. bist reads the functional constraints unchanged, so the func
models serve it too. The func models refer their arcs to ``core_clk`` and
``ring_clk``, and the shift and capture models to ``test_clk`` alone. The
models list VDD and VSS as plain input pins without arcs, since
``write_timing_model`` writes no ``pg_pin`` groups, and the cell's ``area``
attribute has no closing semicolon. OpenROAD reads the LEF and the three
models of any one mode back without a warning.

Two things about the test-mode models need care at the top:

* The model sessions read the SDC as every flow session does, which drops
  the case analysis on ``scan_enable`` and ``test_mode``. Shift and capture
  therefore come out as the same model, which times both states of
  ``scan_enable``. The functional inputs keep their setup and hold arcs in
  shift, where only the scan path captures, so the shift model is
  pessimistic there. With the cases kept, OpenROAD stopped the clock at the
  gated clocks and the shift model had 1,767 arcs instead of 3,043, none of
  them on ``scan_in`` or ``scan_out``.
* In shift and capture the ring ports are timed against ``ring_test_clk``, a
  generated clock on the ring clock mux output. A Liberty arc can only
  refer to a clock port, so the ring ports had no arcs in those models. The
  model session deletes that clock, which divides by one, and ``test_clk``
  then reaches the ring registers through the mux and the ring tree. The
  arcs of ``ring_in_*``, ``ring_out_*``, ``ring_node_id`` and ``ring_rst_n``
  therefore count from ``test_clk`` at the block's pin.

The arcs are referred to the block's clock pins, so they include the tree
inside the block. For example, on the release 1.2 database (first index of
each table, rising data; the tree rows are the flops' clock arrivals from
the own clock figures):

==========  ================================================  =======  =======  =======
model       arc (ps)                                          slow     typical  fast
==========  ================================================  =======  =======  =======
func        ``core_clk`` tree, shortest and longest           538-595  395-438  315-349
func        ``core_clk`` to ``sorted_out_tvalid``             902.3    662.5    524.1
func        ``record_in_tdata[0]`` setup to ``core_clk``      -278.1   -227.6   -196.0
func        ``record_in_tdata[0]`` hold to ``core_clk``       333.9    265.3    225.5
func        ``ring_clk`` to ``ring_out_valid``                277.7    196.3    150.2
shift       ``test_clk`` tree, shortest and longest           577-633  423-465  336-370
shift       ``test_clk`` to ``scan_out[0]``                   831.6    606.8    479.1
shift       ``scan_in[0]`` setup to ``test_clk``              -424.8   -326.0   -269.5
shift       ``scan_in[0]`` hold to ``test_clk``               472.1    359.3    293.9
shift       ``test_clk`` to ``ring_out_valid``                783.3    550.7    422.1
==========  ================================================  =======  =======  =======

At slow, data on ``record_in_tdata[0]`` is still caught by a ``core_clk``
edge if it arrives up to 278 ps after that edge reaches the pin, and it must
stay stable until 333.9 ps after the edge, because the capturing register
sees the edge only after the tree. The capture models give the same
figures as the shift models.

Parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit has one set of extraction rules, so the three SPEF files are one
extraction, written once in each corner's session, and differ only in their
``*DATE`` line. The slow and fast views differ through the cells alone.

The SDC files hold each mode as OpenROAD read it on the routed block,
written back out flat, so they need neither the project's constraint files
nor the sign-off procedures that those source. Times are in ps and loads in
fF. Every port delay names a register clock pin as its ``-reference_pin``,
the one nearest the mean clock arrival at SS (for ``core_clk`` in func,
``u_duplicate_mark.table_way[1].u_table.read_data[50]_reg/CLK``). Each SDC
sets the mode's cases on the ports as its source does: ``scan_enable`` and
``test_mode`` at 0 in func and bist, both at 1 in shift, and ``test_mode`` at
1 in capture, where ``scan_enable`` is timed as it switches. The flow lifts
those cases while it ties the budgets to registers behind the group gates.
Because they
name internal pins, the SDC files serve flat timing with the netlist and
SPEF, not timing against the models. ``shofar_smd_bist.sdc`` is the same
file as ``shofar_smd_func.sdc``, since the BIST mode reads the functional
constraints unchanged. The SDC views keep ``set_driving_cell``.

SRAMs
~~~~~

The twelve SRAMs are the kit's fakeram views. They have a typical corner
only, a 218 ps clock-to-output and no layout. Every SRAM timing figure in
the views is therefore an estimate, and the slow and fast models and the
flat timing time the SRAMs with their typical view (the SDC gives them a
10% derate for that). The GDS refers to ``fakeram7_64x256``,
``fakeram_256x128`` and ``fakeregfile_128x64`` without defining them, so the
top must merge layouts of these macros before DRC and LVS of the die. Power
and IR drop that rest on the SRAM estimates are estimates too.

Checking the views
~~~~~~~~~~~~~~~~~~

``make check-views`` runs ``scripts/check_views.py`` on the folder. It takes
the die from ``6_final.def``, which the finishing step writes from the same
database, and the ports and nets from the netlist view. It is run by hand and
is not part of ``make checks``. It fails on any of the following, and on a
view that it can't parse:

* a view that is missing or empty, or a GDS without its header or a
  ``shofar_smd`` structure,
* a LEF whose macro size differs from the die, whose signal pins or their
  directions differ from the netlist's ports, or that has no supply pin,
* a Liberty without pins or arcs, whose library is not
  ``shofar_smd_MODE_CORNER``, or whose pins differ from the netlist's ports
  (VDD and VSS aside),
* corners out of order in any mode, where every output's clock-to-output
  (rise and fall, at the smallest load) must be longer at slow than at
  typical and longer at typical than at fast,
* a mode whose model, at any corner, leaves without arcs a port that the
  mode's SDC view gives an input or output delay (ports held by case
  analysis and outputs tied to a constant aside), or refers its arcs to
  clocks other than the clock ports of that SDC view,
* a SPEF of another design, or whose ports and nets differ from the
  netlist's (a port that the netlist drives through an ``assign`` counts as
  its driver's net), or SPEF files that are not one extraction,
* a mode without its SDC, or an SDC for another design or without a clock,
  or whose cases on ``scan_enable`` and ``test_mode`` differ from those that
  the mode's source SDC sets,
* a manifest that leaves out a view or whose hash no longer matches it.

``make check-views`` passes on the release 1.2 views, which ``make -j3
signoff`` wrote in ``build/flow/views`` from the final database, one corner
a session:

==================  ==========================================================
view                result
==================  ==========================================================
files               19 views, all in the manifest with matching hashes
LEF                 319.68 x 162.00 um, 2,054 signal pins, as the netlist
Liberty             2,056 pins (2,054 ports, VDD, VSS) in every model, 3,046
                    arcs in func and 3,043 in shift and capture
corner order        2,054 clock-to-output values in each mode, all in order;
                    the closest is ``ring_out_data[20]`` fall in func (277.6,
                    198.3 and 153.0 ps) and ``stage_out_tdata[206]`` fall in
                    shift and capture (731.1, 535.3 and 424.5 ps)
arcs                every port timed by the mode's SDC has arcs: 2,031 in
                    func, to ``core_clk`` and ``ring_clk``, 2,031 in shift
                    and 2,032 in capture, to ``test_clk``
SPEF                96,090 nets in each, the netlist's exactly, one extraction
SDC                 all four modes, two clocks in func and bist, one in shift
                    and capture
==================  ==========================================================

The three models of one mode are written in separate sessions, each with
its corner's libraries alone, so the fast model carries the fast
clock-to-output (524.1 ps to ``sorted_out_tvalid``, against 902.3 ps at
slow).

To see it fail, the views of the third pass and its ``6_final.def`` were
linked into a scratch folder, ``shofar_smd_capture_fast.lib`` was removed,
the library in
``shofar_smd_shift_typical.lib`` was renamed to ``shofar_smd_shift_slow``,
and a shift model written with ``ring_test_clk`` kept was put in as
``shofar_smd_shift_slow.lib``. ``make check-views FLOW_DIR=...`` then
reported seven problems and exited non-zero::

  FAIL shofar_smd_capture_fast.lib: missing
  FAIL shofar_smd_shift_typical.lib: library is shofar_smd_shift_slow, not shofar_smd_shift_typical
  FAIL Liberty shift: slow has no arc on 70 ports that the shift SDC times: ring_in_data[0],
    ring_in_data[10], ring_in_data[11], ring_in_data[12], ring_in_data[13] and 65 more
  FAIL Liberty capture: corner order not judged, a corner is missing or unread
  FAIL Liberty capture: arcs not judged, a corner is missing or unread
  FAIL manifest.txt: shofar_smd_shift_slow.lib has changed since the manifest was written
  FAIL manifest.txt: shofar_smd_shift_typical.lib has changed since the manifest was written
  views FAIL: 7 problems in .../views

A truncated and an empty model failed in the same way (``could not be
read`` and ``empty``), as did a LEF with a wrong size and a renamed pin, a
missing and an empty SDC, and a truncated SPEF in the earlier set of views.

Not run: no top-level timing has used the models of any mode, so how
closely they follow flat timing at the top is not measured, and the copied
GDS was not checked again beyond the sign-off of ``6_final.gds``.
