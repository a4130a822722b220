Shofar-SMD test
===============

The block is tested in production by full scan and by a memory BIST. Every
flop except the reset synchronizers and the shift-phase counter is an
``SDFH`` scan flop. After placement, ``flow/scan_stitch.tcl`` hangs each flop
on the clock of its shift group and stitches the flops into 16 chains, four
to a group. The memory BIST runs March C- on all 12 SRAMs at ``core_clk``
and is started and read through the ring. The project's own checks, which
cover these and the other targets that ``signoff`` does not measure, are
described at the end. The shift timing at the ports is given in
*Shofar-SMD specification*, section Scan.

Shift groups
------------

We divide the scan flops into four groups of equal count, one for each
shift-group gate (``u_shift_phase.u_group_gate_0`` to ``_3``). Group 0 is the
westmost band and group 3 the eastmost. The ring logic runs on its own root
behind ``u_shift_phase.u_ring_gate``, which opens with group 2. Its flops
therefore count towards group 2 wherever they are placed, and band 2 takes
that many fewer core flops. The core flops are sorted by their placed x and
cut at the counts that leave every group with a quarter of all scan flops.
On the placement at ``K = 4``, for example, 19,329 scan flops gave 4,832 or
4,833 a group, and the core flops of the bands ran from x = 2.9, 86.3, 117.6
and 226.1 um.

The RTL puts whole units on one group clock, following the planned bands
(the binner on group 0, the sort engine on group 1 and so on). Placement
doesn't keep to those lines, so the stitch stage moves every flop's clock
pin to the clock of the band that it was placed in. A flop behind a functional clock gate stays behind that gate.
Where a gate's flops fall into more than one band, the gate stays in the
band that holds most of them and is copied into each other band, with the
same enable and test enable, and the flops of that band move to the copy.
A gate below another gate is copied the same way, hanging from its parent's
copy in the same band. Every flop's clock thus passes its own band's group
gate and nothing else that shifts. A copy is named after its original with
``_band`` and the band number (``u_sort_engine.u_clock_gate.u_cell_band2``).
The placement at ``K = 4`` needed 98 copies and moved 5,817 clock pins.

Chains
------

Chains ``4g`` to ``4g + 3`` belong to group ``g``, so group 0 has chains 0
to 3 and uses ``scan_in[3:0]`` and ``scan_out[3:0]``. A band is cut south to
north into four stripes of equal count, one chain each, so all 16 chains
differ in length by one flop at most. Inside a stripe the flops are sorted
by the clock net they hang on, and each net's flops form one segment of the
chain. Segments follow each other from west to east. A segment is walked in
a serpentine over horizontal strips of about ``sqrt(3 A / n)``, for ``n``
flops over an area ``A``, starting from the corner nearest the end of the
segment before. On the placement at ``K = 4`` this came to about 2.5 um of
scan wire a flop.

``SDFH`` has only a ``QN`` output and every flop inverts the bit it shifts.
A chain of ``L`` flops returns ``scan_in`` inverted when ``L`` is odd. At
``K = 4`` chain 15 holds 1,209 flops and inverts, and the others hold 1,208. The parity of
each chain is written to the chain description, and the patterns and the
shift simulation take it from there.

Each ``scan_in`` port drives its chain through a ``BUFx2`` (``scan_in_buffer_C``),
and each ``scan_out`` port is driven by one from the chain's last flop
(``scan_out_buffer_C``). The RTL ties ``scan_out`` low, so the stage takes
the ports off their tie net first. Synthesis can name a shared tie-low net
after ``scan_out[0]`` while it also feeds other pins, among them the test
enables of the group gates. A netlist written after stitching then reads
that net back as the port, and in the shift simulation the group gates
opened at random. The stage therefore renames any net that carries a
port's name without reaching that port.

A synchronizer's first stage can go metastable, so it never ends a chain.
If one falls last, it swaps places with the nearest earlier flop on the
same clock.

Lockup latches
--------------

A ``DLLx1_ASAP7_75t_R`` lockup latch sits wherever the clock net changes
along a chain, whether between two functional gates, between a gate and its
group gate, or between the ring and the core. It is clocked by the flop
before it and is transparent while that clock is low. At the shift edge the
latch closes before the new bit arrives and holds the old one through the
high phase. The flop after it can therefore take its edge up to half a
cycle (1.25 ns) later without catching the new bit. A lockup adds no shift
stage, because the bit passes the latch within the same cycle. The latches
are named ``scan_lockup_C_N``, the ``N``-th of chain ``C``, and the
placement at ``K = 4`` needed 330. Groups 0 and 1 need most of them, because
they hold the binner, whose 63 split points each have their own gate.

