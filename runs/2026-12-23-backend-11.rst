Back-end run 11, 2026-12-23
===========================

Back-end run 11 takes the RTL of release 1.1 from synthesis to GDS and
through the whole ``signoff`` run with ``--record``, in a clean clone at 8
threads, with a clock-tree stage that keeps the SRAM clock copies off the
register tree's trunk nets. The machine of run 10 was replaced before this
run, so every stage ran from an empty build folder. Every timing figure
rests on the typical-only SRAM views, so it is an estimate.

Cause
-----

Run 9's port registers on the west edge were late because the tree net
``clknet_3_2_0_clk_regs`` carried eight loads, four of them SRAM clock
copies that the tree stage adds after the tree builder has balanced the
tree (runs/2026-12-23-backend-10.rst). The stage database of this run shows
the same tree. On placement wires the net loads its driver with 36.7 fF, and
the stage into ``clkbuf_5_10_0_clk_regs`` takes 49.3 ps at SS, against 25 to
35 ps for the other stages of the path. Neither the placement estimate nor
a global route shows the port registers late (26.3 ps and 28.6 ps from the
mean at SS), so the lateness of run 9 comes from the detailed route of that
net, and the tree stage can only take load off it.

Fix
---

The SRAM copies that share an input net now hang on a copy of that net's
driver, which stands beside it (``separate_sram_branches`` in
flow/macro_clocks.tcl, 34dd782). Each trunk net keeps the loads that the tree
builder planned, and the SRAMs stay three stages above their leaf. Four
level-3 nets gave up their copies::

    Moved 4 SRAM clock copies from clknet_3_2_0_clk_regs to a copy of clkbuf_3_2_0_clk_regs
    Moved 1 SRAM clock copies from clknet_3_0_0_clk_regs to a copy of clkbuf_3_0_0_clk_regs
    Moved 2 SRAM clock copies from clknet_3_5_0_clk_regs to a copy of clkbuf_3_5_0_clk_regs
    Moved 2 SRAM clock copies from clknet_3_7_0_clk_regs to a copy of clkbuf_3_7_0_clk_regs

On run 11's first tree database, read again with the change made, the load
of ``clknet_3_2_0_clk_regs`` fell from 36.7 to 26.2 fF, the stage into
``clkbuf_5_10_0_clk_regs`` from 49.3 to 37.4 ps at SS, and the worst port
register from 26.3 to 23.4 ps at SS and from 23.7 to 15.2 ps at FF.

The same commit makes two smaller changes. The useful-skew step leaves the
825 port registers alone (review row T4), and the final stage reads the
constraints after its extraction, so that its report takes sign-off's
reference pin for the ports.

Run
---

======================  ============  ===============================================
Stage                   Time          Result
======================  ============  ===============================================
Synthesis to PDN        5 min         the same netlist as run 9
Scan swap to placement  35 min        WNS +1.7 ps, hold -15.4 ps (as in run 9)
Scan stitching          3 min
Clock tree              9 min         setup +12.7 ps, hold +8.3 ps, 7,827 hold
                                      buffers, 8 clock pins delayed
Global route            33 min        no overflow, setup +4.8 ps, hold +10.0 ps,
                                      411 hold buffers
Detailed route          1 h 7 min     no violation after six passes, router
                                      1 h 2 min 18 s, peak 38.7 GB
======================  ============  ===============================================

Run 9 reached the detailed route's end after about 5 h 10 min on the machine
before this one, with 571 hold buffers at the global route and setup -8.2 ps
there.

On the extracted wires of the detailed route, the ECO's search read::

    worst slack max 20.3
    worst slack min 2.8
    Port registers of clk, round 1, slow: mean latency 357.9 ps, worst offset 44.1 ps, 5 over 40.0 ps
    Port registers of clk, round 1, fast: mean latency 226.4 ps, worst offset 39.2 ps, 0 over 40.0 ps
    Swapped 1 clock buffers to a faster flavor
    Port registers of clk, round 2, slow: mean latency 357.9 ps, worst offset 39.8 ps, 0 over 40.0 ps

Run 9's routed database had read 57.4 ps at SS and 56.3 ps at FF at the
same point, and needed 50 swaps for 24.0 and 44.8 ps.

ECO
---

The repair split the tie nets (311 new ties), added one hold buffer and
rerouted 316 nets. The router stopped in its third pass::

    [ERROR DRT-1231] Pin u_triangle_setup/axis\[2\].bias_digits\[2\]$_DFF_P_/SE does not have access point

The pin's net (``net10268``, a branch of ``scan_en``) had kept its wires and
no cell beside the flip-flop had moved. The ECO stage now runs the repair
again when the router stops on such a pin, with the pin reconnected so that
the incremental global route routes its net anew, and routes again, up to
three attempts (1fffc95). The second attempt rerouted 317 nets.

