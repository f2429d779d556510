Back-end run 10, 2026-12-23
===========================

Back-end run 10 takes back-end run 9 from its detailed-route database
(5_2_detail_route, unchanged by content stamp) through a new ECO stage, the
final stage, GDS, the views and the whole ``signoff`` run with ``--record``.
Only the ECO changed: it now pulls the registers on port paths of ``clk``
back towards the mean clock arrival before its timing repair. Every stage
before the ECO is run 9's, from the RTL of 173f8db.

Cause
-----

Sign-off holds each register on a port path within 5% of the period (45.45
ps) of the mean clock latency of the clock's registers, at SS, TT and FF.
Run 9 missed it on 191 of 822 port registers, all of them the record
decoder's input stream and chain-end registers on the west edge. The flow's
measure, made with the constraints' own helper (midway between early and
late, macros left out), gives exactly sign-off's figures on run 9's final
database::

    Port registers of clk at slow: 825, mean latency 362.8 ps, worst offset 57.6 ps, 191 over 45.5 ps
    Port registers of clk at fast: 825, mean latency 230.1 ps, worst offset 56.5 ps, 186 over 45.5 ps

The offset hardly changes from SS to FF, so it is wire delay, not cell delay.
The clock path of ``u_record_decoder/beat_data[73]`` shows where (hold path
to its D pin, run 9's final database, extracted wires)::

    Fanout    Cap   Slew  Delay   Time   Description   (SS)
         2   11.2   19.3   32.0  240.7 ^ clkbuf_2_1_1_clk_regs/Y (BUFx12f_ASAP7_75t_L)
         8   40.5   45.3   27.6  268.3 ^ clkbuf_3_2_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)
         2    7.1   19.3   90.7  358.9 ^ clkbuf_5_10_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)
         9   17.7   27.0   25.6  384.5 ^ clkbuf_6_21__f_clk_regs/Y (BUFx12f_ASAP7_75t_L)
         1    1.2   10.6   37.4  421.9 ^ clkbuf_leaf_70_clk_regs/Y (BUFx4f_ASAP7_75t_L)
        15   12.5   30.9   27.4  449.3 ^ clkbuf_gate_255/Y (BUFx6f_ASAP7_75t_L)

At FF the same stage into ``clkbuf_5_10_0_clk_regs`` takes 74.8 ps, against
12 to 27 ps for the other stages. The net ``clknet_3_2_0_clk_regs`` carries
111 um of wire (68 um on M5, 33 um on M4) to eight loads. Six of them (four
SRAM clock buffers and two tree buffers) stand in a column at x = 44 um, and
``clkbuf_5_10_0_clk_regs`` stands at the far end, 14 um further west. The tree builder
balanced this branch on its M5 wire estimate, and the routed wire to the far
end is slower than it assumed.

Fix
---

