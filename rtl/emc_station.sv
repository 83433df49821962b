// Bank response station

module emc_station
  import emc_pkg::*;
#(
  parameter int BEAT_BITS = BEAT_W + REQ_TAG_W + 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // beats from the bank, {last, tag, data}
  input  logic                 bank_valid,
  input  logic [BEAT_BITS-1:0] bank_beat,
  output logic                 bank_credit,

  // head beat to the merge stage
  output logic                 valid,
  output logic [BEAT_BITS-1:0] beat,
  input  logic                 pass
);

  logic                 fifo_empty;
  logic [BEAT_BITS-1:0] fifo_head;
  logic                 push;
  logic                 pop;

  // queue the beats the bank may send on its credits, bypassed when empty
  assign push = bank_valid && !(pass && fifo_empty);
  assign pop = pass && !fifo_empty;

  emc_fifo #(
    .WIDTH (BEAT_BITS),
    .DEPTH (STATION_RSP_CREDITS)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (bank_beat),
    .pop       (pop),
    .head_data (fifo_head),
    .empty     (fifo_empty),
    .full      ()
  );

  assign valid = !fifo_empty || bank_valid;
  assign beat = fifo_empty ? bank_beat : fifo_head;

  // return a credit for every beat passed on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_credit <= 1'b0;
    end else begin
      bank_credit <= pass;
    end
  end

  pass_available: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pass |-> valid);

endmodule
