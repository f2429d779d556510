// Block gather

module block_gather #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   stage_clk,
  input  logic                   core_reset,
  input  logic                   advance,
  input  logic                   scan_en,

  // Triangle plan for the read side
  input  logic                   plan_valid,
  input  logic                   plan_end,
  input  logic [2:0]             plan_level,
  output logic                   plan_taken,

  // Triangle record
  input  logic                   record_valid,
  input  logic                   record_end,
  input  logic [2:0]             record_level,
  input  logic [2:0]             record_decimate,
  input  logic [7:0]             record_index,
  input  logic [5:0][28:0]       record_origin,
  input  logic [5:0][33:0]       record_edge_i,
  input  logic [5:0][33:0]       record_edge_j,
  input  logic [5:0][33:0]       record_row_step,
  input  logic                   record_coming,
  output logic                   record_taken,

  // Block memory
  input  logic [7:0]             block_written,
  output logic [1:0]             block_read,
  output logic [1:0][7:0]        block_read_address,
  input  logic [1:0][127:0]      block_read_data,
  output logic                   block_release,

  // Issue bundle
  output logic                   issue_valid,
  output logic                   issue_end,
  output logic                   issue_first,
  output logic                   issue_last,
  output logic [3:0]             issue_group,
  output logic [LANES-1:0]       issue_lane_valid,
  output logic [1:0]             issue_nb_log,
  output logic [2:0]             issue_decimate,
  output logic [7:0]             issue_base_index,
  output logic [3:0]             issue_block,
  output logic [2:0]             issue_base_level,

  // Lane operands
  output logic [LANES-1:0][5:0]       lane_active,
  output logic [LANES-1:0][5:0]       lane_start,
  output logic [LANES-1:0][5:0][6:0]  lane_select,
  output logic [LANES-1:0][5:0]       lane_negate,
  output logic [LANES-1:0][10:0] lane_displacement,
  output logic [4:0][5:0][33:0]  step_vector,

  output logic                   busy
);

  localparam int GROUP_LIMIT = 16;
  localparam int LAST_DISPLACEMENT = 44;

  // Lane step selects: step vectors 0 to 4, then vector 1 doubled and quadrupled
  localparam int SELECT_SAME = 0;
  localparam int SELECT_ONE_NEAR = 1;
  localparam int SELECT_ONE_FAR = 2;
  localparam int SELECT_TWO_NEAR = 3;
  localparam int SELECT_TWO_FAR = 4;
  localparam int SELECT_DOUBLE = 5;
  localparam int SELECT_QUADRUPLE = 6;

  function automatic int vertex_total(int nb_log);
    int side;
    side = 1 << nb_log;
    return (side + 1) * (side + 2) / 2;
  endfunction

  function automatic int group_total(int nb_log);
    return (vertex_total(nb_log) + LANES - 1) / LANES;
  endfunction

  function automatic int row_of(int nb_log, int vertex);
    int side;
    int row;
    int rest;
    side = 1 << nb_log;
    row = 0;
    rest = vertex;
    while (rest > side - row && row <= side) begin
      rest = rest - (side + 1 - row);
      row = row + 1;
    end
    return row;
  endfunction

  function automatic int column_of(int nb_log, int vertex);
    int side;
    int row;
    int rest;
    side = 1 << nb_log;
    row = 0;
    rest = vertex;
    while (rest > side - row && row <= side) begin
      rest = rest - (side + 1 - row);
      row = row + 1;
    end
    return rest;
  endfunction

  // Block RAM row holding the last bit of group c
  function automatic int top_row(int nb_log, int group);
    int last;
    last = LANES * group + LANES - 1;
    if (last > vertex_total(nb_log) - 1) begin
      last = vertex_total(nb_log) - 1;
    end
    return (11 * last + 10) / 128;
  endfunction

  // Read a group's top row unless the previous group read it fresh. The
  // entry holds the read flag in bit 2 and the row in bits 1 and 0.
  function automatic int fresh_entry(int nb_log, int group);
    int fresh_row;
    int entry;
    fresh_row = -1;
    entry = 0;
    for (int c = 0; c <= group; c++) begin
      if (c > 0 && top_row(nb_log, c) == top_row(nb_log, c - 1) && fresh_row == top_row(nb_log, c)) begin
        fresh_row = -1;
        entry = 0;
      end
      else begin
        fresh_row = top_row(nb_log, c);
        entry = 4 + fresh_row;
      end
    end
    return (group < group_total(nb_log)) ? entry : 0;
  endfunction

  function automatic int advance_entry(int nb_log, int group);
    if (group < 2 || group >= group_total(nb_log)) begin
      return 0;
    end
    return row_of(nb_log, LANES * (group - 1)) - row_of(nb_log, LANES * (group - 2));
  endfunction

  // Step select of lane l: start offsets in group 0, row steps after it
  function automatic int select_entry(int nb_log, int group, int lane);
    int k;
    int base_row;
    int from_row;
    int to_row;
    k = LANES * group + lane;
    if (group >= group_total(nb_log) || k >= vertex_total(nb_log)) begin
      return 0;
    end
    if (group == 0) begin
      if (row_of(nb_log, k) == 0) begin
        case (column_of(nb_log, k))
          1: return 1 << SELECT_ONE_NEAR;
          2: return 1 << SELECT_DOUBLE;
          3: return 1 << SELECT_ONE_FAR;
          4: return 1 << SELECT_QUADRUPLE;
          default: return 0;
        endcase
      end
      return (column_of(nb_log, k) == 0) ? (1 << SELECT_TWO_NEAR) : (1 << SELECT_TWO_FAR);
    end
    base_row = row_of(nb_log, LANES * (group - 1));
    from_row = row_of(nb_log, k - LANES);
    to_row = row_of(nb_log, k);
    if (to_row == from_row) begin
      return 1 << SELECT_SAME;
    end
    if (to_row == from_row + 1) begin
      return (from_row == base_row) ? (1 << SELECT_ONE_NEAR) : (1 << SELECT_ONE_FAR);
    end
    return (from_row == base_row) ? (1 << SELECT_TWO_NEAR) : (1 << SELECT_TWO_FAR);
  endfunction

  // Group tables by subdivision and group
  logic [2:0] fresh_table [4][GROUP_LIMIT];
  logic [1:0] advance_table [4][GROUP_LIMIT];
  logic [6:0] select_table [4][GROUP_LIMIT][LANES];
  logic       valid_table [4][GROUP_LIMIT][LANES];
  logic [3:0] last_group_table [4];

  for (genvar nb = 0; nb < 4; nb++) begin : table_nb
    assign last_group_table[nb] = 4'(group_total(nb) - 1);

    for (genvar c = 0; c < GROUP_LIMIT; c++) begin : table_group
      assign fresh_table[nb][c] = 3'(fresh_entry(nb, c));
      assign advance_table[nb][c] = 2'(advance_entry(nb, c));

      for (genvar l = 0; l < LANES; l++) begin : table_lane
        assign select_table[nb][c][l] = 7'(select_entry(nb, c, l));
        assign valid_table[nb][c][l] = (LANES * c + l) < vertex_total(nb);
      end
    end
  end

  // Read side
  logic [1:0]        plan_nb_log;
  logic [3:0]        plan_last_block;
  logic [3:0]        read_group;
  logic [3:0]        read_block_number;
  logic [7:0]        read_slot;
  logic [1:0]        lead;
  logic [2:0]        read_fresh;
  logic              read_needs_row;
  logic              read_room;
  logic              read_block_ready;
  logic              read_lead_room;
  logic              read_go;
  logic              read_group_last;
  logic              read_triangle_last;
  logic [1:0]        read_triangles;
  logic [1:0]        issue_triangles;
  logic [1:0]        triangle_distance;
  logic              read_record_ready;

  // Hold buffers
  logic [1:0]        head_valid;
  logic [1:0][127:0] head_data;
  logic [1:0]        reserved_full;
  logic [1:0]        pop;
  logic [1:0]        read_pointer_next;

  // Issue side
  logic              current_valid;
  logic              current_end;
  logic [2:0]        current_level;
  logic [2:0]        current_decimate;
  logic [7:0]        current_index;
  logic [5:0][33:0]  current_edge_i;
  logic [5:0][33:0]  current_edge_j;
  logic [5:0][33:0]  current_row_step;
  logic [1:0]        current_nb_log;
  logic [3:0]        current_last_block;
  logic [3:0]        group_count;
  logic [3:0]        block_number;
  logic [1:0]        unit_p;
  logic [1:0]        unit_q;
  logic              unit_inverted;
  logic [1:0]        unit_side_last;
  logic [2:0]        unit_decimate;
  logic              issue_needs_row;
  logic              issue_ram;
  logic              issue_data_ready;
  logic              issue_take;
  logic              group_last;
  logic              block_last;
  logic              triangle_last;
  logic              record_load;
  logic              start_group;
  logic              second_group;
  logic [1:0]        row_advance;
  logic [1:0]        record_nb_log;
  logic [3:0]        record_last_block;
  logic [2:0]        record_fresh;
  logic [3:0]        group_step;
  logic [2:0]        group_step_fresh;
  logic [2:0]        block_first_fresh;
  logic [1:0][127:0] block_register;
  logic              vector_load;
  logic              vector_clk;
  logic              record_clk;
  logic [4:0][5:0][33:0] slot_total;
  logic [LANES-1:0][10:0] routed_displacement;
  logic [LANES-1:0][6:0]  group_select;
  logic [LANES-1:0]       group_lane_valid;

  // Next state of the issue side
  logic [3:0]        group_count_next;
  logic [3:0]        block_number_next;
  logic [1:0]        unit_p_next;
  logic [1:0]        unit_q_next;
  logic              unit_inverted_next;
  logic              start_group_next;
  logic              second_group_next;
  logic              group_last_next;
  logic              block_last_next;
  logic [1:0]        row_advance_next;
  logic              issue_needs_row_next;
  logic              issue_ram_next;

  // Block origins of levels 4 and 5
  logic [5:0][33:0]  unit_origin;
  logic [5:0][33:0]  row_origin;
  logic [5:0][33:0]  record_base;
  logic [1:0]        origin_phase;
  logic [1:0]        origin_phase_next;
  logic              origin_to_inverted;
  logic              origin_to_next_row;
  logic              unit_origin_load;
  logic              row_origin_load;
  logic              unit_origin_clk;
  logic              row_origin_clk;

  // Copies of the wide selects, one per coordinate slice
  logic [4:0][5:0]   slice_start;
  logic [4:0][5:0]   slice_second;
  logic [5:0][1:0]   slice_advance;
  logic [5:0]        slice_inverted;
  logic [5:0][1:0]   slice_phase;
  logic [5:0]        slice_to_inverted;
  logic [5:0]        slice_next_row;

  // Copies of the displacement route, one per lane
  logic [LANES-1:0][GROUP_LIMIT-1:0] route_group;
  logic [LANES-1:0][1:0][2:0]        route_pick;
  logic [1:0][1:0]                   keep_pointer;

  // Triangle size from the level
  assign plan_nb_log = plan_level[2] ? 2'd3 : plan_level[1:0];
  assign plan_last_block = (plan_level == 3'd4) ? 4'd3 : (plan_level == 3'd5) ? 4'd15 : 4'd0;
  assign current_nb_log = current_level[2] ? 2'd3 : current_level[1:0];
  assign current_last_block = (current_level == 3'd4) ? 4'd3 : (current_level == 3'd5) ? 4'd15 : 4'd0;
  assign record_nb_log = record_level[2] ? 2'd3 : record_level[1:0];
  assign record_last_block = (record_level == 3'd4) ? 4'd3 : (record_level == 3'd5) ? 4'd15 : 4'd0;

  // Read side: walk the groups up to two ahead of the issue side
  assign read_fresh = plan_end ? 3'b000 : fresh_table[plan_nb_log][read_group];
  assign read_needs_row = read_fresh[2];
  assign read_room = !reserved_full[read_fresh[0]] || pop[read_fresh[0]];
  assign read_block_ready = plan_end || read_group != 4'd0 || read_slot != block_written;
  assign read_lead_room = lead != 2'd2 || issue_take;
  assign read_go = plan_valid && read_record_ready && read_lead_room && read_block_ready && (!read_needs_row || read_room);
  assign read_group_last = plan_end || read_group == last_group_table[plan_nb_log];
  assign read_triangle_last = plan_end || (read_group_last && read_block_number == plan_last_block);

  // Read a triangle's rows only once its record is at the issue side or
  // arrives next cycle. A row read earlier could wait in the hold buffer past
  // the one cycle that the latency allows.
  assign triangle_distance = read_triangles - issue_triangles;
  assign read_record_ready = (triangle_distance == 2'd0 && (current_valid || record_valid || record_coming))
                          || (triangle_distance == 2'd1 && (record_valid || record_coming));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_triangles <= 2'd0;
    end
    else if (plan_taken) begin
      read_triangles <= read_triangles + 2'd1;
    end
  end

  always_comb begin
    block_read = 2'b00;
    block_read[read_fresh[0]] = read_go && read_needs_row;
  end

  assign block_read_address[0] = {read_slot[6:0], read_fresh[1]};
  assign block_read_address[1] = {read_slot[6:0], read_fresh[1]};
  assign block_release = read_go && !plan_end && read_group_last;
  assign plan_taken = read_go && read_triangle_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_group <= 4'd0;
      read_block_number <= 4'd0;
      read_slot <= 8'd0;
    end
    else if (read_go) begin
      if (read_triangle_last) begin
        read_group <= 4'd0;
        read_block_number <= 4'd0;
      end
      else if (read_group_last) begin
        read_group <= 4'd0;
        read_block_number <= read_block_number + 4'd1;
      end
      else begin
        read_group <= read_group + 4'd1;
      end
      if (block_release) begin
        read_slot <= read_slot + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lead <= 2'd0;
    end
    else if (read_go && !issue_take) begin
      lead <= lead + 2'd1;
    end
    else if (!read_go && issue_take) begin
      lead <= lead - 2'd1;
    end
  end

  // Two-entry hold buffer per block RAM, loaded by the read-issued flag
  for (genvar r = 0; r < 2; r++) begin : hold
    logic [1:0]        count;
    logic              write_pointer;
    logic              read_pointer;
    logic              pending;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        pending <= 1'b0;
      end
      else begin
        pending <= block_read[r];
      end
    end

    for (genvar e = 0; e < 2; e++) begin : place
      logic         entry_clk;
      logic [127:0] entry;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (pending && write_pointer == 1'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= block_read_data[r];
      end
    end

    assign read_pointer_next[r] = core_reset ? 1'b0 : read_pointer ^ pop[r];

    always_ff @(posedge clk) begin
      if (core_reset) begin
        count <= 2'd0;
        write_pointer <= 1'b0;
      end
      else begin
        count <= count + 2'(pending) - 2'(pop[r]);
        if (pending) begin
          write_pointer <= !write_pointer;
        end
      end
      read_pointer <= read_pointer_next[r];
    end

    // Keep two copies of the read pointer for the 128 selects of the kept row
    for (genvar h = 0; h < 2; h++) begin : half
      (* keep *)
      always_ff @(posedge clk) begin
        keep_pointer[r][h] <= read_pointer_next[r];
      end
    end

    assign head_valid[r] = count != 2'd0;
    assign head_data[r][63:0] = keep_pointer[r][0] ? place[1].entry[63:0] : place[0].entry[63:0];
    assign head_data[r][127:64] = keep_pointer[r][1] ? place[1].entry[127:64] : place[0].entry[127:64];
    assign reserved_full[r] = (count + 2'(pending)) == 2'd2;
    assign pop[r] = issue_take && issue_needs_row && issue_ram == 1'(r);
  end

  // Issue side: one group per advancing cycle once its rows are held
  assign issue_data_ready = !issue_needs_row || head_valid[issue_ram];
  assign issue_take = advance && current_valid && lead != 2'd0 && issue_data_ready;
  assign triangle_last = group_last && (current_end || block_last);
  assign record_load = advance && record_valid && (!current_valid || (issue_take && triangle_last));
  assign record_taken = record_load;

  always_ff @(posedge stage_clk) begin
    if (core_reset) begin
      issue_triangles <= 2'd0;
    end
    else if (issue_take && triangle_last) begin
      issue_triangles <= issue_triangles + 2'd1;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (core_reset) begin
      current_valid <= 1'b0;
    end
    else if (record_load) begin
      current_valid <= 1'b1;
    end
    else if (issue_take && triangle_last) begin
      current_valid <= 1'b0;
    end
  end

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    current_end <= record_end;
    current_level <= record_level;
    current_decimate <= record_decimate;
    current_index <= record_index;
    current_edge_i <= record_edge_i;
    current_edge_j <= record_edge_j;
    current_row_step <= record_row_step;
  end

  // Walk groups, blocks and block positions
  always_comb begin
    group_count_next = group_count;
    block_number_next = block_number;
    unit_p_next = unit_p;
    unit_q_next = unit_q;
    unit_inverted_next = unit_inverted;
    if (core_reset || (issue_take && triangle_last)) begin
      group_count_next = 4'd0;
      block_number_next = 4'd0;
      unit_p_next = 2'd0;
      unit_q_next = 2'd0;
      unit_inverted_next = 1'b0;
    end
    else if (issue_take && !group_last) begin
      group_count_next = group_count + 4'd1;
    end
    else if (issue_take) begin
      group_count_next = 4'd0;
      block_number_next = block_number + 4'd1;
      if (unit_inverted) begin
        unit_p_next = unit_p + 2'd1;
        unit_inverted_next = 1'b0;
      end
      else if ((unit_p + unit_q) == unit_side_last) begin
        unit_p_next = 2'd0;
        unit_q_next = unit_q + 2'd1;
      end
      else begin
        unit_inverted_next = 1'b1;
      end
    end
  end

  (* keep *)
  always_ff @(posedge stage_clk) begin
    group_count <= group_count_next;
    block_number <= block_number_next;
    unit_p <= unit_p_next;
    unit_q <= unit_q_next;
    unit_inverted <= unit_inverted_next;
  end

  // Look up the next group's controls a cycle ahead, so that no table
  // lookup sits in front of the step vector adders or the hold buffers
  assign group_step = group_count + 4'd1;
  assign group_step_fresh = current_end ? 3'b000 : fresh_table[current_nb_log][group_step];
  assign block_first_fresh = current_end ? 3'b000 : fresh_table[current_nb_log][0];
  assign record_fresh = record_end ? 3'b000 : fresh_table[record_nb_log][0];

  always_comb begin
    start_group_next = start_group;
    second_group_next = second_group;
    group_last_next = group_last;
    block_last_next = block_last;
    row_advance_next = row_advance;
    issue_needs_row_next = issue_needs_row;
    issue_ram_next = issue_ram;
    if (core_reset) begin
      start_group_next = 1'b1;
      second_group_next = 1'b0;
      group_last_next = 1'b0;
      block_last_next = 1'b0;
      row_advance_next = 2'd0;
      issue_needs_row_next = 1'b0;
      issue_ram_next = 1'b0;
    end
    else if (record_load) begin
      start_group_next = 1'b1;
      second_group_next = 1'b0;
      group_last_next = record_end || last_group_table[record_nb_log] == 4'd0;
      block_last_next = record_last_block == 4'd0;
      row_advance_next = 2'd0;
      issue_needs_row_next = record_fresh[2];
      issue_ram_next = record_fresh[0];
    end
    else if (issue_take && group_last) begin
      start_group_next = 1'b1;
      second_group_next = 1'b0;
      group_last_next = current_end || last_group_table[current_nb_log] == 4'd0;
      block_last_next = block_number + 4'd1 == current_last_block;
      row_advance_next = 2'd0;
      issue_needs_row_next = block_first_fresh[2];
      issue_ram_next = block_first_fresh[0];
    end
    else if (issue_take) begin
      start_group_next = 1'b0;
      second_group_next = start_group;
      group_last_next = current_end || group_step == last_group_table[current_nb_log];
      row_advance_next = advance_table[current_nb_log][group_step];
      issue_needs_row_next = group_step_fresh[2];
      issue_ram_next = group_step_fresh[0];
    end
  end

  // Register the controls, and one copy of each wide select per 34-bit
  // slice. The copies are kept apart in synthesis, which would otherwise
  // merge them, so that none drives more than one slice.
  (* keep *)
  always_ff @(posedge stage_clk) begin
    start_group <= start_group_next;
    second_group <= second_group_next;
    group_last <= group_last_next;
    block_last <= block_last_next;
    row_advance <= row_advance_next;
    issue_needs_row <= issue_needs_row_next;
    issue_ram <= issue_ram_next;
  end

  for (genvar n = 0; n < 6; n++) begin : slice
    for (genvar v = 0; v < 5; v++) begin : vector
      (* keep *)
      always_ff @(posedge stage_clk) begin
        slice_start[v][n] <= start_group_next;
        slice_second[v][n] <= second_group_next;
      end
    end

    (* keep *)
    always_ff @(posedge stage_clk) begin
      slice_advance[n] <= row_advance_next;
      slice_inverted[n] <= unit_inverted_next;
    end
  end

  // Keep only the local edges that lie on a base edge
  assign unit_side_last = (current_level == 3'd4) ? 2'd1 : 2'd3;

  always_comb begin
    if (!current_level[2]) begin
      unit_decimate = current_decimate;
    end
    else if (unit_inverted) begin
      unit_decimate = 3'b000;
    end
    else begin
      unit_decimate[0] = current_decimate[0] && unit_q == 2'd0;
      unit_decimate[1] = current_decimate[1] && (unit_p + unit_q) == unit_side_last;
      unit_decimate[2] = current_decimate[2] && unit_p == 2'd0;
    end
  end

  // Step the block origin after each start group. An inverted block adds
  // 8 edge j steps to the origin of the upright block that follows it.
  assign origin_to_inverted = !unit_inverted && (unit_p + unit_q) != unit_side_last;
  assign origin_to_next_row = !unit_inverted && (unit_p + unit_q) == unit_side_last && unit_q != unit_side_last;

  always_comb begin
    if (core_reset) begin
      origin_phase_next = 2'd0;
    end
    else if (issue_take && start_group && !current_end && current_level[2] && !unit_inverted && !block_last) begin
      origin_phase_next = 2'd1;
    end
    else if (advance && origin_phase == 2'd1 && origin_to_next_row) begin
      origin_phase_next = 2'd2;
    end
    else if (advance) begin
      origin_phase_next = 2'd0;
    end
    else begin
      origin_phase_next = origin_phase;
    end
  end

  // The block position does not change between a start group and the two
  // origin phases after it, so the slice copies of the origin selects can
  // follow it a cycle late
  (* keep *)
  always_ff @(posedge stage_clk) begin
    origin_phase <= origin_phase_next;
  end

  for (genvar n = 0; n < 6; n++) begin : origin_slice
    (* keep *)
    always_ff @(posedge stage_clk) begin
      slice_phase[n] <= origin_phase_next;
      slice_to_inverted[n] <= origin_to_inverted;
      slice_next_row[n] <= origin_to_next_row;
    end
  end

  // Load each origin through its own clock gate. A record load never meets
  // an origin phase, because a block of level 4 or 5 has more than two groups.
  assign unit_origin_load = record_load || (advance && ((origin_phase == 2'd1 && origin_to_inverted) || origin_phase == 2'd2));
  assign row_origin_load = record_load || (advance && origin_phase == 2'd1 && !origin_to_inverted);

  clock_gate u_unit_origin_gate (
    .clk         (clk),
    .enable      (unit_origin_load),
    .test_enable (scan_en),
    .gated_clk   (unit_origin_clk)
  );

  clock_gate u_row_origin_gate (
    .clk         (clk),
    .enable      (row_origin_load),
    .test_enable (scan_en),
    .gated_clk   (row_origin_clk)
  );

  for (genvar n = 0; n < 6; n++) begin : origin
    logic [33:0] augend;
    logic [33:0] addend;
    logic [33:0] origin_sum;

    assign record_base[n] = {record_origin[n], 5'd0};

    assign augend = slice_next_row[n] ? row_origin[n] : unit_origin[n];
    assign addend = slice_to_inverted[n] ? {current_edge_i[n][30:0], 3'd0} : {current_edge_j[n][30:0], 3'd0};
    assign origin_sum = augend + addend;

    always_ff @(posedge unit_origin_clk) begin
      case (slice_phase[n])
        2'd1: unit_origin[n] <= origin_sum;
        2'd2: unit_origin[n] <= row_origin[n];
        default: unit_origin[n] <= record_base[n];
      endcase
    end

    always_ff @(posedge row_origin_clk) begin
      row_origin[n] <= (slice_phase[n] == 2'd1) ? origin_sum : record_base[n];
    end
  end

  // Step vectors. A lane moves LANES vertices on in row order each group,
  // which adds LANES edge i steps plus Ej - (Nb + 1 - r) Ei for each row r
  // that it leaves. Vector 0 holds the same-row step, vectors 1 and 2 the
  // one-row steps from rows r and r + 1, where r is the row that lane 0
  // leaves, and vectors 3 and 4 the two-row steps. The start group holds the
  // block origin and the start offsets instead. The two-row step of the
  // second group is twice the one-row step less (LANES - 1) Ei, and at four
  // lanes that 3 Ei is still in vector 2 from the start group.
  for (genvar n = 0; n < 6; n++) begin : slot
    logic [33:0] edge_i;
    logic [33:0] edge_i_double;
    logic [33:0] edge_i_quadruple;
    logic [33:0] one_row_advance;
    logic [33:0] two_row_advance;
    logic [33:0] same_row_high;
    logic [33:0] same_row_low;
    logic [33:0] origin_offset;
    logic [33:0] row_step_double;
    logic [33:0] lane_span;
    logic [33:0] lane_span_less_two;
    logic [4:0][33:0] start_augend;
    logic [4:0][33:0] start_addend;
    logic [4:0][33:0] second_augend;
    logic [4:0][33:0] second_addend;
    logic [4:0][33:0] steady_addend;

    assign edge_i = current_edge_i[n];
    assign edge_i_double = {edge_i[32:0], 1'b0};
    assign edge_i_quadruple = {edge_i[31:0], 2'b00};
    assign one_row_advance = slice_advance[n][1] ? edge_i_double : slice_advance[n][0] ? edge_i : 34'd0;
    assign two_row_advance = slice_advance[n][1] ? edge_i_quadruple : slice_advance[n][0] ? edge_i_double : 34'd0;
    assign same_row_high = (LANES >= 4) ? edge_i_quadruple : edge_i_double;
    assign same_row_low = (LANES % 2 == 1) ? edge_i : 34'd0;
    assign origin_offset = slice_inverted[n] ? {current_edge_j[n][30:0], 3'd0} : 34'd0;
    assign row_step_double = {current_row_step[n][32:0], 1'b0};
    assign lane_span = (LANES == 3) ? edge_i_double : (LANES == 4) ? step_vector[2][n] : edge_i_quadruple;
    assign lane_span_less_two = (LANES == 3) ? 34'd0 : (LANES == 4) ? edge_i : edge_i_double;

    // Operands of vectors 4 down to 0
    assign start_augend = {current_edge_j[n], current_edge_j[n], edge_i, edge_i, unit_origin[n]};
    assign start_addend = {edge_i, 34'd0, edge_i_double, 34'd0, origin_offset};
    assign second_augend = {row_step_double, row_step_double, current_row_step[n], current_row_step[n], same_row_high};
    assign second_addend = {lane_span_less_two, lane_span, edge_i, 34'd0, same_row_low};
    assign steady_addend = {two_row_advance, two_row_advance, one_row_advance, one_row_advance, 34'd0};

    // The second group subtracts in the two-row vectors
    for (genvar v = 0; v < 5; v++) begin : vector
      logic [33:0] augend;
      logic [33:0] addend;
      logic        subtract;

      assign augend = slice_start[v][n] ? start_augend[v] : slice_second[v][n] ? second_augend[v] : step_vector[v][n];
      assign addend = slice_start[v][n] ? start_addend[v] : slice_second[v][n] ? second_addend[v] : steady_addend[v];
      assign subtract = (v >= 3) && slice_second[v][n];
      assign slot_total[v][n] = augend + (addend ^ {34{subtract}}) + 34'(subtract);
    end
  end

  // Load the step vectors through their own clock gate
  assign vector_load = issue_take && !current_end;

  clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (vector_load),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    step_vector <= slot_total;
  end

  // Keep the last row of each block RAM for groups that reuse it
  for (genvar r = 0; r < 2; r++) begin : keep
    logic keep_clk;

    clock_gate u_keep_gate (
      .clk         (clk),
      .enable      (pop[r]),
      .test_enable (scan_en),
      .gated_clk   (keep_clk)
    );

    always_ff @(posedge keep_clk) begin
      block_register[r] <= head_data[r];
    end
  end

  // Route displacement k = LANES * c + l to lane l. Each lane has its own
  // one-hot copy of the group and of the row selects, so that no select
  // drives more than one lane's bits.
  for (genvar l = 0; l < LANES; l++) begin : route
    logic [1:0][127:0]             row_now;
    logic [GROUP_LIMIT-1:0][10:0]  candidate;
    logic [10:0]                   routed;

    (* keep *)
    always_ff @(posedge stage_clk) begin
      route_group[l] <= GROUP_LIMIT'(1) << group_count_next;
    end

    // Pick entry 0, entry 1 or the kept row of each block RAM
    for (genvar r = 0; r < 2; r++) begin : row
      logic fresh_next;

      assign fresh_next = issue_needs_row_next && issue_ram_next == 1'(r);

      (* keep *)
      always_ff @(posedge stage_clk) begin
        route_pick[l][r] <= {!fresh_next, fresh_next && read_pointer_next[r], fresh_next && !read_pointer_next[r]};
      end

      assign row_now[r] = ({128{route_pick[l][r][0]}} & hold[r].place[0].entry)
                        | ({128{route_pick[l][r][1]}} & hold[r].place[1].entry)
                        | ({128{route_pick[l][r][2]}} & block_register[r]);
    end

    for (genvar c = 0; c < GROUP_LIMIT; c++) begin : group
      localparam int K = LANES * c + l;

      for (genvar t = 0; t < 11; t++) begin : position
        if (K <= LAST_DISPLACEMENT) begin : used
          localparam int BIT = 11 * K + t;
          assign candidate[c][t] = route_group[l][c] && row_now[(BIT / 128) % 2][BIT % 128];
        end
        else begin : unused
          assign candidate[c][t] = 1'b0;
        end
      end
    end

    always_comb begin
      routed = 11'd0;
      for (int c = 0; c < GROUP_LIMIT; c++) begin
        routed = routed | candidate[c];
      end
    end

    assign routed_displacement[l] = routed;
  end

  always_ff @(posedge stage_clk) begin
    lane_displacement <= routed_displacement;
  end

  // Look up the lane controls of the group
  for (genvar l = 0; l < LANES; l++) begin : lookup
    assign group_select[l] = select_table[current_nb_log][group_count][l];
    assign group_lane_valid[l] = valid_table[current_nb_log][group_count][l];
  end

  // Register the issue bundle
  always_ff @(posedge stage_clk) begin
    if (core_reset) begin
      issue_valid <= 1'b0;
    end
    else begin
      issue_valid <= issue_take;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (issue_take) begin
      issue_end <= current_end;
      issue_first <= start_group;
      issue_last <= group_last;
      issue_group <= group_count;
      issue_lane_valid <= current_end ? '0 : group_lane_valid;
      issue_nb_log <= current_nb_log;
      issue_decimate <= unit_decimate;
      issue_base_index <= current_index;
      issue_block <= block_number;
      issue_base_level <= current_level;
    end
  end

  // Register the lane controls, one kept copy per lane and coordinate, so
  // that each drives one 34-bit adder in its lane. Only the active flag
  // waits for the issue decision, and a lane that is not active holds.
  for (genvar l = 0; l < LANES; l++) begin : control
    for (genvar n = 0; n < 6; n++) begin : slice
      (* keep *)
      always_ff @(posedge stage_clk) begin
        lane_active[l][n] <= !core_reset && issue_take && !current_end;
        lane_start[l][n] <= start_group;
        lane_select[l][n] <= group_select[l];
        lane_negate[l][n] <= unit_inverted && current_level[2];
      end
    end
  end

  assign busy = current_valid || lead != 2'd0 || read_group != 4'd0 || read_block_number != 4'd0
              || head_valid != 2'b00 || hold[0].pending || hold[1].pending || issue_valid;

endmodule
