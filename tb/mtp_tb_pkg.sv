// mtp testbench package

package mtp_tb_pkg;

  // Case files
  localparam string CASE_FOLDER = "tests/cases";
  localparam int MAX_INPUT_BEATS = 16384;
  localparam int MAX_OUTPUT_BEATS = 16384;
  localparam int INPUT_LINE_BITS = 268;
  localparam int OUTPUT_LINE_BITS = 516;

  // Record kinds
  localparam logic [1:0] KIND_DESCRIPTOR = 2'd0;
  localparam logic [1:0] KIND_BLOCK = 2'd1;
  localparam logic [1:0] KIND_LEVEL = 2'd2;
  localparam logic [1:0] KIND_END = 2'd3;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CLUSTER_LIMITS = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_CLUSTER_COUNT = 12'h00C;
  localparam logic [11:0] ADDRESS_TRIANGLE_COUNT = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4D545001;
  localparam logic [31:0] LIMITS_RESET = 32'h00004040;
  localparam logic [31:0] STATUS_IDLE = 32'h1;
  localparam logic [31:0] STATUS_FRAMING = 32'h2;
  localparam logic [31:0] STATUS_DISCARDING = 32'h4;
  localparam logic [31:0] STATUS_CONFIG_VALID = 32'h8;

  // Reset pulses, in cycles of the reset's own clock. A domain is in reset
  // from the 4th edge after its pin falls (the 5th if the synchronizer
  // resolves late) to the 6th edge after it rises. Its port outputs are low
  // from the edge that applies the reset, so the bench checks them from the
  // 6th edge after the fall. Power-up holds both resets for
  // RESET_POWER_UP_CYCLES of cfg_clk.
  localparam int RESET_LEAST_CYCLES = 5;
  localparam int RESET_LONG_CYCLES = 40;
  localparam int RESET_POWER_UP_CYCLES = 8;
  localparam int RESET_ENTRY_EDGES = 6;
  localparam int RESET_EXIT_EDGES = 6;

  // Count the edges of a reset pulse at each edge of its clock: since_fall
  // from the first edge that samples the pin low, since_rise from the first
  // that samples it high again. Both return to 0 once the pulse is over.
  function automatic void count_reset_edges(input logic reset_n, ref int since_fall, ref int since_rise);
    if (!reset_n) begin
      since_fall++;
      since_rise = 0;
    end else if (since_fall > 0) begin
      since_fall++;
      since_rise++;
      if (since_rise > RESET_EXIT_EDGES) begin
        since_fall = 0;
        since_rise = 0;
      end
    end
  endfunction

  // Whether the port outputs must be low at this edge
  function automatic bit in_reset(int since_fall, int since_rise);
    return since_fall >= RESET_ENTRY_EDGES && since_rise <= RESET_EXIT_EDGES;
  endfunction

  // Clock cycles allowed for a value to cross either way, several rounds of
  // the handshakes: a new CLUSTER_LIMITS value after it reads back, and a
  // fresh status snapshot after a core reset
  localparam int CROSSING_CYCLES = 200;

  // Time from the later rise of rst_n and cfg_rst_n until the core holds its
  // first configuration and s_axis_tready may rise, one clk edge later
  localparam real READY_AFTER_RESET_NS = 68.0;

  // Age of a status count at the cfg_clk edge that acknowledges its read,
  // from the clk edge of the event it counts. The count must hold every
  // event older than the largest age and no event younger than the least.
  localparam real STATUS_AGE_MAX_NS = 52.0;
  localparam real STATUS_AGE_MIN_NS = 12.0;

  // Status watch: cfg_clk cycles between reads at most, cycles to wait after
  // a reset before reading again, and the least number of reads in a run
  localparam int STATUS_READ_GAP_CYCLES = 4;
  localparam int STATUS_RESUME_CYCLES = 40;
  localparam int STATUS_READS_MIN = 4;

  // Quiet clock cycles after the last expected beat
  localparam int TRAILING_CYCLES = 200;

  // Largest figures over all runs
  localparam real LEVEL3_BLOCK_CYCLES_MAX = 12.0;
  localparam real SMALL_TRIANGLE_CYCLES_MAX = 4.0;
  localparam real ALTERNATING_PAIR_CYCLES_MAX = 16.0;

  // Output ready patterns
  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_PHASE_SWEEP
  } ready_mode_t;

  // Error count, shared by every part of the bench
  int error_count = 0;
  localparam int ERROR_PRINT_LIMIT = 20;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT) begin
      $display("ERROR at %0t ps: %s", $time, message);
    end else if (error_count == ERROR_PRINT_LIMIT + 1) begin
      $display("ERROR at %0t ps: more errors follow, not printed", $time);
    end
  endfunction

  function automatic void report(string message);
    $display("[%0t ps] %s", $time, message);
  endfunction

  // Pseudo-random numbers of the bench's own, so that a run repeats exactly
  // whatever the simulator's seed.
  function automatic logic [31:0] next_random(ref logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_below(ref logic [31:0] state, input int limit);
    logic [31:0] value;
    value = next_random(state);
    return int'(value % limit);
  endfunction

endpackage
