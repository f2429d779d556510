// Triangle assembler

module triangle_assembler #(
  parameter int LANE_LATENCY = 5
) (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             advance,
  input  logic             scan_en,

  input  logic             issue_valid,
  input  logic             issue_end,
  input  logic [3:0]       issue_group,
  input  logic [1:0]       issue_nb_log,
  input  logic [2:0]       issue_decimate,

  input  logic [5:0]       unit_vertex_base,

  output logic [7:0]       triangle_valid,
  output logic [7:0][17:0] triangle_slots
);

  localparam int DELAY = LANE_LATENCY - 2;

  function automatic int vertex_number(int nb, int i, int j);
    return j * (nb + 1) - j * (j - 1) / 2 + i;
  endfunction

  // Number of the vertex that local vertex (i, j) is merged into
  function automatic int merged_number(int nb, int decimate, int i, int j);
    if (decimate[0] && j == 0 && i % 2 == 1) begin
      return vertex_number(nb, i - 1, 0);
    end
    if (decimate[1] && i + j == nb && j % 2 == 1) begin
      return vertex_number(nb, i + 1, j - 1);
    end
    if (decimate[2] && i == 0 && j % 2 == 1) begin
      return vertex_number(nb, 0, j + 1);
    end
    return vertex_number(nb, i, j);
  endfunction

  // Eight surviving triangles of one group, 19 bits each: valid, then the
  // ranks of the third, second and first vertex
  function automatic logic [151:0] triangle_row(int nb_log, int decimate, int group);
    int nb;
    int edges;
    int count;
    int survivors;
    int rank [45];
    int corner_i [3];
    int corner_j [3];
    int corner [3];
    logic [151:0] row;
    nb = 1 << nb_log;
    edges = (nb == 1) ? 0 : decimate;
    row = '0;

    // Rank the surviving vertices in local order
    survivors = 0;
    for (int j = 0; j <= nb; j++) begin
      for (int i = 0; i <= nb - j; i++) begin
        rank[vertex_number(nb, i, j)] = survivors;
        if (merged_number(nb, edges, i, j) == vertex_number(nb, i, j)) begin
          survivors = survivors + 1;
        end
      end
    end

    // Walk the fine triangles and keep the non-degenerate ones
    count = 0;
    for (int j = 0; j < nb; j++) begin
      for (int i = 0; i < nb - j; i++) begin
        for (int kind = 0; kind < 2; kind++) begin
          if (kind == 0 || i <= nb - 2 - j) begin
            corner_i[0] = (kind == 0) ? i : i + 1;
            corner_j[0] = j;
            corner_i[1] = i + 1;
            corner_j[1] = (kind == 0) ? j : j + 1;
            corner_i[2] = i;
            corner_j[2] = j + 1;
            for (int c = 0; c < 3; c++) begin
              corner[c] = merged_number(nb, edges, corner_i[c], corner_j[c]);
            end
            if (corner[0] != corner[1] && corner[1] != corner[2] && corner[0] != corner[2]) begin
              if (count / 8 == group) begin
                row[19 * (count % 8) +: 19] = {1'b1, 6'(rank[corner[2]]), 6'(rank[corner[1]]), 6'(rank[corner[0]])};
              end
              count = count + 1;
            end
          end
        end
      end
    end
    return row;
  endfunction

  if (LANE_LATENCY < 5) begin : g_check
    $error("triangle_assembler needs LANE_LATENCY of at least 5");
  end

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Select the table row
  logic       group_needed;
  logic       select_valid [DELAY];
  logic [7:0] select_address [DELAY];
  logic [5:0] select_base [DELAY-2];

  always_comb begin
    case (issue_nb_log)
      2'd3:    group_needed = (issue_group < 4'd8);
      2'd2:    group_needed = (issue_group < 4'd2);
      default: group_needed = (issue_group == 4'd0);
    endcase
  end

  // Hold the row address until two stages before the output. The vertex base
  // comes from the packer at stage I+2.
  always_ff @(posedge stage_clk) begin
    if (core_reset) begin
      for (int stage = 0; stage < DELAY; stage++) begin
        select_valid[stage] <= 1'b0;
      end
    end else begin
      select_valid[0] <= issue_valid && !issue_end && group_needed;
      for (int stage = 1; stage < DELAY; stage++) begin
        select_valid[stage] <= select_valid[stage-1];
      end
    end
    select_address[0] <= {issue_nb_log, issue_decimate, issue_group[2:0]};
    for (int stage = 1; stage < DELAY; stage++) begin
      select_address[stage] <= select_address[stage-1];
    end
    select_base[0] <= unit_vertex_base;
    for (int stage = 1; stage < DELAY - 2; stage++) begin
      select_base[stage] <= select_base[stage-1];
    end
  end

  // Read the triangle table
  logic [151:0] triangle_table [256];

  for (genvar entry = 0; entry < 256; entry++) begin : g_table
    assign triangle_table[entry] = triangle_row(entry / 64, (entry / 8) % 8, entry % 8);
  end

  logic         rank_valid;
  logic [151:0] rank_row;
  logic [5:0]   rank_base;

  always_ff @(posedge stage_clk) begin
    if (core_reset) begin
      rank_valid <= 1'b0;
    end else begin
      rank_valid <= select_valid[DELAY-1];
    end
    rank_row <= triangle_table[select_address[DELAY-1]];
    rank_base <= select_base[DELAY-3];
  end

  // Add the unit's vertex base
  logic [7:0]   slot_valid;
  logic [143:0] slot_sums;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      slot_valid[m] = rank_valid && rank_row[19 * m + 18];
      for (int c = 0; c < 3; c++) begin
        slot_sums[18 * m + 6 * c +: 6] = rank_base + rank_row[19 * m + 6 * c +: 6];
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    if (core_reset) begin
      triangle_valid <= '0;
    end else begin
      triangle_valid <= slot_valid;
    end
    triangle_slots <= slot_sums;
  end

endmodule
