// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic       synced_n;
  logic [1:0] stretch;

  sync_cell u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (synced_n)
  );

  // Hold the reset two cycles past the synchronizer
  always_ff @(posedge clk) begin
    if (!synced_n) begin
      stretch <= 2'b00;
      rst_n_out <= 1'b0;
    end
    else begin
      stretch <= {stretch[0], 1'b1};
      rst_n_out <= stretch[1];
    end
  end

endmodule
