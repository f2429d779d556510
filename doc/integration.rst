=========================
mtp integration guide
=========================

``mtp`` is a hard block of 306.018 x 191.160 um that you place twelve times,
once per graphics cluster. It takes records from the L2 fabric on its west
edge and sends clusters to the BVH builder on its east edge, and it is
configured through a four-phase register port on its north edge. What the
ports do is in the interface description. This guide covers what you need to
place, power, clock and time the block at the chip level.

The views are those of release 1.2. They come from the final database of
back-end run 12 (runs/2026-12-24-backend-12.rst), which is not signed off,
and were written by ``make views`` of that database. The sign-off run on its
GDS passes every check that applies but rtl, which finds 745 registers whose
next state differs from the RTL while it proves all outputs equal, and which
stands in the pending list as a fault of the check. A figure marked "run 12"
was measured on that database, mostly by ``make views`` and its check, and
one marked "sign-off, run 12" comes from the sign-off run on its GDS. A
figure marked "run 6" is release 1.0's and was not measured again. Every
timing figure rests on the typical-only SRAM views, so it is an estimate.

Views
=====

``make gds views`` writes every view into ``build/flow/views``:

=================  =======================================================================
File               Contents
=================  =======================================================================
``mtp.gds``        layout, a copy of the final GDS, standard cells and SRAMs kept as cells
``mtp.lef``        abstract: outline, pins, supply pins on M8 and M9, obstructions
``mtp_SS.lib``     timing model at SS (0.63 V, 100 C), mode func
``mtp_FF.lib``     timing model at FF (0.77 V, 0 C), mode func
``mtp.v``          netlist for simulation, without taps, fillers and decaps
``mtp_lvs.v``      netlist for LVS, with every cell and its VDD and VSS pins
``mtp.spef``       parasitics of the final database
``mtp_func.sdc``   constraints of mode func (``scan_en`` low), every budget resolved
``mtp_shift.sdc``  constraints of mode shift (scan flip-flops shifting, both clocks at 10 ns)
=================  =======================================================================

The SRAM cells in ``mtp.gds`` are empty, because the platform gives the
macros as abstracts only. You must merge the SRAM layouts at the chip level
before DRC and LVS.

Outline and pins
================

The outline is 306.018 x 191.160 um (1.601:1, 58,498 um2). Signal pins are on
three edges. Those on the west and east edges are on M6, because the SRAM
columns along those edges block M1 to M4, and those on the north edge are on
M5. Coordinates are from the lower left corner of the block in R0.

============================  =====  =====  ====  ====================  ===========  ======
Interface                     Edge   Layer  Pins  Span (um)             Pitch (um)   Source
============================  =====  =====  ====  ====================  ===========  ======
input stream (``s_axis_*``)   west   M6     261   y 119.184 to 179.088  0.128        run 12
output stream (``m_axis_*``)  east   M6     517   y 42.128 to 113.808   0.128        run 12
register port (``cfg_*``)     north  M5     79    x 165.804 to 305.196  0.096        run 12
clocks, resets and scan       north  M5     37    x 1.980 to 274.092    0.816 least  run 12
============================  =====  =====  ====  ====================  ===========  ======

Along the north edge, ``clk`` is at x = 266.796 um, ``cfg_clk`` at
189.996 um, ``rst_n`` at 199.020 um, ``cfg_rst_n`` at 187.884 um and
``scan_en`` at 170.700 um (pin centers, run 12). Every M5 pin center lies on
x = 0.012 + n x 0.048 um and every M6 pin center on y = 0.016 + n x 0.064 um,
the platform's track grids, so in R0 the pins are on your tracks when the
block's origin is on a multiple of 0.048 um in x and 0.064 um in y.

The block leaves ``cfg_wdata[31:15]`` and ``cfg_wdata[7]`` unconnected,
because no register has those bits, so these 18 inputs have no timing arcs.

Orientation
===========

The abstract allows R0, MX, MY and R180 (``SYMMETRY X Y``). Mirroring keeps
every layer in its direction, so the M5 pins stay on a horizontal edge and
the M6 pins on a vertical one. The rotations are not allowed, because they
would put the M5 pins on a vertical edge and turn every layer of the block
across your tracks.

A mirrored block keeps its pins on your tracks only from another origin,
because the outline is not a whole number of track pitches:

===========  =========================  =========================
Orientation  Origin x (um)              Origin y (um)
===========  =========================  =========================
R0           multiple of 0.048          multiple of 0.064
MX           multiple of 0.048          0.040 + multiple of 0.064
MY           0.006 + multiple of 0.048  multiple of 0.064
R180         0.006 + multiple of 0.048  0.040 + multiple of 0.064
===========  =========================  =========================

