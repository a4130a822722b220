Shofar-SMD duplicate marker
===========================

``duplicate_mark`` sits between the sort engine's last pass and the east
edge. Every sorted record passes through it unchanged to ``record_output``,
which drives ``sorted_out``. On the way we look at each record's pair, and
if the record is the leftmost mate we look its signature up in a 4-way table
of 128 sets. Two records with the same signature are duplicates. The table
keeps the better one, and the index of the worse one leaves on
``duplicate_out``. The rules themselves are in *Shofar-SMD interface*,
section Duplicate marking, and the marker applies them at one record a
cycle.

The table lives in four ``fakeregfile_128x64`` register files, one per way,
each behind an ``sram_table`` wrapper. The fill pointers (two bits for each
of the 128 sets) are flops. The whole unit, wrappers included, runs on its
own functional clock gate.

Ports
-----

The ports below are internal to ``shofar_smd``. All of them are on
``core_clk`` behind the marker's clock gate.

====================  =====  ===================================================
port                  dir    use
====================  =====  ===================================================
``sorted_*``          in     records from the sort engine. A beat with
                             ``sorted_empty`` and ``sorted_last`` marks an
                             empty bucket and carries no record.
``record_*``          out    records to ``record_output``, ``record_last`` on
                             a bucket's last record
``index_*``           out    index beats to ``record_output``, all from
                             registers
``clear_request``     in     one-cycle pulse from ``CONTROL[1]``
``clearing``          out    a clear is waiting or sweeping (``STATUS[2]``)
``replace_pulse``     out    one cycle for each replacement of a valid way
``duplicate_pulse``   out    one cycle for each index beat handed on
``idle``              out    no record, beat or clear inside
``bist_*``            both   March access to all four ways, ``bist_fail[w]``
                             for way ``w``
====================  =====  ===================================================

Which mate is looked up
-----------------------

Both mates of a pair reach the marker, usually in different buckets. We only
look up one of them, so each pair counts once. With ``p`` the record's own
unclipped 5' position (``key`` plus the signed ``own_offset``) and ``q`` the
mate's, the record with the smaller position is the leftmost mate. When
``p == q`` and the orientations differ, the forward read (``own_reverse``
0) is taken. When the orientations are the same too, ``index[0]`` decides,
and read 0 of the pair is taken.

For example, a record with ``key = 1020`` and ``own_offset = -20`` has
``p = 1000``. If its mate is at ``q = 5000`` it is looked up, and its mate's
record (``p = 5000``, ``q = 1000``) is not. The position is computed modulo
2^32, so a small key with a negative offset wraps to a large ``p``.

Signature and set
-----------------

The 66-bit signature is ``{mate_reverse, own_reverse, q, p}``. We fold it into
22 bits by XOR of three 22-bit slices. The low seven bits pick the set and
the upper 15 bits are the tag that is stored.

Take ``p = 1000``, ``q = 5000``, ``own_reverse = 0`` and ``mate_reverse = 1``.

=====================  ==============================  ============
slice                  contents                        value
=====================  ==============================  ============
``s[21:0]``            ``p[21:0]``                     ``0x0003E8``
``s[43:22]``           ``{q[11:0], p[31:22]}``         ``0x0E2000``
``s[65:44]``           ``{mate_reverse, own_reverse,   ``0x200001``
                       q[31:12]}``
fold                                                   ``0x2E23E9``
=====================  ==============================  ============

This record goes to set 105 (``0x69``) with tag ``0x5C47``. The fold loses
information on purpose. A record with ``p = 0x4003E9`` and the same ``q`` and
orientations differs in bits 0 and 22 of the signature, which land on the
same bit of the fold, so it gets the same set and tag and is treated as a
duplicate of the first. The reference model does the same.

Table
-----

Each set has one entry in each of the four register files, at the set's
address.

=========  ===========  =========================================
bits       field        meaning
=========  ===========  =========================================
[63]       valid        entry in use
[62:48]    tag          upper 15 bits of the fold
[47:32]    quality      best summed base quality seen
[31:0]     index        index of that record
=========  ===========  =========================================

