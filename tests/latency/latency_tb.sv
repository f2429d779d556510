// Lane group latency harness

module latency_tb;

  import mtp_tb_pkg::*;

  localparam int LANES = 4;
  localparam int LATENCY_LIMIT = 12;
  localparam int RUN_LIMIT_CYCLES = 200000;
  localparam int SETTLE_CYCLES = 100;
  localparam int FAILURE_PRINT_LIMIT = 20;

  // Clocks
  localparam real CLOCK_LOW_NS = 0.455;
  localparam real CLOCK_HIGH_NS = 0.454;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    forever begin
      #(CLOCK_LOW_NS) clk = 1'b1;
      #(CLOCK_HIGH_NS) clk = 1'b0;
    end
  end

  initial begin
    #1.317;
    forever begin
      cfg_clk = 1'b1;
      #2.0;
      cfg_clk = 1'b0;
      #2.0;
    end
  end

  // Block and drivers
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [15:0] scan_out;
  logic [255:0] s_axis_tdata;
  logic [1:0] s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [511:0] m_axis_tdata;
  logic [1:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic cfg_req;
  logic cfg_ack;
  logic cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;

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
    .cfg_req       (cfg_req),
    .cfg_ack       (cfg_ack),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata)
  );

  stream_source u_source (
    .clk    (clk),
    .tdata  (s_axis_tdata),
    .tuser  (s_axis_tuser),
    .tlast  (s_axis_tlast),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready)
  );

  stream_sink u_sink (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (m_axis_tdata),
    .tuser  (m_axis_tuser),
    .tlast  (m_axis_tlast),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready)
  );

  register_master u_registers (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_ack   (cfg_ack),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata)
  );

  // Tracking records
  typedef struct {
    bit           valid;
    int           cycle;
    int           enabled_before;
    logic [7:0]   address;
    logic [127:0] data;
  } read_t;

  typedef struct {
    int               base_index;
    int               block;
    int               group;
    int               slot;
    int               nb_log;
    logic [2:0]       decimate;
    logic [LANES-1:0] survivors;
    read_t            top_read;
    int               compaction_cycle;
    int               write_bank;
    int               write_row;
    int               write_position;
    logic [62:0]      vertex;
  } group_t;

  read_t  read_queue [2][$];
  read_t  kept_read [2];
  bit     kept_valid [2];
  bit     fill_pending [2];
  read_t  issue_reads [2];
  bit     issue_pending = 1'b0;
  group_t issued [$];
  group_t placed [$];

  // Case figures
  string case_name = "";
  int cycle = 0;
  int enabled_cycles = 0;
  int stall_cycles = 0;
  int blocks_issued = 0;
  int groups_issued = 0;
  int groups_timed = 0;
  int groups_without_survivor = 0;
  int groups_expected = 0;
  int worst_latency = 0;
  int histogram [int];
  int failures = 0;
  bit tracking = 1'b0;

  // Time every vertex row write this many enabled cycles late, to see the
  // check fail
  int late_writes = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= FAILURE_PRINT_LIMIT) begin
      $display("LATENCY ERROR at cycle %0d: %s", cycle, message);
    end else if (failures == FAILURE_PRINT_LIMIT + 1) begin
      $display("LATENCY ERROR: more errors follow, not printed");
    end
  endfunction

  function automatic string describe(group_t item);
    return $sformatf("triangle %0d block %0d group %0d (slot %0d)", item.base_index, item.block, item.group, item.slot);
  endfunction

  // Local grid of a block
  function automatic int vertex_total(int nb_log);
    int side;
    side = 1 << nb_log;
    return (side + 1) * (side + 2) / 2;
  endfunction

  function automatic bit is_dropped(int nb_log, logic [2:0] decimate, int k);
    int side;
    int row_start;
    int i;
    int j;
    side = 1 << nb_log;
    if (nb_log == 0) begin
      return 1'b0;
    end
    row_start = 0;
    for (j = 0; j <= side; j++) begin
      if (k <= row_start + side - j) begin
        break;
      end
      row_start += side + 1 - j;
    end
    i = k - row_start;
    return (decimate[0] && j == 0 && i % 2 == 1)
        || (decimate[1] && i + j == side && j % 2 == 1)
        || (decimate[2] && i == 0 && j % 2 == 1);
  endfunction

  // Count the lane groups that the case must produce
  function automatic int count_groups();
    logic [2:0] level_table [256];
    logic [31:0] entry;
    logic [1:0] kind;
    int level;
    int nb_log;
    int blocks;
    int total;
    int index;
    bit taken;
    foreach (level_table[address]) begin
      level_table[address] = 3'd0;
    end
    total = 0;
    taken = 1'b0;
    index = 0;
    while (index < u_source.beat_count) begin
      kind = u_source.beats[index][258:257];

      // Skip beats until a batch start, as the decoder does after reset
      if (!taken && !(kind == KIND_LEVEL && u_source.beats[index][30])) begin
        index++;
        continue;
      end
      taken = 1'b1;

      if (kind == KIND_LEVEL) begin
        for (int position = 0; position < 8; position++) begin
          entry = u_source.beats[index][32 * position +: 32];
          if (entry[31]) begin
            level_table[entry[7:0]] = entry[10:8] > 3'd5 ? 3'd5 : entry[10:8];
          end
        end
      end else if (kind == KIND_DESCRIPTOR) begin
        level = int'(level_table[u_source.beats[index + 1][167:160]]);
        nb_log = level > 3 ? 3 : level;
        blocks = level == 5 ? 16 : level == 4 ? 4 : 1;
        total += blocks * ((vertex_total(nb_log) + LANES - 1) / LANES);
      end
      index += (kind == KIND_DESCRIPTOR || kind == KIND_BLOCK) ? 2 : 1;
    end
    return total;
  endfunction

  // Take the read that supplied each block RAM's row for a group
  function automatic void take_issue();
    for (int ram = 0; ram < 2; ram++) begin
      if (dut.u_block_gather.pop[ram]) begin
        if (read_queue[ram].size() == 0) begin
          fail($sformatf("block RAM %0d row taken at issue with no read outstanding", ram));
          kept_valid[ram] = 1'b0;
        end else begin
          kept_read[ram] = read_queue[ram].pop_front();
          kept_valid[ram] = 1'b1;
        end
      end
      issue_reads[ram] = kept_read[ram];
      issue_reads[ram].valid = kept_valid[ram];
    end
    issue_pending = 1'b1;
  endfunction

  // Name the issued group from the issue bundle, one cycle after the take
  function automatic void name_issue();
    group_t item;
    int first;
    int last;
    int total;
    int top_row;
    int low_row;
    logic [LANES-1:0] lanes;
    issue_pending = 1'b0;
    if (!dut.issue_valid) begin
      fail("issue taken but the issue bundle is not valid a cycle later");
      return;
    end
    if (dut.issue_end) begin
      return;
    end

    item.base_index = int'(dut.issue_base_index);
    item.block = int'(dut.issue_block);
    item.group = int'(dut.issue_group);
    item.slot = blocks_issued % 128;
    item.nb_log = int'(dut.issue_nb_log);
    item.decimate = dut.issue_decimate;
    groups_issued++;
    if (dut.issue_last) begin
      blocks_issued++;
    end

    // Check the lanes against the local grid
    total = vertex_total(item.nb_log);
    first = LANES * item.group;
    last = first + LANES - 1 < total ? first + LANES - 1 : total - 1;
    lanes = '0;
    item.survivors = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (first + lane <= last) begin
        lanes[lane] = 1'b1;
        item.survivors[lane] = !is_dropped(item.nb_log, item.decimate, first + lane);
      end
    end
    if (first > last || dut.issue_lane_valid != lanes) begin
      fail($sformatf("%s: lane valid %b, the block has vertices %0d to %0d", describe(item), dut.issue_lane_valid, first, last));
      return;
    end

    // Find the reads behind the group's rows and check the lanes' displacements
    top_row = (11 * last + 10) / 128;
    low_row = (11 * first) / 128;
    for (int row = low_row; row <= top_row; row++) begin
      if (!issue_reads[row % 2].valid || issue_reads[row % 2].address != 8'(2 * item.slot + row / 2)) begin
        fail($sformatf("%s: block row %0d should come from address %0d of block RAM %0d, the lanes got address %0d",
                       describe(item), row, 2 * item.slot + row / 2, row % 2, issue_reads[row % 2].address));
        return;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic [10:0] wanted;
      int bit_index;
      if (!lanes[lane]) begin
        continue;
      end
      for (int position = 0; position < 11; position++) begin
        bit_index = 11 * (first + lane) + position;
        wanted[position] = issue_reads[(bit_index / 128) % 2].data[bit_index % 128];
      end
      if (dut.lane_displacement[lane] !== wanted) begin
        fail($sformatf("%s: lane %0d got displacement %0d, the read rows hold %0d", describe(item), lane,
                       dut.lane_displacement[lane], wanted));
        return;
      end
    end
    item.top_read = issue_reads[top_row % 2];
    issued.push_back(item);
  endfunction

  // Place a group's last surviving vertex at compaction
  function automatic void compact_group();
    group_t item;
    int lane;
    logic [2:0] window;
    if (issued.size() == 0) begin
      fail("lane group compacted that was never issued");
      return;
    end
    item = issued.pop_front();
    if (dut.u_cluster_packer.survivor_valid != item.survivors) begin
      fail($sformatf("%s: survivors %b at compaction, the grid gives %b", describe(item),
                     dut.u_cluster_packer.survivor_valid, item.survivors));
      return;
    end
    if (item.survivors == '0) begin
      groups_without_survivor++;
      return;
    end
    lane = LANES - 1;
    while (!item.survivors[lane]) begin
      lane--;
    end
    window = dut.u_cluster_packer.lane_window[lane];
    item.compaction_cycle = cycle;
    item.write_bank = int'(dut.u_cluster_packer.start_bank);
    item.write_row = int'(dut.u_cluster_packer.start_address) + int'(window[2]);
    item.write_position = int'(window[1:0]);
    item.vertex = dut.u_cluster_packer.lane_vertex[lane][62:0];
    placed.push_back(item);
  endfunction

  // Time the groups whose last vertex this row write holds
  function automatic void time_write(int bank, logic [5:0] row, logic [255:0] data, int enabled_now);
    int index;
    int latency;
    group_t item;
    index = 0;
    while (index < placed.size()) begin
      item = placed[index];
      if (item.write_bank != bank || item.write_row != int'(row) || item.compaction_cycle >= cycle) begin
        index++;
        continue;
      end
      placed.delete(index);
      if (data[64 * item.write_position +: 63] !== item.vertex) begin
        fail($sformatf("%s: row %0d of vertex RAM %0d written without the group's last vertex", describe(item), row, bank));
        continue;
      end
      latency = enabled_now - item.top_read.enabled_before;
      histogram[latency] = histogram.exists(latency) ? histogram[latency] + 1 : 1;
      groups_timed++;
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("%s: %0d cycles from the block RAM read at cycle %0d to the vertex row write at cycle %0d (%0d in all)",
                       describe(item), latency, item.top_read.cycle, cycle, cycle - item.top_read.cycle + 1));
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
  end

  // Watch the block in the middle of each cycle, once every signal has settled
  always @(negedge clk) begin
    int enabled_previous;
    read_t read;
    if (tracking) begin
      enabled_previous = enabled_cycles;
      if (dut.advance) begin
        enabled_cycles++;
      end else begin
        stall_cycles++;
      end

      // Catch the data of last cycle's reads
      if (fill_pending[0]) begin
        read_queue[0][read_queue[0].size() - 1].data = dut.u_block_ram0.rdata;
      end
      if (fill_pending[1]) begin
        read_queue[1][read_queue[1].size() - 1].data = dut.u_block_ram1.rdata;
      end

      if (dut.u_vertex_ram0.ce && dut.u_vertex_ram0.we) begin
        time_write(0, dut.u_vertex_ram0.addr, dut.u_vertex_ram0.wdata, enabled_cycles + late_writes);
      end
      if (dut.u_vertex_ram1.ce && dut.u_vertex_ram1.we) begin
        time_write(1, dut.u_vertex_ram1.addr, dut.u_vertex_ram1.wdata, enabled_cycles + late_writes);
      end
      if (dut.u_cluster_packer.group) begin
        compact_group();
      end
      if (issue_pending) begin
        name_issue();
      end
      if (dut.u_block_gather.issue_take) begin
        take_issue();
      end

      // Log this cycle's reads
      read.valid = 1'b1;
      read.cycle = cycle;
      read.enabled_before = enabled_previous;
      read.data = 'x;
      fill_pending[0] = dut.u_block_ram0.ce && !dut.u_block_ram0.we;
      if (fill_pending[0]) begin
        read.address = dut.u_block_ram0.addr;
        read_queue[0].push_back(read);
      end
      fill_pending[1] = dut.u_block_ram1.ce && !dut.u_block_ram1.we;
      if (fill_pending[1]) begin
        read.address = dut.u_block_ram1.addr;
        read_queue[1].push_back(read);
      end
    end
  end

  // Stop a run that hangs
  always @(posedge clk) begin
    if (cycle > RUN_LIMIT_CYCLES) begin
      $display("LATENCY FAIL: case %s still running after %0d cycles", case_name, RUN_LIMIT_CYCLES);
      $fatal(1);
    end
  end

  // Reset both domains together
  task automatic reset_both();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (RESET_POWER_UP_CYCLES) @(posedge cfg_clk);
    #1.7;
    cfg_rst_n = 1'b1;
    @(posedge clk);
    #0.4;
    rst_n = 1'b1;
  endtask

  // Read a number from the case's meta file
  function automatic int meta_number(string key);
    string line;
    string found_key;
    int found_value;
    int file;
    file = $fopen({CASE_FOLDER, "/", case_name, ".meta"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/%s.meta", CASE_FOLDER, case_name));
      return -1;
    end
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "%s %d", found_key, found_value) == 2 && found_key == key) begin
        $fclose(file);
        return found_value;
      end
    end
    $fclose(file);
    fail($sformatf("%s.meta has no %s", case_name, key));
    return -1;
  endfunction

  // Program the case's limits and let them reach the core
  task automatic prepare_limits();
    logic [31:0] limits;
    logic [31:0] status;
    limits = meta_number("cluster_limits");
    if (limits == LIMITS_RESET) begin
      return;
    end
    $display("program CLUSTER_LIMITS 0x%08h", limits);
    u_registers.write(ADDRESS_CLUSTER_LIMITS, limits);
    u_registers.read_expect(ADDRESS_CLUSTER_LIMITS, limits & 32'h00007F7F, "CLUSTER_LIMITS read back");
    repeat (CROSSING_CYCLES) @(posedge clk);
    u_registers.read(ADDRESS_STATUS, status);
    if (!status[3]) begin
      fail("STATUS shows no configuration after the limits were written");
    end
  endtask

  // Print the distribution and the verdict
  task automatic report_case();
    string line;
    for (int ram = 0; ram < 2; ram++) begin
      if (read_queue[ram].size() != 0) begin
        fail($sformatf("%0d reads of block RAM %0d never reached a lane group", read_queue[ram].size(), ram));
      end
    end
    if (issued.size() != 0) begin
      fail($sformatf("%0d issued lane groups never reached compaction, first %s", issued.size(), describe(issued[0])));
    end
    if (placed.size() != 0) begin
      fail($sformatf("%0d lane groups never had their last vertex row written, first %s", placed.size(),
                     describe(placed[0])));
    end
    if (groups_issued != groups_expected) begin
      fail($sformatf("%0d lane groups issued, the input holds %0d", groups_issued, groups_expected));
    end
    if (groups_timed + groups_without_survivor != groups_issued) begin
      fail($sformatf("%0d lane groups timed and %0d without a surviving vertex, %0d issued", groups_timed,
                     groups_without_survivor, groups_issued));
    end
    if (error_count != 0) begin
      fail($sformatf("%0d errors from the drivers", error_count));
    end

    $display("case %s: %0d lane groups, %0d timed, %0d without a surviving vertex, %0d stall cycles",
             case_name, groups_issued, groups_timed, groups_without_survivor, stall_cycles);
    foreach (histogram[latency]) begin
      $display("case %s: latency %2d cycles: %0d groups", case_name, latency, histogram[latency]);
    end
    $display("case %s: worst latency %0d cycles, limit %0d", case_name, worst_latency, LATENCY_LIMIT);
    if (failures != 0) begin
      $display("LATENCY FAIL: %0d errors in case %s", failures, case_name);
      $fatal(1);
    end
    $display("LATENCY PASS");
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("LATENCY FAIL: no +case=NAME given");
      $fatal(1);
    end
    if ($value$plusargs("late_writes=%d", late_writes) && late_writes != 0) begin
      $display("case %s: every vertex row write timed %0d cycles late", case_name, late_writes);
    end
    $display("case %s: reset", case_name);
    reset_both();
    prepare_limits();

    // Load the case and start tracking before the first beat
    void'(u_sink.expect_case(case_name));
    void'(u_source.load(case_name));
    groups_expected = count_groups();
    $display("case %s: %0d input beats, %0d output beats, %0d lane groups expected", case_name,
             u_source.beat_count, u_sink.expected_count, groups_expected);
    @(negedge clk);
    tracking = 1'b1;
    u_source.start(1'b0);

    while (!(u_sink.complete() && u_source.done())) begin
      @(posedge clk);
    end
    $display("case %s: all %0d output beats received at cycle %0d", case_name, u_sink.expected_count, cycle);
    repeat (SETTLE_CYCLES) @(posedge clk);
    report_case();
    $finish;
  end

endmodule
