// Cluster packer

module cluster_packer #(
  parameter int LANES = 4,
  parameter int LANE_LATENCY = 5
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   advance,
  input  logic                   scan_en,

  input  logic [6:0]             vertex_limit,
  input  logic [6:0]             triangle_limit,

  input  logic                   issue_valid,
  input  logic                   issue_end,
  input  logic                   issue_first,
  input  logic [1:0]             issue_nb_log,
  input  logic [2:0]             issue_decimate,
  input  logic [7:0]             issue_base_index,
  input  logic [3:0]             issue_block,
  input  logic [2:0]             issue_base_level,

  output logic [5:0]             unit_vertex_base,

  input  logic [LANES-1:0]       survivor_valid,
  input  logic [LANES-1:0][5:0]  survivor_rank,
  input  logic [7:0]             triangle_valid,
  input  logic [7:0][17:0]       triangle_slots,
  input  logic [LANES-1:0][63:0] lane_vertex,

  output logic                   stall_request,
  output logic                   back_busy,

  input  logic                   stream_read_enable,
  input  logic                   stream_read_bank,
  input  logic [5:0]             stream_read_row,
  input  logic [6:0]             stream_rows_left,
  input  logic                   stream_busy,
  output logic                   stream_handoff,
  output logic                   stream_handoff_bank,
  output logic [6:0]             stream_handoff_rows,

  output logic                   vertex_ram0_ce,
  output logic                   vertex_ram0_we,
  output logic [5:0]             vertex_ram0_addr,
  output logic [255:0]           vertex_ram0_wdata,
  output logic                   vertex_ram1_ce,
  output logic                   vertex_ram1_we,
  output logic [5:0]             vertex_ram1_addr,
  output logic [255:0]           vertex_ram1_wdata,
  output logic                   index_ram0_ce,
  output logic                   index_ram0_we,
  output logic [5:0]             index_ram0_addr,
  output logic [255:0]           index_ram0_wdata,
  output logic                   index_ram1_ce,
  output logic                   index_ram1_we,
  output logic [5:0]             index_ram1_addr,
  output logic [255:0]           index_ram1_wdata
);

  localparam int LAST = LANE_LATENCY;
  localparam int RING_ROWS = 4;
  localparam int GROUP_ROWS = (LANES > 4) ? 2 : 1;
  localparam int BANK_ROWS = 64;
  localparam int CLUSTER_ROWS = 16;

  // A lane group or end-of-batch marker on its way to the compaction stage.
  // The header fields describe the cluster that closes at this item. Its
  // valid bit is kept apart, in stage_valid, because only that bit is reset.
  typedef struct packed {
    logic       finish;
    logic       opens;
    logic       close;
    logic [2:0] vertex_base;
    logic [7:0] rotation;
    logic [7:0] first_positions;
    logic [6:0] vertices;
    logic [6:0] triangles;
    logic [4:0] units;
    logic [7:0] base_index;
    logic [3:0] block;
    logic [2:0] base_level;
    logic [15:0] number;
    logic [4:0] rows;
    logic [4:0] vertex_rows;
    logic [3:0] index_rows;
  } item_t;

  if (LANE_LATENCY < 4) begin : g_check
    $error("cluster_packer needs LANE_LATENCY of at least 4");
  end

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Register the limits
  logic [6:0] vertex_max;
  logic [6:0] triangle_max;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      vertex_max <= 7'd64;
      triangle_max <= 7'd64;
    end else begin
      vertex_max <= (vertex_limit > 7'd64) ? 7'd64 : vertex_limit;
      triangle_max <= (triangle_limit > 7'd64) ? 7'd64 : triangle_limit;
    end
  end

  // Count the unit's surviving vertices and triangles
  logic [1:0] decimated;
  logic [6:0] unit_vertices;
  logic [6:0] unit_triangles;

  always_comb begin
    decimated = 2'd0;
    if (issue_nb_log != 2'd0) begin
      decimated = {1'b0, issue_decimate[0]} + {1'b0, issue_decimate[1]} + {1'b0, issue_decimate[2]};
    end
    case (issue_nb_log)
      2'd0: begin
        unit_vertices = 7'd3;
        unit_triangles = 7'd1;
      end
      2'd1: begin
        unit_vertices = 7'd6 - 7'(decimated);
        unit_triangles = 7'd4 - 7'(decimated);
      end
      2'd2: begin
        unit_vertices = 7'd15 - 7'(decimated) * 7'd2;
        unit_triangles = 7'd16 - 7'(decimated) * 7'd2;
      end
      default: begin
        unit_vertices = 7'd45 - 7'(decimated) * 7'd4;
        unit_triangles = 7'd64 - 7'(decimated) * 7'd4;
      end
    endcase
  end

  logic       count_valid;
  logic       count_end;
  logic       count_first;
  logic [6:0] count_vertices;
  logic [6:0] count_triangles;
  logic [7:0] count_base_index;
  logic [3:0] count_block;
  logic [2:0] count_base_level;

  always_ff @(posedge stage_clk) begin
    if (core_reset) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= issue_valid;
    end
    count_end <= issue_end;
    count_first <= issue_first;
    count_vertices <= unit_vertices;
    count_triangles <= unit_triangles;
    count_base_index <= issue_base_index;
    count_block <= issue_block;
    count_base_level <= issue_base_level;
  end

  // Slot-offset loop, once per unit and once per end-of-batch marker
  logic        open;
  logic [6:0]  open_vertices;
  logic [6:0]  open_triangles;
  logic [4:0]  open_units;
  logic [7:0]  open_base_index;
  logic [3:0]  open_block;
  logic [2:0]  open_base_level;
  logic [15:0] cluster_number;

  logic       new_unit;
  logic       new_end;
  logic [7:0] vertex_sum;
  logic [7:0] triangle_sum;
  logic       joins;
  logic       opens;
  logic       close;

  assign new_unit = count_valid && !count_end && count_first;
  assign new_end = count_valid && count_end;
  assign vertex_sum = {1'b0, open_vertices} + {1'b0, count_vertices};
  assign triangle_sum = {1'b0, open_triangles} + {1'b0, count_triangles};
  assign joins = open && (vertex_sum <= {1'b0, vertex_max}) && (triangle_sum <= {1'b0, triangle_max});
  assign opens = new_unit && !joins;
  assign close = open && (opens || new_end);

  always_ff @(posedge stage_clk) begin
    if (core_reset) begin
      open <= 1'b0;
      open_vertices <= 7'd0;
      open_triangles <= 7'd0;
      open_units <= 5'd0;
      cluster_number <= 16'd0;
    end else begin
      if (new_unit) begin
        open <= 1'b1;
        open_vertices <= joins ? vertex_sum[6:0] : count_vertices;
        open_triangles <= joins ? triangle_sum[6:0] : count_triangles;
        open_units <= joins ? open_units + 5'd1 : 5'd1;
      end
      if (new_end) begin
        open <= 1'b0;
        open_vertices <= 7'd0;
        open_triangles <= 7'd0;
        open_units <= 5'd0;
      end
      if (close) begin
        cluster_number <= cluster_number + 16'd1;
      end
    end
    if (opens) begin
      open_base_index <= count_base_index;
      open_block <= count_block;
      open_base_level <= count_base_level;
    end
  end

  // Hand the unit's bases on with every group of the unit
  logic [5:0] vertex_base;
  logic [2:0] triangle_base;

  always_ff @(posedge stage_clk) begin
    if (core_reset) begin
      vertex_base <= 6'd0;
      triangle_base <= 3'd0;
    end else if (new_unit) begin
      vertex_base <= joins ? open_vertices[5:0] : 6'd0;
      triangle_base <= joins ? open_triangles[2:0] : 3'd0;
    end
  end

  assign unit_vertex_base = vertex_base;

  // Decode the unit's triangle base for the rotation at the compaction stage
  logic [2:0] unit_rotation;

  assign unit_rotation = (new_unit && !joins) ? 3'd0 : (new_unit ? open_triangles[2:0] : triangle_base);

  // Form the item that enters stage 2
  logic [LAST:2] stage_valid;
  item_t         stage [2:LAST];
  item_t         entering;

  always_comb begin
    entering.finish = count_end;
    entering.opens = opens;
    entering.close = close;
    entering.vertex_base = (new_unit && !joins) ? 3'd0 : (new_unit ? open_vertices[2:0] : vertex_base[2:0]);
    entering.rotation = 8'b0000_0001 << unit_rotation;
    entering.first_positions = 8'hff << unit_rotation;
    entering.vertices = open_vertices;
    entering.triangles = open_triangles;
    entering.units = open_units;
    entering.base_index = open_base_index;
    entering.block = open_block;
    entering.base_level = open_base_level;
    entering.number = cluster_number;
    entering.rows = 5'd0;
    entering.vertex_rows = 5'd0;
    entering.index_rows = 4'd0;
  end

  // Size the closing cluster in rows
  item_t      closing;
  item_t      sized;
  logic [4:0] closing_vertex_rows;
  logic [3:0] closing_index_rows;
  logic [4:0] closing_rows;

  assign closing = stage[2];
  assign closing_vertex_rows = 5'((closing.vertices + 7'd3) >> 2);
  assign closing_index_rows = 4'((closing.triangles + 7'd7) >> 3);
  assign closing_rows = (closing_vertex_rows > {1'b0, closing_index_rows} + 5'd1) ? closing_vertex_rows
                                                                        : {1'b0, closing_index_rows} + 5'd1;

  always_comb begin
    sized = closing;
    sized.rows = closing_rows;
    sized.vertex_rows = closing_vertex_rows;
    sized.index_rows = closing_index_rows;
  end

  // Move the items along
  always_ff @(posedge stage_clk) begin
    if (core_reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST-1:2], count_valid};
    end
    stage[2] <= entering;
    stage[3] <= sized;
    for (int s = 4; s <= LAST; s++) begin
      stage[s] <= stage[s-1];
    end
  end

  // Compaction stage state
  logic pack_bank;
  logic alloc_bank;
  logic [5:0] cluster_base;
  logic [6:0] handoff_rows;

  logic  current_valid;
  item_t current;
  logic  upcoming_valid;
  item_t upcoming;

  assign current_valid = stage_valid[LAST];
  assign current = stage[LAST];
  assign upcoming_valid = stage_valid[LAST-1];
  assign upcoming = stage[LAST-1];

  // Vertex rows: a ring of four, the tail being the part-filled row
  logic [3:0][3:0][62:0] vertex_rows;
  logic [3:0][5:0]       vertex_address;
  logic [3:0]            vertex_bank;
  logic [1:0]            vertex_head;
  logic [3:0]            vertex_head_row;
  logic [1:0]            vertex_tail;
  logic [3:0]            vertex_tail_row;
  logic                  part_bank;
  logic                  part_dirty;
  logic                  part_parity;

  // Index rows: the same ring, of eight triangles a row
  logic [3:0][7:0][18:0] index_rows;
  logic [3:0][5:0]       index_address;
  logic [3:0]            index_bank;
  logic [1:0]            index_head;
  logic [3:0]            index_head_row;
  logic [1:0]            index_tail;
  logic [3:0]            index_tail_row;
  logic                  index_part_bank;
  logic                  index_dirty;

  logic                  header_valid;
  logic                  header_early;
  logic                  header_bank;
  logic [5:0]            header_row;
  logic [255:0]          header_data;

  // Swap banks once every row of the packer's bank is written and the
  // streamer has read all of its own. Each RAM pair moves to the new bank as
  // soon as its own rows of the old bank are written, so that the next
  // cluster's rows of one RAM never wait for the other's. The streamer takes
  // the old bank once both have moved.
  logic flip_pending;
  logic stream_done;
  logic vertex_moved;
  logic index_moved;
  logic vertex_pending;
  logic index_pending;
  logic vertex_swap;
  logic index_swap;
  logic swap;
  logic vertex_pack_bank;
  logic index_pack_bank;
  logic vertex_write_bank;
  logic index_write_bank;

  assign flip_pending = alloc_bank != pack_bank;
  assign stream_done = stream_rows_left == 7'd0;
  assign vertex_pending = (vertex_head != vertex_tail && vertex_bank[vertex_head] == pack_bank)
                          || (part_dirty && part_bank == pack_bank);
  assign index_pending = (index_head != index_tail && index_bank[index_head] == pack_bank)
                         || (index_dirty && index_part_bank == pack_bank)
                         || (header_valid && header_bank == pack_bank);
  assign vertex_swap = flip_pending && !vertex_moved && !vertex_pending && stream_done;
  assign index_swap = flip_pending && !index_moved && !index_pending && stream_done;
  assign swap = flip_pending && (vertex_moved || vertex_swap) && (index_moved || index_swap);
  assign vertex_pack_bank = vertex_moved ? alloc_bank : pack_bank;
  assign index_pack_bank = index_moved ? alloc_bank : pack_bank;
  assign vertex_write_bank = vertex_swap ? alloc_bank : vertex_pack_bank;
  assign index_write_bank = index_swap ? alloc_bank : index_pack_bank;

  assign stream_handoff = swap;
  assign stream_handoff_bank = pack_bank;
  assign stream_handoff_rows = handoff_rows;

  // Choose this cycle's writes: the oldest complete row, else the part-filled
  // row if it holds vertices not yet written; the header goes first. Rows
  // waiting for the swap belong to the other bank, so the swap only adds to
  // the nominal choice, which the compaction uses to stay off the swap's
  // path.
  logic vertex_head_ready;
  logic part_ready;
  logic header_ready;
  logic index_head_ready;
  logic index_part_ready;
  logic vertex_pop;
  logic part_write;
  logic header_write;
  logic index_pop;
  logic index_part_write;

  assign vertex_head_ready = vertex_head != vertex_tail && vertex_bank[vertex_head] == vertex_pack_bank;
  assign part_ready = vertex_head == vertex_tail && part_dirty && part_bank == vertex_pack_bank;
  assign header_ready = header_valid && header_bank == index_pack_bank;
  assign index_head_ready = !header_ready && index_head != index_tail && index_bank[index_head] == index_pack_bank;
  assign index_part_ready = !header_ready && index_head == index_tail && index_dirty && index_part_bank == index_pack_bank;

  assign vertex_pop = vertex_head != vertex_tail && (vertex_head_ready || vertex_swap);
  assign part_write = vertex_head == vertex_tail && part_dirty && (part_ready || vertex_swap);
  assign header_write = header_valid && (header_ready || index_swap);
  assign index_pop = !header_write && index_head != index_tail && (index_head_ready || index_swap);
  assign index_part_write = !header_write && index_head == index_tail && index_dirty && (index_part_ready || index_swap);

  // Allocate rows for the cluster that opens, and flip to the other bank when
  // the streamer is about to finish or this bank has too few rows left. The
  // item's effect is worked out whether or not it advances, and advance only
  // enables the update, because it arrives late from the top level.
  logic       group_here;
  logic       close_here;
  logic       opens_here;
  logic       flip_here;
  logic [6:0] cluster_end;
  logic [5:0] base_here;
  logic       bank_here;
  logic       accept;
  logic       group;
  logic       close_now;
  logic       opens_now;
  logic       flip_now;
  logic [5:0] next_base;
  logic       next_alloc_bank;

  assign group_here = current_valid && !current.finish;
  assign close_here = current_valid && current.close;
  assign opens_here = current_valid && current.opens;
  assign cluster_end = {1'b0, cluster_base} + {2'b00, current.rows};
  assign flip_here = close_here && (current.finish || cluster_end > 7'(BANK_ROWS - CLUSTER_ROWS)
                                    || (stream_rows_left <= 7'd1 && !flip_pending));
  assign base_here = flip_here ? 6'd0 : (close_here ? cluster_end[5:0] : cluster_base);
  assign bank_here = alloc_bank ^ flip_here;

  assign accept = advance && current_valid;
  assign group = advance && group_here;
  assign close_now = advance && close_here;
  assign opens_now = advance && opens_here;
  assign flip_now = advance && flip_here;
  assign next_base = advance ? base_here : cluster_base;
  assign next_alloc_bank = advance ? bank_here : alloc_bank;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pack_bank <= 1'b0;
      vertex_moved <= 1'b0;
      index_moved <= 1'b0;
      alloc_bank <= 1'b0;
      cluster_base <= 6'd0;
      handoff_rows <= 7'd0;
    end else begin
      if (swap) begin
        pack_bank <= alloc_bank;
      end
      vertex_moved <= !swap && (vertex_moved || vertex_swap);
      index_moved <= !swap && (index_moved || index_swap);
      alloc_bank <= next_alloc_bank;
      cluster_base <= next_base;
      if (flip_now) begin
        handoff_rows <= cluster_end;
      end
    end
  end

  // Close the part-filled row of the closing cluster: it stays as a complete
  // row if it holds unwritten vertices, else it is reused. A row is cleared
  // when it is taken into use, so the rows need no reset.
  logic       flush_part;
  logic [1:0] start_index;
  logic [5:0] start_address;
  logic       start_bank;
  logic       start_parity;

  assign flush_part = close_here && part_dirty && !part_ready;
  assign start_index = vertex_tail + {1'b0, flush_part};
  assign start_address = opens_here ? base_here : vertex_address[vertex_tail];
  assign start_bank = opens_here ? bank_here : part_bank;
  assign start_parity = opens_here ? 1'b0 : part_parity;

  // Place each surviving vertex by its slot: position in the row, and this
  // row or the next
  logic [LANES-1:0][2:0] lane_window;
  logic [3:0]            start_row;
  logic [3:0]            next_row;
  logic [3:0]            after_row;
  logic                  first_complete;
  logic                  second_complete;
  logic                  spill;
  logic                  placed;

  // Mark the rows one-hot to keep the ring's pointer sums off the data path
  always_comb begin
    start_row = flush_part ? {vertex_tail_row[2:0], vertex_tail_row[3]} : vertex_tail_row;
    next_row = {start_row[2:0], start_row[3]};
    after_row = {start_row[1:0], start_row[3:2]};
  end

  always_comb begin
    first_complete = 1'b0;
    second_complete = 1'b0;
    spill = 1'b0;
    placed = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [5:0] rank;
      logic [2:0] window;
      rank = survivor_rank[lane];
      window = (current.vertex_base + rank[2:0]) ^ {start_parity, 2'b00};
      lane_window[lane] = window;
      if (group_here && survivor_valid[lane]) begin
        placed = 1'b1;
        first_complete = first_complete || window >= 3'd3;
        second_complete = second_complete || (LANES > 4 && window == 3'd7);
        spill = spill || window[2];
      end
    end
  end

  // Store the rows on the stage clock: they change only when an item
  // advances, while the pointers below follow the write port every cycle
  always_ff @(posedge stage_clk) begin
    for (int row = 0; row < 4; row++) begin
      logic [3:0][62:0] row_data;
      row_data = vertex_rows[row];
      for (int position = 0; position < 4; position++) begin
        logic [62:0] value;
        value = row_data[position];
        if ((start_row[row] && opens_here) || (next_row[row] && first_complete) || (after_row[row] && second_complete)) begin
          value = '0;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          logic [2:0]  window;
          logic [63:0] vertex;
          window = lane_window[lane];
          vertex = lane_vertex[lane];
          if (group_here && survivor_valid[lane] && (window[2] ? next_row[row] : start_row[row])
              && window[1:0] == 2'(position)) begin
            value = value | vertex[62:0];
          end
        end
        row_data[position] = value;
      end
      vertex_rows[row] <= row_data;
    end
    if (group_here) begin
      vertex_address[start_index] <= start_address;
      vertex_bank[start_index] <= start_bank;
      if (first_complete) begin
        vertex_address[start_index + 2'd1] <= start_address + 6'd1;
        vertex_bank[start_index + 2'd1] <= start_bank;
      end
      if (second_complete) begin
        vertex_address[start_index + 2'd2] <= start_address + 6'd2;
        vertex_bank[start_index + 2'd2] <= start_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      vertex_head <= 2'd0;
      vertex_head_row <= 4'b0001;
      vertex_tail <= 2'd0;
      vertex_tail_row <= 4'b0001;
      part_bank <= 1'b0;
      part_dirty <= 1'b0;
      part_parity <= 1'b0;
    end else begin
      vertex_head <= vertex_head + {1'b0, vertex_pop};
      if (vertex_pop) begin
        vertex_head_row <= {vertex_head_row[2:0], vertex_head_row[3]};
      end
      if (accept) begin
        vertex_tail <= start_index + {1'b0, first_complete} + {1'b0, second_complete};
        vertex_tail_row <= second_complete ? after_row : (first_complete ? next_row : start_row);
      end
      if (group) begin
        part_bank <= start_bank;
      end
      if (group) begin
        part_parity <= start_parity ^ first_complete ^ second_complete;
      end
      if (group && second_complete) begin
        part_dirty <= 1'b0;
      end else if (group && first_complete) begin
        part_dirty <= spill;
      end else if (group) begin
        part_dirty <= placed || (part_dirty && !part_write && !opens_now);
      end else if (close_now || part_write) begin
        part_dirty <= 1'b0;
      end
    end
  end

  // Rotate the triangles onto their index-row positions and split them
  // between the part-filled row and the next
  logic [7:0][18:0] triangles;
  logic             index_flush;
  logic [1:0]       index_start;
  logic [3:0]       index_start_row;
  logic [3:0]       index_next_row;
  logic [5:0]       index_start_address;
  logic             index_start_bank;
  logic             index_complete;
  logic             first_added;
  logic             second_added;
  logic [7:0]       first_positions;
  logic [7:0]       rotation;

  always_comb begin
    first_added = 1'b0;
    second_added = 1'b0;
    first_positions = current.first_positions;
    rotation = current.rotation;
    for (int position = 0; position < 8; position++) begin
      logic [18:0] triangle;
      triangle = 19'd0;
      for (int shift = 0; shift < 8; shift++) begin
        if (rotation[shift] && triangle_valid[(position - shift) & 7]) begin
          triangle = triangle | {1'b1, triangle_slots[(position - shift) & 7]};
        end
      end
      triangles[position] = triangle;
      if (first_positions[position]) begin
        first_added = first_added || triangle[18];
      end else begin
        second_added = second_added || triangle[18];
      end
    end
  end

  assign index_flush = close_here && index_dirty && !index_part_ready;
  assign index_start = index_tail + {1'b0, index_flush};
  assign index_start_row = index_flush ? {index_tail_row[2:0], index_tail_row[3]} : index_tail_row;
  assign index_next_row = {index_start_row[2:0], index_start_row[3]};
  assign index_start_address = opens_here ? base_here + 6'd1 : index_address[index_tail];
  assign index_start_bank = opens_here ? bank_here : index_part_bank;
  assign index_complete = group_here && triangles[7][18];

  always_ff @(posedge stage_clk) begin
    for (int row = 0; row < 4; row++) begin
      logic [7:0][18:0] row_data;
      row_data = index_rows[row];
      for (int position = 0; position < 8; position++) begin
        logic [18:0] value;
        logic        hit;
        value = row_data[position];
        if ((index_start_row[row] && opens_here) || (index_next_row[row] && index_complete)) begin
          value = '0;
        end
        hit = first_positions[position] ? index_start_row[row] : index_next_row[row];
        if (group_here && hit) begin
          value = value | triangles[position];
        end
        row_data[position] = value;
      end
      index_rows[row] <= row_data;
    end
    if (group_here) begin
      index_address[index_start] <= index_start_address;
      index_bank[index_start] <= index_start_bank;
      if (index_complete) begin
        index_address[index_start + 2'd1] <= index_start_address + 6'd1;
        index_bank[index_start + 2'd1] <= index_start_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      index_head <= 2'd0;
      index_head_row <= 4'b0001;
      index_tail <= 2'd0;
      index_tail_row <= 4'b0001;
      index_part_bank <= 1'b0;
      index_dirty <= 1'b0;
    end else begin
      index_head <= index_head + {1'b0, index_pop};
      if (index_pop) begin
        index_head_row <= {index_head_row[2:0], index_head_row[3]};
      end
      if (accept) begin
        index_tail <= index_start + {1'b0, index_complete};
        index_tail_row <= index_complete ? index_next_row : index_start_row;
      end
      if (group) begin
        index_part_bank <= index_start_bank;
      end
      if (group && index_complete) begin
        index_dirty <= second_added;
      end else if (group) begin
        index_dirty <= first_added || (index_dirty && !index_part_write && !opens_now);
      end else if (close_now || index_part_write) begin
        index_dirty <= 1'b0;
      end
    end
  end

  // Build the header of the closing cluster. Bits 255 to 241 carry its size
  // for the streamer, which clears them.
  function automatic logic [255:0] header_of(item_t item);
    logic [255:0] word;
    word = '0;
    word[6:0] = item.vertices;
    word[14:8] = item.triangles;
    word[20:16] = item.units;
    word[31:24] = item.base_index;
    word[35:32] = item.block;
    word[38:36] = item.base_level;
    word[63:48] = item.number;
    word[255] = item.finish;
    word[254:250] = item.rows;
    word[249:245] = item.vertex_rows;
    word[244:241] = item.index_rows;
    return word;
  endfunction

  // Load the header one stage early when the closing item is next, so that
  // it is written before the cluster's last vertex row and the bank swap
  // need not wait for it
  logic header_now;
  logic header_ahead;

  assign header_now = close_now && !header_early;
  assign header_ahead = advance && upcoming_valid && upcoming.close && !header_now
                        && (!header_valid || header_ready);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      header_valid <= 1'b0;
      header_bank <= 1'b0;
      header_early <= 1'b0;
    end else begin
      if (header_now) begin
        header_valid <= 1'b1;
        header_bank <= alloc_bank;
      end else if (header_ahead) begin
        header_valid <= 1'b1;
        header_bank <= next_alloc_bank;
      end else if (header_write) begin
        header_valid <= 1'b0;
      end
      header_early <= header_ahead || (header_early && !close_now);
    end
    if (header_now) begin
      header_row <= cluster_base;
      header_data <= header_of(current);
    end else if (header_ahead) begin
      header_row <= next_base;
      header_data <= header_of(upcoming);
    end
  end

  // Drive the RAMs: the packer writes its bank, the streamer reads the other.
  // A RAM's address follows the bank's owner, not this cycle's write, to keep
  // the write decision off the address path.
  logic             vertex_write;
  logic [5:0]       vertex_write_row;
  logic [255:0]     vertex_write_data;
  logic             index_write;
  logic [5:0]       index_write_row;
  logic [255:0]     index_write_data;
  logic [7:0][18:0] index_write_triangles;

  assign vertex_write = vertex_pop || part_write;
  logic [3:0][62:0] vertex_head_data;

  always_comb begin
    vertex_head_data = '0;
    vertex_write_row = 6'd0;
    for (int row = 0; row < 4; row++) begin
      if (vertex_head_row[row]) begin
        vertex_head_data = vertex_head_data | vertex_rows[row];
        vertex_write_row = vertex_write_row | vertex_address[row];
      end
    end
    for (int m = 0; m < 4; m++) begin
      vertex_write_data[64 * m +: 64] = {1'b0, vertex_head_data[m]};
    end
  end

  assign index_write = header_write || index_pop || index_part_write;
  logic [5:0] index_head_address;

  always_comb begin
    index_write_triangles = '0;
    index_head_address = 6'd0;
    for (int row = 0; row < 4; row++) begin
      if (index_head_row[row]) begin
        index_write_triangles = index_write_triangles | index_rows[row];
        index_head_address = index_head_address | index_address[row];
      end
    end
  end

  assign index_write_row = (header_valid && header_bank == index_write_bank) ? header_row : index_head_address;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      logic [18:0] triangle;
      triangle = index_write_triangles[m];
      index_write_data[32 * m +: 32] = {triangle[18], 13'd0, triangle[17:0]};
    end
    if (header_write) begin
      index_write_data = header_data;
    end
  end

  assign vertex_ram0_we = vertex_write && vertex_write_bank == 1'b0;
  assign vertex_ram1_we = vertex_write && vertex_write_bank == 1'b1;
  assign vertex_ram0_ce = vertex_ram0_we || (stream_read_enable && stream_read_bank == 1'b0);
  assign vertex_ram1_ce = vertex_ram1_we || (stream_read_enable && stream_read_bank == 1'b1);
  assign vertex_ram0_addr = (vertex_write_bank == 1'b0) ? vertex_write_row : stream_read_row;
  assign vertex_ram1_addr = (vertex_write_bank == 1'b1) ? vertex_write_row : stream_read_row;
  assign vertex_ram0_wdata = vertex_write_data;
  assign vertex_ram1_wdata = vertex_write_data;

  assign index_ram0_we = index_write && index_write_bank == 1'b0;
  assign index_ram1_we = index_write && index_write_bank == 1'b1;
  assign index_ram0_ce = index_ram0_we || (stream_read_enable && stream_read_bank == 1'b0);
  assign index_ram1_ce = index_ram1_we || (stream_read_enable && stream_read_bank == 1'b1);
  assign index_ram0_addr = (index_write_bank == 1'b0) ? index_write_row : stream_read_row;
  assign index_ram1_addr = (index_write_bank == 1'b1) ? index_write_row : stream_read_row;
  assign index_ram0_wdata = index_write_data;
  assign index_ram1_wdata = index_write_data;

  // Hold the pipeline before a ring, the header or the allocation could
  // overflow. The estimate takes every completed row at its largest count.
  // Both outcomes of this cycle's advance are worked out, and advance picks
  // one at the end, because it arrives late.
  logic [1:0] stall_vertex_case;
  logic [1:0] stall_index_case;
  logic [1:0] stall_header_case;
  logic [1:0] stall_alloc_case;
  logic [1:0] stall_bank_case;
  logic       bank_draining;
  logic       stall_vertex;
  logic       stall_index;
  logic       stall_header;
  logic       stall_alloc;
  logic       stall_bank;

  // Hold a lane group out of compaction while the streamer still reads its
  // cluster's bank, so that no group waits for the swap inside the latency
  // path. The test looks at the bank before this cycle's flip, which lets the
  // flip's own group and the next one in, because a flip made as the
  // streamer finishes is followed by its last read one cycle later. The old
  // bank's own rows do not hold a group, since each RAM moves to the new
  // bank once they are written, as a row of one bank would without a flip.
  assign bank_draining = flip_pending && !stream_done;

  always_comb begin
    for (int moving = 0; moving < 2; moving++) begin
      item_t      next_item;
      logic       next_valid;
      logic       taken;
      logic       next_close;
      logic       now;
      logic       ahead;
      logic [5:0] base;
      logic       bank;
      logic [2:0] vertex_used;
      logic [2:0] index_used;
      logic [2:0] next_vertex_rows;
      logic [2:0] next_index_rows;
      logic       header_next;
      logic       header_next_bank;
      logic [6:0] next_end;
      next_item = (moving == 1) ? upcoming : current;
      next_valid = (moving == 1) ? upcoming_valid : current_valid;
      taken = (moving == 1) && current_valid;
      next_close = next_valid && next_item.close;
      now = taken && current.close && !header_early;
      ahead = (moving == 1) && upcoming_valid && upcoming.close && !now
              && (!header_valid || header_ready);
      base = (moving == 1) ? base_here : cluster_base;
      bank = (moving == 1) ? bank_here : alloc_bank;
      vertex_used = {1'b0, vertex_tail - vertex_head} - {2'b00, vertex_pop}
                    + (taken ? (current.close ? 3'd2 : 3'(GROUP_ROWS)) : 3'd0);
      index_used = {1'b0, index_tail - index_head} - {2'b00, index_pop}
                   + (taken ? {2'b00, index_flush} + {2'b00, index_complete} : 3'd0);
      next_vertex_rows = next_valid ? (next_item.close ? 3'd2 : 3'(GROUP_ROWS)) : 3'd0;
      next_index_rows = next_valid ? (next_item.close ? 3'd2 : 3'd1) : 3'd0;
      header_next = now || ahead || (header_valid && !header_ready);
      header_next_bank = now ? alloc_bank : (ahead ? bank : header_bank);
      next_end = {1'b0, base} + {2'b00, next_item.rows};
      stall_vertex_case[moving] = 4'(vertex_used) + 4'(next_vertex_rows) > 4'(RING_ROWS - 1);
      stall_index_case[moving] = 4'(index_used) + 4'(next_index_rows) > 4'(RING_ROWS - 1);
      stall_header_case[moving] = next_close && !(ahead || (header_early && !(taken && current.close)))
                                  && header_next && header_next_bank != index_pack_bank;
      stall_alloc_case[moving] = next_close && bank != pack_bank
                                 && (next_item.finish || next_end > 7'(BANK_ROWS - CLUSTER_ROWS));
      stall_bank_case[moving] = next_valid && !next_item.finish && bank_draining;
    end
  end

  assign stall_vertex = advance ? stall_vertex_case[1] : stall_vertex_case[0];
  assign stall_index = advance ? stall_index_case[1] : stall_index_case[0];
  assign stall_header = advance ? stall_header_case[1] : stall_header_case[0];
  assign stall_alloc = advance ? stall_alloc_case[1] : stall_alloc_case[0];
  assign stall_bank = advance ? stall_bank_case[1] : stall_bank_case[0];
  assign stall_request = stall_vertex || stall_index || stall_header || stall_alloc || stall_bank;

  // Report work in the back half
  logic stages_busy;

  assign stages_busy = count_valid || stage_valid != '0;

  assign back_busy = stages_busy || open || part_dirty || vertex_head != vertex_tail || index_dirty
                     || index_head != index_tail || header_valid || flip_pending || stream_busy;

endmodule
