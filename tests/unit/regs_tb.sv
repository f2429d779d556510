// Register file and crossings testbench

module regs_tb;

  // Bench timing in ps
  localparam int CLK_PERIOD = 909;
  localparam int CFG_PERIOD = 4000;
  localparam int INPUT_DELAY = 2000;
  localparam int TIMEOUT_CYCLES = 200;
  localparam int CFG_RESET_RUNS = 100;
  localparam int CLK_RESET_RUNS = 200;

  // Bounds under test in ps
  localparam longint CONFIG_LATENCY_MAX = 40000;
  localparam longint STATUS_AGE_MAX = 52000;
  localparam longint CONFIG_VALID_MAX = 68000;
  localparam longint SNAPSHOT_AFTER_CFG_RESET_MAX = 68000;
  localparam longint SNAPSHOT_AFTER_RESET_MAX = 40000;

  // Internal reset latency in edges of its own clock
  localparam int RESET_ASSERT_EDGE = 4;
  localparam int RESET_RELEASE_EDGE = 6;

  // Least time from a change of held data to a capture, and back, in ps
  localparam longint CONFIG_CAPTURE_MIN = 2 * CLK_PERIOD;
  localparam longint CONFIG_CHANGE_MIN = longint'(CLK_PERIOD);
  localparam longint STATUS_CAPTURE_MIN = 2 * CFG_PERIOD;
  localparam longint STATUS_CHANGE_MIN = longint'(CFG_PERIOD);

  localparam logic [31:0] ID_VALUE = 32'h4D54_5001;
  localparam logic [31:0] COUNT_FACTOR = 32'h9E37_79B1;
  localparam logic [31:0] COUNT_FACTOR_INVERSE = 32'h0E8B_2F51;

  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic core_rst_n;
  logic cfg_core_rst_n;

  logic        cfg_req;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  logic [6:0]  cfg_vertex_limit;
  logic [6:0]  cfg_triangle_limit;
  logic [6:0]  vertex_limit;
  logic [6:0]  triangle_limit;
  logic        config_valid;

  logic [2:0]  status_bits;
  logic [31:0] core_cycle;
  logic [31:0] cluster_count;
  logic [31:0] triangle_count;
  logic        cfg_idle;
  logic        cfg_framing_error;
  logic        cfg_discarding;
  logic        cfg_config_valid;
  logic [31:0] cfg_cluster_count;
  logic [31:0] cfg_triangle_count;

  int passed = 0;
  int failed = 0;
  bit quiet = 0;
  int unsigned seed = 1;

  // Design under test
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .rst_n_out (cfg_core_rst_n)
  );

  register_file u_register_file (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_core_rst_n),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .vertex_limit   (cfg_vertex_limit),
    .triangle_limit (cfg_triangle_limit),
    .idle           (cfg_idle),
    .framing_error  (cfg_framing_error),
    .discarding     (cfg_discarding),
    .config_valid   (cfg_config_valid),
    .cluster_count  (cfg_cluster_count),
    .triangle_count (cfg_triangle_count)
  );

  config_crossing u_config_crossing (
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_core_rst_n),
    .cfg_vertex_limit   (cfg_vertex_limit),
    .cfg_triangle_limit (cfg_triangle_limit),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .vertex_limit       (vertex_limit),
    .triangle_limit     (triangle_limit),
    .config_valid       (config_valid)
  );

  status_crossing u_status_crossing (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .idle               (status_bits[0]),
    .framing_error      (status_bits[1]),
    .discarding         (status_bits[2]),
    .config_valid       (config_valid),
    .cluster_count      (cluster_count),
    .triangle_count     (triangle_count),
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_core_rst_n),
    .cfg_idle           (cfg_idle),
    .cfg_framing_error  (cfg_framing_error),
    .cfg_discarding     (cfg_discarding),
    .cfg_config_valid   (cfg_config_valid),
    .cfg_cluster_count  (cfg_cluster_count),
    .cfg_triangle_count (cfg_triangle_count)
  );

  // Clocks with no common phase
  initial begin
    clk = 1'b0;
    forever begin
      #455 clk = 1'b1;
      #454 clk = 1'b0;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #1237;
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2);
    end
  end

  // Count clk cycles since reset as the status source
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_cycle <= 32'd0;
    end
    else begin
      core_cycle <= core_cycle + 32'd1;
    end
  end

  assign cluster_count = core_cycle;
  assign triangle_count = core_cycle * COUNT_FACTOR;

  // Checks and random numbers
  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
      if (!quiet) begin
        $display("  pass  %s", what);
      end
    end
    else begin
      failed++;
      $display("  FAIL  %s", what);
    end
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed % limit;
  endfunction

  function automatic logic [6:0] clamp(input logic [6:0] value);
    return (value > 7'd64) ? 7'd64 : value;
  endfunction

  // Check that cfg_ack follows cfg_req one cycle later
  int port_errors = 0;
  int port_edges = 0;

  always @(posedge cfg_clk) begin
    automatic logic in_reset = !cfg_core_rst_n;
    automatic logic request = cfg_req;
    #1;
    port_edges++;
    if (cfg_ack !== (!in_reset && request)) begin
      port_errors++;
      if (port_errors <= 5) begin
        $display("  cfg_ack %b after an edge with cfg_req %b and reset %b at %0t", cfg_ack, request, in_reset, $time);
      end
    end
  end

  // Measure the internal reset latency and width
  int reset_timing_errors = 0;
  int reset_pulses = 0;

  task automatic count_reset_edges(input bit cfg_domain, input bit falling);
    int edges = 0;
    bit seen_low = falling;
    logic level;
    do begin
      if (cfg_domain) begin
        @(posedge cfg_clk);
        level = cfg_core_rst_n;
      end
      else begin
        @(posedge clk);
        level = core_rst_n;
      end
      edges++;
      seen_low = seen_low || !level;
    end while (!(falling ? !level : (seen_low && level)) && edges < 100);
    if (edges != (falling ? RESET_ASSERT_EDGE : RESET_RELEASE_EDGE)) begin
      reset_timing_errors++;
      $display("  %s internal reset %s at edge %0d of the pin change", cfg_domain ? "cfg_clk" : "clk", falling ? "applied" : "released", edges);
    end
    reset_pulses++;
  endtask

  always @(negedge cfg_rst_n) count_reset_edges(1'b1, 1'b1);
  always @(posedge cfg_rst_n) count_reset_edges(1'b1, 1'b0);
  always @(negedge rst_n) count_reset_edges(1'b0, 1'b1);
  always @(posedge rst_n) count_reset_edges(1'b0, 1'b0);

  int short_resets = 0;
  int core_reset_cycles = 0;
  int cfg_reset_cycles = 0;

  always @(posedge clk) begin
    #1;
    if (!core_rst_n) begin
      core_reset_cycles++;
    end
    else if (core_reset_cycles != 0) begin
      if (core_reset_cycles < 3) begin
        short_resets++;
      end
      core_reset_cycles = 0;
    end
  end

  always @(posedge cfg_clk) begin
    #1;
    if (!cfg_core_rst_n) begin
      cfg_reset_cycles++;
    end
    else if (cfg_reset_cycles != 0) begin
      if (cfg_reset_cycles < 3) begin
        short_resets++;
      end
      cfg_reset_cycles = 0;
    end
  end

  // Check the clk side copy against recent register values
  logic [13:0] limit_history [4];
  int copy_errors = 0;
  logic [13:0] copy_last;

  initial begin
    for (int i = 0; i < 4; i++) begin
      limit_history[i] = {7'd64, 7'd64};
    end
  end

  always @(cfg_vertex_limit or cfg_triangle_limit) begin
    for (int i = 3; i > 0; i--) begin
      limit_history[i] = limit_history[i - 1];
    end
    limit_history[0] = {clamp(cfg_triangle_limit), clamp(cfg_vertex_limit)};
  end

  always @(posedge clk) begin
    automatic logic in_reset = !core_rst_n;
    automatic bit known = 0;
    #1;
    if (in_reset) begin
      if (config_valid !== 1'b0 || vertex_limit !== 7'd64 || triangle_limit !== 7'd64) begin
        copy_errors++;
        $display("  clk side copy not at its reset value during reset at %0t", $time);
      end
    end
    else if ({triangle_limit, vertex_limit} !== copy_last) begin
      for (int i = 0; i < 4; i++) begin
        if ({triangle_limit, vertex_limit} == limit_history[i]) begin
          known = 1;
        end
      end
      if (!known) begin
        copy_errors++;
        $display("  clk side copy %h/%h was never in CLUSTER_LIMITS at %0t", triangle_limit, vertex_limit, $time);
      end
    end
    copy_last = {triangle_limit, vertex_limit};
  end

  // Count falls of config_valid outside the clk reset
  int valid_drops = 0;
  logic valid_last = 1'b0;

  always @(posedge clk) begin
    #1;
    if (core_rst_n && valid_last && !config_valid) begin
      valid_drops++;
    end
    valid_last = config_valid;
  end

  // Check the cfg side snapshot for consistency
  int snapshot_errors = 0;

  always @(posedge cfg_clk) begin
    #1;
    if (cfg_triangle_count !== cfg_cluster_count * COUNT_FACTOR) begin
      snapshot_errors++;
      if (snapshot_errors <= 5) begin
        $display("  torn status snapshot %h/%h at %0t", cfg_cluster_count, cfg_triangle_count, $time);
      end
    end
  end

  // Check that held data is stable around each loading capture
  longint config_change_time = -1000000;
  longint config_capture_time = -1000000;
  longint status_change_time = -1000000;
  longint status_capture_time = -1000000;
  logic [13:0] config_held_last;
  logic [67:0] status_held_last;
  int config_captures = 0;
  int status_captures = 0;
  int stability_errors = 0;

  always @(posedge cfg_clk) begin
    #1;
    if ({u_config_crossing.held_vertex_limit, u_config_crossing.held_triangle_limit} !== config_held_last) begin
      config_held_last = {u_config_crossing.held_vertex_limit, u_config_crossing.held_triangle_limit};
      config_change_time = $time - 1;
      if (config_change_time - config_capture_time < CONFIG_CHANGE_MIN) begin
        stability_errors++;
        $display("  configuration changed %0d ps after a capture at %0t", config_change_time - config_capture_time, $time);
      end
    end
  end

  always @(posedge clk) begin
    if (u_config_crossing.capture && u_config_crossing.primed && core_rst_n) begin
      config_captures++;
      config_capture_time = $time;
      if (config_capture_time - config_change_time < CONFIG_CAPTURE_MIN) begin
        stability_errors++;
        $display("  configuration captured %0d ps after it changed at %0t", config_capture_time - config_change_time, $time);
      end
    end
  end

  always @(posedge clk) begin
    #1;
    if (u_status_crossing.held_status !== status_held_last) begin
      status_held_last = u_status_crossing.held_status;
      status_change_time = $time - 1;
      if (status_change_time - status_capture_time < STATUS_CHANGE_MIN) begin
        stability_errors++;
        $display("  status changed %0d ps after a capture at %0t", status_change_time - status_capture_time, $time);
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (u_status_crossing.capture && u_status_crossing.primed && cfg_core_rst_n) begin
      status_captures++;
      status_capture_time = $time;
      if (status_capture_time - status_change_time < STATUS_CAPTURE_MIN) begin
        stability_errors++;
        $display("  status captured %0d ps after it changed at %0t", status_capture_time - status_change_time, $time);
      end
    end
  end

  // Record the handshake phase that each reset meets
  int config_phase_hits [2][4];
  int status_phase_hits [2][4];
  logic core_reset_last = 1'b1;
  logic cfg_reset_last = 1'b1;

  always @(posedge clk) begin
    if (core_reset_last && !core_rst_n) begin
      config_phase_hits[0][{u_config_crossing.request_sync, u_config_crossing.acknowledge}]++;
      status_phase_hits[0][{u_status_crossing.request, u_status_crossing.acknowledge_sync}]++;
    end
    core_reset_last = core_rst_n;
  end

  always @(posedge cfg_clk) begin
    if (cfg_reset_last && !cfg_core_rst_n) begin
      config_phase_hits[1][{u_config_crossing.request, u_config_crossing.acknowledge_sync}]++;
      status_phase_hits[1][{u_status_crossing.request_sync, u_status_crossing.acknowledge}]++;
    end
    cfg_reset_last = cfg_core_rst_n;
  end

  // Drive one four-phase access
  longint ack_time;
  logic [31:0] cycle_at_ack;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data, output int cycles);
    @(posedge cfg_clk);
    #(INPUT_DELAY);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      #1;
      cycles++;
    end while (!cfg_ack && cycles < TIMEOUT_CYCLES);
    read_data = cfg_rdata;
    ack_time = $time - 1;
    cycle_at_ack = core_cycle;
    @(posedge cfg_clk);
    #(INPUT_DELAY);
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 12'hxxx;
    cfg_wdata = 32'hxxxx_xxxx;
    while (cfg_ack) begin
      @(posedge cfg_clk);
      #1;
    end
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    int cycles;
    access(1'b0, address, 32'd0, value, cycles);
    check(value == expected && cycles == 1, $sformatf("read %s at %03h gives %08h (expected %08h), acknowledged after %0d cycle", name, address, value, expected, cycles));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    int cycles;
    access(1'b1, address, data, value, cycles);
    check(cycles == 1, $sformatf("write %08h to %03h acknowledged after %0d cycle", data, address, cycles));
  endtask

  // Wait for a configuration on the clk side
  task automatic expect_copy(input logic [6:0] vertex, input logic [6:0] triangle, input longint start, input longint limit, input string what);
    longint arrival = longint'($time);
    while (!(config_valid && vertex_limit == vertex && triangle_limit == triangle) && arrival - start < 10 * limit) begin
      @(posedge clk);
      arrival = $time;
      #1;
    end
    check(config_valid && vertex_limit == vertex && triangle_limit == triangle && arrival - start <= limit, $sformatf("%s: clk side holds %0d/%0d after %0d ps (limit %0d)", what, vertex_limit, triangle_limit, arrival - start, limit));
  endtask

  // Read both counts and check their age
  longint worst_age = 0;

  task automatic check_ages(input string what);
    logic [31:0] value;
    logic [31:0] cycle;
    int cycles;
    longint age;
    bit ok = 1;
    for (int i = 0; i < 8; i++) begin
      access(1'b0, i[0] ? 12'h010 : 12'h00C, 32'd0, value, cycles);
      cycle = i[0] ? value * COUNT_FACTOR_INVERSE : value;
      cycle = cycle_at_ack - cycle;
      age = longint'(cycle) * CLK_PERIOD;
      if (age > STATUS_AGE_MAX) begin
        ok = 0;
        $display("  count %08h read at %0t is %0d ps old", value, ack_time, age);
      end
      if (age > worst_age) begin
        worst_age = age;
      end
      repeat (random_below(5)) @(posedge cfg_clk);
    end
    check(ok, $sformatf("%s: counts read at most %0d ps old (limit %0d)", what, worst_age, STATUS_AGE_MAX));
  endtask

  // Pulse a reset pin between clock edges, leaving the time of its rise
  longint rise_time;

  task automatic pulse_cfg_reset(input int width);
    #0.5;
    cfg_rst_n = 1'b0;
    #(width);
    cfg_rst_n = 1'b1;
    rise_time = $time;
  endtask

  task automatic pulse_core_reset(input int width);
    #0.5;
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
    rise_time = $time;
  endtask

  // Wait for the edge after which the internal cfg_clk reset is released
  task automatic wait_cfg_reset_end();
    while (cfg_core_rst_n !== 1'b0) begin
      @(posedge cfg_clk);
      #1;
    end
    while (cfg_core_rst_n !== 1'b1) begin
      @(posedge cfg_clk);
      #1;
    end
  endtask

  // Test sequence
  initial begin
    longint worst;
    bit ok;

    $timeformat(-12, 0, " ps", 0);
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end

    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 12'd0;
    cfg_wdata = 32'd0;
    status_bits = 3'b000;

    // Release both resets
    $display("step 1: reset both domains");
    repeat (4) @(posedge cfg_clk);
    #700.5;
    rst_n = 1'b1;
    #1900;
    cfg_rst_n = 1'b1;
    expect_copy(7'd64, 7'd64, $time, CONFIG_VALID_MAX, "config_valid after both resets");
    check(cfg_ack == 1'b0, "cfg_ack low after reset");

    // Read and write through the port
    $display("step 2: register port");
    read_check(12'h000, ID_VALUE, "ID");
    read_check(12'h004, 32'h0000_4040, "CLUSTER_LIMITS reset value");
    write_register(12'h004, 32'hA5A5_9525);
    expect_copy(7'h25, 7'h15, ack_time, CONFIG_LATENCY_MAX, "written limits");
    read_check(12'h004, 32'h0000_1525, "CLUSTER_LIMITS");

    // Measure the configuration latency
    worst = 0;
    ok = 1;
    quiet = 1;
    for (int i = 0; i < 24; i++) begin
      automatic logic [6:0] vertex = 7'(random_below(128));
      automatic logic [6:0] triangle = 7'(random_below(128));
      repeat (random_below(7)) @(posedge clk);
      write_register(12'h004, {17'd0, triangle, 1'b0, vertex});
      while (!(vertex_limit == clamp(vertex) && triangle_limit == clamp(triangle)) && longint'($time) - ack_time < 4 * CONFIG_LATENCY_MAX) begin
        @(posedge clk);
        #1;
      end
      if (longint'($time) - 1 - ack_time > worst) begin
        worst = longint'($time) - 1 - ack_time;
      end
      if (vertex_limit != clamp(vertex) || triangle_limit != clamp(triangle)) begin
        ok = 0;
      end
    end
    quiet = 0;
    check(ok && worst <= CONFIG_LATENCY_MAX, $sformatf("24 random writes reach clk side clamped, at most %0d ps after the acknowledging edge (limit %0d)", worst, CONFIG_LATENCY_MAX));

    // Clamp at 64
    write_register(12'h004, 32'h0000_7F41);
    expect_copy(7'd64, 7'd64, ack_time, CONFIG_LATENCY_MAX, "limits above 64 clamped");
    read_check(12'h004, 32'h0000_7F41, "CLUSTER_LIMITS above 64");
    write_register(12'h004, 32'h0000_3F40);
    expect_copy(7'd64, 7'd63, ack_time, CONFIG_LATENCY_MAX, "limits 63 and 64 kept");

    // Ignore writes outside CLUSTER_LIMITS
    write_register(12'h000, 32'hFFFF_FFFF);
    write_register(12'h008, 32'hFFFF_FFFF);
    write_register(12'h014, 32'hFFFF_FFFF);
    write_register(12'h005, 32'hFFFF_FFFF);
    write_register(12'h804, 32'hFFFF_FFFF);
    read_check(12'h000, ID_VALUE, "ID after writes");
    read_check(12'h004, 32'h0000_3F40, "CLUSTER_LIMITS after writes elsewhere");
    read_check(12'h014, 32'd0, "unmapped 014");
    read_check(12'h005, 32'd0, "unaligned 005");
    read_check(12'hFFC, 32'd0, "unmapped FFC");
    read_check(12'h804, 32'd0, "alias 804");

    // Carry status to cfg_clk
    $display("step 3: status");
    status_bits = 3'b101;
    repeat (16) @(posedge cfg_clk);
    read_check(12'h008, 32'h0000_000D, "STATUS idle, discarding, config valid");
    status_bits = 3'b010;
    repeat (16) @(posedge cfg_clk);
    read_check(12'h008, 32'h0000_000A, "STATUS framing error, config valid");
    status_bits = 3'b000;
    check_ages("steady state");

    // Reset cfg_clk alone with a write acknowledged and held
    $display("step 4: cfg_rst_n alone during a register access");
    write_register(12'h004, 32'h0000_1525);
    expect_copy(7'h25, 7'h15, ack_time, CONFIG_LATENCY_MAX, "limits before the reset");
    @(posedge cfg_clk);
    #(INPUT_DELAY);
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = 12'h004;
    cfg_wdata = 32'h0000_2A2B;
    @(posedge cfg_clk);
    #1;
    check(cfg_ack == 1'b1, "write acknowledged before the reset");
    pulse_cfg_reset(2 * CFG_PERIOD);
    wait_cfg_reset_end();
    @(posedge cfg_clk);
    #1;
    check(cfg_ack == 1'b1 && cfg_vertex_limit == 7'h2B && cfg_triangle_limit == 7'h2A, "held write performed again in the first cycle after the reset");
    @(posedge cfg_clk);
    #(INPUT_DELAY);
    cfg_req = 1'b0;
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    #1;
    check(cfg_ack == 1'b0, "cfg_ack falls after the request");
    read_check(12'h004, 32'h0000_2A2B, "CLUSTER_LIMITS after the repeated write");
    expect_copy(7'h2B, 7'h2A, ack_time, CONFIG_LATENCY_MAX, "repeated write on clk side");

    // Reset cfg_clk alone with a read in flight and the request withdrawn
    @(posedge cfg_clk);
    #(INPUT_DELAY);
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = 12'h000;
    cfg_rst_n = 1'b0;
    #(CFG_PERIOD);
    cfg_req = 1'b0;
    #(CFG_PERIOD);
    cfg_rst_n = 1'b1;
    wait_cfg_reset_end();
    repeat (3) @(posedge cfg_clk);
    #1;
    check(cfg_ack == 1'b0, "no access after the reset once the request is withdrawn");
    read_check(12'h004, 32'h0000_4040, "CLUSTER_LIMITS back at its reset value");
    expect_copy(7'd64, 7'd64, $time, CONFIG_LATENCY_MAX, "reset value on clk side");
    check(valid_drops == 0, "config_valid stayed high through cfg_rst_n");

    // Reset cfg_clk alone at random phases with a read of STATUS held
    $display("step 5: cfg_rst_n alone at random phases");
    worst = 0;
    ok = 1;
    quiet = 1;
    for (int i = 0; i < CFG_RESET_RUNS; i++) begin
      automatic logic [6:0] vertex = 7'(random_below(64));
      automatic logic [6:0] triangle = 7'(random_below(64));
      automatic longint pin_rise;
      write_register(12'h004, {17'd0, triangle, 1'b0, vertex});
      #(random_below(40000));
      fork
        pulse_cfg_reset(2 * CFG_PERIOD + int'(random_below(3 * CFG_PERIOD)));
        begin
          #(CFG_PERIOD);
          cfg_req = 1'b1;
          cfg_write = 1'b0;
          cfg_addr = 12'h008;
        end
      join
      pin_rise = rise_time;
      fork
        begin
          wait_cfg_reset_end();
          @(posedge cfg_clk);
          #1;
          if (cfg_ack !== 1'b1 || cfg_rdata !== 32'd0) begin
            ok = 0;
            $display("  first cycle after reset: cfg_ack %b, STATUS %h, run %0d", cfg_ack, cfg_rdata, i);
          end
          @(posedge cfg_clk);
          #(INPUT_DELAY);
          cfg_req = 1'b0;
        end
        begin
          while (cfg_config_valid !== 1'b0) begin
            @(posedge cfg_clk);
            #1;
          end
          while (!(cfg_config_valid && cfg_cluster_count != 0) && longint'($time) - pin_rise < 10 * SNAPSHOT_AFTER_CFG_RESET_MAX) begin
            @(posedge cfg_clk);
            #1;
          end
          if (longint'($time) - 1 - pin_rise > worst) begin
            worst = longint'($time) - 1 - pin_rise;
          end
        end
      join
      expect_copy(7'd64, 7'd64, pin_rise, SNAPSHOT_AFTER_CFG_RESET_MAX, "reset value on clk side");
    end
    quiet = 0;
    check(ok, $sformatf("%0d cfg resets: a held read of STATUS is performed in the first cycle after each and returns 0", CFG_RESET_RUNS));
    check(worst <= SNAPSHOT_AFTER_CFG_RESET_MAX, $sformatf("%0d cfg resets: first status snapshot %0d ps after cfg_rst_n rises (limit %0d)", CFG_RESET_RUNS, worst, SNAPSHOT_AFTER_CFG_RESET_MAX));
    check(valid_drops == 0, "config_valid stayed high through every cfg_rst_n");
    check_ages("after cfg resets");

    // Hold cfg_rst_n long and check that the first snapshot is fresh
    worst = 0;
    for (int i = 0; i < 10; i++) begin
      automatic logic [31:0] cycle;
      #(random_below(CFG_PERIOD));
      pulse_cfg_reset(100000 + int'(random_below(200000)));
      wait_cfg_reset_end();
      while (cfg_cluster_count == 0) begin
        @(posedge cfg_clk);
        #1;
      end
      cycle = core_cycle - cfg_cluster_count;
      if (longint'(cycle) * CLK_PERIOD > worst) begin
        worst = longint'(cycle) * CLK_PERIOD;
      end
      repeat (random_below(20)) @(posedge cfg_clk);
    end
    check(worst <= STATUS_AGE_MAX, $sformatf("10 long cfg resets: first snapshot after each at most %0d ps old (limit %0d)", worst, STATUS_AGE_MAX));

    // Reset clk alone during register accesses
    $display("step 6: rst_n alone during a register access");
    fork
      read_check(12'h000, ID_VALUE, "ID while rst_n is pulsed");
      begin
        #(INPUT_DELAY);
        pulse_core_reset(2 * CLK_PERIOD);
      end
    join
    write_register(12'h004, 32'h0000_3031);
    fork
      write_register(12'h004, 32'h0000_3132);
      begin
        #(INPUT_DELAY + 100);
        pulse_core_reset(3 * CLK_PERIOD);
      end
    join
    read_check(12'h004, 32'h0000_3132, "CLUSTER_LIMITS written across rst_n");
    expect_copy(7'h32, 7'h31, rise_time, CONFIG_VALID_MAX, "clk side after rst_n");

    // Write while clk is held in reset
    ok = 1;
    quiet = 1;
    for (int i = 0; i < 20; i++) begin
      automatic logic [6:0] vertex = 7'(random_below(64));
      automatic logic [6:0] triangle = 7'(random_below(64));
      automatic int width = 60000 + int'(random_below(240000));
      fork
        pulse_core_reset(width);
        begin
          #(width - 40000);
          write_register(12'h004, {17'd0, triangle, 1'b0, vertex});
        end
      join
      while (!config_valid) begin
        @(posedge clk);
        #1;
      end
      if (vertex_limit != vertex || triangle_limit != triangle) begin
        ok = 0;
        $display("  config_valid rose with %0d/%0d, written during reset %0d/%0d", vertex_limit, triangle_limit, vertex, triangle);
      end
    end
    quiet = 0;
    check(ok, "20 long clk resets: config_valid rises with the limits written during the reset");

    // Reset clk alone at random phases
    $display("step 7: rst_n alone at random phases");
    worst = 0;
    ok = 1;
    quiet = 1;
    for (int i = 0; i < CLK_RESET_RUNS; i++) begin
      automatic logic [6:0] vertex = 7'(random_below(64));
      automatic logic [6:0] triangle = 7'(random_below(64));
      write_register(12'h004, {17'd0, triangle, 1'b0, vertex});
      repeat (12) @(posedge cfg_clk);
      #(random_below(40000));
      pulse_core_reset(2 * CLK_PERIOD + int'(random_below(6 * CLK_PERIOD)));
      while (config_valid !== 1'b0) begin
        @(posedge clk);
        #1;
      end
      while (!config_valid && longint'($time) - rise_time < 10 * CONFIG_VALID_MAX) begin
        @(posedge clk);
        #1;
      end
      if (longint'($time) - 1 - rise_time > worst) begin
        worst = longint'($time) - 1 - rise_time;
      end
      if (!(vertex_limit == vertex && triangle_limit == triangle)) begin
        ok = 0;
        $display("  clk side holds %0d/%0d after rst_n, expected %0d/%0d", vertex_limit, triangle_limit, vertex, triangle);
      end
    end
    quiet = 0;
    check(ok && worst <= CONFIG_VALID_MAX, $sformatf("%0d clk resets: config_valid back with the current limits %0d ps after rst_n rises (limit %0d)", CLK_RESET_RUNS, worst, CONFIG_VALID_MAX));

    // Follow status through a clk reset
    repeat (20) @(posedge cfg_clk);
    pulse_core_reset(2 * CLK_PERIOD);
    while (!(cfg_cluster_count < 64) && longint'($time) - rise_time < 10 * SNAPSHOT_AFTER_RESET_MAX) begin
      @(posedge cfg_clk);
      #1;
    end
    check(longint'($time) - 1 - rise_time <= SNAPSHOT_AFTER_RESET_MAX, $sformatf("first snapshot after rst_n reaches cfg side %0d ps after rst_n rises (limit %0d)", longint'($time) - 1 - rise_time, SNAPSHOT_AFTER_RESET_MAX));
    repeat (16) @(posedge cfg_clk);
    read_check(12'h008, 32'h0000_0008, "STATUS config valid after rst_n");
    check_ages("after clk resets");

    // Summarize the monitors
    $display("step 8: monitors");
    check(port_errors == 0, $sformatf("cfg_ack followed cfg_req at all %0d cfg_clk edges and stayed low in reset", port_edges));
    check(reset_timing_errors == 0, $sformatf("internal resets applied at edge %0d of the pin fall and released at edge %0d of the pin rise, %0d pin changes", RESET_ASSERT_EDGE, RESET_RELEASE_EDGE, reset_pulses));
    check(short_resets == 0, "every internal reset lasted at least 3 cycles");
    check(copy_errors == 0, "clk side copy always a recent CLUSTER_LIMITS value, reset value in reset");
    check(snapshot_errors == 0, "cfg side status snapshot never torn");
    check(stability_errors == 0 && config_captures > 0 && status_captures > 0, $sformatf("held data stable around %0d configuration and %0d status captures", config_captures, status_captures));
    for (int reset = 0; reset < 2; reset++) begin
      automatic string domain = (reset == 0) ? "clk" : "cfg_clk";
      $display("  %s reset met configuration phases %0d %0d %0d %0d and status phases %0d %0d %0d %0d (request, acknowledge as the reset domain sees them = 00 01 10 11)",
               domain,
               config_phase_hits[reset][0], config_phase_hits[reset][1], config_phase_hits[reset][2], config_phase_hits[reset][3],
               status_phase_hits[reset][0], status_phase_hits[reset][1], status_phase_hits[reset][2], status_phase_hits[reset][3]);
      for (int phase = 0; phase < 4; phase++) begin
        check(config_phase_hits[reset][phase] > 0 && status_phase_hits[reset][phase] > 0, $sformatf("%s reset met both handshakes in phase %02b", domain, 2'(phase)));
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "regs_tb failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "regs_tb timed out");
  end

endmodule
