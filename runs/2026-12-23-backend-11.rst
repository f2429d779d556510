Back-end run 11, 2026-12-23
===========================

Back-end run 11 takes the RTL of release 1.1 from synthesis to GDS and
through the whole ``signoff`` run with ``--record``, in a clean clone at 8
threads, with a clock-tree stage that keeps the SRAM clock copies off the
register tree's trunk nets. The machine of run 10 was replaced before this
session, so every stage ran from an empty build folder. Every timing figure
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
