Power breakdown of release 1.0, 2026-12-21
==========================================

At TT, on the sustained workload, ``signoff`` gives ``mtp`` 108.22 mW. Of
that, 55.06 mW is standard-cell power and 53.16 mW is the nine SRAMs. This
record shows where the standard-cell power goes, group by group and unit by
unit, and the enable duty of the clock gate copies.

Source
------

The figures come from the power check of the ``make signoff`` run of
back-end run 6, as released at 108420c. That ``signoff`` run was made at
e11aedd, and the commits after it up to 108420c change only documents and
signoff/pending. The power check reads the final database with the TT
Liberty views and the TT parasitics in mode func. It sets the toggle rate
and duty of every pin from a simulation of ``test=workload`` (3,017 ns),
and 434,992 of 434,992 pins are annotated. Its instances.tsv holds the
internal, switching and leakage power of every instance.

The SRAM figure in report.json (``macro_power_mw`` 53.155) is Liberty's
28.155 mW plus the fixed 25 mW of the specification's Power grid section
(3 mW for each large SRAM, 1 mW for the level table). The standard cells
are therefore checked against ``power_mw`` less ``macro_power_mw``, not
against the sum of instances.tsv.

flow/power_breakdown.py sorts every instance into a group by its cell and
leaf name, and takes a unit from the first level of the instance name
(``top`` for top-level cells). It reads the final netlist for the registers
that each gate copy drives. You run it from the repository's root after a
whole ``signoff`` run:

.. code-block:: text

   python3 flow/power_breakdown.py build/signoff/mtp/power build/signoff/mtp/report.json \
       build/signoff/mtp/activity/activity.tcl build/flow/6_final.v

It took 4.4 s and 156 MB, and exited 0.

==========================  =====================================================================
Group                       Instances
==========================  =====================================================================
clock tree buffers          ``clkbuf_*`` of both clocks but ``clkbuf_gate_*`` (BUFx12f)
clock tree loads            ``clkload*``, the tree builder's dummy loads (inverters)
ungated leaf buffers        ``clkbuf_gate_*``, in front of the ungated registers of each leaf
SRAM clock buffers          ``u_*_ram*_u_macro_clock_buffer``
clock gate copies           ``.../u_icg_leaf*`` (ICGx4)
registers                   SDFHx1, SDFHx2 and SDFHx4
combinational               synthesized cells (``_*_``)
repair buffers, ports       ``input*``, ``output*``
repair buffers, resizer     ``wire*``, ``load_slew*``, ``rebuffer*``, ``clone*`` (no ``split*`` or
                            ``max_length*`` in this netlist)
hold buffers                ``hold*``
fill, tap and decap         ``FILLER_*``, ``TAP_TAPCELL_ROW_*``, ``PHY_EDGE_ROW_*``
==========================  =====================================================================

Power by group
--------------

Power is in mW, and the share is of the standard-cell total.

