Back-end run 9, 2026-12-22
==========================

Back-end run 9 is release 1.1's run. It takes the RTL with the three new
clock gates (173f8db) from synthesis to GDS and through the whole
``signoff`` run, in a clean clone at 8 threads, with the clock tree that
keeps the 26 low-duty gates above their own subtrees. An earlier start of
this run, from 981a7da on the machine before this one, was stopped by a
machine restart at the clock tree. Every timing figure rests on the
typical-only SRAM views, so it is an estimate.

Placement
---------

With the scripts of e848174, the new netlist placed triangle setup's edge
adders across about 180 um of the block, and the repair after placement left
-55.9 ps with ideal clocks, where release 1.0's netlist had left -1.4 ps
(back-end run 8, the same triangle setup netlist). The worst path runs from
``product_carry[33]`` through 27 cells to ``edge_j[64]`` and
``span[1].high[30]``, and starts with 75 ps of wire buffers::

    86.2   86.2 v u_triangle_setup/product_carry[33]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    35.4  121.5 v u_triangle_setup/wire1762/Y (BUFx6f_ASAP7_75t_SL)
    39.3  160.8 v u_triangle_setup/wire1761/Y (BUFx12f_ASAP7_75t_L)
    ...
    34.8  915.2 v u_triangle_setup/_25797_/Y (BUFx6f_ASAP7_75t_SL)
                 -55.9   slack (VIOLATED)

The cells of triangle setup lay between x = 21 and 226 um, its
``product_carry`` registers between x = 40 and 117 um and its ``edge_j``
registers between x = 53 and 223 um. Global placement was not timing-driven,
because it had once taken half an hour a net reweight, so nothing held a
critical net short.

Three trials placed the scan database of that build again (8 threads unless
given):

=====================================  ==========  ==========  =========  =====
Global placement                       Time (min)  WNS (ps)    Cells      SLVT
=====================================  ==========  ==========  =========  =====
Routability only (as before)           5           -55.9       110,566    22.5%
Timing-driven, reweights at 63% and    47          -23.7       105,139    17.8%
19% overflow (the tool's default)
Timing-driven, one reweight at 20%     46          -34.4       105,000    17.8%
overflow, 6 threads
Timing-driven as above, repair after   47          +1.7        105,146    17.7%
placement open to SLVT
=====================================  ==========  ==========  =========  =====

Each reweight repairs the whole netlist on one thread for about 25 minutes,
and keeps its repair, which leaves about 5,400 fewer cells and fewer of them
cells SLVT. The repair after placement had been kept to LVT and RVT, because
synthesis leaves about 22% of the cells SLVT against the limit of 25%. With
the share at 17.8% after the timing-driven placement, that restriction left
-23.7 ps on the same adders, and lifting it met timing with 7 more cells and
no change in the share. Both changes are in the release (d758953, fb97daf).
The release run reproduced the last trial's placement exactly (the same
database, +1.7 ps).

Clock tree
----------

Scan stitching took setup to -4.3 ps. The first clock tree left -11.3 ps
after its repair, into ``edge_j[64]``, whose clock comes through the kept gate
``u_triangle_setup/u_edge_j_gate``. The launching register was clocked at
427.1 ps and ``edge_j[64]`` at 372.7 ps, 54 ps earlier, and every cell of the
data path was already SLVT::

    1136.7 ^ u_triangle_setup/u_edge_j_gate/u_icg/GCLK (ICGx2_ASAP7_75t_L)
    1191.8 ^ clkbuf_1_1_0_u_triangle_setup/edge_j_clk/Y (BUFx12f_ASAP7_75t_L)
    1259.7 ^ clkbuf_leaf_17_u_triangle_setup/edge_j_clk/Y (BUFx4f_ASAP7_75t_L)
    1281.7 ^ u_triangle_setup/edge_j[64]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                 -11.3   slack (VIOLATED)

The kept gates' subtrees spread widely. At SS the registers behind
``u_edge_j_gate`` span 174.5 x 110.7 um, and those behind
``u_triangle_setup/u_record_gate`` 186.5 x 123.7 um, against a register spread
of 382.1 to 470.3 ps over the whole clock.

