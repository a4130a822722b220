Shofar-SMD specification
========================

Shofar-SMD is the coordinate sorter and duplicate marker of one memory
channel in our sequencing secondary-analysis accelerator. It is a single
hardened ASAP7 block, ``shofar_smd``, clocked at 1.0 GHz, with 12 SRAM macros
and 93,912 placed cells in release 1.2, against a planned 49,000 (see
Sizing). The die carries two copies of the block, one per memory channel,
and this document covers one of them.

Aligned-record descriptors come in from the west and are sorted into 64
coordinate buckets, which go north to a DMA engine and out to memory. The DMA
later returns each bucket whole. We merge-sort it in two on-chip buffers, mark
duplicate pairs, and send the sorted records and the losers' indices out of
the east edge. The memory channel's 528-bit read bus also crosses the block
from west to east, through two register stages.

The port and register contract is *Shofar-SMD interface*, which is binding.
This document describes how the block meets it and what the implementation
is held to.

Data flow
---------

A record enters on ``record_in`` at one record a cycle. ``record_ingest``
holds it in a skid buffer, and ``bucket_map`` compares its key against the 63
split points in two pipeline stages. With the reset split points, a record
with key ``32'h0C00_0000`` (three times 2^26) lands in bucket 3. ``bucket_stage``
writes the record into the staging macros, where bucket ``b`` owns address
``b`` of all four macros and macro ``m`` holds slots 2m and 2m+1. The eighth
record of a bucket is not written. It leaves together with the seven read
back as a burst of four 256-bit beats, which ``stage_output`` sends on
``stage_out`` with the bucket number in ``tdest``.

The DMA stores bursts per bucket in memory and later sends a whole bucket of
up to 512 records back on ``bucket_in``. ``bucket_load`` packs the kept
records into the free sort buffer, record ``r`` at macro ``r mod 2``, address
``r/2``. ``sort_control`` then runs ``ceil(log_K 512)`` merge passes. In each
pass ``leaf_fetch`` feeds run heads from the source buffer into ``K`` leaf
FIFOs, the ``merge_tree`` of ``K - 1`` two-way ``merge_node`` instances emits
one record a cycle, and ``sort_writeback`` writes the merged runs to the other
buffer. The last pass skips the write-back and streams the bucket into
``duplicate_mark``, while the next bucket loads into the buffer that the pass
is not reading.

For example, a 300-record bucket at ``K = 4`` enters as 300 runs of one
record, and the five passes leave 75, 19, 5, 2 and 1 runs. In the last pass
only leaves 0 and 1 have a run (256 and 44 records), so ``leaf_fetch`` sends
leaves 2 and 3 an empty end-of-run token each and the tree finishes
normally. The number of passes doesn't depend on the bucket's size.

``duplicate_mark`` looks up each pair at its leftmost mate, hashes the
signature into a 4-way table of 128 sets, keeps the better record and emits
the loser's index. ``record_output`` drives ``sorted_out`` and
``duplicate_out``. Both follow the record order of the last pass.
``duplicate_out`` ends each bucket with a beat that has ``tkeep`` zero and
``tlast`` set.

Configuration, status and the memory BIST are reached through the register
ring on ``ring_clk``. The ring node forwards other nodes' packets and hands
this node's requests to the core domain over a handshake.

Units
-----

==========================  ===================================================  ==============================
module                      job                                                  memories
==========================  ===================================================  ==============================
``record_ingest``           128-bit stream input with a skid buffer
``bucket_map``              63 split points, key compare in two stages
``bucket_stage``            fill counters, staging writes, bursts, flush         4 x ``fakeram7_64x256``
``stage_output``            256-bit stream to the DMA, four beats a burst
``bucket_load``             256-bit stream from the DMA into the free buffer
``sort_control``            pass sequencing, run lengths, buffer swap
``leaf_fetch``              run heads into ``K`` leaf FIFOs, empty-run tokens    4 x ``fakeram_256x128``
``merge_tree``              ``K - 1`` ``merge_node`` instances, one record out
                            a cycle
