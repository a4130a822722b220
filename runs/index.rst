Runs
====

One row per run that decided something. Slack is at SS with 5% OCV and the
specification's uncertainty, in the func mode unless noted, and rests on the
fakeram views for every path that touches an SRAM, so those figures are
estimates. A double dash marks a figure that the run did not produce.

==============================  ==========  ==========  ============  =========  ========  =====  ================  ======================
run                             stage       WNS (ps)    TNS (ps)      hold (ps)  overflow  DRC    cell area (um2)   record
==============================  ==========  ==========  ============  =========  ========  =====  ================  ======================
first synthesis, K = 8          synthesis   --          --            --         --        --     13,900            `First synthesis`_
synthesis, K = 4                synthesis   --          --            --         --        --     11,300            `First synthesis`_
early IR, first grid            floorplan   --          --            --         --        --     --                `Early static IR`_
placement, K = 4                placement   -26.6       -134.1        +10.8      --        --     12,663            `Placement at K = 4`_
placement, scan_enable free     placement   -66.2       -31,400       +10.7      --        --     --                `Clock tree`_
clock tree                      CTS         -150.5      -17,600       +24.3      --        --     --                `Clock tree`_
global route                    GRT         -171.2      -19,700       +17.5      0         --     --                `Clock tree`_
detailed route                  DRT         --          --            --         0         --     --                `Detailed route`_
placement, 2fef320              placement   -61.9       -1,036        +11.0      --        --     --                `Placement 2fef320`_
clock tree, 2fef320             CTS         -252.2      -32,800       +11.4      --        --     --                `Clock tree 2fef320`_
global route, 2fef320           GRT         -323.0      -24,600       +11.9      0         --     --                `Clock tree 2fef320`_
detailed route, 2fef320         DRT         --          --            --         0         2      --                `Detailed route 2fef320`_
ECO, 2fef320                    ECO         --          --            --         --        --     --                `Detailed route 2fef320`_
placement, 4942da7              placement   -40.5       --            +10.8      --        --     --                `Detailed route 2fef320`_
clock tree, 4942da7             CTS         -230.9 [1]  --            --         --        --     --                `Detailed route 2fef320`_
clock tree, b5bbbee             CTS         -99.4       -23,459       +9.9       --        --     --                `Full pass b5bbbee`_
global route, b5bbbee           GRT         -101.8      -2,671        -10.1      0         --     --                `Full pass b5bbbee`_
detailed route, b5bbbee         DRT         -88.8 [2]   -3,099 [2]    -30.9 [2]  0         2      --                `Full pass b5bbbee`_
ECO, b5bbbee                    ECO         -148.2 [3]  -7,850 [3]    -11.9 [3]  --        --     --                `Full pass b5bbbee`_
sign-off func, b5bbbee          final       -634        -43,530       -140       --        2      14,216            `Full pass b5bbbee`_
clock tree, e02a0c6             CTS         -21.1       -848          +7.7       --        --     --                `Full pass b5bbbee`_
global route, e02a0c6           GRT         -57.7       -215          +4.0       0         --     --                `Full pass b5bbbee`_
placement, dee010a              placement   -32.2       -3,804        +10.9      --        --     --                `Closure pass dee010a`_
clock tree, 8030bf3             CTS         -80.6       -3,426        +6.9       --        --     --                `Closure pass dee010a`_
mode passes, dee010a            CTS         -36.8       -2,850        -4.1       --        --     --                `Closure pass dee010a`_
global route, dee010a           GRT         +3.6        0             +10.0      0         --     --                `Closure pass dee010a`_
mode passes, 71f3285            CTS         -38.3       -4,005        +10.0      --        --     --                `Closure pass dee010a`_
global route, 71f3285           GRT         -8.1        -58           +4.8       0         --     --                `Closure pass dee010a`_
ECO, 49a1623 routed copy        ECO         +3.0 [4]    0 [4]         -16.8 [4]  --        --     --                `ECO stage`_
placement, 51a24dd              placement   -33.4       -2,640        +11.4      --        --     --                `Closure pass 51a24dd`_
clock tree, 51a24dd             CTS         -48.4       -2,986        +4.1       --        --     --                `Closure pass 51a24dd`_
mode passes, 51a24dd            CTS         -20.0       -821          +10.0      --        --     --                `Closure pass 51a24dd`_
global route, 51a24dd           GRT         -10.5       -10.5         +6.8       0         --     --                `Closure pass 51a24dd`_
detailed route, 51a24dd         DRT         --          --            --         0         0      --                `Closure pass 51a24dd`_
swap ECO, e4136b1               ECO         +3.6 [5]    0 [5]         +7.0 [5]   --        --     --                `Closure pass 51a24dd`_
sign-off, e4136b1               final       met [6]     0             met [6]    --        0      --                `Closure pass 51a24dd`_
placement, a9206cb              placement   -66.1       -13,404       +11.4      --        --     --                `Closure pass 87c4299`_
mode passes, a9206cb            CTS         -36.6       -6,606        +10.0      --        --     --                `Closure pass 87c4299`_
global route, a9206cb [7]       GRT         -62.4       -3,356        --         0         --     --                `Closure pass 87c4299`_
placement, 87c4299              placement   +1.0        0             +11.1      --        --     --                `Closure pass 87c4299`_
mode passes, 87c4299            CTS         -23.8       -32           +6.6       --        --     --                `Closure pass 87c4299`_
global route, 87c4299 [8]       GRT         -41.8       -86           -3.5       0         --     --                `Closure pass 87c4299`_
global route, ce1e183           GRT         -4.2        -4.2          -1.8       0         --     --                `Closure pass 87c4299`_
global route, b51204d           GRT         -4.2        -4.2          -1.8       0         --     --                `Closure pass 87c4299`_
detailed route, b51204d [9]     DRT         --          --            --         0         83     --                `Closure pass 87c4299`_
global route, mild setting      GRT         +5.1        0             -22.1      0         --     --                `Fifth pass 26bd94a`_
global route, 26bd94a           GRT         -7.2        -7.2          -1.8       0         --     --                `Fifth pass 26bd94a`_
detailed route, 26bd94a         DRT         -14.9 [2]   -156 [2]      -38.7 [2]  0         0      --                `Fifth pass 26bd94a`_
swap ECO, 26bd94a               ECO         -30.5 [5]   -2,205 [5]    +5.4 [5]   --        --     --                `Fifth pass 26bd94a`_
sizing ECO, 26bd94a [10]        ECO         +6.9        0             --         --        --     --                `ECO stage`_
sign-off, 26bd94a [11]          final       -29.0       -1,986        +5.4       --        0      14,493            `Sign-off 26bd94a`_
global route, SDC read again    GRT         +5.0        0             +10.0      0         --     --                `Sign-off 26bd94a`_
global route, 39cc281 [12]      GRT         +12.2       0             +10.0      0         --     --                `Sixth pass`_
global route, a4851c4           GRT         -1.2        -3.0          +5.2       0         --     --                `Sixth pass`_
global route, 725b1fc           GRT         +15.8       0             +9.7       0         --     --                `Sixth pass`_
detailed route, 725b1fc         DRT         -14.9 [2]   -14.9 [2]     -56.5 [2]  0         0      --                `Sixth pass`_
swap ECO, 725b1fc               ECO         +2.7 [5]    0 [5]         +6.5 [5]   --        --     --                `Sixth pass`_
sign-off, 725b1fc [13]          final       +2.5        0             +6.5       --        0      14,480            `Release 1.0`_
sign-off, 18ff268 [14]          final       +2.5        0             +6.5       --        0      --                `Sixth pass`_
clock-leaf ECO, c56019a [15]    ECO         +2.7 [5]    0 [5]         +6.5 [5]   --        0      --                `Clock-leaf ECO`_
sign-off, c56019a [16]          final       +2.5        0             +6.5       --        0      14,480            `Release 1.1`_
clean rebuild, abbf0b0 [17]     final       +2.5        0             +6.5       0         0      14,480            `Clean rebuild`_
placement, 7f0b888              placement   -9.1        -24.7         +17.2      --        --     --                `Reset and BIST mend`_
mode passes, 7f0b888            CTS         -19.9       -19.9         +7.0       --        --     --                `Reset and BIST mend`_
global route, 2ef2d05           GRT         -5.5        -5.5          +0.7       0         --     --                `Reset and BIST mend`_
detailed route, 2ef2d05 [18]    DRT         --          --            --         0         50     --                `Reset and BIST mend`_
mode passes, 8e058ca            CTS         -20.0       -20.0         +7.0       --        --     --                `Reset and BIST mend`_
global route, 8e058ca           GRT         -37.0       -37.0         +10.0      0         --     --                `Reset and BIST mend`_
detailed route, 8e058ca [19]    DRT         --          --            --         0         89     --                `Reset and BIST mend`_
global route, d84441b           GRT         -3.8        -3.8          +4.1       0         --     --                `Reset and BIST mend`_
detailed route, d84441b         DRT         +12.9 [2]   0 [2]         -34.5 [2]  0         0      --                `Reset and BIST mend`_
swap ECO, d84441b               ECO         +3.4 [5]    0 [5]         +7.4 [5]   --        --     --                `Reset and BIST mend`_
sign-off, 9b3f32c [20]          final       +1.1        0             +1.9       --        0      14,440            `Reset and BIST mend`_
==============================  ==========  ==========  ============  =========  ========  =====  ================  ======================

