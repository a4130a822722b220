Shofar-SMD sort engine
======================

``sort_engine`` takes whole buckets back from the DMA on ``bucket_in``, sorts
each one by key and streams it to the duplicate marker. A bucket holds up to
512 records. We load it into one of two sort buffers and merge-sort it in a
fixed number of passes through a tree of two-way merge nodes. Each pass reads
one buffer and writes the other, and the last pass sends its output on to
``duplicate_mark`` instead of writing it back. While that last pass streams,
the next bucket loads into the buffer the pass is not reading. What the
outside sees is fixed by *Shofar-SMD interface*, section Bucket loading and
sorting.

The merge tree has ``K`` leaves and ``K - 1`` nodes, where ``K`` is
``MERGE_WAYS`` in ``shofar_pkg``. Any value from 4 to 8 works, and the RTL
derives everything else from it. The block is built with ``K = 4``, and the
examples below use ``K = 8`` to keep them short.

========================  =====================================================
module                    job
========================  =====================================================
``bucket_load``           input register at the pins, record packing, oversize
                          drop
``sort_control``          buffer roles, pass sequence, the bucket waiting for
                          its turn
``leaf_fetch``            run reads from the source buffer into ``K`` leaf
                          FIFOs, empty-run tokens
``merge_tree``            ``K - 1`` ``merge_node`` instances
``merge_node``            compare, select and a two-entry output FIFO
``record_fifo``           FIFO whose oldest entry sits in a fixed register,
                          used for the leaves (five entries) and the nodes
                          (two entries)
``sort_writeback``        merged runs back into the destination buffer, or out
                          on the last pass
``sram_sort``             ``fakeram_256x128`` wrapper with its input, output
                          and BIST registers
========================  =====================================================

Ports
-----

All ports are internal to ``shofar_smd`` and sit on ``core_clk``. Everything
inside runs behind one functional clock gate.

=======================  =====  ==============================================
port                     dir    use
=======================  =====  ==============================================
``bucket_in_*``          in     the 256-bit stream from the DMA, with
                                ``tkeep[31:0]`` and ``tlast``
``bucket_in_tready``     out    low while both buffers are in use, while
                                ``hold_input`` is high and while ``reset`` is
                                high
``hold_input``           in     held high by the BIST controller
``sorted_*``             out    one record a beat. ``sorted_last`` marks the
                                last record of a bucket. An empty bucket gives
                                one beat with ``sorted_empty`` and
                                ``sorted_last`` set and no record
``idle``                 out    no bucket held or loading and nothing in
                                flight
``oversize_pulse``       out    one cycle for each bucket dropped for size
``bucket_done_pulse``    out    one cycle for each bucket finished, empty
                                buckets included
``merge_ways``           out    ``K``
``merge_passes``         out    passes a bucket, ``ceil(log_K 512)``
``bist_*``               both   March access to the four macros.
                                ``bist_fail[1:0]`` belong to buffer A,
                                ``bist_fail[3:2]`` to buffer B
=======================  =====  ==============================================

Buffers
-------

Each sort buffer is two ``fakeram_256x128`` macros, so it holds 512 records
of 128 bits. Record ``r`` of a bucket lives in macro ``r mod 2`` of its
buffer at address ``r / 2``. Buffer A is macros 0 and 1, and buffer B is
macros 2 and 3. Each macro sits in an ``sram_sort`` wrapper, which registers
the request, the macro output and the BIST compare. A request presented in
cycle ``t`` is taken by the input registers at the end of ``t``, the macro
works on the next edge, and the word shows on ``read_data`` in cycle
``t + 3``.

At any moment a buffer has one user, so each macro's request is a simple
select whose controls all come from registers. The users are these:

* The loader owns the open fill buffer.
* Otherwise the leaves read the source buffer of the current pass.
* The write-back writes the other buffer.

``sort_control`` keeps the roles. While a bucket is in any pass but the last,
both buffers are busy and ``bucket_in_tready`` is low. When its last pass
starts, the buffer that the pass does not read opens to the loader. A bucket
that finishes loading before that pass ends waits there and starts its
first pass as soon as the last pass of the bucket ahead has delivered its
final record. Buckets therefore leave in the order they arrived.

Loading a bucket
----------------

``bucket_load`` registers every beat next to the pins before looking at it,
because the north edge leaves only 420 ps inside the block. A beat carries
two records, the first in ``tdata[127:0]``. A record counts only when all 16
of its ``tkeep`` bits are set, so a beat brings two, one or no records.

The loader counts records rather than beats. It writes records in pairs, an
even one to macro 0 and an odd one to macro 1, both at address
``count / 2``. A record with no partner yet waits in a 128-bit carry
register. When the bucket ends on an odd count, the last record goes to
macro 0 alone, and if the final beat left a record in the carry as well as
completing a pair, that record is written one cycle later.

