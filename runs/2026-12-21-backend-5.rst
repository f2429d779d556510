Back-end run 5, 2026-12-21
==========================

Back-end run 5 starts from the stitched database of back-end run 4 (the
same RTL, synthesis, floorplan and placement) and builds the clock tree
with the gates at its leaves (runs/2026-12-21-clock-tree.rst), with the
scripts of 8fdd59e, at 8 threads. It reached the global route. Every timing
figure rests on the typical-only SRAM views, so it is an estimate.

=====================  ==========  ==============================================================
Stage                  Time        Result
=====================  ==========  ==============================================================
Clock tree             14 min      setup +10.4 ps, hold +3.5 ps, 2,756 hold buffers, 1,821 gate
                                   copies and 231 leaf buffers
Global route           51 min      no overflow, setup +25.0 ps, hold +10.0 ps, 111 more hold
                                   buffers (302 in run 4)
Detailed route         stopped     after its first pass (35,231 violations in 45 min)
=====================  ==========  ==============================================================

The global route holds the same wire by layer as run 4's (M2 322,410, M3
392,550, M4 324,852, M5 234,779 of demand), and its repairs found 370 slew
violations (392 buffers), 508 setup endpoints and 111 hold endpoints. The
clock report on the global route::

    clock clk SS insertion 316.4..447.2 ps skew 130.8 ps, FF insertion 205.6..298.2 ps skew 92.7 ps
    2867 hold buffers among 26303 buffers and inverters off the clock nets

The skew over registers alone is 70 ps at SS (377 to 447 ps), and the SRAMs
stand 85 ps ahead of the registers' mean.

Detailed routing started beside run 4's and reached 40% of its first pass in
13 minutes with 7,605 violations, about as run 4 had at the same point. The
two routers together then took 41 of the 47 GB, so run 5's was stopped. It
started again once run 4's had ended, and its first pass left 35,231
violations in 44 min 39 s, against 35,524 in 49 min 6 s in run 4, with the
same mix (11,697 end-of-line keep-outs on M2)::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Recheck             32      0   6118      0   3863      0   1281      0    246      0     37      0      5
    Short                0      2   2176     39    333     14    609     52    529     32    111      1     13
    eolKeepOut           0      0  11697      0    607      0    703      0   1093      0     30      0      0

The 5,300 buffers fewer therefore do not ease the router: its first pass is
set by pin access on M2 in the densest rows. The route was stopped after the
first pass to leave the machine to the CI rehearsal. Detailed routing, the
ECO, the final stage and ``signoff`` of run 5 are the next work.
