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

**The block is not signed off.** Back-end run 6 took the frozen RTL from
synthesis to GDS in an empty build folder, and `signoff` on its GDS passes
every check but rtl: setup +5.8 ps at SS, hold +4.2 ps at FF, no slew,
capacitance or clock-tree miss, no router or DRC violation, LVS clean, and
gatesim bit-exact on the final netlist. rtl stands in `signoff/pending` as a
fault of the check: it finds 745 registers whose next states differ from the
RTL, while it proves all 550 outputs equal and equiv proves every register of
the final netlist equal to the synthesized one. `make signoff` at 8a02658
ends in SIGNOFF OPEN (28 checks pass with the lock present, rtl open) with
all 9 of the project's own checks passing.

## Toward release 1.1

Release 1.1 is to cut the standard-cell power on the sustained workload from
55.06 mW to at most 47.0 mW (`cell_power_mw`, a goal in `signoff/mtp.toml`
and pending until it is met) in the same outline, pins and timing. The
commits after `v1.0.1` change the flow and the RTL for it. Back-end run 9,
release 1.1's run (`make signoff` in a clean clone at 8 threads), has taken
them through detailed routing, which ended clean, into the ECO
(runs/2026-12-22-backend-9.rst), but not to GDS or a whole `signoff` run. Every layout and sign-off figure in this README is therefore still
release 1.0.1's, and `make signoff` at these commits rebuilds from
synthesis. The goal and the record stand in `signoff/pending` until a whole
run judges them. That run renews runs/signoff.csv with
`make signoff SIGNOFF_ARGS=--record`, once the record's row is dropped.

- flow/power_breakdown.py gives the power by group and unit and the clock
  gates' enable duty (`make power-breakdown`, also run by `make signoff`).
  On release 1.0 the clock network draws 18.49 mW, the 928 tree buffers
  alone 11.67 mW (runs/2026-12-21-power-breakdown-1.0.rst). It follows
  each gate's clock through buffers, so that kept gates count their
  registers, and it groups the buffers that the new placement and tree
  steps add.
- Every signal pin is placed from flow/pin_map.tsv, written by
  `make pin-map` from release 1.0's final database, and the floorplan check
  holds every pin to it.
- Global placement is timing-driven, and the repair after it may use SLVT.
  Without both, the new netlist left -55.9 ps after placement on triangle
  setup's edge adders (-23.7 ps with the first alone); with both it meets
  timing (+1.7 ps) with 105,146 cells, 17.7% of them SLVT. The placer's two
  net reweights take about 25 minutes each on one thread, which made
  `make ci` take 59 minutes.
- The clock tree is built without dummy loads. The 26 clock gates that are
  enabled in 2% to 21% of the workload's cycles stay above their own
  subtrees, and the other 11 are copied to the leaves as before. The
  ungated registers of a leaf are split into groups at most 40 um wide,
  each behind a buffer sized for it, and leaf buffers that drive only gate
  copies and such buffers are BUFx4f.
- After the tree's setup repair, a register that captures a path within the
  10 ps margin gets a buffer in front of its clock pin when the paths that
  it launches have room (flow/useful_skew.tcl). In run 9 this delayed six
  clock pins of triangle setup and took the stage from -11.3 ps to +11.6 ps.
- The global route of run 9 had no overflow, but its hold repair found
  1,101 endpoints short of hold on the routed wires (+7.3 ps on placement
  wires), took 1 h 40 min with its incremental routing, and left setup at
  -8.2 ps into the level table's address. Detailed routing ended with no
  violation in 1 h 56 min at a peak of 39.0 GB. On the extracted wires the
  ECO starts from -22.8 ps setup and -5.9 ps hold. Its result was not
  reached.
- One `make signoff` from a clean checkout now takes about 5 h 30 min to
  reach the ECO at 8 threads, because of the timing-driven placement, the
  global route's hold repair and the longer detailed route.
- Three new clock gates in the RTL: the streamer's spare and output data
  registers (1,027 bits, enabled in 61% of the cycles) and the decoder's 64
  end-of-batch flags. The locked testbench, the latency and four-state
  checks and `signoff run --only lock,design,bench,coverage,mutants` pass
  on the new RTL. The output data register now holds its last beat while
  `m_axis_tvalid` is low.
