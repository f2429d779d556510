Back-end run 6, 2026-12-21
==========================

Back-end run 6 takes the frozen RTL of 5dcfe82 from synthesis to GDS in an
empty build folder at 8 threads, and is the first run through the ECO, the
final stage and the whole ``signoff`` run since run 3. Its stages ran with
the scripts of ec473d4 up to the clock tree, of 1b53c56 for both routes and
of aaa0bf0 for the ECO and the final stage. The later ``make signoff`` of
4a93b6d found every stage current, so its stage scripts and settings have
the same content as those of the commits that ran them. Every timing figure
rests on the typical-only SRAM views, so it is an estimate.

``signoff`` on its GDS passes every check but rtl. In the first whole run,
slack, electrical and clocks failed only because their pending rows matched
no miss any more, and record because the figures of runs/signoff.csv came
from run 3. With the rows removed and the figures renewed, ``make signoff``
at e11aedd ended in SIGNOFF OPEN, with rtl open as a fault of the check.

Changes
-------

=============================  =====================================================================
Change                         Reason
=============================  =====================================================================
Slew margin 30% at the global  run 4's extracted wires left pins at 1.39 times the slew that the
route (was 20%)                20% margin allowed there, so at least 28% was needed
Port hold margin at the        scan_in[2]'s first flip-flop passed the flow's hold (+0.7 ps) and
global route                   failed signoff's (-3.6 ps) in run 4
ECO by flavor swaps            a swap keeps every wire, while the ECO's reroute costs as much as the
                               detailed route
Swaps applied in a second      the incremental global route takes the wires off a swapped cell's
session                        nets (below)
=============================  =====================================================================

The port hold repair measured how far the register that the port budgets
count from stands from the mean arrival, and repaired the port paths' hold
with that offset and 5 ps more::

    Port reference of clk at slow: +1.0 ps from the mean arrival
    Port reference of clk at fast: -0.3 ps from the mean arrival
    Port hold of clk repaired with 6.0 ps more on inputs and 5.3 ps more on outputs
    [INFO RSZ-0032] Inserted 25 hold buffers.

The offsets are small, so the 4.3 ps that the flow and ``signoff`` differed
by in run 4 came from the extracted wires, not from the reference register.
The 5 ps cover it.

Stages
------

=====================  ==========  ===================================================================
Stage                  Time        Result
=====================  ==========  ===================================================================
Synthesis              6.5 min     110,351 cells
Floorplan to PDN       1.3 min     die 306.018 x 191.160 um
Scan swap, global      5.9 min     then 5.4 min of power-grid and placement checks
placement
Detailed placement     3.7 min     WNS +1.2 ps, hold -10.4 ps (ideal clocks)
Scan stitching         4.5 min
Clock tree             9.6 min     setup +10.4 ps, hold +3.5 ps, 2,756 hold buffers
Global route           42 min      no overflow, setup +6.9 ps, hold +10.0 ps, 626 slew buffers,
                                   169 more hold buffers
Detailed route         1 h 36 min  0 violations after the sixth pass, router 1 h 28 min 33 s, peak
                                   39.2 GB
ECO                    8 min       setup -11.2 ps on 2 endpoints, +5.8 ps after one flavor swap;
                                   hold +4.2 ps; no slew or capacitance miss
Final stage, GDS       6 min       setup +5.8 ps, hold +4.2 ps
``signoff`` run        37 min      beside the views (27 min) and the scan, latency, four-state and
                                   formal checks
=====================  ==========  ===================================================================

``make route`` took 2 h 54 min 53 s from an empty build folder, at a peak of
40.1 GB, and ``make signoff`` then took 52 min 7 s from the ECO to the end,
so one ``make signoff`` from a clean checkout takes about 3 h 47 min at 8
threads on this machine. The two ECO attempts that failed (below) are not
counted. The machine was replaced before this run, and it runs synthesis
and the router's passes in about half the time of the earlier runs.

The router's passes::

    [INFO DRT-0199]   Number of violations = 35699.   (pass 0, 23 min 0 s, peak 38.5 GB)
    [INFO DRT-0199]   Number of violations = 4559.    (pass 1, 36 min 33 s)
    [INFO DRT-0199]   Number of violations = 3361.    (pass 2, 17 min 35 s)
    [INFO DRT-0199]   Number of violations = 97.      (pass 3, 7 min 49 s)
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.