Shifting
--------

The shift simulation drives the ports as the table in *Shofar-SMD
specification*, section Scan, requires. Edge 1 is the first ``test_clk``
edge after ``scan_enable`` rises, and group ``g`` shifts on edges
``4i + g + 1``, so the four groups' current steps are 2.5 ns apart. For
example, chain 9 is in
group 2 and shifts on edges 3, 7, 11 and so on. Its bit 0 is on
``scan_in[9]`` before ``scan_enable`` rises, and its bit 1 is applied after
edge 3 and taken on edge 7. After ``L`` shifts the first bit reaches
``scan_out[9]``, inverted if ``L`` is odd.

Chain description
-----------------

The stage writes two files next to its output database, in ``reports/``.
``scan_chains.txt`` is for reading, with the band edges, the chain lengths
and their spread, the scan wire estimate, and each chain's group, length,
lockup count, parity and first and last flop. ``scan_chains.json`` is read
by the shift simulation and by pattern tools:

================  ============================================================
key               contents
================  ============================================================
``groups``        4
``ring_group``    2, the group that the ring flops shift with
``chains``        one entry a chain, in chain order
``chain``         chain number, 0 to 15
``group``         shift group, chain number divided by four
``scan_in``       port bit that feeds the chain, ``scan_in[C]``
``scan_out``      port bit that the chain drives, ``scan_out[C]``
``length``        number of flops
``inverting``     true when ``length`` is odd
``lockups``       each lockup latch and the flop that it follows
``flops``         the flops from ``scan_in`` to ``scan_out``
================  ============================================================

Capture
-------

In capture (``test_mode`` high, ``scan_enable`` low) every group gate is
open and all scan flops take the same ``test_clk`` edge. The SRAMs are held
disabled and their read data stays unknown, so each wrapper's output
register takes the copy of its input registers instead (*Shofar-SMD
specification*, section SRAMs in test modes and memory BIST). Apart from the
macros, the only state outside the chains is the reset synchronizers, the
phase counter and the latches in the clock gates and lockups. A capture must
see no unknown from any of them, because an unknown bit can't be compared on
the tester and spoils the pattern.

The capture check (``check-capture-x``) shows this on the final netlist. It
starts with every flop, latch and SRAM word unknown, clears the phase counter
with three edges while ``scan_enable`` is low, and loads every chain with its
own 16-bit LFSR pattern, shifting as in the scan shift simulation. The load
takes ``4 x 1,208`` edges, and the shorter chains drop their first bits. One
edge with ``scan_enable`` low captures, and the unload then shifts all
chains out. Before the first unload edge, ``scan_out`` shows what the last
flop captured, and after shift ``k`` it shows flop ``L - 1 - k``, counted
from ``scan_in``. An unknown bit is therefore reported by chain, position and
flop name from the chain description. The unload runs 48 shifts further with
a second pattern behind the captured data, which must come out after
exactly ``L`` shifts with the chain's parity. A chain that is longer or
shorter than its description says fails this way, and so does a chain count
or scan port width other than 16.

The tester drives every input in every cycle, so the check gives every input
a defined value and holds it through load, capture and unload:

===================================  ==================  ================================================
inputs                               value               reason
===================================  ==================  ================================================
``test_mode``                        1                   test modes
``scan_enable``                      0 at the capture    shift and capture
                                     edge, else 1
``core_rst_n``, ``ring_rst_n``       1                   the reset synchronizers are outside the chains
                                                         and clear during the load
``core_clk``, ``ring_clk``           0                   not selected by the clock muxes in test modes
``ring_node_id``                     3                   strapped at the top
every other input                    pseudo-random       part of the pattern, chosen from ``--seed``
===================================  ==================  ================================================

The resets are held inactive as the specification requires for shift and
capture. With ``core_rst_n`` low at the capture edge every register with a
reset would capture its reset value. That is defined but hides the logic
behind it, which is why ATPG normally holds a reset input at its inactive
value by an input constraint (*Practical Tessent ATPG, from stuck-at to
transition-delay test and debugging simulation mismatches*, section 2.3).
Note that the check does not cover unknown inputs. At the top, every input
of the block must have a defined value at the capture edge, whether it comes
from the tester or from scanned logic.

On the final netlist of the first whole sign-off pass (RTL 4942da7, flow
49a1623, ``build/flow/6_final.v`` with ``build/flow/reports/scan_chains.json``)
no captured bit is unknown:

