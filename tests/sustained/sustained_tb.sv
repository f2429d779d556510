// Sustained small-triangle harness

module sustained_tb;

  import mtp_tb_pkg::*;

  localparam int MAX_IN_BEATS = 1 << 19;
  localparam int MAX_OUT_BEATS = 1 << 19;
  localparam int BEATS_PER_TRIANGLE = 4;
  localparam int PROGRESS_TRIANGLES = 10000;
  localparam int QUIET_LIMIT = 20000;
  localparam int SETTLE_CYCLES = 200;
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

  // Block and register master
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [15:0] scan_out;
  logic [255:0] s_axis_tdata = '0;
  logic [1:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [511:0] m_axis_tdata;
  logic [1:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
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

  // Stream files
  logic [INPUT_LINE_BITS-1:0] in_beats [MAX_IN_BEATS];
  logic [OUTPUT_LINE_BITS-1:0] out_beats [MAX_OUT_BEATS];
  localparam string META_KEYS [5] = '{"seed", "triangles", "in_beats", "out_beats", "first_descriptor_beat"};
  int meta [string];
  string prefix = "";
  int seed = 0;
  int in_count = 0;
  int out_count = 0;
  int triangles = 0;
  int first_descriptor = 0;

  // Run state
  int cycle = 0;
  bit running = 1'b0;
  int next_beat = 0;
  int gap_left = 0;
  int gap_loaded_for = -1;
  int next_expected = 0;
  int cluster_index = 0;
  int last_progress_cycle = 0;
  int failures = 0;

  // Figures
  int span_start = -1;
  int span_end = -1;
  int ready_low_cycles = 0;
  int ready_falls = 0;
  int low_stretch = 0;
  int longest_low = 0;
  int first_low_cycle = -1;
  int first_low_beat = -1;
  int beat_mismatches = 0;
  int extra_beats = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= FAILURE_PRINT_LIMIT) begin
      $display("SUSTAINED ERROR at cycle %0d: %s", cycle, message);
    end else if (failures == FAILURE_PRINT_LIMIT + 1) begin
      $display("SUSTAINED ERROR: more errors follow, not printed");
    end
  endfunction

  function automatic string place(int beat);
    int offset;
    offset = beat - first_descriptor;
    return $sformatf("triangle %0d, %s beat %0d", offset / BEATS_PER_TRIANGLE,
                     offset % BEATS_PER_TRIANGLE < 2 ? "descriptor" : "block", offset % 2);
  endfunction

  // Read the meta file once
  function automatic bit read_meta();
    string line;
    string key;
    int value;
    int file;
    file = $fopen({prefix, ".meta"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s.meta", prefix));
      return 1'b0;
    end
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "%s %d", key, value) == 2) begin
        meta[key] = value;
      end
    end
    $fclose(file);
    foreach (META_KEYS[index]) begin
      if (!meta.exists(META_KEYS[index])) begin
        fail($sformatf("%s.meta has no %s", prefix, META_KEYS[index]));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Load both streams and check their lengths
  function automatic bit load_streams();
    if (!read_meta()) begin
      return 1'b0;
    end
    seed = meta["seed"];
    in_count = meta["in_beats"];
    out_count = meta["out_beats"];
    triangles = meta["triangles"];
    first_descriptor = meta["first_descriptor_beat"];
    if (in_count <= 0 || in_count >= MAX_IN_BEATS || out_count <= 0 || out_count >= MAX_OUT_BEATS) begin
      fail($sformatf("%0d input and %0d output beats, the harness holds fewer than %0d and %0d", in_count, out_count,
                     MAX_IN_BEATS, MAX_OUT_BEATS));
      return 1'b0;
    end
    if (in_count != first_descriptor + BEATS_PER_TRIANGLE * triangles + 1) begin
      fail($sformatf("%0d input beats do not hold %0d triangles after beat %0d", in_count, triangles, first_descriptor));
      return 1'b0;
    end

    // Mark the last line of each file, which a short file leaves in place
    in_beats[in_count - 1] = '1;
    out_beats[out_count - 1] = '1;
    $readmemh({prefix, ".in.hex"}, in_beats, 0, in_count - 1);
    $readmemh({prefix, ".out.hex"}, out_beats, 0, out_count - 1);
    if (in_beats[in_count - 1][259] || in_beats[in_count - 1][258:257] != KIND_END
        || out_beats[out_count - 1][515] || !out_beats[out_count - 1][512]) begin
      fail($sformatf("%s.in.hex or %s.out.hex is shorter than its meta file says", prefix, prefix));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Drive the input, watch s_axis_tready from the first descriptor beat to
  // the last block beat, and count the cycles
  always @(posedge clk) begin
    cycle++;
    if (running) begin
      if (s_axis_tvalid && next_beat >= first_descriptor && next_beat <= in_count - 2) begin
        if (span_start < 0) begin
          span_start = cycle;
        end
        if (!s_axis_tready) begin
          ready_low_cycles++;
          low_stretch++;
          if (low_stretch == 1) begin
            ready_falls++;
          end
          if (low_stretch > longest_low) begin
            longest_low = low_stretch;
          end
          if (first_low_cycle < 0) begin
            first_low_cycle = cycle;
            first_low_beat = next_beat;
            $display("cycle %0d: s_axis_tready first low with %s offered, %0d cycles after the first descriptor beat",
                     cycle, place(next_beat), cycle - span_start);
          end
        end else begin
          low_stretch = 0;
        end
      end else if (span_start >= 0 && span_end < 0) begin
        fail("the source left a gap between the first descriptor and the last block");
      end

      if (s_axis_tvalid && s_axis_tready) begin
        if (next_beat == in_count - 2) begin
          span_end = cycle;
        end
        next_beat++;
        last_progress_cycle = cycle;
        if (next_beat > first_descriptor
            && (next_beat - first_descriptor) % (BEATS_PER_TRIANGLE * PROGRESS_TRIANGLES) == 0) begin
          $display("cycle %0d: %0d triangles taken, %0d clusters checked, s_axis_tready low in %0d cycles",
                   cycle, (next_beat - first_descriptor) / BEATS_PER_TRIANGLE, cluster_index, ready_low_cycles);
        end
      end

      // Offer the next beat after its gap, then hold it until taken
      if (!s_axis_tvalid || s_axis_tready) begin
        if (next_beat < in_count) begin
          if (gap_loaded_for != next_beat) begin
            gap_loaded_for = next_beat;
            gap_left = int'(in_beats[next_beat][267:260]);
          end
          if (gap_left > 0) begin
            gap_left--;
            s_axis_tvalid <= 1'b0;
          end else begin
            s_axis_tdata <= in_beats[next_beat][255:0];
            s_axis_tlast <= in_beats[next_beat][256];
            s_axis_tuser <= in_beats[next_beat][258:257];
            s_axis_tvalid <= 1'b1;
          end
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
    end
  end

  // Compare every output beat with the model's
  always @(posedge clk) begin
    logic [514:0] beat;
    logic [514:0] wanted;
    int word;
    if (running && m_axis_tvalid && m_axis_tready) begin
      beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
      last_progress_cycle = cycle;
      if (next_expected >= out_count) begin
        extra_beats++;
        fail($sformatf("extra output beat after the %0d expected", out_count));
      end else begin
        wanted = out_beats[next_expected][514:0];
        if (beat != wanted) begin
          beat_mismatches++;
          word = 0;
          for (int index = 7; index >= 0; index--) begin
            if (beat[64 * index +: 64] != wanted[64 * index +: 64]) begin
              word = index;
            end
          end
          fail($sformatf("output beat %0d (cluster %0d) differs: tuser %0d tlast %0d, expected tuser %0d tlast %0d, bits %0d:%0d %h, expected %h",
                         next_expected, cluster_index, beat[514:513], beat[512], wanted[514:513], wanted[512],
                         64 * word + 63, 64 * word, beat[64 * word +: 64], wanted[64 * word +: 64]));
        end
        if (wanted[512]) begin
          cluster_index++;
        end
        next_expected++;
      end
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

  // Print the figures and the verdict
  task automatic report_run();
    real rate;
    if (next_expected != out_count) begin
      fail($sformatf("%0d of %0d output beats received", next_expected, out_count));
    end
    if (span_start < 0 || span_end < 0) begin
      fail("the descriptors and blocks never all went in");
    end
    if (error_count != 0) begin
      fail($sformatf("%0d errors from the register master", error_count));
    end

    $display("seed %0d: %0d triangles, %0d of %0d output beats, %0d clusters, %0d beats differ, %0d extra",
             seed, triangles, next_expected, out_count, cluster_index, beat_mismatches, extra_beats);
    if (span_start >= 0 && span_end >= 0) begin
      rate = real'(span_end - span_start + 1) / real'(triangles);
      $display("seed %0d: first descriptor beat at cycle %0d, last block beat at cycle %0d, %0.4f cycles per triangle",
               seed, span_start, span_end, rate);
    end
    if (first_low_cycle >= 0) begin
      fail($sformatf("s_axis_tready low in %0d cycles with a beat offered, first at cycle %0d (%0d after the first descriptor beat) on %s",
                     ready_low_cycles, first_low_cycle, first_low_cycle - span_start, place(first_low_beat)));
    end
    $display("seed %0d: s_axis_tready low in %0d cycles with a beat offered, %0d falls, longest %0d cycles", seed,
             ready_low_cycles, ready_falls, longest_low);
    if (failures != 0) begin
      if (failures == 1) begin
        $display("SUSTAINED FAIL: 1 error");
      end else begin
        $display("SUSTAINED FAIL: %0d errors", failures);
      end
      $fatal(1);
    end
    $display("SUSTAINED PASS");
  endtask

  initial begin
    logic [31:0] status;
    if (!$value$plusargs("prefix=%s", prefix)) begin
      $display("SUSTAINED FAIL: no +prefix=PATH given");
      $fatal(1);
    end
    if (!load_streams()) begin
      $display("SUSTAINED FAIL: cannot load %s", prefix);
      $fatal(1);
    end
    $display("loaded %0d input beats and %0d output beats of %0d triangles from %s", in_count, out_count, triangles, prefix);

    // Reset and confirm the limits and the configuration
    reset_both();
    u_registers.read_expect(ADDRESS_CLUSTER_LIMITS, LIMITS_RESET, "CLUSTER_LIMITS");
    repeat (CROSSING_CYCLES) @(posedge clk);
    u_registers.read(ADDRESS_STATUS, status);
    if (!status[3]) begin
      fail($sformatf("STATUS 0x%08h shows no configuration", status));
    end

    // Send the batch and wait for its last cluster
    @(negedge clk);
    running = 1'b1;
    $display("cycle %0d: sending the batch", cycle);
    while (next_expected < out_count || next_beat < in_count) begin
      @(posedge clk);
      if (cycle - last_progress_cycle > QUIET_LIMIT) begin
        fail($sformatf("no beat moved for %0d cycles, %0d of %0d input beats taken, %0d of %0d output beats received",
                       QUIET_LIMIT, next_beat, in_count, next_expected, out_count));
        break;
      end
    end
    $display("cycle %0d: %0d of %0d input beats taken and %0d of %0d output beats received", cycle, next_beat, in_count,
             next_expected, out_count);
    repeat (SETTLE_CYCLES) @(posedge clk);
    report_run();
    $finish;
  end

endmodule
