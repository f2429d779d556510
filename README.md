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

**The block is not signed off.** It is placed at full size on its floorplan.
The clock tree and routing of the current RTL, the GDS and the whole
`signoff` run are not done yet, so there is no SIGNOFF PASS.

## Targets and results

Timing figures come from the flow's placement reports, with ideal clocks and
placement parasitics, and rest on the typical-only SRAM views, so they are
estimates. Bench figures come from `signoff run --only bench`.

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C | 909 ps (1.1 GHz), 27 ps uncertainty, 5% OCV | worst slack -0.7 ps, one endpoint (the core reset), with ideal clocks | placement run 3, 5dcfe82 |
| Hold at FF | 8 ps uncertainty | worst slack -10.3 ps before hold repair | placement run 3, 5dcfe82 |
| Cells | at most 150,000 synthesized (1.5 times the limits' 100,000) | 109,635 after synthesis, 111,764 placed | placement run 3, 5dcfe82 |
| SLVT share | at most 25% of cells | 20.7% | placement run 3, 5dcfe82 |
| Outline | 1.6:1 at 47% starting utilization | die 306.018 x 191.160 um (1.601:1), 47.00% | floorplan check, 5dcfe82 |
| Keep-out | 24 x 24 um, no cells, no M1 to M4 | no cell, row or M1 to M4 shape inside | floorplan check, 5dcfe82 |
| Pins, macros | pins by edge, macros turned as planned | 894 pins on their edges, 9 macros as planned | floorplan check, 5dcfe82 |
| Level-3 block rate | at most 12 cycles a block | 12.000 | `signoff` bench, 5dcfe82 |
| Small-triangle rate | at most 4 cycles a triangle | 3.929 | `signoff` bench, 5dcfe82 |
| Long and short clusters alternating | at most 16 cycles a pair (own goal) | 15.000 | `signoff` bench, 5dcfe82 |
| Latency | at most 12 cycles per lane group | 12 worst, over 9 cases | latency check, 5dcfe82 |
| Bit-exact clusters | every beat equal to the model's | 12 of 12 bench runs, sustained workload included | `signoff` bench, 5dcfe82 |
| Four-state reset | no control output unknown after a reset | 0 unknown in 1,654 edges | four-state check, 5dcfe82 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30, 18 of 20 | `signoff` mutants, 5dcfe82 |
| Coverage | 90% of lines and branches | passed | `signoff` coverage, 5dcfe82 |
| Signal layers, power | signals M1 to M7, power on M8 and M9 | settings and placed pins only; not routed | floorplan check, 5dcfe82 |
| Static IR drop | 3% per rail | not run | |
| Scan | 16 chains, full scan | 14,927 scan flip-flops at 5dcfe82; 16 chains stitched and shifted on the older run 1 database | floorplan check, 5dcfe82; runs/2026-12-20-cts.rst |
| Sign-off | SIGNOFF PASS | not run whole | |

## Status

Figures come from commit 5dcfe82 (placement run 3 and the clean-clone CI
rehearsal), unless a row names another.

Closed:

- The specification, interface description and design review table, with
  every width and number format, the record and cluster formats, the
  pipeline and latency, the floorplan and the derived sizes.
- The reference model, the bench vectors and the RTL of every unit at full
  size (`LANES` = 4), with the nine macros under their planned names.
- The testbench: 12 runs, all passing, with both throughput figures; the
  latency and four-state checks; `signoff` lock, design, bench, coverage and
  mutants passing.
- Constraints by mode (`func`, `shift`), and the flow through detailed
  placement at 909 ps, with placed setup slack within 5% of the period.
- CI: `make ci` passed on a clean clone in 27 minutes on 8 threads.

Open:

- Scan stitching, the clock tree, routing, GDS and the whole `signoff` run
  in both modes. The stage scripts are committed (`make stitch`, `cts`,
  `global-route`, `route`, `final`, `gds`, `check-scan`) and were brought up
  through the clock tree and global routing on placement run 1's older
  database only (runs/2026-12-20-cts.rst): 16 chains, a clock skew of 222 ps,
  setup -58.6 ps after the tree, no routing overflow. Detailed routing, the
  final stage and the GDS have not run. There is no `signoff/pending` file,
  because no check that `make ci` runs is failing, and the whole `signoff`
  run has not been made.
- The block is flat, so flat timing across a hierarchy does not apply.
- The plan's size was 50,000 cells; the design has about 110,000. The
  specification is corrected, and `LANES` = 4 is the only count that meets
  both rates (runs/2026-12-20-sizing.rst).

Known weaknesses, found by the checks and by reading:

- Four mutants survive the bench at 5dcfe82 (the check passes with them). Mutant 6
  (bit 5 of the limit clamp compare stuck at 1) changes no output. Mutant 23
  (the packer's index-row completion stuck at 1) changes nothing that the
  bench reached: at most two index rows were ever queued in the 12 runs, which
  is evidence, not a proof. Control mutant 94 (the status crossing's request
  not held) changes only how fresh a status snapshot is. Control mutant 95
  (block gather reading rows early) changes only the internal latency, which
  the latency check catches (4 of 9 cases at 13 cycles) and the bench does
  not.
- TRIANGLE_COUNT now counts a triangle one `clk` cycle after its record moves.
  The bench reads it after each case and passes, but the status age bound in
  the interface description was not derived again after that change.
- The last setup miss at placement is the core reset's distribution from its
  synchronizer (about 800 ps of buffered wire), which the clock tree stage
  must repair.

## Using the repository

The test command is `make ci`, which `.ci/run` calls.

| Command | What it does |
|---|---|
| `make ci` | the model checks; `signoff` on lock, design, bench, coverage and mutants, with the latency and four-state checks, beside synthesis; the flow through global placement; the floorplan check and `signoff --early` on the global-placed database |
| `make model` | the reference model's self-test, and the check that the committed vectors are current |
| `make bench` | builds the testbench with Verilator and runs its 12 runs |
| `make signoff-fn` | `signoff run` on lock, design, bench, coverage and mutants |
| `make check-latency`, `make check-reset-x` | the 12-cycle latency of every lane group, and the four-state reset simulation (Icarus) |
| `make synth`, `make floorplan`, `make global-place`, `make place` | the flow stages into `build/flow/` |
| `make check-floorplan` | the floorplan and scan-target check on the placed database, and its run on a damaged copy, which must fail |
| `make early` | `signoff run --early` on the placed database |
| `make picture` | the layout picture of the placed database |
| `make stitch`, `make cts`, `make global-route`, `make route`, `make final`, `make gds` | the stages after placement, brought up through global routing only |
| `make check-scan` | the scan shift simulation through every chain of the final netlist |

`build/` holds every result and is never committed. A stage is rebuilt when
the hash of its inputs changes, not their dates. All runs use 8 threads
unless `NUM_CORES` is given, and repeat exactly at a fixed thread count. The
clean-clone rehearsal of `make ci` took 27 minutes on 8 threads.

The project needs these tools, all installed on the machine and checked by
`.ci/run`: `signoff`, the sign-off command, whose verdict is the project's
sign-off; OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform; Yosys
with `read_slang`; Verilator; Icarus Verilog; Python 3.

## Documents

- `doc/specification.rst`: the function, number formats, architecture,
  pipeline, memories, clocking, floorplan and derived sizes.
- `doc/interface.rst`: ports, streams, registers, resets and shared resources.
- `doc/design_review.rst`: the review of the plan and the test or run that
  covers each case.
- `runs/README.rst`: the table of runs, with one record for each run that
  decided something.
