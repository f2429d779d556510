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

**The block is not signed off.** It has been taken from synthesis to GDS at
full size, and the whole `signoff` run on that GDS ends in SIGNOFF FAIL
(back-end runs 2 and 3, RTL of 5dcfe82). Routing, slack, slew, the clock
slew at TT and one port register's skew fail, and rtl is open. Each of
these stands in `signoff/pending` with its figure. The run's sdc miss came
from the configuration, which now gives the scan ports their func-mode
budgets, and sdc passes alone.

## Targets and results

Timing figures rest on the typical-only SRAM views, so they are estimates.
"signoff, run 3" is the whole `signoff` run on the GDS of back-end run 3
(runs/2026-12-20-backend-3.rst).

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C | 909 ps (1.1 GHz), 27 ps uncertainty, 5% OCV | worst slack -22.6 ps (6 endpoints, -0.048 ns in all) | signoff, run 3 |
| Hold at FF and TT | 8 ps uncertainty | worst slack -14.8 ps at FF (110 endpoints), -3.1 ps at TT (2) | signoff, run 3 |
| Slew | Liberty's limits | 141 pins over 320 ps at SS (worst 441 ps), 4 at FF | signoff, run 3 |
| Clock tree | clock slew, port registers near the mean arrival | 42 clock pins at 159.5 ps at TT (60 ps allowed); one port register 45.6 ps from the mean at SS (45.45 ps allowed); 14,936 clock pins | signoff, run 3 |
| Cells | at most 150,000 synthesized (1.5 times the limits' 100,000) | 109,635 after synthesis (100,418 without buffers and ties); 126,677 placed in the final database | signoff, run 3 |
| SLVT share | at most 25% of cells | 18.9% (23,965 of 126,670 cells) | floorplan check, run 3, 6_final |
| Outline | 1.6:1 at 47% starting utilization | die 306.018 x 191.160 um (1.601:1), 47.00%; 52.3% at the end | floorplan check and signoff, run 3 |
| Keep-out | 24 x 24 um, no cells, no M1 to M4 | no cell, row or M1 to M4 wire inside | floorplan check, run 3, 6_final |
| Pins, macros | pins by edge, macros turned as planned | 894 pins on their edges, 9 macros as planned | floorplan check, run 3, 6_final |
| Routing | signals M1 to M7, power on M8 and M9; clean | M2 to M7, 859,289 um; 4 M4 spacing violations at stacked SRAMs; LVS clean, DRC deck clean (258 rules) | signoff, run 3 |
| Static IR drop | 3% per rail | 1.03% on VDD, 0.90% on VSS, fed over every M9 pin shape | signoff, run 3 |
| Power | estimate on the sustained workload | 102.4 mW at TT | signoff, run 3 |
| Level-3 block rate | at most 12 cycles a block | 12.000 | signoff, run 3 |
| Small-triangle rate | at most 4 cycles a triangle | 3.929 | signoff, run 3 |
| Long and short clusters alternating | at most 16 cycles a pair (own goal) | 15.000 | signoff, run 3 |
| Latency | at most 12 cycles per lane group | 12 worst, over 9 cases | latency check, f05397e |
| Bit-exact clusters | every beat equal to the model's | every bench run, sustained workload included (bench check, 16 of 16 items) | signoff, run 3 |
| Status age | 13 `cfg_clk` cycles at most | at most 12 cycles and one `clk` cycle (48.9 ns) by derivation; every count read in traffic checked | specification, Status age; bench, f05397e |
| Four-state reset | no control output unknown after a reset | 0 unknown in 1,654 edges | four-state check, f05397e |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30, 19 of 20 | signoff, run 3 |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.3% of branches, no exclusion | signoff, run 3 |
| Netlist | equal to the synthesized one and to the RTL | equiv, gatesim (24 of 24), structure and crossings pass; rtl open | signoff, run 3 |
| Scan | 16 chains, full scan | 14,927 scan flip-flops in 16 chains; the shift simulation passed 256 bits through every chain of the final netlist | scan check, run 3, 6_final |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | all written by `make gds views` and `make final` | run 3 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 passed; routing, slack, clocks, electrical, sdc failed; rtl open | signoff, run 3 |

## Status

The flow scripts of this commit are those of back-end run 5, which moves
the clock gates to the leaves of one tree (runs/2026-12-21-clock-tree.rst).
Runs 4 and 5 were still running when it was made. Until its figures
replace them, the figures come from back-end run 3 (runs/2026-12-20-backend-3.rst), which
continued back-end run 2 (RTL of 5dcfe82, runs/2026-12-20-backend-2.rst)
from its global route with the flow scripts of b6780a8, and from the whole
`signoff` run on its GDS, whose figures are in runs/signoff.csv. Rows that
name f05397e come from the clean-clone CI rehearsal of that commit. The
scan ports' func-mode budgets were added to signoff/mtp.toml after the
whole run (see Open).

Closed:

- The specification, interface description and design review table, with
  every width and number format, the record and cluster formats, the
  pipeline and latency, the floorplan, the derived sizes, the status age and
  the RTL freeze (at 5dcfe82, die 306.018 x 191.160 um, core 303.858 x
  189.000 um, 47% starting utilization).
- The reference model, the bench vectors and the RTL of every unit at full
  size (`LANES` = 4), with the nine macros under their planned names.
- The testbench: 12 runs, all passing, with both throughput figures and the
  status age checks; the latency and four-state checks.
- The flow from synthesis to GDS: scan swap and stitching into 16 chains, a
  clock tree with the SRAMs on the register tree, repair at SS and FF,
  global routing with no overflow, detailed routing on M2 to M7, fill, the
  final database, the GDS and the hand-off views (LEF, Liberty at SS and FF,
  each written in a session with its corner alone and without the SDC's
  driving cells).
- The whole `signoff` run on that GDS (68 minutes at `-j 8`). It passes lock,
  design, bench, coverage, mutants, gatesim, size, equiv, structure,
  crossings, placement, macros, grid, power, ir, drc, lvs, corners,
  parasitics, constrained, exceptions and goals. Frozen, antenna, rebuilt,
  levels and faults have nothing to judge, and record wrote
  runs/signoff.csv for the first time.
- On the final database and netlist, the floorplan check passes every item
  and the scan shift simulation passes through all 16 chains. Both fail on
  their damaged inputs.
- CI: `make ci` passed on a clean clone of 1d2becd in 34 minutes on 8
  threads, alone on the machine.

Open (each failing `signoff` item stands in `signoff/pending`):

- routing: 4 M4 spacing violations between the lowest output pin of an SRAM
  and the obstruction of the SRAM stacked directly below it. The SRAMs of
  each column abut, and every access to their pins is planar on M4, so no
  routing can clear them. A gap between stacked SRAMs needs a new floorplan
  and a full back-end run.
- slack and electrical: setup -22.6 ps at SS, hold -14.8 ps at FF and -3.1
  ps at TT, and 141 pins over the slew limit at SS. The global-route repair
  left too little margin (+1.8 and +2.3 ps there). The ECO stage (`make
  eco`) repairs all of these on the extracted wires (+1.1 and +3.0 ps by the
  flow's count), but its detailed route ran out of memory beside a
  `signoff` run, and again reached 45 GB in a tenth of its time with only
  738 touched nets, so it was stopped. It is not yet in the chain, and the
  final stage starts from the routed database.
- clocks: 42 register clock pins in `u_block_gather` reach 159.5 ps of slew
  at TT against 60 ps, and one port register of `u_record_decoder` is 45.6
  ps from the mean arrival at SS against 45.45 ps. Neither has been traced
  yet.
- sdc: the whole run failed it because signoff/mtp.toml gave the scan ports
  budgets in mode shift only, while the SDC also delays them in mode func.
  The configuration now gives them 0.3636 ns in mode func, and `signoff
  run --only sdc` then passed on the same database (21 of 21 items), as did
  `signoff run --early` on the global-placed database that CI judges. No
  pending row is needed for sdc.
- rtl: synthesis renames registers in three places, so 244 registers of the
  RTL find no partner (runs/2026-12-20-rtl-check.rst). A synthesis hook that
  maps the arrays to flip-flops first and keeps state encodings passed rtl
  on a probe netlist, for 716 more cells. It changes the netlist from
  synthesis on, so it waits for the next full back-end run.
- `make signoff` has not run as one command. Its parts took, at 8 threads,
  about 7 h 10 min in all (see Using the repository).
- The block is flat, so flat timing across a hierarchy does not apply.
- The plan's size was 50,000 cells; the design has about 110,000. The
  specification is corrected, and `LANES` = 4 is the only count that meets
  both rates (runs/2026-12-20-sizing.rst).

Known weaknesses, found by the checks and by reading:

- Three mutants survive the bench (the check passes with them). Mutant 6
  (bit 5 of the limit clamp compare stuck at 1) changes no output, which all
  128 input values show. Mutant 23 (the packer's index-row completion stuck
  at 1) needs three complete index rows waiting at an advancing cycle, which
  no run reached; a monitor saw at most one. That is evidence, not a proof.
  Mutant 95 (block gather reading rows early) changes only when
  `s_axis_tready` first rises and the internal latency, which the latency
  check catches (4 of 9 cases at 13 cycles) and the bench does not.
- The status age checks cannot reach the 52 ns bound in simulation, because
  the synchronizers' late resolution is not modelled, and TRIANGLE_COUNT's
  age is bounded only loosely from the ports.
- The clock gates of the largest groups are clocked about 160 ps ahead of
  their registers, which their enable paths lose. Hold repair added 11,614
  buffers after the tree, mostly on scan inputs and SRAM write data.
- Detailed routing of the 126,000-cell block needed 44 GB at 8 threads,
  close to the machine's 47 GB, and its first two passes take over an hour
  each, with 42,813 violations after the first, mostly on M2. The global
  route's layer adjustment of 0.25 (half the flow's default) is the likely
  cause, not a proven one.
- Setup lost 24 ps and hold 17 ps from global route to the extracted wires,
  so the global-route repair's margins were too small for this block.
- The static drop is fed over every M9 pin shape, because the configuration
  names no bump or pad positions as power sources, so 1.03% is a lower
  bound. The flow's own estimate at its default activity was 4.95%.
- The SRAMs are empty in the GDS (their views are abstracts), so the DRC
  deck cannot see their insides or the abutment that `signoff` routing
  finds.
- The Liberty models are written from the flow's SDC, which leaves
  `scan_en` free, so their worst setup arc is `scan_en` (2.17 ns at SS).
- CI takes 27 to 38 minutes against the 20 aimed at (34 alone at 1d2becd). Global placement alone
  takes 13 minutes.
- The unit benches in tests/unit are development benches that `make` does
  not run.

## Using the repository

The test command is `make ci`, which `.ci/run` calls.

| Command | What it does |
|---|---|
| `make ci` | the model checks, synthesis, the flow through global placement and `signoff --early` on the global-placed database, with the function checks (`signoff` on lock, design, bench, coverage and mutants, then the latency and four-state checks) beside the whole chain and the floorplan check beside the early sign-off |
| `make signoff` | every stage from synthesis through the ECO to GDS, then the whole `signoff` run beside the hand-off views, the floorplan check and the scan shift simulation on the final database and netlist, the scan simulation on a broken chain (which must fail), and the latency and four-state checks |
| `make model` | the reference model's self-test, and the check that the committed vectors are current |
| `make bench` | builds the testbench with Verilator and runs its 12 runs |
| `make signoff-fn` | `signoff run` on lock, design, bench, coverage and mutants |
| `make check-latency`, `make check-reset-x` | the 12-cycle latency of every lane group, and the four-state reset simulation (Icarus) |
| `make synth`, `make floorplan`, `make global-place`, `make place` | the flow stages into `build/flow/` |
| `make stitch`, `make cts`, `make global-route`, `make route`, `make eco`, `make final`, `make gds` | the stages after placement: scan stitching, the clock tree, global and detailed routing, the ECO on the extracted wires, fill and the final database, and the GDS |
| `make views` | the hand-off views in `build/flow/views/` (GDS, abstract LEF, Liberty at SS and FF in mode func, the netlists for simulation and LVS, SPEF, the SDC of each mode), then their check as an integrator would read them (doc/integration.rst) |
| `make clock-report CHECK_STAGE=...` | the clock arrivals, skew, gate offsets and hold buffers of a stage database |
| `make check-floorplan` | the floorplan and scan-target check on the placed database (`CHECK_STAGE=6_final` for the final one), and its run on a damaged copy, which must fail |
| `make check-scan`, `make check-scan-broken` | the scan shift simulation through every chain of the final netlist, and its run on a broken chain, which must fail |
| `make early` | `signoff run --early` on the placed database |
| `make picture`, `make picture-final` | the layout pictures of the placed and the final database |

`build/` holds every result and is never committed. A stage is rebuilt when
the hash of its inputs changes, not their dates. All runs use 8 threads
unless `NUM_CORES` is given, and repeat exactly at a fixed thread count.
The stages took, at 8 threads: synthesis 9 minutes, floorplan and global
placement 17, detailed placement 8, scan stitching 7, the clock tree 18,
global routing 55 (back-end run 2), detailed routing 3 h 23 min at a peak
of 44 GB, the final stage 12, the GDS under 1, the views 6, the whole
`signoff` run 68 (`-j 8`), the scan shift simulation of the final netlist
10 and its run on a broken chain 10 (back-end run 3). A whole `make
signoff` from a clean checkout therefore takes about 7 h 10 min, but it has
not been run as one command.

The project needs these tools, all installed on the machine and checked by
`.ci/run`: `signoff`, the sign-off command, whose verdict is the project's
sign-off; OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform; Yosys
with `read_slang`; Verilator; Icarus Verilog; KLayout's Python module; Python 3.
Detailed routing and the ECO also need Debian's jemalloc
(`/lib/x86_64-linux-gnu/libjemalloc.so.2`), which CI does not use.

## Documents

- `doc/specification.rst`: the function, number formats, architecture,
  pipeline, memories, clocking, floorplan, derived sizes and the RTL freeze.
- `doc/interface.rst`: ports, streams, registers, resets and shared resources.
- `doc/design_review.rst`: the review of the plan and the test or run that
  covers each case.
- `runs/README.rst`: the table of runs, with one record for each run that
  decided something.
