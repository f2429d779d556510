// Vertex lane

module vertex_lane (
  input  logic                  clk,
  input  logic [5:0]            active,
  input  logic [5:0]            start,
  input  logic [5:0][6:0]       step_select,
  input  logic [5:0]            negate,
  input  logic [10:0]           displacement,
  input  logic [4:0][5:0][33:0] step_vector,
  output logic [63:0]           vertex
);

  localparam int DIGITS = 6;
  localparam int ROWS = DIGITS + 2;
  localparam int SUM_WIDTH = 46;

  // Cancels the inverted sign bits of the digit rows and the position row
  localparam logic [SUM_WIDTH-1:0] SIGN_CORRECTION = 46'h1AAC00000000;

  function automatic int level_rows(int count, int level);
    int rows_left;
    rows_left = count;
    for (int n = 0; n < level; n++) begin
      rows_left = rows_left - rows_left / 3;
    end
    return rows_left;
  endfunction

  function automatic int level_count(int count);
    int levels;
    levels = 0;
    while (level_rows(count, levels) > 2) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [5:0][33:0]        grid;
  logic [11:0]             multiplier;
  logic [DIGITS-1:0]       digit_one_next;
  logic [DIGITS-1:0]       digit_two_next;
  logic [DIGITS-1:0]       digit_negative_next;

  // Step position and direction (I+1)
  for (genvar n = 0; n < 6; n++) begin : coordinate
    logic [6:0]  pick;
    logic [33:0] augend;
    logic [33:0] addend;
    logic [33:0] operand;
    logic [33:0] total;

    assign pick = step_select[n] & {7{active[n]}};
    assign augend = (active[n] && start[n]) ? step_vector[0][n] : total;

    assign addend = ({34{pick[0]}} & step_vector[0][n])
                  | ({34{pick[1]}} & step_vector[1][n])
                  | ({34{pick[2]}} & step_vector[2][n])
                  | ({34{pick[3]}} & step_vector[3][n])
                  | ({34{pick[4]}} & step_vector[4][n])
                  | ({34{pick[5]}} & {step_vector[1][n][32:0], 1'b0})
                  | ({34{pick[6]}} & {step_vector[1][n][31:0], 2'b00});

    // Subtract by inverting and carrying in for inverted blocks. An idle
    // lane adds the negation of zero, which leaves its total as it is.
    assign operand = addend ^ {34{negate[n]}};

    always_ff @(posedge clk) begin
      total <= augend + operand + 34'(negate[n]);
    end

    assign grid[n] = total;
  end

  // Recode the displacement in radix-4 digits
  assign multiplier = {1'b0, displacement};

  for (genvar t = 0; t < DIGITS; t++) begin : recode
    logic high;
    logic middle;
    logic low;

    assign high = multiplier[2*t + 1];
    assign middle = multiplier[2*t];
    assign low = (t == 0) ? 1'b0 : multiplier[(t == 0) ? 0 : 2*t - 1];

    assign digit_one_next[t] = middle ^ low;
    assign digit_two_next[t] = (high && !middle && !low) || (!high && middle && low);
    assign digit_negative_next[t] = high;
  end

  // Displace, round and saturate each coordinate
  for (genvar n = 0; n < 3; n++) begin : axis
    logic [33:0]                 position;
    logic [33:0]                 direction;
    logic [DIGITS-1:0]           digit_one;
    logic [DIGITS-1:0]           digit_two;
    logic [DIGITS-1:0]           digit_negative;
    logic [ROWS-1:0][SUM_WIDTH-1:0] rows;
    logic [SUM_WIDTH-1:0]        partial_sum;
    logic [SUM_WIDTH-1:0]        partial_carry;
    logic [SUM_WIDTH-1:0]        sum;
    logic [23:0]                 upper;
    logic                        sticky;
    logic                        increment;
    logic [23:0]                 rounded;
    logic                        in_range;
    logic [20:0]                 clamped;
    logic [20:0]                 result;

    assign position = grid[n];
    assign direction = grid[n + 3];

    // Keep a copy of the digits per axis, so that each drives one row set
    (* keep *)
    always_ff @(posedge clk) begin
      digit_one <= digit_one_next;
      digit_two <= digit_two_next;
      digit_negative <= digit_negative_next;
    end

    // Form one row per digit with its sign bit inverted, and carry each
    // negation's one into a free bit of the next row
    for (genvar t = 0; t < DIGITS; t++) begin : partial
      logic [34:0] picked;
      logic [34:0] signed_row;
      logic [SUM_WIDTH-1:0] carry_in;

      assign picked = ({35{digit_one[t]}} & {direction[33], direction})
                    | ({35{digit_two[t]}} & {direction, 1'b0});
      assign signed_row = picked ^ {35{digit_negative[t]}};

      if (t == 0) begin : first
        assign carry_in = '0;
      end
      else begin : next
        assign carry_in = SUM_WIDTH'(digit_negative[t - 1]) << (2*t - 2);
      end

      assign rows[t] = (SUM_WIDTH'({~signed_row[34], signed_row[33:0]}) << (2*t)) | carry_in;
    end

    assign rows[DIGITS] = {1'b0, ~position[33], position[32:0], digit_negative[DIGITS - 1], 10'd0};
    assign rows[DIGITS + 1] = SIGN_CORRECTION;

    // Compress the rows to carry-save form (I+2)
    for (genvar lv = 0; lv <= LEVELS; lv++) begin : level
      localparam int COUNT = level_rows(ROWS, lv);

      logic [COUNT-1:0][SUM_WIDTH-1:0] pool;

      if (lv == 0) begin : first
        assign pool = rows;
      end
      else begin : reduce
        localparam int PREVIOUS = level_rows(ROWS, lv - 1);
        localparam int TRIPLES = PREVIOUS / 3;

        always_comb begin
          for (int g = 0; g < TRIPLES; g++) begin
            pool[2*g] = level[lv-1].pool[3*g] ^ level[lv-1].pool[3*g+1] ^ level[lv-1].pool[3*g+2];
            pool[2*g+1] = ((level[lv-1].pool[3*g] & level[lv-1].pool[3*g+1])
                         | (level[lv-1].pool[3*g] & level[lv-1].pool[3*g+2])
                         | (level[lv-1].pool[3*g+1] & level[lv-1].pool[3*g+2])) << 1;
          end
          for (int r = 3 * TRIPLES; r < PREVIOUS; r++) begin
            pool[r-TRIPLES] = level[lv-1].pool[r];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      partial_sum <= level[LEVELS].pool[0];
      partial_carry <= level[LEVELS].pool[1];
    end

    // Resolve the sum, keeping the bits below the half as one sticky bit (I+3)
    assign sum = partial_sum + partial_carry;

    always_ff @(posedge clk) begin
      upper <= sum[45:22];
      sticky <= |sum[21:0];
    end

    // Round to nearest, ties away from zero (I+4)
    assign increment = upper[0] && (!upper[23] || sticky);

    always_ff @(posedge clk) begin
      rounded <= {upper[23], upper[23:1]} + 24'(increment);
    end

    // Saturate to 21 bits (I+5)
    assign in_range = rounded[23:20] == 4'b0000 || rounded[23:20] == 4'b1111;
    assign clamped = in_range ? rounded[20:0] : rounded[23] ? 21'h100000 : 21'h0FFFFF;

    always_ff @(posedge clk) begin
      result <= clamped;
    end
  end

  assign vertex = {1'b0, axis[2].result, axis[1].result, axis[0].result};

endmodule