A hit is a valid way with the same tag. A record with a higher quality
takes over the way, and the stored index leaves as the loser. Otherwise the
record's own index leaves and the way stays as it is, so on equal quality the
earlier record wins. A miss writes the record into the way named by the set's
fill pointer and advances the pointer, and the pointer wraps after way 3.
Because the pointers start at zero after a clear, a full set loses the way
that was filled first. Every write, hit or miss, stores the record's own
``{1, tag, quality, index}``. Only the way and whether to write at all
depend on the lookup.

For example, three records of one group arrive with quality 10, 20 and 15
and indices 100, 200 and 300 on an empty table. The first misses and fills
way 0. The second hits, wins, takes way 0 and emits 100. The third hits way 0,
which now holds quality 20, so it loses and emits 300.

Pipeline
--------

The register files answer three cycles after a read is presented: the
wrapper registers the request, the macro reads at the next edge, and the
wrapper registers the word. A write presented in cycle ``t`` lands at the end
of ``t + 1``, and a read presented in the same cycle still sees the old
word. We wrap the lookup around this latency as follows.

=======  ================================================================
stage    work
=======  ================================================================
input    holds the record and passes it to ``record_output``, and adds
         the signed offset to the key
1        leftmost test, fold, read of all four ways at the set address
2, 3     wait for the read. Stage 3 compares set, tag and quality with
         the four slots ahead and reads the fill pointer.
4        table words arrive and are merged with the writes they missed
5        decision on hit or miss, and the write of one way
6        loser index chosen and handed to the index FIFO
=======  ================================================================

From stage 1 on, every register moves on every edge and an empty slot moves
like a record. A record therefore always has the same records one, two,
three and four slots ahead of it until its decision, and those are exactly
the records whose writes its read can miss. At one record a cycle they are
simply the four records before it.

Stage 3 compares the record with each of those four slots, giving three bits
a slot (same set, same tag, higher quality). Stage 4 takes the words from the
register files and replaces each way that one of the slots two to four ahead
has written, newest first. Those decisions are kept in a short history (the
way written, the index, and whether it was a miss). The slot one ahead is
deciding in the same cycle, so its write is taken in stage 5. It wrote at
most one way. If that way is in our set, it either holds our tag, which makes
it our hit, or it has just displaced the entry that stage 4 matched, which
makes our lookup a miss. The fill pointers are flops, written one cycle
after the decision and read in stage 3, so stage 4 forwards the pointers of
the slots two and three ahead and stage 5 that of the slot one ahead.

In the three-record example above, the third record's read was presented
while the first was still two stages away from its decision, so it sees an
empty set. Stage 4 inserts the first record's write from the history, and
stage 5 replaces it with the second record's write, which has the same tag.
The third record thus hits with quality 20, as if each record had been
handled alone. The bench checks this rule against a plain sequential model
for every record.

Outputs
-------

A record leaves the input register for ``record_output`` in the same cycle
that it enters stage 1, so ``sorted_out`` carries it one cycle after the
marker takes it. Its index beat, if any, reaches ``duplicate_out`` seven
cycles after the record.

The lookup pipeline can't stop, so the index FIFO must always have room for
what is in flight. It holds eight entries, and the beat register that drives
``index_*`` is a ninth place. A record takes a place when it enters stage 1,
and gives it back when its entry has left the beat register, or at stage 6
when it made no entry. A record enters only while fewer than nine places are
taken. A place is held for seven cycles at best, so with ``duplicate_out``
ready the input runs at one record a cycle. With ``duplicate_out`` stalled the
FIFO fills and the input stops, and nothing is lost.

