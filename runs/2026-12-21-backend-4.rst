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
Detailed route
ECO
Final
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

The first pass left 35,524 violations in 49 minutes, against 42,813 in 65
minutes in run 3. M2 still holds two thirds of them, mostly end-of-line
keep-outs at the cell pins::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0      0   1941      0    193      0    151      0     55      0      4      0      1
    Metal Spacing      107      0    704      0   1379      0    446      0    207      0     14      0      1
    Recheck             28      0   6086      0   3676      0   1144      0    220      0     55      0     11
    Short                0      3   2175     47    335     15    605     64    548     33    102      0      3
    eolKeepOut           0      0  12057      0    652      0    744      0    962      0     33      0      3
