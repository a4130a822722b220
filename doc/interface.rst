Shofar-SMD interface
====================

This document gives everything that can be seen at the ports and through the
ring registers of ``shofar_smd``. A testbench and a reference model can be
written from it alone. Behaviour inside the block is described in
*Shofar-SMD specification*.

All streams follow AXI4-Stream: a beat transfers on a rising edge of its clock
when ``tvalid`` and ``tready`` are both high, a source never withdraws or
changes a beat that it has offered, and ``tready`` may depend on nothing but
registered state. Every stream port is on ``core_clk`` except the ring, which
is on ``ring_clk``.

Record format
-------------

A record is 128 bits. Every record on ``record_in``, ``stage_out``,
``bucket_in`` and ``sorted_out`` uses this format, and the block never changes
a record's bits.

========  ==========================  ======================================
bits      field                       meaning
========  ==========================  ======================================
[31:0]    ``key``                     genome-linear coordinate, unsigned
[45:32]   ``own_offset``              own unclipped 5' position minus key,
                                      two's complement
[77:46]   ``mate_position``           mate's unclipped 5' position, unsigned
[78]      ``own_reverse``             own orientation, 1 = reverse strand
[79]      ``mate_reverse``            mate's orientation, 1 = reverse strand
[95:80]   ``quality``                 summed base quality of the pair,
                                      unsigned
[127:96]  ``index``                   record index; bit 0 is the read's
                                      number within its pair (0 or 1)
========  ==========================  ======================================

The own unclipped 5' position is ``own_position = key + sign_extend(own_offset)``,
computed modulo 2^32.

Ports
-----

=========================  =====  =====  ======================================
port                       dir    width  use
=========================  =====  =====  ======================================
``core_clk``               in     1      core clock, 1.0 GHz
``ring_clk``               in     1      ring clock, 100 MHz, asynchronous
``test_clk``               in     1      scan clock, 400 MHz, test modes only
``core_rst_n``             in     1      core reset, active low, asynchronous
``ring_rst_n``             in     1      ring reset, active low, asynchronous
``record_in_tdata``        in     128    one record
``record_in_tvalid``       in     1
``record_in_tlast``        in     1      last record of a job (starts a flush)
``record_in_tready``       out    1
``stage_out_tdata``        out    256    two records, first in [127:0]
``stage_out_tvalid``       out    1
``stage_out_tready``       in     1
``stage_out_tlast``        out    1      last beat of a burst
``stage_out_tdest``        out    6      bucket number
``stage_out_tkeep``        out    32     byte enables
``bucket_in_tdata``        in     256    two records, first in [127:0]
``bucket_in_tvalid``       in     1
``bucket_in_tready``       out    1
``bucket_in_tlast``        in     1      last beat of a bucket
``bucket_in_tkeep``        in     32     byte enables
``sorted_out_tdata``       out    128    one record
``sorted_out_tvalid``      out    1
``sorted_out_tready``      in     1
``sorted_out_tlast``       out    1      last record of a bucket
``duplicate_out_tdata``    out    32     index of a duplicate record
``duplicate_out_tvalid``   out    1
``duplicate_out_tready``   in     1
``duplicate_out_tlast``    out    1      end of a bucket
``duplicate_out_tkeep``    out    4      all ones for an index, zero for the
                                         end-of-bucket beat
``channel_in_data``        in     512    memory channel read data
``channel_in_side``        in     16     memory channel sideband
``channel_out_data``       out    512    ``channel_in_data`` two cycles later
``channel_out_side``       out    16     ``channel_in_side`` two cycles later
``ring_in_valid``          in     1
``ring_in_data``           in     32
``ring_out_valid``         out    1
``ring_out_data``          out    32
``ring_node_id``           in     4      strapped ring address
``test_mode``              in     1      0 in function and memory BIST
``scan_enable``            in     1      0 in function and capture
``scan_in``                in     16     one bit per scan chain
``scan_out``               out    16     one bit per scan chain
=========================  =====  =====  ======================================

Pass-through
------------

``channel_out_data`` and ``channel_out_side`` show the values that
``channel_in_data`` and ``channel_in_side`` had exactly two ``core_clk`` edges
earlier. The path has no reset and no enable, so it keeps running through a
core reset and shows whatever the inputs carried.

