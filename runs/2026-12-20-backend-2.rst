Back-end run 2, 2026-12-20
==========================

Back-end run 2 took the committed RTL and flow of 5dcfe82 from synthesis to
GDS on a new machine, at 8 threads, with the clock-tree and SRAM-clock changes
described below. Synthesis, the floorplan and placement repeated placement
run 3 exactly (worst setup slack -0.7 ps, 111,764 cells, 20.7% SLVT). Every
figure rests on the typical-only SRAM views, so the timing figures are
estimates.

Clock tree
----------

The skew of 222 ps that back-end run 1 reported was not a skew between
registers. ``report_clock_latency`` takes its least latency from the fast
corner and its greatest from the slow one, and ``report_clock_skew`` pairs a
register with a clock gate's CLK pin, which the tree drives about 200 ps
ahead of the gate's own registers. The latencies were therefore read at
each clock pin and grouped by clock gate (probe on the built tree, not
committed):

=====================================  ============  ============
Register clock pins of ``clk``          SS            FF
=====================================  ============  ============
Least latency                          401.0 ps      222.9 ps
Greatest latency                       490.9 ps      278.8 ps
Means of the 34 groups                 414 to 480    231 to 266
SRAM clock pins                        458 to 488    258 to 278
=====================================  ============  ============

The tree builder already balances the gated branches: it puts the 33 clock
gates on a tree of their own and delays the root of the ungated registers by
seven buffers (``delaybuf_30_clk`` to ``delaybuf_36_clk``). The largest gates
(``u_cluster_packer/u_stage_gate`` with 2,088 registers, ``u_block_gather/u_vector_gate``
with 1,020) are clocked about 160 ps before their registers, and that is
the time their enable paths lose. ``-balance_levels`` is obsolete in this
OpenROAD and changed nothing.

The SRAM clock pins were hung on copies of the nearest register leaf buffer
as before, but each copy now stands beside its leaf buffer, so the wire to
the SRAM loads the copy alone. The SRAMs are clocked 458 to 488 ps at SS,
inside the registers' range. In run 1 an SRAM pin was the latest clock pin of
the block.

=================================  ============  ============
Figure at 4_2_cts                   Before repair After repair
=================================  ============  ============
Worst setup slack at SS             -161.6 ps     +1.7 ps
Worst hold slack at FF              -99.4 ps      +7.3 ps
Hold buffers inserted               -             11,614
Cells                               114,107       125,873
Design area, macros included        -             29,983 um2 (52%)
=================================  ============  ============

The worst setup path before repair was the enable of
``u_block_gather/u_vector_gate`` (-161.6 ps), driven through an INVx1 of 200
ps. The 2,732 hold misses before repair were
mostly scan inputs (the worst ``u_record_decoder/block_written[3]/SI``) and
SRAM write data, which is why the hold repair added 11,614 buffers.

Global route
------------

Global routing finished with no overflow on any layer, 20.4% of the
resources used and 1,065,897 um of wire, against 24.7% and 1,240,123 um in
run 1::

    M2             1163970        429339           36.89%             0 /  0 /  0
    M3             1564837        494087           31.57%             0 /  0 /  0
    M4             1203174        230773           19.18%             0 /  0 /  0
    M5             1305015        153209           11.74%             0 /  0 /  0
    M6              950339        118263           12.44%             0 /  0 /  0
    M7              961526         32524            3.38%             0 /  0 /  0
    Total          7148861       1458195           20.40%             0 /  0 /  0

On the routed wires, repair_design buffered 60 nets for slew, setup repair
started from -48.7 ps (``u_triangle_setup/levels_done[3]``, the core reset's
distribution again) and reached +10.0 ps, and hold repair added 544 buffers
for 477 endpoints.

=================================  ============  ============
Figure at 5_1_global_route          Run 1         Run 2
=================================  ============  ============
Worst setup slack at SS             -68.8 ps      +1.8 ps
Total negative setup slack          -22.42 ns     0
Worst hold slack at FF              +8.5 ps       +2.3 ps
Design area, macros included        30,048 um2    30,056 um2 (52%)
Antenna violations                  0             0
Stage time                          -             55 min
=================================  ============  ============

Detailed route
--------------