``sort_writeback``          merged runs to the destination buffer, or forward
``duplicate_mark``          signature hash, table lookup and update, losers      4 x ``fakeregfile_128x64``
``record_output``           ``sorted_out`` and ``duplicate_out``
``channel_pipe``            528-bit pass-through, two register stages
``ring_node``               ring packets on ``ring_clk``, response queue
``control_registers``       configuration and status in the core domain
``memory_bist``             March C- on all 12 SRAMs
==========================  ===================================================  ==============================

``binner`` groups ``record_ingest`` to ``stage_output``, and ``sort_engine``
groups ``bucket_load`` to ``sort_writeback``. SRAMs sit behind
``sram_stage``, ``sram_sort`` and ``sram_table``, which also hold the BIST
and test multiplexers. Clock and reset cells sit behind ``clock_mux``,
``clock_gate``, ``sync_bit`` and ``reset_sync``, and ``shift_phase`` holds the
scan phase counter. SRAM inputs come straight from registers and SRAM
outputs go straight into registers, apart from the wrapper multiplexers.

The units are described in *Shofar-SMD binner*, *Shofar-SMD sort engine*,
*Shofar-SMD duplicate marker* and *Shofar-SMD control, clocks and resets*.

Record format
-------------

A record is 128 bits, with the fields given in *Shofar-SMD interface*,
section Record format. Keys are genome-linear coordinates that include the
reference, and the signature therefore needs no separate reference field.
Bit 0 of the index is the read's number within its pair. The duplicate
marker uses it to pick one mate when both mates have the same position and
orientation.

Throughput
----------

A pass moves 512 records through the tree at one record a cycle. We allow 5%
for the change between passes (draining the tree, swapping buffers and
refilling the leaves), which gives a bound of 538 cycles a pass (512 x 1.05
is 537.6). A bucket takes ``ceil(log_K 512)`` passes.

=====  ============  ===========  ==================
``K``  merge nodes   passes       cycles a bucket
=====  ============  ===========  ==================
4      3             5            2,690
5      4             4            2,152
6      5             4            2,152
7      6             4            2,152
8      7             3            1,614
=====  ============  ===========  ==================

Loading overlaps the last pass. In steady state, with all outputs ready,
successive buckets leave at most ``passes x 538`` cycles apart. The block
uses ``K = 4`` (see Sizing), and the other streams have room to spare:

* ``bucket_in`` needs 256 beats a bucket, 10% of its 2,612 cycles.
* ``sorted_out`` is busy for 512 of those cycles.
* ``stage_out`` carries eight records in four beats, so at full ingest it is
  busy half the time.

Ingest must take at least 98 records in 100 cycles with uniform random keys
while ``stage_out_tready`` is high. Eight records of a bucket cost 14 staging
accesses: four plain writes, three read-modify-writes (a read and a write
each) for the upper halves, and four reads for the burst. At one record a
cycle macros 0 to 2 are each busy on half their cycles and macro 3 on a
quarter. Ingest stalls only when accesses to one macro collide in a cycle,
for example a burst read-back and a read-modify-write on macro 0. The 98%
target leaves two cycles in a hundred for such collisions. Fill counters and words in
flight are forwarded, because consecutive records often fall in one bucket.

Sizing
------

The number of merge ways ``K`` is the block's sizing parameter
(``MERGE_WAYS`` in ``shofar_pkg``). It can be 4 to 8, and ``PARAMS[3:0]``
reports it. We first assumed ``K = 8`` at about 49,000 placed cells (about
14,000 flops and 35,000 other cells, some 8,000 um2 of
cell area).

The first synthesis of the whole block (the flow's ``synth`` stage, ASAP7 LVT
and RVT at SS) measured this:

=====  ========  ======  ===============  ==============================
``K``  cells     flops   cell area (um2)  merge passes, cycles a bucket
=====  ========  ======  ===============  ==============================
8      99,753    23,186  13,900           3, 1,582
4      79,826    19,336  11,300           5, 2,612
=====  ========  ======  ===============  ==============================

The cycle counts come from the ``workload`` bench run. Both values of ``K``
keep well inside the goal of 538 cycles a pass (527 and 522). The sort
engine alone is 42,300 cells at ``K = 8`` and 23,700 at ``K = 4``, most of it
leaf FIFOs, so ``K = 4`` is the value nearest the first estimate and the
block uses it, with five passes and 522 cycles a pass. The binner is also
larger than first assumed. It holds about 10,200 flops (split points, wrapper
registers, three burst buffers and the pending writes that keep ingest at
99%), about twice the estimate. The cell count therefore sits above 49,000
at every ``K``, and the outline is sized from the measured area.

