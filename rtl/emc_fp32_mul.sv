// Binary32 multiplier

module emc_fp32_mul
  import emc_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  output logic [31:0] out_product
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  logic        a_zero;
  logic        a_max;
  logic        b_zero;
  logic        b_max;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [4:0]  a_trailing;
  logic [4:0]  b_trailing;
  logic [5:0]  trailing;

  logic [31:0] high_product;
  logic [31:0] middle_product;
  logic [31:0] low_product;
  logic signed [9:0] exponent;
  logic        tie_upper;
  logic        tie_lower;
  logic        sign;
  logic        result_nan;
  logic        result_inf;
  logic        result_zero;

  logic [47:0] sum;
  logic [47:0] sum_lower_half;
  logic [47:0] sum_upper_half;
  logic        carry_up;
  logic [22:0] fraction;
  logic signed [9:0] exponent_final;
  logic [31:0] product;

  // classify the operands
  // An exponent field of 0 is taken as zero, which flushes subnormal inputs.
  always_comb begin
    a_zero = in_a[30:23] == 8'h00;
    a_max = in_a[30:23] == 8'hFF;
    b_zero = in_b[30:23] == 8'h00;
    b_max = in_b[30:23] == 8'hFF;
    a_significand = {1'b1, in_a[22:0]};
    b_significand = {1'b1, in_b[22:0]};
  end

  // count trailing zeros of each significand
  // The product has as many trailing zeros as both factors together, so its
  // rounding ties are known here without waiting for the sum.
  always_comb begin
    a_trailing = 5'd23;
    b_trailing = 5'd23;
    for (int i = 22; i >= 0; i--) begin
      if (a_significand[i]) begin
        a_trailing = 5'(i);
      end
      if (b_significand[i]) begin
        b_trailing = 5'(i);
      end
    end
    trailing = {1'b0, a_trailing} + {1'b0, b_trailing};
  end

  // form three partial products and the exponent
  // A BF16 operand leaves the middle and low products at zero, and their
  // registers are removed by synthesis.
  always_ff @(posedge clk) begin
    high_product <= a_significand * b_significand[23:16];
    middle_product <= a_significand * b_significand[15:8];
    low_product <= a_significand * b_significand[7:0];
    exponent <= $signed({2'b00, in_a[30:23]}) + $signed({2'b00, in_b[30:23]}) - 10'sd127;
    tie_upper <= trailing == 6'd23;
    tie_lower <= trailing == 6'd22;
    sign <= in_a[31] ^ in_b[31];
    result_nan <= (a_max && in_a[22:0] != 23'd0) || (b_max && in_b[22:0] != 23'd0)
                  || (a_max && b_zero) || (a_zero && b_max);
    result_inf <= a_max || b_max;
    result_zero <= a_zero || b_zero;
  end

  // add the partial products with half a unit at each rounding place
  // Adding half a unit and truncating rounds to nearest, and a tie then
  // only needs its last bit cleared to become even. A sum of at least 2^47
  // rounds at bit 24 and a smaller one at bit 23. A smaller one that the
  // half unit carries to 2^47 becomes exactly 2^47.
  always_comb begin
    sum = {high_product, 16'd0} + {8'd0, middle_product, 8'd0} + {16'd0, low_product};
    sum_lower_half = {high_product, 16'd0} + {8'd0, middle_product, 8'd0} + {16'd0, low_product}
                     + 48'h0000_0040_0000;
    sum_upper_half = {high_product, 16'd0} + {8'd0, middle_product, 8'd0} + {16'd0, low_product}
                     + 48'h0000_0080_0000;
    carry_up = sum_lower_half[47];
    if (sum[47]) begin
      fraction = {sum_upper_half[46:25], sum_upper_half[24] & ~tie_upper};
    end else begin
      fraction = {sum_lower_half[45:24], sum_lower_half[23] & ~tie_lower};
    end
    exponent_final = exponent + $signed({9'd0, carry_up});
  end

  // pick the result
  always_comb begin
    if (result_nan) begin
      product = QUIET_NAN;
    end else if (result_inf || exponent_final >= 10'sd255) begin
      product = {sign, 8'hFF, 23'd0};
    end else if (result_zero || exponent_final <= 10'sd0) begin
      product = {sign, 31'd0};
    end else begin
      product = {sign, exponent_final[7:0], fraction};
    end
  end

  always_ff @(posedge clk) begin
    out_product <= product;
  end

endmodule