MY puts the input stream on the east edge, which suits the instances that
have the L2 fabric on their east. MX moves the monitor keep-out toward the
north edge. The timing views are the same in every orientation.

Power
=====

The block's supply pins are its own M8 and M9 straps, and nothing else is
drawn on M8 and M9 inside the outline. The straps of both layers are joined by
V8 at every crossing of the same net. Positions are the lower or left edge of
each strap.

=====  ==========  ===  ======  ======  =======  ============================  ======
Layer  Direction   Net  Straps  Width   Pitch    First strap, extent           Source
=====  ==========  ===  ======  ======  =======  ============================  ======
M9     vertical    VSS  28      1.6 um  10.8 um  x = 2.28, y 1.071 to 190.089  run 12
M9     vertical    VDD  28      1.6 um  10.8 um  x = 4.28, y 1.071 to 190.089  run 12
M8     horizontal  VSS  18      1.6 um  10.8 um  y = 2.28, x 1.080 to 304.938  run 12
M8     horizontal  VDD  18      1.6 um  10.8 um  y = 4.28, x 1.080 to 304.938  run 12
=====  ==========  ===  ======  ======  =======  ============================  ======

The straps stop 1.08 um inside the outline, and the abstract blocks M8 and M9
everywhere but over these pin shapes, so your grid cannot meet them from the
side. Your grid must bring VDD and VSS down onto every M9 strap from above,
through V9 from straps on the Pad layer that cross the block, with vias at
each crossing of the same net along the whole strap. Run your M8 and M9 around
the block, not over it.

The static drop inside the block was 0.76% on VDD and 1.04% on VSS
(sign-off, run 12), with the supply fed over every M9 pin shape. Because the
drops of block and chip add, your grid has 2.24% on VDD and 1.96% on VSS left
of the 3% per rail, from the bump to the block's M9 pins. The block's figure
holds only if you feed every M9 strap along its length, so count it as a
lower bound. The flow's own estimate at its default switching activity was
3.79% on VDD and 3.59% on VSS at SS (run 12), so the figure depends on the
activity assumed. The block draws 98.4 mW at TT on the sustained workload
(sign-off, run 12), 45.3 mW of it in standard cells.

Clocks
======

``clk`` is the L2 fabric's own clock, at 909 ps (1.1 GHz). The fabric, the
BVH builder and every instance of the block must be clocked from the same
tree, because the wide streams have no crossing. ``cfg_clk`` runs at 4 ns
(250 MHz) and is asynchronous to ``clk``, so declare the two clocks as
asynchronous groups. The block crosses between them itself.

Every port budget counts from the block's clock arrival, so your tree must
give the block's ``clk`` pin the edge earlier than the fabric's registers by
the mean arrival at the block's registers. Sign-off counts each budget from
the register nearest that mean, the reference register, and launches inputs
at its late arrival and captures outputs at its early one, both with the 5%
derate. Measured from an ideal edge at the pin, the arrivals are:

===========  ======  =================  ========  ===================  ======
Clock        Corner  Registers          Mean      Reference, early     Source
                                                  and late
===========  ======  =================  ========  ===================  ======
``clk``      SS      274.4 to 410.3 ps  371.6 ps  328.4 and 383.7 ps   run 12
``clk``      FF      182.7 to 267.8 ps  236.3 ps  213.8 and 246.7 ps   run 12
``cfg_clk``  SS      77.4 to 91.3 ps    94.1 ps   76.8 and 91.3 ps     run 12
``cfg_clk``  FF      46.6 to 55.0 ps    55.4 ps   46.7 and 54.4 ps     run 12
===========  ======  =================  ========  ===================  ======

The range is the model's ``min_clock_tree_path`` and ``max_clock_tree_path``,
and the reference's arrivals are in each model's library comment. The mean
is sign-off's; for ``cfg_clk`` it lies above the model's range, which was not
traced. In release 1.2 every port register of ``clk`` is clocked within
36.2 ps of the mean at SS (sign-off, run 12), inside the 45.45 ps that the
budgets assume. The models carry each register's own arrival, so time the
block from the models and not from the budgets alone. The clock
pins load your tree with 11.9 fF (``clk``) and 3.9 fF (``cfg_clk``) at SS
(run 6, not measured again). Time the block with propagated clocks. With an ideal clock,
OpenSTA places the model's registers at the edge through the whole clock
tree range, taking the early end for capture and the late end for launch,
so every interface path looks about 135 ps worse at SS than it is.

Port budgets
------------

The budgets are those of the interface description, and ``mtp_func.sdc``
gives them port by port. At the pin, an input of the input stream may arrive
up to 410 + 383.7 = 793.7 ps after the ``clk`` edge at SS, and must stay until
213.8 ps after it at FF (run 12).

