// Gradient queue

module emc_grad_queue
  import emc_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // beats straight from the station
  input  logic                  gb_valid,
  input  logic                  gb_first,
  input  logic                  gb_last,
  input  logic [BEAT_W-1:0]     gb_data,
  input  logic [3:0]            first_slot,

  // lane reads, which always win the macro port
  input  logic                  read_valid,
  input  logic [3:0]            read_slot,
  input  logic [1:0]            read_beat,
  output logic [BEAT_W-1:0]     read_data,

  // a row whose four beats are all in the macro
  output logic                  row_loaded,
  output logic [3:0]            row_loaded_slot,

  // too full to give up the port twice in a row
  output logic                  crowded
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

  localparam int PTR_W = $clog2(DEPTH);

  logic [BEAT_W-1:0] entry_data [DEPTH];
  logic [3:0]        entry_slot [DEPTH];
  logic [1:0]        entry_beat [DEPTH];
  logic [PTR_W-1:0]  write_ptr;
  logic [PTR_W-1:0]  read_ptr;
  logic [PTR_W:0]    count;
  logic [3:0]        row_slot;
  logic [1:0]        next_beat;
  logic [1:0]        beat;
  logic              push;
  logic              pop;
  logic [DEPTH-1:0]  entry_clock;

  // number the beats of a row
  assign beat = gb_first ? 2'd0 : next_beat;
  assign push = gb_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_beat <= '0;
      row_slot <= '0;
    end else if (gb_valid) begin
      next_beat <= beat + 2'd1;
      if (gb_first)
        row_slot <= first_slot;
    end
  end

  // store each beat as it arrives
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    emc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr == PTR_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic [BEAT_W-1:0] data;
    logic [3:0]        slot;
    logic [1:0]        index;

    always_ff @(posedge entry_clock[i]) begin
      data <= gb_data;
      index <= beat;
      slot <= gb_first ? first_slot : row_slot;
    end

    assign entry_data[i] = data;
    assign entry_beat[i] = index;
    assign entry_slot[i] = slot;
  end

  // write the oldest beat when the lanes leave the port free
  assign pop = count != '0 && !read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr + PTR_W'(1);
      if (pop)
        read_ptr <= read_ptr + PTR_W'(1);
      count <= count + (PTR_W+1)'(push) - (PTR_W+1)'(pop);
    end
  end

  assign crowded = count > (PTR_W+1)'(DEPTH - 3);

  emc_sram_64x256 u_queue (
    .clk        (clk),
    .enable     (read_valid || pop),
    .write      (!read_valid),
    .address    (read_valid ? {read_slot, read_beat} : {entry_slot[read_ptr], entry_beat[read_ptr]}),
    .write_data (entry_data[read_ptr]),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      row_loaded <= 1'b0;
    else
      row_loaded <= pop && entry_beat[read_ptr] == 2'd3;
    row_loaded_slot <= entry_slot[read_ptr];
  end

  // never lose a beat, and count four to a row
  no_beat_lost: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) push && !pop |-> count < (PTR_W+1)'(DEPTH));
  row_of_four: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) gb_valid |-> gb_last == (beat == 2'd3));

endmodule