Here is a bucket of four beats, with records A to F:

======  ===================  ===============  ==================  ======
beat    kept records         writes            carry after        count
======  ===================  ===============  ==================  ======
0       A, B                 A and B at 0     empty               2
1       C (low lane only)    none             C                   3
2       D, E                 C and D at 1     E                   5
3       F, and a high lane   E and F at 2     empty               6
        with 8 of 16 bits,
        with ``tlast``
======  ===================  ===============  ==================  ======

The half-kept record in beat 3 is dropped, and the bucket is six records long.
A bucket whose beats keep nothing, such as a single null beat with ``tlast``,
is an empty bucket. It goes through the passes like any other and leaves as
one ``sorted_empty`` beat.

The count stops at 512. A bucket that would pass it is marked for dropping.
The loader still takes its beats up to ``tlast``, writes nothing more, hands
nothing to ``sort_control`` and pulses ``oversize_pulse``. The buffer stays
open for the next bucket, which overwrites what was written.

After the beat with ``tlast`` the loader lowers ``bucket_in_tready`` until the
bucket has been handed over. It then stays low because the buffer is full,
unless the bucket was dropped.

Passes and runs
---------------

A pass merges groups of ``K`` sorted runs into one run each. The bucket starts
as ``N`` runs of one record, so pass ``p`` (counting from 1) reads runs of
``K^(p-1)`` records and writes runs of ``K^p``. A bucket takes
``P = ceil(log_K 512)`` passes, whatever its size, so every bucket of one
design has the same schedule.

=====  ======  ===========================  ==================
``K``  ``P``   run length read, by pass     cycles a bucket at
                                            538 a pass
=====  ======  ===========================  ==================
4      5       1, 4, 16, 64, 256            2,690
5      4       1, 5, 25, 125                2,152
6      4       1, 6, 36, 216                2,152
7      4       1, 7, 49, 343                2,152
8      3       1, 8, 64                     1,614
=====  ======  ===========================  ==================

In pass ``p`` group ``g`` covers records ``g * K^p`` up to the bucket end or
``(g + 1) * K^p``, whichever comes first, and leaf ``j`` of the group reads
the run that starts ``j * K^(p-1)`` records into it. Groups follow each other
through the tree without a gap, and each pass runs until the root has
produced all ``N`` records.

Empty runs
~~~~~~~~~~

A run can be empty. It happens in the last group of a partial bucket, and at
``K`` of 4 to 7 even for a full bucket, since 512 is not a power of ``K``.
At ``K = 4`` the last pass has two runs of 256 records and two empty leaves,
and at ``K = 7`` the last pass-1 group has one record and six empty runs
(``512 = 7 * 73 + 1``). A node can only close its output run once both
inputs have ended, and an empty run has no record to carry the end flag. So
``leaf_fetch`` sends a flag-only end-of-run token for every leaf with no run
in a group, and a node takes a token as the end of that input's run.

A node emits a token of its own only when both of its inputs were empty in
that group. Once an input has shown a record, its run must end on a record
with the end flag, so a node never has to send a token after a record. In the
last pass this keeps ``sorted_last`` on the last record, and only an empty
bucket reaches the output as a token.

Worked example
~~~~~~~~~~~~~~

Take a bucket of ten records at ``K = 8``, ``r0`` to ``r9`` with keys 7, 3, 9,
3, 1, 8, 2, 6, 5 and 4.

=====  =======  ===========================================================
pass   groups   what the leaves send
=====  =======  ===========================================================
1      2        group 0, leaves 0 to 7 get ``r0`` to ``r7``, one each.
                Group 1, leaves 0 and 1 get ``r8`` and ``r9``, and leaves 2
                to 7 send tokens.
2      1        leaf 0 gets the eight records of the first pass-1 run, leaf
                1 the two of the second, and leaves 2 to 7 send tokens.
3      1        leaf 0 gets all ten records, and leaves 1 to 7 send tokens.
=====  =======  ===========================================================

After pass 1 the buffer holds ``r4 r6 r1 r3 r7 r0 r5 r2`` followed by
``r9 r8``. Note that ``r1`` stays ahead of ``r3``. Both have key 3 and a node
takes its left input on equal keys, and the left input always holds the
earlier run. After pass 2 the buffer holds
``r4 r6 r1 r3 r9 r8 r7 r0 r5 r2``, and pass 3 streams that order out with
``sorted_last`` on ``r2``.

Leaf fetch
----------

Each leaf keeps the position of its next record, how many records of the
run are left, and how many records lie between its group start and the end
of the bucket. When it sends the last record of a run (or a token), it moves
straight on to its run in the next group, or stops if there is none. Leaves
do not wait for each other, so a leaf that has finished its run can already
fetch the head of the next group while the tree is still merging the current
one.