The models carry the block's own derates. Apply your chip's 5% cell-delay
derate (0.95 early, 1.05 late) to the ``mtp`` instances as to any cell, and
put no cell-check derate on them. An input's setup and hold checks then give
the flat netlist's slack, and so does an output's hold. An output has one
clock-to-output arc for setup and hold, so its setup comes out more
pessimistic than flat, by up to 96.1 ps at SS (run 12). Without your derate
on the instances, the outputs' hold would be optimistic by 5% of their clock
to output, up to 23 ps at SS and 14 ps at FF.

The table gives the worst slack of each port group, once from the models in
a top like yours, with the budgets moved to the pin by the reference's
arrivals, and once from the netlist with ``mtp.spef`` and ``mtp_func.sdc``.
Setup is at SS and hold at FF, and the other two checks agree as closely
(``make views`` of run 12; the method is in runs/2026-12-21-views-1.0.1.rst).

=====================  ======  ===============  ==============  ==============  =============  ======
Group                  Budget  Setup SS, model  Setup SS, flat  Hold FF, model  Hold FF, flat  Source
=====================  ======  ===============  ==============  ==============  =============  ======
input stream in        410 ps  +76.0 ps         +76.0 ps        +17.8 ps        +17.6 ps       run 12
``s_axis_tready``      410 ps  +241.6 ps        +332.7 ps       +56.2 ps        +56.4 ps       run 12
output stream out      365 ps  +128.9 ps        +219.0 ps       +48.2 ps        +48.4 ps       run 12
``m_axis_tready``      365 ps  +22.9 ps         +22.9 ps        +31.2 ps        +31.0 ps       run 12
register port in       2 ns    +1588.4 ps       +1588.3 ps      +14.3 ps        +14.2 ps       run 12
register port out      2 ns    +1817.7 ps       +1836.0 ps      +46.3 ps        +46.4 ps       run 12
scan in, ``clk``       364 ps  +223.0 ps        +223.0 ps       +13.6 ps        +13.4 ps       run 12
scan out, ``clk``      364 ps  +223.9 ps        +320.1 ps       +33.7 ps        +33.9 ps       run 12
scan in, ``cfg_clk``   1.6 ns  +2226.6 ps       +2226.5 ps      +23.7 ps        +23.6 ps       run 12
scan out, ``cfg_clk``  1.6 ns  +2250.8 ps       +2273.0 ps      +36.4 ps        +36.5 ps       run 12
=====================  ======  ===============  ==============  ==============  =============  ======

Every group meets its budget, and no group's model is more than 0.5 ps more
optimistic than the flat netlist at either corner (run 12).

Resets
======

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk``
domain. Both are active low and asynchronous, and each passes through a
synchronizer of its own domain, so treat both as false paths at the chip
level. The models carry one setup arc from each reset to its synchronizer's
first stage, which gives the flat slack when the reset is bound as the
block's constraints bind it: one period of its clock from the pin with
``set_max_delay -ignore_clock_latency``, and no hold check.

Both clocks must run while a reset is asserted. A reset pulse must last at
least five cycles of its own clock: 4.55 ns on ``rst_n`` and 20 ns on
``cfg_rst_n``. At power-up, assert both together and hold them for at least
five ``cfg_clk`` cycles (20 ns), so that the ``cfg_clk`` side is in reset
before the ``clk`` side leaves it. What each reset does alone is in the
interface description, section Resets.

Scan
====

The block has 16 scan chains of SDFH flip-flops, stitched by location. Chain
k runs from ``scan_in[k]`` to ``scan_out[k]``. No chain mixes the clocks.

===================================  =======  ==========  ======
Chains                               Clock    Flip-flops  Source
===================================  =======  ==========  ======
0, 7                                 clk      985 each    run 12
1 to 6, 8 to 14                      clk      986 each    run 12
15                                   cfg_clk  141         run 12
===================================  =======  ==========  ======

That is 14,929 flip-flops in all, and a full load takes 986 shift cycles. In
mode shift, ``scan_en`` is high and both clocks run at 10 ns (100 MHz). The
shift simulation passed 256 bits through every chain of the final netlist
(run 12).

Time shift mode at the chip level with the same SS and FF models. Their scan
arcs (setup and hold on ``scan_in``, clock to output on ``scan_out``) do not
depend on ``scan_en``, and the clock tree is the same in both modes because
the clock gates only open in shift. Set both clocks to 10 ns and keep the
stream and register budgets. The scan ports get 4 ns each way in
``mtp_shift.sdc``, counted from the reference register like the functional
budgets.

``scan_en`` has no arcs in the models, because they are written with it
held low. Bring it to the pin within 4 ns of the edge that launches it.
Inside the block it reaches its 15,900 scan flip-flops and clock gates
within 1218.0 ps of the pin at SS and 742.3 ps at FF (run 12).