The run was stopped during global routing, and the clock tree stage now gives
every register that captures a path within the setup margin (10 ps) a later
clock, by a BUFx2 in front of its clock pin, when the paths that it launches
have at least 30 ps to spare (flow/useful_skew.tcl, dc316bb). A trial on the
first tree's database took the worst setup slack from -11.3 to +8.7 ps with 5
buffers. In the release run the stage delayed 6 clock pins, all in triangle
setup::

    Capture u_triangle_setup/edge_j[64]$_DFF_P_: setup -13.9 ps, its launched paths 600.1 ps, clock delayed
    Capture u_triangle_setup/span[1].high[30]$_DFF_P_: setup -7.0 ps, its launched paths 175.2 ps, clock delayed
    Capture u_triangle_setup/edge_j[65]$_DFF_P_: setup 2.1 ps, its launched paths 603.2 ps, clock delayed
    Capture u_triangle_setup/edge_j[63]$_DFF_P_: setup 3.6 ps, its launched paths 569.9 ps, clock delayed
    Capture u_triangle_setup/span[1].high[31]$_DFF_P_: setup 8.7 ps, its launched paths 270.8 ps, clock delayed
    Capture u_triangle_setup/edge_j[64]$_DFF_P_: setup 7.0 ps, its launched paths 574.8 ps, clock delayed

and ended at +11.6 ps setup and +7.3 ps hold.

Power at the clock tree
-----------------------

The power check of ``signoff``, run alone on the clock-tree database
(``-D stage=4_2_cts``), stops at extraction because nothing is routed, but it
writes the workload's activity for every pin of that netlist. A scratch
OpenROAD session read the TT views, that activity and placement parasitics,
and summed ``report_power`` by instance (not committed):

===========================  ==========
Group                        mW
===========================  ==========
Registers                    15.782
Clock gates (kept, copies)   4.568
Clock buffers                5.892
Hold buffers                 0.565
Everything else              18.392
Standard cells               45.199
===========================  ==========

The same session gave 1,011 gate copies and kept gates, 8,816 hold buffers
and 14,927 registers. The figure is an estimate for the routed block, and in
earlier runs routing added about 0.4 mW.

Global route
------------

The global route had no overflow, with 21.7% of the resources used (M2
41.4%, M3 36.8%) and 1,004,709 um of wire. On the routed wires the repair
took setup to +2.5 ps with 810 resized cells (571 by flavor) and 29
buffers, and then found 1,101 endpoints with hold misses, the worst -33.5 ps
at ``u_record_decoder/beat_data[182]``, against +7.3 ps on placement wires.
It put in 465 hold buffers, and the port hold repair 106 more::

    [INFO RSZ-0046] Found 1101 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 465 hold buffers.
    Port hold of clk repaired with 5.0 ps more on inputs and 11.3 ps more on outputs
    [INFO RSZ-0032] Inserted 106 hold buffers.
    worst slack max -8.2
    worst slack min -0.6

Each hold buffer routes its nets again incrementally, so the stage took 1 h
40 min against 42 min in run 6. The hold repair cost setup. The worst path
ends at the level table's address (``u_level_ram/u_macro/addr_in[6]``) from
``u_triangle_setup/phase_valid[4]``, an SDFHx1 of LVT that drives 13 loads at
147 ps of slew, through four hold buffers that keep the SRAM's 50 ps of hold.
Eight of its cells are LVT or RVT, so the ECO's flavor swaps have room. Why
the hold misses grew from placement to routed wires was not traced.

Detailed route and ECO
----------------------

The router ended with no violation after its sixth pass, in 1 h 55 min 45 s
at a peak of 39.0 GB (run 6: 1 h 28 min, 39.2 GB)::

    [INFO DRT-0199]   Number of violations = 39870.   (pass 0, 33 min 34 s, peak 38.1 GB)
    [INFO DRT-0199]   Number of violations = 5373.
    [INFO DRT-0199]   Number of violations = 3757.
    [INFO DRT-0199]   Number of violations = 122.
    [INFO DRT-0199]   Number of violations = 0.

On the extracted wires the ECO started from setup -22.8 ps, hold -5.9 ps and
-28.9 ps of total setup slack, swapped 2 slow drivers and 3 cells on hold
paths, and then crashed (signal 11) before the stop of 2026-12-23; the log
ends in a two-frame stack trace, so its first record here, "still at its
flavor swaps", was wrong.

ECO attempts
------------

The two slow drivers were tie cells. Three of synthesis's ties drive 66, 144
and 104 buffers, because the floorplan does not split tie nets; on the routed
wires those of the block gather and the cluster packer span 198 and 139 um
(half perimeter) and give 490.4 ps of slew against the 320 ps limit, on about
150 pins. A flavor swap cannot help there. Each attempt below ran the ECO stage
of ``make signoff`` in the same clone, from the same detailed-route database,
at 8 threads:

==============  ==================================================  ==============================================
Commit          Change                                              Result
==============  ==================================================  ==============================================
(first)         one session: extract, swap, read SPEF again, ...    signal 11 on reading the SPEF again, after the
                                                                    hold swaps
