// ============================================================================
// alp_fp_pkg.sv
// Shared arithmetic helpers of the FP32 units
// ============================================================================

package alp_fp_pkg;

  // The one NaN that the units return
  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // Sklansky parallel-prefix sum. Narrower operands are zero-extended and
  // the unused upper bits fold away in synthesis. It is a function and not a
  // module, so that a kept hierarchy does not split it from its neighbours.
  function automatic logic [63:0] prefix_sum(logic [63:0] a, logic [63:0] b, logic carry_in);
    logic [63:0] propagate;
    logic [63:0] group_generate;
    logic [63:0] group_propagate;
    logic [63:0] next_generate;
    logic [63:0] next_propagate;

    propagate       = a ^ b;
    group_generate  = (a & b) | {63'd0, propagate[0] & carry_in};
    group_propagate = propagate;

    // Level L joins every bit to the block of 2^L bits below it
    for (int level = 0; level < 6; level++) begin
      next_generate  = group_generate;
      next_propagate = group_propagate;
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (((bit_index >> level) & 1) == 1) begin
          next_generate[bit_index]  = group_generate[bit_index]
                                    | (group_propagate[bit_index]
                                       & group_generate[((bit_index >> level) << level) - 1]);
          next_propagate[bit_index] = group_propagate[bit_index]
                                    & group_propagate[((bit_index >> level) << level) - 1];
        end
      end
      group_generate  = next_generate;
      group_propagate = next_propagate;
    end

    return propagate ^ {group_generate[62:0], carry_in};
  endfunction

endpackage
