// Mutant 23 proof harness

`ifdef WEAK
  `ifdef MITER
    `define PACKER cluster_packer_weak_merged
  `else
    `define PACKER cluster_packer_weak
  `endif
`elsif MITER
  `define PACKER cluster_packer_merged
`else
  `define PACKER cluster_packer_gold
`endif

module packer_miter (
  input  logic             clk,
  input  logic             core_reset,
  input  logic [6:0]       vertex_limit,
  input  logic [6:0]       triangle_limit,
  input  logic             issue_valid,
  input  logic             issue_end,
  input  logic             issue_first,
  input  logic [1:0]       issue_nb_log,
  input  logic [2:0]       issue_decimate,
  input  logic [7:0]       issue_base_index,
  input  logic [3:0]       issue_block,
  input  logic [2:0]       issue_base_level,
  input  logic [3:0]       survivor_valid,
  input  logic [3:0][5:0]  survivor_rank,
  input  logic [7:0][17:0] triangle_slots,
  input  logic [3:0][63:0] lane_vertex,
  input  logic             stream_read_enable,
  input  logic             stream_read_bank,
  input  logic [5:0]       stream_read_row,
  input  logic [6:0]       stream_rows_left,
  input  logic             stream_busy
);

  localparam int LAST = 5;

  // Hold scan off, as in function mode
  logic scan_en;

  assign scan_en = 1'b0;

  // Advance register of the top level
  logic advance;
  logic stall_request;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      advance <= 1'b1;
    end else begin
      advance <= !stall_request;
    end
  end

  // Reset at the start, and hold every reset at least two cycles, as the
  // reset synchronizer's stretch does
  logic [1:0] start = 2'b11;
  logic       reset_rise;
  logic       reset_held = 1'b0;

  always_ff @(posedge clk) begin
    start <= {start[0], 1'b0};
    reset_held <= core_reset;
  end

  assign reset_rise = core_reset && !reset_held;

  logic reset_rise_held = 1'b0;

  always_ff @(posedge clk) begin
    reset_rise_held <= reset_rise;
  end

  always_comb begin
    if (start != 2'b00 || reset_rise_held) begin
      assume (core_reset);
    end
  end

  // Track the unit protocol of the block gather. Every unit is sent whole as
  // its lane groups 0 to G - 1, with gaps allowed, and an end-of-batch marker
  // comes only between units.
  logic       unit_open;
  logic [3:0] unit_group;
  logic [1:0] unit_nb_log;
  logic [2:0] unit_decimate;
  logic [3:0] group;
  logic [1:0] nb_log;
  logic [2:0] decimate;
  logic [3:0] last_group;
  logic [1:0] decimated;
  logic [6:0] unit_triangles;
  logic [6:0] group_offset;
  logic [3:0] group_triangles;
  logic       sampled;

  assign sampled = advance && !core_reset && issue_valid;
  assign group = unit_open ? unit_group : 4'd0;
  assign nb_log = unit_open ? unit_nb_log : issue_nb_log;
  assign decimate = unit_open ? unit_decimate : issue_decimate;

  always_comb begin
    decimated = 2'd0;
    if (nb_log != 2'd0) begin
      decimated = {1'b0, decimate[0]} + {1'b0, decimate[1]} + {1'b0, decimate[2]};
    end
    case (nb_log)
      2'd0: begin
        last_group = 4'd0;
        unit_triangles = 7'd1;
      end
      2'd1: begin
        last_group = 4'd1;
        unit_triangles = 7'd4 - 7'(decimated);
      end
      2'd2: begin
        last_group = 4'd3;
        unit_triangles = 7'd16 - 7'(decimated) * 7'd2;
      end
      default: begin
        last_group = 4'd11;
        unit_triangles = 7'd64 - 7'(decimated) * 7'd4;
      end
    endcase
    group_offset = {group[3:0], 3'd0};
    if (unit_triangles <= group_offset) begin
      group_triangles = 4'd0;
    end else if (unit_triangles - group_offset >= 7'd8) begin
      group_triangles = 4'd8;
    end else begin
      group_triangles = 4'(unit_triangles - group_offset);
    end
  end

  always_comb begin
    if (sampled && issue_end) begin
      assume (!unit_open);
    end
    if (sampled && !issue_end) begin
      assume (issue_first == !unit_open);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      unit_open <= 1'b0;
      unit_group <= 4'd0;
    end else if (sampled && !issue_end) begin
      unit_open <= group != last_group;
      unit_group <= group + 4'd1;
      if (!unit_open) begin
        unit_nb_log <= issue_nb_log;
        unit_decimate <= issue_decimate;
      end
    end
  end

  // Carry each group's triangle count to the compaction stage, where the
  // triangle assembler's output meets it as a prefix of valid slots
  logic [LAST:1]      shadow_valid;
  logic [LAST:1]      shadow_end;
  logic [LAST:1][3:0] shadow_triangles;
  logic [7:0]         triangle_valid;

  always_ff @(posedge clk) begin
    if (advance) begin
      if (core_reset) begin
        shadow_valid <= '0;
      end else begin
        shadow_valid <= {shadow_valid[LAST-1:1], issue_valid};
      end
      shadow_end <= {shadow_end[LAST-1:1], issue_end};
      shadow_triangles <= {shadow_triangles[LAST-1:1], group_triangles};
    end
  end

  always_comb begin
    triangle_valid = 8'd0;
    if (shadow_valid[LAST] && !shadow_end[LAST]) begin
      for (int slot = 0; slot < 8; slot++) begin
        triangle_valid[slot] = 4'(slot) < shadow_triangles[LAST];
      end
    end
  end

  // Packer on free inputs
  logic [5:0]   unit_vertex_base;
  logic         back_busy;
  logic         stream_handoff;
  logic         stream_handoff_bank;
  logic [6:0]   stream_handoff_rows;
  logic         vertex_ram0_ce;
  logic         vertex_ram0_we;
  logic [5:0]   vertex_ram0_addr;
  logic [255:0] vertex_ram0_wdata;
  logic         vertex_ram1_ce;
  logic         vertex_ram1_we;
  logic [5:0]   vertex_ram1_addr;
  logic [255:0] vertex_ram1_wdata;
  logic         index_ram0_ce;
  logic         index_ram0_we;
  logic [5:0]   index_ram0_addr;
  logic [255:0] index_ram0_wdata;
  logic         index_ram1_ce;
  logic         index_ram1_we;
  logic [5:0]   index_ram1_addr;
  logic [255:0] index_ram1_wdata;

  `PACKER u_packer (
    .clk (clk), .core_reset (core_reset), .advance (advance), .scan_en (scan_en),
    .vertex_limit (vertex_limit), .triangle_limit (triangle_limit),
    .issue_valid (issue_valid), .issue_end (issue_end), .issue_first (issue_first),
    .issue_nb_log (issue_nb_log), .issue_decimate (issue_decimate),
    .issue_base_index (issue_base_index), .issue_block (issue_block),
    .issue_base_level (issue_base_level), .unit_vertex_base (unit_vertex_base),
    .survivor_valid (survivor_valid), .survivor_rank (survivor_rank),
    .triangle_valid (triangle_valid), .triangle_slots (triangle_slots),
    .lane_vertex (lane_vertex), .stall_request (stall_request), .back_busy (back_busy),
    .stream_read_enable (stream_read_enable), .stream_read_bank (stream_read_bank),
    .stream_read_row (stream_read_row), .stream_rows_left (stream_rows_left),
    .stream_busy (stream_busy), .stream_handoff (stream_handoff),
    .stream_handoff_bank (stream_handoff_bank), .stream_handoff_rows (stream_handoff_rows),
    .vertex_ram0_ce (vertex_ram0_ce), .vertex_ram0_we (vertex_ram0_we),
    .vertex_ram0_addr (vertex_ram0_addr), .vertex_ram0_wdata (vertex_ram0_wdata),
    .vertex_ram1_ce (vertex_ram1_ce), .vertex_ram1_we (vertex_ram1_we),
    .vertex_ram1_addr (vertex_ram1_addr), .vertex_ram1_wdata (vertex_ram1_wdata),
    .index_ram0_ce (index_ram0_ce), .index_ram0_we (index_ram0_we),
    .index_ram0_addr (index_ram0_addr), .index_ram0_wdata (index_ram0_wdata),
    .index_ram1_ce (index_ram1_ce), .index_ram1_we (index_ram1_we),
    .index_ram1_addr (index_ram1_addr), .index_ram1_wdata (index_ram1_wdata)
  );

  // Follow the streamer's count of rows left to read. Its core reset clears
  // it, and only a handoff raises it, so a bank that the streamer has emptied
  // stays empty until the packer hands it the next one.
  logic [6:0] rows_left_before = 7'd0;
  logic       handoff_before = 1'b0;
  logic       reset_before = 1'b1;

  always_ff @(posedge clk) begin
    rows_left_before <= stream_rows_left;
    handoff_before <= stream_handoff;
    reset_before <= core_reset;
  end

  always_comb begin
    if (reset_before) begin
      assume (stream_rows_left == 7'd0);
    end else if (!handoff_before) begin
      assume (stream_rows_left <= rows_left_before);
    end
  end

  // Distinguishing condition: an advancing cycle clears the next index row
  // without completing a row, and that row is the oldest waiting one after
  // the edge
  logic clears_waiting;

  assign clears_waiting = advance && !u_packer.index_complete
                          && u_packer.index_start + 2'd1 == u_packer.index_head + {1'b0, u_packer.index_pop};

  // Find whether the next lane group to reach compaction opens a cluster.
  // Only a group that opens clears a tail row that is not dirty.
  function automatic logic opens_from(int oldest);
    logic found;
    logic result;
    found = 1'b0;
    result = !u_packer.open;
    for (int s = LAST; s >= 2; s--) begin
      if (s <= oldest && !found && u_packer.stage_valid[s] && !u_packer.stage[s].finish) begin
        found = 1'b1;
        result = u_packer.stage[s].opens;
      end
    end
    if (!found && u_packer.count_valid && !u_packer.count_end) begin
      found = 1'b1;
      result = u_packer.count_first && !u_packer.open;
    end
    return result;
  endfunction

  // Check the items in flight: a group that closes a cluster opens the
  // next, its rotation is one-hot, and a group after an end-of-batch
  // marker opens a cluster
  logic [LAST:2] ends_followed;
  logic [LAST:2] items_formed;

  always_comb begin
    for (int s = 2; s <= LAST; s++) begin
      ends_followed[s] = !(u_packer.stage_valid[s] && u_packer.stage[s].finish) || opens_from(s - 1);
      items_formed[s] = !u_packer.stage_valid[s]
                        || ((u_packer.stage[s].finish || !u_packer.stage[s].close || u_packer.stage[s].opens)
                            && u_packer.stage[s].rotation != 8'd0
                            && (u_packer.stage[s].rotation & (u_packer.stage[s].rotation - 8'd1)) == 8'd0
                            && u_packer.stage[s].first_positions == ~(u_packer.stage[s].rotation - 8'd1));
    end
  end

  // Check the banks of the rows in flight: each belongs to the packer's
  // bank or the allocation bank, and the older rows go first
  logic [3:0] index_rows_banked;
  logic [3:0] vertex_rows_banked;
  logic       rows_banked;

  always_comb begin
    for (int age = 0; age < 4; age++) begin
      logic [1:0] index_row;
      logic [1:0] vertex_row;
      index_row = u_packer.index_head + 2'(age);
      vertex_row = u_packer.vertex_head + 2'(age);
      index_rows_banked[age] = 2'(age) >= u_packer.index_tail - u_packer.index_head
                               || u_packer.index_bank[index_row] == u_packer.pack_bank
                               || (u_packer.index_bank[index_row] == u_packer.alloc_bank
                                   && (age == 3 || 2'(age + 1) >= u_packer.index_tail - u_packer.index_head
                                       || u_packer.index_bank[index_row + 2'd1] == u_packer.alloc_bank));
      vertex_rows_banked[age] = 2'(age) >= u_packer.vertex_tail - u_packer.vertex_head
                                || u_packer.vertex_bank[vertex_row] == u_packer.pack_bank
                                || (u_packer.vertex_bank[vertex_row] == u_packer.alloc_bank
                                    && (age == 3 || 2'(age + 1) >= u_packer.vertex_tail - u_packer.vertex_head
                                        || u_packer.vertex_bank[vertex_row + 2'd1] == u_packer.alloc_bank));
    end
    rows_banked = (!u_packer.index_dirty || u_packer.index_part_bank == u_packer.pack_bank
                   || u_packer.index_part_bank == u_packer.alloc_bank)
                  && (!u_packer.part_dirty || u_packer.part_bank == u_packer.pack_bank
                      || u_packer.part_bank == u_packer.alloc_bank)
                  && (!u_packer.header_valid || u_packer.header_bank == u_packer.pack_bank
                      || u_packer.header_bank == u_packer.alloc_bank)
                  && (opens_from(LAST) || (u_packer.part_bank == u_packer.alloc_bank
                                           && u_packer.index_part_bank == u_packer.alloc_bank))
                  && (!(u_packer.index_dirty || !opens_from(LAST))
                      || u_packer.index_bank[u_packer.index_tail] == u_packer.index_part_bank)
                  && (!(u_packer.part_dirty || !opens_from(LAST))
                      || u_packer.vertex_bank[u_packer.vertex_tail] == u_packer.part_bank);
  end

  // Check the RAM pairs that have moved to the new bank: the streamer has
  // emptied its bank, and no row of the old bank is left for that pair. A
  // part-filled row of the old bank is the youngest row of its ring.
  logic vertex_moved_banked;
  logic index_moved_banked;
  logic vertex_rows_old;
  logic index_rows_old;

  always_comb begin
    vertex_moved_banked = !u_packer.part_dirty || u_packer.part_bank == u_packer.alloc_bank;
    index_moved_banked = (!u_packer.index_dirty || u_packer.index_part_bank == u_packer.alloc_bank)
                         && (!u_packer.header_valid || u_packer.header_bank == u_packer.alloc_bank);
    vertex_rows_old = 1'b1;
    index_rows_old = 1'b1;
    for (int age = 0; age < 4; age++) begin
      if (2'(age) < u_packer.vertex_tail - u_packer.vertex_head
          && u_packer.vertex_bank[u_packer.vertex_head + 2'(age)] != u_packer.alloc_bank) begin
        vertex_moved_banked = 1'b0;
      end
      if (2'(age) < u_packer.index_tail - u_packer.index_head
          && u_packer.index_bank[u_packer.index_head + 2'(age)] != u_packer.alloc_bank) begin
        index_moved_banked = 1'b0;
      end
      if (2'(age) < u_packer.vertex_tail - u_packer.vertex_head
          && u_packer.vertex_bank[u_packer.vertex_head + 2'(age)] != u_packer.pack_bank) begin
        vertex_rows_old = 1'b0;
      end
      if (2'(age) < u_packer.index_tail - u_packer.index_head
          && u_packer.index_bank[u_packer.index_head + 2'(age)] != u_packer.pack_bank) begin
        index_rows_old = 1'b0;
      end
    end
  end

  // Strengthen the induction
  always_comb begin
    if (start == 2'b00 && reset_held) begin
      advance_in_reset : assert (advance);
    end
    if (start == 2'b00 && !core_reset) begin
      head_one_hot : assert (u_packer.index_head_row == 4'b0001 << u_packer.index_head);
      tail_one_hot : assert (u_packer.index_tail_row == 4'b0001 << u_packer.index_tail);
      opens_after_end : assert (ends_followed == '1);
      items_well_formed : assert (items_formed == '1);
      rows_in_banks : assert (index_rows_banked == '1 && vertex_rows_banked == '1 && rows_banked);
      if (u_packer.vertex_moved || u_packer.index_moved) begin
        moved_after_stream : assert (u_packer.flip_pending && rows_left_before == 7'd0 && !handoff_before
                                     && !reset_before);
      end
      if (u_packer.vertex_moved) begin
        vertex_moved_rows : assert (vertex_moved_banked);
      end
      if (u_packer.index_moved) begin
        index_moved_rows : assert (index_moved_banked);
      end
      if (u_packer.flip_pending && u_packer.part_dirty && u_packer.part_bank == u_packer.pack_bank) begin
        vertex_part_youngest : assert (vertex_rows_old);
      end
      if (u_packer.flip_pending && u_packer.index_dirty && u_packer.index_part_bank == u_packer.pack_bank) begin
        index_part_youngest : assert (index_rows_old);
      end
      if (u_packer.count_valid && u_packer.count_end) begin
        end_between_units : assert (!unit_open);
      end
      if (unit_open) begin
        unit_started : assert (u_packer.open || (u_packer.count_valid && !u_packer.count_end
                                                 && u_packer.count_first));
      end
    end
  end

`ifdef MITER
`ifndef WEAK
  // Take the condition as proved by the condition task
  always_comb begin
    if (start == 2'b00 && !core_reset) begin
      assume (!clears_waiting);
    end
  end
`endif

  // Start the mutant's rows as the packer's own
  always_comb begin
    if (start == 2'b11) begin
      assume (u_packer.mutant_rows == u_packer.index_rows);
    end
  end

  // Mark the rows whose contents reach a write: the complete rows waiting,
  // and the tail row unless the next group clears it
  logic [1:0] waiting_rows;
  logic [3:0] rows_live;
  logic [3:0] rows_equal;

  assign waiting_rows = u_packer.index_tail - u_packer.index_head;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      rows_live[row] = 2'(row) - u_packer.index_head < waiting_rows
                       || (2'(row) == u_packer.index_tail && (u_packer.index_dirty || !opens_from(LAST)));
      rows_equal[row] = u_packer.index_rows[row] == u_packer.mutant_rows[row];
    end
  end

  // Compare the index row writes. The header and every other output come
  // from logic that the mutant shares.
  always_comb begin
    if (start == 2'b00) begin
      same_index_writes : assert (!u_packer.index_write || u_packer.header_write
                                  || u_packer.index_write_triangles == u_packer.mutant_write_triangles);
    end
`ifndef WEAK
    if (start == 2'b00 && !core_reset) begin
      live_rows_equal : assert ((rows_live & ~rows_equal) == 4'd0);
    end
`endif
  end
`elsif COVER
  // Reach the cases that the condition is about
  always_comb begin
    if (start == 2'b00 && !core_reset) begin
      two_rows_waiting : cover (advance && u_packer.index_tail - u_packer.index_head == 2'd2);
      rows_wait_for_swap : cover (u_packer.index_tail != u_packer.index_head && u_packer.swap);
      header_holds_rows : cover (u_packer.index_tail != u_packer.index_head && u_packer.header_write && advance);
      close_flushes_and_completes : cover (advance && u_packer.index_flush && u_packer.index_complete);
      end_flushes : cover (advance && u_packer.index_flush && u_packer.current.finish);
    end
  end
`else
  always_comb begin
    if (start == 2'b00 && !core_reset) begin
      condition_never : assert (!clears_waiting);
    end
  end
`endif

endmodule

// The stage registers take the gate's enable directly, so the gate is left
// out as a black box
(* blackbox *)
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
endmodule
