Clock-tree power trials, 2026-12-21
===================================

Release 1.0's clock tree is one ungated tree of BUFx12f per clock, built with
the 34 clock gates taken out, with one ICGx4 copy of each gate and one BUFx4f
for the ungated registers put back at every leaf (flow/cts.tcl,
flow/clock_gates.tcl, flow/clock_leaves.tcl). On the sustained workload at TT
the clock network draws 18.5 mW of the block's 55.06 mW of standard-cell
power, and the 928 tree buffers alone draw 11.67 mW. These trials rebuild the
clock tree on back-end run 6's scan-stitched database with changed copies of
the stage scripts and measure power, skew, slack and clock-pin slew at the end
of the stage. Nothing was routed. Every figure rests on placement parasitics
and on the typical-only SRAM views, so every figure is an estimate.

The measured saving comes from the leaf buffers. Once the gates are at the
leaves, a leaf buffer that the tree builder sized for about 19 registers drives
only one to eight gate copies and ungated-leaf buffers, so a BUFx12f is far
larger than its load. Building the tree without dummy loads and swapping its
804 leaf buffers to BUFx6f after the gates are put back saves 5.06 mW (9.1%)
at the same setup slack, with more hold slack, a smaller register spread and
fewer hold buffers. BUFx4f leaves save 5.95 mW (10.7%) for 0.8 ps of setup
and 12 ps more slew at the gate copies' clock pins.

How the trials were run
-----------------------

Each variant is a copy of flow/cts.tcl and the files that it sources, run as
the flow runs the stage, on a copy of ``4_1_scan_stitch.odb`` and
``4_1_scan_chains.txt`` of back-end run 6:

.. code-block:: text

   env FLOW_DIR=TRIAL RTL_DIR=rtl LEAF_BUFFER=BUFx4f_ASAP7_75t_L \
     make --no-print-directory -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk \
     WORK_HOME=TRIAL/orfs NUM_CORES=2 \
     DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*' \
     CTS_ROOT_BUFFER=BUFx12f_ASAP7_75t_L CTS_BUFFERS=BUFx12f_ASAP7_75t_L HOLD_SLACK_MARGIN=10 \
     run RUN_SCRIPT=TRIAL/scripts/cts.tcl RUN_LOG_NAME_STEM=cts

The stages ran one at a time at 2 threads beside other work, and one stage
peaks at 4.5 GB. A stage took 6 min 18 s to 8 min 10 s. The trial scripts
and the measurement scripts were not committed.

Each database was then measured in two OpenROAD sessions. Both read the func constraints with
``::clock_tree_built`` set and estimate the wires with ``estimate_parasitics
-placement`` and the stage's M5 clock wire model:

- The timing session reads the SS and FF views, as the stage does, and reports
  ``report_clock_skew`` at each corner, the worst setup and hold slack per
  corner, the late clock arrival at each of the 14,786 register clock pins of
  ``clk``, and the hold buffers (instances named ``holdN``).
- The power session reads the TT views that the power check of ``signoff``
  reads, with its SRAM views, and annotates the workload activity of release
  1.0's final netlist by pin name. It then sets the activity of every clock
  pin from the ports down: a buffer passes its input's activity on, and a gate
  copy passes the output activity of its gate (the mean over that gate's copies
  in the activity file). Every buffer below a gate therefore toggles at the
  gate's rate. It sums ``sta::instance_power`` by group and reports the worst
  slew at the register and gate clock pins at TT.

Of the register pins, all QN, SE and SI pins, 13,954 of 14,927 D pins and
12,511 CLK pins get a value from the file. All clock pins (24,207 in the
baseline) are then set by the walk above. The 973 D pins without a value are
left to the timer's propagation, in every variant alike.

Calibration
-----------

The baseline run (A) gave the same tree as back-end run 6's clock-tree stage
at 8 threads: 2,756 hold buffers, setup +10.4 ps and hold +3.5 ps, registers
between 361.1 and 429.4 ps at SS. Against the power breakdown of release 1.0
(final database, TT parasitics from extraction):

======================  =============  ==============
Group (mW)              Release 1.0    Baseline (A)
======================  =============  ==============
Tree buffers            11.672         11.780
Dummy loads             0.640          0.647
Ungated-leaf buffers    1.328          1.334
SRAM clock buffers      0.206          0.213
Gate copies             4.648          4.652
Registers               16.589         17.674
Rest                    19.982         19.401
Standard cells          55.065         55.701
======================  =============  ==============

