// Bank station

module emc_station
  import emc_pkg::*;
#(
  parameter int BEAT_BITS = BEAT_W + REQ_TAG_W
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // returns from the bank
  input  logic                      bank_lk_credit,
  input  logic                      bank_gb_credit,
  input  logic [1:0]                bank_epoch_busy,
  input  logic                      bank_flush_done,
  input  logic                      bank_ev_hit,
  input  logic                      bank_ev_miss,
  input  logic                      bank_ev_writeback,
  input  logic                      bank_ev_axi_error,

  // returns to the relay
  output logic                      lk_credit,
  output logic                      gb_credit,
  output logic [1:0]                epoch_busy,
  output logic                      flush_done,
  output logic                      ev_hit,
  output logic                      ev_miss,
  output logic                      ev_writeback,
  output logic                      ev_axi_error,

  // beats from the bank
  input  logic                      bank_valid,
  input  logic [BEAT_W-1:0]         bank_data,
  input  logic [REQ_TAG_W-1:0]      bank_tag,
  input  logic                      bank_last,
  output logic                      bank_credit,

  // head beat to the merge stage, {tag, data}
  output logic                      valid,
  output logic [BEAT_BITS-1:0]      beat,
  input  logic                      pass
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

  // Register the bank's returns before they travel to be merged. The bank
  // holds them at zero for as long as the reset lasts, so they need no
  // reset here.
  always_ff @(posedge clk) begin
    lk_credit <= bank_lk_credit;
    gb_credit <= bank_gb_credit;
    epoch_busy <= bank_epoch_busy;
    flush_done <= bank_flush_done;
    ev_hit <= bank_ev_hit;
    ev_miss <= bank_ev_miss;
    ev_writeback <= bank_ev_writeback;
    ev_axi_error <= bank_ev_axi_error;
  end

  // The bank starts a response only with four credits, that is once every
  // beat of the one before has been passed on. Beat k of every response
  // therefore lands in entry k, and one tag register serves all four.
  logic [ROW_BEATS-1:0]             write_slot;
  logic [ROW_BEATS-1:0]             read_slot;
  logic [ROW_BEATS-1:0]             filled;
  logic [ROW_BEATS-1:0][BEAT_W-1:0] entry;
  logic [REQ_TAG_W-1:0]             tag;

  // move the slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= ROW_BEATS'(1);
      read_slot <= ROW_BEATS'(1);
      filled <= '0;
      bank_credit <= 1'b0;
    end else begin
      if (bank_valid) begin
        write_slot <= {write_slot[ROW_BEATS-2:0], write_slot[ROW_BEATS-1]};
      end
      if (pass) begin
        read_slot <= {read_slot[ROW_BEATS-2:0], read_slot[ROW_BEATS-1]};
      end
      filled <= (filled & ~(pass ? read_slot : '0)) | (bank_valid ? write_slot : '0);
      bank_credit <= pass;
    end
  end

  // store each beat under its own clock gate, the tag with the first
  for (genvar k = 0; k < ROW_BEATS; k++) begin : g_entry
    logic              entry_clk;
    logic [BEAT_W-1:0] value;

    emc_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_valid && write_slot[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= bank_data;
    end

    assign entry[k] = value;
  end

  logic tag_clk;

  emc_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (bank_valid && write_slot[0]),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag <= bank_tag;
  end

  // select the head
  logic [BEAT_W-1:0] head_data;

  always_comb begin
    head_data = '0;
    for (int k = 0; k < ROW_BEATS; k++) begin
      head_data |= read_slot[k] ? entry[k] : '0;
    end
  end

  assign valid = |(filled & read_slot);
  assign beat = {tag, head_data};

  // properties of the bank's responses
  one_response_of_credits: assert property (@(posedge clk) disable iff (!reset_seen) STATION_RSP_CREDITS == ROW_BEATS);
  beat_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    bank_valid |-> bank_last == write_slot[ROW_BEATS-1]);
  entry_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    bank_valid |-> !(|(filled & write_slot)));
  one_tag: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (bank_valid && !write_slot[0]) |-> bank_tag == tag);
  pass_available: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) pass |-> valid);

endmodule