- At the clock-tree stage of run 9 (placement parasitics, the workload
  activity of that stage's netlist from the power check, scratch
  measurement) the standard cells come to 45.20 mW. This is an estimate,
  and routing has added about 0.4 mW in earlier runs.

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
"signoff, run 6" is the whole `signoff` run on the GDS of back-end run 6
(runs/2026-12-21-backend-6.rst).

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C | 909 ps (1.1 GHz), 27 ps uncertainty, 5% OCV | worst slack +5.8 ps (block register to a lane); +168.7 ps at TT, +234.9 ps at FF | signoff, run 6 |
| Hold at FF and TT | 8 ps uncertainty | worst slack +4.2 ps at FF, +10.2 ps at TT, +12.3 ps at SS | signoff, run 6 |
| Slew and capacitance | Liberty's limits | no pin over; worst slew 298.3 ps of 320 at SS | signoff, run 6 |
| Clock tree | clock-pin slew 60 ps at TT, port registers within 45.45 ps of the mean | 58.8 ps at TT; port registers within 25.9 ps of the mean at SS | signoff, run 6 |
| Clock skew and hold buffers | 60 ps at SS, well under 3,000 hold buffers (own aims) | 76.5 ps over the registers at SS (missed); 2,925 hold buffers | signoff and clock report, run 6 |
| Cells | at most 150,000 synthesized (1.5 times the limits' 100,000) | 110,351 after synthesis, 119,984 placed | signoff, run 6 |
| SLVT share | at most 25% of cells | 19.5% (23,370 of 119,977 cells) on the final database | floorplan check, run 6, 6_final |
| Outline | die 58,380 to 58,620 um2, 1.6:1 at 47% starting utilization | die 306.018 x 191.160 um (58,498 um2, 1.601:1), 47.07% | floorplan check, run 6 |
| Keep-out | 24 x 24 um, no cells, no M1 to M4 | no cell, row or M1 to M4 wire inside | floorplan check, run 6, 6_final |
| Pins, macros | pins by edge, macros turned as planned, stacked SRAMs apart | 894 pins on their edges, 9 macros as planned, 0.048 um between stacked SRAMs | floorplan check, run 6 |
| Routing | signals M1 to M7, power on M8 and M9; clean | M2 to M7, 857,273 um, no violation, no open | signoff, run 6 |
| DRC, LVS | the kit's deck clean, LVS clean | DRC deck clean (258 rules) on the 124 of 620 windows that the check draws, and on two other draws of 124 (261 of 620 windows in all); LVS clean | signoff, run 6; runs/2026-12-21-drc-seeds.rst |
| Static IR drop | 3% per rail | 0.85% on VDD, 0.74% on VSS, at the workload's power, fed over the M9 pins | signoff, run 6 |
| Power | estimate on the sustained workload | 108.2 mW at TT | signoff, run 6 |
| Level-3 block rate | at most 12 cycles a block | 12.000 | signoff bench, run 6 |
| Small-triangle rate | at most 4 cycles a triangle | 3.929 | signoff bench, run 6 |
| Long and short clusters alternating | at most 16 cycles a pair (own goal) | 15.000 | signoff bench, run 6 |
| Latency | at most 12 cycles per lane group | 12 worst, over 9 cases | latency check, this commit |
| Bit-exact clusters | every beat equal to the model's | every bench run, sustained workload included, on the RTL and on the synthesized and final netlists (gatesim, 24 of 24) | signoff, run 6 |
| Status age | 13 `cfg_clk` cycles at most | at most 12 cycles and one `clk` cycle (48.9 ns) by derivation; every count read in traffic checked | specification, Status age; bench |
| Four-state reset | no control output unknown after a reset | 0 unknown in 1,654 edges | four-state check, this commit |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30, 19 of 20; mutant 23 proved harmless | signoff mutants and formal check, run 6 |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.3% of branches, no exclusion | signoff, run 6 |
| Netlist | equal to the synthesized one and to the RTL | equiv, gatesim, size and structure pass; rtl open (745 registers differ, all 550 outputs equal) | signoff, run 6 |
| Scan | 16 chains, full scan | 14,927 scan flip-flops in 16 chains; the shift simulation passed 256 bits through every chain of the final netlist, and failed on a broken one | scan check, run 6, 6_final |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC of each mode | written and read back by `make views` on run 6's final database; no port group's model more than 0.5 ps more optimistic than the flat netlist at SS or FF, in setup or hold; mode shift times every endpoint, within 0.4 ps of sign-off | views check, run 6, release 1.0.1 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass with the lock present (27 without it, when lock is not applicable), rtl open and pending as a fault of the check; the project's own checks pass (9 of 9) | `make signoff`, run 6, 8a02658 |

## Status

Figures come from back-end run 6 (runs/2026-12-21-backend-6.rst) and the
whole `signoff` run on its GDS, made with the stage scripts that this commit
keeps, and the views from release 1.0.1's scripts. Earlier runs are in
runs/README.rst. The CI figures come from the clean-clone rehearsals of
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
  `make signoff` (8a02658, 30 min with every stage current, peak 12.9 GB)
  ended in SIGNOFF OPEN with only rtl open.
- Timing on the extracted wires: setup, hold, slew and capacitance met at
  every corner in both modes. A slew margin of 30% and a port hold margin at
  the global route, and one flavor swap in the ECO, closed the misses of
  run 4 (setup -10.5 ps, hold -3.6 ps, 11 slew pins) without rerouting.
- Clock tree: one tree with the gates at its leaves, the SRAMs three stages
  above their leaf and the far leaf buffers moved, so clock-pin slew (58.8
  ps at TT) and the port registers (within 25.9 ps of the mean) pass.
- Routing: a gap of one M4 pitch between stacked SRAMs cleared the last
  violations; run 6 routed clean in 1 h 28 min at 8 threads, on a machine
  that runs the router's passes in about half the time of run 3's (3 h 23
  min).
- Power grid: the flow's estimate and `signoff`'s figure are reconciled in
  runs/2026-12-21-power-grid.rst; `signoff` gives 0.85% and 0.74%.
- Mutants: mutant 23 is proved to change no index row write under the
  packer's input protocol (tests/formal, `make check-formal`), and its
  proof fails on a packer with a weakened stall.
- Hand-off views, their check as an integrator would read them, and the
  integration guide, all from run 6. Since release 1.0.1 the models match
  the flat netlist port by port, and mode shift is timed from the views.
- CI: `make ci` passed on a clean clone of 3bc2ff9 in 14 minutes 52
  seconds at 8 threads, beside a `make signoff` and two drc runs, on
  e11aedd in 12 minutes 49 seconds and on ec473d4 in 16.5 minutes
  (runs/2026-12-21-ci.rst).

Open (each failing `signoff` item stands in `signoff/pending`):

- rtl: 745 registers' next states differ from the RTL on the final
  database, while all outputs are equal and equiv passes; the check passes
  on run 6's placed database and fails with the same 745 registers on its
  scan-stitched one, and scan stitching
  rewires only SI and scan_out (runs/2026-12-21-rtl-stages.rst). It is
  listed as a fault of the check, with rtl on the placed database, equiv and
  gatesim standing in. Listing the 26 registers that synthesis removes as
  retimed left the same 745 on the stitched and final databases.
- Clock skew: 76.5 ps over the registers at SS against the 60 ps aimed at
  (an own aim, not a `signoff` limit).
- The router's peak memory is 39.2 GB against the 32 GB aimed at.
- The plan's size was 50,000 cells; the design has about 110,000. The
  specification is corrected, and `LANES` = 4 is the only count that meets
  both rates (runs/2026-12-20-sizing.rst).

Known weaknesses, found by the checks and by reading:

- Two mutants survive the bench (the check passes with them). Mutant 6
  (bit 5 of the limit clamp compare stuck at 1) changes no output, which all
  128 input values show. Mutant 95 (block gather reading rows early)
  changes only the cycle of single refused input beats and the internal
  latency, which the latency check catches and no specified figure holds
  (runs/2026-12-21-mutants.rst). Mutant 23 also survives the bench, but the
  formal check proves that it changes no index row write for inputs that
  keep the packer's protocol; that the gather and assembler keep it is not
  proved.
- The status age checks cannot reach the 52 ns bound in simulation, because
  the synchronizers' late resolution is not modelled, and TRIANGLE_COUNT's
  age is bounded only loosely from the ports.
- The setup slack at SS is only +5.8 ps, on the block register's fan-out to
  the lanes, a known risk of the requirements.
- The detailed router's first pass leaves about 35,000 violations, two
  thirds of them end-of-line keep-outs on M2 at the cell pins, so pin access
  in the densest rows, not the cell count, sets its time.
- At the flow's default activity the static drop is 4.95% on VDD and 5.24%
  on VSS, over the 3% limit, in the lanes' datapath; at the workload's
  activity `signoff` gives 0.85% and 0.74% (runs/2026-12-21-power-grid.rst).
- The SRAMs are empty in the GDS (their views are abstracts), so the DRC
  deck cannot see their insides.
- The timing models give an output one clock-to-output arc for setup and
  hold, so the outputs' setup comes out up to 84.8 ps more pessimistic than
  the flat netlist at SS. The models match the flat netlist at the
  sign-off drivers and loads, and checks that ignore the input slew cannot
  follow a much slower driver.
- The drc check has run the deck on 261 of the die's 620 windows over three
  draws; the others have not been checked.
- The ECO's repair with new cells reroutes the whole block, as long as the
  detailed route; run 6 needed only a flavor swap, so it did not run.
- The unit benches in tests/unit are development benches that `make` does
  not run.

## Using the repository

The test command is `make ci`, which `.ci/run` calls.

| Command | What it does |
|---|---|
| `make ci` | the model checks, synthesis, the flow through global placement and `signoff --early` on the global-placed database, with the function checks (`signoff` on lock, design, bench, coverage and mutants, then the latency and four-state checks and the mutant 23 proof) beside the whole chain, the power grid's checks beside scan swap and global placement, and the checks of global placement and the floorplan beside the early sign-off |
| `make signoff` | every stage from synthesis through the ECO to GDS, then the whole `signoff` run beside the hand-off views, the floorplan check and the scan shift simulation on the final database and netlist, the scan simulation on a broken chain (which must fail), the latency and four-state checks and the mutant 23 proof |
| `make model` | the reference model's self-test, and the check that the committed vectors are current |
| `make bench` | builds the testbench with Verilator and runs its 12 runs |
| `make signoff-fn` | `signoff run` on lock, design, bench, coverage and mutants |
| `make check-latency`, `make check-reset-x` | the 12-cycle latency of every lane group, and the four-state reset simulation (Icarus) |
| `make check-formal` | the proof (SymbiYosys) that mutant 23 changes no index row write, and its runs on a copy with a weakened stall, which must fail |
| `make synth`, `make floorplan`, `make global-place`, `make place` | the flow stages into `build/flow/` |
| `make check-pdn`, `make check-global-place` | the supply checks of the power grid, and the constraint, supply and macro checks of global placement, each on its saved database (`make floorplan`, `make global-place` and `make place` run them too) |
| `make stitch`, `make cts`, `make global-route`, `make route`, `make eco`, `make final`, `make gds` | the stages after placement: scan stitching, the clock tree, global and detailed routing, the ECO on the extracted wires, fill and the final database, and the GDS |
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
The stages of back-end run 6 took, at 8 threads: synthesis 6.5 minutes,
floorplan to global placement 7 and their checks 5, detailed placement 4,
scan stitching 4.5, the clock tree 10, global routing 42, detailed routing
1 h 36 min at a peak of 39.2 GB, the ECO 8, the final stage and the GDS 6,
and the whole `signoff` run 37 (`-j 8`), beside the views (27) and the scan
simulations. One `make signoff` from a clean checkout therefore takes about
3 h 47 min. Do not run it beside another routing run: each router needs up
to 40 GB.

The project needs these tools, all installed on the machine and checked by
`.ci/run`: `signoff`, the sign-off command, whose verdict is the project's
sign-off; OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform; Yosys
with `read_slang`; SymbiYosys with Yices; Verilator; Icarus Verilog; KLayout's
Python module; Python 3.
Detailed routing and the ECO also need Debian's jemalloc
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
