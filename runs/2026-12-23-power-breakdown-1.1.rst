Power breakdown of release 1.1, 2026-12-23
==========================================

At TT, on the sustained workload, ``signoff`` gives ``mtp`` 98.81 mW on the
final database of back-end run 9, release 1.1's run. Of that, 45.69 mW is
standard-cell power (``cell_power_mw``, the goal of at most 47.0 mW) and
53.13 mW is the nine SRAMs. Release 1.0 drew 55.06 mW in standard cells
(runs/2026-12-21-power-breakdown-1.0.rst), so 1.1 draws 9.38 mW (17.0%)
less, in the same outline, pins, clock and latency.

Source
------

The figures come from the power check of the whole ``signoff`` run with
``--record`` that ``make signoff`` made on run 9 (runs/2026-12-22-backend-9.rst),
copied before the later ``signoff`` run emptied its folder. The power check
reads the final database with the TT Liberty views and the TT parasitics in
mode func, and sets the toggle rate and duty of every pin from a simulation
of ``test=workload``; 0 pins were left without activity. flow/power_breakdown.py
read it in 8.0 s and 199 MB and exited 0::

    python3 flow/power_breakdown.py <power> <report.json> <activity/activity.tcl> build/flow/6_final.v

Its first run stopped on one instance that fitted no group: the resizer had
named a split buffer ``split``, without a number. The resizer's pattern now
takes names without a number, and the ECO's new ties form a row of their own.

Power by group
--------------

Power is in mW, and the share is of the standard-cell total. The rows
"below kept gates" are the buffers of the 26 clock gates that stay in front of
their own subtrees (section Clock tree of the specification).

===================================  ===========================  ======  ========  =========  =======  ======  ======
Group                                Unit                          Cells  Internal  Switching  Leakage   Total   Share
===================================  ===========================  ======  ========  =========  =======  ======  ======
clock tree buffers                                                   683     2.063      2.513    0.001   4.577   10.0%
clock tree buffers below kept gates                                  596     0.124      0.083    0.002   0.209    0.5%
ungated leaf buffers                                                 150     0.464      0.479    0.000   0.943    2.1%
leaf buffers below kept gates                                        526     0.099      0.133    0.002   0.234    0.5%
useful skew buffers                                                    6     0.000      0.000    0.000   0.000    0.0%
SRAM clock buffers                                                     9     0.069      0.150    0.000   0.219    0.5%
kept clock gates                                                      26     0.016      0.003    0.000   0.019    0.0%
clock gate copies                                                    985     1.826      2.717    0.004   4.546   10.0%
registers                            ``u_cluster_packer``           2220     3.178      0.149    0.006   3.332    7.3%
registers                            ``u_block_gather``             3302     2.191      0.284    0.009   2.484    5.4%
registers                            ``g_lane[0].u_vertex_lane``     726     1.219      0.230    0.002   1.451    3.2%
registers                            ``g_lane[3].u_vertex_lane``     726     1.214      0.224    0.002   1.440    3.2%
registers                            ``g_lane[2].u_vertex_lane``     726     1.216      0.221    0.002   1.439    3.1%
registers                            ``g_lane[1].u_vertex_lane``     726     1.218      0.205    0.002   1.425    3.1%
registers                            ``u_cluster_streamer``         1100     1.249      0.132    0.003   1.384    3.0%
registers                            ``u_triangle_setup``           2535     0.923      0.064    0.010   0.996    2.2%
registers                            ``u_record_decoder``           2169     0.805      0.059    0.006   0.870    1.9%
registers                            ``u_triangle_assembler``        331     0.554      0.050    0.001   0.605    1.3%
registers                            ``u_crack_fixer``               124     0.201      0.015    0.000   0.216    0.5%
registers                            ``u_status_crossing``           147     0.124      0.000    0.000   0.125    0.3%
registers                            ``u_config_crossing``            36     0.032      0.001    0.000   0.032    0.1%
registers                            ``u_register_file``              47     0.015      0.000    0.000   0.015    0.0%
registers                            ``u_core_reset``                  5     0.007      0.000    0.000   0.007    0.0%
registers                            top                               2     0.003      0.000    0.000   0.003    0.0%
registers                            ``u_cfg_reset``                   5     0.002      0.000    0.000   0.002    0.0%
registers                            all                           14927    14.150      1.634    0.043  15.828   34.6%
combinational                        ``u_block_gather``            20741     1.323      1.328    0.046   2.696    5.9%
combinational                        ``g_lane[1].u_vertex_lane``    7276     1.201      0.870    0.018   2.089    4.6%
combinational                        ``g_lane[2].u_vertex_lane``    7240     1.188      0.849    0.018   2.055    4.5%
combinational                        ``g_lane[3].u_vertex_lane``    7071     1.168      0.820    0.018   2.006    4.4%
combinational                        ``g_lane[0].u_vertex_lane``    7294     1.157      0.811    0.019   1.986    4.3%
combinational                        ``u_cluster_packer``           8367     0.521      0.536    0.026   1.082    2.4%
combinational                        ``u_cluster_streamer``         4179     0.301      0.334    0.019   0.654    1.4%
combinational                        ``u_triangle_setup``          15287     0.318      0.294    0.024   0.636    1.4%
combinational                        ``u_triangle_assembler``       1815     0.250      0.228    0.008   0.486    1.1%
combinational                        ``u_record_decoder``           3943     0.089      0.166    0.004   0.259    0.6%
combinational                        ``u_crack_fixer``               291     0.020      0.016    0.001   0.038    0.1%
combinational                        ``u_status_crossing``           437     0.010      0.004    0.003   0.017    0.0%
combinational                        ``u_config_crossing``           105     0.001      0.002    0.001   0.004    0.0%
combinational                        ``u_register_file``             246     0.001      0.001    0.001   0.003    0.0%
combinational                        top                              22     0.001      0.002    0.000   0.003    0.0%
combinational                        ``u_cfg_reset``                   7     0.000      0.000    0.000   0.000    0.0%
combinational                        ``u_core_reset``                  7     0.000      0.000    0.000   0.000    0.0%
combinational                        all                           84328     7.548      6.261    0.206  14.015   30.7%
repair buffers, ports                                                841     0.081      0.351    0.001   0.433    0.9%
repair buffers, resizer                                             5392     0.660      3.273    0.013   3.946    8.6%
hold buffers                                                       11584     0.427      0.291    0.001   0.718    1.6%
tie cells                                                            311     0.000      0.000    0.000   0.000    0.0%
fill, tap and decap                                               183266     0.000      0.000    0.000   0.000    0.0%
standard cells                                                    303630    27.526     17.888    0.273  45.687  100.0%
SRAM fakeram7_256x32                                                   1     2.960      0.000    0.129   3.090
SRAM fakeram7_64x256                                                   6    17.770      0.262    0.773  18.805
SRAM fakeram_256x128                                                   2     5.933      0.041    0.258   6.232
===================================  ===========================  ======  ========  =========  =======  ======  ======

