Clock tree, 2026-12-21
======================

The clock tree of back-end runs 2 and 3 reached the registers of ``clk``
between 401 and 491 ps at SS, clocked the large clock gates about 160 ps
ahead of their registers, and left 11,614 hold buffers after its repair.
This record traces those figures to their causes, lists what was tried on
the placed database of run 3, and gives what back-end run 4 took over. The
figures come from ``make clock-report`` (flow/clock_report.tcl), which
reports the late clock arrival at every register, SRAM and gate clock pin
per corner, the offset of every gate with more than 32 sinks, and the hold
buffers by name. Arrivals rest on placement or global-route estimates
unless a SPEF is named, and on the typical-only SRAM views, so they are
estimates.

Structure
---------

The tree builder puts the 34 gates of ``clk`` on a macro tree of their own
and builds a subtree below each gate, 2 to 4 buffers deep. Its latency balancer then delays the shorter branches by the
mean arrival of each subtree, with chains of BUFx12f. The ungated registers
got a chain of seven delay buffers at their root. The result on run 3's
clock-tree database::

    clock clk SS insertion 401.0..490.9 ps skew 90.0 ps, FF insertion 256.1..324.8 ps skew 68.7 ps
      247.9     427.5   179.6    171.7     286.0   114.4   2088  138.0 x 66.7   u_cluster_packer/u_stage_gate/u_icg

Two causes make up the 90 ps. The mean arrivals of the subtrees spread by
65 ps (418 ps for ``u_triangle_setup/u_edge_j_gate`` to 483 ps for
``u_crack_fixer/u_stage_gate``), because the balancer matches means in steps
of one BUFx12f. Within one subtree the leaves spread by up to 58 ps (the
ungated registers) and 46 ps (each lane gate), because the H-tree of a
subtree of 700 to 2,300 sinks over 100 um is not balanced leaf by leaf. The
gate offsets are the depth of the subtree below each gate: the cluster
packer's gate drives 2,088 sinks over 138 x 67 um, through three levels.

Hold buffers
------------

Before the hold repair of run 3's tree, 1,878 to 1,974 endpoints missed hold
at FF. By class (run 3's placed database, tree rebuilt with the same script,
no repair):

=======================  =========  ==============
Endpoint                 Missing    Mean slack
=======================  =========  ==============
SRAM ``wd_in``           1,028      -41.7 ps
Flip-flop D              470        -36.5 ps
Flip-flop SI             402        -14.1 ps
SRAM ``addr_in``         33         -15.3 ps
Other                    41         -12 ps
=======================  =========  ==============