39dade8         ties left out of the flavor swaps;                  passed the swaps (+12.9 ps setup, -4.3 ps
                repair_tie_fanout before the repair                 hold); 318 ties inserted; signal 11 in the next
                                                                    repair_design, freeing a block in
                                                                    findMaxWireLength, jemalloc's frames on the
                                                                    stack
47eb8d2         ties split by odb, keeping every net;               signal 11 on reading the SPEF again, after the
                repair_design only on a slew or capacitance miss    hold swaps
8b4a359         extraction in a session of its own                  signal 11 on reading the SPEF again, after the
                                                                    first swap
e9c865b         one session a step, the SPEF read once in each      signal 11 in the swap search, after the first
                                                                    swap, before any SPEF read
101045c         the ECO without jemalloc                            see below
==============  ==================================================  ==============================================

A scratch session of the repair step alone (4 threads, without jemalloc, on
the detailed-route database without the swaps) split the ties, repaired hold
with 5 buffers and reached the reroute of 324 nets, which showed the repair
path working before the stage got there. The crash was not traced further: it
came at different steps, always after a flavor swap inside the incremental
global route, and the stage now runs each step in its own session and without
jemalloc.

At 101045c the stage ran its four sessions. The swap search swapped one cell
for setup (to +12.9 ps) and three on hold paths, and wrote four swaps; the
second session made them on the routed database with every wire kept. The
repair session judged that database on the extracted wires::

    After the flavor swaps:
    worst slack max 12.9
    worst slack min -4.3
    157 endpoints and pins still fail, so cells are added and moved
    Split tie nets with 311 new ties
    [INFO RSZ-0046] Found 4 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    total displacement        245.7 u
    max displacement            5.4 u
    Rerouting 322 nets

The resizer read the 311 new tie nets and the hold buffers' nets on wire-load
estimates (EST-0027), since they have no extracted wires yet. The legalizer
moved the 315 new cells by at most 5.4 um. In the same attempt, the router
within the repair session was killed for memory at 36.5 GB in its first
pass: two OpenROAD sessions of the earlier attempts were still running after
their crash (10 GB between them) and a CI rehearsal had started beside it.
At da9510b the router runs in a fifth session of its own, with jemalloc, and
this ECO (started 07:35) is the one that the run keeps::

    [INFO DRT-0199]   Number of violations = 267.    (pass 0, 25 min 49 s)
    [INFO DRT-0199]   Number of violations = 189.    (pass 1, 24 min 5 s)
    [INFO DRT-0199]   Number of violations = 188.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 800486 um.
    [INFO DRT-0267] cpu time = 07:03:01, elapsed time = 00:56:32, memory = 5075.79 (MB), peak = 38692.86 (MB)
    Router violations after the ECO: 0

The router takes up every worker region of the block in each pass, so 322
nets cost 56 min at 38.7 GB, about half of the first detailed route. The
whole ECO stage took 1 h 31 min.

Stage times
-----------

=====================  ===========  ====================================================
Stage                  Time         Result
=====================  ===========  ====================================================
Synthesis              6 min        identical netlist to the trial build's
Floorplan to PDN       1 min
Scan swap, global      41 min       timing-driven, two net reweights
placement
Detailed placement     15 min       with the placement checks, WNS +1.7 ps, hold -15.4 ps
Scan stitching         7 min        WNS -4.3 ps
Clock tree             14 min       useful skew on 6 pins, setup +11.6 ps, hold +7.3 ps
Global route           1 h 40 min   no overflow, setup -8.2 ps, hold -0.6 ps, 571 hold
                                    buffers more
Detailed route         2 h 4 min    no violation, router 1 h 55 min 45 s, peak 39.0 GB
ECO                    1 h 31 min   from setup -22.8 ps, hold -5.9 ps; 4 swaps, 311 ties,
                                    4 hold buffers, 322 nets rerouted in 56 min, no violation
