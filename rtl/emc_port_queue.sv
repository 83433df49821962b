// Two-entry output queue

module emc_port_queue
  import emc_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             room,
  input  logic             take,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic             tail_valid;
  logic [WIDTH-1:0] tail_data;

  // Room comes from registers only, so the ready input never reaches the
  // logic that fills the queue.
  assign room = !tail_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (!head_valid || take) begin
        head_valid <= tail_valid || push;
        tail_valid <= 1'b0;
      end else if (push) begin
        tail_valid <= 1'b1;
      end
    end
  end

  // Gate the data registers' clocks, so the ready input drives one clock
  // gate and not the select of every head bit.
  logic head_clk;
  logic tail_clk;

  emc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (!head_valid || take),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  emc_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= tail_valid ? tail_data : push_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= push_data;
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> room);
  no_empty_take: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) take |-> head_valid);

endmodule
