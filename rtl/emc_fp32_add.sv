// Binary32 adder

module emc_fp32_add
  import emc_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  output logic [31:0] out_sum
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  logic        a_zero;
  logic        a_max;
  logic        b_zero;
  logic        b_max;
  logic        a_larger;
  logic [31:0] larger;
  logic [30:0] smaller;
  logic [7:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic [7:0]  difference;

  logic [22:0] x_fraction;
  logic [23:0] y_significand;
  logic [7:0]  x_exponent;
  logic [4:0]  shift;
  logic        subtract;
  logic        near;
  logic        sign;
  logic        special_nan;
  logic        special_inf;
  logic        special_zero;

  logic [49:0] y_wide;
  logic [26:0] y_aligned;
  logic [26:0] x_extended;
  logic [27:0] far_sum;
  logic [24:0] near_difference;
  logic [4:0]  near_zeros;

  logic [27:0] sum;
  logic [4:0]  leading_zeros;
  logic        shift_path;
  logic [7:0]  sum_exponent;
  logic        sum_sign;
  logic        sum_nan;
  logic        sum_inf;
  logic        sum_zero;

  logic [23:0] window;
  logic        guard;
  logic        sticky;
  logic [24:0] rounded;
  logic signed [9:0] exponent_down;
  logic signed [9:0] exponent_same;
  logic signed [9:0] exponent_up;
  logic signed [9:0] exponent_up_two;
  logic signed [9:0] rounded_exponent;
  logic [26:0] normalized;
  logic signed [9:0] shifted_exponent;
  logic [31:0] result;

  // classify the operands
  // An exponent field of 0 is taken as zero, which flushes subnormal inputs.
  always_comb begin
    a_zero = in_a[30:23] == 8'h00;
    a_max = in_a[30:23] == 8'hFF;
    b_zero = in_b[30:23] == 8'h00;
    b_max = in_b[30:23] == 8'hFF;
  end

  // order the operands by magnitude
  always_comb begin
    a_larger = in_a[30:0] >= in_b[30:0];
    larger = a_larger ? in_a : in_b;
    smaller = a_larger ? in_b[30:0] : in_a[30:0];
    difference_ab = in_a[30:23] - in_b[30:23];
    difference_ba = in_b[30:23] - in_a[30:23];
    difference = a_larger ? difference_ab : difference_ba;
  end

  // register the ordered operands and the special cases
  // Effective subtraction with exponents at most one apart goes the near
  // way, where the difference is exact but can lose many leading bits.
  always_ff @(posedge clk) begin
    x_fraction <= larger[22:0];
    y_significand <= (smaller[30:23] == 8'h00) ? 24'd0 : {1'b1, smaller[22:0]};
    x_exponent <= larger[30:23];
    shift <= (difference[7:5] != 3'd0) ? 5'd31 : difference[4:0];
    subtract <= in_a[31] ^ in_b[31];
    near <= (in_a[31] ^ in_b[31]) && (difference <= 8'd1);
    sign <= (a_zero && b_zero) ? (in_a[31] & in_b[31]) : larger[31];
    special_nan <= (a_max && in_a[22:0] != 23'd0) || (b_max && in_b[22:0] != 23'd0)
                   || (a_max && b_max && in_a[31] != in_b[31]);
    special_inf <= a_max || b_max;
    special_zero <= a_zero && b_zero;
  end

  // align the smaller operand
  // Two bits below the significand and a sticky bit are enough for a
  // correctly rounded sum or difference.
  always_comb begin
    y_wide = {y_significand, 26'd0} >> shift;
    y_aligned = {y_wide[49:24], y_wide[23:0] != 24'd0};
    x_extended = {1'b1, x_fraction, 3'b000};
    if (subtract) begin
      far_sum = {1'b0, x_extended} - {1'b0, y_aligned};
    end else begin
      far_sum = {1'b0, x_extended} + {1'b0, y_aligned};
    end
  end

  // subtract the near operands
  always_comb begin
    if (shift[0]) begin
      near_difference = {1'b1, x_fraction, 1'b0} - {1'b0, y_significand};
    end else begin
      near_difference = {1'b1, x_fraction, 1'b0} - {y_significand, 1'b0};
    end
    near_zeros = 5'd25;
    for (int i = 0; i < 25; i++) begin
      if (near_difference[i]) begin
        near_zeros = 5'(24 - i);
      end
    end
  end

  // register the sum
  // A near difference is placed one bit lower than a far sum, so that both
  // weigh 2^(x_exponent - 153) per unit. Exact cancellation gives +0.
  always_ff @(posedge clk) begin
    sum <= near ? {1'b0, near_difference, 2'b00} : far_sum;
    leading_zeros <= near_zeros;
    shift_path <= near && !near_difference[24];
    sum_exponent <= x_exponent;
    sum_sign <= sign && !(near && near_difference == 25'd0);
    sum_nan <= special_nan;
    sum_inf <= special_inf;
    sum_zero <= special_zero || (near && near_difference == 25'd0);
  end

  // round the far sum
  always_comb begin
    if (sum[27]) begin
      window = sum[27:4];
      guard = sum[3];
      sticky = sum[2:0] != 3'd0;
    end else if (sum[26]) begin
      window = sum[26:3];
      guard = sum[2];
      sticky = sum[1:0] != 2'd0;
    end else begin
      window = sum[25:2];
      guard = sum[1];
      sticky = sum[0];
    end
    rounded = {1'b0, window} + {24'd0, guard & (sticky | window[0])};
  end

  // select the exponent after rounding
  // The four candidates are ready before the rounding carry, which only
  // picks one of them.
  always_comb begin
    exponent_down = $signed({2'b00, sum_exponent}) - 10'sd1;
    exponent_same = $signed({2'b00, sum_exponent});
    exponent_up = $signed({2'b00, sum_exponent}) + 10'sd1;
    exponent_up_two = $signed({2'b00, sum_exponent}) + 10'sd2;
    if (sum[27]) begin
      rounded_exponent = rounded[24] ? exponent_up_two : exponent_up;
    end else if (sum[26]) begin
      rounded_exponent = rounded[24] ? exponent_up : exponent_same;
    end else begin
      rounded_exponent = rounded[24] ? exponent_same : exponent_down;
    end
  end

  // normalize the near difference
  always_comb begin
    normalized = sum[26:0] << leading_zeros;
    shifted_exponent = $signed({2'b00, sum_exponent}) - $signed({5'd0, leading_zeros});
  end

  // pick the result
  // A rounded sum never falls below 2^-126. It loses an exponent step only
  // in a far subtraction, where the smaller operand is at least two steps
  // down, so the larger one is at 2^-124 or more.
  always_comb begin
    if (sum_nan) begin
      result = QUIET_NAN;
    end else if (sum_inf) begin
      result = {sum_sign, 8'hFF, 23'd0};
    end else if (sum_zero) begin
      result = {sum_sign, 31'd0};
    end else if (shift_path) begin
      if (shifted_exponent <= 10'sd0) begin
        result = {sum_sign, 31'd0};
      end else begin
        result = {sum_sign, shifted_exponent[7:0], normalized[25:3]};
      end
    end else if (rounded_exponent >= 10'sd255) begin
      result = {sum_sign, 8'hFF, 23'd0};
    end else begin
      result = {sum_sign, rounded_exponent[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    out_sum <= result;
  end

endmodule