The tree-buffer group here also holds the resizer's BUFx12f between the
``clk`` port and the tree's root (0.02 mW), which the breakdown counts among
the resizer's buffers. The clock network agrees within 0.7%. The registers come out 1.08 mW higher,
nearly all of it internal power, and the rest 0.58 mW lower, which the
missing global-route slew buffers (626 in run 6) and the placement wires
probably explain. This was not traced. Neither depends on the tree, so
differences between the variants are read against A.

For slew, run 6's final database was read both ways at TT: the worst register
clock pin is 39.4 ps on placement parasitics and 58.8 ps on the extracted TT
wires (behind an ICGx4 copy), which is a factor of 1.49. Behind the BUFx4f
ungated-leaf buffers the two readings are 34.9 and 35.9 ps, and at the gate
copies' clock pins 27.7 and 27.2 ps. A placement figure near 40 ps behind a
gate copy is therefore at the 60 ps limit after routing.

Results
-------

Power at TT on the workload, standard cells only, in mW:

=======================  ======  =====  =====  ======  ======  =========  =====  =====  ======
Variant                  Tree    Dummy  Leaf   SRAM    Gate    Registers  Rest   Total  Change
                                 loads  buf.   clock   copies
=======================  ======  =====  =====  ======  ======  =========  =====  =====  ======
A  baseline              11.780  0.647  1.334  0.213   4.652   17.674     19.401 55.701  0
B  BUFx4f/6f/8 tree      15.863  1.436  1.668  0.198   6.157   17.637     19.533 62.492  +6.79
C  no dummy loads        10.716  0      1.335  0.213   4.646   17.675     19.391 53.976  -1.73
D  low-duty gates kept   7.999   0.500  1.441  0.220   3.789   17.690     19.501 51.139  -4.56
F  C, leaves BUFx4f      6.441   0      1.336  0.213   4.693   17.675     19.392 49.750  -5.95
F6 C, leaves BUFx6f      7.367   0      1.335  0.213   4.664   17.676     19.383 50.639  -5.06
G  F, ICGx2 (E)          6.438   0      1.336  0.213   4.428   17.678     19.392 49.485  -6.22
H  F and D               4.329   0      1.442  0.220   3.796   17.689     19.524 47.000  -8.70
=======================  ======  =====  =====  ======  ======  =========  =====  =====  ======

Clock and timing after the stage's repair. The spread is that of the late
arrivals at the register clock pins of ``clk``. ``report_clock_skew`` (setup,
``clk``) includes the SRAMs, which are clocked ahead of the registers on
purpose, so it mostly shows the SRAM offset. Slew is the placement estimate at
TT:

=======  ============  ============  ============  ============  =======  ============
Variant  Spread SS,    Skew SS, FF   Setup WNS     Hold WNS      Hold     Clock-pin
         FF (ps)       (ps)          SS, FF (ps)   SS, FF (ps)   buffers  slew (ps)
=======  ============  ============  ============  ============  =======  ============
A        68.3, 54.7    152.2, 100.1  +10.4, +229.8 +15.0, +3.5   2,756    39.2 (gates 27.7)
B        57.3, 44.4    143.4, 94.4   +9.0, +230.2  +20.5, +6.6   3,185    22.7
C        72.3, 56.8    151.5, 100.4  +9.6, +238.5  +14.5, +5.5   2,594    39.4
D        68.0, 45.5    268.9, 174.1  +10.9, +228.7 +15.1, -11.0  6,725    56.0
F        60.1, 41.4    145.0, 92.8   +9.6, +239.8  +26.1, +7.8   2,661    39.5 (gates 46.8)
F6       59.7, 43.1    140.0, 92.1   +10.5, +237.5 +18.8, +8.5   2,606    39.5 (gates 34.6)
G        62.6, 41.4    143.2, 92.9   +10.7, +233.2 +21.3, +8.7   2,724    39.9 (gates 47.1)
H        64.2, 41.3    244.5, 156.9  +9.5, +227.6  +21.7, +7.7   6,695    56.7 (gates 38.0)
=======  ============  ============  ============  ============  =======  ============

Before its repair, the stage saw setup -341.0 ps and hold -85.2 ps in A, -342.3
and -70.5 ps in F, -339.9 and -75.2 ps in F6, and -398.9 and -94.7 ps in D.

Three resizings of F's database were read without a new stage and without
repair, to find the size of the leaf and of the level above it. The BUFx6f
leaves were then built as F6, whose repaired figures are in the tables above:

=================================  ======  =====  ============  ===========  ==============
What-if on F's database            Tree    Total  Spread SS     Setup SS     Gate clock pin
                                   (mW)    (mW)   (ps)          (ps)         slew (ps)