Detailed routing on M2 to M7 started from the global route's guides. Its
first pass took 58 minutes at 8 threads and a peak of 41.2 GB, and left
42,813 violations, most of them on M2::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    403      0    253      0    111      0      7      0
    EOL                  0      0   2771      0    541      0    215      0     44      0      2      0      0
    Metal Spacing      115      0   1126      0   2092      0    267      0    167      0      9      0      0
    Recheck             21      0   6003      0   3784      0    956      0    162      0     24      0      1
    Short                0      2   3956    109    935     28    384     43    339     21     85      0      3
    eolKeepOut           0      0  14247      0   1864      0   1012      0    701      0      9      0      0

The wire was 863,146 um with 1,409,008 vias. The next two passes were
slow, and the router then converged:

=========  ==========  ============  ===========
Pass       Violations  Time          Peak memory
=========  ==========  ============  ===========
1          42,813      58 min        41.2 GB
2          7,310       65 min        44.0 GB
3          5,617       42 min        44.0 GB
4          379         25 min        44.0 GB
5          48          3 min         44.0 GB
6 to 11    5, then 4   8 min         44.0 GB
=========  ==========  ============  ===========

Four violations stayed through the stubborn-tile passes, and the router was
still repeating them, with up to 64 passes allowed, when the run was left at
about 3 h 40 min, to land within the session. No routed database was
written, so fill, the final views, the GDS, the whole sign-off run, the scan
simulation of the final netlist and the floorplan check of the final
database did not run. The next run limits the passes and clears the last
violations by an ECO stage on the routed database.

The global route used a layer adjustment of 0.25, half the flow's default of
0.5, so it planned each gcell with three quarters of its tracks where the
flow's default plans with half. The router met most of its violations on M2
(end-of-line keep-out, shorts and spacing), where the cell pins crowd. This is
the likely cause of the slow first passes, not a proven one. The next run
raises the adjustment on M2 and M3, and judges it at global route by the layer
usage and overflow before detailed routing starts. Detailed routing should not
take more threads, because 8 threads already needed 44 GB of the machine's 47,
and a 16 GB swap file was added by hand while it ran.

Checks on the global-route database
-----------------------------------

With detailed routing unfinished, the project's own checks ran on the
global-route database and its netlist. ``make check-floorplan
CHECK_STAGE=5_1_global_route`` passed every item and failed on the damaged
copy, as it must::

    PASS slvt_share: 23965 of 126670 cells SLVT, 18.9%
    PASS scan_flops: 14927 scan flip-flops, 0 other registers
    PASS scan_enable: 0 SE pins not on scan_en
    PASS chains: 14927 flops in 16 chains

The scan shift simulation (tests/scan/run.sh, with ``NETLIST`` set to the
netlist written from 5_1_global_route and the chains of 4_2_cts) shifted 256
bits through each of the 16 chains, of 985, 986 and 141 flip-flops, and
passed. With ``--swap``, which trades the scan inputs of two flip-flops of
chains 1 and 2 in a copy of that netlist, it failed (``SCAN FAIL: 260
errors``). The keep-out wire item saw only the global route's pins and grid, not
detailed wires.

Sign-off of the netlist before routing
--------------------------------------

The sign-off configuration names its database as ``build/flow/$stage.odb``,
so the logic checks could run on earlier stages with ``-D stage=NAME``:

=====================  ==================  ========  =============================================
Checks                 Stage               Verdict   Tool's line
=====================  ==================  ========  =============================================
structure              4_1_scan_stitch     PASS      7 of 7 items passed (18 unread inputs listed)
crossings              4_1_scan_stitch     PASS      7 of 7 items passed
equiv                  4_2_cts             PASS      6 of 6 items passed, 215 s
gatesim                4_2_cts             PASS      24 of 24 items passed, 877 s
rtl                    4_2_cts             FAIL      4 of 6 items passed, 1210 s
=====================  ==================  ========  =============================================

The first crossings run failed with 88 unlisted crossings and gave drafts,
from which the two handshakes, the two resets and the held data were listed.
The rtl check failed on registers and macro inputs::

    fail registers: 2442 of 14997 registers' next states differ from the RTL
    fail macros: 428 of 1911 macro inputs differ from the RTL
    note: 244 registers of the RTL have no partner
    note: 205 registers of the final netlist have no partner

The final netlist equals the synthesized one (equiv), and gatesim passes on
both, so the unpaired registers most likely come from synthesis and the
check's own reading of the RTL merging equal registers and recoding state
registers differently (``u_block_gather.lead`` and ``u_cluster_packer.stage[1][100]``
exist only in the netlist, ``u_cluster_packer.stage[5][84]`` only in the
RTL). Synthesis that keeps register names is the next step.