The second route ended with no violation after its sixth pass. The final
stage, which now reads the constraints after its extraction, reported::

    Port registers of clk at slow: 825, mean latency 358.0 ps, worst offset 39.8 ps, 0 over 45.5 ps
    Port registers of clk at fast: 825, mean latency 226.5 ps, worst offset 39.2 ps, 0 over 45.5 ps
    worst slack max 20.4
    worst slack min 3.8

Its drop at the flow's default activity is 3.94% on VDD and 3.95% on VSS at
SS.

Sign-off
--------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in the clean clone
from 21:50 to 03:24, about 5 h 34 min. That time holds 21 minutes with
nothing running between scan stitching and the tree, and the 43 minutes of
the first ECO attempt, which stopped on DRT-1231. The peak was 38.7 GB, in
the detailed route. The views and the own checks passed (floorplan and its
damaged copy, scan shift, broken-chain scan with 260 errors as it must,
latency 9 of 9, four-state reset, the mutant 23 proof). Its ``signoff`` run
ended in SIGNOFF FAIL on one item alone::

    FAIL  slack        36 of 37 items passed, 505 s
        fail pending/setup/func/SS: nothing fails under the pending row mtp:slack:setup/func/SS: remove the row

The row of run 10's setup miss was then dropped from signoff/pending
(30f41a4), and ``make signoff-run`` of that commit, on the same GDS in a
second clone of the same build folder, ended::

    PASS  slack        36 of 36 items passed, 691 s
    PASS  clocks       16 of 16 items passed, 1364 s
    OPEN  rtl          5 of 6 items passed, 1378 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF OPEN mtp (not signed off): 26 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` of 152159b, in a third
clone of the same build folder with every stage current, then ran the views,
the own checks, the whole ``signoff`` run and the power breakdown in 33 min
33 s, with the same verdict (``signoff: 10 passed, 0 failed``) and the same
recorded figures.

rtl is the check's known fault, with the same 745 registers. Port skew
passes at every corner with 5.6 ps to spare at SS (``beat_data[253]``) and
6.2 ps at FF (``beat_data[73]``)::

    port_skew/func/SS/clk: 0.039815 ns (at most 0.04545), u_record_decoder/beat_data[253]$_DFF_P_/CLK at 0.3978, mean 0.358; 0 of 822 port registers over
    port_skew/func/FF/clk: 0.03925 ns (at most 0.04545), u_record_decoder/beat_data[73]$_DFF_P_/CLK at 0.2657, mean 0.2265; 0 of 822 port registers over

The worst setup path is triangle setup's edge adder again
(``product_carry[33]`` to ``span[1].high[32]``, +20.4 ps), and the worst hold
path a scan shift into the block register (+3.8 ps at FF). The run wrote
runs/signoff.csv anew in its clone. The repository keeps release 1.1's
record, because run 11 is not a release.

Results
-------

Run 9's figures are those of release 1.1. The clock report and the power
breakdown (flow/power_breakdown.py) were run on run 11's final database and
sign-off output.

====================================  ==============  ==============
Figure                                Run 9           Run 11
====================================  ==============  ==============
port registers from the mean, SS      57.6 ps (miss)  39.8 ps
port registers from the mean, FF      56.5 ps (miss)  39.3 ps
setup at SS                           +12.7 ps        +20.4 ps
hold at FF, TT                        +3.3, +7.8 ps   +3.8, +8.7 ps
clock skew (signoff)                  102.4 ps        95.4 ps
clock skew over registers and SRAMs   135.7 ps        136.5 ps
(clock report, SS)
hold buffers                          11,584          8,968
``cell_power_mw`` (TT, workload)      45.69           45.55
``power_mw``                          98.81           98.68
``clock_power_mw``                    10.78           10.80
cell area (flow)                      17,054 um2      16,860 um2
wire length                           800,487 um      790,612 um
IR drop (workload), VDD and VSS       0.80%, 1.13%    0.77%, 1.11%
IR drop (flow's default activity, SS) 3.93%, 3.93%    3.94%, 3.95%
====================================  ==============  ==============

The hold buffers fall by 2,616: the tree stage put in 7,827 against about
8,816 in run 9, and the global route 411 against 571. Which paths no longer
need them was not traced. Their power falls from 0.718 to 0.582 mW.

Not done
--------

The clock skew over registers and SRAMs stays at 136.5 ps against the 60 ps
aimed at, and 8,968 hold buffers against well under 3,000. The integration
guide's figures and the hand-off views of the repository remain run 9's,
and no release tag was made from this run. The layout is run 9's placement,
so no new picture was committed.
