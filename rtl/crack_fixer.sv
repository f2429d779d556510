// Crack fixer

module crack_fixer #(
  parameter int LANES = 4,
  parameter int LANE_LATENCY = 5
) (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  advance,
  input  logic                  scan_en,

  input  logic                  issue_valid,
  input  logic                  issue_end,
  input  logic                  issue_first,
  input  logic [3:0]            issue_group,
  input  logic [LANES-1:0]      issue_lane_valid,
  input  logic [1:0]            issue_nb_log,
  input  logic [2:0]            issue_decimate,

  output logic [LANES-1:0]      survivor_valid,
  output logic [LANES-1:0][5:0] survivor_rank
);

  localparam int DELAY = LANE_LATENCY - 1;

  // Odd vertices of the three local edges, bit e for edge e
  function automatic logic [2:0] odd_edges(int nb_log, int k);
    int nb;
    int row_start;
    logic [2:0] flags;
    nb = 1 << nb_log;
    flags = 3'b000;
    row_start = 0;
    for (int j = 0; j <= nb; j++) begin
      if (k >= row_start && k <= row_start + nb - j) begin
        int i;
        i = k - row_start;
        flags[0] = (j == 0) && (i % 2 == 1);
        flags[1] = (i + j == nb) && (j % 2 == 1);
        flags[2] = (i == 0) && (j % 2 == 1);
      end
      row_start = row_start + nb + 1 - j;
    end
    return flags;
  endfunction

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Look up the edge flags of every lane's local vertex
  logic [LANES-1:0][2:0] lane_edges;
  logic [2:0]            decimate;

  assign decimate = (issue_nb_log == 2'd0) ? 3'b000 : issue_decimate;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_edges
    logic [2:0] edge_table [64];

    for (genvar entry = 0; entry < 64; entry++) begin : g_entry
      assign edge_table[entry] = odd_edges(entry / 16, (entry % 16) * LANES + lane);
    end

    assign lane_edges[lane] = edge_table[{issue_nb_log, issue_group}];
  end

  // Mark the survivors
  logic             mark_valid;
  logic             mark_first;
  logic [LANES-1:0] mark_survive;

  always_ff @(posedge stage_clk) begin
    if (core_reset) begin
      mark_valid <= 1'b0;
    end else begin
      mark_valid <= issue_valid && !issue_end;
    end
    mark_first <= issue_first;
    for (int lane = 0; lane < LANES; lane++) begin
      mark_survive[lane] <= issue_valid && !issue_end && issue_lane_valid[lane]
                            && ((lane_edges[lane] & decimate) == 3'b000);
    end
  end

  // Rank the survivors within the unit
  logic [5:0]            running;
  logic [5:0]            group_base;
  logic [LANES-1:0][5:0] lane_rank;
  logic [5:0]            group_total;

  assign group_base = mark_first ? 6'd0 : running;

  always_comb begin
    logic [5:0] count;
    count = 6'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rank[lane] = group_base + count;
      count = count + {5'd0, mark_survive[lane]};
    end
    group_total = group_base + count;
  end

  always_ff @(posedge stage_clk) begin
    if (core_reset) begin
      running <= 6'd0;
    end else if (mark_valid) begin
      running <= group_total;
    end
  end

  // Delay to the lane outputs
  logic [LANES-1:0]      delay_valid [DELAY];
  logic [LANES-1:0][5:0] delay_rank  [DELAY];

  always_ff @(posedge stage_clk) begin
    if (core_reset) begin
      for (int stage = 0; stage < DELAY; stage++) begin
        delay_valid[stage] <= '0;
      end
    end else begin
      delay_valid[0] <= mark_valid ? mark_survive : '0;
      for (int stage = 1; stage < DELAY; stage++) begin
        delay_valid[stage] <= delay_valid[stage-1];
      end
    end
    delay_rank[0] <= lane_rank;
    for (int stage = 1; stage < DELAY; stage++) begin
      delay_rank[stage] <= delay_rank[stage-1];
    end
  end

  assign survivor_valid = delay_valid[DELAY-1];
  assign survivor_rank  = delay_rank[DELAY-1];

endmodule
