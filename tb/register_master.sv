// Register port master

module register_master
  import mtp_tb_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic        cfg_req,
  input  logic        cfg_ack,
  output logic        cfg_write,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata
);

  localparam int ACK_TIMEOUT_CYCLES = 200;

  // The block answers each edge of the handshake at the next cfg_clk edge,
  // which the master sees one edge later
  localparam int ACK_CYCLES = 2;

  // Drive the port a little after the edge, as a flop would
  localparam real DRIVE_DELAY_NS = 0.2;

  int access_count = 0;
  realtime ack_time = 0.0;
  realtime ack_rise_time = 0.0;
  int edges_since_fall = 0;
  int edges_since_rise = 0;
  bit in_access = 0;

  initial begin
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
  end

  // One four-phase access, started at the next cfg_clk edge
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    bit settled;
    bit after_short_reset;
    read_data = '0;
    while (in_access) begin
      @(posedge cfg_clk);
    end
    in_access = 1'b1;
    @(posedge cfg_clk);
    #(DRIVE_DELAY_NS);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    settled = cfg_rst_n && edges_since_fall == 0;
    after_short_reset = cfg_rst_n && edges_since_fall > 0 && edges_since_fall < RESET_ENTRY_EDGES;

    // Wait for the acknowledge
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!cfg_ack && waited < ACK_TIMEOUT_CYCLES);
    if (!cfg_ack) begin
      report_error($sformatf("register access to 0x%03h got no cfg_ack in %0d cycles", address, ACK_TIMEOUT_CYCLES));
    end else if (settled && edges_since_fall == 0 && waited > ACK_CYCLES) begin
      report_error($sformatf("cfg_ack rose %0d cycles after cfg_req, more than %0d", waited, ACK_CYCLES));
    end else if (after_short_reset && edges_since_fall > 0 && edges_since_fall <= RESET_ENTRY_EDGES) begin
      report_error($sformatf("access to 0x%03h after cfg_rst_n rose was acknowledged before the register side entered reset",
                             address));
    end
    read_data = cfg_rdata;
    ack_time = ack_rise_time;
    #(DRIVE_DELAY_NS);
    cfg_req = 1'b0;

    // Wait for the acknowledge to fall
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack && waited < ACK_TIMEOUT_CYCLES);
    if (cfg_ack) begin
      report_error($sformatf("cfg_ack stayed high after the access to 0x%03h", address));
    end else if (settled && edges_since_fall == 0 && waited > ACK_CYCLES) begin
      report_error($sformatf("cfg_ack fell %0d cycles after cfg_req, more than %0d", waited, ACK_CYCLES));
    end
    access_count++;
    in_access = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    read(address, data);
    if (data !== wanted) begin
      report_error($sformatf("%s: read 0x%08h at 0x%03h, expected 0x%08h", what, data, address, wanted));
    end else begin
      report($sformatf("%s: 0x%08h at 0x%03h", what, data, address));
    end
  endtask

  // Note the edge that acknowledges each access
  always @(posedge cfg_ack) begin
    ack_rise_time = $realtime;
  end

  // Check the handshake: no acknowledge without a request, and none while
  // the register side is in reset
  always @(posedge cfg_clk) begin
    count_reset_edges(cfg_rst_n, edges_since_fall, edges_since_rise);
    if (in_reset(edges_since_fall, edges_since_rise)) begin
      if (cfg_ack) begin
        report_error("cfg_ack high while the register side is in reset");
      end
    end else if (cfg_rst_n && edges_since_fall == 0 && cfg_ack && !in_access) begin
      report_error("cfg_ack high with no access");
    end
  end

endmodule
