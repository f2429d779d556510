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

![Placed block, cells colored by unit](runs/place.png)

**The block is not signed off.** It has been taken from synthesis through
detailed routing at full size (back-end runs 2 and 3, RTL of 5dcfe82).
Routing left four M4 spacing violations at stacked SRAMs, and the routed
wires missed setup by 22.6 ps and hold by 14.8 ps before the ECO stage. The
final database, the GDS and the whole `signoff` run have not been made at
this commit, so there is no SIGNOFF PASS.

## Targets and results

Timing figures come from the flow's own reports at the stage named, and rest
on the typical-only SRAM views, so they are estimates. Bench figures come from
`signoff run --only bench`.

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C | 909 ps (1.1 GHz), 27 ps uncertainty, 5% OCV | worst slack -22.6 ps on the routed wires before the ECO (6 endpoints, -0.048 ns in all); +1.8 ps at global route | `signoff --only slack`, back-end run 3, 5_2_detail_route |
| Hold at FF | 8 ps uncertainty | worst slack -14.8 ps on the routed wires before the ECO (110 endpoints); -3.1 ps at TT | `signoff --only slack`, back-end run 3, 5_2_detail_route |
| Cells | at most 150,000 synthesized (1.5 times the limits' 100,000) | 109,635 after synthesis (100,420 without buffers and ties, as `signoff` counts them); 125,873 after the clock tree and hold repair | synthesis and 4_2_cts, back-end run 2 |
| SLVT share | at most 25% of cells | 18.9% (23,965 of 126,670 cells) at global route | floorplan check, back-end run 2, 5_1_global_route |
| Outline | 1.6:1 at 47% starting utilization | die 306.018 x 191.160 um (1.601:1), 47.00% | floorplan check, back-end run 2, 5_1_global_route |
| Keep-out | 24 x 24 um, no cells, no M1 to M4 | no cell, row or M1 to M4 wire inside (global route; detailed wires not yet) | floorplan check, back-end run 2, 5_1_global_route |
| Pins, macros | pins by edge, macros turned as planned | 894 pins on their edges, 9 macros as planned | floorplan check, back-end run 2, 5_1_global_route |
| Level-3 block rate | at most 12 cycles a block | 12.000 | `signoff` bench, f05397e |
| Small-triangle rate | at most 4 cycles a triangle | 3.929 | `signoff` bench, f05397e |
| Long and short clusters alternating | at most 16 cycles a pair (own goal) | 15.000 | `signoff` bench, f05397e |
| Latency | at most 12 cycles per lane group | 12 worst, over 9 cases | latency check, f05397e |
| Bit-exact clusters | every beat equal to the model's | 12 of 12 bench runs, sustained workload included | `signoff` bench, f05397e |
| Status age | 13 `cfg_clk` cycles at most | at most 12 cycles and one `clk` cycle (48.9 ns) by derivation; every count read in traffic checked | specification, Status age; bench, f05397e |
| Four-state reset | no control output unknown after a reset | 0 unknown in 1,654 edges | four-state check, f05397e |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30, 19 of 20 | `signoff` mutants, f05397e |
| Coverage | 90% of lines and branches | 99.2% of lines (1,317 of 1,327), 98.3% of branches (624 of 635), no exclusion | `signoff` coverage, f05397e |
| Netlist | equal to the synthesized one; structure and crossings clean | equiv, gatesim (24 of 24), structure and crossings pass on the clock-tree and stitched databases; rtl fails (see Open) | `signoff --only`, back-end run 2 |
| Routing | no overflow; signals M1 to M7, power on M8 and M9 | no overflow at global route, 20.4% used; detailed routing on M2 to M7 left 4 M4 spacing violations at stacked SRAMs | back-end run 2, 5_1_global_route; back-end run 3, 5_2_detail_route |
| Static IR drop | 3% per rail | not run | |
| Scan | 16 chains, full scan | 14,927 scan flip-flops in 16 chains (15 of 985 or 986 on `clk`, one of 141 on `cfg_clk`); the shift simulation passed 256 bits through every chain of the global-route netlist (not yet the final one) | scan check and floorplan check, back-end run 2, 5_1_global_route |
| Sign-off | SIGNOFF PASS | not run whole | |

## Status

Figures come from back-end run 2 (RTL of 5dcfe82, flow scripts of c02087e,
recorded in runs/2026-12-20-backend-2.rst), from back-end run 3, which
continued it from global routing with the routing and ECO scripts of this
commit (runs/2026-12-20-backend-3.rst), and from the clean-clone CI
rehearsal of f05397e, unless a row names another.

Closed:

- The specification, interface description and design review table, with
  every width and number format, the record and cluster formats, the
  pipeline and latency, the floorplan, the derived sizes, the status age and
  the RTL freeze (at 5dcfe82, die 306.018 x 191.160 um, core 303.858 x
  189.000 um, 47% starting utilization).
- The reference model, the bench vectors and the RTL of every unit at full
  size (`LANES` = 4), with the nine macros under their planned names.
- The testbench: 12 runs, all passing, with both throughput figures and the
  status age checks; the latency and four-state checks; `signoff` lock,
  design, bench, coverage and mutants passing.
- Constraints by mode (`func`, `shift`), and the flow through global routing:
  scan swap and stitching into 16 chains, a clock tree whose registers are
  clocked 401 to 491 ps at SS with the SRAMs inside that range, setup and hold
  repaired at SS and FF, and global routing with no overflow.
- On the global-route database, the floorplan check passes every item and
  the scan shift simulation passes through all 16 chains; both fail on their
  damaged inputs. `signoff` structure, crossings, equiv and gatesim pass on
  the stitched and clock-tree databases.
- CI: `make ci` passed on a clean clone of f05397e (38 minutes on 8 threads,
  beside detailed routing; 27 minutes alone at 5dcfe82).

Open:

- Detailed routing (back-end run 3) now stops after nine passes and wrote
  its database after 3 h 23 min with 4 violations. All four are M4 spacing
  between the lowest output pin of an SRAM and the obstruction of the SRAM
  stacked directly below it. Routing cannot clear them, because the SRAMs of
  each column abut. A gap between stacked SRAMs needs a new floorplan and a
  full back-end run.
- On the routed wires, `signoff` finds setup at -22.6 ps (6 endpoints), hold
  at -14.8 ps at FF (110 endpoints) and -3.1 ps at TT, and 141 pins over the
  slew limit at SS. The ECO stage (`make eco`) repairs these on the extracted wires
  (setup +1.1 ps and hold +3.0 ps by the flow's own count), but its detailed
  route of 4,327 touched nets ran out of memory beside a `signoff` run, so
  it is not in the chain yet and the final stage starts from the routed
  database. The whole `signoff` run is not part of this commit.
- `signoff`'s rtl check fails on the clock-tree netlist (it stands in
  `signoff/pending`). Synthesis renames registers in three places: the
  unpacked array `stage` of `cluster_packer` is regrouped as a memory,
  `origin_phase` of `block_gather` is recoded one-hot, and `plan_read` of
  `triangle_setup` is folded into a memory read port. A synthesis hook that
  maps the arrays to flip-flops first and keeps state encodings passed rtl on
  a probe netlist, for 716 more cells (runs/2026-12-20-rtl-check.rst). It
  changes the netlist from synthesis on, so it waits for the next full
  back-end run.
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
- CI takes 27 to 38 minutes against the 20 aimed at. Global placement alone
  takes 13 minutes.
- The unit benches in tests/unit are development benches that `make` does
  not run.

## Using the repository

The test command is `make ci`, which `.ci/run` calls.

| Command | What it does |
|---|---|
| `make ci` | the model checks; `signoff` on lock, design, bench, coverage and mutants, with the latency and four-state checks, beside synthesis; the flow through global placement; the floorplan check and `signoff --early` on the global-placed database |
| `make signoff` | every stage from synthesis to GDS and the hand-off views, the whole `signoff` run, the floorplan check and the scan shift simulation on the final database and netlist (and the scan simulation on a broken chain, which must fail), and the latency and four-state checks |
| `make model` | the reference model's self-test, and the check that the committed vectors are current |
| `make bench` | builds the testbench with Verilator and runs its 12 runs |
| `make signoff-fn` | `signoff run` on lock, design, bench, coverage and mutants |
| `make check-latency`, `make check-reset-x` | the 12-cycle latency of every lane group, and the four-state reset simulation (Icarus) |
| `make synth`, `make floorplan`, `make global-place`, `make place` | the flow stages into `build/flow/` |
| `make stitch`, `make cts`, `make global-route`, `make route`, `make final`, `make gds` | the stages after placement: scan stitching, the clock tree, global and detailed routing, fill and the final database, and the GDS |
| `make eco` | the timing ECO on the routed database (not yet in the chain to `make final`) |
| `make views` | the hand-off views: the abstract LEF and the SS and FF Liberty models in `build/flow/views/` (the netlist, DEF, SDC and SPEF come from `make final`) |
| `make check-floorplan` | the floorplan and scan-target check on the placed database (`CHECK_STAGE=6_final` for the final one), and its run on a damaged copy, which must fail |
| `make check-scan` | the scan shift simulation through every chain of the final netlist |
| `make early` | `signoff run --early` on the placed database |
| `make picture`, `make picture-final` | the layout pictures of the placed and the final database |

`build/` holds every result and is never committed. A stage is rebuilt when
the hash of its inputs changes, not their dates. All runs use 8 threads
unless `NUM_CORES` is given, and repeat exactly at a fixed thread count.
The stages took, at 8 threads: synthesis 9 minutes, floorplan and global
placement 17, detailed placement 8, scan stitching 7, the clock tree 18,
global routing 55 (back-end run 2), detailed routing 3 h 23 min at a peak
of 44 GB (back-end run 3). The time of a whole `make signoff` is not known
yet.

The project needs these tools, all installed on the machine and checked by
`.ci/run`: `signoff`, the sign-off command, whose verdict is the project's
sign-off; OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform; Yosys
with `read_slang`; Verilator; Icarus Verilog; KLayout's Python module; Python 3.

## Documents

- `doc/specification.rst`: the function, number formats, architecture,
  pipeline, memories, clocking, floorplan, derived sizes and the RTL freeze.
- `doc/interface.rst`: ports, streams, registers, resets and shared resources.
- `doc/design_review.rst`: the review of the plan and the test or run that
  covers each case.
- `runs/README.rst`: the table of runs, with one record for each run that
  decided something.
