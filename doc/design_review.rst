Shofar-SMD design review
========================

The plan was reviewed before design work, against the requirements alone, by
working concrete cases through it: areas and track counts against the
floorplan, budgets across boundaries and corners, the clock and power plans,
and the design's own hazards. Each finding below comes with a failing case,
and its fix is part of the design described in *Shofar-SMD specification*. No
requirement was eased. Findings R1 to R13 are on the plan as first written,
and S1 to S4 on the ring, duplicate and pairing rules added to it
afterwards. Bench runs are named by their plusarg (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 300-record bucket at ``K = 8`` has no run for leaves 4 to 7 in the
       last group of pass 1. A run's end travels on its last record, so the
       root waits forever on its right input. At ``K`` of 4 to 7 even a
       full bucket has an empty run (512 is 7 x 73 + 1).
     - serious
     - ``leaf_fetch`` sends a flag-only end-of-run token to each leaf that has
       no run in a group, and a merge node takes the token as the end of that
       input's run.
     - ``+test=bucket_sizes``
   * - R2
     - With ingest idle the binner's functional clock gate is closed. A core
       reset then never reaches a fill counter left at 5, because the scan
       flops reset only through D, and the next job's bucket goes out with
       five records of the last one.
     - serious
     - The synchronized reset is ORed into the enable of every functional
       clock gate.
     - ``+test=core_reset``
   * - R3
     - A write to the BIST start bit is accepted and the core is reset before
       it acknowledges. After the release the core still sees the request
       high and starts BIST on fresh registers, while the ring reports
       success.
     - serious
     - Four-phase handshake. The ring side drops a pending request with
       CORE_RESET as soon as its synchronized core-in-reset flag sets, and
       after its reset the core takes no request until it has seen the
       request low.
     - ``+test=ring_handshake``
   * - R4
     - 18 bumps, nine per rail, feed about 3 W/mm2 over 40,300 um2, which is
       19 mA a VDD bump and 3.4 times the kit's reference case. That case
       read 1.3%, so a reference-style grid would drop about 4.4% against the
       2.4% limit at the peak, and the table macros reach 14 W/mm2 locally.
     - serious
     - M8 and M9 form a dense power-only mesh with via arrays under each
       pad, M5 to M7 are sized from an early static analysis on the
       floorplan, the design budget is 2.0%, and the table macros are spread
       apart.
     - The run record *Early static IR analysis*, then sign-off IR for the
       ``func`` and ``shift`` loads
   * - R5
     - A flush leaves a beat with one kept record in the middle of a bucket.
       Writing both sort-buffer macros on each beat leaves a stale record at
       that place and shifts the rest, so an old record is sorted and
       emitted and the last one is lost.
     - moderate
     - ``bucket_load`` counts records rather than beats and keeps an odd
       record in a carry register.
     - ``+test=bucket_sizes``
   * - R6
     - A 2-bit ``tkeep`` on a 256-bit stream is not AXI4-Stream. A standard
       DMA port that reads ``tkeep = 01`` keeps one byte of a record.
     - moderate
     - ``tkeep[31:0]`` on both 256-bit streams. A record counts only with all
       16 of its bits set, and a partly kept record is discarded.
     - ``+test=bucket_sizes``
   * - R7
     - With port budgets only in capture, ``channel_out_data`` is driven by
       scan flops in shift with no output delay, and ``scan_out`` is driven on
       ``core_clk`` in func with none. The constrained check fails in shift,
       func and bist.
     - moderate
     - All ports are constrained in all modes, the functional ports on
       ``test_clk`` in both test modes and the scan ports on ``core_clk`` in
       func and bist.
     - ``signoff run --early`` in every mode, in CI
   * - R8
     - In capture the ports count from the mean ``test_clk`` arrival over
       about 14,000 core flops, whose tree is 150 to 200 ps longer than the
       ring's. The ring ports then miss the 125 ps port skew bar.
     - moderate
     - A generated clock on the ring mux output in test modes, with the ring
       ports' tester budgets on it.
     - Sign-off timing in capture mode
   * - R9
     - After a core reset the host sends the same job again. Each group's
       best record hits its own stale table entry, ties with itself and is
       emitted as a duplicate. At power-up the valid bits are random.
     - moderate
     - The marker sweeps the 128 sets clear after each core reset and holds
       its input until the sweep ends. The ring clear command stays for use
       between jobs.
     - ``+test=core_reset``, and the gate-level runs from all ones
   * - R10
     - BIST started with records staged loses the records accepted
       meanwhile, and March leaves patterns that a later burst sends as
       records. With the BIST select held by case analysis, its paths to the
       wrapper multiplexers are never timed.
     - moderate
     - BIST starts only when the block is idle (otherwise REFUSED), both input
       ``tready`` signals stay low while it runs, the select changes only with
       all SRAM enables low, the buffer state is invalid until the next core
       reset, and func mode times the BIST paths.
     - ``+test=bist``
   * - R11
     - An uncleared phase counter is unknown in four-state simulation and
       arbitrary on the tester. The first shift then goes to an unknown group
       and ``scan_in`` is sampled in the wrong window.
     - moderate
     - The counter is cleared while ``scan_enable`` is low, the first shift
       edge goes to group 0, and *Shofar-SMD specification*, section Scan,
       gives each group's window at its scan ports.
     - The scan shift simulation on the final netlist, which starts from an
       unknown state
   * - R12
     - With the staging logic west of the 2x2 macro block, about 2,080 wires
       must cross the left column on M6, which has 1,462 tracks there. A
       2,016-wire split-point bus from the south centre finds about 1,236
       free horizontal tracks under the staging block once the pass-through
       has its 528.
     - moderate
     - The staging data path sits in the channel that the staging macros
       face, and the split points live in ``bucket_map``, loaded over a narrow
       port.
     - Global route with no overflow, with its congestion map kept in a run
       record
   * - R13
     - A core reset at beat 100 of a bucket turns the remaining 156 beats into
       a new bucket, a bucket without ``tlast`` wraps the 8-bit buffer
       address, and a ``stage_out`` burst cut by the reset leaves the DMA with
       an open packet.
     - moderate
     - The DMA's stream side shares ``core_rst_n``, so both streams restart at
       a packet boundary. ``bucket_load`` drops a bucket of more than 512
       records through its ``tlast`` and sets the oversize status bit.
     - ``+test=core_reset`` with the bench's DMA model reset too, and
       ``+test=bucket_sizes`` with a 513-record bucket
   * - S1
     - A core reset shorter than a ring period, falling between two ring
       edges, is never seen by the ring side. A request that was crossing is
       neither dropped nor answered, and the ring handshake hangs.
     - serious
     - The ring side's core-in-reset flag comes from ``core_rst_n`` through a
       ``reset_sync`` on ``ring_clk`` and a ``sync_bit``. The ``reset_sync``
       sets at once, so any core reset is seen for at least one ring cycle.
     - ``+test=core_reset`` with a 1 ns pulse, and ``+test=ring_handshake``
   * - S2
     - A second ring request that arrives while one is crossing into the core
       has nowhere to go, so it is lost or overwrites the first.
     - moderate
     - The node serves one request at a time and answers the others BUSY from
       a response queue of four.
     - ``+test=ring_handshake``
   * - S3
     - When a bucket has no losers the duplicate stream has no beat to carry
       ``tlast``, so the packet for that bucket can't be ended.
     - moderate
     - ``duplicate_out_tkeep[3:0]`` is added, and each bucket ends with a beat
       that has ``tkeep`` zero and ``tlast`` set.
     - ``+test=duplicates`` and ``+test=bucket_sizes``
   * - S4
     - When both mates have the same unclipped 5' position and the same
       orientation, no rule on position and orientation can choose one, so the
       pair is looked up twice or not at all.
     - moderate
     - Bit 0 of the record index is the read's number within its pair, and
       only read 0 is looked up.
     - ``+test=duplicates``

Findings of the first whole sign-off
------------------------------------

The first whole sign-off pass (run record *Full pass b5bbbee*) was read
against the same requirements, class by class. Each finding is traced to its
cause, and its fix goes into the flow or the sign-off configuration, not the
frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - F1
     - Setup -634 ps at SS in func and bist, from ``scan_enable`` into the
       shift-group gate enables. The port is static there, but the func
       constraints left it free and the configuration gave it a 0.5 ns
       budget.
     - serious
     - func and bist hold ``scan_enable`` low by case analysis, the budget is
       gone, and capture times the whole distribution against ``test_clk``.
       ``scan_enable`` has a buffer tree of its own, one per shift group.
     - Run record *scan_enable held low in func and bist*, with the path
       report through a group gate, then sign-off timing in every mode
   * - F2
     - The flow repaired against func alone, so the -140 ps of hold in shift
       and capture at the ring crossings was never seen.
     - serious
     - A repair pass for each test mode at each corner after the tree, func
       read and repaired again last, test modes read after global route.
     - ``flow/mode_repair.tcl``, its figures in ``reports/4_cts_modes.txt``
   * - F3
     - ``core_clk`` skew 283 ps, 137 ps under one gate, mixed Vt in the tree,
       12 clock pins over 60 ps of slew at TT.
     - serious
     - One LVT buffer on the whole tree, gates LVT, every branch balanced at
       both corners after the tree (``flow/clock_balance.tcl``). The global
       router routes a leaf as a signal from M2 up, so a leaf whose
       registers read over the clock slew limit at TT is routed again on M4
       to M7 in a window cut from the routed block (``flow/eco_clock.tcl``).
     - The project's clock figures and sign-off's clocks check; run record
       *Clock-leaf ECO*
   * - F4
     - 218 pins over the slew limit, 79 FF hold misses, because the ECO's
       repair did not run.
     - serious
     - Repair after global route, and again in the ECO on extracted
       parasitics. The insert-and-reroute ECO still restarts the detailed
       route over the whole block on this OpenROAD, so the ECO now repairs by
       threshold-voltage swaps alone, which change no wire. In the third pass
       that met hold everywhere, but 62 slew violations at SS stayed, on
       weak drivers that the global-route repair passed on its estimate. The
       global route now splits and sizes the nets that its repair leaves,
       and the swap ECO swaps slew drivers one flavour a round for up to two
       rounds; sign-off's electrical check passed on the sixth pass after
       the rounds (18ff268).
     - Run records *ECO stage* and *Closure pass 51a24dd*, then sign-off's
       electrical and slack checks
   * - F5
     - Two M4 spacing markers where a staging macro's lowest pin sits 60 nm
       above the macro stacked under it.
     - moderate
     - A 2 um gap between stacked macros, held by the floorplan check.
     - Floorplan check in CI, sign-off routing
   * - F6
     - The functional IR load rested on the fakeram Liberty's 26.9 mW, not
       the specification's 68 mW.
     - moderate
     - ``macro_mw`` in the functional load.
     - Sign-off IR for the ``func`` load
   * - F7
     - Nothing showed that a capture sees no unknown value from the SRAMs.
     - moderate
     - A four-state capture simulation on the final netlist.
     - ``make check-capture-x``