.. _First synthesis: first_synthesis.rst
.. _Early static IR: early_ir.rst
.. _Placement at K = 4: placement.rst
.. _Clock tree: clock_tree_and_global_route.rst
.. _Detailed route: detailed_route_pin_access.rst
.. _Placement 2fef320: placement_2fef320.rst
.. _Clock tree 2fef320: clock_tree_2fef320.rst
.. _Detailed route 2fef320: detailed_route_2fef320.rst
.. _Full pass b5bbbee: full_pass_b5bbbee.rst
.. _Closure pass dee010a: closure_dee010a.rst
.. _ECO stage: eco_stage.rst
.. _Closure pass 51a24dd: closure_51a24dd.rst
.. _Closure pass 87c4299: closure_87c4299.rst
.. _Fifth pass 26bd94a: closure_26bd94a.rst
.. _Sign-off 26bd94a: signoff_26bd94a.rst
.. _Sixth pass: sixth_pass_39cc281.rst
.. _Release 1.0: release_1_0.rst
.. _Clock-leaf ECO: clock_leaf_eco.rst
.. _Release 1.1: release_1_1.rst
.. _Clean rebuild: clean_build_abbf0b0.rst
.. _Reset and BIST mend: reset_bist_mend.rst
.. _Release 1.2: release_1_2.rst

