// Bank response station

module emc_station
  import emc_pkg::*;
#(
  parameter int BEAT_BITS = BEAT_W + REQ_TAG_W
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // beats from the bank
  input  logic                 bank_valid,
  input  logic [BEAT_W-1:0]    bank_data,
  input  logic [REQ_TAG_W-1:0] bank_tag,
  input  logic                 bank_last,
  output logic                 bank_credit,

  // head beat to the merge stage, {tag, data}
  output logic                 valid,
  output logic [BEAT_BITS-1:0] beat,
  input  logic                 pass
);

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
  one_response_of_credits: assert property (@(posedge clk) STATION_RSP_CREDITS == ROW_BEATS);
  beat_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    bank_valid |-> bank_last == write_slot[ROW_BEATS-1]);
  entry_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    bank_valid |-> !(|(filled & write_slot)));
  one_tag: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (bank_valid && !write_slot[0]) |-> bank_tag == tag);
  pass_available: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pass |-> valid);

endmodule
