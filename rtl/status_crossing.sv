// Status crossing to cfg_clk

module status_crossing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        idle,
  input  logic        framing_error,
  input  logic        discarding,
  input  logic        config_valid,
  input  logic [31:0] cluster_count,
  input  logic [31:0] triangle_count,

  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic        cfg_idle,
  output logic        cfg_framing_error,
  output logic        cfg_discarding,
  output logic        cfg_config_valid,
  output logic [31:0] cfg_cluster_count,
  output logic [31:0] cfg_triangle_count
);

  localparam int STATUS_WIDTH = 68;

  logic                    request;
  logic                    request_sync;
  logic                    acknowledge;
  logic                    acknowledge_sync;
  logic [3:0]              restart_count;
  logic                    restart_done;
  logic                    start;
  logic                    capture;
  logic                    primed;
  logic [STATUS_WIDTH-1:0] held_status;
  logic [STATUS_WIDTH-1:0] captured_status;

  // Hold off the first request for 15 cycles after reset. A request cut
  // short by the reset can still be acted on in cfg_clk for up to three
  // cfg_clk cycles, and the held status must not change until then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_count <= 4'd0;
    end
    else if (!restart_done) begin
      restart_count <= restart_count + 4'd1;
    end
  end

  assign restart_done = &restart_count;

  // Start a transfer once the last one is released
  assign start = restart_done && !request && !acknowledge_sync;

  // Drive the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end
    else if (start) begin
      request <= 1'b1;
    end
    else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // Load the held snapshot as the request rises
  always_ff @(posedge clk) begin
    if (rst_n && start) begin
      held_status <= {idle, framing_error, discarding, config_valid, cluster_count, triangle_count};
    end
  end

  sync_cell u_request_sync (
    .clk (cfg_clk),
    .d   (request),
    .q   (request_sync)
  );

  // Capture on the first cycle of a request
  assign capture = request_sync && !acknowledge;

  // Follow the request with the acknowledge
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      acknowledge <= 1'b0;
    end
    else begin
      acknowledge <= request_sync;
    end
  end

  // Drop the first transfer after reset, since its snapshot can date from
  // before the reset.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      primed <= 1'b0;
    end
    else if (capture) begin
      primed <= 1'b1;
    end
  end

  // Take the snapshot
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      captured_status <= '0;
    end
    else if (capture && primed) begin
      captured_status <= held_status;
    end
  end

  sync_cell u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Unpack the snapshot
  assign cfg_idle = captured_status[67];
  assign cfg_framing_error = captured_status[66];
  assign cfg_discarding = captured_status[65];
  assign cfg_config_valid = captured_status[64];
  assign cfg_cluster_count = captured_status[63:32];
  assign cfg_triangle_count = captured_status[31:0];

endmodule