[1] before the tree stage's repair; the ECO of 2fef320 failed on its own SPEF (STA-1670).
[2] placement parasitics on the routed database.
[3] extracted, before the ECO's repair; the ECO stopped (a crash, then a detailed route that restarted over the whole block).
[4] after repair on extracted parasitics, with estimates for the new nets; the detailed route that must follow was stopped, not incremental.
[5] extracted, read in a session of its own after the swaps; hold is the worst of func at FF.
[6] sign-off's slack check in every mode at SS, TT and FF; its only failure was a pending row with nothing left under it.
[7] synthesis with the arrays read as memories; stopped during the repair, which had been stuck at this figure for 600 iterations.
[8] after one repair and the incremental route of its nets; stopped before detailed route, and the step gained a second repair (ce1e183).
[9] the fourth pass rebuilt from a clean checkout; router markers after eleven passes (3 h 56 min), the route not yet ended at the time of the record.
[10] SS alone, after sizing 13 cells, on the extracted wires of the routed layout, with the SDC read before the SPEF (so not sign-off's port reference); the route of the 31 changed nets stopped on DRT-1231 in five tries, so the database was not used.
[11] sign-off's slack check, the worst of every mode at SS, TT and FF: setup in func and bist at SS, hold at FF.
[12] far clock leaves moved to their registers; not routed, since core_clk's spread rose to 86.7 ps on the placement estimate.
[13] SIGNOFF OPEN for both loads: setup and hold met in every mode and corner; open are 8 slew pins at SS (320.8 ps) and 5 clock pins at TT (61.9 ps).
[14] the swap ECO with two rounds of slew swaps on the routed database of 725b1fc; SIGNOFF OPEN for both loads, clocks the only open check (5 pins at 61.9 ps at TT), electrical passing.
[15] one clock leaf routed again on M4 to M7 in a window (0 router markers there), then the swap ECO; figures from the swap ECO's closing read, the leaf's registers at 22.1 ps of clock slew at TT.
[16] SIGNOFF PASS for both loads, every own check passing; release 1.1.
[17] release 1.1 built by make -j3 signoff from a clean checkout into an empty folder in 6 h 39 min; SIGNOFF PASS for both loads (lock not applicable there), every own check passing, the final DEF byte-identical to the release's.
[18] router markers after its eighth pass; the run was stopped with the session during the ninth pass, which had 17 markers left at 80% of its tiles, 5 h 6 min into the route.
[19] router markers after its fifth pass (2 h 53 min); stopped at the start of the sixth, most markers on the split-point root nets, whose non-default rule d84441b takes off.
[20] the third layout run of the mended RTL (flow d84441b and 41de7a7); SIGNOFF OPEN for both loads, size the only check not passed (its pending row), every own check passing; hold is the worst of every mode, capture at FF; release 1.2 (`Release 1.2`_).

Records that belong to no single row: `scan_enable held low`_ (the case in
func, its path reports and the buffer tree) and `Worst paths dee010a`_ (each
mode's worst paths after global route of the second pass).

.. _scan_enable held low: scan_enable_case.rst
.. _Worst paths dee010a: worst_paths_dee010a.rst

Commit names in the records of the second pass (8030bf3, dee010a, 71f3285,
d0dfaa8, c38f622, b9c5de7, 22d1f2f, 00a325d, 1b70cfa, 18fa933) name commits
of a working history that was not kept. The same files were committed again
as cd11a63 to 51a24dd, as they stood at the end of that history, and the
third pass is built from those.
