=========================
mtp integration guide
=========================

``mtp`` is a hard block of 306.018 x 191.160 um that you place twelve times,
once per graphics cluster. It takes records from the L2 fabric on its west
edge and sends clusters to the BVH builder on its east edge, and it is
configured through a four-phase register port on its north edge. What the
ports do is in the interface description. This guide covers what you need to
place, power, clock and time the block at the chip level.

The views come from the final database of back-end run 3 (RTL of 5dcfe82),
which did not pass sign-off. A figure marked "run 3" was measured on that
database, mostly by ``make views`` and its check, and one marked "sign-off,
run 3" comes from the sign-off run on its GDS. Both will be replaced by the
figures of the final run. Every timing figure rests on the typical-only SRAM
views, so it is an estimate.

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
``mtp_shift.sdc``  constraints of mode shift (``scan_en`` high, both clocks at 10 ns)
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
input stream (``s_axis_*``)   west   M6     261   y 102.928 to 181.264  0.128        run 3
output stream (``m_axis_*``)  east   M6     517   y 46.352 to 119.184   0.128        run 3
register port (``cfg_*``)     north  M5     79    x 216.012 to 305.196  0.096        run 3
clocks, resets and scan       north  M5     37    x 2.172 to 272.220    0.288 least  run 3
============================  =====  =====  ====  ====================  ===========  ======

Along the north edge, ``clk`` is at x = 266.796 um, ``cfg_clk`` at
228.396 um, ``rst_n`` at 202.188 um, ``cfg_rst_n`` at 219.564 um and
``scan_en`` at 66.828 um (pin centers, run 3). Every M5 pin center lies on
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
M9     vertical    VSS  28      1.6 um  10.8 um  x = 2.28, y 1.071 to 190.089  run 3
M9     vertical    VDD  28      1.6 um  10.8 um  x = 4.28, y 1.071 to 190.089  run 3
M8     horizontal  VSS  18      1.6 um  10.8 um  y = 2.28, x 1.080 to 304.938  run 3
M8     horizontal  VDD  18      1.6 um  10.8 um  y = 4.28, x 1.080 to 304.938  run 3
=====  ==========  ===  ======  ======  =======  ============================  ======

The straps stop 1.08 um inside the outline, and the abstract blocks M8 and M9
everywhere but over these pin shapes, so your grid cannot meet them from the
side. Your grid must bring VDD and VSS down onto every M9 strap from above,
through V9 from straps on the Pad layer that cross the block, with vias at
each crossing of the same net along the whole strap. Run your M8 and M9 around
the block, not over it.

The static drop inside the block was 1.03% on VDD and 0.90% on VSS
(sign-off, run 3), with the supply fed over every M9 pin shape. Because the drops of block and chip add, your
grid has 1.97% on VDD and 2.10% on VSS left of the 3% per rail, from the bump
to the block's M9 pins. The block's figure holds only if you feed every M9
strap along its length, so count it as a lower bound. The flow's own estimate
at its default switching activity was 4.95% on VDD and 5.24% on VSS (run 3),
so the figure depends on the activity assumed. The block draws 102.4 mW at TT
on the sustained workload (sign-off, run 3).

Clocks
======

``clk`` is the L2 fabric's own clock, at 909 ps (1.1 GHz). The fabric, the
BVH builder and every instance of the block must be clocked from the same
tree, because the wide streams have no crossing. ``cfg_clk`` runs at 4 ns
(250 MHz) and is asynchronous to ``clk``, so declare the two clocks as
asynchronous groups. The block crosses between them itself.

Every port budget counts from the mean clock arrival at the block's
registers, so your tree must give the block's ``clk`` pin the edge earlier
than the fabric's registers by that mean arrival. Measured from an ideal edge
at the pin, the arrivals are:

===========  ======  =============  ========  ======
Clock        Corner  Registers      Mean      Source
===========  ======  =============  ========  ======
``clk``      SS      290 to 422 ps  351.1 ps  run 3
``clk``      FF      193 to 285 ps  232.7 ps  run 3
``cfg_clk``  SS      56 to 72 ps    63.6 ps   run 3
``cfg_clk``  FF      33 to 47 ps    40.1 ps   run 3
===========  ======  =============  ========  ======

The range is the model's ``min_clock_tree_path`` and ``max_clock_tree_path``,
and the mean is in each model's library comment. The clock pins load your
tree with 12.1 fF (``clk``) and 3.7 fF (``cfg_clk``) at SS. Time the block
with propagated clocks. With an ideal clock, OpenSTA places the model's
registers at the edge through the whole clock tree range, taking the early
end for capture and the late end for launch, so every interface path looks
about 131 ps worse at SS than it is.

Port budgets
------------

The budgets are those of the interface description, and ``mtp_func.sdc``
gives them port by port. At the pin, an input of the input stream may arrive
up to 410 + 351.1 = 761.1 ps after the ``clk`` edge at SS, and must stay until
232.7 ps after it at FF.

The table gives the worst slack of each port group at SS (setup) and FF
(hold), once from the models with the budgets moved to the pin by the mean
arrival, and once from the netlist with ``mtp.spef`` and ``mtp_func.sdc``.

