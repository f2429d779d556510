Views of back-end run 6, 2026-12-21
===================================

Back-end run 6 took the frozen RTL of 5dcfe82 from synthesis to GDS at 8
threads, and ``make signoff NUM_CORES=8`` wrote and checked the hand-off
views of its final database beside the whole ``signoff`` run. This record
reads those views as the chip's integrator would. Every timing figure rests
on the typical-only SRAM views, so it is an estimate.

The first ``make signoff``, at 3b5a9b5, stopped in the ECO stage. The flavor
swaps met setup on the extracted wires, and the check after them found nets
without wires::

    Before the ECO:
    worst slack max -11.2
    ...
    After the flavor swaps:
    worst slack max 5.8
    worst slack min 4.2
    No violation is left, so no cell moves and no net is rerouted
    Error: eco.tcl, 146 some nets are not routed

aaa0bf0 applies the swaps to the routed database in a fresh session,
because the incremental global route that the ECO session opens takes the
wires off the nets of every swapped cell. The second ``make signoff`` ran at
aaa0bf0 from 14:41 to 15:33 UTC. Make found every stage up to the detailed
route current, and the ECO swapped one cell (``Router violations after the
ECO: 0``). The final stage, the GDS and the views followed, and the views
took 12 minutes beside the ``signoff`` run. Every run 6 figure below comes
from that run at aaa0bf0.

Block and pins
--------------

The model check read the abstract with the platform's files::

    Block: 306.018 x 191.160 um (58498.4 um2, 1.601:1), class BLOCK, orientations R0, MX, MY, R180
    Signal pins: 894
      register_port        north  M5       79 165.804 to 305.196       0.096, 0.096
      clocks_resets_scan   north  M5       37 1.980 to 274.092         0.816, 1.488
      output_stream        east   M6      517 42.128 to 113.808        0.128, 0.128
      input_stream         west   M6      261 119.184 to 179.088       0.128, 0.128
    Keep-out: open on M1 to M4 from (141.009, 52.080) to (165.009, 76.080), center (153.009, 64.080) um
    Model check: the LEF and both models are complete and agree; 0 port groups over budget

=======================  =====  =====  ====  ====================  ====================
Interface                Edge   Layer  Pins  Span (um)             Pitch, least (um)
=======================  =====  =====  ====  ====================  ====================
input stream             west   M6     261   y 119.184 to 179.088  0.128
output stream            east   M6     517   y 42.128 to 113.808   0.128
register port            north  M5     79    x 165.804 to 305.196  0.096
clocks, resets and scan  north  M5     37    x 1.980 to 274.092    0.816 (1.488 most)
=======================  =====  =====  ====  ====================  ====================

Every M5 pin center lies 0.012 um off the 0.048 um grid and every M6 pin
center 0.016 um off the 0.064 um grid, as before. The supply pins are 18 M8
and 28 M9 straps per net, and M8 and M9 are open over all 36 and 56 pin
shapes. The keep-out is also open on the six implant layers, and M5 to M7
are closed over it. Both models have the 894 signal pins of the abstract,
VDD and VSS as supply pins, and no arc on ``scan_en`` or on the 18 unused
``cfg_wdata`` inputs.

Port groups against their budgets
---------------------------------

The model check moves each budget to the pin by the model's mean clock
arrival (``clk`` 313.6 ps at SS and 205.4 ps at FF, ``cfg_clk`` 86.5 ps and
52.8 ps) and times one instance of the models with propagated clocks. The
func check times the netlist with ``mtp.spef`` and ``mtp_func.sdc``. The
arc is the model's own at the worst port (setup or hold time at the pin, or
clock to output at 5 fF), recovered from the slack. Arcs and slacks are in
ps.

Setup at SS:

=====================  ======  =====================  =====================  =======  =======
Group                  Budget  Worst port             Model arc              Model    Flat
=====================  ======  =====================  =====================  =======  =======
input stream in        410 ps  ``s_axis_tuser[0]``    setup 10.9             +146.4   +84.6
``s_axis_tready``      410 ps  ``s_axis_tready``      clock to output 470.1  +315.5   +332.1
output stream out      365 ps  ``m_axis_tdata[485]``  clock to output 617.6  +213.0   +221.1
``m_axis_tready``      365 ps  ``m_axis_tready``      setup 84.2             +103.7   +36.1
register port in       2 ns    ``cfg_req``            setup 171.3            +1714.3  +1684.3
register port out      2 ns    ``cfg_rdata[26]``      clock to output 234.3  +1825.2  +1835.6
scan in, ``clk``       364 ps  ``scan_in[7]``         setup -113.7           +317.2   +259.2
scan out, ``clk``      364 ps  ``scan_out[2]``        clock to output 622.0  +210.0   +217.6
scan in, ``cfg_clk``   1.6 ns  ``scan_in[15]``        setup 29.9             +2255.7  +2231.9
scan out, ``cfg_clk``  1.6 ns  ``scan_out[15]``       clock to output 201.1  +2258.4  +2270.3
=====================  ======  =====================  =====================  =======  =======

