Back-end run 12, 2026-12-24
===========================

Back-end run 12 is release 1.2's run. It takes the RTL with the cluster
packer's new bank swap (ee493cf, 63fe31e) and the constraints that bound the
four handshake paths from synthesis to GDS in a clean clone at 8 threads,
from an empty build folder, because the machine had been replaced again.
Every timing figure rests on the typical-only SRAM views, so it is an
estimate.

Run
---

The clone was made at 63fe31e and moved forward to b67a5a6 for the ECO,
which had stopped once. No stage input changed between the two commits
except flow/eco_repair.tcl, so every stage before the ECO is 63fe31e's.

======================  ============  ===============================================
Stage                   Time          Result
======================  ============  ===============================================
Synthesis to placement  about 55 min  setup +20.9 ps, hold -15.5 ps at placement
Scan stitching and      about 16 min  setup +12.9 ps, hold +0.8 ps, 6,598 hold
clock tree                            buffers
Global route            about 35 min  no overflow, setup +22.9 ps, hold -1.3 ps,
                                      346 hold buffers, 979,822 um
Detailed route          1 h 7 min     no violation, peak 38.3 GB
ECO, first try          7 min         stopped in its repair session (below)
ECO, again              1 h 10 min    two routes, the second clean, peak 38.0 GB
Final stage and GDS     8 min         setup +22.9 ps, hold +3.4 ps
======================  ============  ===============================================

At global placement the four handshake paths read 57.1 to 76.4 ps of slack
at SS against their 182 ps bound, on placement wires.

The first ECO moved one clock leaf buffer to the middle of its registers and
then locked it with the unchanged cells, because the lock compared only the
cell's master. The legalizer left it off the sites::

    Moved clkbuf_gate_638 10.2 um to the middle of its 5 registers
    [WARNING DPL-0006] Site aligned check failed (1).
     clkbuf_gate_638
    [ERROR DPL-0033] detailed placement checks failed.

The lock now compares the master and the location (b67a5a6). The ECO then
split the tie nets (311 new ties), added 16 hold buffers, swapped one clock
buffer for the port registers and rerouted 346 nets. Its first route stopped
on a pin without access, as in run 11, on a scan-enable pin whose net the
repair had not touched::

    [ERROR DRT-1231] Pin u_record_decoder/descriptor_entry\[0\].high\[94\]$_DFF_P_/SE does not have access point

The retry reconnected that pin and rerouted 347 nets, and the second route
ended with no violation in 39 min 35 s.

The final stage reported, on its own extraction::

    Port registers of clk at slow: 824, mean latency 371.6 ps, worst offset 36.2 ps, 0 over 45.5 ps
    Port registers of clk at fast: 824, mean latency 236.3 ps, worst offset 26.9 ps, 0 over 45.5 ps
    worst slack max 22.9
    worst slack min 3.4

and the four handshake paths (flow/final.tcl, reports/final_handshakes.rpt):

===========================================  =========  =========  =========  =========
Path to the first synchronizer stage         SS delay   SS slack   FF delay   FF slack
===========================================  =========  =========  =========  =========
configuration request, to ``clk``            91.2 ps    +66.2 ps   47.2 ps    +121.6 ps
configuration acknowledge, to ``cfg_clk``    100.5 ps   +55.5 ps   51.3 ps    +117.2 ps
status request, to ``cfg_clk``               95.5 ps    +59.0 ps   48.2 ps    +120.0 ps
status acknowledge, to ``clk``               101.0 ps   +55.0 ps   51.4 ps    +117.4 ps
===========================================  =========  =========  =========  =========

The delays include clock-to-output, and the slack includes the first
stage's setup. With setup, the status crossing's pair takes 250.0 ps at SS
(182 ps less each slack) and the configuration crossing's 242.3 ps, within
the 364 ps that the status age and limit bounds allow.

Its drop at the flow's default activity is 3.79% on VDD and 3.59% on VSS at
SS (23.9 and 22.6 mV).

Sign-off
--------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` of b67a5a6 ran in the
same clone with every stage current, from 21:04 to 21:39 (35 min), and
ended with ``signoff: 12 passed, 0 failed``. The views, the floorplan check
and its damaged copy, the scan shift simulation and its broken chain (260
errors, as it must), the latency (9 of 9), sustained (3 of 3), back-half
unit (57 of 57) and four-state checks and the mutant 23 proof passed. Its
``signoff`` run ended::

    OPEN  rtl          5 of 6 items passed, 1599 s
    SIGNOFF OPEN mtp (not signed off): open: rtl

rtl is the check's known fault, with the same 745 registers as in every run
since run 6. The worst setup path at SS is ``m_axis_tready`` into the
streamer's output data (+22.9 ps), and the worst hold path at FF is in the
record decoder (+3.4 ps). At TT and FF the worst setup path is the status
or configuration acknowledge into its synchronizer, whose bound of 182 ps
is tighter than any clock period there (+95.4 ps at TT, +117.2 ps at FF).
Port skew passes with 36.2 ps at SS and 26.9 ps at FF
(``u_record_decoder/beat_data[253]``). The run wrote runs/signoff.csv.

Results
-------

Run 11's figures are release 1.1's RTL on the same flow, and run 9's are
release 1.1's record.

====================================  ==============  ==============  ==============
Figure                                Run 9           Run 11          Run 12
====================================  ==============  ==============  ==============
port registers from the mean, SS      57.6 ps (miss)  39.8 ps         36.2 ps
port registers from the mean, FF      56.5 ps (miss)  39.3 ps         26.9 ps
setup at SS                           +12.7 ps        +20.4 ps        +22.9 ps
hold at FF, TT                        +3.3, +7.8 ps   +3.8, +8.7 ps   +3.4, +9.3 ps
clock skew (signoff)                  102.4 ps        95.4 ps         87.0 ps
clock-pin slew at TT                  36.6 ps         not recorded    40.3 ps
hold buffers                          11,584          8,968           6,960
``cell_power_mw`` (TT, workload)      45.69           45.55           45.26
``power_mw``                          98.81           98.68           98.38
cells, synthesized and placed         108,477,        not recorded    109,675,
                                      120,364                         116,739
cell area (signoff)                   not recorded    not recorded    16,583 um2
wire length                           800,487 um      790,612 um      773,000 um
IR drop (workload), VDD and VSS       0.80%, 1.13%    0.77%, 1.11%    0.76%, 1.04%
IR drop (flow's default activity, SS) 3.93%, 3.93%    3.94%, 3.95%    3.79%, 3.59%
``small_triangle_cycles``             3.929           not recorded    4.000
``alternating_pair_cycles``           15.000          not recorded    14.000
====================================  ==============  ==============  ==============

``small_triangle_cycles`` of runs 9 and 12 differ in definition: run 12's
locked bench pairs the span with the units of the clusters after its first
header. The clock report over registers and SRAMs was not run on this
database.

Not done
--------

The clock skew stays above the 60 ps aimed at, and the hold buffers above
the 3,000 aimed at. Why the ECO's router loses a pin's access point
(DRT-1231) was again not found, and the retry served.
