// Small FIFO

module emc_fifo
  import emc_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter bit GATED = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  input  logic             head_enable,
  output logic [WIDTH-1:0] head_data,
  output logic             empty,
  output logic             full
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

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] read_slot;
  logic [COUNT_W-1:0] count;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  assign empty = (count == '0);
  assign full = (count == COUNT_W'(DEPTH));

  // advance the one-hot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_slot <= (DEPTH > 1) ? {write_slot[DEPTH-2:0], write_slot[DEPTH-1]} : write_slot;
      end
      if (pop) begin
        read_slot <= (DEPTH > 1) ? {read_slot[DEPTH-2:0], read_slot[DEPTH-1]} : read_slot;
      end
      // select the count late, since push and pop can come from a port
      case ({push, pop})
        2'b10:   count <= count + 1'b1;
        2'b01:   count <= count - 1'b1;
        default: count <= count;
      endcase
    end
  end

  // store entries
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [WIDTH-1:0] value;

    assign entry[k] = value;

    if (GATED) begin : g_gated
      logic entry_clk;

      emc_clock_gate u_gate (
        .clk         (clk),
        .enable      (push && write_slot[k]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= push_data;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (push && write_slot[k]) begin
          value <= push_data;
        end
      end
    end
  end

  // Select the head. It reads as zero without head_enable, so a user can
  // merge the heads of several queues by OR.
  always_comb begin
    head_data = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head_data |= (head_enable && read_slot[k]) ? entry[k] : '0;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) push |-> (!full || pop));
  no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) pop |-> !empty);

endmodule
