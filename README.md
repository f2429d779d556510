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
full size (back-end run 3, whose whole `signoff` run ended in SIGNOFF FAIL),
and back-end run 4 has since routed it with no router violation. `signoff`
on run 4's routed database passes routing and fails slack (-10.5 ps setup,
-3.6 ps hold), electrical (7 pins over the slew limit), clocks (clock-pin
slew at TT, port registers off the mean arrival) and rtl. Each of these
stands in `signoff/pending` with its figure; gatesim, power (102.3 mW) and
IR (0.67% and 0.69%) pass there. The ECO stage, the final stage and the
whole `signoff` run of run 4 did not run yet. Back-end run 5 moves
the clock gates to the leaves of one tree and has reached the first pass
of its detailed route.

## Targets and results

Timing figures rest on the typical-only SRAM views, so they are estimates.
"signoff, run 3" is the whole `signoff` run on the GDS of back-end run 3
(runs/2026-12-20-backend-3.rst, RTL of 5dcfe82). "signoff, run 4 routed" is
`signoff` on the routed database of back-end run 4 (scripts of 363b6fa), with
the checks that need no GDS (runs/2026-12-21-backend-4.rst).

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C | 909 ps (1.1 GHz), 27 ps uncertainty, 5% OCV | worst slack -10.5 ps (6 endpoints, -0.043 ns in all) | signoff, run 4 routed |
| Hold at FF and TT | 8 ps uncertainty | worst slack -3.6 ps at FF (11 endpoints); met at TT | signoff, run 4 routed |
| Slew | Liberty's limits | 7 pins over 320 ps at SS (worst 376.7 ps), 4 at FF (323.3 ps) | signoff, run 4 routed |
| Clock tree | clock slew, port registers near the mean arrival | 61 clock pins at up to 124.4 ps at TT (60 ps allowed); 85 of 822 port registers up to 51.2 ps from the mean at SS (45.45 ps allowed) | signoff, run 4 routed |
| Clock skew and hold buffers | 60 ps at SS, well under 3,000 hold buffers (own aims) | run 4: 89 ps over the registers after the tree, 8,535 hold buffers; run 5 (gates at the leaves): 68 ps, 2,867 | clock report, runs 4 and 5 |
| Cells | at most 150,000 synthesized (1.5 times the limits' 100,000) | 110,351 after synthesis | signoff, run 4 routed |
| SLVT share | at most 25% of cells | 20.2% (22,681 of 112,523 cells) placed | floorplan check, run 4, 3_2_global_place |
| Outline | die 58,380 to 58,620 um2, 1.6:1 at 47% starting utilization | die 306.018 x 191.160 um (58,498 um2, 1.601:1), 47.07% | floorplan check, run 4 |
| Keep-out | 24 x 24 um, no cells, no M1 to M4 | no cell, row or M1 to M4 wire inside | floorplan check, run 3, 6_final |
| Pins, macros | pins by edge, macros turned as planned, stacked SRAMs apart | 894 pins on their edges, 9 macros as planned, 0.048 um between stacked SRAMs | floorplan check, run 4 |
| Routing | signals M1 to M7, power on M8 and M9; clean | M2 to M7, 862,574 um, no violation | signoff, run 4 routed |
| DRC, LVS | the kit's deck clean, LVS clean | DRC deck clean (258 rules), LVS clean | signoff, run 3 |
| Static IR drop | 3% per rail | 0.67% on VDD, 0.69% on VSS, at the workload's power, fed over the M9 pins | signoff, run 4 routed |
| Power | estimate on the sustained workload | 102.3 mW at TT | signoff, run 4 routed |
| Level-3 block rate | at most 12 cycles a block | 12.000 | signoff bench, this commit |
| Small-triangle rate | at most 4 cycles a triangle | 3.929 | signoff bench, this commit |
| Long and short clusters alternating | at most 16 cycles a pair (own goal) | 15.000 | signoff bench, this commit |
| Latency | at most 12 cycles per lane group | 12 worst, over 9 cases | latency check, f05397e |
| Bit-exact clusters | every beat equal to the model's | every bench run, sustained workload included, on the RTL and on the synthesized and routed netlists (gatesim, 24 of 24) | signoff, run 4 routed |
| Status age | 13 `cfg_clk` cycles at most | at most 12 cycles and one `clk` cycle (48.9 ns) by derivation; every count read in traffic checked | specification, Status age; bench, f05397e |
| Four-state reset | no control output unknown after a reset | 0 unknown in 1,654 edges | four-state check, f05397e |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30, 19 of 20 | signoff mutants, this commit's bench |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.3% of branches, no exclusion | signoff, run 3 |
| Netlist | equal to the synthesized one and to the RTL | equiv, gatesim, size and structure pass; rtl open (744 registers unmatched, 1 differs) | signoff, run 4 routed |
| Scan | 16 chains, full scan | 14,927 scan flip-flops in 16 chains; the shift simulation passed 256 bits through every chain of the final netlist | scan check, run 3, 6_final |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC of each mode | written and checked by `make views` on run 3's final database | views check, run 3 |
| Sign-off | SIGNOFF PASS | not reached; on run 4's routed database 11 checks pass, routing closed, and rtl, slack, clocks and electrical open | signoff, run 4 routed |

## Status

Figures come from back-end run 4 (runs/2026-12-21-backend-4.rst), which took
the frozen RTL from synthesis to a routed database with the scripts of
363b6fa, from `signoff` on that database, and, where the table says so, from
back-end run 3 and the whole `signoff` run on its GDS (runs/signoff.csv).
The clock figures of back-end run 5 (runs/2026-12-21-clock-tree.rst,
runs/2026-12-21-backend-5.rst) come from the scripts of 8fdd59e, which this
commit keeps. Rows that name f05397e come from the clean-clone CI rehearsal
of that commit. The commits after 99d06a8 change only the README and the
run records.

Closed:

- The specification, interface description and design review table, with
  every width and number format, the record and cluster formats, the
  pipeline and latency, the floorplan, the derived sizes, the status age and
  the RTL freeze (at 5dcfe82, die 306.018 x 191.160 um, core 303.858 x
  189.000 um, 47% starting utilization). The floorplan now takes the frozen
  die and core as fixed figures.
- The reference model, the bench vectors and the RTL of every unit at full
  size (`LANES` = 4), with the nine macros under their planned names.
- The testbench: 12 runs, all passing, with both throughput figures, the
  status age checks and the first `s_axis_tready` after every reset; the
  latency and four-state checks.
- The flow from synthesis to GDS, with the ECO stage in the chain.
- Routing: a gap of one M4 pitch between stacked SRAMs, derived in the
  specification and held by the floorplan check, cleared the last four
  violations, and run 4 routed with none (`signoff` routing passes).
- The router took 2 h 32 min at a peak of 39.1 GB, against 3 h 23 min and
  44 GB in run 3, with half of M2 and M3 held back and jemalloc.
- Slew and setup margins at the global route cut the slew misses from 141
  to 7 pins and the setup miss from -22.6 to -10.5 ps.
- Clock structure: diagnosed (runs/2026-12-21-clock-tree.rst). The SRAMs
  now hang three stages above their leaf, and with the gates at the leaves
  of one tree (run 5) the register skew is 68 ps and the hold buffers 2,756
  after the tree, against 89 ps and 8,233 in run 4.
- The 42 clock pins at 159.5 ps of slew in run 3: leaf buffers that the tree
  builder put across u_block_ram0 from their registers. flow/clock_leaves.tcl
  moves them.
- Power grid: the flow's estimate and `signoff`'s figure are reconciled in
  runs/2026-12-21-power-grid.rst.
- Hand-off views: `make views` writes the GDS, the
  abstract LEF with the keep-out open on M1 to M4 and the M8 and M9 supply
  pins, Liberty at SS and FF in mode func with `scan_en` low, the netlists
  for simulation and LVS, the SPEF and the SDC of each mode, and reads them
  back as an integrator would; doc/integration.rst is the guide, with run-3
  figures so far.
- CI: `make ci` passed on a clean clone of 99d06a8 (ci: 6 passed, 0 failed)
  in 36 minutes at 8 threads, alone on the machine, and on 8fdd59e in 49
  minutes beside two routing runs and a `signoff` run.

Open (each failing `signoff` item stands in `signoff/pending`):

- slack: setup -10.5 ps at SS on six lane registers fed by the block
  register, whose SDFHx2 drives 32 fF through QN before its first buffer;
  hold -3.6 ps on the first flip-flops of scan chains behind their ports.
  The extracted wires cost 34 ps of setup and 13.6 ps of hold against the
  global route.
- electrical: 7 pins over the slew limit at SS and 4 at FF.
- clocks: 61 clock pins at up to 124.4 ps of slew at TT, all on leaf buffers
  across u_block_ram0 (the ECO stage moves them); 85 port registers more
  than 45.45 ps from the mean arrival at SS, because the registers spread
  by 103 ps at SS on run 4's global route (70 ps in run 5).
- rtl: with the synthesis hook, 744 registers of the RTL find no partner on
  the routed netlist, 608 of them in the cluster packer's index rows, and
  u_crack_fixer.running differs, while equiv proves the routed netlist equal
  to the synthesized one and gatesim passes all 24 runs on both. Not
  diagnosed yet.
- The ECO stage's route makes a first pass over the whole block, as long as
  the full route's, so an ECO costs about 2 h 30 min. It has not run to its
  end on this block.
- Run 5 needs its detailed route (its first pass ran: 35,231 violations in
  45 minutes), ECO, final stage and `signoff` run.
- Detailed routing missed the 1 h 30 min and 32 GB aimed at, and `make
  signoff` has not run as one command. By parts it would take about 8 h 30
  min at 8 threads, of which the ECO's route is about 2 h 30 min.
- The block is flat, so flat timing across a hierarchy does not apply.
- The plan's size was 50,000 cells; the design has about 110,000. The
  specification is corrected, and `LANES` = 4 is the only count that meets
  both rates (runs/2026-12-20-sizing.rst).

Known weaknesses, found by the checks and by reading:

- Three mutants survive the bench (the check passes with them). Mutant 6
  (bit 5 of the limit clamp compare stuck at 1) changes no output, which all
  128 input values show. Mutant 23 (the packer's index-row completion stuck
  at 1) does harm only with three complete index rows waiting in an
  advancing cycle, which the packer's stall rules out by an argument from
  the RTL, not a proof. Mutant 95 (block gather reading rows early) changes
  only the cycle of single refused input beats and the internal latency,
  which the latency check catches and no specified figure holds
  (runs/2026-12-21-mutants.rst).
- The status age checks cannot reach the 52 ns bound in simulation, because
  the synchronizers' late resolution is not modelled, and TRIANGLE_COUNT's
  age is bounded only loosely from the ports.
- With the gates at the leaves, each gate's enable reaches every copy, up to
  about 150 for the cluster packer's gate, through buffer trees that the
  repair builds; its setup was met after the tree in run 5, but not yet on
  routed wires.
- The detailed router's first pass leaves about 35,000 violations, two
  thirds of them end-of-line keep-outs on M2 at the cell pins, and the first
  two passes take most of its time. Run 5, with 5,300 buffers fewer, left
  35,231 after its first pass, so pin access in the densest rows, not the
  cell count, sets it.
- At the flow's default activity the static drop is 4.95% on VDD and 5.24%
  on VSS, over the 3% limit, in the lanes' datapath; at the workload's
  activity it is 1.03% and 0.90% on run 3 and 0.67% and 0.69% on run 4's
  routed database (runs/2026-12-21-power-grid.rst).
- The SRAMs are empty in the GDS (their views are abstracts), so the DRC
  deck cannot see their insides.
- The timing models carry no on-chip variation derate, so they are
  optimistic against the flat netlist by up to 74 ps of setup on inputs.
- In mode shift, OpenSTA leaves the flip-flops behind the clock gates
  unclocked when the views check reads the written SDC (19,214 endpoints),
  while `signoff`'s constrained check passes; not traced.
- CI takes 36 minutes alone on the machine against the 20 aimed at
  (99d06a8): synthesis (10 minutes), the flow through global placement (22)
  and the early sign-off (4) must run one after another, and the supply
  checks alone take about 7 minutes of them. The function checks now run
  beside that chain.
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
| `make views` | the hand-off views in `build/flow/views/` (GDS, abstract LEF, Liberty at SS and FF in mode func, the netlists for simulation and LVS, SPEF, the SDC of each mode), then their check as an integrator would read them (doc/integration.rst) |
| `make clock-report CHECK_STAGE=...` | the clock arrivals, skew, gate offsets and hold buffers of a stage database |
| `make check-floorplan` | the floorplan and scan-target check on the placed database (`CHECK_STAGE=6_final` for the final one), and its run on a damaged copy, which must fail |
| `make check-scan`, `make check-scan-broken` | the scan shift simulation through every chain of the final netlist, and its run on a broken chain, which must fail |
| `make early` | `signoff run --early` on the placed database |
| `make picture`, `make picture-final` | the layout pictures of the placed and the final database |

`build/` holds every result and is never committed. A stage is rebuilt when
the hash of its inputs changes, not their dates. All runs use 8 threads
unless `NUM_CORES` is given, and repeat exactly at a fixed thread count.
The stages took, at 8 threads: synthesis 9 minutes, floorplan to global
placement 19, detailed placement 8, scan stitching 8, the clock tree 16,
global routing 63 and detailed routing 2 h 32 min at a peak of 39.1 GB (back-end
run 4, with other jobs on the machine); the final stage 12, the GDS under 1
and the whole `signoff` run 68 (`-j 8`, back-end run 3). The views take
about 30 minutes and the scan shift simulations 10 each, beside the
`signoff` run. The ECO's route would take about as long as the detailed
route. A whole `make signoff` from a clean checkout would therefore take
about 8 h 30 min, and it has not been run as one command. Do not run it
beside another routing run: each router needs up to 40 GB.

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
- `doc/integration.rst`: the integration guide, with the views, outline and
  pins, power connection, clocks, keep-out, scan and timing models.
- `doc/design_review.rst`: the review of the plan and the test or run that
  covers each case.
- `runs/README.rst`: the table of runs, with one record for each run that
  decided something.
