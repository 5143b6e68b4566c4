// ============================================================================
// alp_fp_add.sv
// FP32 adder, three pipeline stages
// ============================================================================

module alp_fp_add
  import alp_fp_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] sum
);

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

  // Magnitude order by a tree of (greater, equal) pairs, most significant
  // half first
  function automatic logic greater(logic [30:0] left, logic [30:0] right);
    logic [31:0] above;
    logic [31:0] same;
    above = {1'b0, left & ~right};
    same  = {1'b1, ~(left ^ right)};
    for (int span = 1; span < 32; span = span * 2) begin
      for (int index = 0; index < 32; index = index + 2 * span) begin
        above[index] = above[index + span] | (same[index + span] & above[index]);
        same[index]  = same[index + span] & same[index];
      end
    end
    return above[0];
  endfunction

  function automatic logic [4:0] leading_zeros(logic [27:0] value);
    logic [4:0] count;
    count = 5'd28;
    for (int index = 0; index < 28; index++) begin
      if (value[index]) begin
        count = 5'(27 - index);
      end
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: order by magnitude, align the smaller operand
  // --------------------------------------------------------------------------

  logic        swap;
  logic [31:0] larger;
  logic [30:0] smaller;
  logic [7:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic [7:0]  shift;
  logic [1:0]  lost;
  logic        smaller_zero;
  logic [25:0] smaller_extended;
  logic [25:0] kept;
  logic        sticky;

  // Subnormal operands compare below every normal one, so the raw fields
  // order the magnitudes after flushing as well.
  assign swap    = greater(operand_b[30:0], operand_a[30:0]);
  assign larger  = swap ? operand_b : operand_a;
  assign smaller = swap ? operand_a[30:0] : operand_b[30:0];

  assign difference_ab = operand_a[30:23] - operand_b[30:23];
  assign difference_ba = operand_b[30:23] - operand_a[30:23];
  assign shift         = swap ? difference_ba : difference_ab;

  // A bit is lost below the round position when the shift passes the
  // trailing zeros of the significand and its two extension bits. Both
  // orders are tried beside the magnitude compare.
  assign lost[0] = (operand_b[30:23] != 8'd0)
                 & (difference_ab > 8'(trailing_zeros({1'b1, operand_b[22:0]})) + 8'd2);
  assign lost[1] = (operand_a[30:23] != 8'd0)
                 & (difference_ba > 8'(trailing_zeros({1'b1, operand_a[22:0]})) + 8'd2);

  assign smaller_zero     = smaller[30:23] == 8'd0;
  assign smaller_extended = smaller_zero ? 26'd0 : {1'b1, smaller[22:0], 2'b00};
  assign kept             = (shift >= 8'd26) ? 26'd0 : smaller_extended >> shift[4:0];

  assign sticky = lost[swap];

  // Operands with an exponent field of 255. A NaN operand, or two
  // infinities of opposite sign, give the quiet NaN; otherwise an infinite
  // operand gives that infinity.
  logic special_a;
  logic special_b;
  logic nan;
  logic infinite;
  logic infinite_sign;

  assign special_a     = operand_a[30:23] == 8'hFF;
  assign special_b     = operand_b[30:23] == 8'hFF;
  assign nan           = (special_a & (operand_a[22:0] != 23'd0))
                       | (special_b & (operand_b[22:0] != 23'd0))
                       | (special_a & special_b & (operand_a[31] ^ operand_b[31]));
  assign infinite      = special_a | special_b;
  assign infinite_sign = special_a ? operand_a[31] : operand_b[31];

  logic        larger_zero_q;
  logic [22:0] larger_fraction_q;
  logic [7:0]  exponent_q;
  logic        sign_q;
  logic        subtract_q;
  logic        zero_sign_q;
  logic [26:0] aligned_q;
  logic        nan_q;
  logic        infinite_q;
  logic        infinite_sign_q;

  always_ff @(posedge clk) begin
    nan_q             <= nan;
    infinite_q        <= infinite;
    infinite_sign_q   <= infinite_sign;
    larger_zero_q     <= larger[30:23] == 8'd0;
    larger_fraction_q <= larger[22:0];
    exponent_q        <= larger[30:23];
    sign_q            <= larger[31];
    subtract_q        <= operand_a[31] ^ operand_b[31];
    zero_sign_q       <= operand_a[31] & operand_b[31];
    aligned_q         <= {kept, sticky};
  end

  // --------------------------------------------------------------------------
  // Stage 2: add or subtract, count leading zeros
  // --------------------------------------------------------------------------

  logic [27:0] larger_extended;
  logic [27:0] total;

  assign larger_extended = larger_zero_q ? 28'd0 : {1'b0, 1'b1, larger_fraction_q, 3'b000};

  assign total = 28'(prefix_sum(64'(larger_extended), 64'({1'b0, aligned_q} ^ {28{subtract_q}}),
                                subtract_q));

  logic [27:0] total_q;
  logic [4:0]  leading_q;
  logic [7:0]  exponent_2q;
  logic        sign_2q;
  logic        zero_sign_2q;
  logic        nan_2q;
  logic        infinite_2q;
  logic        infinite_sign_2q;

  always_ff @(posedge clk) begin
    nan_2q           <= nan_q;
    infinite_2q      <= infinite_q;
    infinite_sign_2q <= infinite_sign_q;
    total_q      <= total;
    leading_q    <= leading_zeros(total);
    exponent_2q  <= exponent_q;
    sign_2q      <= sign_q;
    zero_sign_2q <= zero_sign_q;
  end

  // --------------------------------------------------------------------------
  // Stage 3: normalize, round, pack
  // --------------------------------------------------------------------------

  logic [26:0] normalized;
  logic        guard;
  logic        remainder;
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  exponent_at [2];
  logic [1:0]  overflow_at;
  logic [1:0]  underflow_at;
  logic        step;
  logic [31:0] result;

  // The leading one lands in bit 27, which also covers a carry out
  assign normalized = 27'(total_q << leading_q);
  assign guard      = normalized[3];
  assign remainder  = |normalized[2:0];
  assign round_up   = guard & (remainder | normalized[4]);

  assign rounded = 24'(prefix_sum(64'(normalized[26:4]), 64'd0, round_up));

  // Range checks for both rounding outcomes run beside the shift
  always_comb begin
    for (int carry = 0; carry < 2; carry++) begin
      exponent_at[carry]  = 10'(exponent_2q) + 10'(carry + 1) - 10'(leading_q);
      overflow_at[carry]  = ~exponent_at[carry][9] & (exponent_at[carry] >= 10'd255);
      underflow_at[carry] = exponent_at[carry][9] | (exponent_at[carry] == 10'd0);
    end
  end

  assign step = rounded[23];

  always_comb begin
    if (nan_2q) begin
      result = QUIET_NAN;
    end else if (infinite_2q) begin
      result = {infinite_sign_2q, 8'hFF, 23'd0};
    end else if (leading_q == 5'd28) begin
      result = {zero_sign_2q, 31'd0};
    end else if (underflow_at[step]) begin
      result = {sign_2q, 31'd0};
    end else if (overflow_at[step]) begin
      result = {sign_2q, 8'hFF, 23'd0};
    end else begin
      result = {sign_2q, exponent_at[step][7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
