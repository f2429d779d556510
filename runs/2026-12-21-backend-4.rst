Back-end run 4, 2026-12-21
==========================

Back-end run 4 takes the frozen RTL of 5dcfe82 from synthesis to GDS with
every fix that the misses of run 3 justified, at 8 threads. Every timing
figure rests on the typical-only SRAM views, so it is an estimate.

===========================  =====================================================================
Change                       Reason (run 3)
===========================  =====================================================================
Synthesis hook               rtl found 244 RTL registers without a partner (runs/2026-12-20-rtl-check.rst)
Frozen die and core          the floorplan derived them again from the cell area
SRAM gap of 0.048 um         4 M4 spacing violations where stacked SRAMs abut
SRAMs three stages ahead     1,028 SRAM write-data pins missed hold by 42 ps on average
                             (runs/2026-12-21-clock-tree.rst)
Scan flip-flops sized        the block register's outputs reached 341 ps of slew from SDFHx1
M2 and M3 half held back     87% of the first routing pass's violations on M2 and M3
Slew and setup margins       global route lost 24 ps of setup to the extracted wires, and
at global route              141 pins passed there and missed the slew limit after routing
jemalloc for the router      the first fifth of the first pass ran in 8 min 26 s against 10 min 40 s
ECO stage in the chain       the final stage took the routed database without a repair
Far clock leaves moved       42 clock pins at 159.5 ps of slew at TT, fed across an SRAM
(ECO stage)
===========================  =====================================================================

Stages
------

=====================  ==========  =========================================================
Stage                  Time        Result
=====================  ==========  =========================================================
Synthesis              9 min       110,351 cells (716 more than run 3, from the hook)
Floorplan to PDN       6 min       die 306.018 x 191.160 um, 47.1% used
Global placement       13 min
Detailed placement     8 min       WNS +1.2 ps, hold -10.4 ps (ideal clocks)
Scan stitching         8 min
Clock tree             16 min      setup +10.3 ps, hold +4.9 ps, 8,233 hold buffers
Global route           63 min      no overflow, setup +23.6 ps, hold +10.0 ps
Detailed route         2 h 32 min  0 violations after the seventh pass, peak 39.1 GB
=====================  ==========  =========================================================

The global route took 63 minutes, of which pin access took 14, while clock
tree trials of 4 threads shared the machine.

Global route
------------

Holding back half of the M2 and M3 tracks moved wire up, with no overflow:

=======  ================  ================
Layer    Run 3, demand     Run 4, demand
=======  ================  ================
M2       429,339 (36.9%)   324,801 (42.1%)
M3       494,087 (31.6%)   392,236 (37.7%)
M4       230,773 (19.2%)   321,480 (26.7%)
M5       153,209 (11.7%)   240,750 (18.5%)
M6       118,263 (12.4%)   144,656 (15.2%)
M7       32,524 (3.4%)     54,326 (5.7%)
=======  ================  ================

The usage is of the tracks left after the adjustment. The repairs at the
global route found 373 slew and 5 capacitance violations at the 20% margin
(417 buffers, 255 resized cells), 505 setup endpoints under the 25 ps margin
(681 resized cells, 11 buffers) and 287 hold endpoints (302 buffers).

Detailed route
--------------

The router wrote 5_2_detail_route with no violation after 2 h 32 min, at a
peak of 39.1 GB by its own count, against 4 violations after 3 h 23 min and
44.0 GB in run 3. The four SRAM pins that run 3 left are clean with the gap.

==========  ==========  ==========  ==========  ===========
Pass        Run 3       Run 3 time  Run 4       Run 4 time
==========  ==========  ==========  ==========  ===========
Pin access  -           13 min      -           8 min
0           42,813      65 min      35,524      49 min
1           7,310       71 min      4,605       56 min
2           5,617       38 min      3,311       31 min
3           379         21 min      114         14 min
4           48          3 min       18          1 min
5 to 8      5, 5, 4, 4  5 min       1, 0        under 1 min
==========  ==========  ==========  ==========  ===========

The wire is 862,574 um with 1,309,983 vias (run 3: 859,289 um, 1,381,502
vias). Antennas and open nets are clean. The router still spends most of
its time in the first two passes, because the first pass leaves 35,524
violations, two thirds of them on M2, mostly end-of-line keep-outs at the
cell pins::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0      0   1941      0    193      0    151      0     55      0      4      0      1
    Metal Spacing      107      0    704      0   1379      0    446      0    207      0     14      0      1
    Recheck             28      0   6086      0   3676      0   1144      0    220      0     55      0     11
    Short                0      3   2175     47    335     15    605     64    548     33    102      0      3
    eolKeepOut           0      0  12057      0    652      0    744      0    962      0     33      0      3

Holding M2 back moved wire off it but left these violations at the pins, so
what is left is pin access in the densest rows, not track demand. Back-end
run 5, with the gates at the leaves and 5,300 buffers fewer, left 35,231
violations after its first pass, so the cell count does not set it either. Detailed routing missed the 1 h 30 min
aimed at, and its peak stayed above the 32 GB aimed at.

.. image:: route4.png

The routed database, cells colored by unit (make picture's script on its
DEF).

Sign-off of the routed database
-------------------------------