Record ingest and binning
-------------------------

``record_in`` takes one record a cycle. The bucket of a record is the number of
split points that are less than or equal to its key::

    bucket = count of i in 0..62 with key >= split[i]      (unsigned compare)

With ascending split points, bucket ``b`` holds keys from ``split[b-1]`` to
``split[b] - 1``. The split points reset to ``split[i] = (i + 1) * 2^26``, which
spreads uniform keys evenly over the 64 buckets. Split points should only be
written while the block is idle. A record accepted before the write's
response may be binned with either the old or the new value, even if it was
accepted before the write was sent. Every record accepted after the response
uses the new value.

Each bucket collects up to eight records. The record that fills a bucket sends
it out as a burst of four beats on ``stage_out``:

======  ========================  ========================
beat    ``tdata[127:0]``          ``tdata[255:128]``
======  ========================  ========================
0       first record              second record
1       third record              fourth record
2       fifth record              sixth record
3       seventh record            eighth record
======  ========================  ========================

Records are numbered in the order that ``record_in`` accepted them. Each beat
of a burst has ``tdest`` set to the bucket number and ``tkeep`` all ones, and
beat 3 has ``tlast``. The bucket is then empty again.

A flush sends every bucket that holds one to seven records. A bucket of ``n``
records goes out as ``ceil(n / 2)`` beats in the layout above, with ``tlast``
on the last beat. When ``n`` is odd the last beat has ``tkeep = 32'h0000FFFF``
and its upper 128 bits are undefined. A flush starts in two ways:

* ``record_in_tlast`` on an accepted record. That record is binned first.
* A write of bit 0 of the ``CONTROL`` register.

A flush that is requested while another one runs is merged into it.

Ordering rules on ``stage_out``:

* Bursts of full buckets leave in the order in which their eighth records were
  accepted.
* A flush waits until every record accepted before it has been binned and every
  full burst that those records caused has left. It then sends the partial
  buckets in ascending bucket order, and only then does ``record_in_tready``
  rise again.
* ``record_in_tready`` is low from the acceptance of a record with ``tlast``,
  or from a flush write, until the flush ends.

While ``stage_out_tready`` stays high and the keys are uniform, ``record_in``
accepts at least 98 records in 100 cycles.

Bucket loading and sorting
--------------------------

A bucket comes back on ``bucket_in`` as the beats from the first beat after a
``tlast`` (or after a core reset) through the next beat with ``tlast``. The
lower record of a beat comes first. A record counts only when all 16 of its
``tkeep`` bits are set. A record with some but not all of its bits set is
discarded, and so is a record with none set. A beat can therefore carry two,
one or no records, anywhere in the bucket, and the kept records are packed
together in arrival order. A bucket in which no beat keeps a record is an
empty bucket.

A bucket of up to 512 records is sorted by ``key``, ascending. Records with
equal keys leave in the order in which they arrived, so the sort is stable.
A bucket of 513 or more records is dropped whole: nothing of it appears on
either output, the ``OVERSIZE`` counter increments and status bit 6 is set.
Buckets leave ``sorted_out`` in the order in which they were loaded.

``sorted_out`` carries every record of a bucket once, with ``tlast`` on the
last record. An empty bucket produces no beat on ``sorted_out``.

The block holds two sort buffers. The next bucket loads into the free buffer
while the last merge pass of the bucket before it streams out, and
``bucket_in_tready`` is low during the earlier passes. Every bucket
takes the same number of merge passes, ``ceil(log_K 512)`` where ``K`` is the
number of merge ways in the ``PARAMS`` register. With every output ready, a
stream of full buckets leaves at no more than 538 cycles per pass, which is
2,690 cycles a bucket at ``K = 4``.

Duplicate marking
-----------------

Every record leaving on ``sorted_out`` is also seen, in the same order, by the
duplicate marker. A record is looked up only if it is the leftmost mate of its
pair. With ``p = own_position`` and ``q = mate_position``:

* ``p < q``: looked up;
* ``p > q``: not looked up;
* ``p == q`` and ``own_reverse != mate_reverse``: looked up when
  ``own_reverse`` is 0;
* ``p == q`` and ``own_reverse == mate_reverse``: looked up when ``index[0]``
  is 0.

