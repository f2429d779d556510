// Vertex lane

module vertex_lane (
  input  logic                  clk,
  input  logic                  start,
  input  logic [6:0]            step_select,
  input  logic                  negate,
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
  logic [DIGITS-1:0]       digit_one;
  logic [DIGITS-1:0]       digit_two;
  logic [DIGITS-1:0]       digit_negative;

  // Step position and direction (I+1)
  for (genvar n = 0; n < 6; n++) begin : coordinate
    logic [33:0] augend;
    logic [33:0] addend;
    logic [33:0] operand;
    logic [33:0] total;

    assign augend = start ? step_vector[0][n] : total;

    assign addend = ({34{step_select[0]}} & step_vector[0][n])
                  | ({34{step_select[1]}} & step_vector[1][n])
                  | ({34{step_select[2]}} & step_vector[2][n])
                  | ({34{step_select[3]}} & step_vector[3][n])
                  | ({34{step_select[4]}} & step_vector[4][n])
                  | ({34{step_select[5]}} & {step_vector[1][n][32:0], 1'b0})
                  | ({34{step_select[6]}} & {step_vector[1][n][31:0], 2'b00});

    // Subtract by inverting and carrying in for inverted blocks
    assign operand = addend ^ {34{negate}};

    always_ff @(posedge clk) begin
      total <= augend + operand + 34'(negate);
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

    always_ff @(posedge clk) begin
      digit_one[t] <= middle ^ low;
      digit_two[t] <= (high && !middle && !low) || (!high && middle && low);
      digit_negative[t] <= high;
    end
  end

  // Displace, round and saturate each coordinate
  for (genvar n = 0; n < 3; n++) begin : axis
    logic [33:0]                 position;
    logic [33:0]                 direction;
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
