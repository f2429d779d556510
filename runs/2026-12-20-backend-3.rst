Back-end run 3, 2026-12-20
==========================

Back-end run 3 continued back-end run 2 from its global-route database (RTL
of 5dcfe82), which the build cache still held, at 8 threads. Detailed
routing now stops after its ninth pass (``-droute_end_iter 8``), and a new
ECO stage (``make eco``, flow/eco.tcl) repairs slew, setup and hold on the
extracted wires and routes again every net that it touched. Every figure
rests on the typical-only SRAM views, so the timing figures are estimates.

Detailed route
--------------

The router repeated run 2 pass for pass, with the same violation counts, and
wrote 5_2_detail_route after 3 h 23 min at a peak of 44.0 GB:

=========  ==========  ==========
Pass       Violations  Time
=========  ==========  ==========
Pin access -           13 min
0          42,813      65 min
1          7,310       71 min
2          5,617       38 min
3          379         21 min
4          48          3 min
5 to 8     5, then 4   5 min
=========  ==========  ==========

The passes took about 10% longer than in run 2 while two other jobs of 4
threads shared the machine. Antennas and open nets were clean. The wire is
859,289 um with 1,381,502 vias.

The four violations left are M4 spacing between an SRAM's lowest output pin
and the M4 obstruction of the SRAM below it::

    violation type: Metal Spacing
        srcs: net:descriptor_rdata\[256\] inst:u_descriptor_ram0/u_macro
        bbox = (34.2940, 47.9040) - (34.3300, 47.9520) on Layer M4
    violation type: Metal Spacing
        srcs: net:level_rdata\[0\] inst:u_descriptor_ram1/u_macro
    violation type: Metal Spacing
        srcs: net:index_ram1_rdata\[0\] inst:u_index_ram0/u_macro
    violation type: Metal Spacing
        srcs: net:vertex_ram1_rdata\[0\] inst:u_vertex_ram0/u_macro

The floorplan stacks the SRAMs of each column edge to edge
(``u_descriptor_ram0`` ends at y = 47.904 um, where ``u_descriptor_ram1``
starts). The pin ``rd_out[0]`` of the upper SRAM lies 48 nm above that edge,
and the lower SRAM's obstruction covers all of M4 up to it. Every access to
these pins is planar on M4 (the router found no via access on any macro
pin), and the wire that leaves the pin runs parallel to the obstruction
closer than the wide-metal spacing allows. Routing cannot move the pin, so
the ECO stage does not reroute these nets. The fix is a gap between stacked
SRAMs in the floorplan, which needs a new floorplan and a full back-end run.

Timing on the routed wires
--------------------------

``signoff run signoff/mtp.toml --only routing,slack,electrical,... -D
stage=5_2_detail_route`` judged the routed database before the ECO. Its
slack equals the flow's own after extraction to the tenth of a picosecond
(setup -22.6 ps, hold -14.8 ps)::

    fail setup/func/SS: -0.022599 ns, u_block_gather/slot[5].lane_span[25]$_DFF_P_/QN to
         g_lane[1].u_vertex_lane/axis[2].direction[32]$_DFF_P_/D; 6 of 31542 endpoints miss
    fail hold/func/TT: -0.00309 ns, u_cluster_packer/vertex_rows[855]$_DFF_P_/QN to
         u_vertex_ram0/u_macro/wd_in[100]; 2 of 31536 endpoints miss
    fail hold/func/FF: -0.014806 ns, same path; 110 of 31536 endpoints miss
    fail slew/func/SS: 141 pins over; worst u_block_gather/_39245_/A 0.4411 ns (at most 0.32)
    fail slew/func/FF: 4 pins over; worst u_record_decoder/_09763_/A 0.3214 ns (at most 0.32)

Setup came out 24 ps worse than at global route (+1.8 ps), not better, and
the global route's hold of +2.3 ps fell to -14.8 ps, mostly on SRAM write
data. The slew misses are long nets of ``u_block_gather`` that global
routing underestimated.

ECO
---

The ECO stage extracted the routed wires, read them into both corners, and
repaired on them. ``repair_design`` inserted 93 buffers in 48 nets for slew,
setup repair resized 7 cells (worst -18.3 ps to +1.1 ps), and hold repair
inserted 289 buffers for 209 endpoints (-14.8 ps to +3.0 ps, with a margin of
3 ps). Legalizing the new cells moved some neighbours, by 20.5 um at most, so
4,327 nets lost their wires and were routed again.

That detailed route did not finish. Its first pass worked over the whole
die, not only near the touched nets, and grew to 36 GB by 20% of the pass
(16 minutes), while a ``signoff`` run of 4 threads shared the machine. The
kernel then stopped it for lack of memory::

    Out of memory: Killed process 30536 (openroad.bin) total-vm:50002748kB, anon-rss:36376456kB

A complete ECO route would have taken about as long as a first routing
pass, and there was no time left for it and a whole ``signoff`` run after
it. The final stage therefore starts from 5_2_detail_route again, and
``make eco`` stays out of the chain until it has run to the end alone. The
next ECO should lock the unchanged cells around ``detailed_placement``, so
that only new and resized cells move and far fewer nets lose their wires.

A second ECO run, with the unchanged cells locked around
``detailed_placement``, made the same repairs and left only 738 nets to
route again. Its detailed route still worked over the whole die, and
reached 45 GB at 20% of its first pass (10 minutes) while the function
checks of ``signoff`` ran beside it. It was stopped by hand before the
kernel stopped it, so the memory of an ECO route does not follow the
number of touched nets. The next attempt needs the machine to itself, or
fewer threads.

Final stage, GDS and views
--------------------------

