// Update arithmetic reference

package emc_arith_pkg;

  localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;
  localparam logic [15:0] BF16_QNAN = 16'h7FC0;

  // Alignment window of the adder, in bits below the larger operand
  localparam int ADD_WINDOW = 60;

  function automatic logic fp32_is_nan(input logic [31:0] value);
    return (value[30:23] == 8'hFF) && (value[22:0] != 23'd0);
  endfunction

  function automatic logic fp32_is_inf(input logic [31:0] value);
    return (value[30:23] == 8'hFF) && (value[22:0] == 23'd0);
  endfunction

  function automatic logic fp32_is_zero(input logic [31:0] value);
    return value[30:0] == 31'd0;
  endfunction

  // Flush a subnormal operand to zero with its sign
  function automatic logic [31:0] fp32_flush_input(input logic [31:0] value);
    if (value[30:23] == 8'd0) begin
      return {value[31], 31'd0};
    end
    return value;
  endfunction

  function automatic logic [31:0] bf16_to_fp32(input logic [15:0] value);
    return fp32_flush_input({value, 16'h0000});
  endfunction

  // Round a magnitude of significand * 2^lsb_exponent to 24 bits, nearest
  // even, with an unbounded exponent, then overflow to infinity or flush
  // below 2^-126. The significand must be nonzero.
  function automatic logic [31:0] fp32_round(input logic sign,
                                             input int lsb_exponent,
                                             input logic [95:0] significand);
    int top;
    int shift;
    int biased;
    logic [95:0] kept;
    logic guard;
    logic sticky;

    // find the leading one
    top = 0;
    for (int i = 0; i < 96; i++) begin
      if (significand[i]) begin
        top = i;
      end
    end

    // keep 24 bits
    if (top > 23) begin
      shift = top - 23;
      kept = significand >> shift;
      guard = significand[shift-1];
      sticky = 1'b0;
      for (int i = 0; i < shift - 1; i++) begin
        sticky = sticky | significand[i];
      end
      if (guard && (sticky || kept[0])) begin
        kept = kept + 96'd1;
      end
      if (kept[24]) begin
        kept = kept >> 1;
        top = top + 1;
      end
    end else begin
      kept = significand << (23 - top);
    end

    // range of the rounded value
    biased = lsb_exponent + top + 127;
    if (biased >= 255) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (biased <= 0) begin
      return {sign, 31'd0};
    end
    return {sign, biased[7:0], kept[22:0]};
  endfunction

  function automatic logic [31:0] fp32_mul(input logic [31:0] a_in,
                                           input logic [31:0] b_in);
    logic [31:0] a;
    logic [31:0] b;
    logic sign;
    logic [95:0] product;

    a = fp32_flush_input(a_in);
    b = fp32_flush_input(b_in);
    sign = a[31] ^ b[31];

    // special operands
    if (fp32_is_nan(a) || fp32_is_nan(b)) begin
      return FP32_QNAN;
    end
    if ((fp32_is_inf(a) && fp32_is_zero(b)) || (fp32_is_zero(a) && fp32_is_inf(b))) begin
      return FP32_QNAN;
    end
    if (fp32_is_inf(a) || fp32_is_inf(b)) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (fp32_is_zero(a) || fp32_is_zero(b)) begin
      return {sign, 31'd0};
    end

    // exact product of the significands
    product = 96'({1'b1, a[22:0]}) * 96'({1'b1, b[22:0]});
    return fp32_round(sign, int'(a[30:23]) + int'(b[30:23]) - 2 * 150, product);
  endfunction

  function automatic logic [31:0] fp32_add(input logic [31:0] a_in,
                                           input logic [31:0] b_in);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] larger;
    logic [31:0] smaller;
    int difference;
    logic [95:0] larger_aligned;
    logic [95:0] smaller_aligned;
    logic [95:0] sum;
    logic sign;

    a = fp32_flush_input(a_in);
    b = fp32_flush_input(b_in);

    // special operands
    if (fp32_is_nan(a) || fp32_is_nan(b)) begin
      return FP32_QNAN;
    end
    if (fp32_is_inf(a) && fp32_is_inf(b) && (a[31] != b[31])) begin
      return FP32_QNAN;
    end
    if (fp32_is_inf(a)) begin
      return a;
    end
    if (fp32_is_inf(b)) begin
      return b;
    end
    if (fp32_is_zero(a) && fp32_is_zero(b)) begin
      return {a[31] & b[31], 31'd0};
    end
    if (fp32_is_zero(a)) begin
      return b;
    end
    if (fp32_is_zero(b)) begin
      return a;
    end

    // order by magnitude
    if (a[30:0] >= b[30:0]) begin
      larger = a;
      smaller = b;
    end else begin
      larger = b;
      smaller = a;
    end
    difference = int'(larger[30:23]) - int'(smaller[30:23]);

    // align exactly inside the window
    // A smaller operand beyond the window is replaced by one unit at the
    // window's bottom. It lies far below every rounding bit either way, so
    // the rounded result is the same.
    larger_aligned = 96'({1'b1, larger[22:0]}) << ADD_WINDOW;
    if (difference <= ADD_WINDOW) begin
      smaller_aligned = 96'({1'b1, smaller[22:0]}) << (ADD_WINDOW - difference);
    end else begin
      smaller_aligned = 96'd1;
    end

    // add or subtract the magnitudes
    sign = larger[31];
    if (a[31] == b[31]) begin
      sum = larger_aligned + smaller_aligned;
    end else begin
      sum = larger_aligned - smaller_aligned;
    end

    // exact cancellation gives +0 under round to nearest
    if (sum == 96'd0) begin
      return 32'd0;
    end
    return fp32_round(sign, int'(larger[30:23]) - 150 - ADD_WINDOW, sum);
  endfunction

  function automatic logic [31:0] fp32_sub(input logic [31:0] a,
                                           input logic [31:0] b);
    return fp32_add(a, {~b[31], b[30:0]});
  endfunction

  function automatic logic [15:0] fp32_to_bf16(input logic [31:0] value);
    logic [15:0] kept;
    logic guard;
    logic sticky;

    if (fp32_is_nan(value)) begin
      return BF16_QNAN;
    end

    // round to 8 bits, nearest even
    // A carry out of the fraction raises the exponent, and from the largest
    // finite value it gives exactly the infinity pattern.
    kept = value[31:16];
    guard = value[15];
    sticky = value[14:0] != 15'd0;
    if ((value[30:23] != 8'hFF) && guard && (sticky || kept[0])) begin
      kept = kept + 16'd1;
    end

    // flush a result below 2^-126
    if (kept[14:7] == 8'd0) begin
      return {kept[15], 15'd0};
    end
    return kept;
  endfunction

  // Return {weight, momentum} in BF16 after one update step
  function automatic logic [31:0] update(input logic [15:0] weight,
                                         input logic [15:0] momentum,
                                         input logic [15:0] gradient,
                                         input logic [31:0] beta,
                                         input logic [31:0] eta);
    logic [31:0] momentum_next;
    logic [31:0] weight_next;

    momentum_next = fp32_add(fp32_mul(beta, bf16_to_fp32(momentum)), bf16_to_fp32(gradient));
    weight_next = fp32_sub(bf16_to_fp32(weight), fp32_mul(eta, momentum_next));
    return {fp32_to_bf16(weight_next), fp32_to_bf16(momentum_next)};
  endfunction

endpackage