The first pass left the same mix as runs 4 and 5, 11,607 end-of-line
keep-outs on M2 among them.

The clock report of the global-route database::

    slow   registers   14786    377.0    416.3    453.5
    slow   SRAMs           9    316.3    332.7    349.7
    fast   registers   14786    241.1    265.8    303.1
    2925 hold buffers among 26593 buffers and inverters off the clock nets

The registers spread by 76.5 ps at SS, over the 60 ps aimed at, and
``signoff`` gives the same 76.5 ps of clock skew on the final database.

ECO
---

The first attempt stopped after it had saved the database, because the
script left by ``return`` at its top level::

    Error: eco.tcl, 67 invoked "return" outside of a proc.

With an ``if`` in its place, the second attempt stopped on two nets without
wires. The resizer's flavor swap ran inside an incremental global route,
which takes the wires off the nets of each cell that changes::

    [WARNING ODB-0232] Net step_vector\[189\] is not routed.
    [WARNING ODB-0232] Net u_block_gather/_03052_ is not routed.
    Error: eco.tcl, 146 some nets are not routed

The ECO now writes the list of swaps (here one, ``u_block_gather/_39991_``
to ``INVx2_ASAP7_75t_SL``), and a second OpenROAD session reads the routed
database, makes the same swaps, checks that every net keeps its wires and
saves it::

    Swapped 1 cells to another flavor on the routed database
    Router violations after the ECO: 0

Sign-off
--------

