Shofar-SMD binner
=================

The binner takes one record a cycle from ``record_in``, puts it into one of
64 coordinate buckets, and sends a bucket out on ``stage_out`` as soon as it
holds eight records. Four units sit in a row. ``record_ingest`` holds the
input stream in a skid buffer, ``bucket_map`` turns the key into a bucket,
``bucket_stage`` keeps the partly filled buckets in four ``fakeram7_64x256``
macros, and ``stage_output`` drives the stream to the DMA. What the ports
must do is fixed in *Shofar-SMD interface*, sections Record ingest and
binning and Registers.

``bucket_stage`` is split in two. Its control part (fill counters, schedule,
burst queue, flush) sits next to the bucket map, and ``stage_datapath`` sits
in the channel that the four staging macros face. The data path holds the
four ``sram_stage`` wrappers, the read-modify-write merge, the pending
writes and the burst buffers with the beat multiplexer. Only the record, its
slot and its bucket cross over to it, together with a few control bits per
macro.

Ports
-----

The ports below are internal to ``shofar_smd`` and all on ``core_clk``.

=======================  =====  ==================================================
port                     dir    use
=======================  =====  ==================================================
``record_in_*``          both   the block's input stream, ``tready`` from
                                registers only and forced low by the core
                                reset
``stage_out_*``          both   the block's staging stream, every output from a
                                register, ``tvalid`` also forced low by the
                                core reset
``split_write``          in     one-cycle strobe that loads ``split_write_data``
                                into split point ``split_index``
``split_index``          in     split point to write or read (0 to 62)
``split_read_data``      out    split point ``split_index``, registered, valid
                                the cycle after the index and held with it, 0 for
                                index 63
``flush_request``        in     one-cycle pulse from ``CONTROL[0]``
``hold_input``           in     BIST is starting or running, ``tready`` low
``flush_busy``           out    a flush is waiting, walking or sending
``idle``                 out    no bucket holds a record and nothing is in flight
``record_accepted``      out    one cycle for each accepted record, a cycle late
``bist_*``               both   March access to the four staging macros,
                                ``bist_fail[m]`` for macro ``m``
=======================  =====  ==================================================

Pipeline
--------

A record accepted at the end of cycle 0 moves through these registers. Each
line names the register that holds the record in that cycle and the work
done on the way into it.

=====  =========================  ===============================================
cycle  register                   work before it
=====  =========================  ===============================================
1      ingest                     taken from ``record_in``
2      compare                    key against the 63 split points, hits counted
                                  in nine groups of seven
3      map                        group counts added, giving the bucket
4      count                      bucket's fill counter read and advanced,
                                  giving the slot
5      issue                      macro request for the slot
6-8    stages 1 to 3              an odd slot's read data returns in stage 3
=====  =========================  ===============================================

When a record at the issue stage has to wait, every stage from ingest to
issue holds, and ``tready`` falls once the skid buffer's spare register is
full. The record registers hold through clock gates, so the stall reaches a
few gate enables and the control registers rather than every record bit.

Bucket map
----------

The bucket is the number of split points at or below the key, compared
unsigned. The split points reset to ``split[i] = (i + 1) * 2^26`` and only
change through ``split_write``. Each of the 63 registers has its own clock
gate, opened by a write to it or by reset.

