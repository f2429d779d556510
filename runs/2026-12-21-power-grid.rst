Power grid and static drop, 2026-12-21
======================================

The core grid of ``mtp`` has M1 and M2 rails, M5 and M6 straps at a
5.4 um pitch, M7 straps at 10.8 um, and 1.6 um M8 and M9 straps at 10.8 um.
The VDD and VSS block pins are the M8 and M9 straps themselves, each pin
shape running the full length of its strap (28 shapes on M9 and 18 on M8
for each rail). On the final database of back-end run 3, two figures for
the static drop disagreed by a factor of five, and the specification allows
3% per rail. This record explains the difference and measures the grid
under one change at a time.

The two figures
---------------

=================  ================================================  ================================================
\                  ``signoff``, ir check                             Final stage estimate (flow/final.tcl)
=================  ================================================  ================================================
Power              102.4 mW (cells 49.3, SRAMs 53.1)                 273 mW (cells 248, SRAMs 25)
SRAM power         Liberty's, with the specification's 3 mW and      the specification's 3 mW and 1 mW in place of
                   1 mW added (``macro_mw``)                         Liberty's
Activity           sustained workload, on every pin                  OpenSTA's default, as none is set
Sources            the 28 M9 pin shapes of each rail                 every pin shape of the rail, on M8 and M9
Corner             TT, 0.7 V                                         SS, 0.63 V
Drop on VDD        1.03% (7.22 mV)                                   4.95% (31.2 mV)
Drop on VSS        0.90% (6.33 mV)                                   5.24% (33.0 mV)
Worst instance     ``clkbuf_3_4__f_u_cluster_packer/stage_clk``      ``g_lane[3].u_vertex_lane/_13148_``
                   at (245.97, 126.63)                               at (198.86, 42.93)
=================  ================================================  ================================================

``signoff`` simulates the sustained workload (``test=workload``, 3,017 ns)
on the final netlist and annotates the toggle rate and duty of every pin
(443,682 pins, 100%). It keeps no VCD or SAIF. The activity is written as
Tcl, in ``build/signoff/mtp/activity/activity.tcl``. The final stage sets no
activity, so OpenSTA's defaults apply: a toggle rate of 0.1 per clock period
at the inputs, propagated through the logic.

``analyze_power_grid`` in OpenROAD 26Q2 defaults to ``-source_type BUMPS``,
but on a net that has block pins it feeds the grid from the pin shapes and
ignores the source type. On the pre-placement database 2_3_pdn, the default,
``FULL`` and ``STRAPS`` gave the same drop to the last digit. The flow's
estimate was therefore fed along every M8 and M9 strap, not from a bump grid.
``signoff`` feeds the M9 shapes only, as the ir items and note in the
report.json of the whole run say::

    drop/VDD  pass  1.0309 % (at most 3), 7.22 mV at clkbuf_3_4__f_u_cluster_packer/stage_clk (245.97, 126.63)
    drop/VSS  pass  0.90443 % (at most 3), 6.33 mV at clkbuf_3_4__f_u_cluster_packer/stage_clk (245.97, 126.36)
    note: static, with ideal supplies: VDD over its 28 pin shapes on M9; VSS over its 28 pin shapes on M9

Controlled cases
----------------

