// Response output FIFO

module emc_rsp_fifo
  import emc_pkg::*;
#(
  parameter int DEPTH = 5,
  parameter int BEAT_BITS = BEAT_W + REQ_TAG_W
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   port_enable,

  // the chain from the last merge stage
  input  logic                   in_valid,
  input  logic [BEAT_BITS-1:0]   in_beat,
  output logic                   in_credit,

  // response link
  output logic                   rsp_valid,
  input  logic                   rsp_ready,
  output logic [BEAT_W-1:0]      rsp_data,
  output logic [REQ_TAG_W-1:0]   rsp_tag,
  output logic                   rsp_last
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

  logic open;
  logic head_valid;
  logic [BEAT_BITS-1:0] head_beat;
  logic take;
  logic load;
  logic fifo_empty;
  logic [BEAT_BITS-1:0] fifo_head;
  logic next_valid;
  logic push;
  logic pop;

  // port gate
  always_ff @(posedge clk) begin
    open <= rst_n;
  end

  assign rsp_valid = head_valid && port_enable && open;
  assign take = rsp_valid && rsp_ready;

  // rsp_ready reloads the head register directly
  assign load = !head_valid || take;
  assign next_valid = !fifo_empty || in_valid;
  assign pop = load && !fifo_empty;
  assign push = in_valid && !(load && fifo_empty);

  emc_fifo #(
    .WIDTH (BEAT_BITS),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (push),
    .push_data   (in_beat),
    .pop         (pop),
    .head_enable (1'b1),
    .head_data   (fifo_head),
    .empty       (fifo_empty),
    .full        ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      in_credit <= 1'b0;
    end else begin
      if (load) begin
        head_valid <= next_valid;
      end
      in_credit <= load && next_valid;
    end
  end

  // Gate the head register's clock with the load, so rsp_ready drives one
  // clock gate and not the select of every head bit.
  logic head_clk;

  emc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // The head is held inverted. The kit's flops have only an inverting
  // output, so the pins then take every bit without an inverter.
  logic [BEAT_BITS-1:0] head_beat_n;

  always_ff @(posedge head_clk) begin
    head_beat_n <= ~(fifo_empty ? in_beat : fifo_head);
  end

  assign head_beat = ~head_beat_n;

  assign rsp_data = head_beat[BEAT_W-1:0];
  assign rsp_tag = head_beat[BEAT_W +: REQ_TAG_W];

  // Responses arrive whole and in a row, so every fourth beat loaded is a
  // last.
  logic [1:0] loaded_count;
  logic       head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_count <= '0;
      head_last <= 1'b0;
    end else if (load && next_valid) begin
      loaded_count <= loaded_count + 2'd1;
      head_last <= loaded_count == 2'(ROW_BEATS - 1);
    end
  end

  assign rsp_last = head_last;

  // properties of the response link
  closed_gate: assert property (@(posedge clk) disable iff (!reset_seen) !(port_enable && open) |-> !rsp_valid);
  beats_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen || port_enable !== 1'b1)
    (rsp_valid && !rsp_ready) |=> (rsp_valid && $stable(head_beat)));
  beats_contiguous: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen || port_enable !== 1'b1)
    (take && !rsp_last) |=> (rsp_valid && $stable(rsp_tag)));

endmodule
