Placement, 2026-12-20
=====================

Two runs took the block from synthesis through detailed placement with
``make place`` at 8 threads. Run 1 started at 01:24 from the RTL of commit
5053996 and the flow as it stood then. Run 2 started at 02:18, after the flow
changes below. Its RTL was the working tree of that time, which held the
packer, streamer and triangle assembler edits that cab26ba committed later and
uncommitted edits of block_gather.sv and triangle_setup.sv. Synthesis
therefore gave 14,622 um2 of cells in run 2 against 14,349 in run 1, and the
two runs compare the flows only roughly.

All timing is with ideal clocks and placement parasitics, and the SRAM views
are typical only, so every timing figure here is an estimate.

Results
-------

=========================================  ==================  ==================
Figure at 3_3_place                        Run 1               Run 2
=========================================  ==================  ==================
Worst setup slack at SS                    -71.0 ps            -12.8 ps
Worst functional setup slack at SS         -36.8 ps            -12.8 ps
Total negative slack at SS                 -18.08 ns           -0.029 ns
Endpoints missing setup                    100 or more         6
Worst hold slack at FF                     -10.1 ps            -10.3 ps
Cells                                      110,794             113,989
SLVT share                                 26.4%               21.4%
Cell area                                  16,111 um2          16,306 um2
Design area, macros included               28,608 um2 (50%)    28,802 um2 (50%)
Buffers on SI nets                         58                  0
Global placement stage                     13 min              16 min
Detailed placement stage                   24 min              9 min
=========================================  ==================  ==================

SLVT share
----------

Run 1 ended with 26.4% of its cells SLVT, over the specification's 25%.
Synthesis gave 23.9%, and repair_timing raised it with 4,428 Vt swaps.
The detailed placement now marks every SLVT cell dont_use before the repair,
so the repair sizes and swaps into LVT and RVT only. Run 2 ended at 21.4%,
and the floorplan check holds the share from now on (``slvt_share``).

Scan loops
----------