====================================  =========================================  ========
run                                   result                                     time
====================================  =========================================  ========
seed 1 (every valid input low)        pass, 19,315 bits, none unknown            312 s
seed 2 (``record_in_tvalid`` and      pass, 19,315 bits, none unknown            313 s
``bucket_in_tvalid`` high)
seed 3 (``record_in_tvalid`` and      pass, 19,315 bits, none unknown            355 s
``ring_in_valid`` high)
``make check-capture-x``, seed 1      pass, 19,315 bits, none unknown            365 s
====================================  =========================================  ========

In the netlist the D input of a wrapper's output register is an ``AO21``
that ORs the input copy, ANDed with ``test_mode``, with the macro read data,
ANDed with the inverse of ``test_mode`` (for example at
``u_binner.u_bucket_stage.u_datapath.g_macro[0].u_sram.read_data[69]_reg``).
With ``test_mode`` high the unknown read data meets a 0 at the AND, so it
stops there even in the pessimistic four-state models. The reset
synchronizers take every group 2 edge of the load with their inputs high
and read 0 long before the capture. The phase counter counts from its clear
before the load, and with ``scan_enable`` low every group gate is open
whatever its value.

For the first bad input in the table of the project's own checks, a copy of
``build/flow/6_final.v`` was made with ``sed``, changing only that flop's
``D`` connection, in a work folder outside the repository.

Memory BIST
-----------

BIST is started by a ring write of 4 to ``CONTROL`` (address 2) once
``STATUS[0]`` shows the block idle. The controller then runs March C- on
the four macros of each kind at once, and the sort buffers take longest at
2,560 cycles. The host polls ``STATUS`` (address 3) until bit 4 shows done
and reads ``BIST_RESULT`` (address 4). A clean run reads ``0x00010000``,
with the done bit 16 set and no fail bit in [11:0]. ``STATUS[5]`` is set
whenever a fail bit is. The controller's sequence is described in
*Shofar-SMD control, clocks and resets*, section Memory BIST.

The BIST simulation makes two runs of one netlist after both resets. The
first must pass all 12 macros. The second forces bit 37 of the read data
of ``u_sort_engine.g_buffer[1].u_sram.u_macro`` to 0, a stuck column in
sort buffer macro 1, and must read ``BIST_RESULT`` as ``0x00010020``, which
is that macro's bit 5 and no other. Any other macro and bit can be chosen
on the command line.

The project's own checks
------------------------

``make checks`` runs all eight on the final netlist and database. Each one
takes its file from a variable, so that it also runs on an earlier stage,
for example ``make check-merge CHECK_DB=build/flow/4_cts.odb``. Every check
ends with a line ``NAME PASS`` or ``NAME FAIL``, exits non-zero on a miss,
and fails when it can't run (a missing file, a build error, a crash or a
time-out). Logs go to ``build/dft/logs``. The simulations use Icarus with
zero-delay models of the kit cells, read from the slow Liberty files by
Yosys, and the project's models of the three SRAMs. Liberty describes the
clock gate by a state table that Yosys skips, so its model is written out
in ``scripts/gate_models.py``.

================  ====================  ========================  =============================================
check             target                reads                     passes when
================  ====================  ========================  =============================================
scan shift        ``check-scan``        final netlist, chain      all 16 chains return a full load of their
                                        description               own pseudo-random pattern after exactly
                                                                  ``L`` shifts, with the right parity, no
                                                                  ``scan_out`` changes on another group's
                                                                  edge, and the lengths are within 2%
capture unknowns  ``check-capture-x``   final netlist, chain      no bit captured after a pseudo-random load
                                        description               unloads unknown, and every chain unloads
                                                                  the pattern behind it after exactly ``L``
                                                                  shifts
memory BIST       ``check-bist``        final netlist             the clean run reads ``0x00010000`` and the
                                                                  stuck-bit run sets exactly that macro's bit
reset unknowns    ``check-reset-x``     RTL and final netlist     no control output is unknown on any falling
                                                                  ``core_clk`` edge in the 600 cycles from
                                                                  40 ns after both resets end
SLVT share        ``check-slvt``        final netlist or          SLVT cells are at most 25% of all cells,
                                        database                  taps, fill and decap left out
merge timing      ``check-merge``       final database            in each merge node, the worst path from the
                                                                  key compare to the output FIFO and to any
                                                                  endpoint runs between ``core_clk``
                                                                  flip-flops, is captured one period after
                                                                  launch with no exception, every endpoint
                                                                  that the compare reaches is timed through
                                                                  it, and the worst slack is not negative
clock figures     ``check-clocks``      database with a built     every flop lies within 5% of its clock's
                                        tree                      period of the clock's mean arrival
clock figures at  (below)               database with a built     the same, with the TT and then the FF
TT and FF                               tree                      libraries loaded alone
interface         ``check-interface``   final netlist             every port of the top module has the
                                                                  direction and width that the port table of
                                                                  *Shofar-SMD interface* gives, and no port is
                                                                  missing from either