Hold at FF:

=====================  =====================  =====================  =====  =====
Group                  Worst port             Model arc              Model  Flat
=====================  =====================  =====================  =====  =====
input stream in        ``s_axis_tdata[1]``    hold 155.4             +42.9  +14.4
``s_axis_tready``      ``s_axis_tready``      clock to output 283.2  +69.8  +51.3
output stream out      ``m_axis_tdata[356]``  clock to output 283.5  +70.1  +52.3
``m_axis_tready``      ``m_axis_tready``      hold 157.0             +48.6  +20.4
register port in       ``cfg_req``            hold 22.3              +23.0  +15.3
register port out      ``cfg_rdata[4]``       clock to output 119.9  +59.1  +45.7
scan in, ``clk``       ``scan_in[14]``        hold 157.3             +40.7  +12.7
scan out, ``clk``      ``scan_out[9]``        clock to output 259.4  +46.0  +32.1
scan in, ``cfg_clk``   ``scan_in[15]``        hold 16.6              +28.7  +20.1
scan out, ``cfg_clk``  ``scan_out[15]``       clock to output 110.2  +49.4  +37.8
=====================  =====================  =====================  =====  =====

Every group meets its budget in both checks. At FF the flat check finds
other worst ports in three groups (``s_axis_tdata[88]``,
``m_axis_tdata[289]`` and ``cfg_rdata[9]``). The flat slack is lower than
the model's on every input, by up to 67.6 ps at SS (``m_axis_tready``) and
28.5 ps at FF (the input stream), and on the hold of every output at FF, by
up to 18.5 ps (``s_axis_tready``). At SS the outputs come out better flat
than in the model, by up to 16.6 ps. The resets have no budget: ``rst_n``
has +1139.4 ps in the model and +866.6 ps flat at SS, ``cfg_rst_n``
+4015.1 ps and +3955.5 ps, and neither has a hold check.

Flat timing against sign-off
----------------------------

The checks of mode func and mode shift time ``mtp.v`` with ``mtp.spef`` and
the mode's written SDC at SS and FF::

      Mode   Check  Corner   Worst (ps)    Failing   Total (ps)
      func   setup  slow            5.8          0          0.0
      func   hold   fast            4.2          0          0.0
      func   setup  fast          235.0          0          0.0
      func   hold   slow           12.3          0          0.0
      0 unconstrained endpoints in mode func
      ...
      shift  setup  slow         5718.5          0          0.0
      shift  hold   fast            4.2          0          0.0
      shift  setup  fast         5845.5          0          0.0
      shift  hold   slow           16.8          0          0.0
      19216 unconstrained endpoints in mode shift

The whole ``signoff`` run on the GDS of run 6 gives, per mode and corner
(the worse of its register and output items):

=====  =====  ======  ==============  ===============
Mode   Check  Corner  Views (ps)      Sign-off (ps)
=====  =====  ======  ==============  ===============
func   setup  SS      +5.8            +5.8
func   hold   SS      +12.3           +12.3
func   setup  FF      +235.0          +234.9
func   hold   FF      +4.2            +4.2
func   setup  TT      not checked     +168.7
func   hold   TT      not checked     +10.2
shift  setup  SS      +5718.5         +5672.7
shift  hold   SS      +16.8           +12.3
shift  setup  FF      +5845.5         +5831.0
shift  hold   FF      +4.2            +4.2
shift  setup  TT      not checked     +5775.5
shift  hold   TT      not checked     +10.2
=====  =====  ======  ==============  ===============

Mode func agrees with sign-off within 0.1 ps at both corners. Mode shift
does not agree at SS or in setup at FF. Sign-off's worst shift setup at SS
is an output path (``u_block_gather/step_vector[1008]`` to ``scan_out[2]``),
while the views put ``scan_out[3]`` worst of the scan outputs at
+5814.6 ps, and sign-off's worst shift hold at SS ends on a lane
flip-flop's scan input. The 19,216 unconstrained endpoints of the views'
shift check, the flip-flops behind clock gates that OpenSTA leaves
unclocked there, may hold both paths, but that was not traced.

``signoff`` ended::

    SIGNOFF FAIL mtp (not signed off): 23 passed; failed: slack, clocks, electrical, record; open: rtl;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other item of slack, clocks and electrical passed, and each of the
