// Micro-triangle packer

module mtp #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [255:0] s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [511:0] m_axis_tdata,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata
);

  localparam int LANE_LATENCY = 5;

  // Resets and pipeline control
  logic                   core_rst_n;
  logic                   core_reset;
  logic                   cfg_reset_n;
  logic                   advance;
  logic                   stall_request;
  logic                   gather_clk;
  logic [LANES-1:0]       lane_clk;

  // Configuration and status
  logic [6:0]             cfg_vertex_limit;
  logic [6:0]             cfg_triangle_limit;
  logic [6:0]             vertex_limit;
  logic [6:0]             triangle_limit;
  logic                   config_valid;
  logic                   cfg_idle;
  logic                   cfg_framing_error;
  logic                   cfg_discarding;
  logic                   cfg_config_valid;
  logic [31:0]            cfg_cluster_count;
  logic [31:0]            cfg_triangle_count;
  logic                   idle;
  logic                   front_busy;
  logic                   back_busy;
  logic                   decoder_busy;
  logic                   setup_busy;
  logic                   gather_busy;
  logic                   framing_error;
  logic                   discarding;
  logic [31:0]            triangle_count;
  logic [31:0]            cluster_count;

  // Decoder to setup and gather
  logic [6:0]             slot_pointer;
  logic                   slot_ready;
  logic                   slot_end;
  logic                   slot_release;
  logic                   descriptor_read;
  logic [6:0]             levels_done;
  logic                   level_read;
  logic [7:0]             level_read_address;
  logic [7:0]             block_written;
  logic                   block_release;
  logic [1:0]             block_read;
  logic [1:0][7:0]        block_read_address;

  // Front RAM ports
  logic [1:0]             descriptor_ce;
  logic [1:0]             descriptor_we;
  logic [1:0][5:0]        descriptor_addr;
  logic [1:0][255:0]      descriptor_wdata;
  logic [1:0][255:0]      descriptor_rdata;
  logic [1:0]             block_ce;
  logic [1:0]             block_we;
  logic [1:0][7:0]        block_addr;
  logic [1:0][127:0]      block_wdata;
  logic [1:0][127:0]      block_rdata;
  logic                   level_ce;
  logic                   level_we;
  logic [7:0]             level_addr;
  logic [31:0]            level_wdata;
  logic [31:0]            level_rdata;

  // Setup to gather
  logic                   plan_valid;
  logic                   plan_end;
  logic [2:0]             plan_level;
  logic                   plan_taken;
  logic                   record_valid;
  logic                   record_end;
  logic [2:0]             record_level;
  logic [2:0]             record_decimate;
  logic [7:0]             record_index;
  logic [5:0][28:0]       record_origin;
  logic [5:0][33:0]       record_edge_i;
  logic [5:0][33:0]       record_edge_j;
  logic [5:0][33:0]       record_row_step;
  logic                   record_coming;
  logic                   record_taken;

  // Issue bundle (stage I)
  logic                   issue_valid;
  logic                   issue_end;
  logic                   issue_first;
  logic                   issue_last;
  logic [3:0]             issue_group;
  logic [LANES-1:0]       issue_lane_valid;
  logic [1:0]             issue_nb_log;
  logic [2:0]             issue_decimate;
  logic [7:0]             issue_base_index;
  logic [3:0]             issue_block;
  logic [2:0]             issue_base_level;

  // Lane operands and results
  logic [LANES-1:0][5:0]      lane_active;
  logic [LANES-1:0][5:0]      lane_start;
  logic [LANES-1:0][5:0][6:0] lane_select;
  logic [LANES-1:0][5:0]      lane_negate;
  logic [LANES-1:0][10:0] lane_displacement;
  logic [4:0][5:0][33:0]  step_vector;
  logic [LANES-1:0][63:0] lane_vertex;

  // Back half
  logic [LANES-1:0]       survivor_valid;
  logic [LANES-1:0][5:0]  survivor_rank;
  logic [5:0]             unit_vertex_base;
  logic [7:0]             triangle_valid;
  logic [7:0][17:0]       triangle_slots;
  logic                   stream_read_enable;
  logic                   stream_read_bank;
  logic [5:0]             stream_read_row;
  logic [6:0]             stream_rows_left;
  logic                   stream_busy;
  logic                   stream_handoff;
  logic                   stream_handoff_bank;
  logic [6:0]             stream_handoff_rows;
  logic                   vertex_ram0_ce;
  logic                   vertex_ram0_we;
  logic [5:0]             vertex_ram0_addr;
  logic [255:0]           vertex_ram0_wdata;
  logic [255:0]           vertex_ram0_rdata;
  logic                   vertex_ram1_ce;
  logic                   vertex_ram1_we;
  logic [5:0]             vertex_ram1_addr;
  logic [255:0]           vertex_ram1_wdata;
  logic [255:0]           vertex_ram1_rdata;
  logic                   index_ram0_ce;
  logic                   index_ram0_we;
  logic [5:0]             index_ram0_addr;
  logic [255:0]           index_ram0_wdata;
  logic [255:0]           index_ram0_rdata;
  logic                   index_ram1_ce;
  logic                   index_ram1_we;
  logic [5:0]             index_ram1_addr;
  logic [255:0]           index_ram1_wdata;
  logic [255:0]           index_ram1_rdata;

  assign scan_out = 16'h0000;

  // Synchronize the resets
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .rst_n_out (cfg_reset_n)
  );

  assign core_reset = !core_rst_n;

  // Advance every stage unless the packer asks to stall. The register is
  // forced high in reset, so that the gated stages see the reset.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      advance <= 1'b1;
    end
    else begin
      advance <= !stall_request;
    end
  end

  // Gate the stage clocks
  clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane_gate
    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[l])
    );
  end

  // Register port and crossings
  register_file u_register_file (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_reset_n),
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
    .cfg_rst_n          (cfg_reset_n),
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
    .idle               (idle),
    .framing_error      (framing_error),
    .discarding         (discarding),
    .config_valid       (config_valid),
    .cluster_count      (cluster_count),
    .triangle_count     (triangle_count),
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_reset_n),
    .cfg_idle           (cfg_idle),
    .cfg_framing_error  (cfg_framing_error),
    .cfg_discarding     (cfg_discarding),
    .cfg_config_valid   (cfg_config_valid),
    .cfg_cluster_count  (cfg_cluster_count),
    .cfg_triangle_count (cfg_triangle_count)
  );

  // Report idle when nothing accepted is still on its way out
  assign front_busy = decoder_busy || setup_busy || gather_busy;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      idle <= 1'b0;
    end
    else begin
      idle <= !front_busy && !back_busy;
    end
  end

  // Input side
  record_decoder u_record_decoder (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .config_valid       (config_valid),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .slot_pointer       (slot_pointer),
    .slot_ready         (slot_ready),
    .slot_end           (slot_end),
    .slot_release       (slot_release),
    .descriptor_read    (descriptor_read),
    .levels_done        (levels_done),
    .block_written      (block_written),
    .block_release      (block_release),
    .block_read         (block_read),
    .block_read_address (block_read_address),
    .level_read         (level_read),
    .level_read_address (level_read_address),
    .descriptor_ce      (descriptor_ce),
    .descriptor_we      (descriptor_we),
    .descriptor_addr    (descriptor_addr),
    .descriptor_wdata   (descriptor_wdata),
    .block_ce           (block_ce),
    .block_we           (block_we),
    .block_addr         (block_addr),
    .block_wdata        (block_wdata),
    .level_ce           (level_ce),
    .level_we           (level_we),
    .level_addr         (level_addr),
    .level_wdata        (level_wdata),
    .framing_error      (framing_error),
    .discarding         (discarding),
    .busy               (decoder_busy)
  );

  // Front memories
  sram_64x256 u_descriptor_ram0 (
    .clk   (clk),
    .ce    (descriptor_ce[0]),
    .we    (descriptor_we[0]),
    .addr  (descriptor_addr[0]),
    .wdata (descriptor_wdata[0]),
    .rdata (descriptor_rdata[0])
  );

  sram_64x256 u_descriptor_ram1 (
    .clk   (clk),
    .ce    (descriptor_ce[1]),
    .we    (descriptor_we[1]),
    .addr  (descriptor_addr[1]),
    .wdata (descriptor_wdata[1]),
    .rdata (descriptor_rdata[1])
  );

  sram_256x32 u_level_ram (
    .clk   (clk),
    .ce    (level_ce),
    .we    (level_we),
    .addr  (level_addr),
    .wdata (level_wdata),
    .rdata (level_rdata)
  );

  sram_256x128 u_block_ram0 (
    .clk   (clk),
    .ce    (block_ce[0]),
    .we    (block_we[0]),
    .addr  (block_addr[0]),
    .wdata (block_wdata[0]),
    .rdata (block_rdata[0])
  );

  sram_256x128 u_block_ram1 (
    .clk   (clk),
    .ce    (block_ce[1]),
    .we    (block_we[1]),
    .addr  (block_addr[1]),
    .wdata (block_wdata[1]),
    .rdata (block_rdata[1])
  );

  triangle_setup #(
    .LANES (LANES)
  ) u_triangle_setup (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .slot_pointer         (slot_pointer),
    .slot_ready           (slot_ready),
    .slot_end             (slot_end),
    .slot_release         (slot_release),
    .descriptor_read      (descriptor_read),
    .descriptor_read_data (descriptor_rdata),
    .level_read           (level_read),
    .level_read_address   (level_read_address),
    .level_read_data      (level_rdata),
    .levels_done          (levels_done),
    .plan_valid           (plan_valid),
    .plan_end             (plan_end),
    .plan_level           (plan_level),
    .plan_taken           (plan_taken),
    .record_valid         (record_valid),
    .record_end           (record_end),
    .record_level         (record_level),
    .record_decimate      (record_decimate),
    .record_index         (record_index),
    .record_origin        (record_origin),
    .record_edge_i        (record_edge_i),
    .record_edge_j        (record_edge_j),
    .record_row_step      (record_row_step),
    .record_coming        (record_coming),
    .record_taken         (record_taken),
    .triangle_count       (triangle_count),
    .busy                 (setup_busy)
  );

  block_gather #(
    .LANES (LANES)
  ) u_block_gather (
    .clk                 (clk),
    .stage_clk           (gather_clk),
    .core_reset          (core_reset),
    .advance             (advance),
    .scan_en             (scan_en),
    .plan_valid          (plan_valid),
    .plan_end            (plan_end),
    .plan_level          (plan_level),
    .plan_taken          (plan_taken),
    .record_valid        (record_valid),
    .record_end          (record_end),
    .record_level        (record_level),
    .record_decimate     (record_decimate),
    .record_index        (record_index),
    .record_origin       (record_origin),
    .record_edge_i       (record_edge_i),
    .record_edge_j       (record_edge_j),
    .record_row_step     (record_row_step),
    .record_coming       (record_coming),
    .record_taken        (record_taken),
    .block_written       (block_written),
    .block_read          (block_read),
    .block_read_address  (block_read_address),
    .block_read_data     (block_rdata),
    .block_release       (block_release),
    .issue_valid         (issue_valid),
    .issue_end           (issue_end),
    .issue_first         (issue_first),
    .issue_last          (issue_last),
    .issue_group         (issue_group),
    .issue_lane_valid    (issue_lane_valid),
    .issue_nb_log        (issue_nb_log),
    .issue_decimate      (issue_decimate),
    .issue_base_index    (issue_base_index),
    .issue_block         (issue_block),
    .issue_base_level    (issue_base_level),
    .lane_active         (lane_active),
    .lane_start          (lane_start),
    .lane_select         (lane_select),
    .lane_negate         (lane_negate),
    .lane_displacement   (lane_displacement),
    .step_vector         (step_vector),
    .busy                (gather_busy)
  );

  // Vertex lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    vertex_lane u_vertex_lane (
      .clk          (lane_clk[l]),
      .active       (lane_active[l]),
      .start        (lane_start[l]),
      .step_select  (lane_select[l]),
      .negate       (lane_negate[l]),
      .displacement (lane_displacement[l]),
      .step_vector  (step_vector),
      .vertex       (lane_vertex[l])
    );
  end

  // Back half
  crack_fixer #(
    .LANES        (LANES),
    .LANE_LATENCY (LANE_LATENCY)
  ) u_crack_fixer (
    .clk              (clk),
    .core_reset       (core_reset),
    .advance          (advance),
    .scan_en          (scan_en),
    .issue_valid      (issue_valid),
    .issue_end        (issue_end),
    .issue_first      (issue_first),
    .issue_group      (issue_group),
    .issue_lane_valid (issue_lane_valid),
    .issue_nb_log     (issue_nb_log),
    .issue_decimate   (issue_decimate),
    .survivor_valid   (survivor_valid),
    .survivor_rank    (survivor_rank)
  );

  triangle_assembler #(
    .LANE_LATENCY (LANE_LATENCY)
  ) u_triangle_assembler (
    .clk              (clk),
    .core_reset       (core_reset),
    .advance          (advance),
    .scan_en          (scan_en),
    .issue_valid      (issue_valid),
    .issue_end        (issue_end),
    .issue_group      (issue_group),
    .issue_nb_log     (issue_nb_log),
    .issue_decimate   (issue_decimate),
    .unit_vertex_base (unit_vertex_base),
    .triangle_valid   (triangle_valid),
    .triangle_slots   (triangle_slots)
  );

  cluster_packer #(
    .LANES        (LANES),
    .LANE_LATENCY (LANE_LATENCY)
  ) u_cluster_packer (
    .clk                 (clk),
    .core_reset          (core_reset),
    .advance             (advance),
    .scan_en             (scan_en),
    .vertex_limit        (vertex_limit),
    .triangle_limit      (triangle_limit),
    .issue_valid         (issue_valid),
    .issue_end           (issue_end),
    .issue_first         (issue_first),
    .issue_nb_log        (issue_nb_log),
    .issue_decimate      (issue_decimate),
    .issue_base_index    (issue_base_index),
    .issue_block         (issue_block),
    .issue_base_level    (issue_base_level),
    .unit_vertex_base    (unit_vertex_base),
    .survivor_valid      (survivor_valid),
    .survivor_rank       (survivor_rank),
    .triangle_valid      (triangle_valid),
    .triangle_slots      (triangle_slots),
    .lane_vertex         (lane_vertex),
    .stall_request       (stall_request),
    .back_busy           (back_busy),
    .stream_read_enable  (stream_read_enable),
    .stream_read_bank    (stream_read_bank),
    .stream_read_row     (stream_read_row),
    .stream_rows_left    (stream_rows_left),
    .stream_busy         (stream_busy),
    .stream_handoff      (stream_handoff),
    .stream_handoff_bank (stream_handoff_bank),
    .stream_handoff_rows (stream_handoff_rows),
    .vertex_ram0_ce      (vertex_ram0_ce),
    .vertex_ram0_we      (vertex_ram0_we),
    .vertex_ram0_addr    (vertex_ram0_addr),
    .vertex_ram0_wdata   (vertex_ram0_wdata),
    .vertex_ram1_ce      (vertex_ram1_ce),
    .vertex_ram1_we      (vertex_ram1_we),
    .vertex_ram1_addr    (vertex_ram1_addr),
    .vertex_ram1_wdata   (vertex_ram1_wdata),
    .index_ram0_ce       (index_ram0_ce),
    .index_ram0_we       (index_ram0_we),
    .index_ram0_addr     (index_ram0_addr),
    .index_ram0_wdata    (index_ram0_wdata),
    .index_ram1_ce       (index_ram1_ce),
    .index_ram1_we       (index_ram1_we),
    .index_ram1_addr     (index_ram1_addr),
    .index_ram1_wdata    (index_ram1_wdata)
  );

  cluster_streamer u_cluster_streamer (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .stream_handoff      (stream_handoff),
    .stream_handoff_bank (stream_handoff_bank),
    .stream_handoff_rows (stream_handoff_rows),
    .stream_read_enable  (stream_read_enable),
    .stream_read_bank    (stream_read_bank),
    .stream_read_row     (stream_read_row),
    .stream_rows_left    (stream_rows_left),
    .stream_busy         (stream_busy),
    .vertex_ram0_rdata   (vertex_ram0_rdata),
    .vertex_ram1_rdata   (vertex_ram1_rdata),
    .index_ram0_rdata    (index_ram0_rdata),
    .index_ram1_rdata    (index_ram1_rdata),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tuser        (m_axis_tuser),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready),
    .cluster_count       (cluster_count)
  );

  // Back memories
  sram_64x256 u_vertex_ram0 (
    .clk   (clk),
    .ce    (vertex_ram0_ce),
    .we    (vertex_ram0_we),
    .addr  (vertex_ram0_addr),
    .wdata (vertex_ram0_wdata),
    .rdata (vertex_ram0_rdata)
  );

  sram_64x256 u_vertex_ram1 (
    .clk   (clk),
    .ce    (vertex_ram1_ce),
    .we    (vertex_ram1_we),
    .addr  (vertex_ram1_addr),
    .wdata (vertex_ram1_wdata),
    .rdata (vertex_ram1_rdata)
  );

  sram_64x256 u_index_ram0 (
    .clk   (clk),
    .ce    (index_ram0_ce),
    .we    (index_ram0_we),
    .addr  (index_ram0_addr),
    .wdata (index_ram0_wdata),
    .rdata (index_ram0_rdata)
  );

  sram_64x256 u_index_ram1 (
    .clk   (clk),
    .ce    (index_ram1_ce),
    .we    (index_ram1_we),
    .addr  (index_ram1_addr),
    .wdata (index_ram1_wdata),
    .rdata (index_ram1_rdata)
  );

endmodule
