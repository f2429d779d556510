// Record decoder

module record_decoder (
  input  logic               clk,
  input  logic               core_reset,
  input  logic               scan_en,
  input  logic               config_valid,

  // Input stream
  input  logic [255:0]       s_axis_tdata,
  input  logic [1:0]         s_axis_tuser,
  input  logic               s_axis_tlast,
  input  logic               s_axis_tvalid,
  output logic               s_axis_tready,

  // Descriptor slots
  input  logic [6:0]         slot_pointer,
  output logic               slot_ready,
  output logic               slot_end,
  input  logic               slot_release,
  input  logic               descriptor_read,
  input  logic [6:0]         levels_done,

  // Block slots
  output logic [7:0]         block_written,
  input  logic               block_release,
  input  logic [1:0]         block_read,
  input  logic [1:0][7:0]    block_read_address,

  // Level table reads
  input  logic               level_read,
  input  logic [7:0]         level_read_address,

  // Descriptor RAMs
  output logic [1:0]         descriptor_ce,
  output logic [1:0]         descriptor_we,
  output logic [1:0][5:0]    descriptor_addr,
  output logic [1:0][255:0]  descriptor_wdata,

  // Block RAMs
  output logic [1:0]         block_ce,
  output logic [1:0]         block_we,
  output logic [1:0][7:0]    block_addr,
  output logic [1:0][127:0]  block_wdata,

  // Level table
  output logic               level_ce,
  output logic               level_we,
  output logic [7:0]         level_addr,
  output logic [31:0]        level_wdata,

  output logic               framing_error,
  output logic               discarding,
  output logic               busy
);

  localparam logic [1:0] KIND_DESCRIPTOR = 2'd0;
  localparam logic [1:0] KIND_BLOCK = 2'd1;
  localparam logic [1:0] KIND_LEVEL = 2'd2;
  localparam logic [1:0] KIND_END = 2'd3;

  localparam int DESCRIPTOR_DEPTH = 2;
  localparam int BLOCK_DEPTH = 3;

  // Port register
  logic [255:0]         beat_data;
  logic [1:0]           beat_user;
  logic                 beat_last;
  logic                 beat_valid;

  // Record framing
  logic                 second_beat;
  logic [1:0]           record_kind;
  logic [1:0]           kind;
  logic                 first;
  logic                 batch_start;
  logic                 take;
  logic                 length_two;
  logic                 second_next;
  logic [1:0]           kind_next;
  logic                 discarding_next;

  // Beat routing
  logic                 push_descriptor_low;
  logic                 push_descriptor_high;
  logic                 push_skip;
  logic                 push_block;
  logic                 push_level;
  logic                 incoming;
  logic                 incoming_first;
  logic                 incoming_descriptor_low;
  logic                 incoming_descriptor_high;
  logic                 incoming_block;
  logic                 incoming_level;

  // Slot accounting
  logic [6:0]           slot_accepted;
  logic [6:0]           slot_freed;
  logic [7:0]           block_accepted;
  logic [7:0]           block_freed;
  logic                 end_flag_clk;
  logic [63:0]          end_flag;
  logic                 room;

  // Write queues
  logic [1:0]           low_count;
  logic [1:0]           high_count;
  logic [1:0][1:0]      block_count;
  logic                 low_head;
  logic                 low_tail;
  logic                 high_head;
  logic                 high_tail;
  logic [1:0][1:0]      block_head;
  logic [1:0][1:0]      block_tail;
  logic                 low_pop;
  logic                 high_pop;
  logic [1:0]           block_pop;
  logic [6:0]           low_written;
  logic [6:0]           high_written;
  logic [1:0][8:0]      block_rows;
  logic [252:0]         low_head_entry;
  logic [184:0]         high_head_entry;

  // Level record
  logic                 level_clk;
  logic                 level_pending;
  logic [7:0]           level_entry_valid;
  logic [7:0]           level_entry_address [8];
  logic [3:0]           level_entry_word [8];
  logic [2:0]           level_pick;
  logic                 level_found;
  logic                 level_ready;
  logic                 level_write;

  // Capture the beat at the west edge
  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
    beat_user <= s_axis_tuser;
    beat_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
    end
    else begin
      beat_valid <= s_axis_tvalid && s_axis_tready;
    end
  end

  // Take the length from the kind of the first beat
  assign first = !second_beat;
  assign kind = first ? beat_user : record_kind;
  assign batch_start = beat_user == KIND_LEVEL && beat_data[30];
  assign take = beat_valid && (!discarding || batch_start);
  assign length_two = kind == KIND_DESCRIPTOR || kind == KIND_BLOCK;
  assign second_next = take ? (first && length_two) : second_beat;
  assign kind_next = (take && first) ? kind : record_kind;
  assign discarding_next = discarding && !(beat_valid && batch_start);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      second_beat <= 1'b0;
      record_kind <= KIND_DESCRIPTOR;
      discarding <= 1'b1;
      framing_error <= 1'b0;
    end
    else begin
      second_beat <= second_next;
      record_kind <= kind_next;
      discarding <= discarding_next;
      if (take && beat_last != !(first && length_two)) begin
        framing_error <= 1'b1;
      end
    end
  end

  // Sort the beat into its queue
  assign push_descriptor_low = take && first && kind == KIND_DESCRIPTOR;
  assign push_descriptor_high = take && !first && kind == KIND_DESCRIPTOR;
  assign push_skip = take && kind == KIND_END;
  assign push_block = take && kind == KIND_BLOCK;
  assign push_level = take && kind == KIND_LEVEL;

  // Count descriptor and block slots
  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_accepted <= 7'd0;
      slot_freed <= 7'd0;
      block_accepted <= 8'd0;
      block_freed <= 8'd0;
    end
    else begin
      if (push_descriptor_high || push_skip) begin
        slot_accepted <= slot_accepted + 7'd1;
      end
      if (slot_release) begin
        slot_freed <= slot_freed + 7'd1;
      end
      if (push_block && !first) begin
        block_accepted <= block_accepted + 8'd1;
      end
      if (block_release) begin
        block_freed <= block_freed + 8'd1;
      end
    end
  end

  // Clock the end flags only when a slot is filled
  clock_gate u_end_flag_gate (
    .clk         (clk),
    .enable      (push_descriptor_low || push_skip),
    .test_enable (scan_en),
    .gated_clk   (end_flag_clk)
  );

  always_ff @(posedge end_flag_clk) begin
    end_flag[slot_accepted[5:0]] <= push_skip;
  end

  assign slot_ready = low_written != slot_pointer && high_written != slot_pointer;
  assign slot_end = end_flag[slot_pointer[5:0]];

  // Queue descriptor beats; an end record leaves a skip entry in both
  assign low_head_entry = low_head ? descriptor_entry[1].low : descriptor_entry[0].low;
  assign high_head_entry = high_head ? descriptor_entry[1].high : descriptor_entry[0].high;
  assign low_pop = low_count != 2'd0 && (low_head_entry[252] || !descriptor_read);
  assign high_pop = high_count != 2'd0 && (high_head_entry[184] || !descriptor_read);

  for (genvar e = 0; e < DESCRIPTOR_DEPTH; e++) begin : descriptor_entry
    logic         low_clk;
    logic         high_clk;
    logic [252:0] low;
    logic [184:0] high;

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      ((push_descriptor_low || push_skip) && low_tail == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      ((push_descriptor_high || push_skip) && high_tail == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low <= {push_skip, beat_data[251:0]};
    end

    always_ff @(posedge high_clk) begin
      high <= {push_skip, beat_data[183:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      low_count <= 2'd0;
      high_count <= 2'd0;
      low_head <= 1'b0;
      low_tail <= 1'b0;
      high_head <= 1'b0;
      high_tail <= 1'b0;
      low_written <= 7'd0;
      high_written <= 7'd0;
    end
    else begin
      low_count <= low_count + 2'(push_descriptor_low || push_skip) - 2'(low_pop);
      high_count <= high_count + 2'(push_descriptor_high || push_skip) - 2'(high_pop);
      if (push_descriptor_low || push_skip) begin
        low_tail <= !low_tail;
      end
      if (push_descriptor_high || push_skip) begin
        high_tail <= !high_tail;
      end
      if (low_pop) begin
        low_head <= !low_head;
        low_written <= low_written + 7'd1;
      end
      if (high_pop) begin
        high_head <= !high_head;
        high_written <= high_written + 7'd1;
      end
    end
  end

  // Reads take the descriptor RAMs first
  assign descriptor_ce[0] = descriptor_read || (low_pop && !low_head_entry[252]);
  assign descriptor_we[0] = !descriptor_read && low_pop && !low_head_entry[252];
  assign descriptor_addr[0] = descriptor_read ? slot_pointer[5:0] : low_written[5:0];
  assign descriptor_wdata[0] = {4'd0, low_head_entry[251:0]};
  assign descriptor_ce[1] = descriptor_read || (high_pop && !high_head_entry[184]);
  assign descriptor_we[1] = !descriptor_read && high_pop && !high_head_entry[184];
  assign descriptor_addr[1] = descriptor_read ? slot_pointer[5:0] : high_written[5:0];
  assign descriptor_wdata[1] = {72'd0, high_head_entry[183:0]};

  // Queue block halves, one queue per block RAM
  for (genvar r = 0; r < 2; r++) begin : block_queue
    logic [127:0] head_entry;

    assign block_pop[r] = block_count[r] != 2'd0 && !block_read[r];

    for (genvar e = 0; e < BLOCK_DEPTH; e++) begin : place
      logic         entry_clk;
      logic [127:0] entry;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push_block && block_tail[r] == 2'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= beat_data[128*r +: 128];
      end
    end

    always_comb begin
      head_entry = place[0].entry;
      if (block_head[r] == 2'd1) begin
        head_entry = place[1].entry;
      end
      else if (block_head[r] == 2'd2) begin
        head_entry = place[2].entry;
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        block_count[r] <= 2'd0;
        block_head[r] <= 2'd0;
        block_tail[r] <= 2'd0;
        block_rows[r] <= 9'd0;
      end
      else begin
        block_count[r] <= block_count[r] + 2'(push_block) - 2'(block_pop[r]);
        if (push_block) begin
          block_tail[r] <= (block_tail[r] == 2'(BLOCK_DEPTH - 1)) ? 2'd0 : block_tail[r] + 2'd1;
        end
        if (block_pop[r]) begin
          block_head[r] <= (block_head[r] == 2'(BLOCK_DEPTH - 1)) ? 2'd0 : block_head[r] + 2'd1;
          block_rows[r] <= block_rows[r] + 9'd1;
        end
      end
    end

    assign block_ce[r] = block_read[r] || block_pop[r];
    assign block_we[r] = block_pop[r];
    assign block_addr[r] = block_read[r] ? block_read_address[r] : block_rows[r][7:0];
    assign block_wdata[r] = head_entry;
  end

  // Count blocks written in both RAMs
  always_ff @(posedge clk) begin
    if (core_reset) begin
      block_written <= 8'd0;
    end
    else if (block_rows[0][8:1] != block_written && block_rows[1][8:1] != block_written) begin
      block_written <= block_written + 8'd1;
    end
  end

  // Hold a level record until every earlier descriptor has read its levels
  clock_gate u_level_gate (
    .clk         (clk),
    .enable      (push_level),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  always_ff @(posedge level_clk) begin
    for (int e = 0; e < 8; e++) begin
      level_entry_address[e] <= beat_data[32*e +: 8];
      level_entry_word[e] <= {beat_data[32*e + 11], (beat_data[32*e + 8 +: 3] > 3'd5) ? 3'd5 : beat_data[32*e + 8 +: 3]};
    end
  end

  always_comb begin
    level_pick = 3'd0;
    level_found = 1'b0;
    for (int e = 7; e >= 0; e--) begin
      if (level_entry_valid[e]) begin
        level_pick = 3'(e);
        level_found = 1'b1;
      end
    end
  end

  assign level_ready = level_pending && levels_done == slot_accepted;
  assign level_write = level_ready && level_found && !level_read;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      level_pending <= 1'b0;
      level_entry_valid <= 8'd0;
    end
    else if (push_level) begin
      level_pending <= 1'b1;
      for (int e = 0; e < 8; e++) begin
        level_entry_valid[e] <= beat_data[32*e + 31];
      end
    end
    else if (level_ready && !level_found) begin
      level_pending <= 1'b0;
    end
    else if (level_write) begin
      level_entry_valid[level_pick] <= 1'b0;
    end
  end

  assign level_ce = level_read || level_write;
  assign level_we = !level_read && level_write;
  assign level_addr = level_read ? level_read_address : level_entry_address[level_pick];
  assign level_wdata = {28'd0, level_entry_word[level_pick]};

  // Classify the beat that may arrive this cycle
  assign incoming = s_axis_tvalid && s_axis_tready;
  assign incoming_first = !second_next;
  assign incoming_level = incoming && incoming_first && s_axis_tuser == KIND_LEVEL;
  assign incoming_descriptor_low = incoming && !discarding_next && incoming_first
                                 && (s_axis_tuser == KIND_DESCRIPTOR || s_axis_tuser == KIND_END);
  assign incoming_descriptor_high = incoming && !discarding_next
                                  && (incoming_first ? s_axis_tuser == KIND_END : kind_next == KIND_DESCRIPTOR);
  assign incoming_block = incoming && !discarding_next
                        && (incoming_first ? s_axis_tuser == KIND_BLOCK : kind_next == KIND_BLOCK);

  // Keep room for this beat and the next one. Writes that leave a queue
  // this cycle are not counted, to keep the RAM arbitration off this path.
  always_comb begin
    room = 1'b1;
    if (3'(low_count) + 3'(push_descriptor_low || push_skip) + 3'(incoming_descriptor_low) > 3'(DESCRIPTOR_DEPTH - 1)) begin
      room = 1'b0;
    end
    if (3'(high_count) + 3'(push_descriptor_high || push_skip) + 3'(incoming_descriptor_high) > 3'(DESCRIPTOR_DEPTH - 1)) begin
      room = 1'b0;
    end
    for (int r = 0; r < 2; r++) begin
      if (3'(block_count[r]) + 3'(push_block) + 3'(incoming_block) > 3'(BLOCK_DEPTH - 1)) begin
        room = 1'b0;
      end
    end
    if (7'(slot_accepted - slot_freed) > 7'd61) begin
      room = 1'b0;
    end
    if (8'(block_accepted - block_freed) > 8'd125) begin
      room = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s_axis_tready <= 1'b0;
    end
    else begin
      s_axis_tready <= config_valid && room && !level_pending && !push_level && !incoming_level;
    end
  end

  assign busy = beat_valid || second_beat || level_pending || low_count != 2'd0 || high_count != 2'd0
              || block_count != '0 || slot_accepted != slot_freed || block_accepted != block_freed;

endmodule