=======================  ===========================  ======  ========  =========  =======  ======  ======
Group                    Unit                          Cells  Internal  Switching  Leakage   Total   Share
=======================  ===========================  ======  ========  =========  =======  ======  ======
clock tree buffers                                       928     6.239      5.429    0.004  11.672   21.2%
clock tree loads                                         735     0.636      0.000    0.004   0.640    1.2%
ungated leaf buffers                                     231     0.485      0.842    0.000   1.328    2.4%
SRAM clock buffers                                         9     0.059      0.147    0.000   0.206    0.4%
clock gate copies                                       1821     2.109      2.532    0.007   4.648    8.4%
registers                ``u_cluster_packer``           2220     3.180      0.172    0.006   3.357    6.1%
registers                ``u_block_gather``             3302     2.195      0.361    0.010   2.565    4.7%
registers                ``u_cluster_streamer``         1100     1.759      0.143    0.003   1.905    3.5%
registers                ``g_lane[2].u_vertex_lane``     726     1.216      0.265    0.002   1.483    2.7%
registers                ``g_lane[0].u_vertex_lane``     726     1.220      0.260    0.002   1.482    2.7%
registers                ``g_lane[1].u_vertex_lane``     726     1.218      0.228    0.002   1.448    2.6%
registers                ``g_lane[3].u_vertex_lane``     726     1.214      0.219    0.002   1.435    2.6%
registers                ``u_triangle_setup``           2535     0.894      0.057    0.008   0.959    1.7%
registers                ``u_record_decoder``           2169     0.881      0.060    0.006   0.947    1.7%
registers                ``u_triangle_assembler``        331     0.555      0.053    0.001   0.609    1.1%
registers                ``u_crack_fixer``               124     0.201      0.013    0.000   0.214    0.4%
registers                ``u_status_crossing``           147     0.125      0.000    0.000   0.126    0.2%
registers                ``u_config_crossing``            36     0.032      0.000    0.000   0.033    0.1%
registers                ``u_register_file``              47     0.015      0.000    0.000   0.015    0.0%
registers                ``u_core_reset``                  5     0.007      0.000    0.000   0.007    0.0%
registers                top                               2     0.003      0.000    0.000   0.003    0.0%
registers                ``u_cfg_reset``                   5     0.002      0.000    0.000   0.002    0.0%
registers                all                           14927    14.716      1.832    0.041  16.589   30.1%
combinational            ``u_block_gather``            22398     1.461      1.973    0.063   3.497    6.4%
combinational            ``g_lane[1].u_vertex_lane``    7679     1.258      1.123    0.020   2.401    4.4%
combinational            ``g_lane[2].u_vertex_lane``    7679     1.247      1.092    0.020   2.360    4.3%
combinational            ``g_lane[3].u_vertex_lane``    7445     1.224      1.071    0.021   2.316    4.2%
combinational            ``g_lane[0].u_vertex_lane``    7679     1.214      1.067    0.021   2.302    4.2%
combinational            ``u_cluster_packer``          12394     0.716      1.456    0.035   2.208    4.0%
combinational            ``u_triangle_setup``          16472     0.338      0.410    0.023   0.771    1.4%
combinational            ``u_cluster_streamer``         5488     0.238      0.386    0.012   0.637    1.2%
combinational            ``u_triangle_assembler``       2099     0.267      0.346    0.012   0.625    1.1%
combinational            ``u_record_decoder``           4734     0.117      0.336    0.006   0.460    0.8%
combinational            ``u_crack_fixer``               307     0.019      0.020    0.001   0.040    0.1%
combinational            ``u_status_crossing``           572     0.009      0.009    0.005   0.023    0.0%
combinational            ``u_register_file``             280     0.002      0.003    0.002   0.006    0.0%
combinational            top                              22     0.001      0.004    0.000   0.006    0.0%
combinational            ``u_config_crossing``           125     0.002      0.001    0.001   0.004    0.0%
combinational            ``u_core_reset``                  7     0.000      0.000    0.000   0.000    0.0%
combinational            ``u_cfg_reset``                   7     0.000      0.000    0.000   0.000    0.0%
combinational            all                           95387     8.115      9.297    0.242  17.654   32.1%
repair buffers, ports                                    841     0.081      0.366    0.001   0.448    0.8%
repair buffers, resizer                                 2180     0.563      0.967    0.005   1.536    2.8%
hold buffers                                            2925     0.180      0.164    0.000   0.344    0.6%
fill, tap and decap                                   182365     0.000      0.000    0.000   0.000    0.0%
standard cells                                        302349    33.183     21.577    0.305  55.065  100.0%
SRAM fakeram7_256x32                                       1     2.960      0.000    0.129   3.090
SRAM fakeram7_64x256                                       6    17.770      0.275    0.773  18.818
SRAM fakeram_256x128                                       2     5.933      0.057    0.258   6.248
=======================  ===========================  ======  ========  =========  =======  ======  ======

The script's check against report.json::

    SRAM macros: 28.155 mW from Liberty, 53.155 mW in report.json, so 25.000 mW of fixed figures
    Standard cells: 55.065 mW here, 55.065 mW as power_mw less macro_power_mw
    Difference +0.000% (limit 0.5%)

The clock network takes the largest part of the 55.06 mW. The tree
buffers, loads, ungated leaf buffers and SRAM clock buffers draw 13.85 mW,
and with the 1,821 gate copies the clock network draws 18.49 mW (33.6%).
The 928 tree buffers alone draw 11.67 mW (21.2%), the largest single row.
Combinational logic draws 17.65 mW (32.1%) and the registers 16.59 mW
(30.1%), and 14.72 mW of the register power is internal power. The four
lanes together draw 15.23 mW (27.7%) in registers and logic, about 3.8 mW
each. Among the other units, ``u_block_gather`` (6.06 mW) and
``u_cluster_packer`` (5.57 mW) are the largest. The 3,021 port and resizer
buffers draw 1.98 mW, the 2,925 hold buffers 0.34 mW, and leakage is
0.30 mW (0.6%) of all standard cells. Fill, tap and decap cells draw
nothing in this analysis.

The register rows add up to the report's ``sequential_power_mw``
(16.589 mW) exactly. The clock rows add up to 18.494 mW against
``clock_power_mw`` 18.512 mW. The 0.018 mW between them is ``wire2222``,
the resizer's BUFx12f from the ``clk`` port to ``clkbuf_0_clk``, which the
report counts as clock power and this table as a resizer buffer. The
combinational, repair and hold rows add up to 19.982 mW against
``combinational_power_mw`` 19.964 mW, for the same reason.

Clock gate enable duty
----------------------

The duty is the static probability of each gate copy's ENA pin that the
activity file gives. The mean is taken over the copies of the unit. The
copies of one gate carry that gate's enable and show one duty, so the
range spans the gates of the unit. The lane and gather gates stand in
top-level wrappers (``g_lane_gate[N].u_lane_gate``, ``u_gather_gate``), so
they form units of their own, while their registers are in
``g_lane[N].u_vertex_lane`` and ``u_block_gather``.