=====================  ======  ===============  ==============  ==============  =============  ======
Group                  Budget  Setup SS, model  Setup SS, flat  Hold FF, model  Hold FF, flat  Source
=====================  ======  ===============  ==============  ==============  =============  ======
input stream in        410 ps  +128.8 ps        +58.7 ps        +38.0 ps        +5.9 ps        run 3
``s_axis_tready``      410 ps  +283.2 ps        +299.7 ps       +98.0 ps        +76.2 ps       run 3
output stream out      365 ps  +211.6 ps        +221.1 ps       +85.6 ps        +69.1 ps       run 3
``m_axis_tready``      365 ps  +88.1 ps         +13.8 ps        +50.1 ps        +14.2 ps       run 3
register port in       2 ns    +1687.8 ps       +1658.2 ps      +20.8 ps        +13.3 ps       run 3
register port out      2 ns    +1823.5 ps       +1834.0 ps      +62.4 ps        +48.4 ps       run 3
scan in, ``clk``       364 ps  +287.6 ps        +222.9 ps       +41.9 ps        +10.0 ps       run 3
scan out, ``clk``      364 ps  +204.8 ps        +214.0 ps       +27.7 ps        +14.3 ps       run 3
scan in, ``cfg_clk``   1.6 ns  +2249.8 ps       +2228.4 ps      +30.4 ps        +22.9 ps       run 3
scan out, ``cfg_clk``  1.6 ns  +2241.9 ps       +2253.0 ps      +60.0 ps        +46.9 ps       run 3
=====================  ======  ===============  ==============  ==============  =============  ======

Every group meets its budget. The models carry no on-chip variation and see
an ideal edge at the clock pin, while the flat figures include the 5% derate,
the SRAMs' 10% derate and the port drivers, so the models are up to 74 ps
optimistic on inputs at SS and up to 36 ps at FF. Keep that margin on the
inputs, or time the interface flat with the netlist.

Resets
======

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk``
domain. Both are active low and asynchronous, and each passes through a
synchronizer of its own domain, so treat both as false paths at the chip
level. The models carry only a setup arc to the first synchronizer stage.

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
0, 3, 7, 11                          clk      985 each    run 3
1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14  clk      986 each    run 3
15                                   cfg_clk  141         run 3
===================================  =======  ==========  ======

That is 14,927 flip-flops in all, and a full load takes 986 shift cycles. In
mode shift, ``scan_en`` is high and both clocks run at 10 ns (100 MHz). The
shift simulation passed 256 bits through every chain of the final netlist
(run 3).

Time shift mode with the same SS and FF models. Their scan arcs (setup and
hold on ``scan_in``, clock to output on ``scan_out``) do not depend on
``scan_en``, and the clock tree is the same in both modes because the clock
gates only open in shift. Set both clocks to 10 ns and keep the stream and
register budgets. The scan ports get 4 ns each way in ``mtp_shift.sdc``,
counted from the mean clock arrival like the functional budgets.

``scan_en`` has no arcs in the models, because they are written with it held
low. It is constant within each mode, and the flow bounds it to 6 ns from the
pin, the part of the 10 ns shift period that a 4 ns budget at the chip level
leaves. Bring it to the pin within 4 ns of the edge that launches it. Inside
the block it reaches its 14,961 flip-flops and clock gates within 2.61 ns of
the pin at SS and 1.87 ns at FF (run 3).

Monitor keep-out
================

The keep-out for the cluster's droop and process monitor is a 24 x 24 um
square from (141.009, 52.080) to (165.009, 76.080) um, centered at
(153.009, 64.080) um in R0 (run 3). The block has no cell, tap, fill or decap
in it and no shape on M1 to M4, and the abstract leaves M1 to M4 and the
implant layers open there. Everything else of the outline is blocked on M1 to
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
``scan_en`` held low. Output arcs are tables over the load (1.44 to 92.16 fF),
and setup and hold checks are single values that ignore the input slew. The
port drivers are left out, so the arcs start at an ideal edge on the pin.
VDD and VSS are supply pins, and the area is the outline's.

Keep these limits in mind:

- The SRAM Liberty views are typical only, so every figure that rests on
  them, the models included, is an estimate.
- The models carry no on-chip variation (see Port budgets).
- The models hold only the paths that reach a port. The block's own paths
  missed sign-off by -22.6 ps (setup at SS, 6 endpoints) and -14.8 ps (hold
  at FF, 110 endpoints), and the flat check of the views gives the same
  figures (sign-off, run 3).
- In mode shift, OpenSTA treats the flip-flops behind clock gates as unclocked
  once ``scan_en`` is held high, so a flat run with ``mtp_shift.sdc`` leaves
  19,214 endpoints unconstrained (run 3). The flow's constraints time the
  scan paths with ``scan_en`` free at 909 ps, which is stricter than shift.
- The models have no power or noise data.

Rebuilding the views
====================

``make gds views`` rebuilds the GDS if the final database changed, then runs
five OpenROAD sessions for the views and three for their check, all into
``build/flow/views`` and with their logs under ``build/flow/orfs/logs``:

===========  ==========================================================  ======
Session      Work                                                        Time
===========  ==========================================================  ======
layout       abstract, both netlists, copies of the GDS and SPEF         1 min
slow, fast   one timing model each, from the func constraints            4 min
func, shift  the mode's constraints, read with the SPEF at both corners  6 min
check model  abstract and models read back with the platform's files     1 min
check func   netlist, SPEF and ``mtp_func.sdc``, compared with sign-off  6 min
check shift  netlist, SPEF and ``mtp_shift.sdc``                         4 min
===========  ==========================================================  ======

The whole target took 30 minutes at 2 threads beside a routing run (run 3),
most of it in reading the SPEF. The check stops on a missing or empty view, on
a keep-out that is not open on M1 to M4, on a missing supply pin, on a model
that disagrees with the abstract or times ``scan_en``, and on any figure it
cannot compute. Budget misses are counted, not stopped on. To check views
elsewhere, give their folder in ``VIEW_DIR``.
