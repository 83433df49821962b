// AXI port queue of one channel

module emc_port_queue
  import emc_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // chains from the west and east merge stages
  input  logic [1:0]            in_valid,
  input  logic [1:0][WIDTH-1:0] in_data,
  output logic [1:0]            in_credit,

  // the side to load from next, chosen by the user from side_ready, and
  // the item it offers
  output logic [1:0]            side_ready,
  input  logic [1:0]            side_pick,
  output logic [WIDTH-1:0]      pick_data,
  output logic [1:0]            loaded,

  // head register at the pins
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  input  logic                  take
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

  // The ready input reaches only the load, which gates the head's clock,
  // moves the side queues and returns their credits.
  logic load;

  assign load = !head_valid || take;
  assign loaded = load ? (side_pick & side_ready) : '0;

  // Queue each side, bypassed when empty. A side's item reads as zero
  // unless it is picked, so the picked one is taken by OR.
  logic [1:0][WIDTH-1:0] side_data;

  for (genvar s = 0; s < 2; s++) begin : g_side
    logic             fifo_empty;
    logic [WIDTH-1:0] fifo_head;

    emc_fifo #(
      .WIDTH (WIDTH),
      .DEPTH (DEPTH)
    ) u_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push        (in_valid[s] && !(loaded[s] && fifo_empty)),
      .push_data   (in_data[s]),
      .pop         (loaded[s] && !fifo_empty),
      .head_enable (side_pick[s] && !fifo_empty),
      .head_data   (fifo_head),
      .empty       (fifo_empty),
      .full        ()
    );

    assign side_ready[s] = !fifo_empty || in_valid[s];
    assign side_data[s] = fifo_head | ((side_pick[s] && fifo_empty) ? in_data[s] : '0);
  end

  assign pick_data = side_data[0] | side_data[1];

  // load the head
  logic head_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      in_credit <= '0;
    end else begin
      if (load) begin
        head_valid <= |loaded;
      end
      in_credit <= loaded;
    end
  end

  emc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // The head is held inverted. The kit's flops have only an inverting
  // output, so the pins then take every bit without an inverter.
  logic [WIDTH-1:0] head_data_n;

  always_ff @(posedge head_clk) begin
    head_data_n <= ~pick_data;
  end

  assign head_data = ~head_data_n;

  one_side: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $onehot0(side_pick));
  no_empty_take: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) take |-> head_valid);

endmodule
