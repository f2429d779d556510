Scan stitching, clock tree and global route bring-up, 2026-12-20
================================================================

The stages after placement (flow/scan_stitch.tcl, flow/cts.tcl,
flow/global_route.tcl) were brought up on the database of placement run 1
(RTL of 5053996), the only placed database when the work began. The results
below are therefore for the older RTL, whose placed worst setup slack was
-71.0 ps, and not for 5dcfe82. Every figure rests on the typical-only SRAM
views and on placement parasitics, so each is an estimate. The runs used 6
threads.

Scan chains
-----------

The stitch put the 14,789 flip-flops of that database into 16 chains by
location: chains 0 to 14 hold 949 or 950 ``clk`` flip-flops each, and chain
15 holds the 141 ``cfg_clk`` flip-flops. After the clock tree the chains were
reordered by clock leaf. The floorplan check's chain item passed on the
stitched database (``PASS chains: 14789 flops in 16 chains``) and failed on a
copy with two SI pins swapped. The scan shift simulation (tests/scan/run.sh,
Icarus with the kit's cell models) shifted 256 bits through each of the 16
chains of the stitched netlist and passed, and failed with ``--swap``, which
trades the scan inputs of two flip-flops in a copy of the netlist
(``SCAN FAIL: 260 errors``).

Clock tree
----------

The SRAM clock pins were taken off the clock net before the tree was built
and hung on the register tree after it. The tree builder saw one clock net
per stage clock gate, 25 gated nets with 96 to 2,088 sinks beside 2,233
ungated registers, and balanced them poorly:

=============================  ==========  ==========
Figure at 4_2_cts              clk         cfg_clk
=============================  ==========  ==========
Insertion delay, least         218.8 ps    37.1 ps
Insertion delay, most          447.7 ps    82.0 ps
Setup skew (report)            222.1 ps    36.8 ps
=============================  ==========  ==========

The latest leaf is ``u_block_ram0/u_macro/clk``, one of the SRAM clock pins,
at 447.7 ps.

=====================================  ============  ===========
Timing at 4_2_cts                      Before repair After repair
=====================================  ============  ===========
Worst setup slack at SS                -133.1 ps     -58.6 ps
Total negative setup slack             -            -14.79 ns
Worst hold slack at FF                 -99.3 ps      +6.5 ps
Hold buffers inserted                  -             10,362
Design area, macros included           -             29,867 um2 (52%)
=====================================  ============  ===========

Before repair, 2,872 endpoints missed hold, the worst a scan input
(``idle$_SDFF_PN0_/SI``, -99.3 ps), and the repair spent 10,362 buffers on
them. The 222 ps of skew in ``clk`` is three times the worst setup miss at
placement. The setup paths after the tree were not read in detail.

Global route
------------

Global routing of the tree's database finished with no overflow on any
layer, 24.7% of the resources used and 1,240,123 um of wire::

    M2             1160219        463142           39.92%             0 /  0 /  0
    M3             1554792        564843           36.33%             0 /  0 /  0
    M4             1197250        322660           26.95%             0 /  0 /  0
    M5             1296582        206574           15.93%             0 /  0 /  0
    M6              945246        168812           17.86%             0 /  0 /  0
    M7              957596         28739            3.00%             0 /  0 /  0
    Total          7111685       1754770           24.67%             0 /  0 /  0

At global route, repair_timing started from -121.9 ps of setup slack. After
the setup and hold repairs, which added 2,001 hold buffers, the stage saved
its database with these figures at global-route parasitics:

=====================================  ==================
Figure at 5_1_global_route             Value
=====================================  ==================
Worst setup slack at SS                -68.8 ps
Total negative setup slack             -22.42 ns
Worst hold slack at FF                 +8.5 ps
Design area, macros included           30,048 um2 (53%)
Antenna violations                     0
=====================================  ==================

Next
----

The skew of the gated clock nets must come down before routing: the clock
gates should be placed near the root and the tree balanced across gated and
ungated leaves, and the SRAM clock pins hung on leaves of matching latency.
The stages must then be run again on the database of 5dcfe82. Detailed
routing, fill, GDS and the whole sign-off run did not run in this session.
