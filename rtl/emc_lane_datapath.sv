// Update lane datapath

module emc_lane_datapath
  import emc_pkg::*;
#(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [15:0]      in_weight,
  input  logic [15:0]      in_momentum,
  input  logic [15:0]      in_grad,
  input  logic [31:0]      in_beta,
  input  logic [31:0]      in_eta,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  output logic [15:0]      out_weight,
  output logic [15:0]      out_momentum,
  output logic [TAG_W-1:0] out_tag
);

  // Cycles from in_valid to out_valid
  localparam int LATENCY = 12;

  logic [LATENCY-1:0] valid;
  logic [TAG_W-1:0]   tag [LATENCY];
  logic [15:0]        weight [8];
  logic [15:0]        grad [3];
  logic [31:0]        eta [6];
  logic [15:0]        momentum_round;
  logic [15:0]        momentum_delay [5];
  logic [15:0]        momentum;
  logic [31:0]        beta;

  logic [31:0]        beta_momentum;
  logic [31:0]        momentum_next;
  logic [31:0]        eta_momentum;
  logic [31:0]        weight_next;

  // track valid elements
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-2:0], in_valid};
    end
  end

  // take the inputs and delay them to their step
  always_ff @(posedge clk) begin
    momentum <= in_momentum;
    beta <= in_beta;
    tag[0] <= in_tag;
    weight[0] <= in_weight;
    grad[0] <= in_grad;
    eta[0] <= in_eta;
    for (int i = 1; i < LATENCY; i++) begin
      tag[i] <= tag[i-1];
    end
    for (int i = 1; i < 8; i++) begin
      weight[i] <= weight[i-1];
    end
    for (int i = 1; i < 3; i++) begin
      grad[i] <= grad[i-1];
    end
    for (int i = 1; i < 6; i++) begin
      eta[i] <= eta[i-1];
    end
  end

  // delay the rounded m' to the output
  always_ff @(posedge clk) begin
    momentum_delay[0] <= momentum_round;
    for (int i = 1; i < 5; i++) begin
      momentum_delay[i] <= momentum_delay[i-1];
    end
  end

  // form m' = beta * m + g
  emc_fp32_mul u_beta_momentum (
    .clk         (clk),
    .in_a        (beta),
    .in_b        ({momentum, 16'h0000}),
    .out_product (beta_momentum)
  );

  emc_fp32_add u_momentum_next (
    .clk     (clk),
    .in_a    (beta_momentum),
    .in_b    ({grad[2], 16'h0000}),
    .out_sum (momentum_next)
  );

  // round m' to BF16 beside the second product
  emc_bf16_round u_momentum_round (
    .clk       (clk),
    .in_value  (momentum_next),
    .out_value (momentum_round)
  );

  // form w' = w - eta * m'
  emc_fp32_mul u_eta_momentum (
    .clk         (clk),
    .in_a        (eta[5]),
    .in_b        (momentum_next),
    .out_product (eta_momentum)
  );

  emc_fp32_add u_weight_next (
    .clk     (clk),
    .in_a    ({weight[7], 16'h0000}),
    .in_b    ({~eta_momentum[31], eta_momentum[30:0]}),
    .out_sum (weight_next)
  );

  emc_bf16_round u_weight_round (
    .clk       (clk),
    .in_value  (weight_next),
    .out_value (out_weight)
  );

  assign out_valid = valid[LATENCY-1];
  assign out_momentum = momentum_delay[4];
  assign out_tag = tag[LATENCY-1];

endmodule
