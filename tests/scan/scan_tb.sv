// Scan shift harness

`timescale 1ns/10ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 8192;
  localparam int CHECKED_BITS = 256;
  localparam real HALF_PERIOD_NS = 5.0;
  localparam real SAMPLE_NS = 4.0;
  localparam int ERROR_PRINT_LIMIT = 20;

  // Both clocks run the 10 ns shift clock in phase
  logic clock = 1'b0;

  initial begin
    forever begin
      #(HALF_PERIOD_NS) clock = 1'b1;
      #(HALF_PERIOD_NS) clock = 1'b0;
    end
  end

  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         s_axis_tready;
  logic [511:0] m_axis_tdata;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  mtp dut (
    .clk           (clock),
    .cfg_clk       (clock),
    .rst_n         (1'b1),
    .cfg_rst_n     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (256'd0),
    .s_axis_tuser  (2'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .cfg_req       (1'b0),
    .cfg_ack       (cfg_ack),
    .cfg_write     (1'b0),
    .cfg_addr      (12'd0),
    .cfg_wdata     (32'd0),
    .cfg_rdata     (cfg_rdata)
  );

  // Chain lengths from the plusargs length0 to length15
  int length [CHAINS];
  int longest = 0;
  bit ready = 1'b1;

  initial begin
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        value = 0;
      end
      length[chain] = value;
      if (value < 1 || value > MAX_LENGTH) begin
        $display("SCAN ERROR: chain %0d has length %0d, not 1 to %0d", chain, value, MAX_LENGTH);
        ready = 1'b0;
      end
      if (value > longest) begin
        longest = value;
      end
    end
  end

  // Shift a different pseudo-random stream into every chain
  // A chain of n flops gives back the bit shifted in n edges earlier, inverted when n is odd,
  // because every SDFH passes its scan input on through QN.
  logic sent [CHAINS][MAX_LENGTH + CHECKED_BITS];
  logic [31:0] state [CHAINS];
  int checked [CHAINS];
  int error_count = 0;

  function automatic logic [31:0] next_state(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  initial begin
    int cycles;
    logic expected;
    logic seen;
    #1;
    if (!ready) begin
      $display("SCAN FAIL: chain lengths missing");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 * (chain + 1);
      checked[chain] = 0;
    end
    cycles = longest + CHECKED_BITS;
    $display("[%0.1f ns] shifting %0d cycles, longest chain %0d flops", $realtime, cycles, longest);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Apply the next bit while the clock is low
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end

      // Compare each chain output once it holds a bit that was shifted in
      @(posedge clock);
      #(SAMPLE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= length[chain] && checked[chain] < CHECKED_BITS) begin
          expected = sent[chain][cycle + 1 - length[chain]] ^ length[chain][0];
          seen = scan_out[chain];
          checked[chain]++;
          if (seen !== expected) begin
            error_count++;
            if (error_count <= ERROR_PRINT_LIMIT) begin
              $display("SCAN ERROR chain %0d after edge %0d: scan_out %b, expected %b",
                       chain, cycle + 1, seen, expected);
            end
          end
        end
      end
      if ((cycle + 1) % 500 == 0) begin
        $display("[%0.1f ns] %0d edges, %0d errors", $realtime, cycle + 1, error_count);
      end
    end

    // Sum up each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked", chain, length[chain], checked[chain]);
      if (checked[chain] != CHECKED_BITS) begin
        error_count++;
      end
    end
    if (error_count == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