A read decided in cycle ``t`` reaches the leaf FIFO head in cycle ``t + 4``.
The leaf counts its FIFO entries plus its reads in flight, and it sees a pop
one cycle late, so it needs five places to keep one record a cycle flowing
when the tree takes everything from a single leaf, as it does on sorted
input. Each leaf FIFO therefore has five entries.

Each macro serves one read a cycle. A leaf asks for the macro that holds its
next record, and among the leaves asking for one macro the one with the
fewest records held or in flight wins, the lower leaf on a tie. Tokens need
no macro and go out as soon as the leaf has room. The read data comes back
through a three-stage tag pipeline that names the leaf, so records and
tokens enter each leaf FIFO in the order they were issued.

Merge nodes
-----------

A node looks at the heads of its two inputs, which are the head registers of
the children's FIFOs. It compares the two 32-bit keys, moves the smaller
record into its own two-entry output FIFO and pops that input, all in one
cycle. Equal keys take the left input. The node keeps a done flag per input.
An input is done once it has given the record with the end flag or a token,
and from then on its head belongs to the next group and is left alone. When
one input is done, the node passes the other one through, and the record
that ends it carries the end flag out. When both inputs end in the same
group without a record, the node sends one token.

A node fires when its output FIFO has room by its registered count, so no
ready signal runs through the tree. Two entries are enough for one record a
cycle, since a full FIFO is popped at least one cycle before the node fires
into it again.

The compare and the 128-bit select form the merge loop, in which a compare
selects a record that feeds the next compare one level up in the next cycle.
Both sit in one register-to-register path with nothing before the compare. Every
decision that does not need the key result (which inputs are finished,
whether there is room, where a pop goes) is prepared from registers, and the
compare only chooses between the prepared outcomes. The FIFO behind a node is
built the same way, so its head register picks between two candidates with
the pop as the last select, and its other slots never wait for the pop. The
nibble, pair and half results of the key compare are kept as nets in
synthesis, because logic optimization otherwise folds the tree into a chain
about twice as deep.

At ``K = 8`` the tree is a full binary tree of three levels. For other ``K``
neighbours are paired level by level, and an odd channel at the end of a
level moves up unchanged. At ``K = 5``, for example, leaves 0 to 3 meet in
two nodes, their outputs in a third, and leaf 4 joins at the root. Every left
subtree then holds earlier runs than its right one, which is what keeps the
sort stable.

Write-back and output
---------------------

In every pass but the last, ``sort_writeback`` pops the root whenever it
holds something. It writes record ``w`` of the pass to macro ``w mod 2`` of
the destination buffer at address ``w / 2``, and drops tokens. The pass ends
when the root gives an item with the end flag and the count has reached
``N``. Every group ends on an end flag, and only the last one brings the
count up to ``N``. ``sort_control`` sees the end one cycle later and starts the
next pass one cycle after that.

In the last pass the root head goes straight to ``sorted_*``, and
``sorted_ready`` pops it. The root FIFO's registered count keeps the tree
from seeing ``sorted_ready`` directly.

Timing of a bucket
------------------

With every output ready and the DMA streaming without gaps, a full bucket at
``K = 4`` takes 2,612 cycles in the top-level workload run, or 522 a pass
against the specification's 538. Each pass needs a few cycles beyond its 512
records to fill the leaves and the tree. Passes after the first start a
little later, because every run in them begins at an even record, so all
leaves want macro 0 for their first read. The next bucket loads during the
last pass. Its 256 beats take about 260 cycles, well inside the pass, so it
is waiting when the last pass ends.

Clock gate, reset, BIST and test mode
-------------------------------------

The whole engine, wrappers included, runs on one ``clock_gate``. Its enable
is the OR of ``reset``, any activity inside, a registered copy of
``bucket_in_tvalid``, the BIST select and enable, and a four-cycle tail after
the last BIST access, so that a fail pulse four edges after its read still
gets its clock. The gate's enable pin sits about 300 ps early in the tree of
some 9,000 registers, so the port, with its 550 ps budget, can't drive it
directly. ``bucket_in_tready`` stays low until the copy is set, so no beat is
taken while the gate is shut, and a bucket that arrives at an idle engine
waits one cycle. The test enable
is ``scan_enable``. The tail is set to all ones by a reset, which keeps the
gate open for four cycles afterwards. That flushes the wrappers' BIST
registers, which have no reset, so even a one-cycle reset leaves every
output known.

``reset`` is synchronous and reaches every control register through D. Data
registers (FIFO slots, the carry, the input beat) are not reset, since
nothing reads them while their valid flags are low.