The signature of a looked-up record is the 66-bit value
``s = {mate_reverse, own_reverse, q, p}`` (``p`` in bits [31:0]). It is folded
to 22 bits::

    h = s[21:0] ^ s[43:22] ^ s[65:44]
    set = h[6:0]
    tag = h[21:7]

Two records with the same ``set`` and ``tag`` belong to the same group, so
signatures that differ but fold to the same 22 bits are treated as duplicates
of each other. This aliasing is part of the function and the reference model
keeps it.

The table has 128 sets of four ways. Each way holds a valid bit, a 15-bit tag,
the best quality seen and that record's index. Each set also has a two-bit
fill pointer. For a looked-up record with quality ``Q`` and index ``I``:

* Hit (a valid way with the same tag). If ``Q`` is greater than the stored
  quality, the way takes ``Q`` and ``I`` and the stored index is emitted.
  Otherwise ``I`` is emitted. Equal quality keeps the earlier record.
* Miss. The way named by the set's fill pointer takes the record, valid, and
  the pointer advances by one, modulo 4. If that way was valid, the
  ``REPLACEMENTS`` counter increments. Because the pointers start at zero when
  the table is cleared, this replaces the way that was filled first.

The result is exactly that of handling each looked-up record completely before
the next. Each emitted index is a beat on ``duplicate_out`` with
``tkeep = 4'hF`` and ``tlast = 0``, in the order of the records that caused
them. After the last record of each bucket, and for an empty bucket too, one
beat with ``tkeep = 4'h0``, ``tdata = 0`` and ``tlast = 1`` marks the end of the
bucket. A dropped oversize bucket has no such beat.

``sorted_out`` and ``duplicate_out`` come from one pipeline. Holding either
one stops the other within a few beats, so their consumers must take beats
from both as they come.

The table is not cleared between buckets, so groups can span buckets. It is
cleared after every core reset and by bit 1 of ``CONTROL``. A clear waits for
the records already in the marker, then takes 128 cycles, during which
``sorted_out`` and ``duplicate_out`` carry nothing new. Issue the clear
command only between jobs, with both outputs idle. A clear issued while records
flow takes effect at a record boundary that the host can't choose.

Ring
----

The ring carries packets of two 32-bit words on consecutive ``ring_clk``
cycles, with ``ring_in_valid`` (or ``ring_out_valid``) high for both. The first
word is the header, the second the data.

=========  ============  ==============================================
bits       field         meaning
=========  ============  ==============================================
[31:28]    destination   node that the packet is for
[27:24]    source        node that sent it
[23:22]    kind          0 read request, 1 write request,
                         2 read response, 3 write response
[21:19]    status        responses only, see below; 0 in requests
[18:8]     reserved      0
[7:0]      address       register word address
=========  ============  ==============================================

The data word is the write data in a write request and the read data in a read
response, and 0 otherwise.

Every packet whose destination equals ``ring_node_id`` leaves the ring at this
node. A request is served, and a response is dropped, since this node sends no
requests of its own. A response goes back with the request's source as destination, ``ring_node_id``
as source, the request's address, and kind 2 or 3. Every other packet is
forwarded unchanged to ``ring_out``, two ``ring_clk`` cycles after it arrived,
in arrival order. Responses are sent only between forwarded packets and never
split one.

======  ==============  ===================================================
status  name            when
======  ==============  ===================================================
0       OK              done
1       CORE_RESET      the core is in reset, or was reset before it
                        answered
2       BUSY            another request to this node is still being served
3       BAD_ADDRESS     no such register, or a write to a read-only one
4       REFUSED         a command that the block can't take now
======  ==============  ===================================================

The node serves one request at a time. A request that arrives while another is
being served is answered at once with BUSY and is not executed. The node keeps
up to four responses waiting to be sent. A request that arrives with four
waiting is dropped without a response. A host that waits for each answer never
sees this.

Registers
---------

Registers are 32 bits and live in the core domain. Unlisted addresses answer
BAD_ADDRESS. Reserved bits read 0 and writes to them are ignored.

=======  ================  ====  ============================================
address  name              type  contents
=======  ================  ====  ============================================
0x00     ``IDENT``         RO    32'h5348_4D01
0x01     ``PARAMS``        RO    [3:0] K, [7:4] merge passes a bucket,
                                 [15:8] buckets (64)