The planned size is about 49,000 placed cells, and the sign-off size check
allows the synthesized netlist 1.5 times that, 73,500 cells, buffers and ties
aside. The synthesized netlist of the RTL at commit 7f0b888 holds 75,917
such cells (82,725 in all, 19,323 of them flops), 3.3% over that bar, and
release 1.2 places 93,912 cells, so both figures are missed. The excess is
mostly the binner's flops and the leaf FIFOs above.

Clocks
------

==============  ===================  ===========  ==============  ================  ================================
clock           source               period       uncertainty     modes             notes
                                                  setup / hold
==============  ===================  ===========  ==============  ================  ================================
``core_clk``    port ``core_clk``    1.0 ns       30 / 10 ps      func, bist        1.0 GHz at SS, 0.63 V, 100 C
``ring_clk``    port ``ring_clk``    10 ns        300 / 10 ps     func, bist        asynchronous to ``core_clk``
``test_clk``    port ``test_clk``    2.5 ns       75 / 10 ps      shift, capture    drives both roots in test modes
ring root       ring mux output      2.5 ns       75 / 10 ps      shift, capture    generated from ``test_clk``
==============  ===================  ===========  ==============  ================  ================================

Each domain has a ``clock_mux`` at its root that selects ``test_clk`` while
``test_mode`` is high. Below the core root sit four shift-group gates, one per
placement band, and the ring root has one gate for the band that holds the
ring logic. The functional clock gates (idle binner, idle sort engine, idle
duplicate marker) sit below the group gates and are cloned per band where
their registers span bands. All group gates are open while ``scan_enable`` is
low.

