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

**The block is not signed off.** Release 1.2 is back-end run 12
(runs/2026-12-24-backend-12.rst), taken from synthesis to GDS at 8 threads
and signed off by one `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` of
b67a5a6 in that run's clone. Its `signoff` run ends in SIGNOFF OPEN with only
rtl open, a fault of the check listed in `signoff/pending`: setup +22.9 ps at
SS, hold +3.4 ps at FF, port registers within 36.2 ps of the mean clock
arrival, no slew, capacitance or router miss, DRC and LVS clean, gatesim
bit-exact on the final netlist, and 45.26 mW of standard-cell power on the
workload. Every own check passed in the same `make signoff`. The figures
below come from that run unless marked otherwise. The stage scripts of this
commit are b67a5a6's.

## Release 1.2

Release 1.2 is the commit tagged `v1.2`. It mends two faults of release
1.1, in the same outline, pins, clock and rates. Release 1.1 is the commit
tagged `v1.1`.

- Small triangles of mixed levels go through at one every 4 cycles. In
  release 1.1 almost every cluster moved to the other bank with an
  always-ready sink, and the bank swap waited for both cluster RAM pairs
  while the next cluster's third lane group was held, so triangle setup lost
  a cycle now and then, and `s_axis_tready` fell after 16,192 to 58,871
  triangles of a long batch. Each RAM pair now changes owner on its own once
  its old rows are written and the streamer has emptied its bank, and the
  ring estimates count the row that the swap writes. `make check-sustained`
  runs three batches of 100,000 triangles of levels 1 and 2 with no stall
  request and `s_axis_tready` high throughout, and the locked bench gives
  `small_triangle_cycles` 4.000 and `alternating_pair_cycles` 14.000
  (runs/2026-12-24-packer-swap.rst). Review rows U1 and U2 of
  doc/design_review.rst cover the change.
- The status age and limit bounds of the interface description hold on the
  layout. The constraints bound the path from each request and acknowledge
  flip-flop of both crossings to the first stage of its synchronizer to
  182 ps, half of Tf - 4 Tc, and the final stage reports the four paths. In
  run 12 they have 55.0 to 66.2 ps of slack at SS and 117.2 to 121.6 ps at
  FF.
- The interface description and the specification close the gaps that a
  driver or testbench writer had to guess at, and correct the statements
  that the block did not keep.
- The flow's ECO legalizes a clock leaf buffer that it moves, and reruns its
  repair and route when the router stops on a pin without access (DRT-1231),
  which happened once in run 11 and once in run 12. The tree stage keeps the
  SRAM clock copies off the register tree's trunk nets, which took the port
  registers from 57.6 ps (release 1.1, a miss) to 36.2 ps.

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
  and FF. Release 1.2 passes it.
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
"signoff, run 12" is the whole `signoff` run with `--record` on the GDS of
back-end run 12, release 1.2's run (runs/2026-12-24-backend-12.rst); "run 9"
is release 1.1's (runs/2026-12-22-backend-9.rst).

