Shofar-SMD control, clocks and resets
=====================================

The south-centre band of ``shofar_smd`` holds the logic that the rest of the
block hangs from. Two clock muxes and the shift-phase counter build the clock
roots and the four shift-group clocks. Three reset synchronizers turn
``core_rst_n`` and ``ring_rst_n`` into synchronous resets. The ring node,
the control registers and the memory BIST controller give the host its only
way in. The pass-through pipe is described here too, although its flops are
placed at one and two thirds of the width.

What the host sees at the ports is fixed in *Shofar-SMD interface*, and the
clock table, the reset table and the scan timing at the ports are in
*Shofar-SMD specification*, sections Clocks, Resets and Scan.

Clock structure
---------------

Each domain has a ``clock_mux`` at its root. It selects ``test_clk`` while
``test_mode`` is high. The kit has no mux cell, so the wrapper holds one
``AO22x2_ASAP7_75t_R`` with ``test_mode`` and its inverse on the select
inputs. AO22 is a single non-inverting stage that is positive unate from both
clock pins. The timer keeps the clock sense through it, case analysis on
``test_mode`` cuts the arc of the unused clock, and the tree builder treats
its output as the root of a new tree. ``test_mode`` is static in every mode,
so the mux needs no glitch protection.

Below the core root, ``shift_phase`` holds a two-bit phase counter and five
``clock_gate`` wrappers, each an ``ICGx1_ASAP7_75t_R``. The counter is
cleared while ``scan_enable`` is low and counts while it is high. Group
``g``'s gate is enabled when ``scan_enable`` is low or the phase equals
``g``, so every gate is open outside shift and the first shift edge goes to
group 0. The ring gate sits on the ring root and uses group 2's enable,
because the ring logic is placed in the band of group 2. Its enable comes
from the core root, which is a crossing only in name. In functional modes
the enable is constant, and in test modes both roots carry ``test_clk``.

=======================================  ==========================  ===========================
instance                                 clock                       drives
=======================================  ==========================  ===========================
``u_core_clock_mux/u_cell``              ``core_clk``, ``test_clk``  core root
``u_ring_clock_mux/u_cell``              ``ring_clk``, ``test_clk``  ring root
``u_shift_phase/u_group_gate_0/u_cell``  core root                   ``u_binner``
``u_shift_phase/u_group_gate_1/u_cell``  core root                   ``u_sort_engine``, first
                                                                     pass-through stage
``u_shift_phase/u_group_gate_2/u_cell``  core root                   registers, BIST, core
                                                                     reset synchronizer, second
                                                                     pass-through stage
``u_shift_phase/u_group_gate_3/u_cell``  core root                   ``u_duplicate_mark``,
                                                                     ``u_record_output``
``u_shift_phase/u_ring_gate/u_cell``     ring root                   ``u_ring_node``, ring reset
                                                                     synchronizer
=======================================  ==========================  ===========================

These assignments follow the planned bands. The flow moves flops between
group clocks by placement later, which is why the four group clocks stay
separate nets in the RTL. The phase counter (``u_shift_phase/phase``) is the
only logic on the core root itself.

Note that OpenSTA passes no rising edge through an ASAP7 ICG whose ENA is
held at 1. With ``scan_enable`` set to 0 by case analysis every group gate's
enable is constant 1, so a timer session that holds ``scan_enable`` at 0
leaves every core register unclocked ("No paths found" on the quick
netlist, and the expected paths with ``scan_enable`` left free). The func,
bist and capture constraints therefore put no case on ``scan_enable``. Shift
sets it to 1, which leaves each gate's enable on the phase decode.

Resets
------

Every reset in the block is synchronous and active high. A ``reset_sync``
sets both of its flops as soon as its active-low input falls and clears them
on the first and second clock edges after the input rises, so its output
asserts at once and releases on the second edge.

Registers clear on the next edge, so a stream control that leaves the block
would stay high for up to a cycle after ``core_rst_n`` falls. The five stream
controls named in *Shofar-SMD interface* (Resets) therefore take the core
reset in their output logic: each ``tvalid`` is its valid register ANDed with
the inverted reset, and each input ``tready`` is ANDed with it too.

