// Back-half unit testbench

module back_tb;

  parameter int LANES = 4;

  localparam int LANE_LATENCY = 5;
  localparam int MAX_LANES = 5;
  localparam int ITEM_BITS = 48 + 64 * MAX_LANES;
  localparam int MAX_ITEMS = 4096;
  localparam int MAX_BEATS = 4096;
  localparam int TIMEOUT_CYCLES = 200000;
  localparam int LATENCY_LIMIT = 2;

  // Clock and reset
  logic clk = 1'b0;
  logic core_reset = 1'b1;
  int   cycle = 0;

  always #1 clk = !clk;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Case files
  string case_path;
  int    item_count;
  int    beat_count;
  int    cluster_total;
  int    limits;
  int    ready_percent;
  int    ready_low_cycles;
  int    reset_item;
  int    latency_checked;
  string rate;
  logic [ITEM_BITS-1:0] items [MAX_ITEMS];
  logic [515:0]         beats [MAX_BEATS];

  function automatic string meta_word(string path, string key);
    int    file;
    string name;
    string value;
    string found;
    found = "";
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "ERROR cannot open %s", path);
    end
    while ($fscanf(file, "%s %s\n", name, value) == 2) begin
      if (name == key) begin
        found = value;
      end
    end
    $fclose(file);
    return found;
  endfunction

  // Design under test
  logic                   advance;
  logic                   stall_request;
  logic                   back_busy;
  logic                   issue_valid;
  logic                   issue_end;
  logic                   issue_first;
  logic                   issue_last;
  logic [3:0]             issue_group;
  logic [LANES-1:0]       issue_lane_valid;
  logic [1:0]             issue_nb_log;
  logic [2:0]             issue_decimate;
  logic [7:0]             issue_base_index;
  logic [3:0]             issue_block;
  logic [2:0]             issue_base_level;
  logic [LANES-1:0][63:0] issue_vertex;
  logic [LANES-1:0][63:0] lane_pipe [LANE_LATENCY];
  logic [LANES-1:0][63:0] lane_vertex;
  logic [6:0]             vertex_limit;
  logic [6:0]             triangle_limit;
  logic [LANES-1:0]       survivor_valid;
  logic [LANES-1:0][5:0]  survivor_rank;
  logic [7:0]             triangle_valid;
  logic [7:0][17:0]       triangle_slots;
  logic [5:0]             unit_vertex_base;
  logic                   stream_read_enable;
  logic                   stream_read_bank;
  logic [5:0]             stream_read_row;
  logic [6:0]             stream_rows_left;
  logic                   stream_busy;
  logic                   stream_handoff;
  logic                   stream_handoff_bank;
  logic [6:0]             stream_handoff_rows;
  logic                   vertex_ram_ce [2];
  logic                   vertex_ram_we [2];
  logic [5:0]             vertex_ram_addr [2];
  logic [255:0]           vertex_ram_wdata [2];
  logic [255:0]           vertex_ram_rdata [2];
  logic                   index_ram_ce [2];
  logic                   index_ram_we [2];
  logic [5:0]             index_ram_addr [2];
  logic [255:0]           index_ram_wdata [2];
  logic [255:0]           index_ram_rdata [2];
  logic [511:0]           m_axis_tdata;
  logic [1:0]             m_axis_tuser;
  logic                   m_axis_tlast;
  logic                   m_axis_tvalid;
  logic                   m_axis_tready;
  logic [31:0]            cluster_count;

  assign lane_vertex = lane_pipe[LANE_LATENCY-1];

  crack_fixer #(.LANES(LANES), .LANE_LATENCY(LANE_LATENCY)) u_crack_fixer (
    .clk              (clk),
    .core_reset       (core_reset),
    .advance          (advance),
    .scan_en          (1'b0),
    .issue_valid      (issue_valid),
    .issue_end        (issue_end),
    .issue_first      (issue_first),
    .issue_group      (issue_group),
    .issue_lane_valid (issue_lane_valid),
    .issue_nb_log     (issue_nb_log),
    .issue_decimate   (issue_decimate),
    .survivor_valid   (survivor_valid),
    .survivor_rank    (survivor_rank)
  );

  triangle_assembler #(.LANE_LATENCY(LANE_LATENCY)) u_triangle_assembler (
    .clk              (clk),
    .core_reset       (core_reset),
    .advance          (advance),
    .scan_en          (1'b0),
    .issue_valid      (issue_valid),
    .issue_end        (issue_end),
    .issue_group      (issue_group),
    .issue_nb_log     (issue_nb_log),
    .issue_decimate   (issue_decimate),
    .unit_vertex_base (unit_vertex_base),
    .triangle_valid   (triangle_valid),
    .triangle_slots   (triangle_slots)
  );

  cluster_packer #(.LANES(LANES), .LANE_LATENCY(LANE_LATENCY)) u_cluster_packer (
    .clk                 (clk),
    .core_reset          (core_reset),
    .advance             (advance),
    .scan_en             (1'b0),
    .vertex_limit        (vertex_limit),
    .triangle_limit      (triangle_limit),
    .issue_valid         (issue_valid),
    .issue_end           (issue_end),
    .issue_first         (issue_first),
    .issue_nb_log        (issue_nb_log),
    .issue_decimate      (issue_decimate),
    .issue_base_index    (issue_base_index),
    .issue_block         (issue_block),
    .issue_base_level    (issue_base_level),
    .unit_vertex_base    (unit_vertex_base),
    .survivor_valid      (survivor_valid),
    .survivor_rank       (survivor_rank),
    .triangle_valid      (triangle_valid),
    .triangle_slots      (triangle_slots),
    .lane_vertex         (lane_vertex),
    .stall_request       (stall_request),
    .back_busy           (back_busy),
    .stream_read_enable  (stream_read_enable),
    .stream_read_bank    (stream_read_bank),
    .stream_read_row     (stream_read_row),
    .stream_rows_left    (stream_rows_left),
    .stream_busy         (stream_busy),
    .stream_handoff      (stream_handoff),
    .stream_handoff_bank (stream_handoff_bank),
    .stream_handoff_rows (stream_handoff_rows),
    .vertex_ram0_ce      (vertex_ram_ce[0]),
    .vertex_ram0_we      (vertex_ram_we[0]),
    .vertex_ram0_addr    (vertex_ram_addr[0]),
    .vertex_ram0_wdata   (vertex_ram_wdata[0]),
    .vertex_ram1_ce      (vertex_ram_ce[1]),
    .vertex_ram1_we      (vertex_ram_we[1]),
    .vertex_ram1_addr    (vertex_ram_addr[1]),
    .vertex_ram1_wdata   (vertex_ram_wdata[1]),
    .index_ram0_ce       (index_ram_ce[0]),
    .index_ram0_we       (index_ram_we[0]),
    .index_ram0_addr     (index_ram_addr[0]),
    .index_ram0_wdata    (index_ram_wdata[0]),
    .index_ram1_ce       (index_ram_ce[1]),
    .index_ram1_we       (index_ram_we[1]),
    .index_ram1_addr     (index_ram_addr[1]),
    .index_ram1_wdata    (index_ram_wdata[1])
  );

  cluster_streamer u_cluster_streamer (
    .clk                 (clk),
    .core_reset          (core_reset),
    .stream_handoff      (stream_handoff),
    .stream_handoff_bank (stream_handoff_bank),
    .stream_handoff_rows (stream_handoff_rows),
    .stream_read_enable  (stream_read_enable),
    .stream_read_bank    (stream_read_bank),
    .stream_read_row     (stream_read_row),
    .stream_rows_left    (stream_rows_left),
    .stream_busy         (stream_busy),
    .vertex_ram0_rdata   (vertex_ram_rdata[0]),
    .vertex_ram1_rdata   (vertex_ram_rdata[1]),
    .index_ram0_rdata    (index_ram_rdata[0]),
    .index_ram1_rdata    (index_ram_rdata[1]),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tuser        (m_axis_tuser),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready),
    .cluster_count       (cluster_count)
  );

  sram_64x256 u_vertex_ram0 (.clk(clk), .ce(vertex_ram_ce[0]), .we(vertex_ram_we[0]), .addr(vertex_ram_addr[0]),
                             .wdata(vertex_ram_wdata[0]), .rdata(vertex_ram_rdata[0]));
  sram_64x256 u_vertex_ram1 (.clk(clk), .ce(vertex_ram_ce[1]), .we(vertex_ram_we[1]), .addr(vertex_ram_addr[1]),
                             .wdata(vertex_ram_wdata[1]), .rdata(vertex_ram_rdata[1]));
  sram_64x256 u_index_ram0 (.clk(clk), .ce(index_ram_ce[0]), .we(index_ram_we[0]), .addr(index_ram_addr[0]),
                            .wdata(index_ram_wdata[0]), .rdata(index_ram_rdata[0]));
  sram_64x256 u_index_ram1 (.clk(clk), .ce(index_ram_ce[1]), .we(index_ram_we[1]), .addr(index_ram_addr[1]),
                            .wdata(index_ram_wdata[1]), .rdata(index_ram_rdata[1]));

  // Pipeline enable as the top level builds it
  always_ff @(posedge clk) begin
    advance <= core_reset ? 1'b1 : !stall_request;
  end

  // Issue the items at stage I, with their gaps, and carry the lane data
  int   next_item = 0;
  int   gap_left = 0;
  logic issuing = 1'b0;
  logic reset_done = 1'b0;
  int   errors = 0;

  function automatic int item_gap(int index);
    return int'(items[index][ITEM_BITS-1 -: 8]);
  endfunction

  always_ff @(posedge clk) begin
    if (core_reset) begin
      issue_valid <= 1'b0;
    end else if (advance) begin
      if (!issuing || next_item >= item_count || (reset_item >= 0 && next_item == reset_item && !reset_done)) begin
        issue_valid <= 1'b0;
      end else if (gap_left > 0) begin
        issue_valid <= 1'b0;
        gap_left <= gap_left - 1;
      end else begin
        logic [ITEM_BITS-1:0] item;
        item = items[next_item];
        issue_valid <= item[ITEM_BITS-9];
        issue_end <= item[ITEM_BITS-10];
        issue_first <= item[ITEM_BITS-11];
        issue_last <= item[ITEM_BITS-12];
        issue_group <= item[ITEM_BITS-13 -: 4];
        issue_lane_valid <= LANES'(item[ITEM_BITS-17 -: 5]);
        issue_nb_log <= item[ITEM_BITS-22 -: 2];
        issue_decimate <= item[ITEM_BITS-24 -: 3];
        issue_base_index <= item[ITEM_BITS-27 -: 8];
        issue_block <= item[ITEM_BITS-35 -: 4];
        issue_base_level <= item[ITEM_BITS-39 -: 3];
        for (int lane = 0; lane < LANES; lane++) begin
          issue_vertex[lane] <= item[64 * lane +: 64];
        end
        next_item <= next_item + 1;
        gap_left <= (next_item + 1 < item_count) ? item_gap(next_item + 1) : 0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      lane_pipe[0] <= issue_vertex;
      for (int stage = 1; stage < LANE_LATENCY; stage++) begin
        lane_pipe[stage] <= lane_pipe[stage-1];
      end
    end
  end

  // Drive the sink's ready
  int ready_phase = 0;
  int reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= core_reset ? reset_cycles + 1 : 0;
  end

  always_ff @(posedge clk) begin
    ready_phase <= ready_phase + 1;
    if (cycle < ready_low_cycles || (reset_item >= 0 && !reset_done)) begin
      m_axis_tready <= 1'b0;
    end else if (ready_percent >= 100) begin
      m_axis_tready <= 1'b1;
    end else if (ready_percent < 0) begin
      m_axis_tready <= (ready_phase % (-ready_percent)) != 0;
    end else begin
      m_axis_tready <= ($urandom_range(99) < ready_percent);
    end
  end

  // Check every beat against the model
  int beats_seen = 0;
  int clusters_seen = 0;
  int header_cycles [$];
  int header_units [$];

  always @(posedge clk) begin
    if (core_reset && reset_done && reset_cycles >= 1 && m_axis_tvalid) begin
      $display("ERROR m_axis_tvalid high during core reset at cycle %0d", cycle);
      errors++;
    end
    if (!core_reset && m_axis_tvalid && m_axis_tready) begin
      if (beats_seen >= beat_count) begin
        $display("ERROR beat %0d beyond the %0d expected at cycle %0d", beats_seen, beat_count, cycle);
        errors++;
      end else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} != beats[beats_seen][514:0]) begin
        $display("ERROR beat %0d at cycle %0d: cluster %0d differs from the model, got user %0d last %0d", beats_seen, cycle,
                 clusters_seen, m_axis_tuser, m_axis_tlast);
        $display("  got      %0128h", m_axis_tdata);
        $display("  expected %0128h user %0d last %0d", beats[beats_seen][511:0], beats[beats_seen][514:513],
                 beats[beats_seen][512]);
        errors++;
      end
      if (m_axis_tuser[0]) begin
        header_cycles.push_back(cycle);
        header_units.push_back(int'(m_axis_tdata[256 + 16 +: 5]));
      end
      if (beats_seen < beat_count && beats[beats_seen][512]) begin
        clusters_seen++;
      end
      beats_seen++;
    end
  end

  // Measure the latency from the compaction stage to the vertex row write
  typedef struct {
    logic [62:0] vertex;
    int          cycle;
    int          stalls;
  } pending_t;

  pending_t pending [$];
  int latency_max = 0;
  int latency_groups = 0;
  int stall_cycles = 0;

  always @(posedge clk) begin
    if (!core_reset) begin
      if (!advance) begin
        stall_cycles++;
        foreach (pending[n]) begin
          pending[n].stalls = pending[n].stalls + 1;
        end
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (vertex_ram_ce[bank] && vertex_ram_we[bank]) begin
          for (int m = 0; m < 4; m++) begin
            for (int n = 0; n < pending.size(); n++) begin
              if (pending[n].vertex == vertex_ram_wdata[bank][64 * m +: 63]) begin
                if (pending[n].stalls == 0) begin
                  if (latency_checked == 1 && LANES == 4 && cycle - pending[n].cycle > LATENCY_LIMIT) begin
                    $display("ERROR vertex row written %0d cycles after its group at cycle %0d",
                             cycle - pending[n].cycle, pending[n].cycle);
                    errors++;
                  end
                  if (cycle - pending[n].cycle > latency_max) begin
                    latency_max = cycle - pending[n].cycle;
                  end
                end
                pending.delete(n);
                latency_groups++;
                break;
              end
            end
          end
        end
      end
      if (advance) begin
        for (int lane = LANES - 1; lane >= 0; lane--) begin
          if (survivor_valid[lane]) begin
            pending_t entry;
            entry.vertex = lane_vertex[lane][62:0];
            entry.cycle = cycle;
            entry.stalls = 0;
            pending.push_back(entry);
            break;
          end
        end
      end
    end
  end

  // Watch the packer's own limits
  int collisions = 0;
  int stall_causes [5] = '{0, 0, 0, 0, 0};
  int handoff_largest = 0;
  int handoffs = 0;

  always @(posedge clk) begin
    if (!core_reset) begin
      if (stream_read_enable && (stream_read_bank == u_cluster_packer.vertex_write_bank || stream_read_bank == u_cluster_packer.index_write_bank)) begin
        $display("ERROR streamer reads the packer's bank in cycle %0d", cycle);
        errors++;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if ((vertex_ram_we[bank] || index_ram_we[bank]) && stream_read_enable && stream_read_bank == 1'(bank)) begin
          $display("ERROR bank %0d written and read in cycle %0d", bank, cycle);
          errors++;
        end
      end
      if (int'(2'(u_cluster_packer.vertex_tail - u_cluster_packer.vertex_head)) - int'(u_cluster_packer.vertex_pop)
          + int'(u_cluster_packer.accept && u_cluster_packer.flush_part) + int'(u_cluster_packer.group && u_cluster_packer.first_complete)
          + int'(u_cluster_packer.group && u_cluster_packer.second_complete) > 3) begin
        $display("ERROR vertex ring overflow at cycle %0d", cycle);
        errors++;
      end
      if (int'(2'(u_cluster_packer.index_tail - u_cluster_packer.index_head)) - int'(u_cluster_packer.index_pop)
          + int'(u_cluster_packer.accept && u_cluster_packer.index_flush) + int'(u_cluster_packer.group && u_cluster_packer.index_complete) > 3) begin
        $display("ERROR index ring overflow at cycle %0d", cycle);
        errors++;
      end
      if ((u_cluster_packer.header_now || u_cluster_packer.header_ahead) && u_cluster_packer.header_valid
          && !u_cluster_packer.header_write) begin
        $display("ERROR header overwritten at cycle %0d", cycle);
        errors++;
      end
      if (u_cluster_packer.flip_now && u_cluster_packer.flip_pending) begin
        $display("ERROR second bank flip while one is pending at cycle %0d", cycle);
        errors++;
      end
      if (stream_handoff) begin
        handoffs++;
        if (int'(stream_handoff_rows) > handoff_largest) begin
          handoff_largest = int'(stream_handoff_rows);
        end
      end
      if (stall_request && $test$plusargs("verbose")) begin
        $display("stall at cycle %0d: vertex %0d index %0d header %0d alloc %0d bank %0d, vertex queue %0d, swap pending %0d, rows left %0d",
                 cycle, u_cluster_packer.stall_vertex, u_cluster_packer.stall_index, u_cluster_packer.stall_header,
                 u_cluster_packer.stall_alloc, u_cluster_packer.stall_bank, 2'(u_cluster_packer.vertex_tail - u_cluster_packer.vertex_head),
                 u_cluster_packer.flip_pending, stream_rows_left);
      end
      if (stall_request) begin
        stall_causes[0] += int'(u_cluster_packer.stall_vertex);
        stall_causes[1] += int'(u_cluster_packer.stall_index);
        stall_causes[2] += int'(u_cluster_packer.stall_header);
        stall_causes[3] += int'(u_cluster_packer.stall_alloc);
        stall_causes[4] += int'(u_cluster_packer.stall_bank);
      end
      if (u_cluster_packer.accept && u_cluster_packer.flush_part && u_cluster_packer.group && u_cluster_packer.first_complete) begin
        collisions++;
      end
    end
  end

  // Run the case
  initial begin
    real figure;
    int  units;
    int  first;
    int  last;

    if (!$value$plusargs("case=%s", case_path)) begin
      $fatal(1, "ERROR no +case=PATH given");
    end
    if ($test$plusargs("wave")) begin
      $dumpfile({case_path, ".vcd"});
      $dumpvars(0, back_tb);
    end
    item_count = meta_word({case_path, ".meta"}, "items").atoi();
    beat_count = meta_word({case_path, ".meta"}, "beats").atoi();
    cluster_total = meta_word({case_path, ".meta"}, "clusters").atoi();
    limits = meta_word({case_path, ".meta"}, "limits").atoi();
    ready_percent = meta_word({case_path, ".meta"}, "ready_percent").atoi();
    ready_low_cycles = meta_word({case_path, ".meta"}, "ready_low_cycles").atoi();
    reset_item = meta_word({case_path, ".meta"}, "reset_item").atoi();
    rate = meta_word({case_path, ".meta"}, "rate");
    latency_checked = meta_word({case_path, ".meta"}, "latency").atoi();
    if (item_count <= 0 || beat_count <= 0 || item_count > MAX_ITEMS || beat_count > MAX_BEATS
        || meta_word({case_path, ".meta"}, "latency") == "") begin
      $fatal(1, "ERROR bad case meta in %s.meta", case_path);
    end
    $readmemh({case_path, ".items.hex"}, items);
    $readmemh({case_path, ".beats.hex"}, beats);
    vertex_limit = 7'(limits);
    triangle_limit = 7'(limits >> 8);
    gap_left = item_gap(0);
    $display("case %s: %0d items, %0d beats, %0d clusters, lanes %0d", case_path, item_count, beat_count,
             cluster_total, LANES);

    repeat (4) @(posedge clk);
    core_reset <= 1'b0;
    issuing <= 1'b1;

    // Reset the core in mid-stream, with the output held off
    if (reset_item >= 0) begin
      wait (next_item == reset_item);
      repeat (40) @(posedge clk);
      $display("core reset at cycle %0d with the output held off", cycle);
      core_reset <= 1'b1;
      reset_done <= 1'b1;
      repeat (3) @(posedge clk);
      core_reset <= 1'b0;
      @(posedge clk);
      if (m_axis_tvalid) begin
        $display("ERROR m_axis_tvalid high after core reset");
        errors = errors + 1;
      end
      gap_left = item_gap(reset_item);
    end

    // Wait for every beat and an idle back half
    while (!(beats_seen >= beat_count && next_item >= item_count && !back_busy) && cycle < TIMEOUT_CYCLES) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (cycle >= TIMEOUT_CYCLES) begin
      $display("ERROR timeout: %0d of %0d items, %0d of %0d beats, busy %0d", next_item, item_count, beats_seen,
               beat_count, back_busy);
      errors = errors + 1;
    end
    if (beats_seen != beat_count) begin
      $display("ERROR %0d beats seen, %0d expected", beats_seen, beat_count);
      errors = errors + 1;
    end
    if (cluster_count != 32'(cluster_total)) begin
      $display("ERROR cluster_count %0d, expected %0d", cluster_count, cluster_total);
      errors = errors + 1;
    end
    if (pending.size() != 0) begin
      $display("ERROR %0d groups never had their last vertex written", pending.size());
      errors = errors + 1;
    end
    $display("latency: %0d groups, largest %0d cycles from compaction to row write without stalls",
             latency_groups, latency_max);
    $display("banks: %0d handed to the streamer, largest %0d rows", handoffs, handoff_largest);
    $display("stall cycles %0d (vertex queue %0d, index queue %0d, header %0d, allocation %0d, bank %0d), collisions %0d",
             stall_cycles, stall_causes[0], stall_causes[1], stall_causes[2], stall_causes[3], stall_causes[4], collisions);

    // Measure the rates from header spacing
    if (rate != "none" && header_cycles.size() >= 3) begin
      first = 1;
      last = header_cycles.size() - 1;
      units = 0;
      for (int n = first; n < last; n++) begin
        units = units + header_units[n];
      end
      if (rate == "level3") begin
        figure = real'(header_cycles[last] - header_cycles[first]) / real'(last - first);
        $display("rate level3_block_cycles %0.3f", figure);
        if (LANES == 4 && figure > 12.0) begin
          $display("ERROR level-3 rate %0.3f above 12", figure);
          errors = errors + 1;
        end
      end else begin
        figure = real'(header_cycles[last] - header_cycles[first]) / real'(units);
        $display("rate small_header_cycles %0.3f", figure);
        if (LANES == 4 && figure > 4.0) begin
          $display("ERROR small-unit header spacing %0.3f above 4", figure);
          errors = errors + 1;
        end
      end
    end

    if (errors == 0) begin
      $display("PASS %s", case_path);
    end else begin
      $display("FAIL %s: %0d errors", case_path, errors);
    end
    $finish;
  end

endmodule