The worst path of run 1 was not functional. Until the chains are stitched,
every SI takes its own flop's QN, and repair_timing treated that pin as one
more load on a critical net. It strung 39 buffers in front of one SI::

       4    3.4   48.4   72.6   72.6 v u_block_gather/group_count[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
       1    0.9   11.5   25.2   97.8 v rebuffer2464/Y (BUFx3_ASAP7_75t_SL)
       1    1.2   11.2   23.4  121.2 v rebuffer2459/Y (BUFx2_ASAP7_75t_L)
       ...
       1    1.0   10.3   22.3  932.7 v rebuffer2390/Y (BUFx2_ASAP7_75t_L)
                  10.3    0.1  932.8 v u_block_gather/group_count[1]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
                               -71.0   slack (VIOLATED)

The detailed placement now disconnects those loops while repair_timing runs
and connects them again before it saves the stage. Run 2 has no buffer on any
SI net.

Keep-out at global placement
----------------------------

On run 1's global placement, the floorplan check found 64 cells over the
keep-out, up to 10.6 um deep. The placer stopped at a density overflow of
0.0994, and the keep-out has no rows, so only the legalization in the next
stage moved them out.
The global placement stage now ends with ``detailed_placement``, and CI checks
the positions that the cells keep. In run 2 that moved cells by 0.3 um on
average and 32.2 um at most, and the check found no cell over the keep-out.

Scan enable
-----------

In run 2, scan_en reaches the 14,789 SE pins and the clock gates through its
port buffer and the buffers of repair_design, 24 in a row on the longest
path. Timed at the functional period, which is how
the flow saw scan_en before the SDC bounded it, run 1's database gives
-1584.9 ps on the path to ``u_cluster_streamer/m_axis_tdata[357]``. With the
flow's bound of 6 ns, run 1 gives +3506.1 ps and run 2 the following::

       1    1.4   14.2    2.3  365.9 v scan_en (in)
      37   48.9   63.5   58.6  424.5 v input291/Y (BUFx12_ASAP7_75t_R)
      ...
      59   70.1   68.7   96.1 2518.7 v load_slew2077/Y (BUFx16f_ASAP7_75t_R)
                 84.2   17.8 2536.5 v u_triangle_setup/low_half[28]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                      6000.0 6000.0   max_delay
                             3373.8   slack (MET)

In run 1, the least hold slack from scan_en is +16.5 ps at FF. ``signoff run
--early`` on run 2's database passed lock, placement, exceptions, constrained
and sdc in modes func and shift. Before the sign-off configuration gave the
ports a budget in mode shift, the sdc check failed there on every stream and
register port (``no [[timing.port]] gives input_ns``).

Worst paths of run 2
--------------------

Six endpoints miss setup. Three are lane direction registers fed from the
block register, which drives the lanes at up to 266 ps of slew. That is the
wide crossing from the block buffers to the lanes that the requirements name
as a risk::

    Startpoint: u_block_gather/step_vector[340]$_DFF_P_
    Endpoint: g_lane[2].u_vertex_lane/axis[1].direction[33]$_DFF_P_
         5   21.0  266.5  163.4  163.4 ^ u_block_gather/step_vector[340]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        13   12.6  163.5  121.4  284.8 v u_block_gather/_38051_/Y (INVx1_ASAP7_75t_SL)
                                 -12.8   slack (VIOLATED)

    u_block_gather/slot[4].lane_span[33]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  858.53  862.13   -3.60 (VIOLATED)
    u_block_ram0/u_macro/ce_in (fakeram_256x128)  827.00  828.35   -1.35 (VIOLATED)
    idle$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  838.52  838.97   -0.45 (VIOLATED)

The worst hold paths end on the descriptor RAMs' write data, whose view asks
for 55 ps of hold. They are repaired after the clock tree::

    Startpoint: u_record_decoder/descriptor_entry[1].low[16]$_DFF_P_
    Endpoint: u_descriptor_ram0/u_macro
                    12.4    0.8   52.7 v u_descriptor_ram0/u_macro/wd_in[16] (fakeram7_64x256)
                           55.0   63.0   library hold time
                                 -10.3   slack (VIOLATED)

Cells of run 2
--------------

===================================  ======
Unit                                 Cells
===================================  ======
block_gather                         24,898
triangle_setup                       19,101
cluster_packer                       14,135
vertex lanes 0 to 3                  36,107
record_decoder                        6,913
cluster_streamer                      6,591
triangle_assembler                    2,360
top level (port and repair buffers)   2,015
status_crossing                         722
crack_fixer                             431
register_file                           327
config_crossing                         161
SRAM wrappers, resets, clock gates      228
**total**                            113,989
===================================  ======

==========  ======  =====
Vt          Cells   Share
==========  ======  =====
RVT         68,619  60.2%
SLVT        24,402  21.4%
LVT         20,968  18.4%
==========  ======  =====

.. image:: place.png

The picture shows run 2 after detailed placement, with cells colored by unit
and the keep-out hatched. ``make picture`` draws it with
flow/layout_picture.py from the placed DEF.

Failed or unchecked
-------------------

Run 1's detailed placement stage stopped with a Tcl error after it had
written its database, its DEF and its reports, because detail_place.tcl was
edited while the stage ran. OpenROAD reads its script as it goes, so never
edit a stage script while a run uses it. The figures of run 1 come from the
reports and the log it wrote before the error.

After run 2, the RTL in the working tree changed again, so ``make`` would
have started over from synthesis. The floorplan check, its damaged case,
``signoff run --early`` and the picture were therefore run on run 2's
database with the same commands that make uses, outside make. The floorplan
check passed every item and skipped the chains, which are not stitched yet.
The damaged case failed on its six damaged items, as it must.

Nothing here has a clock tree, routing or extracted parasitics, and hold is
not repaired yet.
