// Front-half unit testbench

module front_tb;

  parameter int LANES = 4;

  localparam int BEAT_LIMIT = 16384;
  localparam int EXPECT_LIMIT = 65536;
  localparam int CYCLE_LIMIT = 200000;
  localparam int LANE_LATENCY = 5;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #0.5 clk = !clk;
  always #2.0 cfg_clk = !cfg_clk;

  logic [255:0] s_axis_tdata;
  logic [1:0]   s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [511:0] m_axis_tdata;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [15:0]  scan_out;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  mtp #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .cfg_req       (1'b0),
    .cfg_ack       (cfg_ack),
    .cfg_write     (1'b0),
    .cfg_addr      (12'h000),
    .cfg_wdata     (32'h0),
    .cfg_rdata     (cfg_rdata)
  );

  // Vectors
  logic [259:0] beats [BEAT_LIMIT];
  logic [95:0]  expected [EXPECT_LIMIT];
  int           beat_total;
  int           expect_total;
  string        vector_dir;
  bit           stall;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "build/front/vectors";
    end
    stall = $test$plusargs("stall");
    // Fill both arrays with ones to find their ends, since a two-state simulator has no x
    for (int n = 0; n < BEAT_LIMIT; n++) begin
      beats[n] = '1;
    end
    for (int n = 0; n < EXPECT_LIMIT; n++) begin
      expected[n] = '1;
    end
    $readmemh({vector_dir, "/front.in.hex"}, beats);
    $readmemh({vector_dir, "/front.expect.hex"}, expected);
    beat_total = 0;
    while (beat_total < BEAT_LIMIT && beats[beat_total] != '1) begin
      beat_total++;
    end
    expect_total = 0;
    while (expect_total < EXPECT_LIMIT && expected[expect_total] != '1) begin
      expect_total++;
    end
    $display("front_tb: LANES %0d, %0d beats, %0d expected vertices%s", LANES, beat_total, expect_total,
             stall ? ", sink stalls at random" : "");
    if (beat_total == 0 || expect_total == 0) begin
      $display("FRONT FAIL: no vectors in %s", vector_dir);
      $finish;
    end
  end

  // Reset both domains, then send the beats
  int cycle = 0;
  int next_beat = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Drive and sample on the falling edge to stay clear of the flops
  initial begin
    bit accepted;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    accepted = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    forever begin
      @(negedge clk);
      if (accepted) begin
        next_beat = next_beat + 1;
      end
      s_axis_tvalid = next_beat < beat_total;
      s_axis_tuser = beats[next_beat][258:257];
      s_axis_tlast = beats[next_beat][256];
      s_axis_tdata = beats[next_beat][255:0];
      accepted = s_axis_tvalid && s_axis_tready;
    end
  end

  always @(negedge clk) begin
    m_axis_tready = stall ? ($urandom_range(0, 3) != 0) : 1'b1;
  end

  // Five-stage copy of the issue bundle, advanced with the stage clock
  typedef struct packed {
    logic             valid;
    logic             last_end;
    logic [3:0]       group;
    logic [LANES-1:0] lane_valid;
    logic [1:0]       nb_log;
    logic [2:0]       decimate;
    logic [7:0]       base_index;
    logic [3:0]       block;
    logic [2:0]       base_level;
  } issue_t;

  issue_t history [LANE_LATENCY + 1];
  bit     advanced = 1'b0;
  bit     advance_next = 1'b0;
  int     checked = 0;
  int     errors = 0;
  int     next_expect = 0;

  // Note whether the edge just passed advanced the stages
  always @(negedge clk) begin
    advanced = advance_next;
    advance_next = dut.advance;
  end

  // Compare each lane five advancing cycles after its group was issued
  always @(negedge clk) begin
    issue_t entry;
    logic [95:0] line;
    #0.1;
    if (rst_n && advanced && !dut.core_reset) begin
      for (int n = LANE_LATENCY; n > 0; n--) begin
        history[n] = history[n - 1];
      end
      entry.valid = dut.issue_valid;
      entry.last_end = dut.issue_end;
      entry.group = dut.issue_group;
      entry.lane_valid = dut.issue_lane_valid;
      entry.nb_log = dut.issue_nb_log;
      entry.decimate = dut.issue_decimate;
      entry.base_index = dut.issue_base_index;
      entry.block = dut.issue_block;
      entry.base_level = dut.issue_base_level;
      history[0] = entry;
      entry = history[LANE_LATENCY];
      if (entry.valid === 1'b1 && entry.last_end) begin
        line = expected[next_expect];
        if (!line[95]) begin
          report($sformatf("end marker issued where vertex %0d was expected", next_expect));
        end
        next_expect++;
      end
      else if (entry.valid === 1'b1) begin
        for (int l = 0; l < LANES; l++) begin
          if (entry.lane_valid[l]) begin
            line = expected[next_expect];
            if (line[95] || line[70:64] != 7'(LANES * entry.group + l) || line[90:88] != entry.base_level
                || line[87:85] != entry.decimate || line[84:83] != entry.nb_log || line[82:79] != entry.block
                || line[78:71] != entry.base_index) begin
              report($sformatf("unit fields: issued level %0d block %0d index %0d nb %0d decimate %b k %0d, expected %h",
                               entry.base_level, entry.block, entry.base_index, entry.nb_log, entry.decimate,
                               LANES * entry.group + l, line[95:64]));
            end
            else if (dut.lane_vertex[l] !== line[63:0]) begin
              report($sformatf("vertex %0d (level %0d block %0d k %0d): lane %0d gives %h, expected %h",
                               next_expect, entry.base_level, entry.block, line[70:64], l,
                               dut.lane_vertex[l], line[63:0]));
            end
            checked++;
            next_expect++;
          end
        end
      end
    end
  end

  task automatic report(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Unit start cycles for the rate figures
  int unit_start [$];
  int unit_nb_log [$];
  int unit_batch [$];
  int batch = 0;
  int advancing = 0;

  // Count only advancing cycles, so that back-half stalls do not count against the front
  always @(negedge clk) begin
    #0.1;
    if (rst_n && advanced) begin
      advancing++;
    end
    if (rst_n && advanced && dut.issue_valid === 1'b1) begin
      if (dut.issue_end) begin
        batch++;
      end
      else if (dut.issue_first) begin
        unit_start.push_back(advancing);
        unit_nb_log.push_back(int'(dut.issue_nb_log));
        unit_batch.push_back(batch);
      end
    end
  end

  // Time each group from the read of its top block row to stage I, leaving
  // out the cycles in which the stages were held. A read in cycle t can reach
  // stage I at the end of cycle t + 2, and the rows are read again so that no
  // group waits more than one cycle longer.
  int row_read_cycle [2][256];
  int row_read_held [2][256];
  int held = 0;
  int unit_count = 0;
  int latency_worst = 0;

  always @(negedge clk) begin
    #0.1;
    for (int r = 0; r < 2; r++) begin
      if (rst_n && dut.block_read[r] === 1'b1) begin
        row_read_cycle[r][dut.block_read_address[r]] = cycle;
        row_read_held[r][dut.block_read_address[r]] = held;
      end
    end
    if (rst_n && dut.advance !== 1'b1) begin
      held++;
    end
  end

  always @(negedge clk) begin
    int vertices;
    int top;
    int row;
    int slot;
    int wait_cycles;
    #0.2;
    if (rst_n && advanced && dut.issue_valid === 1'b1 && !dut.issue_end) begin
      if (dut.issue_first) begin
        unit_count++;
      end
      vertices = ((1 << dut.issue_nb_log) + 1) * ((1 << dut.issue_nb_log) + 2) / 2;
      top = LANES * int'(dut.issue_group) + LANES - 1;
      top = (top > vertices - 1) ? vertices - 1 : top;
      row = (11 * top + 10) / 128;
      slot = (unit_count - 1) % 128;
      wait_cycles = cycle - 1 - row_read_cycle[row % 2][2 * slot + row / 2]
                  - (held - row_read_held[row % 2][2 * slot + row / 2]);
      if (wait_cycles > latency_worst) begin
        latency_worst = wait_cycles;
      end
      if (wait_cycles > 3) begin
        report($sformatf("group %0d of unit %0d reached stage I %0d cycles after its top row was read",
                         dut.issue_group, unit_count, wait_cycles));
      end
    end
  end

  // Report the issue rate of each run of like units in a batch
  task automatic rates();
    int first;
    int last;
    real cycles;
    real limit;
    first = 0;
    while (first < unit_start.size()) begin
      last = first;
      while (last + 1 < unit_start.size() && unit_batch[last + 1] == unit_batch[first]
             && unit_nb_log[last + 1] == unit_nb_log[first]) begin
        last++;
      end
      if (last - first >= 7) begin
        cycles = real'(unit_start[last] - unit_start[first + 2]) / real'(last - first - 2);
        if (unit_nb_log[first] == 3) begin
          limit = real'((45 + LANES - 1) / LANES);
        end
        else begin
          limit = real'((((1 << unit_nb_log[first]) + 1) * ((1 << unit_nb_log[first]) + 2) / 2 + LANES - 1) / LANES);
          limit = (limit < 4.0) ? 4.0 : limit;
        end
        $display("RATE batch %0d nb_log %0d: %0d units, %0.2f advancing cycles per unit at the issue bundle (limit %0.1f)",
                 unit_batch[first], unit_nb_log[first], last - first + 1, cycles, limit);
        if (cycles > limit + 0.001) begin
          report($sformatf("batch %0d issues a unit every %0.2f cycles, limit %0.1f", unit_batch[first], cycles, limit));
        end
      end
      first = last + 1;
    end
  endtask

  initial begin
    wait (rst_n);
    while (cycle < CYCLE_LIMIT && next_expect < expect_total) begin
      @(posedge clk);
      if (cycle % 5000 == 0) begin
        $display("front_tb: cycle %0d, %0d of %0d vertices checked", cycle, next_expect, expect_total);
      end
    end
    repeat (20) @(posedge clk);
    rates();
    $display("LATENCY at most %0d advancing cycles from the read of a group's top block row to stage I (limit 3)",
             latency_worst);
    if (next_expect < expect_total) begin
      report($sformatf("timed out with %0d of %0d expected vertices seen", next_expect, expect_total));
    end
    $display("front_tb: %0d lane vertices checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("FRONT PASS");
    end
    else begin
      $display("FRONT FAIL");
    end
    $finish;
  end

endmodule