The first stage compares the key with all split points at once and counts
the hits in groups of seven with four full adders each, which gives nine
three-bit counts. The second stage adds those in a carry-save tree of four
levels, and only the last two words go through a carry chain. A plain adder
tree on the group counts is a chain of about 20 XOR gates, which does not fit
the cycle once placed. For example, with the reset split points the key
``32'h0C00_0000`` is at or above ``split[0]`` to ``split[2]``
(``32'h0400_0000``, ``32'h0800_0000`` and ``32'h0C00_0000``) and below
``split[3]``. Group 0 counts 3, the other groups count 0, and the record
lands in bucket 3. The split points need not be in order, because every hit
counts.

Slots and macros
----------------

Bucket ``b`` owns address ``b`` of all four macros. A bucket's fill counter
(3 bits) gives the slot of its next record, and macro ``m`` holds slots
``2m`` and ``2m + 1``:

======  =========  ==============  ====================================
slot    macro      word bits       access
======  =========  ==============  ====================================
0       0          [127:0]         write at issue
1       0          [255:128]       read at issue, write from stage 3
2       1          [127:0]         write at issue
3       1          [255:128]       read at issue, write from stage 3
4       2          [127:0]         write at issue
5       2          [255:128]       read at issue, write from stage 3
6       3          [127:0]         write at issue
7       none       (beat 3 upper)  read all four words for the burst
======  =========  ==============  ====================================

The macros have no write mask. An even slot therefore writes its record into
both halves of the word, and the upper copy is simply overwritten later. An
odd slot reads the word, and three cycles later writes it back with its own
record in the upper half and the even record from the read in the lower
half. The eighth record is never written. It goes straight into the burst.

Every request goes through the wrapper's input registers. A request made in
cycle ``t`` reaches the macro at the end of ``t + 1``, and its read data is
in the wrapper's output register in ``t + 3``. The macro serves requests in
the order they were made, so a read made one cycle after a write to the same
word already sees the new word. That is why an odd slot that follows its
even slot straight away needs no forwarding.

Access schedule
---------------

Each macro takes one request a cycle. The requests for a macro are served in
this order:

1. the record at the issue stage
2. the macro's pending write
3. the spill write, if it belongs to this macro
4. a new write from stage 3
5. a read for a deferred burst

The write from stage 3 has no fixed slot, because the macro may be busy with
the issue stage in that cycle. It then waits in the macro's pending register
(one 256-bit word for each of macros 0 to 2). A second waiting write goes
into the spill register, which is shared by the three macros. The issue
stage waits only in the rare cycle when a macro's pending register and the
spill register are both full and a third write arrives.

The cases in which the record at the issue stage waits are these:

* it needs a macro whose pending register is full while the spill register
  is full and another write for that macro reaches stage 3
* its bucket has a burst waiting whose word on the record's macro has not
  been read yet, because the new record would overwrite it
* it is an eighth record, its burst must be deferred, and the queue for
  deferred bursts already holds two

Bursts
------

An eighth record reads all four words of its bucket at the issue stage when
one of the three burst buffers is free, no burst is waiting ahead of it, no
write is still owed to its bucket from stage 3, a pending register or the
spill register, and every macro has room for the write that stage 3 may
bring.
The four words reach the buffer in stage 3, with the eighth record already in
the upper half of beat 3. ``stage_output`` then takes the beats in order.

Otherwise the burst is deferred. Its bucket number and eighth record wait in
a two-entry queue while the macros still hold its seven records, and new
records go on being binned. When a buffer frees, the oldest deferred burst
takes it and reads each of its words as soon as that macro has a free cycle
and no write is owed to the word. Bursts take buffers in the order of their
eighth records, and beats leave in buffer order, so bursts leave in the order
required.

Three buffers are needed because bursts arrive in clusters. At one record a
cycle ``stage_out`` is busy half the time on average, but two eighth records
a few cycles apart need eight beats. With two buffers and no spill register
the unit bench measured 96.7% ingest with uniform keys.

Forwarding
----------

Consecutive records often fall in one bucket, and both the fill counters and
the words in flight are handled for that.

* The fill counter is read and advanced in the same cycle, at the count
  stage. The next record of the bucket therefore sees the new value, even one
  cycle behind, with no bypass.
* A write made at issue is seen by any later read of the word, by the order
  of the macro's requests. This covers an even slot followed by its odd
  slot, and slot 6 followed by slot 7.
* The one word that can be in flight when the eighth record reads is an odd
  slot's write, which is still waiting for its read data. If that odd record
  is in stage 1 or 2, its record goes straight into the upper half of the
  burst buffer's beat (we call this a deposit) and its write is dropped,
  because the bucket is empty once the burst has been read. If it has already
  reached stage 3, a pending register or the spill register, the burst is
  deferred instead and reads the word after the write.

Worked example
--------------

Eight records A to H of bucket 5 arrive back to back, with the bucket empty
and ``stage_out_tready`` high. Cycles count from A's issue.

=====  =================  ===============  ===============  ===============  ==============
cycle  issue stage        macro 0          macro 1          macro 2          macro 3
=====  =================  ===============  ===============  ===============  ==============
0      A, slot 0          write {A, A}
1      B, slot 1          read
2      C, slot 2                           write {C, C}
3      D, slot 3                           read
4      E, slot 4          write {B, A}                      write {E, E}
5      F, slot 5                                            read
6      G, slot 6                           write {D, C}                      write {G, G}
7      H, slot 7          read             read             read             read
8                                                           F deposited
=====  =================  ===============  ===============  ===============  ==============

B's write uses the free macro 0 in cycle 4, while E writes macro 2. H's reads
see B's and D's writes because they were made earlier. F's write would come
in cycle 8, after H's read. F is in stage 2 when H issues, so F's record is
deposited in beat 2 in cycle 8 and its write is dropped. The four words
arrive in cycle 10, and beats 0 to 3 are on ``stage_out`` in cycles 12 to 15.
The first beat leaves ten cycles after H was accepted.

Flush
-----

A flush starts on ``flush_request`` or on an accepted record with
``record_in_tlast``, and ``flush_busy`` rises in the next cycle. From then on
``record_in_tready`` is low. The flush runs in three steps:

1. Drain. It waits until no record is left in the pipeline, no write is
   pending and no burst is queued. Earlier bursts may still be in the
   buffers, and they leave first.
2. Walk. It steps through buckets 0 to 63, one a cycle, using the count
   stage's bucket register as the pointer. A bucket with ``n`` records, 1 to
   7, takes the next free buffer, reads macros 0 to ``ceil(n/2) - 1`` and has
   its counter cleared.
3. Finish. It waits until the last beat has been taken on ``stage_out``,
   then drops ``flush_busy``.

For example, bucket 9 with five records leaves as three beats. The last one
has ``tlast`` and ``tkeep = 32'h0000FFFF``, and its upper half is whatever
the macro held. A flush request while a flush runs is taken as part of it.

Reset, clock gates and idle
---------------------------

The reset is synchronous and reaches every register through D, so it needs
clock edges. The binner's functional gate opens for reset, for any work in
flight, for a registered copy of ``record_in_tvalid``, and for
``flush_request``, ``bist_select`` and ``bist_enable``. The gate's enable pin
sits early in the clock tree, so the port itself can't reach it in time.
``record_in_tready`` stays low until the copy is set, which costs one cycle
when a record arrives at an idle binner and nothing while ``tvalid`` stays
high. The record and spare register gates open on ``record_in_tready`` for
the same reason. The split point gates open for reset too. After a core
reset every fill counter is therefore zero, even if the binner's gate was
closed with buckets partly filled.

Below the binner's gate, 102 more gates load the wide registers (the split
points, the record stages, the pending and spill words, the queued eighth
records and each half beat of the burst buffers), and every gate takes
``scan_enable`` as its test enable. Apart from the split points these
registers carry data only, and valid bits that do see reset tell whether
they hold anything, so their gates need no reset term.

