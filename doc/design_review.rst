=============
Design review
=============

The plan was reviewed against the requirements alone, by working concrete
cases through it. Each row gives the failing case, its severity, the fix taken
into the specification (or the reason for none) and the test or run that
covers it. Rows R1 to R10 come from the first review, rows S1 to S6 from a
second reading of the plan. Rows T1 and T2 come from a review of release
1.1's clock change (26 low-duty gates kept above their own subtrees, and new
gates on the streamer's spare and output data registers and the decoder's end
flags), made from the requirements, the specification and the change alone,
with the bench run on the changed RTL and a trial clock-tree database read at
SS, FF and TT. Rows T3 and T4 come from a review of the useful skew that the
clock-tree stage adds (dc316bb), made in the same way, with release 1.1's
clock-tree database read at SS, FF and TT on placement wires. Routed and
extracted wires, mode shift's own constraints and ``cfg_clk`` were not part of
that review. Rows T5 to T7 come from a review, made in the same way, of
the ECO step that moves the clock buffers above the port registers of
``clk`` to a faster flavor (e1df8c4), read against run 9's databases and
sign-off report without a new timing session. Rows U1 and U2 come from a
review, made in the same way, of release 1.2's bank swap in the cluster
packer (ee493cf and 63fe31e), in which the two RAM pairs change owner on
their own. It ran the bench, the latency, sustained and back-half unit
checks, and a copy of the back-half unit bench with checks of its own at
every handoff, over about 1,950 random and 87 directed cases at three to five
lanes, with and without back-pressure and core resets.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 256 level-2 triangles need 1,024 level reads and 256 level writes on the
       single-port level table, 5 cycles per triangle, so the 4-cycle rate
       fails once level loading is counted.
     - high
     - Batches: level records first, then descriptors and blocks, then end of
       batch. The small-triangle rate is stated over a loaded batch and the
       level load separately. A triangle's own level in its descriptor was not
       taken, because a neighbor later in the stream would read a level not yet
       written.
     - run small, run workload (FIGURE small_triangle_cycles); goal
       bench_max_small_triangle_cycles
   * - R2
     - Level-3 and level-1 triangles alternating with one cluster per
       ping-pong bank: the packer waits for the bank the streamer still reads,
       24 cycles for 16 cycles of work.
     - high
     - Each bank holds several clusters; the banks swap when the streamer has
       emptied its bank.
     - run alternating (FIGURE level3_block_cycles)
   * - R3
     - With the whole block read in cycles 0 and 1, lane group 11 of a level-3
       block is written in cycle 20, so the 12-cycle bound holds only for the
       first group.
     - high
     - Latency counted per lane group from the read of the last row it needs;
       rows read just in time and read again; allocation 10 stages plus 2
       cycles of waiting.
     - latency check over every bench case, which the ``limits`` case
       failed at 15 cycles until the packer stalled before a drained bank
   * - R4
     - Trial synthesis picks 3 lanes, nearest 50,000 cells, and misses both
       rates; 5 lanes add a lane that the 4-vertex rows hold to 12 cycles.
     - high
     - Count cells at 3, 4 and 5 lanes; only 4 meets both rates.
     - first synthesis run record
   * - R5
     - ``m_axis_tready`` low for one cycle right after a block read: the
       freely clocked SRAM loses ``rd_out`` before the gated register loads.
     - high
     - SRAM clocks never gated, reads never stalled, read data caught in
       ungated buffers.
     - run stall_block (one-cycle back-pressure at each of the 12 phases)
   * - R6
     - ``m_axis_tready`` held low, then ``rst_n``: the closed stage gates keep
       their data and a stale beat leaves after reset.
     - high
     - Enable register resets to 1 and is forced on during reset; valid bits
       on flip-flops the reset reaches; reset held two cycles beyond the
       synchronizer.
     - run reset_hold; four-state reset simulation
   * - R7
     - A level record changes a level while a queued descriptor still has to
       read it, so the result depends on back-pressure.
     - high
     - A level record holds the input until every descriptor accepted before it
       has finished its level reads.
     - run stall_level
   * - R8
     - The input ends with an open cluster, which is never sent.
     - high
     - End-of-batch record closes the open cluster.
     - run partial
   * - R9
     - Both cluster RAM columns facing west: no channel for pins and hold
       buffers, and about 528 nets across each RAM on M6.
     - high
     - Columns face each other in pairs across shared channels; only
       registered buses cross the back of a column.
     - placement and global-route records in runs/
   * - R10
     - The locked ceiling of 100,000 cells lets a netlist three times the
       estimate pass.
     - medium
     - Not changed: the key is a ceiling at twice the estimate. The planned
       size is held by the count at the first synthesis.
     - first synthesis run record
   * - S1
     - The streamer's bank holds 63 rows; the packer fills rows 0 to 59 of the
       other bank, then opens a cluster at row 60 that needs row 64. The enable
       falls, the rest of the cluster is stuck in the stopped pipeline and the
       swap never comes.
     - high
     - A cluster starts only with 16 vertex rows and a whole cluster's index
       rows free; otherwise the packer stops before the first row write and
       swaps.
     - run bankfill
   * - S2
     - An edge shared by two batches: the neighbor in the other batch has no
       level entry, and its index selects an unrelated entry, so a crack
       appears.
     - high
     - The 256 level entries cover the batch's triangles and all their outside
       neighbors.
     - run workload (an edge shared by two batches)
   * - S3
     - A core reset alone in the middle of a level-5 triangle: the fabric
       sends the orphan blocks, and the next triangle takes them.
     - high
     - After a core reset the decoder discards input until a level record
       with batch start; ``m_axis_tuser[0]`` marks each cluster's first beat.
     - run reset_core
   * - S4
     - Level 3: row 3 serves groups 8 to 11, so group 11 has a latency of 13.
       Level 0: a row with three slots waits for the next triangle.
     - high
     - Block rows read again; part-filled rows written when no full row is
       ready.
     - latency check over every bench case
   * - S5
     - One hold register: consecutive reads with the enable falling in
       between lose the first read's data.
     - high
     - Two-entry buffers on every RAM read in consecutive cycles, reads issued
       only with an entry reserved.
     - runs stall_block, stall_level, bankfill
   * - S6
     - The last row of a cluster and the first row of the next are ready in
       the same cycle, and the single write port loses one.
     - high
     - A row queue in front of each cluster RAM write port; its cycle counted
       in the latency; swap only after the last row is written.
     - runs alternating, bankfill
   * - T1
     - A leaf of a kept gate's subtree (``descriptor_entry[0].u_low_gate``)
       groups 22 registers over 15 x 77 um. One BUFx12f in their middle gives
       53.1 ps of clock-pin slew at TT on placement wires, and routing added
       about half again in release 1.0, against the 60 ps limit.
     - medium
     - The ungated registers of each leaf are split across their longer side
       until each group is at most 40 um wide (half perimeter), each behind
       its own buffer. The trial's worst register clock pin then fell to
       35.0 ps at TT on placement wires, with none over 40 ps.
     - sign-off clocks check on the routed database of release 1.1: 36.6 ps
       at TT, no pin over (run 9)
   * - T2
     - The specification's clock arrival table and its SRAM offset (about
       75 ps) still give back-end run 5's tree. The trial tree clocks the
       registers at 392 to 463 ps at SS, about 35 ps later, and the level
       table about 116 ps ahead of the registers' mean.
     - low
     - The table is taken again from the clock report of release 1.1's
       final database, with its extracted wires (run 9): registers 341.8 to
       453.1 ps at SS, SRAMs about 35 ps ahead of the registers' mean.
     - ``make clock-report CHECK_STAGE=6_final`` on release 1.1's run
   * - T3
     - ``insert_buffer`` appends its own index to the name that it is given, so
       the skew buffers are named ``skew_110442`` to ``skew_610447``. No
       pattern of the power breakdown matched them, so its step in
       ``make signoff`` would have stopped with "fits no group" after the
       sign-off run. The timing-driven placement's ``placeN`` buffers and the
       kept gates' subtree buffers, whose names hold their module's path,
       fitted no group either.
     - medium
     - The breakdown has a group for the skew buffers, counts ``placeN`` with
       the resizer's buffers and matches clock buffer names over the rest of
       the instance name (a2ab29b). Every one of the 123,420 cell instances
       of release 1.1's clock-tree database then fits a group. On the final
       database one more name fitted none, the resizer's ``split`` without a
       number; the resizer's pattern takes it since, and the ECO's ties
       (``tieN``) have a group of their own.
     - ``make power-breakdown`` in release 1.1's ``make signoff``
   * - T4
     - The step does not leave out registers on port paths, which sign-off
       holds within 45.45 ps of the mean clock arrival. The output stream's
       registers capture with +15.3 to +18.3 ps at SS and launch their output
       paths with about 250 ps to spare, because the output budget counts from
       the mean and not from the register's own clock. If the repair left one
       under 10 ps, two or three buffers would take it past the bound. In
       release 1.1's run one buffer put ``edge_j[63]`` 30.8 ps and two put
       ``edge_j[64]`` 54.2 ps after the mean at SS. That run delayed no port
       register.
     - medium
     - Leave out the registers on port paths, found once before the first
       round, or limit each register's added delay to the bound less its
       present offset from the mean. Not done in release 1.1.
     - closed by 34dd782: the step leaves out the 825 registers on port
       paths. Back-end run 11 delayed 8 clock pins, none of them on a port
       path, and its sign-off passes port skew at SS, TT and FF.
   * - T5
     - The first version of the ECO's port-register step judged the late
       clock arrival at SS alone. Sign-off takes the latency midway between
       early and late and checks SS, TT and FF. Run 9's worst port register
       (``u_record_decoder/beat_data[73]``) lay +57.6 ps after the mean at SS
       and +56.5 ps at FF, because most of its lateness is wire. A flavor
       swap removes cell delay only, so the first version would have left
       about 47 ps at FF while reporting none over its target.
     - high
     - The step measures with the constraints' own helper at both corners
       (570dd3f). With every buffer under its cap swapped it reaches 24.0 ps
       at SS and 44.8 ps at FF on run 9's routed database, so FF keeps less
       than 1 ps of margin. The wire of the west branch
       (``clknet_3_2_0_clk_regs``, 74.8 ps into ``clkbuf_5_10_0_clk_regs`` at
       FF) has to come out in the clock-tree stage.
     - closed by 34dd782. The tree stage hangs the SRAM clock copies on a
       copy of their trunk net's driver, so that ``clknet_3_2_0_clk_regs``
       keeps four loads. Back-end run 11's sign-off passes port skew with
       39.8 ps at SS and 39.3 ps at FF, after one flavor swap in the ECO.
   * - T6
     - The step moves the record decoder's block RAM write registers earlier
       and leaves most SRAM clock copies at their flavor. The fakeram views
       hold every input 50 ps after the clock, so hold at those SRAM inputs
       shrinks by about 8 ps at FF and 13 ps at TT. The flow repairs hold at
       FF only, while sign-off also checks TT.
     - medium
     - The ECO's hold repair mends what FF shows (10 hold buffers in run
       10). Counting the SRAM clock pins below each buffer, or timing the
       SRAM inputs after each round, is not done.
     - open. Run 10's sign-off holds +3.8 ps at FF and +13.1 ps at TT.
   * - T7
     - The step's count of registers still late was dropped, and nothing
       measured the port registers after the repair and reroute.
     - medium
     - The ECO prints a warning with the count, and the final stage reports
       the offsets at both corners on the extracted wires (570dd3f). The
       flow does not stop on a late register, and sign-off judges it.
     - closed by 570dd3f, seen in run 10's final stage (45.0 ps at FF).
   * - U1
     - The sink holds the output off, and a flip is made while the streamer
       still has one row to read. The flip's own lane group and the next one
       enter compaction, and when no item follows them nothing requests a
       stall, so their rows wait for the swap with the enable high (3 and 4
       cycles from compaction to the row write in two random cases). The
       design before release 1.2 does the same.
     - low
     - Not changed. The wait comes only while the sink holds the output off,
       and the 12-cycle latency is specified without stalls. The sentence
       that no lane group waits for a swap inside the latency path holds for
       an always-ready sink.
     - open; latency check (always-ready sink, 12 cycles worst over 9 cases)
   * - U2
     - No run reaches the header stall while a bank flip is pending, and
       mutant 107 (``header_early`` never cleared by a close) survives the
       bench since the bank stalls that the bench used to reach are gone.
     - medium
     - The back-half unit bench gets a case (``header_wait``) of level-0
       units back to back under limits of 3 vertices and 1 triangle, which
       holds a header for the index RAM pair that has not yet changed
       owner while the next cluster closes. Whether the block's front end
       can send that sequence is not known.
     - open; ``make check-back`` fails with the mutant at 4 and 3 lanes