``signoff run signoff/mtp.toml`` on the GDS, run by the ``make signoff``
of aaa0bf0::

    FAIL  electrical   13 of 14 items passed, 610 s
            fail pending/*: nothing fails under the pending row mtp:electrical: remove the row
    FAIL  slack        36 of 37 items passed, 614 s
            fail pending/*: nothing fails under the pending row mtp:slack: remove the row
    FAIL  clocks       16 of 17 items passed, 1398 s
            fail pending/*: nothing fails under the pending row mtp:clocks: remove the row
    OPEN  rtl          5 of 6 items passed, 1415 s
            fail registers: 745 of 15189 registers' next states differ from the RTL: ...
    PASS  drc          3 of 3 items passed, 2149 s
    FAIL  record       14 of 18 items passed, 0 s
    SIGNOFF FAIL mtp (not signed off): 23 passed; failed: slack, clocks, electrical, record; open: rtl

=================================  ==========================  ==========================
Item                               Run 4, routed database      Run 6, GDS
=================================  ==========================  ==========================
Setup at SS                        -10.5 ps                    +5.8 ps
Hold (worst corner)                -3.6 ps at FF               +4.2 ps at FF
Slew over the limit                7 pins at SS, 4 at FF       0 (worst 298.3 ps of 320)
Clock-pin slew at TT               124.4 ps, 61 pins over 60   58.8 ps, 0 over
Port registers off the mean (SS)   85 of 822 over 45.45 ps     0 (worst 25.9 ps)
Clock skew at SS                   89 ps                       76.5 ps
Power at TT, workload              102.3 mW                    108.2 mW
Static IR drop, VDD and VSS        0.67% and 0.69%             0.85% and 0.74%
Router violations, DRC             0, not run                  0, deck clean (258 rules)
rtl                                744 registers unmatched     745 registers differ
=================================  ==========================  ==========================

The pending rows of slack, electrical and clocks are removed, and
runs/signoff.csv is renewed with ``--record`` for the figures that moved.
rtl proves all 550 outputs, the clocks, resets and macro inputs equal to
the RTL and fails only on register next states, while equiv proves every
register of the final netlist equal to the synthesized one. On run 6's
placed database (``signoff run signoff/mtp.toml --only rtl -D
stage=3_3_place``) rtl passes, with 48 of 47,590 compare points resting on
20,000 random cycles. On the scan-stitched database (``-D
stage=4_1_scan_stitch``) it fails with the same 745 registers, so scan
stitching, which rewires only SI and scan_out, is where it starts to fail,
as in run 4 (runs/2026-12-21-rtl-stages.rst). It therefore stays in
signoff/pending as a fault of the check.

gatesim ran all 12 bench runs on the synthesized netlist and on the final
netlist that ``signoff`` writes from run 6's final database (its
layout/final.v), each from four initial states (seed1, seed2, seed3, ones).
The sustained workload (``test=workload``) passed on the final netlist,
so every cluster beat of it matched the reference model's vectors
(tests/cases/workload.out.hex)::

    gatesim final/test=workload pass passes from seed1, seed2, seed3, ones

The project's own checks beside the ``signoff`` run passed: the floorplan
check on the final database and on its damaged copy, the scan shift
simulation through all 16 chains, the latency and four-state checks and the
mutant 23 proof. The scan simulation on a broken chain failed with 260
errors, as it must, but the recipe's test of its verdict looked for a line
that the script prints only into its own log, so the target failed; the
recipe now reads the verdict line that the script prints.

Second ``make signoff``
-----------------------

``make signoff NUM_CORES=8`` at e11aedd found every stage current and ran
the ``signoff`` run, the views and the project's own checks again, in 33
min 1 s at a peak of 12.9 GB::

    PASS  slack        36 of 36 items passed, 1030 s
    OPEN  rtl          5 of 6 items passed, 1093 s
    PASS  clocks       16 of 16 items passed, 1900 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN mtp (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff: 9 passed, 0 failed

The 9 are the GDS, the views, the floorplan check, the scan simulation and
its run on a broken chain, the latency, four-state and formal checks, and
the ``signoff`` run, which exits 0 on SIGNOFF OPEN.

Not done
--------

- The clock skew aim of 60 ps is missed (76.5 ps at SS, 70 ps in run 5
  with fewer slew buffers). What limits it was not traced in this run; the
  clock-pin slew and port-register checks that the skew feeds pass.
- The router's peak of 39.2 GB is over the 32 GB aimed at. Its time of
  1 h 28 min meets the 1 h 30 min aimed at, on the replaced machine.
- rtl is open, as a fault of the check.

Report excerpts
---------------

The worst setup path at SS (``signoff``, timing/func/SS/setup.rpt), shortened
to its launch, the block register's fan-out and its end::

    Startpoint: u_block_gather/step_vector[380]$_DFF_P_
    Endpoint: g_lane[1].u_vertex_lane/axis[2].direction[32]$_DFF_P_
         19   14.3966    0.0499    0.0393    0.3686 ^ u_block_gather/u_vector_gate/u_icg_leaf528/GCLK (ICGx4_ASAP7_75t_L)
          4   25.2860    0.1527    0.1103    0.4807 ^ u_block_gather/step_vector[380]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
         12   10.4979    0.1279    0.0924    0.5731 v u_block_gather/_39828_/Y (INVx1_ASAP7_75t_SL)
          1    1.6653    0.0282    0.1073    0.6803 v g_lane[1].u_vertex_lane/_08833_/Y (AO222x2_ASAP7_75t_R)
                                             1.1618   data arrival time
         20    9.1787    0.0340    0.0289    1.2029 ^ g_lane_gate[1].u_lane_gate/u_icg_leaf1211/GCLK (ICGx4_ASAP7_75t_L)
                                  -0.0270    1.1777   clock uncertainty
                                   0.0120    1.1897   clock reconvergence pessimism
                                  -0.0220    1.1676   library setup time
                                             0.0058   slack (MET)

The worst hold paths, one for each corner::

    hold/func/SS  0.012294 ns  g_lane[0].u_vertex_lane/axis[2].partial_carry[4]$_DFF_P_/QN to ...partial_carry[8]$_DFF_P_/SI
    hold/func/TT  0.010229 ns  u_cluster_streamer/spare[187]$_DFFE_PP_/QN to u_cluster_streamer/spare[206]$_DFFE_PP_/SI
    hold/func/FF  0.004172 ns  u_cluster_streamer/spare[187]$_DFFE_PP_/QN to u_cluster_streamer/spare[206]$_DFFE_PP_/SI

The global route's congestion report (5_1_global_route)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              769341        322410           41.91%             0 /  0 /  0
    M3             1039465        392550           37.76%             0 /  0 /  0
    M4             1202426        324852           27.02%             0 /  0 /  0
    M5             1304123        234779           18.00%             0 /  0 /  0
    M6              950339        145504           15.31%             0 /  0 /  0
    M7              961526         48955            5.09%             0 /  0 /  0
    Total          6227220       1469050           23.59%             0 /  0 /  0

DRC and routing (``signoff``)::

    routing rules pass 0 violations
    drc deck pass ran 258 rules; 76757 markers lie in 19 rules that stock blocks break too, and are not judged
    lvs opens pass 0 of 121403 nets open

The layout picture of the final database is runs/final.png.