==============================================  ==================  ============================
instance                                        clock               input
==============================================  ==================  ============================
``u_core_reset_sync``                           group 2             ``core_rst_n``
``u_ring_reset_sync``                           ring gate           ``ring_rst_n``
``u_ring_node/u_core_in_reset_sync``            ring gate           ``core_rst_n``
==============================================  ==================  ============================

These six flops and the two phase flops stay plain. The flow keeps them out
of scan by the patterns ``*reset_sync*`` and
``*u_shift_phase*``. The ``reset_sync`` flops need an asynchronous set,
which no scan flop has, and shifting the phase counter would move the
groups' edges in the middle of a load.

The ring side learns about a core reset through ``u_core_in_reset_sync``
followed by the ``sync_bit`` ``u_core_in_reset_flag``. Because the
``reset_sync`` sets asynchronously and only clears two ring edges after
``core_rst_n`` rises, a pulse of 1 ns that falls between two ring edges still
holds the flag for at least one ring cycle. The flag sets two or three ring
edges after ``core_rst_n`` falls and clears four ring edges after it rises.

Ring node
---------

``ring_node`` runs on the ring gate's clock. A word on ``ring_in`` goes into
an input register and then into the output register that drives
``ring_out``, so a forwarded word always leaves two cycles after it arrived.
The node tells headers from data words by counting valid words, since a
packet is always two consecutive valid words and a word after a gap is
always a header. A header whose destination is ``ring_node_id`` marks its
packet as taken, and both words are then kept off ``ring_out``. A request is
served. A response is dropped, because this node sends no requests and a
response addressed to it would otherwise circle the ring.

The forwarding path has no state apart from the two words in flight, so it
keeps running through a ring reset. The reset clears the serving logic and
the response queue. It is released on the second ring edge after
``ring_rst_n`` rises, which is the edge on which a request that started in
the first cycle after the release reaches the serving logic. A packet sent in
that first cycle is therefore handled like any other, whether it is
forwarded or taken. A request whose data word arrived while the reset was
still held is dropped without a response.

Responses wait in a queue of four entries. A response goes out only when
neither the input register nor ``ring_in`` holds a word to forward, because
it needs two free cycles of the output register and a forwarded word must
never be delayed. A stream of forwarded packets with single idle cycles
between them therefore holds responses back until a gap of two cycles
appears. Requests for this node leave such gaps, since their words are not
forwarded.

Handshake with the core
-----------------------

The node serves one request at a time. A request that arrives while another
is served is answered BUSY at once and not executed. While the core-in-reset
flag is set, every request is answered CORE_RESET at once. Otherwise the
request crosses to ``control_registers`` over a four-phase handshake:

#. The ring side latches the address, the write flag and the data, and then
   raises ``request``.
#. The core sees ``request`` through a ``sync_bit``, executes the access and
   raises ``acknowledge`` with the status and read data held beside it.
#. The ring side sees ``acknowledge`` through its own ``sync_bit``, takes the
   status and data, and lowers ``request``.
#. The core sees ``request`` low and lowers ``acknowledge``. Once the ring
   side sees that, it waits two more cycles and queues the response.

Both sides hold their data from before they raise their own signal until
the other side has seen it, so the data needs no synchronizer.

A core reset can hit any of these steps. The ring side drops ``request`` and
answers CORE_RESET as soon as its flag sets, in any step before the
response is queued. The two cycles of waiting after step 4 are there because
a core reset clears ``acknowledge`` as well, and the flag can trail that by a
cycle when the two synchronizers resolve differently. The wait lets the flag
catch up, so the reset is never reported as a completed access.

After its own reset the core side takes no request until the ring side's
flag has been set and cleared again and ``request`` is low. Seeing the
request low alone is not enough. A core reset of 1 ns can end before the
ring side has raised a request that it will later answer with CORE_RESET,
and a core that took that request would run an access that the host was
told had failed. The flag reaches the core through a third ``sync_bit``,
``u_core_reset_flag_sync``.

A ring reset alone leaves the core running. If the core had already seen the
request, it finishes the access and drops ``acknowledge`` when the request
falls. The ring side won't raise a new request until it sees
``acknowledge`` low.

