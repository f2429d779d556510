// Cluster streamer

module cluster_streamer (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         stream_handoff,
  input  logic         stream_handoff_bank,
  input  logic [6:0]   stream_handoff_rows,
  output logic         stream_read_enable,
  output logic         stream_read_bank,
  output logic [5:0]   stream_read_row,
  output logic [6:0]   stream_rows_left,
  output logic         stream_busy,

  input  logic [255:0] vertex_ram0_rdata,
  input  logic [255:0] vertex_ram1_rdata,
  input  logic [255:0] index_ram0_rdata,
  input  logic [255:0] index_ram1_rdata,

  output logic [511:0] m_axis_tdata,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  output logic [31:0]  cluster_count
);

  typedef struct packed {
    logic [1:0]   user;
    logic         last;
    logic [511:0] data;
  } beat_t;

  // Read the bank's rows in order. The output register and one spare
  // register form the two-entry buffer, and a read is issued only when one of
  // them is reserved for its data, counting the beat that leaves now.
  logic       bank;
  logic [5:0] next_row;
  logic [6:0] rows_left;
  logic       in_flight;
  logic       flight_bank;
  logic       out_valid;
  logic       spare_valid;
  logic       leaving;
  logic       room;

  assign leaving = out_valid && m_axis_tready;
  assign room = ({1'b0, out_valid} + {1'b0, spare_valid} + {1'b0, in_flight}) <= {1'b0, leaving} + 2'd1;
  assign stream_read_enable = room && (rows_left != 7'd0 || stream_handoff);
  assign stream_read_bank = stream_handoff ? stream_handoff_bank : bank;
  assign stream_read_row = stream_handoff ? 6'd0 : next_row;
  assign stream_rows_left = rows_left;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bank <= 1'b1;
      next_row <= 6'd0;
      rows_left <= 7'd0;
      in_flight <= 1'b0;
      flight_bank <= 1'b0;
    end else begin
      if (stream_handoff) begin
        bank <= stream_handoff_bank;
        next_row <= stream_read_enable ? 6'd1 : 6'd0;
        rows_left <= stream_handoff_rows - {6'd0, stream_read_enable};
      end else if (stream_read_enable) begin
        next_row <= next_row + 6'd1;
        rows_left <= rows_left - 7'd1;
      end
      in_flight <= stream_read_enable;
      flight_bank <= stream_read_bank;
    end
  end

  // Format the arriving row as a beat. The header row carries the cluster's
  // size in its top bits, which are cleared here.
  logic [255:0] vertex_data;
  logic [255:0] index_data;
  logic [3:0]   cluster_row;
  logic [4:0]   cluster_rows;
  logic [4:0]   cluster_vertex_rows;
  logic [3:0]   cluster_index_rows;
  logic         cluster_finish;
  beat_t        arriving;

  assign vertex_data = flight_bank ? vertex_ram1_rdata : vertex_ram0_rdata;
  assign index_data = flight_bank ? index_ram1_rdata : index_ram0_rdata;

  always_comb begin
    if (cluster_row == 4'd0) begin
      arriving.data = {192'd0, index_data[63:0], vertex_data};
      arriving.user = {index_data[255], 1'b1};
      arriving.last = index_data[254:250] == 5'd1;
    end else begin
      arriving.data[255:0] = ({1'b0, cluster_row} < cluster_vertex_rows) ? vertex_data : 256'd0;
      arriving.data[511:256] = (cluster_row <= cluster_index_rows) ? index_data : 256'd0;
      arriving.user = {cluster_finish, 1'b0};
      arriving.last = {1'b0, cluster_row} == cluster_rows - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cluster_row <= 4'd0;
    end else if (in_flight) begin
      cluster_row <= arriving.last ? 4'd0 : cluster_row + 4'd1;
    end
    if (in_flight && cluster_row == 4'd0) begin
      cluster_rows <= index_data[254:250];
      cluster_vertex_rows <= index_data[249:245];
      cluster_index_rows <= index_data[244:241];
      cluster_finish <= index_data[255];
    end
  end

  // Send from the output register, with the spare register behind it. The
  // spare takes every arriving beat, so that only the output register's load
  // depends on m_axis_tready.
  beat_t        spare;
  beat_t        next_out;
  logic         out_free;
  logic         out_present;
  logic         out_load;
  logic         spare_clk;
  logic         out_data_clk;
  logic [511:0] out_data;
  logic [1:0]   out_user;
  logic         out_last;

  assign out_free = !out_valid || m_axis_tready;
  assign out_present = spare_valid || in_flight;
  assign out_load = out_free && out_present;
  assign next_out = spare_valid ? spare : arriving;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= spare_valid || in_flight;
      spare_valid <= spare_valid && in_flight;
    end else if (in_flight) begin
      spare_valid <= 1'b1;
    end
  end

  // Clock the wide registers only while a beat is at hand. The data bus then
  // holds its last beat while m_axis_tvalid is low, which the stream allows.
  // m_axis_tready stays on the data bus's load select, as before, and off the
  // gate's enable, whose setup at SS is about 30 ps longer than a register's.
  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (in_flight),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  clock_gate u_out_data_gate (
    .clk         (clk),
    .enable      (out_present),
    .test_enable (scan_en),
    .gated_clk   (out_data_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= arriving;
  end

  always_ff @(posedge out_data_clk) begin
    if (out_free) begin
      out_data <= next_out.data;
    end
  end

  // Load tuser and tlast only with a beat, and clear them in reset, so that
  // they are never unknown while m_axis_tvalid is low
  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_user <= 2'd0;
      out_last <= 1'b0;
    end else if (out_load) begin
      out_user <= next_out.user;
      out_last <= next_out.last;
    end
  end

  assign m_axis_tdata = out_data;
  assign m_axis_tuser = out_user;
  assign m_axis_tlast = out_last;
  assign m_axis_tvalid = out_valid;

  // Count the clusters sent. The last beat's handshake is registered first to
  // keep m_axis_tready off the counter's carry chain.
  logic sent;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sent <= 1'b0;
      cluster_count <= 32'd0;
    end else begin
      sent <= out_valid && m_axis_tready && out_last;
      cluster_count <= cluster_count + {31'd0, sent};
    end
  end

  assign stream_busy = out_valid || spare_valid || in_flight || rows_left != 7'd0 || sent;

endmodule
