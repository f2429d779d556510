====
Runs
====

Every run that decided something has a record in this folder, and the table
below gives its figures at the last stage it reached. The sizing runs are
recorded in Lane count at the first synthesis, the placement runs in
Placement, 2026-12-20, and Placement run 3, and the first sign-off checks of
the netlist in Sign-off of the synthesized netlist.

Timing comes from the flow's own reports, setup at SS and hold at FF, with
ideal clocks and placement parasitics until the clock tree is built. The SRAM
views are typical only, so every timing figure is an estimate. Overflow and
DRC count are given once a run reaches routing. Cell area counts the standard
cells with taps and without the 12,497 um2 of macros. After synthesis it is
the synthesis statistic, before scan flip-flops and taps.

================  =========  ========  ========  =========  ========  ===  =========  ==============
Run               Stage      WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC  Cell area  Commit
                                                                           (um2)
================  =========  ========  ========  =========  ========  ===  =========  ==============
Sizing, 3 lanes   1_synth    -         -         -          -         -    12,652     d92289c
Sizing, 4 lanes   1_synth    -         -         -          -         -    14,349     d92289c
Sizing, 5 lanes   1_synth    -         -         -          -         -    15,440     d92289c
Placement, run 1  3_3_place  -71.0     -18.08    -10.1      -         -    16,111     5053996
Placement, run 2  3_3_place  -12.8     -0.029    -10.3      -         -    16,306     eea59d3, edited
Placement, run 3  3_3_place  -0.7      -0.0007   -10.3      -         -    16,140     5dcfe82
Back end, run 1   5_1_grt    -68.8     -22.42    +8.5       0         -    17,551     5053996
Back end, run 2   5_1_grt    +1.8      0         +2.3       0         -    17,559     5dcfe82
Back end, run 3   6_final    -22.6     -0.048    -14.8      0         4    17,559     5dcfe82
Back end, run 4   5_2_route  -10.5     -0.043    -3.6       0         0    17,199     363b6fa
Back end, run 5   5_1_grt    +25.0     0         +10.0      0         -    -          8fdd59e
Back end, run 6   6_final    +5.8      0         +4.2       0         0    17,277     aaa0bf0
Back end, run 9   6_final    +12.7     0         +3.3       0         0    17,054     da9510b
Back end, run 10  6_final    -1.0      -0.001    +3.8       0         0    17,055     570dd3f
Back end, run 11  6_final    +20.4     0         +3.8       0         0    16,860     1fffc95
Back end, run 12  6_final    +22.9     0         +3.4       0         0    16,583     b67a5a6
================  =========  ========  ========  =========  ========  ===  =========  ==============

Run 2 was made from a working tree with RTL edits, part of which cab26ba
committed later, and its record says which. The flow scripts of runs 1 and 2
were not committed yet. Run 3 is the committed RTL and flow of 5dcfe82.
Back-end run 1 is the bring-up of the stages after placement on run 1's
database, with the scripts of b70c7ac (Scan stitching, clock tree and global
route bring-up). Back-end run 2 takes the RTL of 5dcfe82 from synthesis on,
with the scripts of c02087e (Back-end run 2). Back-end run 3 continues run 2 from
its global-route database with the detailed-route and ECO scripts of the
commit that records it, and its figures at 6_final are those of the whole
``signoff`` run on its GDS (runs/signoff.csv), without the ECO. The rtl check of the clock-tree netlist is
recorded in Sign-off rtl check on the clock-tree netlist.

Back-end run 4 takes the frozen RTL of 5dcfe82 from synthesis with the
scripts of 363b6fa, and its figures at 5_2_route are those of ``signoff``
on the routed database (runs/2026-12-21-backend-4.rst), before the ECO,
which did not run. Back-end run 5 starts from run 4's stitched database with
the clock gates at the leaves (scripts of 8fdd59e); its figures are the
flow's own at the global route (runs/2026-12-21-backend-5.rst). The clock
tree trials on run 3's database are recorded in Clock tree, 2026-12-21.
Back-end run 6 takes the frozen RTL from synthesis to GDS in an empty build
folder, with the stage scripts that aaa0bf0 and later commits keep, and its
figures at 6_final are those of the whole ``signoff`` run on its GDS
(runs/2026-12-21-backend-6.rst). The time that CI takes is recorded in CI
time, 2026-12-21.

Release 1.0.1 keeps run 6's layout and writes its views again with new
model and shift scripts (Views of release 1.0.1, 2026-12-21). The drc check
on two further draws of windows is recorded in DRC on other windows,
2026-12-21.

Back-end run 9 is release 1.1's run: the RTL with three new clock gates and
the clock tree with kept gates and useful skew, from synthesis to GDS in one
clone at 8 threads, moved forward between attempts (runs/2026-12-22-backend-9.rst).
Its figures at 6_final are those of the whole ``signoff`` run on its GDS, at
da9510b for the stages, and its power by group is in Power breakdown of
release 1.1, 2026-12-23; release 1.0's is in Power breakdown of release 1.0,
2026-12-21.

Back-end run 10 takes run 9's detailed-route database through a new ECO that
moves the port registers' clock buffers to a faster flavor, and its figures
at 6_final are those of the whole ``signoff`` run on its GDS
(runs/2026-12-23-backend-10.rst).

Back-end run 11 rebuilds release 1.1's RTL from an empty build folder with
the SRAM clock copies off the tree's trunk nets and the ECO's reroute retry,
at 1fffc95 (runs/2026-12-23-backend-11.rst). Its figures at 6_final are the
final stage's own.

Back-end run 12 is release 1.2's run: the RTL with the cluster packer's new
bank swap and the bounded handshake paths, from an empty build folder in a
clean clone at 8 threads, with stages before the ECO at 63fe31e and the ECO
at b67a5a6 (runs/2026-12-24-backend-12.rst). Its figures at 6_final are
those of the whole ``signoff`` run on its GDS. The packer change is recorded
in Packer bank swap, 2026-12-24.

The testbench takes ``small_triangle_cycles`` at the input since the change
recorded in Small-triangle figure at the input, 2026-12-24. It changes no
stage of the flow.