Example: one ring write
~~~~~~~~~~~~~~~~~~~~~~~

The table follows a write of ``0x12345678`` to ``SPLIT[5]`` (address
``0x45``) from node 5 to node 3, traced in the unit testbench. Ring edges are
counted from the edge that samples the header, and core times are measured
from that edge.

=========  ==========  ===================================================
ring edge  core time   event
=========  ==========  ===================================================
0                      header ``0x35400045`` sampled into the input
                       register
1                      data word ``0x12345678`` sampled
2                      request complete, fields latched, serving starts
3          0           ``request`` rises
           1.5 ns      second synchronizer edge, the core sees ``request``
           2.5 ns      access taken, fields latched on the core side
           3.5 ns      access executed, ``split_write`` set
           4.5 ns      the binner takes the write, ``acknowledge`` rises
5                      the ring side sees ``acknowledge``
6          30 ns       ``request`` falls
           32.5 ns     the core has seen it low and lowers
                       ``acknowledge``
8                      the ring side sees ``acknowledge`` low
9 to 11                two cycles of waiting
12                     response queued
13                     response header ``0x53c00045`` on ``ring_out``
14                     response data ``0x00000000`` on ``ring_out``
=========  ==========  ===================================================

A host therefore sees the answer start 13 ring cycles, or 130 ns, after the
header of its request passes the node. A read takes three core cycles more,
which don't change the ring timing.

Registers
---------

``control_registers`` runs on group 2's clock. The register map is in
*Shofar-SMD interface*, section Registers, and the addresses are in
``shofar_pkg``. An access moves through these states:

* Idle. The request fields are taken when the synchronized request is high
  and the core is armed.
* Execute. The address is decoded and any write takes effect. Writes to
  ``SPLIT[i]`` go to the binner as a one-cycle strobe with ``split_index``
  and ``split_write_data``, and ``CONTROL`` bits become one-cycle command
  pulses.
* Check, for a BIST start only. The idle test is repeated after a wait, as
  described below.
* Settle. A read waits three cycles so that ``split_read_data`` can follow
  ``split_index``, and then captures the read value.
* Answer. ``acknowledge`` is high until the request falls.

A write to ``CONTROL`` is either done as a whole or refused as a whole, and
a refused write changes nothing, not even bit 3.

=================================  =====================================
write to ``CONTROL``               answer
=================================  =====================================
flush or clear while BIST runs     REFUSED
BIST start while not idle          REFUSED
BIST start together with flush     REFUSED, because the flush or clear
or clear                           would make the block busy under the
                                   test
BIST start while BIST runs         REFUSED (the block is not idle)
anything else                      OK
=================================  =====================================

The block counts as idle when the binner, the sort engine and the duplicate
marker report idle, no flush or table clear runs, BIST is not running and
neither ``record_in_tvalid`` nor ``bucket_in_tvalid`` is high. Each of these
is registered before use. A record accepted in the same cycle as the decision
would slip past that check, so a BIST start first raises ``hold_input``,
waits 13 cycles and checks again. Only then does it start the test or answer
REFUSED. This assumes that a unit drops its ``tready`` within two cycles of
``hold_input`` and its ``idle`` within four cycles of accepting a transfer.

``hold_input`` then stays high until the next core reset. The test leaves the
staging and sort buffers full of March patterns, and holding the inputs keeps
a record or a bucket from being accepted into that state.

The five event counters are ``event_counter`` instances. Each splits its 32
bits into two halves and keeps a registered flag for a full lower half, so
the upper half steps on the same edge as the lower one wraps. A read can
never see the halves apart, and the longest carry chain is 16 bits. The unit
pulses are registered once before they reach the counters.

Memory BIST
-----------

``memory_bist`` runs on group 2's clock. A start from the registers begins
this sequence:

#. Wait until the units have reported idle for five cycles in a row.
#. Set ``bist_select`` for all twelve wrappers. No functional enable is
   high now, and no BIST enable either.
#. Start three ``march_sequencer`` instances together, one for each kind of
   macro with its own address width. Each issues one operation a cycle
   through its unit's ``bist_*`` bundle, and the four macros of a kind
   receive the same operations.