three failed only on its row in signoff/pending::

    fail pending/*: nothing fails under the pending row mtp:slack: remove the row

Record failed because runs/signoff.csv then held back-end run 3's
figures (``setup_slack_ns: 0.005812, recorded as -0.022599``, and the same
for hold, power and timed endpoints). Rtl stays open (745 of 15,189
registers' next states differ from the RTL).

Run 3 against run 6
-------------------

The run 3 figures are those that doc/integration.rst carried at aaa0bf0,
measured on the final database of back-end run 3 (RTL of 5dcfe82). Their
logs were not at hand, so they were not checked again.

==================================  ==========================  ==========================
Figure                              Run 3                       Run 6 (aaa0bf0)
==================================  ==========================  ==========================
Input stream pins, y (um)           102.928 to 181.264          119.184 to 179.088
Output stream pins, y (um)          46.352 to 119.184           42.128 to 113.808
Register port pins, x (um)          216.012 to 305.196          165.804 to 305.196
Clock, reset, scan pins, x (um)     2.172 to 272.220            1.980 to 274.092
``cfg_clk``, ``rst_n``, x (um)      228.396, 202.188            189.996, 199.020
``cfg_rst_n``, ``scan_en``, x (um)  219.564, 66.828             187.884, 170.700
``clk`` mean arrival, SS and FF     351.1 ps, 232.7 ps          313.6 ps, 205.4 ps
``clk`` tree range at SS            290 to 422 ps               227.4 to 362.5 ps
``cfg_clk`` mean, SS and FF         63.6 ps, 40.1 ps            86.5 ps, 52.8 ps
Clock pin load at SS                12.1 fF, 3.7 fF             11.9 fF, 3.9 fF
Input stream, setup SS flat         +58.7 ps                    +84.6 ps
``m_axis_tready``, setup SS flat    +13.8 ps                    +36.1 ps
Input stream, hold FF flat          +5.9 ps                     +14.4 ps
Model optimism on inputs, SS, FF    74 ps, 36 ps                68 ps, 29 ps
Block setup SS, hold FF (sign-off)  -22.6 ps, -14.8 ps          +5.8 ps, +4.2 ps
Static drop (sign-off)              1.03% VDD, 0.90% VSS        0.85% VDD, 0.74% VSS
Flow's drop at default activity     4.95% VDD, 5.24% VSS        4.22% VDD, 4.34% VSS
Power at TT (sign-off)              102.4 mW                    108.2 mW
``scan_en`` endpoints, reach SS     14,961, 2.61 ns             16,748, 2.53 ns
Unconstrained in mode shift         19,214                      19,216
``make views``                      30 min, 2 threads           12 min, 8 threads
==================================  ==========================  ==========================

The outline, the orientations, the supply straps, the keep-out, the rows cut
around it, the M5 straps across it and the scan chains (985 or 986
flip-flops in chains 0 to 14, 141 in chain 15) are the same in both runs.
The signal pins moved, and only ``clk`` kept its place (x = 266.796 um), so
a chip floorplan made from run 3's abstract must take the new one. The mean
arrival of ``clk`` is 37.5 ps earlier at SS. The 1,787 more ``scan_en`` endpoints are
the clock gate copies at the leaves of run 6's tree (14,927 flip-flops and
1,821 gates).

doc/integration.rst now carries the run 6 figures.

Not matched or not checked
--------------------------

- In the first ``make signoff`` the func check compared its slack with
  runs/signoff.csv, which then held back-end run 3's sign-off, so it
  printed -22.6 ps and -14.8 ps as recorded against +5.8 ps and +4.2 ps
  from the views. The comparison with run 6's sign-off above was made by
  hand from its report.json. With the figures renewed, the second ``make
  signoff`` (e11aedd) printed ``setup_slack_ns at slow: 5.8 ps from the
  views, 5.8 ps recorded by sign-off`` and the same 4.2 ps for hold at fast.
- Mode shift: the views' flat check and sign-off differ at SS (setup 5718.5
  against 5672.7 ps, hold 16.8 against 12.3 ps) and in setup at FF (5845.5
  against 5831.0 ps), and 19,216 endpoints are unconstrained. Not traced.
- The mean clock arrival in the models (``clk`` 313.6 ps at SS) is 18.3 ps
  below sign-off's (331.9 ps), and 7.2 ps below at FF. ``cfg_clk`` differs
  by 10.9 ps and 5.1 ps. The models are written without the
  BUFx4_ASAP7_75t_L that the constraints put in front of the clock pins,
  and sign-off keeps it, but that driver's delay was not measured alone.
- The low end of the models' ``clk`` tree range (227.4 ps at SS) lies 86 ps
  below the mean, near the 75 ps by which the specification puts the SRAM
  clocks ahead of the registers. Whether the range covers the SRAMs as well
  as the registers was not checked.
- ``make signoff`` ended with 7 targets passed and 2 failed: ``signoff-run``
  (the verdict above) and ``check-scan-broken``. The broken chain failed as
  it must (``SCAN FAIL: 260 errors``), but the target looked for that text
  at the start of a line, and the script prints it after
  ``FAIL scan (exit 0):``. 4a93b6d changes the target to match that line.
- TT was not timed from the views. The GDS was only found non-empty, and
  ``mtp_lvs.v`` was not compared with anything.
- The M5 straps across the keep-out were read from 6_final.def with a
  scratch script, not by the views check.
- The models carry no on-chip variation, and every figure rests on the
  typical-only SRAM views.