Each case starts from the final stage's setup and changes one thing. The
setup is 6_final.odb with 6_final.spef read into both corners, the SS
libraries at 0.63 V, M8 and M9 at the final stage's 8.4 and 8.9 mohm per
square, and the specification's SRAM powers (3 mW for each large SRAM, 1 mW
for the level table). In the M9 case, a source file of 3,332 squares, each
1.6 um wide, covers the 28 M9 pin shapes of the rail end to end (this
version's ``-vsrc`` entries are squares). In the workload case, the sign-off
activity file was read into the session and set all 444,658 pins of the
database. The TT case reads the TT libraries at 0.7 V. Power is the total
that ``analyze_power_grid`` reports, with the SRAMs at 25 mW.

===  ==============  ========  ========  ===========  =======  ===============  ===============  ===============================================
No.  Case            Power     Activity  Sources      Corner   VDD drop         VSS drop         Worst instance (VDD)
===  ==============  ========  ========  ===========  =======  ===============  ===============  ===============================================
1    Final stage     273 mW    default   M8, M9 pins  SS       4.95% (31.2 mV)  5.24% (33.0 mV)  ``g_lane[3].u_vertex_lane/_13148_`` (198.86, 42.93)
2    M9 sources      273 mW    default   M9 pins      SS       5.10% (32.2 mV)  5.28% (33.3 mV)  ``g_lane[3].u_vertex_lane/_13148_``
3    Workload        67.0 mW   workload  M8, M9 pins  SS       0.99% (6.23 mV)  0.89% (5.58 mV)  ``clkbuf_3_4__f_u_cluster_packer/stage_clk``
4    TT corner       322 mW    default   M8, M9 pins  TT       4.69% (32.8 mV)  4.71% (33.0 mV)  ``g_lane[1].u_vertex_lane/_12584_`` (165.75, 74.79)
-    ``signoff``     102.4 mW  workload  M9 pins      TT       1.03% (7.22 mV)  0.90% (6.33 mV)  ``clkbuf_3_4__f_u_cluster_packer/stage_clk``
===  ==============  ========  ========  ===========  =======  ===============  ===============  ===============================================

Case 1 repeats the final stage's figures exactly. The worst VSS point of
cases 1, 2 and 4 is the majority cell ``g_lane[3].u_vertex_lane/_13144_``
beside ``_13148_``, and in case 3 it is the same clock buffer as on VDD.
The VDD reports of cases 1 (left) and 3 (right) end in these lines:

.. code-block:: text

   Total power      : 2.73e-01 W                Total power      : 6.70e-02 W
   Supply voltage   : 6.30e-01 V                Supply voltage   : 6.30e-01 V
   Average IR drop  : 3.68e-03 V                Average IR drop  : 6.85e-04 V
   Worstcase IR drop: 3.12e-02 V                Worstcase IR drop: 6.23e-03 V
   Percentage drop  : 4.95 %                    Percentage drop  : 0.99 %

Cause of the difference
-----------------------

Activity accounts for almost all of the gap. At the workload's activity the
cells draw 42.0 mW at SS instead of 248 mW, the drop falls by a factor of
five on VDD and six on VSS, and the worst point moves from the vertex lanes
to a clock buffer of the cluster packer, the instance that ``signoff``
names. The sources matter
little (0.15 points on VDD and 0.04 on VSS), because the block pins already
run along every top strap. The TT corner raises the power by 18% and the
drop by 5% in millivolts, but the percentage falls because the supply is 11%
higher.

The three ratios together predict about 0.97% on VDD and 0.81% on VSS under
the sign-off conditions, against 1.03% and 0.90%. The rest is the SRAM power,
which ``signoff`` counts as Liberty's 28 mW plus the specification's 25 mW,
and the corner ratio, which differs at the workload's activity. The product
is an estimate. The combined case was not run, because it would repeat the
sign-off ir check.

The grid at the default activity
--------------------------------

At the default activity the grid does not hold 3%: 4.95% and 5.24% at SS
with the flow's sources, 5.10% and 5.28% with M9 sources, and 4.69% and
4.71% at TT. In case 1, 2,502 VDD and 1,815 VSS terminals lie beyond 3%
(18.9 mV), all within x = 106 to 226 um and y = 20 to 154 um, which is the
area of the vertex lanes, and half of them belong to lane cells. The average
drop is 3.7 mV against 31.2 mV at the worst point, so the drop is local.

The sources are not the cause. Every case feeds the grid along the whole of
every M9 strap, so no other choice of sources on the block's own pins can
lower the drop, and a bump grid could only raise it. The cause is the power
density of the lanes' XOR and majority datapath at the default toggle rate,
carried by the grid below M8 (M7 at a 10.8 um pitch, M5 and M6 at 5.4 um, and
the M1 and M2 rails). The drop was not split by layer. At the workload's
activity the same grid has a margin of about three (0.99% at SS), so the
sign-off figure holds as long as the lanes toggle no more than in the
sustained workload. A workload with much more toggling in the lanes would
need denser M5 to M7 straps over them, which has not been tried.

Sources in the sign-off configuration
-------------------------------------

``signoff help layout`` states that a net is fed over its block pins on
their highest layer, or at its ``power.sources``, and the grid check asks for
block pins or ``power.sources``. This block has its pins on M9, so the
configuration needs no sources. The specification's Power grid section sets
the 3% limit fed at the block pins, and the specification gives no bump pitch
and no pad positions, so a bump grid in signoff/mtp.toml would rest on
invented positions. The configuration stays without ``power.sources``. The specification shares the
drop limit between the levels of a hierarchy, so the drop in the chip's grid
down to the block's M9 pins belongs to the chip level's share.

Not run
-------

- No bump grid was analyzed, because the specification gives no bump pitch.
- The combined case (workload activity, M9 sources and TT) was not run, as
  it would repeat the sign-off ir check.
- The drop was not split by layer, and no denser grid was tried.
- The ECO stage's database was not analyzed, since it is not in the chain.

Every case ran in an OpenROAD 26Q2 session started through the flow's
``run`` target, on copies of 6_final.odb and 6_final.spef, at 2 threads and
at most 5.6 GB. Each analysis of one rail took 1 to 4 minutes. Every figure
rests on the typical-only SRAM views, so the power and drop figures are
estimates.
