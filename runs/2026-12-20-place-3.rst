Placement run 3, 2026-12-20
===========================

Run 3 took commit 5dcfe82 from synthesis through detailed placement with the
committed flow at 8 threads. Its synthesis, floorplan and global placement
are those of the clean-clone CI rehearsal of the same commit, which ``make``
found current by their hashes, and detailed placement, the floorplan check
and the picture ran in the project's own build folder. A run of the same RTL
and scripts at 4 threads gave the same figures.

The RTL differs from run 1 in the front half only. Block gather looks up the
next lane group's controls a cycle ahead and keeps one copy of each wide
select per 34-bit slice and per lane, and triangle setup keeps per-axis
copies of scale, bias and their digits. Synthesis had chained buffers of
about ten loads a stage on selects with up to 2,000 loads, and the worst of
them ended at 1,230 ps. The copies are marked to keep, because synthesis
merges equal registers.

Timing is with ideal clocks and placement parasitics, and the SRAM views are
typical only, so every figure is an estimate.

Results
-------

=========================================  ==================  ==================
Figure at 3_3_place                        Run 1 (5053996)     Run 3 (5dcfe82)
=========================================  ==================  ==================
Worst setup slack at SS                    -71.0 ps            -0.7 ps
Total negative slack at SS                 -18.08 ns           -0.0007 ns
Endpoints missing setup                    100 or more         1
Worst hold slack at FF                     -10.1 ps            -10.3 ps
Cells                                      110,794             111,764
SLVT share                                 26.4%               20.7%
Cell area after synthesis                  14,349 um2          14,493 um2
Design area, macros included               28,608 um2          28,637 um2
Die (um)                                   305.262 x 190.620   306.018 x 191.160
=========================================  ==================  ==================

Run 1 had the flow of that time, before the SLVT and scan-loop fixes of run 2.

The one endpoint that misses setup is reached by the core reset, through
about 800 ps of buffered wire from the reset synchronizer across the block.
It is reset distribution, not logic depth, and the clock tree stage repairs
it with the rest::

    u_core_reset/rst_n_out$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)      72.0
    u_core_reset/_07_/Y (INVx4_ASAP7_75t_SL)                         98.2
    load_slew1341/Y (BUFx16f_ASAP7_75t_L)                           241.8
    u_triangle_setup/wire1175/Y (BUFx16f_ASAP7_75t_L)               466.2
    ...
    u_triangle_setup/levels_done[6]$_SDFFE_PP0P_/D                  859.7
                                                                     -0.7   slack (VIOLATED)

The next endpoints are within 1.3 to 1.9 ps (``record_valid``, ``span[5]``
and ``edge_j`` in triangle setup).

Floorplan check
---------------

``make check-floorplan`` passed every item on run 3's placement, among them
the outline (306.018 x 191.160 um, ratio 1.601), 47.00% utilization at the
floorplan, no cell, row or M1 to M4 wire in the keep-out, 894 pins on their
edges and layers, every macro in its planned orientation and band, 20.7%
SLVT, and 14,927 scan flip-flops with every SE pin on ``scan_en``. The chains
were skipped, with the printed reason that they are not stitched yet. The
damaged copy failed on its six damaged items, as it must.

Cells of run 3
--------------

===================================  ======
Unit                                 Cells
===================================  ======
block_gather                         25,454
triangle_setup                       18,928
cluster_packer                       14,139
vertex lanes 0 to 3                  33,576
record_decoder                        6,916
cluster_streamer                      6,590
triangle_assembler                    2,404
top level (port and repair buffers)   1,990
other units                           1,767
**total**                            111,764
===================================  ======

.. image:: place.png

Not checked
-----------

Hold is not repaired at this stage, and nothing here has a clock tree,
routing or extracted parasitics.
