// mtp top-level testbench

module mtp_tb;

  import mtp_tb_pkg::*;

  localparam int PROGRESS_LIMIT_CYCLES = 5000;
  localparam int RUN_LIMIT_CYCLES = 200000;
  localparam int OUTPUT_HOLD_CYCLES = 24;
  localparam int LEVEL_HOLD_CYCLES = 400;
  localparam int LEVEL_HOLD_LEAD_BEATS = 16;
  localparam int MEMORY_HOLD_CYCLES = 1500;
  localparam int MEMORY_FULL_CYCLES = 500;
  localparam int CFG_RELEASE_DELAY_CYCLES = 20;

  // Clocks
  real period_ns = 0.909;
  real clk_high_ns = 0.454;
  real clk_low_ns = 0.455;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ns = real'(period_ps / 2) / 1000.0;
    clk_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // Start cfg_clk at an odd phase, so that its edges drift against clk
  initial begin
    #1.317;
    forever begin
      cfg_clk = 1'b1;
      #2.0;
      cfg_clk = 1'b0;
      #2.0;
    end
  end

  // Block under test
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

  mtp dut (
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

  // Run state
  string test_name = "";
  logic [31:0] current_limits = LIMITS_RESET;
  bit segment_small [$];
  bit segment_saturated [$];
  int segment_triangles = 0;
  int segment_level_starts [$];
  int segment_batch_triangles [$];
  int case_clusters = 0;
  int clusters_since_reset = 0;
  int triangles_since_reset = 0;
  bit busy = 1'b0;
  int idle_cycles = 0;
  int run_cycles = 0;
  int edges_since_fall = 0;
  int edges_since_rise = 0;
  bit reset_pending = 1'b0;

  // Status watch state. triangle_marks holds, for each batch end since
  // rst_n, the number of triangles set up by then.
  bit status_watch = 1'b0;
  bit watch_reading = 1'b0;
  int watch_epoch = 0;
  int cluster_reads = 0;
  int triangle_reads = 0;
  real oldest_uncounted_ns = 0.0;
  real youngest_counted_ns = 1.0e9;
  int triangle_marks [$];

  // Stop the run with a verdict
  task automatic finish_run();
    if (!u_sink.complete()) begin
      report_error($sformatf("case %s: %0d of %0d output beats received", u_sink.case_name,
                             u_sink.next_expected, u_sink.expected_count));
    end
    report($sformatf("status watch: %0d reads of CLUSTER_COUNT and %0d of TRIANGLE_COUNT during traffic", cluster_reads, triangle_reads));
    if (youngest_counted_ns < 1.0e9) begin
      report($sformatf("status watch: oldest cluster not yet counted %0.3f ns, youngest counted %0.3f ns, bounds %0.1f and %0.1f ns",
                       oldest_uncounted_ns, youngest_counted_ns, STATUS_AGE_MAX_NS, STATUS_AGE_MIN_NS));
    end
    if (cluster_reads + triangle_reads < STATUS_READS_MIN) begin
      report_error($sformatf("only %0d status counts were read during traffic, so their age went unchecked",
                             cluster_reads + triangle_reads));
    end
    report($sformatf("run %s: %0d input beats and %0d output beats moved, %0d register accesses, %0d errors",
                     test_name, u_source.total_accepted, u_sink.total_accepted, u_registers.access_count, error_count));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    end
    $finish;
  endtask

  // Stop a run that hangs
  task automatic abandon_run(string message);
    $display("ERROR at %0t ps: watchdog: %s", $time, message);
    error_count++;
    finish_run();
  endtask

  // Check the stream ports while the core is in reset. A beat of the next
  // case taken before the core is in reset would be lost with the reset.
  always @(posedge clk) begin
    count_reset_edges(rst_n, edges_since_fall, edges_since_rise);
    if (in_reset(edges_since_fall, edges_since_rise)) begin
      if (reset_pending && !u_source.restart_pending) begin
        reset_pending = 1'b0;
        if (u_source.accepted_count > 0) begin
          report_error($sformatf("%0d beats of the next case were taken after rst_n rose but before the core entered reset",
                                 u_source.accepted_count));
        end
      end
      if (s_axis_tready) begin
        report_error("s_axis_tready high while the core is in reset");
      end
      if (m_axis_tvalid) begin
        report_error("m_axis_tvalid high while the core is in reset");
      end
    end
  end

  // Time the first s_axis_tready after each core reset from the later rise
  // of the two reset pins. A cfg_rst_n pulse alone leaves the streams as
  // they are, so only rst_n starts the watch.
  bit ready_watch = 1'b0;
  realtime core_release_time = 0.0;
  realtime cfg_release_time = 0.0;

  function automatic real release_age();
    return $realtime - ((core_release_time > cfg_release_time) ? core_release_time : cfg_release_time);
  endfunction

  always @(posedge rst_n) begin
    core_release_time = $realtime;
    ready_watch = 1'b1;
  end

  always @(posedge cfg_rst_n) begin
    cfg_release_time = $realtime;
  end

  always @(posedge s_axis_tready) begin
    if (ready_watch && rst_n && cfg_rst_n) begin
      ready_watch = 1'b0;
      report($sformatf("s_axis_tready rose %0.3f ns after the later reset pin, bound %0.1f ns",
                       release_age(), READY_AFTER_RESET_NS + period_ns));
    end
  end

  always @(posedge clk) begin
    if (ready_watch && rst_n && cfg_rst_n && !s_axis_tready && release_age() > READY_AFTER_RESET_NS + period_ns) begin
      ready_watch = 1'b0;
      report_error($sformatf("s_axis_tready still low %0.1f ns after the later reset pin rose", READY_AFTER_RESET_NS + period_ns));
    end
  end

  // Watch for a hang
  always @(posedge clk) begin
    run_cycles++;
    if (busy && !(s_axis_tvalid && s_axis_tready) && !(m_axis_tvalid && m_axis_tready)) begin
      idle_cycles++;
    end else begin
      idle_cycles = 0;
    end
    if (idle_cycles > PROGRESS_LIMIT_CYCLES) begin
      abandon_run($sformatf("no beat moved for %0d cycles, input beat %0d of %0d taken",
                            PROGRESS_LIMIT_CYCLES, u_source.accepted_count, u_source.beat_count));
    end
    if (run_cycles > RUN_LIMIT_CYCLES) begin
      abandon_run($sformatf("run longer than %0d cycles", RUN_LIMIT_CYCLES));
    end
  end

  // Restart the expected counters with rst_n
  function automatic void clear_counts();
    clusters_since_reset = 0;
    triangles_since_reset = 0;
    triangle_marks.delete();
    u_source.descriptor_times.delete();
  endfunction

  // Check a CLUSTER_COUNT read against the clusters that have left
  function automatic void check_cluster_age(logic [31:0] value, realtime acknowledged);
    int settled;
    int counted_max;
    real age;
    settled = 0;
    counted_max = 0;
    foreach (u_sink.cluster_end_times[index]) begin
      age = acknowledged - u_sink.cluster_end_times[index];
      settled += (age >= STATUS_AGE_MAX_NS) ? 1 : 0;
      counted_max += (age > STATUS_AGE_MIN_NS) ? 1 : 0;
    end
    cluster_reads++;
    if (int'(value) < settled) begin
      report_error($sformatf("CLUSTER_COUNT read %0d, acknowledged at %0.3f ns, but %0d clusters had left at least %0.1f ns before",
                             value, acknowledged, settled, STATUS_AGE_MAX_NS));
    end
    if (int'(value) > counted_max) begin
      report_error($sformatf("CLUSTER_COUNT read %0d, acknowledged at %0.3f ns, but only %0d clusters had left more than %0.1f ns before",
                             value, acknowledged, counted_max, STATUS_AGE_MIN_NS));
    end

    // Keep the extremes for the run's report
    if (int'(value) < u_sink.cluster_end_times.size() && u_sink.cluster_end_times[value] < acknowledged) begin
      age = acknowledged - u_sink.cluster_end_times[value];
      oldest_uncounted_ns = (age > oldest_uncounted_ns) ? age : oldest_uncounted_ns;
    end
    if (value > 0 && int'(value) <= u_sink.cluster_end_times.size()) begin
      age = acknowledged - u_sink.cluster_end_times[value - 1];
      youngest_counted_ns = (age < youngest_counted_ns) ? age : youngest_counted_ns;
    end
  endfunction

  // Check a TRIANGLE_COUNT read: every triangle of a batch whose last
  // cluster left long enough before is counted, and no triangle whose
  // descriptor was taken too recently
  function automatic void check_triangle_age(logic [31:0] value, realtime acknowledged);
    int settled;
    int counted_max;
    settled = 0;
    counted_max = 0;
    foreach (u_sink.batch_end_times[index]) begin
      if (index < triangle_marks.size() && acknowledged - u_sink.batch_end_times[index] >= STATUS_AGE_MAX_NS) begin
        settled = triangle_marks[index];
      end
    end
    foreach (u_source.descriptor_times[index]) begin
      counted_max += (acknowledged - u_source.descriptor_times[index] > STATUS_AGE_MIN_NS) ? 1 : 0;
    end
    triangle_reads++;
    if (int'(value) < settled) begin
      report_error($sformatf("TRIANGLE_COUNT read %0d, acknowledged at %0.3f ns, but batches that ended %0.1f ns before held %0d triangles",
                             value, acknowledged, STATUS_AGE_MAX_NS, settled));
    end
    if (int'(value) > counted_max) begin
      report_error($sformatf("TRIANGLE_COUNT read %0d, acknowledged at %0.3f ns, but only %0d descriptors had been taken more than %0.1f ns before",
                             value, acknowledged, counted_max, STATUS_AGE_MIN_NS));
    end
  endfunction

  // Read the status counts while traffic flows, one after the other
  task automatic watch_status();
    logic [31:0] value;
    logic [31:0] random_state;
    bit triangles_next;
    random_state = 32'h2545_F491;
    triangles_next = 1'b0;
    forever begin
      @(posedge cfg_clk);
      if (status_watch) begin
        watch_reading = 1'b1;
        if (triangles_next) begin
          u_registers.read(ADDRESS_TRIANGLE_COUNT, value);
          check_triangle_age(value, u_registers.ack_time);
        end else begin
          u_registers.read(ADDRESS_CLUSTER_COUNT, value);
          check_cluster_age(value, u_registers.ack_time);
        end
        watch_reading = 1'b0;
        triangles_next = !triangles_next;
        repeat (random_below(random_state, STATUS_READ_GAP_CYCLES)) @(posedge cfg_clk);
      end
    end
  endtask

  // Stop the status watch and let its access finish
  task automatic stop_watch();
    status_watch = 1'b0;
    watch_epoch++;
    while (watch_reading) begin
      @(posedge cfg_clk);
    end
  endtask

  // Read again once a snapshot taken after the reset has crossed, unless
  // the watch was stopped again meanwhile
  task automatic resume_watch();
    int epoch;
    epoch = watch_epoch;
    fork
      begin
        repeat (STATUS_RESUME_CYCLES) @(posedge cfg_clk);
        if (watch_epoch == epoch) begin
          status_watch = 1'b1;
        end
      end
    join_none
  endtask

  // Reset both domains together at power-up
  task automatic reset_both();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (RESET_POWER_UP_CYCLES) @(posedge cfg_clk);
    #1.7;
    cfg_rst_n = 1'b1;
    @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b1;
    current_limits = LIMITS_RESET;
    clear_counts();
    report("both resets released");
  endtask

  // Read a number from a case's meta file
  function automatic int meta_number(string name, string key);
    string path;
    string line;
    string found_key;
    int found_value;
    int file;
    path = {CASE_FOLDER, "/", name, ".meta"};
    file = $fopen(path, "r");
    if (file == 0) begin
      report_error($sformatf("cannot open %s", path));
      return -1;
    end
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "%s %d", found_key, found_value) == 2 && found_key == key) begin
        $fclose(file);
        return found_value;
      end
    end
    $fclose(file);
    report_error($sformatf("%s has no %s", path, key));
    return -1;
  endfunction

  // Compare a count with the case's meta file
  function automatic void check_meta(string name, string key, int value);
    int wanted;
    wanted = meta_number(name, key);
    if (wanted != value) begin
      report_error($sformatf("%s: %s is %0d, the meta file says %0d", name, key, value, wanted));
    end
  endfunction

  // Poll STATUS until the core holds a configuration
  task automatic wait_config_valid();
    logic [31:0] status;
    for (int attempt = 0; attempt < 50; attempt++) begin
      u_registers.read(ADDRESS_STATUS, status);
      if (status[3]) begin
        return;
      end
    end
    report_error("STATUS never showed config valid");
  endtask

  // Program CLUSTER_LIMITS while idle, and let the value cross
  task automatic prepare_limits(string name);
    logic [31:0] limits;
    limits = meta_number(name, "cluster_limits");
    if (limits == current_limits) begin
      return;
    end
    report($sformatf("program CLUSTER_LIMITS 0x%08h for case %s", limits, name));
    u_registers.write(ADDRESS_CLUSTER_LIMITS, limits);
    u_registers.read_expect(ADDRESS_CLUSTER_LIMITS, limits & 32'h00007F7F, "CLUSTER_LIMITS read back");
    wait_config_valid();
    repeat (CROSSING_CYCLES) @(posedge clk);
    current_limits = limits;
  endtask

  // Extend the triangle marks by the batches of the case just loaded
  function automatic void mark_triangles();
    int total;
    total = triangles_since_reset;
    foreach (segment_batch_triangles[batch]) begin
      total += segment_batch_triangles[batch];
      triangle_marks.push_back(total);
    end
  endfunction

  // Load a case into the source and the sink
  function automatic void load_case(string name, bit restart);
    int input_beats;
    int output_beats;
    input_beats = u_source.load(name);
    if (restart) begin
      u_sink.restart(name);
    end else begin
      void'(u_sink.expect_case(name));
    end
    output_beats = u_sink.staged_count;
    case_clusters = u_sink.staged_clusters();
    u_source.analyse(segment_small, segment_saturated, segment_triangles, segment_level_starts, segment_batch_triangles);
    mark_triangles();
    check_meta(name, "in_beats", input_beats);
    check_meta(name, "out_beats", output_beats);
    check_meta(name, "clusters", u_sink.staged_clusters());
    check_meta(name, "triangles", segment_triangles);
    report($sformatf("case %s: %0d input beats, %0d output beats, %0d clusters, %0d triangles, %0d batches with triangles",
                     name, input_beats, output_beats, u_sink.staged_clusters(), segment_triangles, segment_small.size()));
  endfunction

  // Send a case from its start
  task automatic start_case(string name);
    prepare_limits(name);
    load_case(name, 1'b0);
    u_source.start(1'b0);
    busy = 1'b1;
    status_watch = 1'b1;
  endtask

  // Wait until every beat has moved, then check that nothing follows
  task automatic finish_case();
    logic [31:0] status;
    logic [31:0] wanted;
    while (!(u_sink.complete() && u_source.done())) begin
      @(posedge clk);
    end
    stop_watch();
    report($sformatf("case %s: %0d output beats received, %0d errors so far", u_sink.case_name, u_sink.expected_count, error_count));
    busy = 1'b0;
    u_sink.hold = 1'b0;
    u_sink.ready_mode = READY_ALWAYS;
    repeat (TRAILING_CYCLES) @(posedge clk);

    // Read STATUS once the core is idle
    u_registers.read(ADDRESS_STATUS, status);
    wanted = STATUS_IDLE | STATUS_CONFIG_VALID;
    if (status != wanted) begin
      report_error($sformatf("STATUS 0x%08h after the case, expected 0x%08h", status, wanted));
    end

    // Check the counters over every case since rst_n
    clusters_since_reset += case_clusters;
    triangles_since_reset += segment_triangles;
    u_registers.read_expect(ADDRESS_CLUSTER_COUNT, clusters_since_reset, "CLUSTER_COUNT after the case");
    u_registers.read_expect(ADDRESS_TRIANGLE_COUNT, triangles_since_reset, "TRIANGLE_COUNT after the case");
  endtask

  // Fail a figure above its bound
  function automatic void check_figure(string name, real value, real bound);
    if (value > bound) begin
      report_error($sformatf("%s is %0.3f, above its bound of %0.1f", name, value, bound));
    end
  endfunction

  // Print the figures of the last case, if the sink was always ready
  task automatic print_figures();
    real level3_cycles;
    real small_cycles;
    real pair_cycles;
    if (u_sink.ready_dropped) begin
      return;
    end
    u_sink.figures(segment_small, segment_saturated, level3_cycles, pair_cycles);
    small_cycles = u_source.small_cycles(segment_small, segment_saturated, period_ns);
    if (level3_cycles >= 0.0) begin
      $display("FIGURE level3_block_cycles %0.3f", level3_cycles);
      check_figure("level3_block_cycles", level3_cycles, LEVEL3_BLOCK_CYCLES_MAX);
    end
    if (small_cycles >= 0.0) begin
      $display("FIGURE small_triangle_cycles %0.3f", small_cycles);
      check_figure("small_triangle_cycles", small_cycles, SMALL_TRIANGLE_CYCLES_MAX);
    end
    if (pair_cycles >= 0.0) begin
      $display("FIGURE alternating_pair_cycles %0.3f", pair_cycles);
      check_figure("alternating_pair_cycles", pair_cycles, ALTERNATING_PAIR_CYCLES_MAX);
    end
  endtask

  // Wait for a share of the expected output
  task automatic wait_output_share(int numerator, int denominator);
    while (u_sink.restart_pending || u_sink.accepted_count * denominator < u_sink.expected_count * numerator) begin
      @(posedge clk);
    end
  endtask

  // Assert rst_n alone for width cycles, starting and ending between edges
  task automatic pulse_core_reset(int width);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    report($sformatf("rst_n low for %0d cycles at output beat %0d of %0d, input beat %0d of %0d of case %s",
                     width, u_sink.accepted_count, u_sink.expected_count,
                     u_source.accepted_count, u_source.beat_count, u_sink.case_name));
    repeat (width) @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b1;
    clear_counts();
  endtask

  // Reset the core in mid-traffic, then send the next case from its first
  // beat in the first cycle after the reset, and start a register access
  // in the first cfg_clk cycle after it
  task automatic core_reset(int width, string next_case, bit hold_output);
    stop_watch();
    if (hold_output) begin
      u_sink.hold = 1'b1;
      repeat (OUTPUT_HOLD_CYCLES) @(posedge clk);
      if (!m_axis_tvalid) begin
        report_error("no output beat was waiting when rst_n fell, so no stale beat was tested");
      end
    end
    pulse_core_reset(width);

    load_case(next_case, 1'b1);
    reset_pending = 1'b1;
    u_source.start(1'b1);
    fork
      u_registers.read_expect(ADDRESS_ID, ID_VALUE, "ID in the first cfg_clk cycle after rst_n");
    join_none
    resume_watch();
    if (hold_output) begin
      repeat (OUTPUT_HOLD_CYCLES) @(posedge clk);
      u_sink.hold = 1'b0;
    end
  endtask

  // Hold the output off across each level record that follows other records
  task automatic hold_across_level_records();
    int trigger;
    int taken_after;
    foreach (segment_level_starts[index]) begin
      trigger = segment_level_starts[index] - LEVEL_HOLD_LEAD_BEATS;
      while (u_source.next_beat < trigger) begin
        @(posedge clk);
      end
      u_sink.hold = 1'b1;
      taken_after = -1;
      for (int cycle = 0; cycle < LEVEL_HOLD_CYCLES || taken_after < 0; cycle++) begin
        @(posedge clk);
        if (cycle == LEVEL_HOLD_CYCLES) begin
          u_sink.hold = 1'b0;
        end
        if (taken_after < 0 && u_source.next_beat > segment_level_starts[index]) begin
          taken_after = cycle;
        end
      end
      u_sink.hold = 1'b0;
      report($sformatf("m_axis_tready held low for %0d cycles, level record at input beat %0d taken after %0d of them",
                       LEVEL_HOLD_CYCLES, segment_level_starts[index], taken_after));
    end
  endtask

  // Hold the output off from the first descriptor of each of the last two
  // batches, until the descriptor and block memories are full and a beat of
  // the batch has been refused for a long stretch
  task automatic hold_until_memory_full();
    int first_descriptor;
    int batch_end;
    int refused;
    int longest;
    for (int index = segment_level_starts.size() - 2; index < segment_level_starts.size(); index++) begin
      first_descriptor = segment_level_starts[index];
      while (first_descriptor < u_source.beat_count && u_source.beats[first_descriptor][258:257] != KIND_DESCRIPTOR) begin
        first_descriptor++;
      end
      batch_end = first_descriptor;
      while (batch_end < u_source.beat_count && u_source.beats[batch_end][258:257] != KIND_END) begin
        batch_end++;
      end
      while (u_source.next_beat < first_descriptor) begin
        @(posedge clk);
      end
      u_sink.hold = 1'b1;
      refused = 0;
      longest = 0;
      repeat (MEMORY_HOLD_CYCLES) begin
        @(posedge clk);
        refused = (s_axis_tvalid && !s_axis_tready && u_source.next_beat < batch_end) ? refused + 1 : 0;
        longest = (refused > longest) ? refused : longest;
      end
      u_sink.hold = 1'b0;
      report($sformatf("m_axis_tready held low for %0d cycles from input beat %0d, input refused for up to %0d cycles, taken up to beat %0d",
                       MEMORY_HOLD_CYCLES, first_descriptor, longest, u_source.next_beat));
      if (longest < MEMORY_FULL_CYCLES) begin
        report_error($sformatf("input refused for only %0d cycles while the output was held, so the memories never filled", longest));
      end
    end
  endtask

  // Reset both domains and release cfg_rst_n well after rst_n, with a
  // CLUSTER_LIMITS write waiting. The first configuration transfer after
  // rst_n then carries the reset value and must be dropped, so the next case,
  // offered as soon as rst_n rises, sees the written limits from its first
  // unit on.
  task automatic reset_with_limits(string name);
    logic [31:0] limits;
    limits = meta_number(name, "cluster_limits");
    @(posedge cfg_clk);
    #1.3;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    report($sformatf("rst_n and cfg_rst_n low, CLUSTER_LIMITS 0x%08h written as cfg_rst_n rises %0d cycles after rst_n",
                     limits, CFG_RELEASE_DELAY_CYCLES));
    repeat (RESET_POWER_UP_CYCLES) @(posedge cfg_clk);
    @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b1;
    clear_counts();
    load_case(name, 1'b0);
    u_source.start(1'b0);
    busy = 1'b1;
    repeat (CFG_RELEASE_DELAY_CYCLES) @(posedge clk);
    #(0.4 * period_ns);
    cfg_rst_n = 1'b1;
    u_registers.write(ADDRESS_CLUSTER_LIMITS, limits);
    current_limits = limits;
  endtask

  // Runs
  task automatic run_plain(string name);
    start_case(name);
    finish_case();
    print_figures();
  endtask

  task automatic run_workload();
    u_source.set_gaps(1'b0, 0, 1);
    run_plain("workload");
  endtask

  task automatic run_stall_block();
    u_sink.set_ready_sweep(20, 8);
    u_source.set_gaps(1'b1, 25, 3);
    start_case("level3");
    finish_case();
    if (u_sink.sweep_phase < 14) begin
      report_error($sformatf("case level3 has too few clusters for the twelve phases (%0d headers)", u_sink.sweep_phase));
    end
  endtask

  task automatic run_stall_level();
    u_sink.set_ready_random(15, 12, 0, 0);
    u_source.set_gaps(1'b1, 20, 4);
    start_case("levelorder");
    fork
      hold_across_level_records();
    join_none
    finish_case();
  endtask

  task automatic run_bankfill();
    u_sink.set_ready_random(20, 24, 5, 200);
    start_case("bankfill");
    hold_until_memory_full();
    finish_case();

    // Send one-unit clusters behind resets that change the limits
    u_sink.set_ready_random(20, 24, 5, 200);
    reset_with_limits("tiny");
    finish_case();
  endtask

  task automatic run_reset_core(bit hold_output);
    start_case("workload");
    wait_output_share(1, 3);
    core_reset(RESET_LEAST_CYCLES, "reset", hold_output);
    wait_output_share(1, 2);
    core_reset(RESET_LONG_CYCLES, "reset", hold_output);
    finish_case();
    print_figures();
  endtask

  task automatic run_reset_cfg();
    start_case("workload");
    wait_output_share(1, 3);
    stop_watch();
    @(posedge cfg_clk);
    #1.3;
    cfg_rst_n = 1'b0;
    report($sformatf("cfg_rst_n low for %0d cycles at output beat %0d of %0d",
                     RESET_LEAST_CYCLES, u_sink.accepted_count, u_sink.expected_count));
    repeat (RESET_LEAST_CYCLES) @(posedge cfg_clk);
    #1.7;
    cfg_rst_n = 1'b1;
    current_limits = LIMITS_RESET;
    u_registers.read_expect(ADDRESS_CLUSTER_LIMITS, LIMITS_RESET, "CLUSTER_LIMITS in the first cfg_clk cycle after cfg_rst_n");
    resume_watch();
    finish_case();
    print_figures();
  endtask

  task automatic run_registers();
    logic [31:0] status;

    // Check the map while idle
    u_registers.read_expect(ADDRESS_ID, ID_VALUE, "ID");
    u_registers.write(ADDRESS_ID, 32'h1234_5678);
    u_registers.read_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    u_registers.read_expect(ADDRESS_CLUSTER_LIMITS, LIMITS_RESET, "CLUSTER_LIMITS after reset");
    u_registers.write(ADDRESS_CLUSTER_LIMITS, 32'hFFFF_FFFF);
    u_registers.read_expect(ADDRESS_CLUSTER_LIMITS, 32'h0000_7F7F, "CLUSTER_LIMITS written with ones");
    u_registers.write(ADDRESS_CLUSTER_LIMITS, 32'h0000_2A15);
    u_registers.read_expect(ADDRESS_CLUSTER_LIMITS, 32'h0000_2A15, "CLUSTER_LIMITS written");
    u_registers.write(ADDRESS_CLUSTER_LIMITS, LIMITS_RESET);
    u_registers.read_expect(ADDRESS_CLUSTER_LIMITS, LIMITS_RESET, "CLUSTER_LIMITS restored");
    u_registers.write(12'h014, 32'hFFFF_FFFF);
    u_registers.read_expect(12'h014, 32'h0, "unmapped address 0x014");
    u_registers.read_expect(12'hFFC, 32'h0, "unmapped address 0xFFC");
    wait_config_valid();
    u_registers.read_expect(ADDRESS_STATUS, STATUS_IDLE | STATUS_DISCARDING | STATUS_CONFIG_VALID, "STATUS idle after reset");
    u_registers.read_expect(ADDRESS_CLUSTER_COUNT, 32'h0, "CLUSTER_COUNT after reset");
    u_registers.read_expect(ADDRESS_TRIANGLE_COUNT, 32'h0, "TRIANGLE_COUNT after reset");

    // Run the limits case
    start_case("limits");
    finish_case();
    print_figures();
    u_registers.read_expect(ADDRESS_STATUS, STATUS_IDLE | STATUS_CONFIG_VALID, "STATUS after the limits case");

    // Send a lone end-of-batch beat without tlast
    u_source.load_beat({8'd0, 1'b0, KIND_END, 1'b0, 256'd0});
    u_source.start(1'b0);
    while (!u_source.done()) begin
      @(posedge clk);
    end
    repeat (TRAILING_CYCLES) @(posedge clk);
    u_registers.read_expect(ADDRESS_STATUS, STATUS_IDLE | STATUS_FRAMING | STATUS_CONFIG_VALID,
                            "STATUS after an end-of-batch beat without tlast");

    // Reset the core alone and see the status and counts cleared. The
    // snapshot on the register side stays old until the status handshake
    // has gone round again.
    pulse_core_reset(RESET_LEAST_CYCLES);
    repeat (CROSSING_CYCLES) @(posedge clk);
    wait_config_valid();
    u_registers.read_expect(ADDRESS_STATUS, STATUS_IDLE | STATUS_DISCARDING | STATUS_CONFIG_VALID, "STATUS after rst_n");
    u_registers.read_expect(ADDRESS_CLUSTER_COUNT, 32'h0, "CLUSTER_COUNT after rst_n");
    u_registers.read_expect(ADDRESS_TRIANGLE_COUNT, 32'h0, "TRIANGLE_COUNT after rst_n");
    u_registers.read_expect(ADDRESS_CLUSTER_LIMITS, current_limits & 32'h00007F7F, "CLUSTER_LIMITS kept over rst_n");

    // Run with limit fields above 64, which act as 64
    start_case("clamp");
    finish_case();
    print_figures();
  endtask

  // Choose the run
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    report($sformatf("run %s, clk period %0.3f ns", test_name, period_ns));
    fork
      watch_status();
    join_none
    reset_both();
    case (test_name)
      "workload": run_workload();
      "level3": run_plain("level3");
      "small": run_plain("small");
      "alternating": run_plain("alternating");
      "partial": run_plain("partial");
      "stall_block": run_stall_block();
      "stall_level": run_stall_level();
      "reset_core": run_reset_core(1'b0);
      "reset_hold": run_reset_core(1'b1);
      "reset_cfg": run_reset_cfg();
      "registers": run_registers();
      "bankfill": run_bankfill();
      default: report_error($sformatf("unknown run '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