To time shift flat, read ``mtp.v``, ``mtp.spef`` and ``mtp_shift.sdc``.
The constraints hold the SE pins of the scan flip-flops at 1, not
``scan_en``, because OpenSTA passes no rising edge through the stock
ICGx4_ASAP7_75t_L view once its SE pin is held at 1, which would leave
every register behind a clock gate unclocked. Keep it that way in your own
shift constraints. Read like this, the views time every endpoint and give
sign-off's figures within 0.5 ps:

=====  ======  ==========  =============  ======
Check  Corner  Views       Sign-off       Source
=====  ======  ==========  =============  ======
setup  SS      +55.5 ps    +55.0 ps       run 12
hold   SS      +14.0 ps    +14.0 ps       run 12
setup  FF      +117.2 ps   +117.2 ps      run 12
hold   FF      +3.4 ps     +3.4 ps        run 12
=====  ======  ==========  =============  ======

Monitor keep-out
================

The keep-out for the cluster's droop and process monitor is a 24 x 24 um
square from (141.009, 52.080) to (165.009, 76.080) um, centered at
(153.009, 64.080) um in R0 (run 12). The block has no cell, tap, fill or
decap in it and no shape on M1 to M4, and the abstract leaves M1 to M4 and
the implant layers open there. Everything else of the outline is blocked on M1 to
M7.

The monitor may use its own cells and M1 to M4 inside the square. Keep its
shapes the layers' spacing away from the edges, because the block's rows end
at x = 140.994 and 165.024 um, 15 nm outside the west and east edges, and at
y = 51.840 and 76.140 um. The block's M5 to M7 signals and straps cross over
the square, so the monitor has no connection out of it on those layers. The
block's M5 straps cross it at x = 141.72, 147.12, 152.52, 157.92 and
163.32 um (VSS) and 141.912, 147.312, 152.712, 158.112 and 163.512 um (VDD),
each 0.12 um wide, but they are not pins of the abstract. A supply tap on
them, or a signal path across the block, must be added to the views before
the monitor can be wired.

Timing models
=============

The models are written by OpenSTA from the final database and its SPEF, each
in a session with only its own corner's Liberty loaded, in mode func with
``scan_en`` held low. OpenSTA leaves the derates out, so a second session
of the corner moves every port's arcs until the model in a top gives the
flat netlist's slack, as under Port budgets. Output arcs are tables over
the load (1.44 to 92.16 fF), and setup and hold checks are single values
that ignore the input slew. The port drivers are left out, so the arcs
start at an ideal edge on the pin. VDD and VSS are supply pins, and the area
is the outline's.

Keep these limits in mind:

- The SRAM Liberty views are typical only, so every figure that rests on
  them, the models included, is an estimate.
- The models match the flat netlist with BUFx4_ASAP7_75t_L drivers and
  5 fF loads. A much slower driver or a far larger load moves the flat
  slack in ways that single-valued checks cannot follow.
- The models hold only the paths that reach a port. The block's own paths
  meet sign-off with +22.9 ps of setup at SS and +3.4 ps of hold at FF, with
  no failing endpoint (sign-off, run 12), and the flat check of the views in
  mode func gives the same figures (run 12).
- The models have no power or noise data.

Rebuilding the views
====================

``make gds views`` rebuilds the GDS if the final database changed, then runs
seven OpenROAD sessions for the views and six for their check, all into
``build/flow/views`` and with their logs under ``build/flow/orfs/logs``:

======================  ===========================================================  ===========
Session                 Work                                                         Time
======================  ===========================================================  ===========
layout                  abstract, both netlists, copies of the GDS and SPEF          under 1 min
func, shift             the mode's constraints, read with the SPEF at both corners   1 min
slow, fast              the nominal model and the flat port slacks of the corner     1 min
calibrate_slow, _fast   the nominal model in a top, moved to the flat slacks         under 1 min
check func              netlist, SPEF and ``mtp_func.sdc``, against recorded slack   1 min
check shift             netlist, SPEF and ``mtp_shift.sdc``                          1 min
check model             abstract and models read back with the platform's files      under 1 min
check model_slow, fast  each model in a top, against budgets and the flat netlist    under 1 min
check nominal           the SS check on the nominal model, which must fail           under 1 min
======================  ===========================================================  ===========

The whole target took 14 min at 8 threads (run 12). The check stops on
a missing or empty view, on a keep-out that is not open on M1 to M4, on a
missing supply pin, on a model that disagrees with the abstract or times
``scan_en``, on a port group whose model is more than 5 ps more optimistic
than the flat netlist, and on any figure it cannot compute. Budget misses
are counted, not stopped on. To check views elsewhere, give their folder in
``VIEW_DIR``. The func check compares its worst slack with the sign-off
figures recorded in ``runs/signoff.csv``.