#. Once all three are done, wait nine cycles. The last read's fail pulse
   arrives four cycles after the read (wrapper contract), and the wrappers'
   input registers have emptied by then.
#. Clear ``bist_select``, copy the collected fail bits into the result and
   set done.

A sequencer runs March C- as six elements: up w0, up r0 w1, up r1 w0, down
r0 w1, down r1 w0 and up r0. That is five reads and five writes per word. A
read puts the expected background on ``bist_data`` and raises
``bist_compare``, and the wrapper delays both to meet the read data. Fails
are collected per macro while the test runs. ``BIST_RESULT`` shows the
previous result until the end, because only then is the new one copied.
``STATUS[4]`` and ``STATUS[5]`` are masked with ``bist_running``, so a host
that polls for done during a second run without a core reset waits for the
new result.

=================  =======  =========  ===============
kind               words    cycles     ``fail`` bits
=================  =======  =========  ===============
staging            64       640        [3:0]
sort buffers       256      2,560      [7:4]
table              128      1,280      [11:8]
=================  =======  =========  ===============

The sort buffers set the length. A full run takes about 2.6 us from the
write to done.

Pass-through
------------

``channel_pipe`` registers ``channel_in_data`` and ``channel_in_side`` on
group 1's clock and again on group 2's clock, with no reset and no enable.
Its 528 bits pass through two columns of 528 flops, and the flow places
these columns by script.

Verification
------------

The unit testbench ``tb/unit/control_tb.sv`` connects ``ring_node``,
``control_registers``, ``memory_bist``, the two reset synchronizers and the
clock structure, with small models of the units' status ports and of the
BIST side of twelve wrappers. Three of those models have a stuck bit. The
testbench checks every forwarded word for its two-cycle latency and every
response for its framing, and it covers the following cases:

* reads and writes of every register kind, bad addresses and writes to
  read-only registers
* forwarded packets back to back, with single idle cycles between them, and
  interleaved with requests
* BUSY for a second and a third request while one is served
* a ring reset with a request pending, a request and a forwarded packet in
  the first cycle after its release, and a request cut by a ring reset
* a 1 ns core reset while idle, which must still give CORE_RESET
* a flush write with a core reset 0 to 166 ns after the request starts, in
  steps of 4.7 ns, once 40 ns long and once 1 ns long, checking the answer,
  that an OK access had ended before the reset began, and that no flush
  ever reaches the binner after the reset
* BIST refused for a waiting record, a held bucket, a combined flush and a
  record that arrives under the hold, with no command reaching a unit, then a
  full run with three faulty macros that starts while the marker still
  reports busy, refusals while it runs and the previous result during a
  second run
* the phase counter and the group and ring gates in capture, in shift from
  the first edge, back in capture mid-round and in functional mode
* one event counter across the carry between its halves

It prints ``BENCH PASS`` under Verilator (0.2 s) and Icarus (6.6 s).

=============================  =======================================
result                         value
=============================  =======================================
core reset sweep               26 answers OK, 46 answers CORE_RESET
``BIST_RESULT`` after the run  ``0x00010842``, the three faulty macros
control outputs after reset    none unknown (Icarus, four-state)
=============================  =======================================

The testbench was checked against 24 hand-made faults in copies of the RTL,
among them an always-armed core side, a response that ignores the word on
``ring_in``, a select that drops before the last fail pulse, a missing idle
recheck and a wrong carry flag. It caught 23 of them. The one that survived
removes the two-cycle wait before queuing an answer. That wait guards against
the two synchronizers resolving in different cycles, which a zero-delay
simulation never produces.

Quick synthesis with Yosys and ABC at the SS corner (RVT), with OpenSTA and
ideal clocks, gives these figures. They are early and leave out placement,
scan and the clock tree.

=====================  =======  =====  ==========================
module                 cells    flops  longest register path
=====================  =======  =====  ==========================
``ring_node``          1,489    375    1.28 ns, against 10 ns in
                                       function and 2.5 ns in
                                       test modes
``control_registers``  1,328    270    558 ps
``memory_bist``        532      106    662 ps
``channel_pipe``       2,112    1,056  no logic between stages
``shift_phase``        16       2      146 ps
=====================  =======  =====  ==========================

The unit bench has not been run on a netlist.
