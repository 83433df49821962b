// Binary32 to BF16 rounding

module emc_bf16_round
  import emc_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] in_value,
  output logic [15:0] out_value
);

  logic        round_up;
  logic [14:0] magnitude;

  // round to nearest even
  // The input comes from the adder, so it is never subnormal and a NaN is
  // already 0x7FC00000, whose low half is zero. A carry out of the fraction
  // raises the exponent and turns the largest finite value into infinity.
  always_comb begin
    round_up = in_value[15] && ((in_value[14:0] != 15'd0) || in_value[16]);
    magnitude = in_value[30:16] + {14'd0, round_up};
  end

  always_ff @(posedge clk) begin
    out_value <= {in_value[31], magnitude};
  end

endmodule