| Target | Specification | Result, release 1.2 | Release 1.1 | Source |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C | 909 ps (1.1 GHz), 27 ps uncertainty, 5% OCV | worst slack +22.9 ps; +95.4 ps at TT, +117.2 ps at FF | +12.7 ps | signoff, run 12 |
| Hold at FF and TT | 8 ps uncertainty | worst slack +3.4 ps at FF, +9.3 ps at TT, +14.0 ps at SS | +3.3 ps at FF | signoff, run 12 |
| Slew and capacitance | Liberty's limits | no pin over; worst slew 277.6 ps of 320 at FF, worst load 14.12 fF of 23.04 | no pin over | signoff, run 12 |
| Clock tree | clock-pin slew 60 ps at TT, port registers within 45.45 ps of the mean | 40.3 ps at TT; port registers within 36.2 ps at SS, 30.3 ps at TT, 26.9 ps at FF | 36.6 ps; 57.6 ps (missed) | signoff, run 12 |
| Clock skew and hold buffers | 60 ps at SS, well under 3,000 hold buffers (own aims) | 87.0 ps in signoff (missed); 6,960 hold buffers (missed) | 102.4 ps; 11,584 | signoff and power breakdown, run 12 |
| Handshake paths | status age and limit bounds with one late resolution per crossing | the four paths to their first synchronizer stage within 182 ps: slack +55.0 to +66.2 ps at SS, +117.2 to +121.6 ps at FF | bounded to 909 ps only | final stage and signoff, run 12 |
| Standard-cell power | at most 47.0 mW on the sustained workload at TT (goal of release 1.1) | 45.26 mW | 45.69 mW | signoff, run 12 |
| Power | estimate on the sustained workload | 98.38 mW at TT, of which SRAMs 53.12 mW | 98.81 mW | signoff, run 12 |
| Cells | at most 150,000 synthesized (1.5 times the limits' 100,000) | 109,675 after synthesis, 116,739 placed | 108,477; 120,364 | signoff, run 12 |
| Outline | die 58,380 to 58,620 um2, 1.6:1 at 47% starting utilization | die 306.018 x 191.160 um (58,498 um2, 1.601:1), 50.96% utilization at the end | same die | signoff, run 12 |
| Keep-out, pins, macros | 24 x 24 um keep-out; pins by edge and at release 1.0's positions; macros as planned | floorplan check passed on the final database | same | floorplan check, run 12, 6_final |
| Routing | signals M1 to M7, power on M8 and M9; clean | M2 to M7, 773,000 um, no violation, no open, no short | 800,487 um | signoff, run 12 |
| DRC, LVS | the kit's deck clean, LVS clean | DRC deck clean (258 rules) on the windows that the check draws; LVS clean | same | signoff, run 12 |
| Static IR drop | 3% per rail | 0.76% on VDD, 1.04% on VSS, at the workload's power, fed over the M9 pins | 0.80%, 1.13% | signoff, run 12 |
| Level-3 block rate | at most 12 cycles a block | 12.000 | 12.000 | signoff bench, run 12 |
| Small-triangle rate | at most 4 cycles a triangle, taken at the input | 4.000 in every bench run; 4.0000 input cycles a triangle over three batches of 100,000 in the sustained check, with `s_axis_tready` always high | missed: in the sustained check `s_axis_tready` fell after 16,192 to 58,871 triangles (the bench gives 4.000) | function sign-off with the present bench (runs/2026-12-24-small-figure.rst); sustained check, run 12 |
| Long and short clusters alternating | at most 16 cycles a pair (own goal) | 14.000 | 15.000 | signoff bench, run 12 |
| Latency | at most 12 cycles per lane group | 12 worst, over 9 cases | 12 | latency check, run 12 |
| Bit-exact clusters | every beat equal to the model's | every bench run on the RTL and on the synthesized and final netlists (gatesim), and every cluster of the sustained check | same | signoff and sustained check, run 12 |
| Status age | 13 `cfg_clk` cycles at most | at most 12 cycles and one `clk` cycle (48.9 ns) by derivation, with the handshake paths as bounded; every count read in traffic checked | same derivation, paths not bounded | specification, Status age; bench |
| Four-state reset | no control output unknown after a reset | passed | same | four-state check, run 12 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30, 18 of 20; mutant 23 proved harmless, mutant 107 caught by the back-half unit bench | 28 of 30, 19 of 20 | signoff mutants, formal check and back-half unit bench, run 12 |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.1% of branches, no exclusion | 99.2%, 98.3% | signoff, run 12 |
| Netlist | equal to the synthesized one and to the RTL | equiv, gatesim, size and structure pass; rtl open (745 registers differ, all outputs equal) | same | signoff, run 12 |
| Scan | 16 chains, full scan | 14,929 scan flip-flops in 16 chains; the shift simulation passed through every chain of the final netlist, and failed on a broken one (260 errors) | 14,927 | scan check, run 12, 6_final |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC of each mode | written and read back by `make views` on run 12's final database (doc/integration.rst) | run 9's | views check, run 12 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: every check passes but rtl (a fault of the check, pending); the project's own checks pass (`signoff: 12 passed, 0 failed`) | SIGNOFF OPEN (rtl and port skew) | `make signoff` of b67a5a6 on run 12 |

## Status

Figures come from back-end run 12 (runs/2026-12-24-backend-12.rst), release
1.2's run, and the `make signoff` of b67a5a6 on it, unless marked as another
run. The stage scripts of this commit are b67a5a6's.
Earlier runs are in runs/README.rst. The CI figures come from the clean-clone rehearsals of
3bc2ff9, e11aedd and ec473d4 (runs/2026-12-21-ci.rst). The latest
rehearsal, `.ci/run` without HOME on a clean clone of ac96d2c, passed 9 of 9
steps in 39 minutes.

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
  `make signoff` needed about 8 h from an empty folder (run 9). Release
  1.2's run 12 took about 4 h 40 min from an empty folder to its sign-off
  verdict at a peak of 38.3 GB, including one failed ECO attempt of 7
  minutes and one DRT-1231 retry inside the ECO.
- Timing on the extracted wires: setup, hold, slew and capacitance met at
  every corner in both modes. A slew margin of 30% and a port hold margin at
  the global route, and one flavor swap in the ECO, closed the misses of
  run 4 (setup -10.5 ps, hold -3.6 ps, 11 slew pins) without rerouting.
- Clock tree: one tree, the 26 low-duty gates above their own subtrees and
  the other gates at its leaves, the SRAMs three stages above their leaf and
  the far leaf buffers moved; clock-pin slew 40.3 ps at TT (run 12).
- Routing: a gap of one M4 pitch between stacked SRAMs cleared the last
  violations; run 6 routed clean in 1 h 28 min at 8 threads, on a machine
  that runs the router's passes in about half the time of run 3's (3 h 23
  min).
- Power grid: the flow's estimate and `signoff`'s figure are reconciled in
  runs/2026-12-21-power-grid.rst; `signoff` gives 0.76% and 1.04% (run 12).
- Standard-cell power 45.26 mW on the workload (run 12), within the goal of
  release 1.1 (runs/2026-12-23-power-breakdown-1.1.rst for the method).
- Mutants: mutant 23 is proved to change no index row write under the
  packer's input protocol and the streamer's row count (tests/formal,
  `make check-formal`), and its proof fails on a packer with a weakened
  stall. Mutant 107 fails the back-half unit bench (`make check-back`).
- Hand-off views and their check as an integrator would read them, from
  run 12; the integration guide's figures are run 12's where run 12
  measured them. Since release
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
  with signoff 1.6d on run 12's final database, it fails with the same 745.
- Clock skew: 87.0 ps in `signoff` at SS (run 12), against the 60 ps aimed
  at (an own aim); 6,960 hold buffers against well under 3,000 aimed at.
- The router's peak memory is 38.3 GB in detailed routing and 38.0 GB in the
  ECO's reroute (run 12), against the 32 GB aimed at.
- The plan's size was 50,000 cells; the design has about 110,000. The
  specification is corrected, and `LANES` = 4 is the only count that meets
  both rates (runs/2026-12-20-sizing.rst).
- Review row T6 (SRAM input hold at TT) and U1 (held-off lane groups
  waiting for a swap) are open.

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
- The setup slack at SS is only +22.9 ps in release 1.2 (+12.7 ps in 1.1,
  +5.8 ps in 1.0), a known risk of the requirements.
- The detailed router's first pass leaves about 35,000 violations, two
  thirds of them end-of-line keep-outs on M2 at the cell pins, so pin access
  in the densest rows, not the cell count, sets its time.
- At the flow's default activity the static drop is 3.79% on VDD and 3.59%
  on VSS at SS in back-end run 12, over the 3% limit. At the workload's
  activity `signoff` gives 0.76% and 1.04%.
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
  each pass: 346 nets took about 40 minutes in run 12. In runs 11 and 12 it
  stopped once on a pin without access (DRT-1231) on a scan-enable net that
  the repair had not touched; the ECO repeats the repair with that net
  rerouted, which routed clean both times, but why the pin lost its access
  was not found. Its crash after flavor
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
The stages of back-end run 12 (release 1.2) took, at 8 threads: synthesis
to detailed placement about 55 minutes, scan stitching and the clock tree
16, global routing 35, detailed routing 1 h 7 min at a peak of 38.3 GB, the
ECO about 1 h 10 min with one retry (its reroute peaks at 38.0 GB), the
final stage and the GDS 8, and the views, own checks and whole `signoff`
run 35 (`-j 8`). One `make signoff` from a clean checkout therefore takes
about 4 h 30 min on this machine. Do not run it beside another routing run: each router needs up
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
