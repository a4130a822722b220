Shofar-SMD verification
=======================

The block is checked by one self-checking testbench, ``shofar_smd_tb`` in
``tb/shofar_smd_tb.sv``, which instantiates ``shofar_smd`` as ``dut`` and
drives only its ports. It was written from *Shofar-SMD interface* and
*Shofar-SMD specification*, not from the RTL. Every output stream is compared against a reference
model, ``model/shofar_model.sv``, which is a SystemVerilog package of classes
that the bench calls as beats are accepted. The bench uses no DPI, writes no
files and reads none, and overrides no parameter.

Reference model
---------------

The model works at the level of accepted beats, so it needs no notion of
cycles. It has three parts.

===================  ========================================================
class                what it models
===================  ========================================================
``binner_model``     split points, bucket of a key, the eight-record burst
                     layout on ``stage_out`` and the flush order (ascending
                     buckets, ``tkeep = 32'h0000FFFF`` on an odd last beat)
``bucket_model``     ``bucket_in`` packing (a record counts only with all 16
                     keep bits set), the 512-record limit, the stable sort
                     by key, the end-of-bucket beat and the counters
``duplicate_model``  leftmost-mate rule, the 22-bit fold, 128 sets of four
                     ways with a fill pointer per set, the quality rule and
                     the ``REPLACEMENTS`` and ``DUPLICATES`` counts
===================  ========================================================

The table is handled one record at a time, which is the result that the
interface document requires of the pipelined marker. Tag aliasing is kept
on purpose. Two signatures that differ only in bit 0 and bit 22 of ``p``
fold to the same 22 bits and are marked as one group, exactly as the
hardware must do.

The model has its own test, ``tb/model_selftest.sv``, with cases worked out
by hand (the fold of ``p = 5, q = 9`` is ``22'h2405``, five groups on set 5
replace the first-filled way, a loader bucket of mixed beats packs to five
records, and so on). It is run on its own, outside the sign-off bench::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal \
      --top-module model_selftest model/shofar_model.sv tb/model_selftest.sv
    obj_dir/Vmodel_selftest        # last line SELFTEST PASS

It was seen to fail (eight errors) with the sort's tie rule inverted and
with the fill pointer frozen.

How the bench checks
--------------------

Each rule below is applied in every run unless the run table says
otherwise. A run passes when its last line is ``BENCH PASS``. Any broken
rule prints an ``ERROR`` line with the time and the values seen and
expected, and the run ends with ``BENCH FAIL``. A watchdog ends a run that
has not finished after 400 us of simulated time.

==========================  ================================================
check                       rule
==========================  ================================================
``stage_out``               every accepted beat equals the model's next
                            beat in ``tdest``, ``tkeep``, ``tlast`` and every
                            byte whose ``tkeep`` bit is set. A beat with
                            nothing expected is an error.
flush order                 no record is accepted on ``record_in`` while a
                            beat of a flush is still expected, and the
                            partial bursts follow every full burst caused
                            by earlier records
``sorted_out``              every record and ``tlast`` equal the model's,
                            in order
``duplicate_out``           every index, ``tkeep`` and ``tlast`` equal the
                            model's, including ``tdata = 0`` on the end beat
stream stability            a beat offered with ``tready`` low is offered
                            again unchanged on the next edge
reset                       after three ``core_clk`` edges of core reset,
                            ``record_in_tready``, ``bucket_in_tready`` and
                            the three output ``tvalid`` are low
pass-through                on every edge, ``channel_out_*`` equals
                            ``channel_in_*`` as sampled two edges earlier,
                            also through a core reset
ring responses              one response per request, addressed to the
                            bench node, with the request's address, kind 2
                            or 3, zero reserved bits and zero data for a
                            write or an error
ring forwarding             every packet for another node leaves unchanged,
                            in order, sampled exactly two ``ring_clk`` edges
                            after the edge that took it in, also during a
                            ring reset. No packet for this node leaves.
drain                       at the end of each step every expected beat has
                            been seen within a cycle limit
one-bucket run              in the workload run, 48 records of one bucket
                            offered back to back are taken on consecutive
                            edges, and each burst's first beat is taken
                            exactly ten cycles after its eighth record, as
                            in *Shofar-SMD binner*, section Worked example
out-of-order split points   in the registers run, every record leaves in the
                            bucket that counts the split points at or below
                            its key, under three maps whose points rise out
                            of order inside each group of seven. The model
                            must give the count that the map was built for,
                            and every group must see all eight hit patterns
                            on its points 0 to 2 and on 3 to 5.
==========================  ================================================

A flush started by a ``CONTROL`` write reaches the core at a time that the
bench cannot see, so the model places it where the first beat of a partial
burst appears. This is exact because ``record_in_tready`` stays low from the
write until the flush ends. A ``CONTROL`` flush that sends nothing while the
model holds partial buckets is an error.

Outputs are not judged before the first reset has acted, because
gate-level runs start from random and all-ones states. Handshakes on an
edge at which ``core_rst_n`` is low are ignored, and the model is cleared
when the reset is asserted, since the block drops all core state.

Clocks
------

``core_clk`` takes its period from ``+period_ns`` (1.0 ns in sign-off).
``ring_clk`` runs at 10.0 ns, with a phase to ``core_clk`` drawn from the
run's name and seed, so every run crosses the two domains at another
offset. The random run uses 10.03 ns, which sweeps the phase during the
run. ``test_clk`` runs at 2.5 ns in the shift run only, with the other two
clocks stopped. The ring node is strapped to node 5 and the bench is node 0.

Runs
----

The runs are the plusargs entries of the bench in ``design.json``. Every
run but ``shift_load`` starts with both resets asserted, releases the ring
and then the core, and waits for the 128-cycle table sweep. The last
column names the findings of *Shofar-SMD design review* or the rules of the
interface that a run covers.

==================  ==================================================  =================
run                 drives and checks                                   covers
==================  ==================================================  =================
``workload``        Six bursts of one bucket back to back, then a       throughput,
                    first job of 3,072 records that fills six buckets   ingest rate,
                    to exactly 512. While the DMA model sends these     bursts read at
                    back, a second job of 6,000 uniform keys is         issue,
                    binned. All outputs are ready and the               pass-through,
                    pass-through toggles half its bits every cycle.     functional power
                    Prints the figures below.                           load
``backpressure``    Long (up to 120 cycles) and random stalls on        stream rules
                    ``stage_out``, then on ``sorted_out`` and
                    ``duplicate_out`` while the next job is binned.
                    Records come from few pair groups, so duplicates
                    are frequent. Then short stalls on ``stage_out``
                    with keys from four buckets, and with uniform
                    keys.
``bucket_sizes``    Buckets of 0 (a null beat with ``tlast``), 1, 7,    R1, R5, R6, R13
                    9, 300, 511, 512 and 513 records with many equal
                    keys. The 513-record bucket is dropped, sets
                    ``OVERSIZE`` and ``STATUS[6]``, a refused
                    ``CONTROL`` write leaves the bit set and
                    ``CONTROL[3]`` clears it. Then buckets of mixed
                    beats (one record, none, or half a record kept),
                    one-record beats at start, middle and end, and a
                    bucket made by the binner from a flushed partial
                    burst and two full bursts.
``flush``           A ``tlast`` flush with records queued right behind  flush rules
                    it, a ``CONTROL`` flush while records flow,
                    buckets of one to seven records, a one-record
                    flush and a ``CONTROL`` flush with nothing staged.
                    Three buckets holding partial bursts are then
                    sorted.
``duplicates``      The leftmost rule for p < q, p > q and p == q       duplicate rules
                    (orientations and ``index[0]``), higher, equal and
                    lower quality, a tag alias, five groups on one set
                    (``REPLACEMENTS``), one group returning after one,
                    two and three records among other groups of its
                    set, a bucket with no loser, an empty bucket and a
                    table clear between jobs.
``core_reset``      A core reset in mid-traffic with the DMA model      R2, R9, R13,
                    reset too, then the same buckets again. A reset     reset rules
                    while idle with buckets partly filled, and a flush
                    after it. A reset in mid-bucket on ``bucket_in``.
                    A 1 ns reset pulse between ring edges with a read
                    in service. Beats offered on both inputs, with all
                    outputs ready, in the first cycle after release.
                    Then ``reset_offer``: ten core resets that fall
                    between edges while a ``stage_out`` burst is
                    offered, held 300 ns or ended before the next
                    edge, with the five stream controls checked low
                    at the fall and at every edge after it.
``ring_reset``      A ring reset with packets in flight while records   reset rules
                    and buckets flow. Packets for other nodes go on
                    being forwarded during the reset, a request that
                    arrives then gets no response, and results and
                    counters are unchanged. A request in the first
                    ring cycle after release is served. A request cut
                    by a ring reset gets no response.
``ring_handshake``  A core reset at each of eight steps of a BIST       R3, ring rules
                    start, a split-point write and a split-point read.
                    The answer is OK or CORE_RESET, because both are
                    allowed near a core reset, but BIST never starts,
                    no write takes effect after the reset and an OK
                    read returns the value from before it. A second
                    request behind the first is BUSY and not executed.
                    BAD_ADDRESS for six unused addresses and for
                    writes to every read-only register. Random packets
                    for other nodes, back to back and with gaps,
                    around requests to this node, and responses
                    addressed to this node, which are removed.
``registers``       Every register at reset, keys on both sides of      register map
                    each reset split point, all 63 split points
                    written to a non-uniform map and read back, then
                    records binned by that map (keys at, just below
                    and just above each split point, and keys that
                    share its upper 16 or 24 bits). Then 600 uniform
                    keys under a random map, three maps that rise
                    out of order inside each group of seven, the
                    reset map written back, and every counter.
``bist``            BIST start REFUSED with records staged, and         R10
                    refused whole together with a flush or a clear.
                    Started when idle, after which beats offered on
                    both inputs are never taken until the core reset,
                    and flush and clear are REFUSED. It ends with no
                    fail bits, and a core reset and checked traffic
                    follow. Then ``bist_twice``: two runs by the host
                    procedure without a core reset, every poll before
                    the end reading ``STATUS[4]`` and ``[5]`` low and
                    done coming at least 2,560 cycles after the
                    start.
``shift_load``      ``test_mode`` and ``scan_enable`` high and random   shift power load
                    ``scan_in`` for 3,000 ``test_clk`` cycles after a
                    short reset. Only a clean finish is checked.
``random``          Thirty random steps (uniform and grouped jobs,      all stream rules
                    flushes, synthetic buckets, DMA returns, table
                    clears) under random stalls and input gaps, seed
                    3.
==================  ==================================================  =================

The block's ``K`` is read from ``PARAMS``. At ``K = 4`` the 512-record
bucket also covers the empty runs of design review finding R1.

Figures
-------

The workload run prints four figures for sign-off.

=====================  =====================================================
figure                 how it is measured
=====================  =====================================================
``bucket_cycles``      mean ``core_clk`` cycles between the last records of
                       successive buckets, over buckets 2 to 6 of the six
                       512-record buckets
``merge_passes``       ``PARAMS[7:4]`` read over the ring
``ingest_pct``         records accepted per 100 cycles in which
                       ``record_in_tvalid`` and ``stage_out_tready`` are
                       high, over the 6,000 uniform keys of the second job
``channel_latency``    the delay in edges at which ``channel_out`` matched
                       ``channel_in`` on every edge of the run
=====================  =====================================================

Checking the checks
-------------------

Every check above was seen to fail. For this, the design was built
unchanged under a wrapper that forces one fault at its ports, chosen at run
time: a wrong ``tkeep`` on a half beat, a wrong ``tdest``, one flipped
record bit, a missing ``tlast`` on either output, a wrong ``tkeep`` on an
index, one sorted record lost, a third pass-through stage, a flipped bit in
a forwarded packet, ``record_in_tready`` high in reset, a beat changed under
back-pressure, a wrong ring status, a corrupted ``bucket_in`` record, a
wrong index and a record taken during a flush. Each fault failed at least
one run, and most failed several, while the unchanged design passed every
run.
The wrapper is a local build aid and is not kept with the bench.

The one-bucket rule was seen to fail on a build of the RTL in which no
burst is read at issue. There one record of every burst after the first
waited two extra cycles, and every burst left 12 cycles after its eighth
record.

The out-of-order check was seen to fail on the sign-off mutant of the bucket
map that holds the ``b & c`` term of one full adder's carry at 0. That adder
counts split points 38 to 40, so a key at or above points 39 and 40 but below
38 counts two hits short. The first out-of-order map sets those two hits
without the third, and the registers run failed with 17 errors, the first of
them bucket 23 sent as two beats where one was expected. None of the earlier
maps of the run sets those two hits without the third. The ascending ones
give only runs of hits from point 0 up, and under the random map none of
the 600 keys falls where they do.

Limits
------

The bench cannot see inside the block, so a few rules are checked only
through their effects. The table sweep after a reset is seen as a fresh
run's duplicates, not as the sweep itself. The CORE_RESET window of the ring
side is not measured, since either answer is allowed near a core reset. The
limit of four waiting ring responses is not exercised. Neither is a
``CONTROL`` flush that reaches the core while another flush is running. The
interface merges it into the running flush, but the bench can't see when the
write reaches the core. Scan chains are not checked by the shift run,
because they are stitched after placement, and memory BIST is run only on
the fakeram simulation models, which never fail.

The reset monitor that runs in every test checks the five stream controls
only from the third ``core_clk`` edge after ``core_rst_n`` falls. Only
``reset_offer`` checks them at the fall and at each edge after it, so a
reset in any other test is checked from its third edge on. ``bist_twice``
can't tell its two runs apart by their result, because the bench has no way
to plant a fault that only the second run meets. It checks ``STATUS[4]``
and ``[5]`` at every poll and the time until done instead.

Nor can the bench see a BIST address that reaches a staging macro
permuted, for example with one bit inverted. March C- gives the same result
under any fixed reordering of a macro's words, because its first element
writes every word before any read and each later read sees the word that
BIST wrote last. A complete run leaves every word at zero in any order.
After a run cut by a core reset the words can differ, but the binner writes
each staging word before it reads it, so none of them reaches
``stage_out``, not even in the undefined upper half of a flush beat. The
difference shows only in test mode, where each wrapper's read register
holds a copy of its input registers, BIST address included, and that copy
flows on into the staging data path. The interface defines no stream
output in test mode, so the bench has nothing to compare it with, and only
scan capture on the netlist observes it.
