// Configuration crossing to clk

module config_crossing (
  input  logic       cfg_clk,
  input  logic       cfg_rst_n,
  input  logic [6:0] cfg_vertex_limit,
  input  logic [6:0] cfg_triangle_limit,

  input  logic       clk,
  input  logic       rst_n,
  output logic [6:0] vertex_limit,
  output logic [6:0] triangle_limit,
  output logic       config_valid
);

  localparam logic [6:0] LIMIT_MAX = 7'd64;

  logic       request;
  logic       request_sync;
  logic       acknowledge;
  logic       acknowledge_sync;
  logic       start;
  logic       capture;
  logic       primed;
  logic [6:0] clamped_vertex_limit;
  logic [6:0] clamped_triangle_limit;
  logic [6:0] held_vertex_limit;
  logic [6:0] held_triangle_limit;

  // Clamp limits to the cluster size
  assign clamped_vertex_limit = (cfg_vertex_limit > LIMIT_MAX) ? LIMIT_MAX : cfg_vertex_limit;
  assign clamped_triangle_limit = (cfg_triangle_limit > LIMIT_MAX) ? LIMIT_MAX : cfg_triangle_limit;

  // Start a transfer once the last one is released
  assign start = !request && !acknowledge_sync;

  // Drive the request. Unlike the status crossing, this side needs no wait
  // after its reset, because the reset lasts at least three cfg_clk cycles
  // and a cut request leaves the clk synchronizer well within that.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
    end
    else if (start) begin
      request <= 1'b1;
    end
    else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // Load the held copy as the request rises
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_n && start) begin
      held_vertex_limit <= clamped_vertex_limit;
      held_triangle_limit <= clamped_triangle_limit;
    end
  end

  sync_cell u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Capture on the first cycle of a request
  assign capture = request_sync && !acknowledge;

  // Follow the request with the acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end
    else begin
      acknowledge <= request_sync;
    end
  end

  // Drop the first transfer after reset, since its copy can date from
  // before the reset and miss a write made while clk was held in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primed <= 1'b0;
    end
    else if (capture) begin
      primed <= 1'b1;
    end
  end

  // Take the copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vertex_limit <= LIMIT_MAX;
      triangle_limit <= LIMIT_MAX;
      config_valid <= 1'b0;
    end
    else if (capture && primed) begin
      vertex_limit <= held_vertex_limit;
      triangle_limit <= held_triangle_limit;
      config_valid <= 1'b1;
    end
  end

  sync_cell u_acknowledge_sync (
    .clk (cfg_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

endmodule