The BIST bundle goes to all four wrappers in parallel. In each wrapper a
1-bit ``bist_data`` is replicated over the word, ``bist_compare`` is delayed
to line up with the read data, and ``bist_fail`` is a registered pulse four
cycles after the read request. While ``test_mode`` is high the macro enables
are held low and the output register takes the write-data input register
XORed with ``{address, enable, write}`` in its low bits.

Size and timing
---------------

The figures come from a quick synthesis with Yosys (``synth -flatten``, then
ABC with ``-D 1000`` on the ASAP7 RVT SS Liberty) and from OpenSTA on that
netlist with a 1000 ps clock, 30 ps of uncertainty and ideal clocks. The
cell counts leave out the four macros (5,504 um2 together) and include the
clock gate.

=====  ======  ======  ===================
``K``  cells   flops   cell area (um2)
=====  ======  ======  ===================
4      23,717  5,174   3,614
5      28,262  6,128   4,292
6      32,990  7,098   5,009
7      37,887  8,068   5,722
8      42,333  9,038   6,391
=====  ======  ======  ===================

The FIFOs dominate. At ``K = 8`` the eight leaf FIFOs and seven node FIFOs
hold 7,114 of the flops and about two thirds of the cells. Each stored bit
costs a hold multiplexer, since the kit's flops have no enable.

For timing, ABC was also given a driving cell and load so that it buffers
large fanouts. It builds those buffers as chains, which placement-based
repair will do better, so the figures below are on the pessimistic side. SRAM
paths rest on the typical-only fakeram view and are estimates.

=============================================  ===========  ===========
path                                           ``K = 8``    ``K = 4``
=============================================  ===========  ===========
compare and select into the root's FIFO slot   669 ps       706 ps
compare and select into a node's FIFO, worst   732 ps       766 ps
compare and pop into a leaf FIFO head          798 ps       806 ps
leaf arbitration to a wrapper address          723 ps       666 ps
``bucket_in_tkeep`` to the input register,     686 ps       686 ps
550 ps of it outside the block
macro output to its output register            242 ps       242 ps
(estimate)
=============================================  ===========  ===========

Every register-to-register path meets 1.0 ns at SS on RVT alone. The leaf
head paths sit about 100 ps above the 700 ps we aim for before placement.
Most of that is the fanout of a node's pop onto the 130-bit head, which the
flow's buffering and the LVT cells should recover.

Verification
------------

``tb/unit/sort_engine_tb.sv`` drives ``sort_engine`` through its ports and
checks every output beat against a stable sort of the kept records. It
covers buckets of 0, 1, 2, 7, 8, 9, 63, 64, 65, 300, 511, 512, 513 and 600
records, ragged beats (one record in either lane, null beats, half-kept
records), a one-record beat ahead of full bursts, random gaps on
``bucket_in`` and back-pressure on ``sorted_ready``, ``hold_input``, a reset
while loading and one while sorting (each followed by a beat taken in the
first cycle after the reset), BIST writes and compares on all four macros,
and the test-mode word. Four streams of full buckets (random, rising,
falling and equal keys) measure throughput with every output ready.

The bench was run at every ``K`` from 4 to 8 by building it against a copy of
``shofar_pkg`` with ``MERGE_WAYS`` changed.

=====================================  =======================================
run                                    result
=====================================  =======================================
Verilator 5, ``K`` = 4, 5, 6, 7, 8     BENCH PASS each
Icarus 13, ``K = 8``                   BENCH PASS
hand-made mutants of the RTL           7 of 8 fail the bench. The survivor is
                                       the tail reset value, which only the
                                       four-state run below can see
four-state Icarus run, one-cycle       every output known, and unknown
reset from an unknown state            ``sorted_last``, ``sorted_empty`` and
                                       ``bist_fail`` with the tail reset to
                                       zero
top-level testbench at ``K = 4``       all twelve runs pass, workload reports
                                       2,612 cycles a bucket
=====================================  =======================================

Throughput from the unit bench, in cycles a pass (mean of the last three of
six full buckets):

=====  ========  ========  =========  ========
``K``  random    rising    falling    equal
=====  ========  ========  =========  ========
4      522.5     522.6     524.4      522.6
5      523.4     524.2     525.2      524.2
6      523.9     525.2     527.8      525.2
7      524.6     527.8     527.2      527.8
8      527.3     529.3     533.0      529.3
=====  ========  ========  =========  ========

Falling keys are the slowest case, because the tree drains one leaf after
another and every leaf starts its run from the back of the arbitration. The
unit runs used behavioural models of the two kit cells in the RTL
(``ICGx1_ASAP7_75t_R``, ``AO22x2_ASAP7_75t_R``). The unit bench has not been
run on a netlist.