0x02     ``CONTROL``       WO    [0] flush, [1] clear duplicate table,
                                 [2] start memory BIST, [3] clear status
                                 bit 6; reads 0
0x03     ``STATUS``        RO    [0] idle, [1] flush running, [2] table
                                 clear running, [3] BIST running, [4] BIST
                                 done, low while BIST runs, [5] BIST failed,
                                 low while BIST runs, [6] oversize bucket
                                 seen
0x04     ``BIST_RESULT``   RO    [11:0] fail per macro: [3:0] staging,
                                 [7:4] sort buffers, [11:8] table;
                                 [16] done
0x05     ``REPLACEMENTS``  RO    table replacements of a valid way
0x06     ``OVERSIZE``      RO    buckets dropped for size
0x07     ``DUPLICATES``    RO    indices for ``duplicate_out``, counted as
                                 each enters its two-entry output buffer, so
                                 up to two ahead of the beats taken
0x08     ``BUCKETS``       RO    buckets sorted, empty ones included
0x09     ``RECORDS``       RO    records accepted on ``record_in``
0x40+i   ``SPLIT[i]``      RW    split point i, i = 0 to 62
=======  ================  ====  ============================================

Counters wrap at 2^32 and clear on a core reset. A write to ``CONTROL`` is
taken whole or refused whole. With several bits set it does each of them,
except that a BIST start together with a flush or a clear is REFUSED. A
refused write does nothing, bit 3 included. The block is idle
(``STATUS[0]``) when no record is staged or in flight, no bucket is held in a
sort buffer, the duplicate marker is empty, neither ``record_in_tvalid``
nor ``bucket_in_tvalid`` is high, and no flush, table clear (the sweep after a
core reset included) or BIST runs.

A BIST start is REFUSED unless the block is idle, and the block is not idle
while BIST runs. From a BIST start until the next core reset,
``record_in_tready`` and ``bucket_in_tready`` stay low. While BIST runs,
flush and clear commands are REFUSED and ``BIST_RESULT`` shows the previous
result. BIST runs March C- on all twelve SRAMs and then sets
``BIST_RESULT[16]``. It leaves the staging and sort contents undefined, so a
core reset must follow before new traffic.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
inside the block on its own clock.

A core reset alone clears all core state: staged records, buckets held for
sorting, the duplicate table (a 128-cycle sweep follows the release),
split points, counters and the BIST result. While the core is in reset,
from the fall of ``core_rst_n`` on, ``record_in_tready``,
``bucket_in_tready``, ``stage_out_tvalid``, ``sorted_out_tvalid`` and
``duplicate_out_tvalid`` are low. The
pass-through keeps running. The ring node keeps forwarding and answers every
request with CORE_RESET. A request that was being served when the core reset
began gets CORE_RESET and is not replayed after the reset. A core reset of any
length, however short, is seen by the ring side.

The ``bucket_in`` source must be reset with the core, so that the first beat
after a core reset starts a bucket. A ``stage_out`` burst cut by a core
reset is not finished. The consumers of ``sorted_out`` and ``duplicate_out``
must be reset with the core as well. A bucket cut by a core reset is not
finished on either stream.

A ring reset alone clears the ring node's waiting responses and its pending
request. The forwarding stages have no reset and keep forwarding through it.
Sorting and binning carry on. A request that was being served may or may not
have taken effect and gets no response. A request that arrives while
``ring_rst_n`` is low is dropped without a response.

The ring side learns of a core reset through a synchronizer, so the
CORE_RESET answers begin two to three ``ring_clk`` edges after
``core_rst_n`` falls and end four edges after it rises. A response that
leaves within that window around a core reset may carry either OK or
CORE_RESET. After a core reset the core side takes no request until the
ring side has seen the reset end and the request is low, so no request is
ever run twice.

Inside the block each reset ends on the second rising edge of its own clock
after the reset input rises. A source may offer a beat, or a ring packet,
from the first cycle after the reset input rises. A beat is accepted once,
on the first edge at which its port's ready is high, and never lost, and a
ring request that arrives in that first cycle is served.

Test ports
----------

With ``test_mode`` low, ``scan_enable`` must be low and ``scan_out`` has no
meaning. Scan operation is described in *Shofar-SMD specification*, section
Scan.