An entry holds a loser index, an end-of-bucket mark, or both. A bucket's
last record sets the mark, and so does the empty-bucket token, which runs
through the pipeline like a record that is not looked up. An entry with both
goes out as two beats, the index (``tkeep`` ``4'hF``) first and then the end
beat (``tkeep`` 0, data 0, ``tlast`` 1).

``record_output`` has a two-entry register slice on each stream. Its input
ready comes from a register, and ``tvalid`` is forced low by the core reset
as soon as the reset is asserted, since the reset synchronizer asserts
asynchronously.

Clearing the table
------------------

At power-up the register files hold random data, and after a core reset
they hold the last job's entries. Either would make a re-sent job hit its own
stale entries, so every core reset starts a sweep. The sweep writes zeros to
set 0 through set 127 of all four ways, one set a cycle, and holds every fill
pointer at zero while it runs. It lasts exactly 128 cycles from the first
edge after the reset is released. The input is held during the sweep, and
``sorted_ready`` rises in the 129th cycle.

``clear_request`` starts the same sweep between jobs. Records taken on or
before the edge that samples the request are handled with the old table. The
marker then takes no new record, waits until nothing is left between its
input register and stage 5, and sweeps. ``clearing`` is high from the edge
after the request to the end of the sweep. A request that comes during a
sweep or while another is waiting has no further effect.

Clock gate, BIST and test mode
------------------------------

The marker's gate (``clock_gate``, test enable on ``scan_enable``) opens for
the reset, for anything inside the marker, for ``sorted_valid`` and
``clear_request``, and for BIST. A BIST read reports four edges after its
request, so the gate stays open for four cycles after the last
``bist_enable``.

BIST drives all four ``sram_table`` wrappers alike. With ``bist_select`` high
the wrapper's input registers take the BIST request instead of the
functional one. ``bist_write`` 1 goes to the write port, 0 to the read port,
and ``bist_data`` is repeated over all 64 bits. ``bist_compare`` given with
a read in cycle ``t`` is delayed to meet the read word in ``t + 3``, and
``bist_fail[w]`` pulses in ``t + 4`` if any bit differs.

In test mode both enables of every register file are held low, and the
wrapper's output register loads its input registers folded into one word in
place of the macro output. The word is the write-data register XORed with the
low bits below, so scan capture sees no unknown values and the macro's input
cone is observed.

=========  =========================
bits       input register
=========  =========================
[0]        write enable
[1]        read enable
[8:2]      read address
[15:9]     write address
=========  =========================

Size and timing
---------------

The figures come from a quick synthesis with Yosys (ASAP7 RVT, SS Liberty,
the OpenROAD flow's speed script for ABC), and from OpenSTA on that netlist with a
1000 ps clock. The register files have a typical-corner Liberty only, so the
figures that touch them are estimates.

==================  ======  =====  ====================  =====================
module              cells   flops  other                 worst register path
==================  ======  =====  ====================  =====================
``duplicate_mark``  8,405   1,800  4 register files,     731 ps
                                   1 ICG
``record_output``   1,435   336                          607 ps
==================  ======  =====  ====================  =====================

The cell count of ``duplicate_mark`` includes the four wrappers, the register
files and the gate. The worst register path was measured after fanout
buffering in OpenROAD (``repair_design`` on a rough placement, wires not
counted). The bare netlist has nets with more than a hundred loads, such as
the load enables of the 128-bit input and slice registers, and plain STA on
it reports paths of up to 1.76 ns that buffering removes. The longest
buffered path is the way merge of stage 4, from the comparison results to the
matched index. The writes into the index FIFO follow at 714 ps. The figures
move by about 30 ps from one synthesis to the next.

Verification
------------

``tb/unit/duplicate_mark_tb.sv`` drives ``duplicate_mark`` and
``record_output`` together and checks both streams, the status pulses and the
BIST fail bits against a sequential model of the table. It covers the
leftmost and tie rules, aliasing, orientation as part of the signature,
replacement, every bypass distance through random gaps, long back-pressure on
both outputs and on ``duplicate_out`` alone, clears between jobs and in
mid-traffic, a core reset in mid-job followed by the same job, a one-cycle
reset, BIST and the test-mode word.

====================================  ========================================
run                                   result
====================================  ========================================
Icarus 13                             BENCH PASS, about 20,000 cycles
Verilator 5, five seeds               BENCH PASS each
throughput, outputs always ready      one record a cycle (1,168 items in
                                      1,168 cycles)
sweep after reset                     input held for exactly 128 cycles
hand-made mutants of the RTL          18 of 18 fail the bench
====================================  ========================================

The unit bench has not been run on a netlist. In the full block the marker
is covered by the top-level bench (see *Shofar-SMD verification*).
