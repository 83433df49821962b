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

  localparam int POINTER_W = (REQUESTS > 1) ? $clog2(REQUESTS) : 1;

  logic [POINTER_W-1:0] pointer;
  logic [POINTER_W-1:0] next_pointer;

  // pick the first request from the pointer on
  always_comb begin
    logic found;
    int k;
    grant = '0;
    found = 1'b0;
    for (int step = 0; step < REQUESTS; step++) begin
      k = int'(pointer) + step;
      if (k >= REQUESTS) begin
        k = k - REQUESTS;
      end
      if (request[k] && !found) begin
        grant[k] = 1'b1;
        found = 1'b1;
      end
    end
  end

  // move the pointer past the winner, which the user names, since it may
  // have picked it in an earlier cycle
  always_comb begin
    next_pointer = pointer;
    for (int i = 0; i < REQUESTS; i++) begin
      if (winner[i]) begin
        next_pointer = (i == REQUESTS - 1) ? '0 : POINTER_W'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      pointer <= next_pointer;
    end
  end

  one_winner: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(winner));

endmodule
