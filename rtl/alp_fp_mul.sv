// ============================================================================
// alp_fp_mul.sv
// FP32 multiplier, two pipeline stages
// ============================================================================

module alp_fp_mul
  import alp_fp_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] product
);

  // --------------------------------------------------------------------------
  // Stage 1: Booth radix-4 partial products and carry-save tree
  // --------------------------------------------------------------------------

  localparam int DIGITS = 13;
  localparam int ROWS   = DIGITS;

  // Rows left after each level of 3:2 compressors
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = tree_levels();

  function automatic logic [4:0] trailing_zeros(logic [23:0] value);
    logic [4:0] count;
    count = 5'd24;
    for (int index = 23; index >= 0; index--) begin
      if (value[index]) begin
        count = 5'(index);
      end
    end
    return count;
  endfunction

  logic        zero_a;
  logic        zero_b;
  logic [23:0] multiplicand;
  logic [26:0] recoded;

  assign zero_a       = operand_a[30:23] == 8'd0;
  assign zero_b       = operand_b[30:23] == 8'd0;
  assign multiplicand = {1'b1, operand_a[22:0]};
  assign recoded      = {2'b00, 1'b1, operand_b[22:0], 1'b0};

  logic [47:0] partial [ROWS];

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      partial[row] = '0;
    end

    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [2:0]  window;
      logic        one;
      logic        two;
      logic        negative;
      logic [24:0] magnitude;
      logic [27:0] pattern;

      window    = recoded[2 * digit +: 3];
      one       = window[1] ^ window[0];
      two       = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
      negative  = window[2];
      magnitude = ({25{one}} & {1'b0, multiplicand}) | ({25{two}} & {multiplicand, 1'b0});

      // Sign extension folded into the row tops: {~s, s, s} on row 0 and
      // {1, ~s} on the others leave no constant to add
      if (digit == 0) begin
        pattern = {~negative, negative, negative, magnitude ^ {25{negative}}};
      end else begin
        pattern = {1'b0, 1'b1, ~negative, magnitude ^ {25{negative}}};
      end

      partial[digit] = partial[digit] | (48'(pattern) << (2 * digit));

      // The +1 of a negated row sits below the next row's first bit
      if (digit + 1 < DIGITS) begin
        partial[digit + 1] = partial[digit + 1] | (48'(negative) << (2 * digit));
      end
    end
  end

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [47:0] rows [ROWS];

    if (level == 0) begin : g_first
      assign rows = partial;
    end else begin : g_reduce
      localparam int IN_ROWS = rows_at(level - 1);
      localparam int GROUPS  = IN_ROWS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [47:0] x;
        logic [47:0] y;
        logic [47:0] z;

        assign x = g_level[level - 1].rows[3 * group];
        assign y = g_level[level - 1].rows[3 * group + 1];
        assign z = g_level[level - 1].rows[3 * group + 2];

        assign rows[2 * group]     = x ^ y ^ z;
        assign rows[2 * group + 1] = {(x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0]),
                                      1'b0};
      end

      for (genvar rest = 0; rest < IN_ROWS % 3; rest++) begin : g_pass
        assign rows[2 * GROUPS + rest] = g_level[level - 1].rows[3 * GROUPS + rest];
      end

      for (genvar spare = 2 * GROUPS + IN_ROWS % 3; spare < ROWS; spare++) begin : g_spare
        assign rows[spare] = '0;
      end
    end
  end

  // The product has as many trailing zeros as both significands together, so
  // the sticky bits below each guard position are known before the sum
  logic [5:0] product_zeros;
  logic [1:0] sticky_at;

  assign product_zeros = 6'(trailing_zeros(multiplicand)) + 6'(trailing_zeros({1'b1, operand_b[22:0]}));
  assign sticky_at[0]  = product_zeros < 6'd22;
  assign sticky_at[1]  = product_zeros < 6'd23;

  // An infinite operand overflows at every step and a NaN operand gives the
  // quiet NaN, but a zero operand wins over both
  logic infinite;
  logic nan;

  assign infinite = (operand_a[30:23] == 8'hFF) | (operand_b[30:23] == 8'hFF);
  assign nan      = ((operand_a[30:23] == 8'hFF) & (operand_a[22:0] != 23'd0))
                  | ((operand_b[30:23] == 8'hFF) & (operand_b[22:0] != 23'd0));

  // Exponent candidates for a normalization and rounding increment of 0, 1, 2
  logic [9:0] exponent_base;
  logic [2:0] overflow_at;
  logic [2:0] underflow_at;
  logic [7:0] field_at [3];

  always_comb begin
    exponent_base = 10'(operand_a[30:23]) + 10'(operand_b[30:23]) - 10'd127;
    for (int step = 0; step < 3; step++) begin
      logic [9:0] biased;
      biased             = exponent_base + 10'(step);
      overflow_at[step]  = infinite | (~biased[9] & (biased >= 10'd255));
      underflow_at[step] = biased[9] | (biased == 10'd0);
      field_at[step]     = biased[7:0];
    end
  end

  logic [47:0] sum_q;
  logic [47:0] carry_q;
  logic [1:0]  sticky_q;
  logic        sign_q;
  logic        zero_q;
  logic        nan_q;
  logic [2:0]  overflow_q;
  logic [2:0]  underflow_q;
  logic [7:0]  field_q [3];

  always_ff @(posedge clk) begin
    sum_q       <= g_level[LEVELS].rows[0];
    carry_q     <= g_level[LEVELS].rows[1];
    sticky_q    <= sticky_at;
    sign_q      <= operand_a[31] ^ operand_b[31];
    zero_q      <= zero_a | zero_b;
    nan_q       <= nan;
    overflow_q  <= overflow_at;
    underflow_q <= underflow_at;
    field_q     <= field_at;
  end

  // --------------------------------------------------------------------------
  // Stage 2: carry-propagate add, normalize, round
  // --------------------------------------------------------------------------

  logic [47:0] full;

  assign full = 48'(prefix_sum(64'(sum_q), 64'(carry_q), 1'b0));

  // Both normalizations are rounded in parallel and the leading bit picks
  // one, so that the increment does not wait for the select.
  logic [31:0] result_at [2];

  for (genvar shift = 0; shift < 2; shift++) begin : g_normalize
    localparam int LSB = 23 + shift;

    logic [22:0] fraction;
    logic        guard;
    logic        sticky;
    logic        round_up;
    logic [23:0] rounded;
    logic        overflow;
    logic        underflow;

    assign fraction = full[LSB +: 23];
    assign guard    = full[LSB - 1];
    assign sticky   = sticky_q[shift];
    assign round_up = guard & (sticky | fraction[0]);

    // A carry out of the fraction leaves it zero and bumps the exponent
    assign rounded = 24'(prefix_sum(64'(fraction), 64'd0, round_up));

    assign overflow  = rounded[23] ? overflow_q[shift + 1] : overflow_q[shift];
    assign underflow = rounded[23] ? underflow_q[shift + 1] : underflow_q[shift];

    always_comb begin
      if (zero_q) begin
        result_at[shift] = {sign_q, 31'd0};
      end else if (nan_q) begin
        result_at[shift] = QUIET_NAN;
      end else if (underflow) begin
        result_at[shift] = {sign_q, 31'd0};
      end else if (overflow) begin
        result_at[shift] = {sign_q, 8'hFF, 23'd0};
      end else begin
        result_at[shift] = {sign_q, rounded[23] ? field_q[shift + 1] : field_q[shift], rounded[22:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    product <= full[47] ? result_at[1] : result_at[0];
  end

endmodule