flow/port_clocks.tcl finds the registers that the stream, scan and reset
ports reach through logic (825 clock pins, sign-off's 822 and the reset
synchronizer's first stage), and the ECO's swap search moves buffers on their
clock paths to a faster flavor, nearest the register first, until each is
within 40 ps of the mean at both corners. Buffers above 1,300 registers keep
their flavor, so that the trunk and the mean stay put. A flavor swap keeps
every wire. The final stage reports the offsets again on the extracted
wires. A first version judged the late arrival at SS alone and was stopped
in its detailed route, after a review (rows T5 to T7 of the design review)
showed that FF would still fail.

The search swapped 50 buffers in eight rounds and then had none left under
the cap::

    Port registers of clk, round 1, slow: mean latency 362.4 ps, worst offset 57.4 ps, 241 over 40.0 ps
    Port registers of clk, round 1, fast: mean latency 229.7 ps, worst offset 56.3 ps, 264 over 40.0 ps
    Port registers of clk, round 8, slow: mean latency 361.0 ps, worst offset 24.0 ps, 0 over 40.0 ps
    Port registers of clk, round 8, fast: mean latency 229.2 ps, worst offset 44.8 ps, 114 over 40.0 ps
    No buffer left to speed up for 114 port registers

A flavor swap removes cell delay, which is a smaller part of each stage at
FF, so the swaps took 33.4 ps off at SS and only 11.5 ps at FF.

The swap search then took the worst setup path from -22.4 to +13.2 ps with
one flavor swap and put three cells of hold paths on a slower flavor, 54
swaps in all. The repair session split the tie nets as in run 9 (311 new
ties), inserted 10 hold buffers and rerouted 334 nets. The router cleared
them in four passes (273, 189, 188, 0 violations) in 1 h 4 min at a peak of
38.7 GB, and the ECO stage took 1 h 35 min. The final stage reported on its
own extraction::

    Port registers of clk at slow: 825, mean latency 361.4 ps, worst offset 24.2 ps, 0 over 45.5 ps
    Port registers of clk at fast: 825, mean latency 229.6 ps, worst offset 45.0 ps, 0 over 45.5 ps
    worst slack max 11.3
    worst slack min 3.8

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at 570dd3f ran from the
ECO to the end in 3 h 0 min 37 s at a peak of 39.6 GB (the ECO's router).

Sign-off
--------

The whole ``signoff`` run ended::

    FAIL  slack        35 of 36 items passed, 2351 s
        fail setup/func/SS: -0.000975 ns (at least 0), s_axis_tuser[1] to u_record_decoder/s_axis_tready$_SDFF_PP0_/D; 1 of 32519 endpoints miss, by 0.000975 ns in all
    PASS  clocks       16 of 16 items passed, 3670 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF FAIL mtp (not signed off): 25 passed; failed: slack; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Port skew passes at every corner, at 45.0 ps against 45.45 ps at FF, so with
0.45 ps to spare. The swaps cost setup on the new miss. The stream's input
path to ``s_axis_tready`` carries six hold buffers from the tree stage, put
in when its register was clocked late. Its register's clock now passes
seven buffers of the faster flavor, and the path misses by 1.0 ps::

       0.3888 ^ u_cluster_streamer/m_axis_tdata[402]$_DFFE_PP_/CLK (reference pin, launch)
       0.7988 v input external delay (410 ps)
       0.9765 v hold17302/Y (BUFx2_ASAP7_75t_R)     sixth hold buffer
       1.2072 v u_record_decoder/s_axis_tready$_SDFF_PP0_/D
       1.2516 ^ u_record_decoder/s_axis_tready$_SDFF_PP0_/CLK (capture, after 0.9090)
                                        -0.0010   slack (VIOLATED)

The flow had seen +11.3 ps on this path, and the ECO did not repair it. The
constraints take as the ports' reference pin the register nearest the mean
clock arrival, and pick it on the wires that the session holds when they are
read. Every ECO session and the final stage read them ahead of the extracted
wires, and so took another register than sign-off. A session on run 10's
final database that read the wires first gave -0.3 ps on the path, and one
that read them afterwards +11.3 ps. Since bf404de the ECO's search and repair
sessions read the extracted wires first (-0.5 ps on the swapped database,
which the search's 3 ps setup margin would repair). An ECO of bf404de on
the same detailed-route database was started afterwards. Its search found
three setup misses, ``s_axis_tready`` among them, and cleared them with two
flavor swaps (+6.0 ps), and its repair session read +8.3 ps for setup after
the swaps. That ECO had not finished its reroute when this record was
written, so its sign-off is still to come.

The own checks ran beside it and passed: views (and the nominal slow model,
which fails as it must), floorplan (and its damaged copy), scan shift,
broken-chain scan (260 errors, as it must), latency (9 of 9), four-state
reset and the mutant 23 proof. The power breakdown was run by hand after the
failing sign-off step. runs/signoff.csv keeps run 9's record, since run 10
misses setup.

Results
-------

====================================  ==============  ==============
Figure                                Run 9           Run 10
====================================  ==============  ==============
port registers from the mean, SS      57.6 ps (miss)  24.2 ps
port registers from the mean, FF      56.5 ps (miss)  45.0 ps
setup at SS                           +12.7 ps        -1.0 ps (miss)
hold at FF, TT                        +3.3, +7.8 ps   +3.8, +13.1 ps
clock skew (signoff)                  102.4 ps        94.8 ps
clock skew over registers and SRAMs   135.7 ps        126.7 ps
(clock report, SS)
hold buffers                          11,584          11,590
``cell_power_mw`` (TT, workload)      45.69           45.74
``power_mw``                          98.81           98.87
``clock_power_mw``                    10.78           10.84
wire length                           800,487 um      800,490 um
IR drop (workload, worst rail)        1.13%           1.13%
IR drop (flow's default activity, SS) 3.93%, 3.93%    3.93%, 3.93%
====================================  ==============  ==============

The drop at the flow's default activity is the final stage's own analysis
(VDD and VSS, 242 mW at SS).

Next
----

The flavor swaps leave 0.45 ps at FF, and the lateness is wire. The tree
stage should give the west branch its own driver from
``clknet_2_1_1_clk_regs``, so that ``clkbuf_5_10_0_clk_regs`` no longer sits
at the end of a net with eight loads. At SS that net's far end costs about 65
ps of wire, and the swaps would then remain a trim. The ECO with the
constraints read after the wires has to run once, on this or a new tree,
before the next release.