================  ====================  ========================  =============================================

The scan simulation starts with every flop, latch and SRAM word unknown.
Three ``test_clk`` edges with ``scan_enable`` low must clear the phase
counter, and nothing else is initialized, so a counter that is not cleared
fails the run (finding R11 of the design review). Each chain gets its own
16-bit LFSR pattern of ``2L`` bits, so a crossed or swapped chain shows. When
a chain fails, the simulation also reports the length and parity that its
output matches. The control outputs of the reset check are
``record_in_tready``, ``stage_out_tvalid``, ``stage_out_tlast``,
``stage_out_tdest``, ``stage_out_tkeep``, ``bucket_in_tready``,
``sorted_out_tvalid``, ``sorted_out_tlast``, ``duplicate_out_tvalid``,
``duplicate_out_tlast``, ``duplicate_out_tkeep`` and ``ring_out_valid``.
The data buses, the pass-through and ``scan_out`` are left out.

The clock figures at TT and FF are the target ``check-clocks-corners``.
The merge check finds each node by the compare nets that ``merge_node``
keeps (``half_less`` and ``half_equal``) and reads the func SDC through the
flow's own procedures. The clock check measures ``core_clk`` and ``ring_clk`` in func, and
``test_clk`` and the ring root's test clock in shift. It takes each flop's
clock arrival midway between early and late, leaves out clock gates and
lockup latches, and also prints the utilization, counted as in the
specification (cells and macros over the core, without taps, fill and
decap). Both checks use extracted parasitics on a routed database and the
placement estimate before routing. The extraction is written out and read
back into the timer, and a check fails when a driver with a load has no
parasitics. Until 4c80a12 it was never read back, so the figures of the
checks on routed databases before then rest on pin loads alone.

Every check was seen to fail on a bad input:

==================  ==============================================  ==========================================
check               bad input                                       result
==================  ==============================================  ==========================================
scan shift          a chain description with one flop dropped       chain 5 failed, matched 1,446 flops
                    from chain 5                                    not inverting instead of 1,445 inverting
capture unknowns    netlist copy with the D input of                one unknown bit, chain 9 position 500,
                    ``u_control_registers.oversize_count[21]_reg``  that flop
                    tied to ``1'bx``
capture unknowns    a run with ``--skip-load 5``, which leaves      2,075 unknown bits in chains 1 to 11, 925
                    ``scan_in[5]`` unknown during the load          of them in chain 5
memory BIST         RTL copy with sort buffer fail bits tied low    stuck run read ``0x00010000``
reset unknowns      RTL copy without the reset of                   ``sorted_out_tlast`` unknown from 140 ns
                    ``sorted_out_tlast``
SLVT share          trial netlist with every RVT cell made SLVT     64.80%
merge timing        quick placement without timing repair           worst compare slack -567.9 ps
merge timing        the same with a multicycle path on one node     "not captured one period after launch"
                    and a false path through another node's
                    ``half_less``                                   1,044 endpoints not timed
clock figures       placed database                                 "no clock tree"
clock figures       quick tree without balancing                    ``core_clk`` flop 900 ps off its mean
clock figures       routed database, parasitics read back with the  "621 drivers have no extracted
                    tree's dummy loads counted                      parasitics"
interface           document copies with a width and a direction    2 of 42 ports differ; one port in the
                    changed, and with a row removed                 netlist only
==================  ==============================================  ==========================================

Status
------

The checks last ran on the final netlist and database of the third pass
(RTL 4942da7, flow 51a24dd, swap ECO e4136b1), in its ``make signoff``, and
merge timing and the clock figures ran again on that database once the
parasitics were read back (4c80a12). The last lines of each log are in
``runs/own_checks_51a24dd.rst``.

==============  ======================================  ==============================================
check           run on                                  result
==============  ======================================  ==============================================
scan shift      final netlist, third pass               pass, 16 chains of 1,207 to 1,208, 341 lockups,
                                                        spread 0.08%
memory BIST     final netlist, third pass               pass, and fails with one stuck bit
reset unknowns  RTL and final netlist, third pass       pass
capture         final netlist, third pass               pass, 19,315 bits, none unknown
SLVT share      final netlist, third pass               pass, 1.36%
merge timing    final database, third pass, 4c80a12     pass, 3 nodes, worst compare slack 14.5 ps
clock figures   final database, third pass, 4c80a12     pass, ``core_clk`` 28.3 ps off the mean against
                                                        50 ps
interface       final netlist, third pass               pass, 42 ports
==============  ======================================  ==============================================

The SRAM paths in the timing checks rest on the fakeram views, so their
slack is an estimate.
