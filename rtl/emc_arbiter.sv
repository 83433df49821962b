// Round-robin arbiter

module emc_arbiter
  import emc_pkg::*;
#(
  parameter int REQUESTS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [REQUESTS-1:0] request,
  input  logic [REQUESTS-1:0] winner,
  output logic [REQUESTS-1:0] grant
);

  // Hold the properties off until the reset has been low at six edges in a
  // row. Every register is arbitrary before that, and the reset pipeline
  // passes on arbitrary values for its first few edges.
  logic [2:0] reset_edges = '0;
  logic       reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_edges <= '0;
    end else if (reset_edges != 3'd6) begin
      reset_edges <= reset_edges + 3'd1;
    end
    if (reset_edges == 3'd5 && rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // requests above the last winner go first
  logic [REQUESTS-1:0] mask;
  logic [REQUESTS-1:0] masked;

  assign masked = request & mask;

  // pick the lowest request in front, or else the lowest of all
  always_comb begin
    if (|masked) begin
      grant = masked & ~(masked - 1'b1);
    end else begin
      grant = request & ~(request - 1'b1);
    end
  end

  // Move past the winner, which the user names, since it may have picked
  // it in an earlier cycle. Past the highest request none is in front.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '1;
    end else if (|winner) begin
      mask <= ~((winner << 1) - 1'b1);
    end
  end

  one_winner: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $onehot0(winner));

endmodule
