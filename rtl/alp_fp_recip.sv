// ============================================================================
// alp_fp_recip.sv
// FP32 reciprocal by radix-2 SRT digit recurrence
// ============================================================================

module alp_fp_recip
  import alp_fp_pkg::*;
#(
  parameter int REUSE = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue,
  input  logic [31:0] operand,
  output logic [31:0] reciprocal
);

  // --------------------------------------------------------------------------
  // Recurrence shape
  // --------------------------------------------------------------------------

  // The entry stage takes the first digit, which is always +1, and eight
  // cycles of three digits follow, 25 digits in all. REUSE cycles run on
  // each stage, so operands must issue REUSE cycles apart.
  localparam int DIGITS_PER_CYCLE = 3;
  localparam int CYCLES           = 8;
  localparam int DIGITS           = 1 + DIGITS_PER_CYCLE * CYCLES;
  localparam int STAGES           = (CYCLES + REUSE - 1) / REUSE;

  // Residual: three integer bits, 24 fraction bits
  localparam int WIDTH = 27;

  typedef struct packed {
    logic [WIDTH-1:0]  residual_sum;
    logic [WIDTH-1:0]  residual_carry;
    logic [DIGITS-1:0] plus;
    logic [DIGITS-1:0] minus;
  } residual_t;

  typedef struct packed {
    logic       sign;
    logic [7:0] exponent;
    logic       infinite;
    logic       nan;
    logic       vanish;
    logic       exact;
  } tag_t;

  // 2w truncated to one fraction bit
  function automatic logic [3:0] estimate_of(logic [3:0] sum_bits, logic [3:0] carry_bits);
    return sum_bits + carry_bits;
  endfunction

  function automatic residual_t digit_step(residual_t state, logic [3:0] estimate,
                                           logic [22:0] fraction);
    residual_t        next;
    logic             up;
    logic             down;
    logic [WIDTH-1:0] divisor;
    logic [WIDTH-1:0] addend;
    logic [WIDTH-1:0] doubled_sum;
    logic [WIDTH-1:0] doubled_carry;

    up   = ~estimate[3];
    down = estimate[3] & ~(&estimate);

    divisor = {4'b0001, fraction};
    addend  = ({WIDTH{up}} & ~divisor) | ({WIDTH{down}} & divisor);

    // The +1 of the negated divisor enters the free carry bit
    doubled_sum   = {state.residual_sum[WIDTH-2:0], 1'b0};
    doubled_carry = {state.residual_carry[WIDTH-2:0], up};

    next.residual_sum   = doubled_sum ^ doubled_carry ^ addend;
    next.residual_carry = {(doubled_sum[WIDTH-2:0] & doubled_carry[WIDTH-2:0])
                           | (doubled_sum[WIDTH-2:0] & addend[WIDTH-2:0])
                           | (doubled_carry[WIDTH-2:0] & addend[WIDTH-2:0]), 1'b0};
    next.plus           = {state.plus[DIGITS-2:0], up};
    next.minus          = {state.minus[DIGITS-2:0], down};
    return next;
  endfunction

  // Estimate after a digit forced by its own estimate: 0000 selects +1, 1111
  // selects 0 and 1000 selects -1. Only the top bits of the trial are read.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [3:0] estimate_after(residual_t state, logic [3:0] forced,
                                                logic [22:0] fraction);
    residual_t trial;
    trial = digit_step(state, forced, fraction);
    return estimate_of(trial.residual_sum[25:22], trial.residual_carry[25:22]);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  typedef struct packed {
    residual_t   residual;
    logic [3:0]  estimate;
    logic [22:0] fraction;
    tag_t        tag;
  } state_t;

  // The estimate for the next cycle is formed for all three values of the
  // last digit beside its selection and then picked, which keeps the small
  // adder off the path into the stage register
  function automatic state_t iterate(state_t state);
    state_t next;
    next = state;
    for (int digit = 0; digit < DIGITS_PER_CYCLE; digit++) begin
      if (digit < DIGITS_PER_CYCLE - 1) begin
        next.residual = digit_step(next.residual, next.estimate, next.fraction);
        next.estimate = estimate_of(next.residual.residual_sum[25:22],
                                    next.residual.residual_carry[25:22]);
      end else begin
        logic [3:0] after_up;
        logic [3:0] after_zero;
        logic [3:0] after_down;
        logic       up;
        logic       down;

        after_up   = estimate_after(next.residual, 4'b0000, next.fraction);
        after_zero = estimate_after(next.residual, 4'b1111, next.fraction);
        after_down = estimate_after(next.residual, 4'b1000, next.fraction);
        up         = ~next.estimate[3];
        down       = next.estimate[3] & ~(&next.estimate);

        next.residual = digit_step(next.residual, next.estimate, next.fraction);
        next.estimate = up ? after_up : (down ? after_down : after_zero);
      end
    end
    return next;
  endfunction

  // --------------------------------------------------------------------------
  // Entry
  // --------------------------------------------------------------------------

  // The dividend 1/2 over the divisor d = M/2 gives 1/M for M in [1, 2).
  // An exact power of two skips the rounding, a result exponent at or below
  // zero flushes (an infinite operand among them), and a NaN operand gives the
  // quiet NaN.
  state_t entry;

  always_comb begin
    residual_t  start;
    logic [7:0] field;
    logic       power;

    field = operand[30:23];
    power = operand[22:0] == 23'd0;

    start.residual_sum   = {4'b0001, 23'd0};
    start.residual_carry = '0;
    start.plus           = '0;
    start.minus          = '0;

    entry.residual     = digit_step(start, 4'b0010, operand[22:0]);
    entry.estimate     = estimate_of(entry.residual.residual_sum[25:22],
                                     entry.residual.residual_carry[25:22]);
    entry.fraction     = operand[22:0];
    entry.tag.sign     = operand[31];
    entry.tag.exponent = power ? 8'd254 - field : 8'd253 - field;
    entry.tag.infinite = field == 8'd0;
    entry.tag.nan      = (field == 8'hFF) & ~power;
    entry.tag.vanish   = power ? (field >= 8'd254) : (field >= 8'd253);
    entry.tag.exact    = power;
  end

  // --------------------------------------------------------------------------
  // Recurrence stages
  // --------------------------------------------------------------------------

  // Bit n is set n cycles after an issue
  logic [CYCLES+1:1] issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
    end else begin
      issued <= {issued[CYCLES:1], issue};
    end
  end

  // Each stage register holds the state that its stage works on next. A
  // reused stage hands over at the end of its last cycle and takes the next
  // operand in the same edge, so the select is settled long before the data.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int USES = (CYCLES - stage * REUSE < REUSE) ? CYCLES - stage * REUSE : REUSE;

    state_t state_q;
    state_t arriving;

    // The last stage's divisor and estimate are left unread unless it is reused
    /* verilator lint_off UNUSEDSIGNAL */
    state_t next;
    /* verilator lint_on UNUSEDSIGNAL */

    if (stage == 0) begin : g_first
      assign arriving = entry;
    end else begin : g_later
      assign arriving = g_stage[stage - 1].next;
    end

    assign next = iterate(state_q);

    if (USES == 1) begin : g_once
      always_ff @(posedge clk) begin
        state_q <= arriving;
      end
    end else begin : g_reuse
      logic take;

      assign take = (stage == 0) ? issue : issued[stage * REUSE];

      always_ff @(posedge clk) begin
        state_q <= take ? arriving : next;
      end
    end
  end

  // The last stage's output waits one cycle for the correction
  residual_t final_q;
  tag_t      final_tag_q;

  always_ff @(posedge clk) begin
    final_q     <= g_stage[STAGES-1].next.residual;
    final_tag_q <= g_stage[STAGES-1].next.tag;
  end

  // --------------------------------------------------------------------------
  // Correction, rounding and result
  // --------------------------------------------------------------------------

  // T = floor(2^25 / M) = plus - minus - (residual < 0), and the significand
  // is (T + 1) >> 1. No quotient of a non-power of two is a tie, so no
  // sticky bit is needed. Both borrows are summed and the residual sign
  // picks one.
  logic [WIDTH-1:0]  last_sum;
  logic [WIDTH-1:0]  last_carry;
  logic [DIGITS-1:0] last_plus;
  logic [DIGITS-1:0] last_minus;
  tag_t              last_tag;
  logic              negative;
  logic [DIGITS-1:0] partial_sum;
  logic [DIGITS-1:0] partial_carry;
  logic [DIGITS-1:0] quotient_at [2];
  logic [31:0]       result;

  assign last_sum      = final_q.residual_sum;
  assign last_carry    = final_q.residual_carry;
  assign last_plus     = final_q.plus;
  assign last_minus    = final_q.minus;
  assign last_tag      = final_tag_q;
  assign negative      = 1'(WIDTH'(last_sum + last_carry) >> (WIDTH - 1));
  assign partial_sum   = last_plus ^ ~last_minus ^ DIGITS'(1);
  assign partial_carry = {(last_plus[DIGITS-2:0] & ~last_minus[DIGITS-2:0])
                          | (last_plus[DIGITS-2:0] & (DIGITS - 1)'(1))
                          | (~last_minus[DIGITS-2:0] & (DIGITS - 1)'(1)), 1'b0};

  for (genvar borrow = 0; borrow < 2; borrow++) begin : g_borrow
    assign quotient_at[borrow] = DIGITS'(prefix_sum(64'(partial_sum), 64'(partial_carry),
                                                    borrow == 0));
  end

  always_comb begin
    logic [22:0] fraction;

    fraction = negative ? quotient_at[1][23:1] : quotient_at[0][23:1];

    if (last_tag.nan) begin
      result = QUIET_NAN;
    end else if (last_tag.infinite) begin
      result = {last_tag.sign, 8'hFF, 23'd0};
    end else if (last_tag.vanish) begin
      result = {last_tag.sign, 31'd0};
    end else begin
      result = {last_tag.sign, last_tag.exponent, last_tag.exact ? 23'd0 : fraction};
    end
  end

  always_ff @(posedge clk) begin
    if (issued[CYCLES+1]) begin
      reciprocal <= result;
    end
  end

endmodule