The ECO stage was not run in this session: like the final detailed route,
its route of the touched nets makes a first pass over the whole block (in
run 3 it reached a tenth of that pass in 5 minutes, the same pace as the
full route), which would have taken about 2 h 30 min more and left no time
for the final stage and the whole ``signoff`` run. ``signoff`` judged the
routed database instead, with parasitics extracted afresh::

    signoff run signoff/mtp.toml --only placement,macros,grid,routing,antenna,corners,parasitics,
      slack,clocks,electrical,sdc,constrained,exceptions,size,equiv,rtl,structure
      -D stage=5_2_detail_route

    fail setup/func/SS: -0.010495 ns (at least 0), u_block_gather/step_vector[199]$_DFF_P_/QN to
      g_lane[2].u_vertex_lane/axis[2].direction[33]$_DFF_P_/D; 6 of 31542 endpoints miss, by 0.04251 ns in all
    fail hold/func/FF: -0.003565 ns (at least 0), scan_in[2] to u_record_decoder/block_rows[0]$_SDFFE_PP0P_/SI;
      11 of 31536 endpoints miss, by 0.01128 ns in all
    fail slew/func/SS: 7 pins over; worst u_block_gather/hold[0].place[1].u_entry_gate/u_icg/ENA 0.3767 ns (at most 0.32)
    fail slew/func/TT: 124.38 ps (at most 60), u_block_gather/hold[0].place[0].entry[93]$_DFF_P_/CLK; 61 of 14927 pins over
    fail port_skew/func/SS/clk: 0.051216 ns (at most 0.04545), u_record_decoder/beat_data[17]$_DFF_P_/CLK at 0.4222,
      mean 0.371; 85 of 822 port registers over
    fail registers: 745 of 15189 registers' next states differ from the RTL: u_crack_fixer.running, advance,
      u_block_gather.keep_pointer[0], ...
    SIGNOFF FAIL mtp (not signed off): 11 passed; failed: routing; open: rtl, slack, clocks, electrical

Routing failed only on its pending row, under which nothing fails any more,
so the row is removed and routing is closed. Placement, macros, grid,
corners, parasitics, sdc, constrained, exceptions, size, equiv and structure
pass.

=====================================  ==========================  ==========================
Item                                   Run 3 (final database)      Run 4 (routed database)
=====================================  ==========================  ==========================
Router violations                      4                           0
Setup at SS                            -22.6 ps, 6 endpoints       -10.5 ps, 6 endpoints
Hold at FF                             -14.8 ps, 110 endpoints     -3.6 ps, 11 endpoints
Hold at TT                             -3.1 ps, 2 endpoints        met
Slew at SS                             141 pins, worst 441 ps      7 pins, worst 376.7 ps
Slew at FF                             4 pins, worst 321.4 ps      4 pins, worst 323.3 ps
Clock-pin slew at TT                   42 pins, worst 159.5 ps     61 pins, worst 124.4 ps
Port registers off the mean at SS      1 of 822, 45.6 ps           85 of 822, 51.2 ps
rtl                                    244 registers unmatched     744 unmatched, 1 differs
=====================================  ==========================  ==========================

- Setup: the six endpoints are lane registers fed by the block register.
  Its flip-flop, now SDFHx2, drives 32 fF through QN at 276 ps of slew and
  190 ps of delay, before the first buffer. Global route left +23.6 ps, so
  the extracted wires cost 34 ps against the 24 ps of run 3, more than the
  25 ps margin. The next fix is the block register's own buffering planned
  from the lanes' positions, or a copy of the register per lane group.
- Hold: the 11 endpoints are the first flip-flops of scan chains behind
  their ports, which the global-route repair met at +10 ps. Global route to
  extracted wires cost 13.6 ps of hold against 17 ps in run 3.
- Clock-pin slew: the 61 pins hang on leaf buffers that stand across
  u_block_ram0 from their registers. The ECO stage moves them, and the next
  clock tree does so before its first legalization.
- Port registers: the registers of ``clk`` spread by 103 ps at SS on the
  global route, so 85 of the port registers lie more than 45.45 ps from the
  mean. With the gates at the leaves (run 5) the spread is 70 ps.
- rtl: the hook that passed on the synthesized probe netlist leaves 744
  registers unmatched on the routed one, 608 of them the cluster packer's
  index rows, and finds u_crack_fixer.running different. equiv proves the
  routed netlist equal to the synthesized one, and gatesim passes all 24
  bench runs on both (``--only gatesim,power,ir -D stage=5_2_detail_route``).
  The difference between the probe and this netlist is not diagnosed yet.

A second run on the same database, ``--only gatesim,power,ir``, passed all
three: gatesim 24 of 24, 102.3 mW at TT on the sustained workload, and a
static drop of 0.67% on VDD and 0.69% on VSS (run 3: 102.4 mW, 1.03% and
0.90%)::

    ir drop/VDD pass 0.67286 % (at most 3), 4.71 mV at u_cluster_packer/_25620_ (245.673, 128.79)
    ir drop/VSS pass 0.68943 % (at most 3), 4.83 mV at clkload927 (186.786, 69.66)

Not done
--------

- The ECO stage, the final stage, the GDS, DRC, LVS and the views of run 4,
  and the whole ``signoff`` run. ``make signoff`` has still not
  run as one command.
- The hold loss was measured on the worst endpoint only.
