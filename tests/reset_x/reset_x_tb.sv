// Four-state reset harness

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLOCK_LOW_NS = 0.455;
  localparam real CLOCK_HIGH_NS = 0.454;
  localparam real CLOCK_PERIOD_NS = CLOCK_LOW_NS + CLOCK_HIGH_NS;
  localparam real CFG_HALF_NS = 2.0;
  localparam real CFG_PERIOD_NS = 2.0 * CFG_HALF_NS;
  localparam int RESET_CYCLES = 5;
  localparam int SETTLE_CFG_CYCLES = 100;
  localparam int LEAST_CHECKED_EDGES = 1000;
  localparam int ERROR_PRINT_LIMIT = 20;

  // Clocks, cfg_clk at an odd phase against clk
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
      #(CFG_HALF_NS);
      cfg_clk = 1'b0;
      #(CFG_HALF_NS);
    end
  end

  // Block with every input at 0
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [15:0]  scan_out;
  logic         s_axis_tready;
  logic [511:0] m_axis_tdata;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  mtp dut (
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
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

  // Check the control outputs at every edge of either clock
  bit    checking = 1'b0;
  int    checked_edges = 0;
  int    error_count = 0;
  string phase = "power-up";

  task automatic report_unknown(string clock_name, string port, logic [15:0] value);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT) begin
      $display("RESET_X ERROR at %0.3f ns (%s edge, after %s): %s is %b", $realtime, clock_name, phase, port, value);
    end else if (error_count == ERROR_PRINT_LIMIT + 1) begin
      $display("RESET_X ERROR: more errors follow, not printed");
    end
  endtask

  task automatic check_outputs(string clock_name);
    if (!checking) begin
      return;
    end
    checked_edges++;
    if ($isunknown(s_axis_tready)) report_unknown(clock_name, "s_axis_tready", {15'd0, s_axis_tready});
    if ($isunknown(m_axis_tvalid)) report_unknown(clock_name, "m_axis_tvalid", {15'd0, m_axis_tvalid});
    if ($isunknown(m_axis_tuser)) report_unknown(clock_name, "m_axis_tuser", {14'd0, m_axis_tuser});
    if ($isunknown(m_axis_tlast)) report_unknown(clock_name, "m_axis_tlast", {15'd0, m_axis_tlast});
    if ($isunknown(cfg_ack)) report_unknown(clock_name, "cfg_ack", {15'd0, cfg_ack});
    if ($isunknown(scan_out)) report_unknown(clock_name, "scan_out", scan_out);
  endtask

  always @(posedge clk) begin
    check_outputs("clk");
  end

  always @(posedge cfg_clk) begin
    check_outputs("cfg_clk");
  end

  // Print the outputs once a reset has settled
  task automatic show_outputs();
    $display("[%0.3f ns] after %s: s_axis_tready %b, m_axis_tvalid %b, m_axis_tuser %b, m_axis_tlast %b, cfg_ack %b, scan_out %h",
             $realtime, phase, s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, cfg_ack, scan_out);
  endtask

  // Break the power-up reset on request, to see the check fail.
  // short_reset releases rst_n before the first clk edge, so the core is never
  // reset. x_valid holds the m_axis_tvalid flop at X until the core reset
  // ends, as if the reset did not reach it.
  string inject = "";

  initial begin
    void'($value$plusargs("inject=%s", inject));
    if (inject == "short_reset") begin
      $display("[%0.3f ns] injecting a short rst_n at power-up", $realtime);
      #0.2;
      rst_n = 1'b1;
    end else if (inject == "x_valid") begin
      $display("[%0.3f ns] injecting X into the m_axis_tvalid flop through the core reset", $realtime);
      force dut.u_cluster_streamer.out_valid = 1'bx;
      #1;
      @(negedge dut.core_reset);
      release dut.u_cluster_streamer.out_valid;
    end else if (inject != "") begin
      $display("RESET_X ERROR: unknown injection %s", inject);
      error_count++;
    end
  end

  initial begin
    $display("[%0.3f ns] both resets low, every flop and memory at X", $realtime);

    // Hold both resets for the least power-up width, five cfg_clk cycles
    #(RESET_CYCLES * CFG_PERIOD_NS);
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    checking = 1'b1;
    $display("[%0.3f ns] both resets released after %0d cfg_clk cycles", $realtime, RESET_CYCLES);
    repeat (SETTLE_CFG_CYCLES) @(posedge cfg_clk);
    show_outputs();

    // Pulse rst_n alone for five clk cycles
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    phase = "rst_n alone";
    $display("[%0.3f ns] rst_n low for %0d clk cycles", $realtime, RESET_CYCLES);
    #(RESET_CYCLES * CLOCK_PERIOD_NS);
    rst_n = 1'b1;
    repeat (SETTLE_CFG_CYCLES) @(posedge cfg_clk);
    show_outputs();

    // Pulse cfg_rst_n alone for five cfg_clk cycles
    @(posedge cfg_clk);
    #1.3;
    cfg_rst_n = 1'b0;
    phase = "cfg_rst_n alone";
    $display("[%0.3f ns] cfg_rst_n low for %0d cfg_clk cycles", $realtime, RESET_CYCLES);
    #(RESET_CYCLES * CFG_PERIOD_NS);
    cfg_rst_n = 1'b1;
    repeat (SETTLE_CFG_CYCLES) @(posedge cfg_clk);
    show_outputs();

    // Judge the run
    $display("%0d clock edges checked, %0d unknown outputs", checked_edges, error_count);
    if (checked_edges < LEAST_CHECKED_EDGES) begin
      $display("RESET_X FAIL: only %0d clock edges checked", checked_edges);
      $fatal(1);
    end
    if (error_count != 0) begin
      $display("RESET_X FAIL: %0d unknown outputs", error_count);
      $fatal(1);
    end
    $display("RESET_X PASS");
    $finish;
  end

endmodule