The fakeram Liberty holds every input 50 ps after the clock at every corner
(55 ps with the constraints' derate on typical-only views), so every SRAM
written straight from a register missed hold by about the register's
clock-to-output time. The hold margin then adds its width to every path:
the total hold delay wanted at FF is 54 ns at a margin of 0, 75 ns at 10 ps
and 127 ns at 20 ps, and 11,454 endpoints lie below 20 ps.

Tried on run 3's database
-------------------------

Each trial rebuilt the tree on run 3's stitched database with 4 threads,
without repair, and reports the register arrivals at SS, the gate offsets
(mean arrival of a gate's registers less its own arrival) and the setup at
SS before repair.

=======================================  ===========  ===========  ==========  ===========
Trial                                    Registers    Skew         Gate        Setup WNS,
                                         (ps, SS)     (ps)         offset      TNS
=======================================  ===========  ===========  ==========  ===========
Run 3's script                           404 to 494   90           181 most    -162, -7.7 ns
Gates split, 128 sinks a copy            355 to 470   115          94 median   -169, -9.3 ns
``-balance_levels``                      404 to 494   90           181 most    same tree
SRAMs three stages ahead of the leaves   404 to 495   90           as run 3    -173, -13.0 ns
SRAMs five stages ahead                  as run 3     -            as run 3    -180, -13.6 ns
Leaf padding with BUFx2, six rounds      451 to 525   74           as run 3    not judged
=======================================  ===========  ===========  ==========  ===========

- Splitting each gate of more than 128 sinks into copies placed among their
  sinks (100 copies) halved the gate offsets, but the balancer then had 134
  gate sinks to match and left the registers 115 ps apart, with more setup
  to repair. It was not taken over.
- ``-balance_levels`` built the same tree.
- Clocking the SRAMs three buffer stages above their nearest register leaf
  brought the mean hold miss of ``wd_in`` from -41.7 to -27.9 ps (945
  endpoints) and moved 35 address paths into setup repair. Five stages put
  the copy's buffer in the middle of the block, and its wire made the SRAMs
  later at FF than before.
- Padding early leaves with BUFx2 buffers (about 29 ps each at SS) took the
  spread from 90 to 74 ps with 430 pads. Each pad is as wide as a third of
  the skew that is left, and a pad in front of one leaf changes the load
  on its siblings' net, so the rounds overshot. It was not taken over.

Back-end run 4 took over the SRAMs three stages ahead of the leaves, the
scan flip-flops in every drive strength for the repairs, and the leaf move
below, and kept the rest of the tree as it was. Back-end run 5 then moved the
gates to the leaves (below).

The 42 clock pins at 159.5 ps
-----------------------------

``signoff`` found 42 register clock pins in ``u_block_gather`` at up to
159.5 ps of slew at TT on run 3 (60 ps allowed). On the final database with
its SPEF, ``u_block_gather/hold[0].place[1].entry[82]`` is fed by a leaf
buffer whose own output slew is 6.7 ps, and the wire adds 44 ps of delay::

     8   26.6    6.7   12.7  210.0 ^ clkbuf_4_10__f_u_block_gather/hold[0].place[1].entry_clk/Y (BUFx12f_ASAP7_75t_L)
               147.2   44.4  254.3 ^ u_block_gather/hold[0].place[1].entry[82]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The registers of the hold channel stand east of ``u_block_ram0`` (x = 66 to
68 um), and the tree builder put their leaf buffers west of it (x = 43 um),
where its branch point, which fell on the SRAM, was moved to free rows. On
run 4's clock-tree database, 60 leaf buffers stood 15 to 46 um from the
middle of their registers, every one of them across ``u_block_ram0`` from
its registers::

    46.4 um, 6 sinks, clkbuf_4_10__f_u_block_gather\/hold\[0\].place\[1\].entry_clk at (43.0 129.3), sinks at (66.9 106.9)
    35.9 um, 7 sinks, clkbuf_4_1_0_u_record_decoder\/block_queue\[1\].place\[2\].entry_clk at (65.9 159.8), sinks at (39.8 150.2)

flow/clock_leaves.tcl moves every leaf buffer that stands more than 10 um
from the middle of its registers there, and the legalizer then places it.
On run 4's clock-tree database it moved 76 buffers, and no leaf was left
farther than 9.9 um. Run 4 applies it in the ECO stage on the routed
database, because its tree was already routed when the cause was found. The
next clock tree applies it before its first legalization.

Run 4
-----

================================  ============  ============  ============
Figure                            Run 3         Run 4         Run 4,
                                  tree          tree          global route
================================  ============  ============  ============
Registers, SS                     401 to 491    382 to 472    406 to 509
Registers, FF                     256 to 325    243 to 315    259 to 343
SRAMs, SS (mean)                  447 to 488    367 to 419    364 to 415
                                  (466)         (395)         (388)
Gates, SS                         248 to 391    224 to 380    236 to 402
Hold buffers after repair         11,614        8,233         8,535
================================  ============  ============  ============

The register skew stays at 89 ps after the tree and 103 ps on the global
route, against the 60 ps aimed at, and the hold buffers at 8,233 against
the fewer than 3,000 aimed at. What limits both is the structure that the
tree builder makes: gates at the top of deep subtrees, subtrees balanced by
their means in BUFx12f steps, and large H-trees that spread their own
leaves by 45 to 58 ps. Neither the builder's options nor padding from
outside changed that on this block. Back-end run 5 therefore builds one tree
for every register and puts the gates back at its leaves.

Gates at the leaves, back-end run 5
-----------------------------------

Back-end run 5 builds the tree with the gates taken out (flow/clock_gates.tcl).
Before the tree, every register behind a gate is hung on the gate's own clock
net and the 34 gates are removed, so that one tree of 14,786 sinks, 7 to 8
buffers deep, reaches every register. After the tree, each leaf net gets one
ICGx4 copy for each gate whose registers it feeds, with that gate's enable
and test enable, placed in the middle of those registers, and one BUFx4f in
front of its ungated registers, whose delay is about a gate's. Run 5 starts
from run 4's stitched database, so everything before the tree is the same.

::

    Took 34 clock gates out, with 12511 registers behind them
    Put 1821 gate copies and 231 buffers at the leaves
    clock clk SS insertion 303.8..429.4 ps skew 125.6 ps, FF insertion 197.1..284.4 ps skew 87.2 ps

================================  ============  ============  ============  ============
Figure                            Run 4         Run 5         Run 4,        Run 5,
                                  tree          tree          global route  global route
================================  ============  ============  ============  ============
Registers, SS                     382 to 472    361 to 429    406 to 509    377 to 447
Register skew, SS                 89            68            103           70
Registers, FF                     243 to 315    230 to 284    259 to 343    242 to 298
SRAMs, SS (mean)                  367 to 419    304 to 369    364 to 415    316 to 350
                                  (395)         (325)         (388)         (331)
Gates, SS                         224 to 380    342 to 393    236 to 402    358 to 409
Gate offset, SS, most             196           about 30      -             about 30
Setup after repair (ps)           +10.3         +10.4         +23.6         +25.0
Hold after repair (ps)            +4.9          +3.5          +10.0         +10.0
Hold buffers                      8,233         2,756         8,535         2,867
Buffers and inverters off clocks  31,105        25,791        31,835        26,303
================================  ============  ============  ============  ============

The enables now reach every copy of their gate, so before repair the worst
setup path ran from the block gather's ``advance`` through its record gate's
enable, buffered into a chain of three BUFx16f for 100 copies, to -341 ps.
The setup repair closed it with 310 resized cells, 22 buffers and 4 clones.
Before the hold repair, 1,088 endpoints missed hold, against 1,878 with the
gates at the top. The register skew of 68 ps is that of the tree builder's
own H-tree over 14,786 sinks and the difference between a gate copy's delay
and the buffer's. It is 8 ps over the 60 ps aimed at after the tree and 10
ps over on the global route. The SRAMs stand 74 to 85 ps ahead of the
registers' mean at SS, which the hold of their inputs wants and their
address paths pay for in setup repair.

Not done
--------

- The leaf move was checked on run 4's tree without a repair and without a
  new global route. Its effect on slew comes from ``signoff`` on the final
  database.
- The gate split was judged before setup repair only.
- No trial used a SPEF.
