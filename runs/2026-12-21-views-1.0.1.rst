Views of release 1.0.1, 2026-12-21
==================================

Release 1.0.1 writes the hand-off views of back-end run 6's final database
again, with new scripts for the timing models and new constraints for mode
shift. No stage from synthesis to GDS changes, so the layout, the netlist
and every sign-off figure of run 6 stay as they are. ``make views
NUM_CORES=8`` at a805097 took 11 min 43 s at a peak of 3.5 GB, in the build
folder of run 6, and every figure below comes from it unless another run is
named. The SRAM views are typical only, so every timing figure is an
estimate.

Where the models were optimistic
--------------------------------

Release 1.0's models were up to 67.6 ps more optimistic than the flat
netlist on inputs at SS (runs/2026-12-21-views-6.rst). The flat func check
was run again on the views of release 1.0 with one factor taken away at a
time, in that order: the derates, the driver on the clock pins, and the
reference register, whose arrival was replaced by the mean that the model
comment gave. What is left is the model itself. Figures are the model's
slack less the flat slack, in ps:

=====================  ======  =======  =====  =========  =====  ======  =======  =====  =========  =====
Group                  Setup   Derates  Clock  Reference  Model  Hold    Derates  Clock  Reference  Model
                       SS      5%       pins   register   rest   FF      5%       pins   register   rest
=====================  ======  =======  =====  =========  =====  ======  =======  =====  =========  =====
input stream in        +61.8   +48.0    +0.3   +9.2       +4.3   +28.5   +25.1    +0.1   +5.3       -2.0
``s_axis_tready``      -16.6   +6.6     0.0    -9.2       -14.0  +18.5   +3.1     0.0    -5.3       +20.7
output stream out      -8.1    +14.1    0.0    -9.2       -13.0  +17.8   +3.2     0.0    -5.4       +20.0
``m_axis_tready``      +67.6   +51.2    +0.3   +9.2       +6.9   +28.2   +24.0    +0.1   +5.3       -1.2
register port in       +30.0   +21.5    +1.1   +3.1       +4.3   +7.7    +7.4     +0.4   +1.8       -1.9
register port out      -10.4   +6.6     0.0    -3.1       -13.9  +13.4   +2.9     0.0    -1.8       +12.3
scan in, ``clk``       +58.0   +44.1    +0.2   +9.2       +4.5   +28.0   +24.5    +0.1   +5.3       -1.9
scan out, ``clk``      -7.6    +14.3    0.0    -9.2       -12.7  +13.9   +2.1     0.0    -5.3       +17.1
scan in, ``cfg_clk``   +23.8   +15.3    +1.1   +3.1       +4.3   +8.6    +8.3     +0.5   +1.7       -1.9
scan out, ``cfg_clk``  -11.9   +4.9     0.0    -3.1       -13.7  +11.6   +2.4     0.0    -1.7       +10.9
=====================  ======  =======  =====  =========  =====  ======  =======  =====  =========  =====

- Derates. write_timing_model leaves out every ``set_timing_derate``: a
  model written with all derates at 1 is the same file. The 5% on cells and
  nets is most of the gap on inputs, where it adds to the data path and
  takes from the capture clock.
- SRAMs' 10%. Taking only the SRAM derate away changed no group's slack, so
  no port path crosses an SRAM and this part is 0 ps in every group.
- Port drivers. The driver on the clock pins adds up to 1.1 ps. The input
  drivers are the same BUFx4_ASAP7_75t_L in both checks, and the difference
  between driving the pin's wire and driving a lumped pin load is part of
  the model's rest.
- Reference register. Sign-off counts a budget from the register nearest
  the mean, launched at its late arrival and captured at its early one
  (287.8 and 339.4 ps for ``clk`` at SS, against a mean of 313.6 ps), while
  the model's comment gave the mean.
- The model's rest. Setup and hold checks are single values at one input
  slew, and an output's clock to output is its slowest path, which holds
  the outputs' hold up to 20.7 ps too high at FF.

The fix
-------

The views step now writes each model in two sessions of its corner. The
first writes the nominal model as before, then puts sign-off's drivers back
and takes every port's worst setup and hold slack in the flat netlist, and
the early and late arrival of the reference register, which goes in the
library comment. The second times the nominal model in a top like the
chip's (clocks at the pins, the chip's 5% derate on the model's delay arcs,
BUFx4 drivers, 5 fF loads, budgets moved to the pin by the reference's
arrivals) and moves each port's arcs by the difference:

- an input's setup and hold checks each move by the model's excess, so both
  give the flat slack;
- an output has one clock-to-output arc for setup and hold, so it moves
  until hold gives the flat slack under the early derate, and setup is then
  more pessimistic than flat;
- the resets' setup arcs move to the flat slack of their one-period bound.

At SS the input checks moved by +14.5 to +42.3 ps (setup) and +6.1 to
+23.9 ps (hold), the clock to output of the ``clk`` outputs by +10.0 to
+20.2 ps and that of the ``cfg_clk`` outputs by -11.2 to -7.0 ps. No output
had to trade hold for setup at either corner.

The check now times each model at its own corner, compares every group with
the flat netlist in setup and hold, and stops when a group's model is more
than 5 ps more optimistic. At SS:

=====================  ======  ==========  =========  ======  ==========  =========  ======
Group                  Budget  Setup,      Setup,     Excess  Hold,       Hold,      Excess
                               model (ps)  flat (ps)          model (ps)  flat (ps)