The core tree is built from one cell, the LVT ``BUFx12``, for its trunks,
leaves and balance stages, and every clock gate is LVT (``ICGx4`` for the
shift-group and ring gates, ``ICGx2`` for the functional gates). All stages
therefore scale alike from FF to SS, and a branch that is balanced at SS
stays balanced at FF. Clock wires are estimated on M5 (about 19 ohm/um rather
than the platform's average of 51) and routed on M4 to M7.

A register is clocked through the ``clock_mux``, the root buffers, its
shift-group gate and then, for most registers, one or two functional gates,
with tree buffers between them. The gates sit at these depths below the mux
output, and the last column counts the flops whose last gate lies there:

==========================================================  =====  ======
gates                                                       depth  flops
==========================================================  =====  ======
shift-group gates                                           1      1,798
functional gates, their band copies and split-point gates   2      11,610
binner sub-gates (staging, queues, bursts, compare, count)  3      5,537
==========================================================  =====  ======

Every register sees 13 to 18 cells after the mux, 16 on average. The mux
output arrives about 90 ps after the clock port at SS (50 ps at FF), and a
``BUFx12`` stage with its M5 wire takes about 31 ps at SS (18 ps at FF), so
the planned insertion delay of ``core_clk`` is 90 + 16 x 31, or about 590 ps
at SS, and 50 + 16 x 18, or about 340 ps at FF.

The tree builder balances each gated net on its own and levels the gated
branches only coarsely, so the flow levels them after the build. Every
branch (a functional gate, a subtree, a leaf buffer, or the buffer of an
SRAM clock pin) is measured at both corners and moved to a common target 25
ps above the builder's mean at SS. An early branch gets ``BUFx12`` stages in
front of its input, 24 ps each at SS and 14 ps at FF. A late branch skips a
buffer of a delay chain above it, and a late subtree takes its input one
level higher up. A branch within half a stage (12 ps) of the target is left
alone. Registers on one leaf lie within 5 ps of each other, so the planned
skew is about 17 ps either side of the mean at the tree stage, which leaves
some 30 ps of the 50 ps bar for routing and extraction. Leaf nets whose
slowest pin would exceed 45 ps of slew at SS are split between two buffers
side by side. Each SRAM clock pin
has a ``BUFx12`` of its own beside the macro, fed two levels above the
nearest leaf and delayed like a leaf.

A lockup latch is clocked on the falling edge, which arrives 22 to 45 ps
after the rising edge at the flops beside it, so a late latch takes its clock
one level higher up. ``ring_clk`` is asynchronous to ``core_clk`` in func and
bist, and its tree (378 registers, about 175 ps at SS) is not aligned with
the core's. In shift and capture both roots carry ``test_clk``, and delay
cells on the ring mux's test input bring the ring registers to the arrival of
the core registers they exchange data with.

The balanced tree was measured on the stitched database of the flow at
commit 7b45528 (``build/flow_next/3_stitch.odb``), rerun through the clock
tree stage with this revision's tree scripts, both corners loaded and
placement parasitics, before timing repair. The first column is that
stage's tree as the flow at 7b45528 built it. Insertion delays and offsets
are those of ``core_clk``, with offsets from the mean arrival of all its
registers. The SRAM figures are estimates, because they rest on the fakeram
views.

=========================================  ==================  ==================
figure                                     tree builder alone  balanced tree
=========================================  ==================  ==================
insertion at SS, min / mean / max          523 / 560 / 660 ps  569 / 587 / 658 ps
mean insertion at FF                       326 ps              342 ps
flops off the mean at SS                   -37 to +47 ps       -18 to +27 ps
flops off the mean at FF                   -22 to +32 ps       -12 to +19 ps
port registers off the mean at SS          -28 to +40 ps       -18 to +25 ps
SRAM clock pins off the mean at SS         -145 to +29 ps      -19 to +14 ps
lockup latches off the mean at SS          0 to +99 ps         -2 to +70 ps
worst clock-pin slew at SS                 74 ps               47 ps
worst flop off the mean, own clock check   56.5 ps             37.5 ps
=========================================  ==================  ==================

The lockup latches are the only registers still outside 30 ps of the mean,
and none of them lies on a port path. The own clock check (utilization,
insertion delay and skew, at SS alone) estimates clock wires at the
platform's average of 51 ohm/um rather than on M5, so it reads the long
trunks slower and the spread wider than the flow does.

In test modes the SDC puts a generated clock on the ring mux output. Ring
ports and their registers are then timed against the ring tree's arrival
rather than the mean of the much longer core tree, which would otherwise
break the port skew bar in capture.

Port budgets count from the mean clock arrival at the registers, and the
port registers must lie within 50 ps (5% of the period) of the mean arrival of
all ``core_clk`` registers. The tree is therefore balanced across the whole
die. The budget left inside the block is the period minus the outside delay
and the setup uncertainty, before the 5% derate:

===========================  ======  ===============  ==============  ===========
interface                    edge    outside delay    clock           inside
===========================  ======  ===============  ==============  ===========
pass-through in              west    500 ps           ``core_clk``    470 ps
records in                   west    400 ps           ``core_clk``    570 ps
pass-through out             east    500 ps           ``core_clk``    470 ps
sorted records, duplicates   east    450 ps           ``core_clk``    520 ps
DMA staging out, bucket in   north   550 ps           ``core_clk``    420 ps
ring                         south   4 ns             ``ring_clk``    5.7 ns
scan in, out (func, bist)    south   0.5 ns           ``core_clk``    470 ps
every port (shift, capture)  all     1.0 ns           ``test_clk``    1.425 ns
===========================  ======  ===============  ==============  ===========

The north ports have the least time inside (420 ps) because the DMA sits
across the die. They are registered next to their pins.

Ring accesses cross into the core domain by a four-phase request and
acknowledge handshake with two-flop ``sync_bit`` synchronizers, and the data
is held until it is acknowledged. The ring node serves one request at a time.
A request that arrives while one is crossing is answered BUSY from a response
queue of four entries.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously into a
``reset_sync`` on their own clock and released synchronously. The scan flops
(``SDFH``) have no reset pin, and a reset acts through D at a clock edge. To
reach registers behind a closed functional clock gate, the synchronized reset
is ORed into the enable of each functional gate.

=============  ===================================  =====================================
reset alone    cleared                              keeps running
=============  ===================================  =====================================
core           staged records, held buckets,        pass-through, ring forwarding, ring
               duplicate table, split points,       answers with CORE_RESET
               counters, BIST result
ring           waiting responses, pending           binning, sorting, duplicate marking,
               request                              pass-through, ring forwarding
=============  ===================================  =====================================

The port behaviour during and after each reset is given in *Shofar-SMD
interface*, section Resets. The mechanisms behind it are these:

* The ring side's core-in-reset flag comes from ``core_rst_n`` through a
  ``reset_sync`` on ``ring_clk`` followed by a ``sync_bit``. The
  ``reset_sync`` sets as soon as ``core_rst_n`` falls, so a core reset of any
  length, even 1 ns between two ring edges, is seen by the ring side for at
  least one ring cycle.
* When that flag sets, the ring side drops a pending request and answers it
  with CORE_RESET. After its own reset the core side takes no request until
  the ring side's flag has risen and fallen again and the request is low, so
  a request that straddled the reset is never replayed, even after a 1 ns
  reset that the core side alone might miss.
* After a core reset the duplicate marker sweeps the 128 sets clear and
  holds its input until the sweep ends. The valid bits are random at power-up,
  and stale entries would otherwise mark a re-sent job as its own duplicates.
* The DMA's stream side shares ``core_rst_n``, so both 256-bit streams restart
  at a packet boundary after a core reset.

Modes
-----

==========  ==========================  ===============================================
mode        clocks                      case analysis
==========  ==========================  ===============================================
func        ``core_clk``, ``ring_clk``  ``test_mode`` 0, ``scan_enable`` 0
bist        ``core_clk``, ``ring_clk``  as func
shift       ``test_clk``                ``test_mode`` 1, ``scan_enable`` 1
capture     ``test_clk``                ``test_mode`` 1, ``scan_enable`` free
==========  ==========================  ===============================================

``scan_enable`` is a static test pin in func and bist, like ``test_mode``,
and is held at 0 there by case analysis. Every scan flop then selects D and
every shift-group gate has its enable at 1. Sign-off passes the clock
through such a gate, whose ``GCLK`` is ``CLK`` ANDed with its latch, and
times the registers behind it. OpenROAD's timer passes no edge through an
ICG with its enable held at 1, so the flow's own sessions drop the case as
the SDC sets it and time the port's fan-out in both states, which only adds
paths (runs, ``scan_enable`` held low). In capture ``scan_enable`` is left
free: it falls after the last shift edge and must reach every SE pin and
group-gate enable before the capture edge, so its whole distribution is
timed against ``test_clk`` within the tester's budget. The BIST select
carries no case. Func therefore times the paths from the BIST controller to
the wrapper multiplexers, and bist reads the func constraints unchanged.

All ports are constrained in all four modes. In shift and capture each port has
a 1.0 ns tester budget on ``test_clk``, or on the ring root's generated clock
for ring ports. In func and bist ``scan_in``, ``scan_out`` and ``test_mode``
have a 0.5 ns budget on ``core_clk``, and ``scan_enable`` is held by its
case.

Shift is timed as if each group gate passed each ``test_clk`` edge. That is
conservative for setup and exact for hold inside a group, and no multicycle
path is needed.

Scan
----

The block has full scan with 16 chains in four shift groups of four chains.
The groups are four bands from west to east. The bands hold equal flop
counts and therefore differ in width. Inside a band the chains are ordered by
placement, and their lengths are within 2% of each other. The current
netlist has 19,329 scan flops, so a chain holds 1,208 or 1,209 flops and a
load takes ``4 x 1,209`` shift edges, or 12.1 us at 400 MHz.

Flops are swapped to ``SDFH`` cells, which have only a QN output, so each flop
inverts the chain. Whether a chain returns ``scan_in`` true or inverted
depends on its length, and the scan shift simulation and the patterns take
that from the final netlist. A lockup latch (``DLLx1``) sits wherever a
chain changes clock tree, including the step between the core tree and
the ring tree. It holds the last bit of one tree through the next rising
edge, so a later-clocked flop of the next tree can't catch the new value.

A two-bit phase counter in ``shift_phase`` runs on the muxed core root. While
``scan_enable`` is high it enables group ``g``'s gate when the phase equals
``g``, so each group shifts once every four ``test_clk`` edges and 2.5 ns after
the group before it. The counter is cleared while ``scan_enable`` is low.
Counting the ``test_clk`` rising edges from the first one after
``scan_enable`` rises as edge 1, and calling the last edge with
``scan_enable`` low edge 0, group ``g`` shifts on edges ``4i + g + 1``
(``i`` = 0, 1, 2 and so on).

A chain's bit ``i`` is the one taken from ``scan_in`` at the group's shift
``i``. It must not change before the group's previous shift edge and must be
valid 1.0 ns after the edge just before its own shift edge. ``scan_out``
changes after each shift edge of its group, is valid 1.5 ns later (2.5 ns less
the 1.0 ns output budget) and holds until the group's next shift edge. Before
edge 1 it shows the last flop's captured state.

=======  ============  ===================  ===============  ======================  ======================  ======================
group    band          ``scan_in`` and      shifts on        ``scan_in`` bit ``i``   ``scan_in`` bit ``i``   ``scan_out`` changes
                       ``scan_out`` bits    edges            changes after edge      valid by                after edge
=======  ============  ===================  ===============  ======================  ======================  ======================
0        west          [3:0]                1, 5, 9 ...      ``4i - 3``              edge ``4i`` + 1.0 ns    ``4i + 1``
1        centre-west   [7:4]                2, 6, 10 ...     ``4i - 2``              edge ``4i + 1`` +       ``4i + 2``
                                                                                     1.0 ns
2        centre-east   [11:8]               3, 7, 11 ...     ``4i - 1``              edge ``4i + 2`` +       ``4i + 3``
                                                                                     1.0 ns
3        east          [15:12]              4, 8, 12 ...     ``4i``                  edge ``4i + 3`` +       ``4i + 4``
                                                                                     1.0 ns
=======  ============  ===================  ===============  ======================  ======================  ======================

An edge number below 1 means the bit may already be applied before
``scan_enable`` rises. For example, group 2 takes bit 0 on edge 3, which
``scan_in[11:8]`` must meet by 1.0 ns after edge 2, and takes bit 1 on edge 7.
Bit 1 may appear on those pins any time after edge 3.

The reset synchronizers and the phase counter are kept out of scan. A
``reset_sync`` needs an asynchronous set or clear, which no ``SDFH`` cell has,
and its first stage can go metastable. The phase counter decides which group
takes each shift edge, so shifting it would move the groups' edges in the
middle of a load. No chain ends on the first stage of a ``sync_bit``. The
tester holds ``core_rst_n`` and ``ring_rst_n`` high during shift and capture,
after a reset at the start of the test.

SRAMs in test modes and memory BIST
-----------------------------------

In test modes the SRAMs are held disabled, and for each macro a register
that copies its inputs replaces its read data. Capture then sees no unknowns from a macro
whose contents are undefined, and the logic that drives the macro stays
observable through the copy.

``memory_bist`` runs March C- on all 12 macros at ``core_clk``, with the four
macros of each kind in parallel. March C- takes ten operations per word, so
the three kinds need 640 (64 words), 2,560 (256 words) and 1,280 (128 words)
cycles. The controller reports a fail bit per macro and a done bit in
``BIST_RESULT``.

BIST is started through the ring by ``CONTROL[2]`` and only when the block is
idle. Otherwise the ring answers REFUSED. While it runs, ``record_in_tready``
and ``bucket_in_tready`` stay low. The BIST select changes only while all
SRAM enables are low, to avoid a half-switched access. March leaves patterns
in the staging and sort buffers that a later burst would send as records.
The staging and sort state is therefore invalid until the next core reset.

Floorplan
---------

The outline is a 2:1 rectangle with its long side east-west, sized for 52%
starting utilization (scan-inserted standard cells plus macros, over the
core). The macros cover 12,966 um2:

=========================  ============  =====  ===============  ==========  ================
macro                      use           count  size (um)        area (um2)  inputs each
=========================  ============  =====  ===============  ==========  ================
``fakeram7_64x256``        staging       4      33.25 x 46.80    1,556       264
``fakeram_256x128``        sort buffers  4      16.72 x 84.00    1,404       138
``fakeregfile_128x64``     table         4      8.36 x 33.60     281         144
=========================  ============  =====  ===============  ==========  ================

With about 8,000 um2 of standard cells the core needs
``(12,966 + 8,000) / 0.52``, about 40,300 um2, which at 2:1 gives a first
estimate of 284 x 142 um. The RTL was frozen at 4942da7. Its synthesized netlist
holds 12,876 um2 of cells at scan size, which gives the fixed outline:

=========  ====================
outline    size (um)
=========  ====================
core       315.36 x 157.68
die        319.68 x 162.00
=========  ====================

Placement brings the utilization to 53% (rerun of 4942da7). From the freeze
on, an RTL change needs a reason from a report, a review or a failing test,
written in its commit.

===================  ===========================================================
region               contents
===================  ===========================================================
north-west           four staging macros in two columns of two, flush with
                     the north edge, pin edges facing a shared channel that
                     holds the staging data path. Ingest and the bucket map
                     lie between them and the west edge.
north centre         four sort-buffer macros in a row flush with the north
                     edge, mirrored in pairs so pin edges share channels.
                     The bucket loader lies under the ``bucket_in`` pins,
                     leaf fetch and the merge tree below the row.
north-east           four table macros in two columns of two, pin edges
                     facing a shared channel that holds the duplicate
                     marker, output logic next to the east edge
south band           pass-through with its two flop columns, ring node,
                     registers, BIST controller, clock muxes and phase
                     counter at the south centre
===================  ===========================================================

Macros are placed R0 or MY, so their M4 pins stay horizontal. The staging data
path sits in the channel that the staging macros face, and only the record,
its slot and its bucket cross over the macros. Routing the full staging path
round the block would need about 2,080 wires over the left column on M6,
which has 1,462 tracks there. For the same reason the split points live in
``bucket_map`` and are loaded over a narrow port, rather than run as a
2,016-bit bus from the south centre.

Each pin edge faces a channel sized for the macro's hold buffers (the fakeram
views ask for about 50 ps of hold on every input, some five small buffers an
input) and for the logic that works the macro. The pass-through's two flop
columns are placed by script at one third and two thirds of the core width.
Each span is then about 105 um, against 470 ps inside the block for the input
and output spans and a whole period between the columns. The regions,
channels and pin placement are worked out in *Shofar-SMD floorplan*.