==============================  ======  ========  =========  ==============  =========  ============  =========
Unit                            Copies  No value  Mean duty  Range           Registers  Registers mW  Copies mW
==============================  ======  ========  =========  ==============  =========  ============  =========
``u_record_decoder``               271         0      0.040  0.017 to 0.054       1740         0.284      0.176
``u_triangle_setup``               369         0      0.047  0.046 to 0.047       2054         0.263      0.252
``u_block_gather``                 519         0      0.200  0.047 to 0.659       2823         1.757      0.805
``u_gather_gate``                  142         0      0.994  0.994 to 0.994        447         0.755      0.450
``u_cluster_packer``               141         0      0.994  0.994 to 0.994       2088         3.160      1.034
``g_lane_gate[2].u_lane_gate``      92         0      0.994  0.994 to 0.994        726         1.483      0.436
``g_lane_gate[3].u_lane_gate``      90         0      0.994  0.994 to 0.994        726         1.435      0.436
``g_lane_gate[0].u_lane_gate``      83         0      0.994  0.994 to 0.994        726         1.482      0.417
``g_lane_gate[1].u_lane_gate``      81         0      0.994  0.994 to 0.994        726         1.448      0.419
``u_crack_fixer``                    9         0      0.994  0.994 to 0.994        124         0.214      0.059
``u_triangle_assembler``            24         0      0.994  0.994 to 0.994        331         0.609      0.164
==============================  ======  ========  =========  ==============  =========  ============  =========

::

    Gate copies without an ENA value in the activity: 0 of 1821
    Registers behind gate copies: 12511 of 14927, 12.889 of 16.589 mW

Every enable has a value. The gates of the lanes, the gather, the packer,
the crack fixer and the assembler are enabled 99.4% of the time, so their
5,894 registers (10.59 mW) are clocked in nearly every cycle. The gate
copies at low duty are those of ``u_record_decoder`` (0.017 for
``u_level_gate`` to 0.054 for the block queue entries), of
``u_triangle_setup`` (0.046 and 0.047), and of the record, origin, hold
and keep gates of ``u_block_gather`` (0.047 to 0.206). Together they are
1,056 copies in front of 5,597 registers, and the registers draw 0.96 mW
and the copies 0.79 mW. In ``u_triangle_setup`` the 369 copies draw about
as much as the 2,054 registers behind them (0.252 and 0.263 mW).
``u_block_gather/u_vector_gate`` runs at 0.659, and its 1,020 registers
draw 1.35 mW.

The 2,416 registers behind no gate copy draw 3.70 mW. The largest share of
it is in ``u_cluster_streamer`` (1,100 registers, 1.91 mW), followed by
``u_triangle_setup`` (481, 0.70 mW) and ``u_record_decoder`` (429,
0.66 mW). The script also prints the duty of each of the 34 gates, which is
not repeated here.

Failure on a bad input
----------------------

The script stops with one line and exit status 1 on a missing file or
column, a line that it cannot parse, an instance that fits no group, a
netlist whose gates or registers differ from instances.tsv, and a
standard-cell total more than 0.5% from report.json. On a copy of
instances.tsv cut after 10,000,000 bytes, in a scratch folder ``cut/`` with
a copy of unannotated.txt::

    $ head -c 10000000 build/signoff/mtp/power/instances.tsv > cut/instances.tsv
    $ python3 flow/power_breakdown.py cut build/signoff/mtp/report.json \
          build/signoff/mtp/activity/activity.tcl build/flow/6_final.v
    power_breakdown: cut/instances.tsv line 74350: total_w is not the sum of the other three
    $ echo $?
    1

The last line of the copy ends inside its total_w figure. A copy cut after
its first 110,000 lines printed the groups table and stopped at the check,
with ``standard cells differ from report.json by -37.422% (-20.606 mW),
more than 0.5%``. An added instance ``u_block_gather/mystery7`` stopped it
with ``fits no group``, and a renamed column with ``has no column
leakage_w``. An activity file without the ENA lines of ``u_level_gate``
gave ``9 of 1821`` copies without a value and ``none`` as that gate's duty,
and the script still exited 0.

Not checked
-----------

- Only TT and the sustained workload were analyzed. The activity comes
  from a simulation without cell delays, so glitch power is left out, as
  the power check notes. The SRAM figures rest on the typical-only views
  and the fixed figures, so they are estimates.
- The script checks only the standard-cell total against report.json. The
  comparison with the report's clock, sequential and combinational figures
  above was made once with a scratch script from the power check's
  clocks.log, and is not part of flow/power_breakdown.py.
- The registers behind each gate copy come from build/flow/6_final.v. The
  script matches its 1,821 gates and 14,927 registers by name with
  instances.tsv, but the netlist was not compared further with the database
  that the power check read.
- The duty is the value over the whole simulated workload, as the power
  check applied it. The enables' toggle rates and the time window of the
  activity were not examined, and no power was computed again.