``idle`` is high when all fill counters are zero and no record, write, queued
burst, buffer or output beat is in flight. ``record_in_tvalid`` is not part
of it.

Memory BIST and test mode
-------------------------

While ``bist_select`` is high the wrappers take their requests from the BIST
port, with ``bist_data`` repeated over the word. A read made with
``bist_compare`` in cycle ``t`` is compared with that ``bist_data`` when its
data arrives, and ``bist_fail[m]`` pulses in ``t + 4`` on a mismatch. The
binner's gate stays open while ``bist_select`` is high, so the BIST must keep
it high until its last compare has come back.

In test mode the macros are held disabled, and each wrapper's output register
loads its write-data input register with the address, enable and write bits
folded into the low byte instead. Capture then sees no unknown from the
macros.

Measured results
----------------

The unit bench ``tb/unit/binner_tb.sv`` checks every beat against a model of
the rules in *Shofar-SMD interface* and runs uniform keys with gaps and
output stalls, runs of records in one bucket, long output stalls, every
partial size, flushes from ``CONTROL`` while records flow, resets in
mid-traffic and during a flush, a reset with the gate closed, the split port
and the BIST compare.

=====================================================  ===============
run                                                    result
=====================================================  ===============
unit bench, Verilator                                  pass
unit bench, Icarus (four-state, outputs known after    pass
reset)
ingest, 6,000 uniform keys from empty buckets, output  99.3%
always ready, unit bench
ingest, top-level workload run                         99.3%
all twelve top-level bench runs                        pass
=====================================================  ===============

The top-level runs used behavioural stand-ins for the kit's clock gate and
AO22 cells, and nothing else outside the project.

The synthesis figures come from Yosys with the ASAP7 RVT SS libraries and
ABC at a 1,000 ps target, and the timing from OpenSTA on that netlist with
ideal clocks and no wires. The macro paths rest on the fakeram views'
typical-only timing, so they are estimates.

=====================================================  ===============
figure                                                 value
=====================================================  ===============
cells, with 4 macros and 103 clock gates               38,668
flops                                                  10,241
worst register-to-register slack at 1,000 ps           +64 ps
worst slack, LVT and RVT mapped at a 700 ps target     +226 ps
=====================================================  ===============

================================================  =====
flops by group                                    count
================================================  =====
burst buffers, 3 x 1,024                          3,072
split points and their read register              2,048
macro wrappers                                    1,962
record stages, skid buffer and queued records     1,462
pending and spill words                           1,024
schedule, counters and burst state                  408
output register                                     265
================================================  =====

At a 1,000 ps target ABC spends most of the slack on area, and some 780
endpoints end above 700 ps, most of them in the bucket map and the schedule.
Mapped at 700 ps the longest path is about 775 ps. Placement, scan and the
clock tree have not been run on the binner alone.