=================================  ======  =====  ============  ===========  ==============
Leaves BUFx6f                      7.369   50.648 60.1          +11.0        34.6
Leaves BUFx4f (F as built)         6.441   49.750 60.1          +9.6         46.8
Leaves BUFx3                       5.882   49.229 62.6          +8.0         59.7
Leaves BUFx4f, 72 parents BUFx6f   6.255   49.566 71.7          +3.0         47.0
=================================  ======  =====  ============  ===========  ==============

Variants
--------

A, baseline
  The stage as it is. It reproduces run 6's tree exactly and calibrates the
  measurement (above).

B, smaller tree buffers
  With ``CTS_BUFFERS`` set to BUFx4f, BUFx6f and BUFx8 (BUFx8f does not exist
  in the kit) and BUFx12f at the root, the builder took BUFx8 as its sink
  buffer and clusters the registers by that buffer's maximum load, so it made
  1,696 sink clusters instead of 788. Every leaf then needs its own gate copies, and
  the block got 3,129 copies, 1,901 tree buffers and 1,482 dummy loads, which
  is 6.8 mW more. Skew and slew improved (57.3 ps, 22.7 ps), but the trial was
  not carried further. The size that matters is that of the leaf after the
  gates are put back (F), not the size the builder clusters with.

C, no dummy loads
  ``-dont_use_dummy_load`` leaves out the 735 inverters that the builder adds
  to even out the leaf loads of the registers. The gate copies replace those
  loads, so the dummy loads balance little that stays: they cost 0.65 mW of
  their own and 1.06 mW of tree-buffer switching, and the register spread
  grows only from 68.3 to 72.3 ps at SS without them. Hold buffers fall by
  162.

D, low-duty gates at the root of their own subtree
  The 25 gates of ``u_record_decoder`` (11), ``u_triangle_setup`` (5) and the
  hold, keep, record and origin gates of ``u_block_gather`` (9), enabled in
  1.7% to 20.6% of the cycles, were left in the netlist, so the builder made a
  subtree below each and balanced it against the main tree. The 5,597
  registers behind them then toggle their buffers only when enabled, and the
  block saves 4.56 mW against A, or 2.75 mW more on top of F (H). The cost is
  on hold and slew. The stage added 6,725 hold buffers (6,695 in H), well over
  the 3,000 aimed at, probably because a register below a kept gate shares
  only the top of the tree with its neighbours on the main tree and loses
  most of its clock reconvergence credit. This was not traced. A kept gate is
  clocked at the root of its subtree, well ahead of the registers that
  launch its enable. The record gate of ``u_block_gather`` sees its clock at
  201 ps at SS and the register ``u_block_gather/lead[0]`` at 460 ps, so its
  enable path loses about 259 ps, and setup starts at -398.9 ps before
  repair (-341.0 ps in A). The stage puts one ungated-leaf buffer (BUFx4f) in front
  of all registers of each subtree leaf, which the builder clustered for a
  BUFx12f. Such a buffer drives up to 28 registers, and the worst of them
  sees 56.0 ps of clock-pin slew on placement parasitics. Read with the func constraints, 152 input paths from
  ``s_axis_tdata`` into the record decoder's beat registers miss hold at FF by
  up to 11.0 ps, which the stage's own reading (+5.0 ps) and H (+7.7 ps) do
  not show. D is therefore not recommended in this form.

E, smaller gate copies
  Measured on top of F as G: copies with at most 10 registers are ICGx2. All
  ICG sizes present the same 2.27 fF on CLK, so only the copy's own internal
  power falls, by 0.27 mW. The worst register behind an ICGx2 reaches 39.9 ps
  on placement parasitics, about 59.5 ps after routing by the calibration
  above, and the spread grows from 60.1 to 62.6 ps. The gain does not pay for
  that margin.

F, no dummy loads and BUFx4f leaves
  After the gates are put back, every tree buffer whose net drives only gate
  copies and ungated-leaf buffers is swapped to BUFx4f (804 of 929). The tree
  buffers fall from 11.78 to 6.44 mW, of which the 804 leaves draw 4.46 mW,
  mostly the switching of their own wire and of the copies' clock pins. The
  register spread also falls, from 68.3 to 60.1 ps at SS and from 54.7 to 41.4 ps at FF, the stage adds 95 fewer hold
  buffers, and setup after repair is 0.8 ps lower. The clock pins of the gate
  copies now see 46.8 ps of slew at TT instead of 27.7 ps, while the
  register clock pins are unchanged (39.5 ps). The SRAMs stand 65.6 ps ahead
  of the registers' mean at SS instead of 73.6 ps. BUFx3 leaves would save
  0.5 mW more but bring the gate clock pins to 59.7 ps. Shrinking the level
  above the leaves as well saves only 0.18 mW and spreads the registers by
  71.7 ps.