=====================  ======  ==========  =========  ======  ==========  =========  ======
input stream in        410 ps  +84.1       +84.6      -0.5    +58.1       +58.7      -0.5
``s_axis_tready``      410 ps  +250.5      +332.1     -81.6   +106.6      +106.1     +0.5
output stream out      365 ps  +138.0      +221.1     -83.1   +97.6       +97.1      +0.5
``m_axis_tready``      365 ps  +35.6       +36.1      -0.5    +55.6       +56.2      -0.5
register port in       2 ns    +1684.2     +1684.3    -0.1    +36.1       +35.9      +0.1
register port out      2 ns    +1817.2     +1835.6    -18.4   +96.6       +96.8      -0.1
scan in, ``clk``       364 ps  +258.7      +259.2     -0.5    +52.3       +52.8      -0.5
scan out, ``clk``      364 ps  +132.7      +217.6     -84.8   +75.2       +74.6      +0.5
scan in, ``cfg_clk``   1.6 ns  +2231.8     +2231.9    -0.1    +59.8       +59.7      +0.1
scan out, ``cfg_clk``  1.6 ns  +2248.1     +2270.3    -22.2   +80.7       +80.9      -0.1
=====================  ======  ==========  =========  ======  ==========  =========  ======

At FF:

=====================  ======  ==========  =========  ======  ==========  =========  ======
Group                  Budget  Setup,      Setup,     Excess  Hold,       Hold,      Excess
                               model (ps)  flat (ps)          model (ps)  flat (ps)
=====================  ======  ==========  =========  ======  ==========  =========  ======
input stream in        410 ps  +266.0      +266.1     -0.1    +14.3       +14.4      -0.1
``s_axis_tready``      410 ps  +352.4      +401.9     -49.5   +51.3       +51.3      +0.1
output stream out      365 ps  +310.9      +359.9     -49.1   +52.4       +52.3      +0.1
``m_axis_tready``      365 ps  +234.9      +235.0     -0.1    +20.3       +20.4      -0.1
register port in       2 ns    +1810.8     +1810.9    -0.1    +15.5       +15.3      +0.2
register port out      2 ns    +1893.6     +1904.0    -10.4   +45.5       +45.7      -0.2
scan in, ``clk``       364 ps  +392.5      +392.6     -0.1    +12.6       +12.7      -0.1
scan out, ``clk``      364 ps  +325.5      +376.3     -50.8   +32.2       +32.1      +0.1
scan in, ``cfg_clk``   1.6 ns  +2303.9     +2304.0    -0.1    +20.4       +20.1      +0.2
scan out, ``cfg_clk``  1.6 ns  +2306.9     +2319.3    -12.3   +37.6       +37.8      -0.2
=====================  ======  ==========  =========  ======  ==========  =========  ======

The resets match their flat slack to 0.1 ps at both corners (``rst_n``
+866.6 ps at SS, ``cfg_rst_n`` +3955.5 ps). No group is more than 0.5 ps
more optimistic than flat. The outputs' setup is up to 84.8 ps more
pessimistic, because one arc serves both checks.

The check fails on the old model
--------------------------------

``make views`` ends by running the SS check on a copy of the views with the
nominal slow model, which has release 1.0's arcs exactly (the two files
differ only in the comment line), and requires it to fail::

    Model check at SS: 0 port groups over budget, 14 more than 5 ps more optimistic than the flat netlist
    Error: views_check.tcl, 583 mtp_SS.lib is more than 5 ps more optimistic than the flat netlist
      in input stream in setup at SS (+36.1 ps), input stream in hold at SS (+20.5 ps),
      output stream ready setup at SS (+41.8 ps), ... core reset setup at SS (+299.8 ps),
      register reset setup at SS (+86.6 ps)

Mode shift
----------

Release 1.0's ``mtp_shift.sdc`` held ``scan_en`` at 1, and the case reached
the SE pin of every clock gate. The stock Liberty view of ICGx4_ASAP7_75t_L
has a clock-to-output arc for the rising edge without a condition and one
for the falling edge with the condition ``ENA+(!ENA*SE)``. With SE held at
1, OpenSTA disables the first ("Disabled by constant" in
``report_edges``), so no rising edge passes any gate copy, and the 19,216
endpoints behind them were unclocked in the views check. ``signoff`` reads
its own copy of the cell library, in which that arc has no condition, so
its mode shift timed them.

The shift constraints now hold the SE pins of the 14,927 scan flip-flops at
1 and leave ``scan_en`` and the gates' SE pins free. The gates are open in
shift either way, and ``scan_en`` is now timed to them with its 4 ns budget,
which is the worst shift setup. ``signoff/mtp.toml`` gives ``scan_en`` that
budget in mode shift. The views check and ``signoff run --only
slack,constrained,sdc,exceptions`` on run 6's final database (all four
passed) give:

=====  ======  ==================  ===================  ==============
Check  Corner  Views (ps)          Sign-off (ps)        Unconstrained
=====  ======  ==================  ===================  ==============
setup  SS      +3583.4             +3583.0              0
hold   SS      +12.3               +12.3                0
setup  FF      +4301.8             +4301.7              0
hold   FF      +4.2                +4.2                 0
=====  ======  ==================  ===================  ==============

Release 1.0 gave +5718.5 and +16.8 ps at SS from the views, against
+5672.7 and +12.3 ps from sign-off, with 19,216 endpoints unclocked.

Not checked
-----------

- The calibration holds for the worst path of each port at the budgets and
  loads above. A chip driver much slower than BUFx4_ASAP7_75t_L, or a load
  far from 5 fF, moves the flat slack in ways that single-valued checks
  cannot follow.
- The model at TT was not written, as before.
