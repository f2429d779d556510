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
scan stitching, the clock tree and global routing at full size (back-end run
2, RTL of 5dcfe82, scripts of c02087e). Detailed routing did not finish, and
the final views, the GDS and the whole `signoff` run have not been made, so
there is no SIGNOFF PASS.

## Targets and results

Timing figures come from the flow's own reports at the stage named, and rest
on the typical-only SRAM views, so they are estimates. Bench figures come from
`signoff run --only bench`.

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C | 909 ps (1.1 GHz), 27 ps uncertainty, 5% OCV | worst slack +1.8 ps at global route, propagated clocks | back-end run 2, 5_1_global_route |
| Hold at FF | 8 ps uncertainty | worst slack +2.3 ps at global route | back-end run 2, 5_1_global_route |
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
| Routing | no overflow; signals M1 to M7, power on M8 and M9 | no overflow at global route, 20.4% used, M2 to M7 | back-end run 2, 5_1_global_route |
| Static IR drop | 3% per rail | not run | |
| Scan | 16 chains, full scan | 14,927 scan flip-flops in 16 chains (15 of 985 or 986 on `clk`, one of 141 on `cfg_clk`); the shift simulation passed 256 bits through every chain of the global-route netlist (not yet the final one) | scan check and floorplan check, back-end run 2, 5_1_global_route |
| Sign-off | SIGNOFF PASS | not run whole | |

## Status

Figures come from back-end run 2 (RTL of 5dcfe82, flow scripts of c02087e,
recorded in runs/2026-12-20-backend-2.rst) and from the clean-clone CI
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

- Detailed routing of back-end run 2 did not finish. It fell from 42,813
  violations after its first pass to 4 after its eleventh, mostly M2 at
  first, but was left at about 3 h 40 min while it repeated those 4, so no
  routed database was written. Fill, the final views, the GDS, the whole
  `signoff` run, the scan shift simulation of the final netlist and the
  floorplan check of the final database have not run. The next run limits
  the router's passes, clears the last violations by an ECO stage, and tries
  a larger global-route layer adjustment on M2 and M3 (0.25 now, half the
  flow's default), the likely cause of the slow first passes. There is no
  `signoff/pending` file, because no check that `make ci` runs is failing and
  the whole `signoff` run has not been made.
- `signoff`'s rtl check fails on the clock-tree netlist: 244 registers of the
  RTL and 205 of the netlist find no partner, and the next states of 2,440
  registers that depend on them stay unproved. The equivalence of the
  clock-tree and synthesized netlists passes, so the difference most likely
  lies between how synthesis and the check's own reading of the RTL name,
  merge and recode registers. Synthesis that keeps register names is the next step.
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
  close to the machine's 47 GB.
- CI takes 27 to 38 minutes against the 20 aimed at. Global placement alone
  takes 13 minutes.
- The unit benches in tests/unit are development benches that `make` does
  not run.

## Using the repository

The test command is `make ci`, which `.ci/run` calls.

| Command | What it does |
|---|---|
| `make ci` | the model checks; `signoff` on lock, design, bench, coverage and mutants, with the latency and four-state checks, beside synthesis; the flow through global placement; the floorplan check and `signoff --early` on the global-placed database |
| `make signoff` | every stage from synthesis to GDS, the whole `signoff` run, the floorplan check and the scan shift simulation on the final database and netlist (and the scan simulation on a broken chain, which must fail), and the latency and four-state checks |
| `make model` | the reference model's self-test, and the check that the committed vectors are current |
| `make bench` | builds the testbench with Verilator and runs its 12 runs |
| `make signoff-fn` | `signoff run` on lock, design, bench, coverage and mutants |
| `make check-latency`, `make check-reset-x` | the 12-cycle latency of every lane group, and the four-state reset simulation (Icarus) |
| `make synth`, `make floorplan`, `make global-place`, `make place` | the flow stages into `build/flow/` |
| `make stitch`, `make cts`, `make global-route`, `make route`, `make final`, `make gds` | the stages after placement: scan stitching, the clock tree, global and detailed routing, fill and the final views, and the GDS |
| `make check-floorplan` | the floorplan and scan-target check on the placed database (`CHECK_STAGE=6_final` for the final one), and its run on a damaged copy, which must fail |
| `make check-scan` | the scan shift simulation through every chain of the final netlist |
| `make early` | `signoff run --early` on the placed database |
| `make picture`, `make picture-final` | the layout pictures of the placed and the final database |

`build/` holds every result and is never committed. A stage is rebuilt when
the hash of its inputs changes, not their dates. All runs use 8 threads
unless `NUM_CORES` is given, and repeat exactly at a fixed thread count.
The stages took, at 8 threads: synthesis 9 minutes, floorplan and global
placement 17, detailed placement 8, scan stitching 7, the clock tree 18,
global routing 55 (back-end run 2). Detailed routing reached 4 violations
after about 3 h 30 min and 44 GB and had not ended, so the time of a whole
`make signoff` is not known yet.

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