The final stage filled the rows of 5_2_detail_route with 174,800 filler
cells, wrote the database, DEF, netlist, SDC and SPEF, and reported the
same timing as ``signoff`` (setup -22.6 ps, hold -14.8 ps). It took 12
minutes, the GDS half a minute, and the three hand-off views 6 minutes:

.. code-block:: text

   Wrote build/flow/views/mtp.lef from 6_final: 306.018 x 191.160 um, 896 pins
   Wrote build/flow/views/mtp_SS.lib from 6_final: clock to output 169.5 to 615.0 ps at 1.44 fF
         (m_axis_tdata[503]), setup 2171.5 ps (scan_en), hold 252.8 ps (m_axis_tready)
   Wrote build/flow/views/mtp_FF.lib from 6_final: clock to output 96.7 to 368.7 ps at 1.44 fF
         (m_axis_tdata[77]), setup 1561.4 ps (scan_en), hold 187.9 ps (s_axis_tdata[25])

The worst setup arc of both models is ``scan_en``, because the flow's SDC
leaves it free with a 6 ns budget. The flow's own static drop estimate, at
its default activity and the specification's SRAM powers, was 4.95% on VDD
and 5.24% on VSS (its grid is fed over every top strap).

The project's own checks on the final database and netlist:

- ``make check-floorplan CHECK_STAGE=6_final`` passed every item (SLVT
  18.9%, 23,965 of 126,670 cells, no M1 to M4 wire in the keep-out, 894 pins
  on their edges, 9 macros as planned, 14,927 flip-flops in 16 chains). The
  damaged copy failed on its 6 items, as it must, once the damaged-case
  script removed the port net's existing wire before drawing its own (on the
  routed database it crashed in ``dbWireEncoder::begin`` first).
- ``make check-scan`` shifted 256 bits through each of the 16 chains of
  6_final.v and passed, in 9.5 minutes.
- The same simulation on a copy of 6_final.v with the scan inputs of two
  flip-flops of chains 1 and 2 swapped (``--swap``) failed, as it must
  (``SCAN FAIL: 260 errors``).

Sign-off
--------

``signoff run signoff/mtp.toml --record --out build/signoff/mtp -j 8`` ran
every check on the GDS and database of 6_final in 68 minutes, beside the
scan simulations and a CI rehearsal. Its last line::

    SIGNOFF FAIL mtp (not signed off): 22 passed; failed: routing, slack, clocks, electrical, sdc;
    open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The failing items, in the tool's words (shortened):

.. code-block:: text

   FAIL  routing   rules/Metal_Spacing/M4: 4 in .../routing/violations.txt: descriptor_rdata[256] and
                   inst:u_descriptor_ram0/u_macro at 34.312 47.928 um, index_ram1_rdata[0] and
                   inst:u_index_ram0/u_macro at 271.706 95.640 um, ... and 1 more
   FAIL  slack     setup/func/SS: -0.022599 ns; 6 of 31542 endpoints miss, by 0.04813 ns in all
                   hold/func/TT: -0.00309 ns; 2 of 31536 endpoints miss
                   hold/func/FF: -0.014806 ns; 110 of 31536 endpoints miss, by 0.3644 ns in all
                   (and the same two hold items in mode shift)
   FAIL  electrical  slew/func/SS: 141 pins over; worst u_block_gather/_39245_/A 0.4411 ns (at most 0.32)
                   slew/func/FF: 4 pins over; worst u_record_decoder/_09763_/A 0.3214 ns
   FAIL  clocks    port_skew/func/SS/clk: 0.045615 ns (at most 0.04545),
                   u_record_decoder/block_rows[5]$_SDFFE_PP0P_/CLK at 0.4151, mean 0.3694
                   slew/func/TT: 159.47 ps (at most 60), u_block_gather/hold[0].place[1].entry[82]$_DFF_P_/CLK;
                   42 of 14927 pins over
   FAIL  sdc       input_delay/func: scan_in[0], ... no [[timing.port]] gives input_ns
                   (the SDC has [0, 0.3636] ns against the mean clock arrival at SS)
   OPEN  rtl       2442 of 14997 registers' next states differ from the RTL (see the rtl record)

The routing check confirms the router's own four violations and finds
nothing else. The DRC deck ran 258 rules on the GDS and found nothing, and
LVS matched every port and net, but the SRAMs are empty in the GDS, so
neither deck sees the abutment.

=====================  ==========================================
Figure                 Run 3, 6_final
=====================  ==========================================
Setup slack at SS      -22.6 ps (6 endpoints)
Hold slack at FF, TT   -14.8 ps (110 endpoints), -3.1 ps (2)
Power at TT            102.4 mW on the sustained workload
Static drop            1.03% on VDD, 0.90% on VSS (limit 3%)
Placed cells           126,677, 52.3% of the core
Wire                   859,289 um
Routing violations     4
=====================  ==========================================

The static drop was fed over the 28 M9 pin shapes of each rail, as no
power sources are configured, so it is a lower bound. Every timing, power
and drop figure rests on the typical-only SRAM views.

The sdc item failed because the configuration gave the scan ports budgets
in mode shift only. signoff/mtp.toml now gives them 0.3636 ns in mode func,
40% of the clk period, which the 1.6 ns of the cfg_clk chain's ports also
meets. ``signoff run signoff/mtp.toml --only sdc`` on 6_final then passed::

    PASS  sdc          21 of 21 items passed, 1981 s

and so did ``signoff run --early`` on 3_2_global_place (lock, placement,
exceptions, constrained and sdc).

Not run: the ECO route to its end (see ECO above), and ``make signoff`` as
one command. Its parts ran one by one as above.
