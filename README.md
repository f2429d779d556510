# mtp: micro-triangle packer

`mtp` is the micro-triangle packer of a ray-tracing GPU's geometry unit. It
takes base triangles and 64-byte displacement blocks from the L2 fabric on a
256-bit AXI4-Stream, subdivides each triangle on a barycentric grid by exact
forward differencing (levels 0 to 5), displaces every vertex along its
interpolated direction, drops the odd edge vertices that face a coarser
neighbor so that no crack opens, and packs the result into clusters of at most
64 vertices and 64 triangles on a 512-bit AXI4-Stream to the BVH builder. It is
one flat ASAP7 block with nine SRAM macros, timed at 909 ps (1.1 GHz) at SS,
0.63 V, 100 C.

![Final layout, cells colored by unit](runs/final.png)

**The block is not signed off.** Release 1.1 is back-end run 9
(runs/2026-12-22-backend-9.rst): the RTL with three new clock gates and a
clock tree that keeps its low-duty gates above their own subtrees, taken
from synthesis to GDS by `make signoff` at 8 threads. Its standard cells
draw 45.69 mW on the sustained workload at TT, against 55.06 mW in release
1.0 and the 47.0 mW aimed at. `signoff` on its GDS passes every check but
two: setup +12.7 ps at SS, hold +3.3 ps at FF, no slew, capacitance or
router miss, DRC and LVS clean, and gatesim bit-exact on the final netlist.
clocks fails on port skew: 191 of the 822 port registers of `clk` lie more
than 45.45 ps from the mean clock arrival at SS (worst +57.6 ps, the input
stream's registers), a miss of this release that stands in
`signoff/pending`. rtl stays open as a fault of the check, as in 1.0. The
figures below come from run 9's whole `signoff` run with `--record`, made at
da9510b, unless marked 1.0.

Back-end run 10 (runs/2026-12-23-backend-10.rst), made after the release at
570dd3f, took run 9's routed database through an ECO that moves the clock
buffers above the late port registers to a faster flavor. It passes port
skew at every corner (45.0 ps at FF against 45.45 ps) but misses setup at SS
by 1.0 ps on one input path, so its `signoff` run ends in SIGNOFF FAIL. The
cause of that miss is fixed in bf404de, which has not run yet.

Back-end run 11 (runs/2026-12-23-backend-11.rst) rebuilt release 1.1's RTL
from an empty build folder with the scripts of 1fffc95. Its tree stage
keeps the SRAM clock copies off the trunk nets, and its ECO reads the
extracted wires ahead of the constraints. Its `signoff` run, on the pending
list of 30f41a4, ends in SIGNOFF OPEN with only rtl open: port skew passes
at every corner (39.8 ps at SS, 39.3 ps at FF), setup is +20.4 ps at SS,
hold +3.8 ps at FF, and `cell_power_mw` 45.55 mW. A `make signoff` of
152159b on run 11's build folder, with every stage current, gave the same
verdict with every own check passing (33 min). Run 11 is not a release.
The views, the integration guide and runs/signoff.csv remain run 9's.

## After release 1.1

Back-end run 10 changes only the ECO stage. Its swap search finds the
registers that the stream, scan and reset ports reach through logic, and
moves the buffers on their clock paths to a faster flavor, nearest the
register first, until each lies within 40 ps of the mean clock latency at
both corners (flow/port_clocks.tcl). The final stage reports the offsets
again. Run 9's worst port register (`u_record_decoder/beat_data[73]`) was
late because one tree net, `clknet_3_2_0_clk_regs`, carries 111 um of wire
to eight loads with the west branch at its far end: 90.7 ps at SS and 74.8
ps at FF into `clkbuf_5_10_0_clk_regs`, against about 25 and 17 ps for the
other stages. Rows T5 to T7 of doc/design_review.rst review the step.

| Figure | Run 9 (release 1.1) | Run 10 | Run 11 |
|---|---|---|---|
| Port registers from the mean, SS and FF | 57.6 and 56.5 ps (miss) | 24.2 and 45.0 ps | 39.8 and 39.3 ps |
| Setup at SS | +12.7 ps | -1.0 ps, `s_axis_tuser[1]` to `u_record_decoder/s_axis_tready` (miss) | +20.4 ps |
| Hold at FF and TT | +3.3 and +7.8 ps | +3.8 and +13.1 ps | +3.8 and +8.7 ps |
| Clock skew (signoff) | 102.4 ps | 94.8 ps | 95.4 ps |
| `cell_power_mw` | 45.69 mW | 45.74 mW | 45.55 mW |
| Hold buffers | 11,584 | 11,590 | 8,968 |
| Verdict | OPEN (port skew and rtl listed) | FAIL (setup) | OPEN (rtl listed) |

Run 11 moves the fix into the tree stage. The tree builder balances the
tree before the SRAM clock pins are hung on it, and run 9's stage then put
four SRAM clock copies on `clknet_3_2_0_clk_regs`, doubling its loads. Now
the copies that share a trunk net hang on a copy of that net's driver
(`separate_sram_branches` in flow/macro_clocks.tcl), so the trunk keeps the
tree builder's loads. On the routed wires the port registers then lay
within 44.1 ps (SS) and 39.2 ps (FF) of the mean before the ECO, which
needed a single flavor swap. The same run showed that the ECO's router can
stop on a pin without access (DRT-1231) on a net that the repair did not
touch. The ECO then runs the repair again with that net rerouted.

The setup miss comes from the flow, not from the swaps alone. The
constraints take the register nearest the mean clock arrival as the ports'
reference pin, on the wires that the session holds when it reads them. The
ECO read them ahead of the extracted wires, took another register than
sign-off and saw +11.3 ps on the path. Since bf404de its search and repair
sessions read the wires first, which shows -0.5 ps on the swapped database.
The fix of the wire itself belongs in the clock-tree stage, which needs a
full run from the tree on (about 6 h 30 min).

## Release 1.1

Release 1.1 cuts the standard-cell power on the sustained workload by 17%,
in the same outline, pins, clock, latency and rates. Against 1.0.1 it
changes:

- Standard-cell power (`cell_power_mw`, `power_mw` less `macro_power_mw`) is
  45.69 mW against 55.06 mW, within the goal of at most 47.0 mW in
  `signoff/mtp.toml`; total power is 98.81 mW against 108.22 mW. The clock
  tree above the gates draws 5.96 mW against 13.64 mW, combinational logic
  14.02 mW against 17.65 mW and the registers 15.83 mW against 16.59 mW
  (runs/2026-12-23-power-breakdown-1.1.rst, by flow/power_breakdown.py,
  which `make signoff` runs after the whole `signoff` run).
- The clock tree is built without dummy loads. The 26 clock gates that are
  enabled in 1.7% to 20.6% of the workload's cycles stay above their own
  subtrees, and the other 11 are copied to the leaves as before. The
  ungated registers of a leaf are split into groups at most 40 um wide,
  each behind a buffer sized for it, and leaf buffers that drive only gate
  copies and such buffers are BUFx4f.
- After the tree's setup repair, a register that captures a path within the
  10 ps margin gets a buffer in front of its clock pin when the paths that
  it launches have room (flow/useful_skew.tcl); six clock pins of triangle
  setup in run 9. Reviewed as rows T3 and T4 of doc/design_review.rst.
- Three new clock gates in the RTL: the streamer's spare and output data
  registers (1,027 bits, enabled in 61% of the cycles) and the decoder's 64
  end-of-batch flags. The locked testbench, the vectors and the model's
  outputs are unchanged, and the output data register now holds its last
  beat while `m_axis_tvalid` is low.
- Global placement is timing-driven, and the repair after it may use SLVT.
- Every signal pin is placed from flow/pin_map.tsv, written by
  `make pin-map` from release 1.0's final database, and the floorplan check
  holds every pin to it.
- The ECO runs in five OpenROAD sessions (extraction, flavor swap search,
  swaps on the routed database, repair, detailed routing), because in one
  session it crashed five times after flavor swaps inside the incremental
  global route. It now splits synthesis's tie nets, which reached up to 144
  buffers and 490 ps of slew on routed wires, into one tie a load.

Missed or worse in 1.1, each listed:

- Port skew (above). The timing views carry each register's own clock
  arrival, and every port group of the views check meets its budget at SS
  and FF. Back-end run 10 passes it, and misses setup instead (above), so
  `signoff/pending` now lists that run's setup miss.
- Clock skew over the registers and SRAMs is 135.7 ps at SS (clock report)
  and 102.4 ps in `signoff`, against 76.5 ps in 1.0 and 60 ps aimed at, and
  the tree stage's hold repair added 8,816 buffers: 11,584 hold buffers in
  all, against 2,925 in 1.0 and well under 3,000 aimed at. They draw 0.72
  mW.
- Port registers are not left out of the useful skew (review row T4, open).
  Since run 10 the ECO pulls any late one back.
- One `make signoff` from a clean checkout takes about 8 h at 8 threads
  (global placement 41 min, global route 1 h 40 min, detailed route 2 h 4
  min, ECO 1 h 31 min), beyond one session. Run 9 was made as one clone
  moved forward between attempts, each stage kept only while its inputs'
  content was unchanged (the run record says which commit each stage ran
  at). `make ci` takes about 70 minutes, mostly the placer's two
  single-thread net reweights.

## Release 1.0.1

Release 1.0.1 is the commit tagged `v1.0.1`. It keeps release 1.0's layout:
no stage from synthesis to GDS changes, so the GDS, the netlist and every
sign-off figure of run 6 are those of 1.0. Against 1.0 it changes:

- The timing models carry the block's derates. write_timing_model leaves
  them out, and 1.0's models were up to 67.6 ps more optimistic than the
  flat netlist. Each model is now moved, port by port, to the flat
  netlist's slack; no port group is more than 0.5 ps more optimistic at SS
  or FF, in setup or hold. The model's comment gives the early and late
  arrival at the reference register from which the budgets count, and the
  chip's own 5% cell derate applies to the models' delay arcs
  (doc/integration.rst, Port budgets).
- The views check times each model at its corner against the flat netlist,
  fails on more than 5 ps of optimism, and is seen failing on the nominal
  model, whose arcs are 1.0's.
- Mode shift holds the scan flip-flops' SE pins rather than `scan_en`,
  because the stock clock gate view passes no rising edge once its SE pin is
  held high, and 19,216 endpoints went unclocked in 1.0's views. Read from
  the views, mode shift now times every endpoint and gives sign-off's
  figures within 0.4 ps. `scan_en` is timed to the clock gates in shift
  with its 4 ns budget, which is now the worst shift setup (+3583.0 ps).
- rtl was tried with the 26 registers that synthesis removes listed as
  retimed, on the stitched and final databases: the same 745 registers
  failed, so the entry is not kept (runs/2026-12-21-rtl-stages.rst).
- The drc check ran on two further draws of 124 windows, clean, so the
  deck has now seen 261 of the die's 620 windows
  (runs/2026-12-21-drc-seeds.rst).
- runs/signoff.csv is renewed by a whole `signoff` run with `--record`:
  mode shift now times 69,611 endpoints (67,790 before), and the cell
  count, cell area and wire length are run 6's own.

Open in 1.0.1, as in 1.0: rtl (a fault of the check), the clock skew aim
and the router's memory (see Status). The record of the views is
runs/2026-12-21-views-1.0.1.rst.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its figures come from back-end run 6
(runs/2026-12-21-backend-6.rst): the RTL of 5dcfe82 and the stage scripts
that this commit keeps, run at 8 threads. `make views` writes the hand-off
views of that run into `build/flow/views/`:

| File | View |
|---|---|
| `mtp.gds` | layout, cells kept as instances, SRAMs as abstracts |
| `mtp.lef` | abstract, with the keep-out open on M1 to M4 and the M8 and M9 supply pins |
| `mtp_SS.lib`, `mtp_FF.lib` | timing models in mode func with `scan_en` low, one corner per session |
| `mtp.v`, `mtp_lvs.v` | netlist for simulation, and with fill and physical cells for LVS |
| `mtp.spef` | extracted parasitics |
| `mtp_func.sdc`, `mtp_shift.sdc` | constraints of each mode |

doc/integration.rst tells the integrator how to place, power, clock and time
the block, and runs/2026-12-21-views-6.rst records the views read back as an
integrator would. The block is released with rtl open, as above.

## Targets and results

Timing figures rest on the typical-only SRAM views, so they are estimates.
"signoff, run 9" is the whole `signoff` run with `--record` on the GDS of
back-end run 9, release 1.1's run (runs/2026-12-22-backend-9.rst); "run 6"
is release 1.0's (runs/2026-12-21-backend-6.rst).

| Target | Specification | Result, release 1.1 | Release 1.0 | Source |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C | 909 ps (1.1 GHz), 27 ps uncertainty, 5% OCV | worst slack +12.7 ps; +111.7 ps at TT, +147.1 ps at FF | +5.8 ps | signoff, run 9 |
| Hold at FF and TT | 8 ps uncertainty | worst slack +3.3 ps at FF, +7.8 ps at TT, +11.3 ps at SS | +4.2 ps at FF | signoff, run 9 |
| Slew and capacitance | Liberty's limits | no pin over; worst slew 303.3 ps of 320 at SS, worst load 14.83 fF of 23.04 | no pin over | signoff, run 9 |
| Clock tree | clock-pin slew 60 ps at TT, port registers within 45.45 ps of the mean | 36.6 ps at TT; port registers up to 57.6 ps from the mean at SS, 191 of 822 over (missed, pending) | 58.8 ps; 25.9 ps | signoff, run 9 |
| Clock skew and hold buffers | 60 ps at SS, well under 3,000 hold buffers (own aims) | 102.4 ps in signoff, 135.7 ps over registers and SRAMs in the clock report (missed); 11,584 hold buffers (missed) | 76.5 ps; 2,925 | signoff and clock report, run 9 |
| Standard-cell power | at most 47.0 mW on the sustained workload at TT (goal of release 1.1) | 45.69 mW | 55.07 mW | signoff, run 9 |
| Power | estimate on the sustained workload | 98.81 mW at TT, of which SRAMs 53.13 mW (Liberty 28.13 and the specification's 25) | 108.22 mW | signoff, run 9 |
| Cells | at most 150,000 synthesized (1.5 times the limits' 100,000) | 108,477 after synthesis, 120,364 placed | 110,351; 119,984 | signoff, run 9 |
| SLVT share | at most 25% of cells | 16.1% (19,292 of 120,046 cells) on the final database | 19.5% | floorplan check, run 9, 6_final |
| Outline | die 58,380 to 58,620 um2, 1.6:1 at 47% starting utilization | die 306.018 x 191.160 um (58,498 um2, 1.601:1), 46.88% | same die, 47.07% | floorplan check, run 9 |
| Keep-out | 24 x 24 um, no cells, no M1 to M4 | no cell, row or M1 to M4 wire inside | same | floorplan check, run 9, 6_final |
| Pins, macros | pins by edge and at release 1.0's positions, macros turned as planned, stacked SRAMs apart | 894 pins on their edges and on the pin map, 9 macros as planned, 0.048 um between stacked SRAMs | same | floorplan check, run 9 |
| Routing | signals M1 to M7, power on M8 and M9; clean | M2 to M7, 800,487 um, no violation, no open, no short | 857,273 um | signoff, run 9 |
| DRC, LVS | the kit's deck clean, LVS clean | DRC deck clean (258 rules) on the 124 of 620 windows that the check draws; LVS clean | same; 261 of 620 windows over three draws | signoff, run 9 |
| Static IR drop | 3% per rail | 0.80% on VDD, 1.13% on VSS, at the workload's power, fed over the M9 pins | 0.85%, 0.74% | signoff, run 9 |
| Level-3 block rate | at most 12 cycles a block | 12.000 | 12.000 | signoff bench, run 9 |
| Small-triangle rate | at most 4 cycles a triangle | 3.929 | 3.929 | signoff bench, run 9 |
| Long and short clusters alternating | at most 16 cycles a pair (own goal) | 15.000 | 15.000 | signoff bench, run 9 |
| Latency | at most 12 cycles per lane group | 12 worst, over 9 cases | 12 | latency check, run 9 |
| Bit-exact clusters | every beat equal to the model's | every bench run, sustained workload included, on the RTL and on the synthesized and final netlists (gatesim, 24 of 24) | same | signoff, run 9 |
| Status age | 13 `cfg_clk` cycles at most | at most 12 cycles and one `clk` cycle (48.9 ns) by derivation; every count read in traffic checked | same | specification, Status age; bench |
| Four-state reset | no control output unknown after a reset | 0 unknown in 1,654 edges | same | four-state check, run 9 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30, 19 of 20; mutant 23 proved harmless | same | signoff mutants and formal check, run 9 |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.3% of branches, no exclusion | same | signoff, run 9 |
| Netlist | equal to the synthesized one and to the RTL | equiv, gatesim, size and structure pass; rtl open (745 registers differ, all outputs equal) | same | signoff, run 9 |
| Scan | 16 chains, full scan | 14,927 scan flip-flops in 16 chains; the shift simulation passed 256 bits through every chain of the final netlist, and failed on a broken one (260 errors) | same | scan check, run 9, 6_final |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC of each mode | written and read back by `make views` on run 9's final database; every port group meets its budget at SS and FF, none more than 0.5 ps more optimistic than the flat netlist | same | views check, run 9 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass (lock not applicable in the clone), record 19 of 19; rtl (a fault of the check) and clocks (port skew, a miss of 1.1) open and pending; the project's own checks pass except that `make signoff` stopped at the sign-off step before the pending row was added | SIGNOFF OPEN (rtl) | `signoff run` at 6814eb0 on run 9's GDS |

## Status

Figures come from back-end run 9 (runs/2026-12-22-backend-9.rst), release
1.1's run, and the whole `signoff` run on its GDS, unless marked as release
1.0's run 6, as back-end run 10 (570dd3f, runs/2026-12-23-backend-10.rst) or
as back-end run 11 (1fffc95, runs/2026-12-23-backend-11.rst). The stage
scripts of this commit are run 11's.
Earlier runs are in runs/README.rst. The CI figures come from the clean-clone rehearsals of
3bc2ff9, e11aedd and ec473d4 (runs/2026-12-21-ci.rst).

Closed:

- The specification, interface description and design review table, with
  every width and number format, the record and cluster formats, the
  pipeline and latency, the floorplan, the derived sizes, the status age and
  the RTL freeze (at 5dcfe82, die 306.018 x 191.160 um, core 303.858 x
  189.000 um, 47% starting utilization).
- The reference model, the bench vectors and the RTL of every unit at full
  size (`LANES` = 4), with the nine macros under their planned names.
- The testbench: 12 runs, all passing, with both throughput figures, the
  status age checks and the first `s_axis_tready` after every reset; the
  latency and four-state checks.
- The flow from synthesis to GDS, with the ECO stage in the chain, in one
  `make signoff` from an empty build folder: about 3 h 47 min at 8 threads
  for back-end run 6 (by parts, 2026-12-21, on this project's 15-core,
  47 GB machine), and 3 h 12 min 51 s at a peak of 40.2 GB in one process
  for the release run of 108420c (2026-12-21, on the release run's
  machine), whose report equals run 6's in every figure. The last
  `make signoff` of release 1.0 (8a02658, 30 min with every stage current,
  peak 12.9 GB) ended in SIGNOFF OPEN with only rtl open. Release 1.1's
  `make signoff` needed about 8 h from an empty folder (run 9). Run 11's
  took 5 h 34 min at a peak of 38.7 GB on the machine of that run, 43 minutes
  of which went to an ECO attempt that stopped on DRT-1231.
- Timing on the extracted wires: setup, hold, slew and capacitance met at
  every corner in both modes. A slew margin of 30% and a port hold margin at
  the global route, and one flavor swap in the ECO, closed the misses of
  run 4 (setup -10.5 ps, hold -3.6 ps, 11 slew pins) without rerouting.
- Clock tree: one tree, the 26 low-duty gates above their own subtrees and
  the other gates at its leaves, the SRAMs three stages above their leaf and
  the far leaf buffers moved; clock-pin slew 36.6 ps at TT (run 9).
- Routing: a gap of one M4 pitch between stacked SRAMs cleared the last
  violations; run 6 routed clean in 1 h 28 min at 8 threads, on a machine
  that runs the router's passes in about half the time of run 3's (3 h 23
  min).
- Power grid: the flow's estimate and `signoff`'s figure are reconciled in
  runs/2026-12-21-power-grid.rst; `signoff` gives 0.80% and 1.13% (run 9).
- Standard-cell power 45.69 mW on the workload, the goal of release 1.1
  (runs/2026-12-23-power-breakdown-1.1.rst).
- Mutants: mutant 23 is proved to change no index row write under the
  packer's input protocol (tests/formal, `make check-formal`), and its
  proof fails on a packer with a weakened stall.
- Hand-off views and their check as an integrator would read them, from
  run 9; the integration guide's timing figures are run 9's. Since release
  1.0.1 the models match the flat netlist port by port, and mode shift is
  timed from the views.
- CI: `make ci` passed on a clean clone of 3bc2ff9 in 14 minutes 52
  seconds at 8 threads, beside a `make signoff` and two drc runs, on
  e11aedd in 12 minutes 49 seconds and on ec473d4 in 16.5 minutes
  (runs/2026-12-21-ci.rst). With the timing-driven placement it takes about
  70 minutes (4,265 s on the CI of 144e0ba); a clean-clone rehearsal of
  9e628e8 passed (ci: 9 passed) in 64 minutes beside a whole `signoff` run.

Open (each failing `signoff` item stands in `signoff/pending`):

- rtl: 745 registers' next states differ from the RTL on the final
  database, while all outputs are equal and equiv passes; the check passes
  on run 6's placed database and fails with the same 745 registers on its
  scan-stitched one, and scan stitching
  rewires only SI and scan_out (runs/2026-12-21-rtl-stages.rst). It is
  listed as a fault of the check, with rtl on the placed database, equiv and
  gatesim standing in. Listing the 26 registers that synthesis removes as
  retimed left the same 745 on the stitched and final databases. Retried
  with signoff 1.6d on run 11's stitched and final databases, it fails with
  the same 745.
- Port skew of release 1.1: 191 of 822 port registers of `clk` more than
  45.45 ps from the mean clock arrival at SS, worst +57.6 ps on the input
  stream's registers (runs/2026-12-22-backend-9.rst, Sign-off). Run 11
  passes it at every corner (39.8 ps at SS, 39.3 ps at FF), but is not a
  release yet: its views, the integration guide's figures, runs/signoff.csv
  and a tag are still to come from one `make signoff` of the release commit.
- Clock skew: 95.4 ps in `signoff` and 136.5 ps over the registers and
  SRAMs in the clock report at SS (run 11), against the 60 ps aimed at (an
  own aim); 8,968 hold buffers (11,584 in run 9) against well under 3,000
  aimed at.
- The router's peak memory is 39.0 GB in detailed routing and 38.7 GB in the
  ECO's reroute of 322 nets (run 9), and 38.7 GB and 38.3 GB in run 11,
  against the 32 GB aimed at.
- The plan's size was 50,000 cells; the design has about 110,000. The
  specification is corrected, and `LANES` = 4 is the only count that meets
  both rates (runs/2026-12-20-sizing.rst).

Known weaknesses, found by the checks and by reading:

- Four mutants survive the bench (the check passes with them). Mutant 6
  (bit 5 of the limit clamp compare stuck at 1) changes no output, which all
  128 input values show. Mutant 95 (block gather reading rows early)
  changes only the cycle of single refused input beats and the internal
  latency, which the latency check catches and no specified figure holds
  (runs/2026-12-21-mutants.rst). For mutant 23 the formal check proves that
  it changes no index row write for inputs that keep the packer's protocol
  and a streamer whose row count rises only at a handoff; that the gather and
  assembler keep the protocol is not proved. Mutant 107 (``header_early``
  never cleared by a close) changes a cluster's header only when a closing
  lane group reaches compaction while the header register still waits for
  the index RAM pair to change owner. The back-half unit bench's
  `header_wait` case reaches that and fails with the mutant at 4 and 3 lanes
  (not at 5), but runs of the whole block with about 4 million cluster
  closes never reached it, so whether the block's front end can is not
  known (runs/2026-12-24-packer-swap.rst).
- The status age checks cannot reach the 52 ns bound in simulation, because
  the synchronizers' late resolution is not modelled, and TRIANGLE_COUNT's
  age is bounded only loosely from the ports.
- The setup slack at SS is only +12.7 ps in release 1.1 (+20.4 ps in run
  11, +5.8 ps in 1.0), a known risk of the requirements.
- The detailed router's first pass leaves about 35,000 violations, two
  thirds of them end-of-line keep-outs on M2 at the cell pins, so pin access
  in the densest rows, not the cell count, sets its time.
- At the flow's default activity the static drop is 3.94% on VDD and 3.95%
  on VSS at SS in back-end run 11, over the 3% limit. At the workload's
  activity `signoff` gives 0.80% and 1.13% in run 9.
- The SRAMs are empty in the GDS (their views are abstracts), so the DRC
  deck cannot see their insides.
- The timing models give an output one clock-to-output arc for setup and
  hold, so the outputs' setup comes out up to 84.8 ps more pessimistic than
  the flat netlist at SS. The models match the flat netlist at the
  sign-off drivers and loads, and checks that ignore the input slew cannot
  follow a much slower driver.
- The drc check has run the deck on 261 of the die's 620 windows over three
  draws; the others have not been checked.
- The ECO's detailed route takes up every worker region of the block in
  each pass: 322 nets took 56 minutes in run 9. In run 11 it stopped once on
  a pin without access (DRT-1231) on a scan-enable net that the repair had
  not touched; the ECO now repeats the repair with that net rerouted, which
  routed clean, but why the pin lost its access was not found. Its crash after flavor
  swaps inside the incremental global route was avoided by separate
  sessions and no jemalloc, not traced to its cause.
- The floorplan does not split tie nets; the ECO does, after routing.
- The front-half unit bench in tests/unit is a development bench that
  `make` does not run.

## Using the repository

The test command is `make ci`, which `.ci/run` calls.

| Command | What it does |
|---|---|
| `make ci` | the model checks, synthesis, the flow through global placement and `signoff --early` on the global-placed database, with the function checks (`signoff` on lock, design, bench, coverage and mutants, then the latency, sustained, back-half unit and four-state checks and the mutant 23 proof) beside the whole chain, the power grid's checks beside scan swap and global placement, and the checks of global placement and the floorplan beside the early sign-off |
| `make signoff` | every stage from synthesis through the ECO to GDS, then the whole `signoff` run beside the hand-off views, the floorplan check and the scan shift simulation on the final database and netlist, the scan simulation on a broken chain (which must fail), the latency, sustained, back-half unit and four-state checks and the mutant 23 proof |
| `make model` | the reference model's self-test, and the check that the committed vectors are current |
| `make bench` | builds the testbench with Verilator and runs its 12 runs |
| `make signoff-fn` | `signoff run` on lock, design, bench, coverage and mutants |
| `make check-latency`, `make check-reset-x` | the 12-cycle latency of every lane group, and the four-state reset simulation (Icarus) |
| `make check-sustained` | one batch of 100,000 triangles of levels 1 and 2 for each of three draws, with both streams always ready: every cluster equal to the model's, and `s_axis_tready` high from the first descriptor to the last block |
| `make check-back` | the back-half unit bench (crack fixer, assembler, packer and streamer) at 4, 3 and 5 lanes against the model's vectors, with its ring, bank and latency checks |
| `make check-formal` | the proof (SymbiYosys) that mutant 23 changes no index row write, and its runs on a copy with a weakened stall, which must fail |
| `make synth`, `make floorplan`, `make global-place`, `make place` | the flow stages into `build/flow/` |
| `make check-pdn`, `make check-global-place` | the supply checks of the power grid, and the constraint, supply and macro checks of global placement, each on its saved database (`make floorplan`, `make global-place` and `make place` run them too) |
| `make stitch`, `make cts`, `make global-route`, `make route`, `make eco`, `make final`, `make gds` | the stages after placement: scan stitching, the clock tree with its useful skew, global and detailed routing, the ECO on the extracted wires (flavor swaps for the port registers' clock and for timing, tie splitting, repair and reroute, each in a session of its own), fill and the final database, and the GDS |
| `make power-breakdown` | standard-cell power by group and unit, and the clock gates' enable duty, from the whole `signoff` run's power check |
| `make pin-map` | writes flow/pin_map.tsv from the final database; meant for release 1.0's only |
| `make views` | the hand-off views in `build/flow/views/` (GDS, abstract LEF, Liberty at SS and FF in mode func, the netlists for simulation and LVS, SPEF, the SDC of each mode), then their check as an integrator would read them (doc/integration.rst) |
| `make clock-report CHECK_STAGE=...` | the clock arrivals, skew, gate offsets and hold buffers of a stage database |
| `make check-floorplan` | the floorplan and scan-target check on the placed database (`CHECK_STAGE=6_final` for the final one), and its run on a damaged copy, which must fail |
| `make check-scan`, `make check-scan-broken` | the scan shift simulation through every chain of the final netlist, and its run on a broken chain, which must fail |
| `make early` | `signoff run --early` on the placed database |
| `make picture`, `make picture-final` | the layout pictures of the placed and the final database |

`build/` holds every result and is never committed. A stage is rebuilt when
the hash of its inputs changes, not their dates. All runs use 8 threads
unless `NUM_CORES` is given, and repeat exactly at a fixed thread count.
The stages of back-end run 9 (release 1.1) took, at 8 threads: synthesis
6 minutes, floorplan to PDN 1, scan swap and the timing-driven global
placement 41, detailed placement with its checks 15, scan stitching 7, the
clock tree 14, global routing 1 h 40 min, detailed routing 2 h 4 min at a
peak of 39.0 GB, the ECO 1 h 31 min (its reroute peaks at 38.7 GB), the
final stage and the GDS 2, and the views, own checks and whole `signoff`
run 55 (`-j 8`). One `make signoff` from a clean checkout therefore takes
about 8 h. Do not run it beside another routing run: each router needs up
to 40 GB.

The project needs these tools, all installed on the machine and checked by
`.ci/run`: `signoff`, the sign-off command, whose verdict is the project's
sign-off; OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform; Yosys
with `read_slang`; SymbiYosys with Yices; Verilator; Icarus Verilog; KLayout's
Python module; Python 3.
Detailed routing and the ECO's reroute also need Debian's jemalloc
(`/lib/x86_64-linux-gnu/libjemalloc.so.2`), which CI does not use.

## Documents

- `doc/specification.rst`: the function, number formats, architecture,
  pipeline, memories, clocking, floorplan, derived sizes and the RTL freeze.
- `doc/interface.rst`: ports, streams, registers, resets and shared resources.
- `doc/integration.rst`: the integration guide, with the views, outline and
  pins, power connection, clocks, keep-out, scan and timing models.
- `doc/design_review.rst`: the review of the plan and the test or run that
  covers each case.
- `runs/README.rst`: the table of runs, with one record for each run that
  decided something.