Power
-----

=========  =====================================================================
layer      use
=========  =====================================================================
M1, M2     standard-cell rails
M5, M6     straps over the core and across the macros' M4 supply pins
M7         straps
M8, M9     power only, a dense mesh from the bumps with via arrays under
           every pad
=========  =====================================================================

Signals route on M1 to M7. M8 and M9 take power from the top level's bump
array at a 50 um pitch. We assume that the block's origin lies on that grid
with the first bump at (25, 25) um, and that bump ``(i, j)`` sits at
``(25 + 50i, 25 + 50j)`` um and is VDD when ``i + j`` is even. Each bump has a
16 um landing pad, and IR analysis feeds each rail at the M9 points under its
pads. The measured die lies under six columns and three rows of whole pads,
18 bumps with nine per rail. For example (25, 25) and (75, 75) are VDD, while
(75, 25) and (25, 75) are VSS.

The IR limit is 3% per rail at 1.25 times each peak load. Static drop is
linear in current, so the limit is 2.4% at the peak load itself (16.8 mV at
the typical corner's 0.7 V). We design for 2.0% (14 mV) and keep 0.4% for what
the power estimates miss. The 3% covers the block and the top level
together, since their drops add, and *Shofar-SMD integration notes* (Power)
gives the share that the block leaves to the top.

The two peak loads are these:

* Functional peak. Binning and sorting run at once and the pass-through
  toggles half its bits each cycle. The SRAMs add 7 mW per
  ``fakeram_256x128``, 6 mW per ``fakeram7_64x256`` and 4 mW per
  ``fakeregfile_128x64``, 68 mW in all. These are estimates, because they rest
  on the fakeram views. The functional load hands them to signoff as
  ``macro_mw``, which adds each one to what the fakeram Liberty gives that
  macro for the workload's activity. Liberty's figure already holds part of
  the access power, so the sum counts that part twice and errs on the safe
  side.
* Shift peak. Random data shifts through all chains at ``test_clk`` with the
  SRAMs disabled. Nothing is added for them, because the wrappers hold every
  SRAM enable low in test modes. The macros then draw only what Liberty gives
  for their clock pins and leakage.

The functional peak comes to about 3 W/mm2 (an estimate), three times the
density of the kit's reference case. That is about 120 mW over the core, or
19 mA through each VDD bump, 3.4 times the reference current. The reference
grid read 1.3%. Scaled linearly, such a grid would drop about 4.4% against
our 2.4%, and a stock grid can't be used. M8 and M9 carry nothing else and
form a dense mesh, and M5 to M7 are sized from an early static analysis on the
floorplan, with the cell power spread evenly and the SRAM loads at their
sites. The table macros reach about 14 W/mm2 each (4 mW over 281 um2), so they
are spread apart rather than packed in one corner.

Staggering keeps the shift peak down. A quarter of the flops take each
``test_clk`` edge. Each flop then shifts at 100 MHz, and the current steps are
2.5 ns apart. Random data still toggles about half of a group's flops and
their logic at each shift, and the shift peak may bind instead of the
functional one. Both are signed off. The grid is described in *Shofar-SMD
power grid*.

Production test
---------------

We take two points from the production-test references:

* Shift power, not function, can set the IR budget. *Hands-on configuration
  of Tessent Automotive-Grade ATPG, from layout to patterns*
  (手把手配置Tessent Automotive-Grade ATPG:从Layout到Pattern的完整流程),
  section 4.2, sets a test power budget to keep IR drop under control during
  test and lowers the test clock to cut test power. Section 5.2 of the same
  document orders the tests with power balance in mind. We stagger the shift
  groups and sign off IR drop at the shift peak as well as at the functional
  one.
* Capture must see no unknowns. The same section 4.2 masks unknown (X)
  states so that they don't spread to the compared outputs, and *Practical Tessent
  ATPG, from stuck-at to transition-delay test and debugging simulation
  mismatches* (Tessent ATPG实战避坑:从Stuck-at到Transition Delay测试的完整流程与常见仿真失配排查),
  section 4.1, traces mismatches in the first cycle to initialization and the
  reset sequence. We remove the sources instead of masking them. The SRAMs are
  replaced by registered copies of their inputs in test modes and the phase
  counter is cleared while ``scan_enable`` is low. The scan shift simulation
  starts from an unknown state to show that nothing else is left.

Targets
-------

Targets judged by sign-off are checked by the ``signoff`` command on the
routed block. The others are checked by the project's own scripts, which run
in ``make signoff``.

=============================================  =========================  ============================================================
target                                         bar                        judged by
=============================================  =========================  ============================================================
setup and hold in every mode, SS with 5% OCV,  no negative slack          sign-off timing, modes func, bist, shift and capture at
and hold also at FF                                                       SS, TT and FF
static IR drop, functional peak                2.4% per rail              sign-off ir, load ``func``
static IR drop, shift peak                     2.4% per rail              sign-off ir, load ``shift``
sort throughput                                538 cycles a pass at most  sign-off goal on ``bench_bucket_cycles /
                                                                          bench_merge_passes``
ingest                                         98% at least               sign-off goal on ``bench_ingest_pct``
pass-through latency                           exactly 2 cycles           sign-off goal on ``bench_channel_latency``
signals on M1 to M7                            no signal above M7         sign-off routing, ``top_layer = M7``
SLVT share                                     25% of cells at most       own script on the final netlist
merge compare and select in one cycle          single cycle               own script: each merge node's compare-to-select path is
                                                                          a register-to-register path with no exception
16 chains within 2%, with lockup latches       2% length spread           own scan shift simulation on the final netlist, and the
                                                                          CI floorplan check
memory BIST on all 12 SRAMs                    12 macros pass             own BIST simulation on the final netlist, through the ring
no unknown control output after reset          none                       own four-state Icarus run
=============================================  =========================  ============================================================

The bench figures come from the workload run, which prints
``FIGURE bucket_cycles`` (mean cycles between the last records of successive
buckets in steady state, all outputs ready), ``FIGURE merge_passes``,
``FIGURE ingest_pct`` and ``FIGURE channel_latency``. The SRAM timing rests on
the fakeram views, which have a typical corner only and a 218 ps clock to
output, so slack on SRAM paths and all IR and power figures are estimates.
How each test and run is set up is in *Shofar-SMD verification*.