The script's check against report.json::

    SRAM macros: 28.127 mW from Liberty, 53.127 mW in report.json, so 25.000 mW of fixed figures
    Standard cells: 45.687 mW here, 45.687 mW as power_mw less macro_power_mw
    Difference -0.000% (limit 0.5%)

Against release 1.0
-------------------

==================================  ==========  ==========  ========
Group (mW)                          1.0         1.1         Change
==================================  ==========  ==========  ========
clock tree buffers, loads, leaves   13.640      5.963       -7.677
and below kept gates
SRAM clock buffers                  0.206       0.219       +0.013
clock gates (kept and copies)       4.648       4.565       -0.083
registers                           16.589      15.828      -0.761
combinational                       17.654      14.015      -3.639
repair buffers, ports and resizer   1.984       4.379       +2.395
hold buffers                        0.344       0.718       +0.374
standard cells                      55.065      45.687      -9.378
==================================  ==========  ==========  ========

The clock tree above the gates gives the largest part: 928 tree buffers and
735 dummy loads (12.31 mW) became 683 tree buffers and no loads (4.58 mW),
and the 1,122 buffers below the 26 kept gates draw 0.44 mW, because those
gates are enabled in 1.7% to 20.6% of the cycles. Combinational power fell
by 3.64 mW with 11,059 fewer synthesized cells. The resizer's buffers grew
from 2,180 to 5,392 cells (+2.41 mW); which stage added them is not broken
down here. The hold buffers grew from 2,925 to 11,584 (+0.37 mW), 8,816 of
them from the clock-tree stage's hold repair, where the kept gates' subtrees
spread the clock arrivals (135.7 ps over the registers and SRAMs at SS, 76.5
ps in 1.0).
The output data and spare registers of the streamer, now behind their own
gate (duty 0.610), fell from 1.905 to 1.384 mW.

Leakage of the standard cells is 0.273 mW (0.305 in 1.0), with 16.1% of the
cells SLVT (19.5% in 1.0).

Clock gate enable duty
----------------------

::

    Clock gate enable duty by unit (ENA static probability, workload activity)
    
    Unit                        Kept  Copies  No value  Mean duty           Range  Registers  Registers mW  Gates mW
    --------------------------  ----  ------  --------  ---------  --------------  ---------  ------------  --------
    u_record_decoder              12       0         0      0.040  0.017 to 0.054       1804         0.297     0.007
    u_triangle_setup               5       0         0      0.047  0.046 to 0.047       2054         0.269     0.003
    u_block_gather                 9      90         0      0.608  0.047 to 0.659       2823         1.654     0.431
    u_cluster_streamer             0     158         0      0.610  0.610 to 0.610       1027         1.273     0.512
    u_cluster_packer               0     172         0      0.994  0.994 to 0.994       2088         3.130     1.102
    u_gather_gate                  0     115         0      0.994  0.994 to 0.994        447         0.774     0.412
    g_lane_gate[0].u_lane_gate     0     111         0      0.994  0.994 to 0.994        726         1.451     0.486
    g_lane_gate[2].u_lane_gate     0     105         0      0.994  0.994 to 0.994        726         1.439     0.473
    g_lane_gate[1].u_lane_gate     0      99         0      0.994  0.994 to 0.994        726         1.425     0.456
    g_lane_gate[3].u_lane_gate     0     100         0      0.994  0.994 to 0.994        726         1.440     0.461
    u_triangle_assembler           0      23         0      0.994  0.994 to 0.994        331         0.605     0.158
    u_crack_fixer                  0      12         0      0.994  0.994 to 0.994        124         0.216     0.064

::

    Clock gates without an ENA value in the activity: 0 of 1011
    Registers behind clock gates: 13602 of 14927, 13.974 of 15.828 mW
    
    Registers behind no clock gate
    
    Unit                Registers     mW
    ------------------  ---------  -----
    u_triangle_setup          481  0.727
    u_record_decoder          365  0.573
    u_cluster_packer          132  0.202
    u_status_crossing         147  0.125
    u_cluster_streamer         73  0.111
    u_block_gather             32  0.057
    u_config_crossing          36  0.032
    u_register_file            47  0.015
    u_core_reset                5  0.007
    top                         2  0.003
    u_cfg_reset                 5  0.002
    
    Standard-cell power agrees with report.json within 0.5%

The full per-gate table is printed by ``make power-breakdown`` after a whole
``signoff`` run.