Final stage to GDS     2 min        setup +12.7 ps, hold +3.3 ps (the stage's own report)
Views, own checks and  55 min       SIGNOFF FAIL on clocks (port skew), rtl open
whole ``signoff``
=====================  ===========  ====================================================

``make signoff`` was started at 22:16 on d758953, and the clone was moved
forward before detailed placement (fb97daf, the SLVT repair) and stopped
after the first clock tree. It was started again at 23:59 on dc316bb, with
the useful skew, from the clock tree on, and the clone was moved forward
again to take the power breakdown's fix and the pending rows, which no stage
reads. On 2026-12-23 the clone was moved forward for each ECO attempt above
(stages before the ECO stayed current by their content stamps), and the last,
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at da9510b, ran from the
ECO to the end in 2 h 28 min 7 s at a peak of 39.6 GB (the ECO's router).
Each stage of the run therefore ran once with its inputs' content at the
last of those commits, apart from the discarded attempts. From a clean
checkout, one ``make signoff`` now needs about 5 h 30 min to reach the ECO
and about 8 h in all, so it cannot run and be recorded within one session.

Sign-off
--------

The whole ``signoff`` run with ``--record`` wrote runs/signoff.csv and ended::

    FAIL  clocks       13 of 16 items passed, 2376 s
        fail port_skew/func/SS/clk: 0.057643 ns (at most 0.04545), u_record_decoder/beat_data[73]$_DFF_P_/CLK at 0.4205, mean 0.3628; 191 of 822 port registers over
        fail port_skew/func/TT/clk: 0.056413 ns (at most 0.04545), ... 183 of 822 port registers over
        fail port_skew/func/FF/clk: 0.056526 ns (at most 0.04545), ... 186 of 822 port registers over
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL mtp (not signed off): 25 passed; failed: clocks; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The input stream's registers sit on the west edge, and their clock passes 13
buffers from the ``clk`` port: two repair buffers on the root net, a delay
buffer, nine tree levels, a BUFx4f leaf and an ungated leaf buffer (BUFx6f
for ``beat_data[73]``). Release 1.0 held every port register within 25.9 ps
of the mean. Why this tree puts them late was not traced, and the tree is not
mended in 1.1. The miss stands in signoff/pending as
``mtp:clocks:port_skew/*``, and ``signoff run`` was made once more at
6814eb0 (``make signoff-run NUM_CORES=8``), on the same GDS, to compare with
the new record; its result is below.

The second ``signoff run`` (6814eb0, the same GDS, ``-j 8``) took 1 h 6 min
at a peak of 14.4 GB, beside a CI rehearsal, and ended::

    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN mtp (not signed off): 26 passed; open: rtl, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

In ``make signoff`` the own checks ran beside the first sign-off run: views,
floorplan (and its damaged copy, which failed as it must), scan shift,
broken-chain scan (260 errors, as it must), latency, four-state reset and the
mutant 23 proof, 8 of 8 passing; the power breakdown step did not run after
the failing sign-off step and was run by hand on its copied output
(runs/2026-12-23-power-breakdown-1.1.rst).

Figures of the run against release 1.0's run 6:

====================================  ==============  ==============
Figure                                1.0 (run 6)     1.1 (run 9)
====================================  ==============  ==============
``cell_power_mw`` (TT, workload)      55.07           45.69
``power_mw``                          108.22          98.81
``clock_power_mw``                    18.51           10.78
``sequential_power_mw``               16.59           15.83
``combinational_power_mw``            19.96           19.08
setup at SS                           +5.8 ps         +12.7 ps
hold at FF                            +4.2 ps         +3.3 ps
clock skew (signoff)                  76.5 ps         102.4 ps
port registers from the mean (SS)     25.9 ps         57.6 ps (miss)
hold buffers                          2,925           11,584
cells placed                          119,984         120,364
cells after synthesis                 110,351         108,477
SLVT share                            19.5%           16.1%
wire length                           857,273 um      800,487 um
IR drop (workload, worst rail)        0.85%           1.13%
====================================  ==============  ==============

The drop at the flow's default activity was not measured in this run.

The worst setup path at SS (sign-off, func) runs from triangle setup's
``phase_valid[5]`` to the level table's address, through four hold buffers
that keep the SRAM's 50 ps of hold; the SRAM is clocked three tree levels
above the register's leaf::

       0.4220 ^ u_triangle_setup/phase_valid[5]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       0.6338 ^ u_triangle_setup/place8280/Y (BUFx3_ASAP7_75t_L)      14 loads, 100.5 ps slew
       0.9267 v u_triangle_setup/hold20487/Y (BUFx2_ASAP7_75t_R)
       0.9794 ^ u_record_decoder/hold20488/Y (BUFx2_ASAP7_75t_R)
       1.1341 ^ u_level_ram/hold22180/Y (BUFx2_ASAP7_75t_R)
       1.1764 ^ u_level_ram/hold13134/Y (BUFx2_ASAP7_75t_R)
       1.1769 ^ u_level_ram/u_macro/addr_in[6] (fakeram7_256x32)
       1.2374 ^ u_level_ram/u_macro/clk (capture, after 0.9090)
                                        0.0127   slack (MET)

Router and DRC counts: 0 violations after the ECO's reroute, 0 opens and 0
shorts in 122,516 signal nets, the kit's deck clean on 124 of 620 windows
(258 rules; 75,865 markers in 20 rules that stock blocks break too are not
judged), LVS clean.
