// Register file

module register_file (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  // Register port
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Configuration
  output logic [6:0]  vertex_limit,
  output logic [6:0]  triangle_limit,

  // Status snapshot
  input  logic        idle,
  input  logic        framing_error,
  input  logic        discarding,
  input  logic        config_valid,
  input  logic [31:0] cluster_count,
  input  logic [31:0] triangle_count
);

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CLUSTER_LIMITS_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] CLUSTER_COUNT_ADDRESS = 12'h00C;
  localparam logic [11:0] TRIANGLE_COUNT_ADDRESS = 12'h010;

  localparam logic [31:0] ID_VALUE = 32'h4D54_5001;
  localparam logic [6:0] LIMIT_RESET = 7'd64;

  logic        access;
  logic [31:0] read_data;

  // Accept a request while the acknowledge is low
  assign access = cfg_req && !cfg_ack;

  // Acknowledge follows the request one cycle later
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_ack <= 1'b0;
    end
    else begin
      cfg_ack <= cfg_req;
    end
  end

  // Write CLUSTER_LIMITS
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      vertex_limit <= LIMIT_RESET;
      triangle_limit <= LIMIT_RESET;
    end
    else if (access && cfg_write && cfg_addr == CLUSTER_LIMITS_ADDRESS) begin
      vertex_limit <= cfg_wdata[6:0];
      triangle_limit <= cfg_wdata[14:8];
    end
  end

  // Select read data
  always_comb begin
    case (cfg_addr)
      ID_ADDRESS: read_data = ID_VALUE;
      CLUSTER_LIMITS_ADDRESS: read_data = {17'd0, triangle_limit, 1'b0, vertex_limit};
      STATUS_ADDRESS: read_data = {28'd0, config_valid, discarding, framing_error, idle};
      CLUSTER_COUNT_ADDRESS: read_data = cluster_count;
      TRIANGLE_COUNT_ADDRESS: read_data = triangle_count;
      default: read_data = 32'd0;
    endcase
  end

  // Register read data
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_rdata <= 32'd0;
    end
    else if (access && !cfg_write) begin
      cfg_rdata <= read_data;
    end
  end

endmodule
