// Triangle setup

module triangle_setup #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 scan_en,

  // Descriptor slots
  output logic [6:0]           slot_pointer,
  input  logic                 slot_ready,
  input  logic                 slot_end,
  output logic                 slot_release,
  output logic                 descriptor_read,
  input  logic [1:0][255:0]    descriptor_read_data,

  // Level table
  output logic                 level_read,
  output logic [7:0]           level_read_address,
  input  logic [31:0]          level_read_data,
  output logic [6:0]           levels_done,

  // Triangle plan for the block reads
  output logic                 plan_valid,
  output logic                 plan_end,
  output logic [2:0]           plan_level,
  input  logic                 plan_taken,

  // Triangle record
  output logic                 record_valid,
  output logic                 record_end,
  output logic [2:0]           record_level,
  output logic [2:0]           record_decimate,
  output logic [7:0]           record_index,
  output logic [5:0][28:0]     record_origin,
  output logic [5:0][33:0]     record_edge_i,
  output logic [5:0][33:0]     record_edge_j,
  output logic [5:0][33:0]     record_row_step,
  output logic                 record_coming,
  input  logic                 record_taken,

  output logic [31:0]          triangle_count,
  output logic                 busy
);

  localparam int WIDTH = 30;

  function automatic int level_rows(int count, int level);
    int rows_left;
    rows_left = count;
    for (int n = 0; n < level; n++) begin
      rows_left = rows_left - rows_left / 3;
    end
    return rows_left;
  endfunction

  function automatic int level_count(int count);
    int levels;
    levels = 0;
    while (level_rows(count, levels) > 2) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int BIAS_DIGITS = 4;
  localparam int SCALE_DIGITS = 5;
  localparam int BIAS_ROWS = BIAS_DIGITS + 1;
  localparam int SCALE_ROWS = SCALE_DIGITS;
  localparam int BIAS_LEVELS = level_count(BIAS_ROWS);
  localparam int SCALE_LEVELS = level_count(SCALE_ROWS);

  // Front phases, one triangle every 4 cycles
  logic [6:1]           phase_valid;
  logic [5:1]           phase_end;
  logic                 start;
  logic [1:0]           in_flight;
  logic                 final_valid;
  logic                 final_end;
  logic                 final_move;
  logic                 triangle_counted;

  // Descriptor hold buffer
  logic [251:0]         low_half;
  logic [125:0]         high_directions;
  logic [23:0]          neighbor_index;
  logic [2:0]           held_neighbor_valid;
  logic [7:0]           held_index;
  logic [2:0][7:0]      scale;
  logic [2:0][7:0]      bias;

  // Corner products
  logic [2:0][1:0]      corner_pick;
  logic [5:0]           corner_first;
  logic [5:0][WIDTH-1:0] product_sum;
  logic [5:0][WIDTH-1:0] product_carry;
  logic [5:0][WIDTH-1:0] resolved;
  logic [5:0][WIDTH-1:0] corner_zero;
  logic [5:0][28:0]     origin;
  logic [5:0][33:0]     edge_value;
  logic [5:0][33:0]     edge_i;
  logic [5:0][33:0]     edge_j;
  logic [5:0][33:0]     row_span;
  logic [5:0][33:0]     row_step;
  logic                 descriptor_clk;
  logic                 corner_clk;
  logic                 edge_i_clk;
  logic                 edge_j_clk;
  logic                 record_clk;

  // Levels and decimation
  logic [2:0]           own_level;
  logic                 own_decimation;
  logic [2:0]           neighbor_level_0;
  logic [2:0]           neighbor_level_1;
  logic [2:0]           neighbor_level_2;
  logic [2:0]           neighbor_level_2_now;
  logic [2:0]           neighbor_valid;
  logic [7:0]           own_index;
  logic [2:0]           decimate;
  logic [5:0][2:0]      shift;
  logic [5:0][1:0]      nb_log;
  logic [2:0]           level_now;

  // Plan queue
  logic [3:0]           plan_queue_end;
  logic [2:0]           plan_queue_level [4];
  logic [1:0]           plan_write;
  logic [1:0]           plan_read;
  logic [2:0]           plan_count;

  // Start a triangle when a slot is written and the record buffers allow it
  assign start = slot_ready && in_flight != 2'd2 && phase_valid[3:1] == 3'b000 && !core_reset;
  assign slot_release = start;
  assign descriptor_read = start && !slot_end;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_pointer <= 7'd0;
      phase_valid <= '0;
      levels_done <= 7'd0;
    end
    else begin
      if (start) begin
        slot_pointer <= slot_pointer + 7'd1;
      end
      phase_valid <= {phase_valid[5:1], start};
      if (phase_valid[5]) begin
        levels_done <= levels_done + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    phase_end <= {phase_end[4:1], slot_end};
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_flight <= 2'd0;
    end
    else begin
      in_flight <= in_flight + 2'(start) - 2'(record_taken);
    end
  end

  // Catch the descriptor the cycle after its read
  clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (phase_valid[1] && !phase_end[1]),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    low_half <= descriptor_read_data[0][251:0];
    high_directions <= descriptor_read_data[1][125:0];
    neighbor_index <= descriptor_read_data[1][149:126];
    held_neighbor_valid <= descriptor_read_data[1][152:150];
    held_index <= descriptor_read_data[1][167:160];
  end

  // Keep a copy of scale and bias per axis, so that each digit drives one axis
  for (genvar a = 0; a < 3; a++) begin : factor
    (* keep *)
    always_ff @(posedge descriptor_clk) begin
      scale[a] <= descriptor_read_data[1][175:168];
      bias[a] <= descriptor_read_data[1][183:176];
    end
  end

  // Read own level, then the three neighbors
  assign level_now = phase_end[3] ? 3'd0 : level_read_data[2:0];

  always_comb begin
    level_read = 1'b0;
    level_read_address = held_index;
    if (phase_valid[2] && !phase_end[2]) begin
      level_read = 1'b1;
    end
    else if (phase_valid[3] && !phase_end[3]) begin
      level_read = 1'b1;
      level_read_address = neighbor_index[7:0];
    end
    else if (phase_valid[4] && !phase_end[4]) begin
      level_read = 1'b1;
      level_read_address = neighbor_index[15:8];
    end
    else if (phase_valid[5] && !phase_end[5]) begin
      level_read = 1'b1;
      level_read_address = neighbor_index[23:16];
    end
  end

  always_ff @(posedge clk) begin
    if (phase_valid[2]) begin
      neighbor_valid <= held_neighbor_valid;
      own_index <= held_index;
    end
    if (phase_valid[3]) begin
      own_level <= level_now;
      own_decimation <= level_read_data[3];
    end
    if (phase_valid[4]) begin
      neighbor_level_0 <= level_read_data[2:0];
    end
    if (phase_valid[5]) begin
      neighbor_level_1 <= level_read_data[2:0];
    end
    if (phase_valid[6]) begin
      neighbor_level_2 <= level_read_data[2:0];
    end
  end

  // Register the level's shifts and the corner selects once per coordinate
  // slice or axis. The copies are kept apart in synthesis, so that none of
  // them drives more than one slice.
  for (genvar n = 0; n < 6; n++) begin : slice
    (* keep *)
    always_ff @(posedge clk) begin
      if (phase_valid[3]) begin
        shift[n] <= 3'd5 - level_now;
        nb_log[n] <= level_now[2] ? 2'd3 : level_now[1:0];
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      corner_first[n] <= phase_valid[2];
    end
  end

  // Select one corner per cycle in phases 2 to 4
  for (genvar a = 0; a < 3; a++) begin : pick
    (* keep *)
    always_ff @(posedge clk) begin
      corner_pick[a] <= {phase_valid[3], phase_valid[2]};
    end
  end

  // Bias the position and scale the direction in carry-save form. Each
  // negated digit row carries its one into a free bit of the next row.
  for (genvar a = 0; a < 3; a++) begin : axis
    logic [20:0]      corner_position;
    logic [20:0]      corner_direction;
    logic [8:0]       bias_digits;
    logic [10:0]      scale_digits;
    logic [WIDTH-1:0] position;
    logic [WIDTH-1:0] direction;
    logic [BIAS_ROWS-1:0][WIDTH-1:0] bias_rows;
    logic [SCALE_ROWS-1:0][WIDTH-1:0] scale_rows;
    logic [BIAS_DIGITS-1:0] bias_negative;
    logic [SCALE_DIGITS-1:0] scale_negative;

    assign corner_position = corner_pick[a][0] ? low_half[63 + 21*a +: 21]
                           : corner_pick[a][1] ? low_half[126 + 21*a +: 21] : low_half[21*a +: 21];
    assign corner_direction = corner_pick[a][0] ? high_directions[21*a +: 21]
                            : corner_pick[a][1] ? high_directions[63 + 21*a +: 21] : low_half[189 + 21*a +: 21];
    assign position = WIDTH'($signed(corner_position));
    assign direction = WIDTH'($signed(corner_direction));

    // Recode bias and scale in radix-4 digits
    assign bias_digits = {bias[a], 1'b0};
    assign scale_digits = {2'b00, scale[a], 1'b0};

    for (genvar t = 0; t < BIAS_DIGITS; t++) begin : bias_row
      logic [2:0]       digit;
      logic [WIDTH-1:0] picked;
      logic [WIDTH-1:0] carry_in;

      assign digit = bias_digits[2*t +: 3];
      assign bias_negative[t] = digit[2];
      assign picked = (digit[1] ^ digit[0]) ? direction
                    : (digit == 3'b011 || digit == 3'b100) ? (direction << 1) : '0;
      assign carry_in = (t == 0) ? '0 : WIDTH'(bias_negative[(t == 0) ? 0 : t - 1]) << (2*t - 2);
      assign bias_rows[t] = ((picked ^ {WIDTH{digit[2]}}) << (2*t)) | carry_in;
    end

    assign bias_rows[BIAS_DIGITS] = (position << 7) | (WIDTH'(bias_negative[BIAS_DIGITS - 1]) << 6);

    for (genvar t = 0; t < SCALE_DIGITS; t++) begin : scale_row
      logic [2:0]       digit;
      logic [WIDTH-1:0] picked;
      logic [WIDTH-1:0] carry_in;

      assign digit = scale_digits[2*t +: 3];
      assign scale_negative[t] = digit[2];
      assign picked = (digit[1] ^ digit[0]) ? direction
                    : (digit == 3'b011 || digit == 3'b100) ? (direction << 1) : '0;
      assign carry_in = (t == 0) ? '0 : WIDTH'(scale_negative[(t == 0) ? 0 : t - 1]) << (2*t - 2);
      assign scale_rows[t] = ((picked ^ {WIDTH{digit[2]}}) << (2*t)) | carry_in;
    end

    for (genvar lv = 0; lv <= BIAS_LEVELS; lv++) begin : bias_level
      localparam int COUNT = level_rows(BIAS_ROWS, lv);

      logic [COUNT-1:0][WIDTH-1:0] pool;

      if (lv == 0) begin : first
        assign pool = bias_rows;
      end
      else begin : reduce
        localparam int PREVIOUS = level_rows(BIAS_ROWS, lv - 1);
        localparam int TRIPLES = PREVIOUS / 3;

        always_comb begin
          for (int g = 0; g < TRIPLES; g++) begin
            pool[2*g] = bias_level[lv-1].pool[3*g] ^ bias_level[lv-1].pool[3*g+1] ^ bias_level[lv-1].pool[3*g+2];
            pool[2*g+1] = ((bias_level[lv-1].pool[3*g] & bias_level[lv-1].pool[3*g+1])
                         | (bias_level[lv-1].pool[3*g] & bias_level[lv-1].pool[3*g+2])
                         | (bias_level[lv-1].pool[3*g+1] & bias_level[lv-1].pool[3*g+2])) << 1;
          end
          for (int r = 3 * TRIPLES; r < PREVIOUS; r++) begin
            pool[r-TRIPLES] = bias_level[lv-1].pool[r];
          end
        end
      end
    end

    for (genvar lv = 0; lv <= SCALE_LEVELS; lv++) begin : scale_level
      localparam int COUNT = level_rows(SCALE_ROWS, lv);

      logic [COUNT-1:0][WIDTH-1:0] pool;

      if (lv == 0) begin : first
        assign pool = scale_rows;
      end
      else begin : reduce
        localparam int PREVIOUS = level_rows(SCALE_ROWS, lv - 1);
        localparam int TRIPLES = PREVIOUS / 3;

        always_comb begin
          for (int g = 0; g < TRIPLES; g++) begin
            pool[2*g] = scale_level[lv-1].pool[3*g] ^ scale_level[lv-1].pool[3*g+1] ^ scale_level[lv-1].pool[3*g+2];
            pool[2*g+1] = ((scale_level[lv-1].pool[3*g] & scale_level[lv-1].pool[3*g+1])
                         | (scale_level[lv-1].pool[3*g] & scale_level[lv-1].pool[3*g+2])
                         | (scale_level[lv-1].pool[3*g+1] & scale_level[lv-1].pool[3*g+2])) << 1;
          end
          for (int r = 3 * TRIPLES; r < PREVIOUS; r++) begin
            pool[r-TRIPLES] = scale_level[lv-1].pool[r];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      product_sum[a] <= bias_level[BIAS_LEVELS].pool[0];
      product_carry[a] <= bias_level[BIAS_LEVELS].pool[1];
      product_sum[a + 3] <= scale_level[SCALE_LEVELS].pool[0];
      product_carry[a + 3] <= scale_level[SCALE_LEVELS].pool[1];
    end
  end

  // Resolve corner 0, or the difference of corners 1 and 2 from corner 0
  for (genvar n = 0; n < 6; n++) begin : difference
    logic [WIDTH-1:0] subtrahend;
    logic [WIDTH-1:0] folded_sum;
    logic [WIDTH-1:0] folded_carry;
    logic [33:0]      extended;

    assign subtrahend = corner_first[n] ? '1 : ~corner_zero[n];
    assign folded_sum = product_sum[n] ^ product_carry[n] ^ subtrahend;
    assign folded_carry = ((product_sum[n] & product_carry[n]) | (product_sum[n] & subtrahend) | (product_carry[n] & subtrahend)) << 1;

    // Corner 0 adds all ones plus one, which is zero
    assign resolved[n] = folded_sum + {folded_carry[WIDTH-1:1], 1'b1};
    assign extended = 34'($signed(resolved[n]));
    assign origin[n] = corner_zero[n][28:0];
    assign edge_value[n] = extended << shift[n];
  end

  clock_gate u_corner_gate (
    .clk         (clk),
    .enable      (phase_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (corner_clk)
  );

  clock_gate u_edge_i_gate (
    .clk         (clk),
    .enable      (phase_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (edge_i_clk)
  );

  clock_gate u_edge_j_gate (
    .clk         (clk),
    .enable      (phase_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (edge_j_clk)
  );

  always_ff @(posedge corner_clk) begin
    corner_zero <= resolved;
  end

  always_ff @(posedge edge_i_clk) begin
    edge_i <= edge_value;
  end

  always_ff @(posedge edge_j_clk) begin
    edge_j <= edge_value;
  end

  // Form the first one-row step of the block in two parts. The edge i part
  // is registered beside edge j, so that the record load takes one add.
  for (genvar n = 0; n < 6; n++) begin : span
    logic [33:0] high;
    logic [33:0] low;
    logic [33:0] side_i;
    logic [33:0] span_sum;
    logic [33:0] span_carry;

    assign high = (LANES == 3) ? {edge_i[n][32:0], 1'b0} : (LANES == 4) ? edge_i[n] : {edge_i[n][31:0], 2'b00};
    assign low = (LANES == 4) ? {edge_i[n][32:0], 1'b0} : 34'd0;
    assign side_i = ~(edge_i[n] << nb_log[n]);
    assign span_sum = high ^ low ^ side_i;
    assign span_carry = ((high & low) | (high & side_i) | (low & side_i)) << 1;

    always_ff @(posedge edge_j_clk) begin
      row_span[n] <= span_sum + {span_carry[33:1], 1'b1};
    end

    assign row_step[n] = edge_j[n] + row_span[n];
  end

  // Decide which edges meet a neighbor one level coarser
  assign neighbor_level_2_now = phase_valid[6] ? level_read_data[2:0] : neighbor_level_2;

  always_comb begin
    decimate[0] = own_decimation && neighbor_valid[0] && own_level != 3'd0 && neighbor_level_0 == own_level - 3'd1;
    decimate[1] = own_decimation && neighbor_valid[1] && own_level != 3'd0 && neighbor_level_1 == own_level - 3'd1;
    decimate[2] = own_decimation && neighbor_valid[2] && own_level != 3'd0 && neighbor_level_2_now == own_level - 3'd1;
  end

  // Hand the record over once the output buffer is free
  assign final_move = final_valid && !record_valid;
  assign record_coming = final_move;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      final_valid <= 1'b0;
    end
    else begin
      if (phase_valid[5]) begin
        final_valid <= 1'b1;
      end
      else if (final_move) begin
        final_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase_valid[5]) begin
      final_end <= phase_end[5];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      record_valid <= 1'b0;
    end
    else if (final_move) begin
      record_valid <= 1'b1;
    end
    else if (record_taken) begin
      record_valid <= 1'b0;
    end
  end

  // Count each triangle the cycle after its record moves, so that the
  // counter's 32-bit carry starts from a register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      triangle_counted <= 1'b0;
      triangle_count <= 32'd0;
    end
    else begin
      triangle_counted <= final_move && !final_end;
      if (triangle_counted) begin
        triangle_count <= triangle_count + 32'd1;
      end
    end
  end

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (final_move),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_end <= final_end;
    record_level <= own_level;
    record_decimate <= decimate;
    record_index <= own_index;
    record_edge_i <= edge_i;
    record_edge_j <= edge_j;
    record_row_step <= row_step;
    record_origin <= origin;
  end

  // Queue the level of each triangle for the block reads
  always_ff @(posedge clk) begin
    if (phase_valid[4]) begin
      plan_queue_end[plan_write] <= phase_end[4];
      plan_queue_level[plan_write] <= own_level;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      plan_write <= 2'd0;
      plan_read <= 2'd0;
      plan_count <= 3'd0;
    end
    else begin
      if (phase_valid[4]) begin
        plan_write <= plan_write + 2'd1;
      end
      if (plan_taken) begin
        plan_read <= plan_read + 2'd1;
      end
      plan_count <= plan_count + 3'(phase_valid[4]) - 3'(plan_taken);
    end
  end

  assign plan_valid = plan_count != 3'd0;
  assign plan_end = plan_queue_end[plan_read];
  assign plan_level = plan_queue_level[plan_read];

  assign busy = in_flight != 2'd0 || plan_count != 3'd0;

endmodule