F6, no dummy loads and BUFx6f leaves
  The same swap to BUFx6f, run as a whole stage with the patched scripts.
  The tree buffers draw 7.37 mW, the 804 leaves 5.30 mW of it. Setup after
  repair is +10.5 ps at SS against +10.4 ps in A, hold +8.5 ps at FF with 150
  fewer hold buffers, and the register spread 59.7 ps at SS and 43.1 ps at FF.
  The gate copies' clock pins see 34.6 ps at TT, and the register clock pins
  39.5 ps as in A.

Recommendation
--------------

Take F6 into the next full back-end run: the tree built without dummy loads,
and its leaf buffers swapped to BUFx6f after the gates are put back. The
stage saves 5.06 mW of standard-cell power at TT on the workload at the
baseline's setup slack, so the block's 55.06 mW at release 1.0 should come to
about 50.0 mW, and its 108.2 mW to about 103.1 mW, if the saving holds on the
routed wires. The change is in flow/cts.tcl and flow/clock_leaves.tcl since
c394eba. F6 ran with exactly these scripts, and run R ran them with BUFx4f
(below).

If the routed run shows margin at the gate copies' clock pins, BUFx4f leaves
(F) save 0.89 mW more. They cost 0.8 ps of setup at SS after the stage's
repair and bring the gate clock pins from 34.6 to 46.8 ps on placement
parasitics.

Risks to watch in that run:

- Clock-pin slew. The register clock pins are unchanged, so they should stay near the
  58.8 ps that release 1.0 had against 60. The gate copies' clock pins rise
  from 27.7 to 34.6 ps on placement parasitics. In release 1.0 the placement
  estimate of those nets was within 0.5 ps of the extracted figure, but its
  leaves were BUFx12f, and a smaller buffer follows the routed wire more
  closely.
- Skew and hold. The spread improved at both corners and the hold buffers
  fell, but for the same reason the global route's figures may differ more
  from these than they did in run 6.
- Setup. The stage ends at +10.5 ps at SS. Run 6 went from +10.4 ps after its
  clock tree to +5.8 ps at sign-off.
- The global route's slew repair added 626 buffers in run 6, and its effect on
  the new leaves is not known.

D, in H's form, would save 2.75 mW more, but only after its hold buffers, the
slew in its subtrees and its enable timing are fixed. A next attempt could
hang each kept gate on a branch of the main tree near its registers rather
than at the root, size the ungated-leaf buffers of the subtrees for their
clusters, and take out D's input hold misses at the global route's port hold
repair.

Runs R and F6, the patch
------------------------

Run R applied the patch with BUFx4f leaves to copies of the stage scripts and
ran the stage again. It gave F's database figure for figure::

    Put 1821 gate copies and 231 buffers at the leaves
    Swapped 804 clock leaf buffers to BUFx4f_ASAP7_75t_L
    [INFO RSZ-0032] Inserted 2661 hold buffers.
    worst slack max 9.6
    worst slack min 8.7

and measured 49.750 mW, a register spread of 60.1 ps at SS and 41.4 ps at FF,
39.5 ps at the register clock pins and 46.8 ps at the gate copies' clock pins.
The 804 BUFx4f leaves draw 4.463 mW and the 124 BUFx12f above them 1.955 mW.
F6 is the same scripts with BUFx6f in the call to ``shrink_leaf_buffers``,
which is the change as committed::

    Swapped 804 clock leaf buffers to BUFx6f_ASAP7_75t_L
    [INFO RSZ-0032] Inserted 2606 hold buffers.
    worst slack max 10.5
    worst slack min 8.5

The ECO stage also sources flow/clock_leaves.tcl, and only gains the two new
procedures there.

Not done
--------

- Nothing was routed or extracted, so every figure is a placement estimate.
  The slew factor of 1.49 comes from release 1.0's final database alone, read
  with the TT parasitics that a sign-off run of that database extracted at
  22:29 the same day.
- The stages ran at 2 threads and the measurements at 1, not at the 4 or 8
  threads of the flow. A gave run 6's tree at 8 threads exactly, so the thread
  count did not change the baseline.
- E was measured only on top of F (G), not on the baseline.
- B was tried with one buffer list only. The ``-sink_clustering_buffer`` and
  wire-length options of the tree builder were not tried, because F reaches
  the leaf size directly.
- The what-if resizings were read without the stage's repair.
- The cause of D's hold buffers was not traced, and D's enable repair was not
  examined path by path.
- Glitch power is left out, as in the power check, because the activity comes
  from a simulation without cell delays.
