Lane count at the first synthesis
=================================

The RTL of commit d92289c was synthesized by the project flow (``make
synth``: ORFS synthesis at the SS corner with LVT, RVT and SLVT cells, no
stock adder map, ``-noabc``) at ``LANES`` = 3, 4 and 5. The counts below are
the synthesis statistics of each run, by unit, before scan flip-flops, taps
and repair buffers. The nine macros are counted apart.

=====================  =======  =======  =======
Unit                   3 lanes  4 lanes  5 lanes
=====================  =======  =======  =======
vertex lanes (all)      26,769   36,405   45,356
block_gather            21,745   22,372   21,976
triangle_setup          16,811   18,915   16,770
cluster_packer          12,339   12,571   14,509
record_decoder           6,864    6,864    6,897
cluster_streamer         6,812    6,812    6,812
triangle_assembler       2,417    2,350    2,461
status_crossing            719      719      719
crack_fixer                331      429      504
register_file              327      327      327
config_crossing            161      161      161
resets, gates, top          53       54       55
**cells**               95,348  107,979  116,547
cell area (um2)         12,652   14,349   15,440
=====================  =======  =======  =======

A lane costs about 9,100 cells. Triangle setup and block gather depend on the
lane count through the per-lane step and selection logic, which is why they
are not monotonic.

Decision
--------

``LANES`` stays at 4. Three lanes miss the small-triangle rate (5 cycles for
the 15 vertices of a level-2 triangle, against 4), and five lanes add about
8,600 cells without raising the level-3 rate, which the 4-vertex cluster rows
hold to 12 cycles. Only four lanes meet both rates, so the count nearest the
plan's 50,000 cells does not decide here.

At four lanes the block has about 108,000 cells and 14,300 um2 of cells after
synthesis, over twice the plan's estimate of 50,000 cells and 6,000 um2. The
specification's size section is corrected to these figures. The limit that
sign-off applies to the synthesized netlist is 1.5 times the 100,000 cells
that the limits name, so the count passes it with room for scan and repair.

Unchecked
---------

The three runs were synthesized only, not placed, so they say nothing about
timing at three or five lanes.
