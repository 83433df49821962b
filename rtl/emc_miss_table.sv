// Miss table

module emc_miss_table
  import emc_pkg::*;
#(
  parameter int ENTRIES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // allocation from the tag pipeline, always in the next free entry
  input  logic                        alloc,
  input  logic [BANK_ROW_W-1:0]       alloc_row,
  input  logic [1:0]                  alloc_way,
  input  logic                        alloc_dirty,
  input  logic [TAG_W-1:0]            alloc_victim_tag,
  output logic                        alloc_ready,
  output logic [1:0]                  alloc_entry,

  // entries as the tag pipeline sees them
  output logic [ENTRIES-1:0]          active,
  output logic [BANK_ROW_W-1:0]       row [ENTRIES],
  output logic [1:0]                  way [ENTRIES],

  // write-back of the oldest victim that needs one, until its last W beat leaves
  output logic                        victim_valid,
  output logic [BANK_ROW_W-1:0]       victim_row,
  output logic [6:0]                  victim_line,
  input  logic                        victim_written,

  // fetch of the oldest entry not yet fetched
  output logic                        fetch_valid,
  output logic [1:0]                  fetch_entry,
  output logic [BANK_ROW_W-1:0]       fetch_row,
  output logic [6:0]                  fetch_line,
  input  logic                        fetch_taken,

  // the last fill beat of the oldest entry is written
  input  logic                        fill_done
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

  logic [ENTRIES-1:0] dirty;
  logic [ENTRIES-1:0] fetched;
  logic [TAG_W-1:0]   victim_tag [ENTRIES];
  logic [1:0]         alloc_ptr;
  logic [1:0]         victim_ptr;
  logic [1:0]         fetch_ptr;
  logic [1:0]         free_ptr;

  // entries are taken and freed in order, because fetches are
  assign alloc_ready = !active[alloc_ptr];
  assign alloc_entry = alloc_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      dirty <= '0;
      fetched <= '0;
      alloc_ptr <= '0;
      victim_ptr <= '0;
      fetch_ptr <= '0;
      free_ptr <= '0;
    end else begin
      if (alloc) begin
        active[alloc_ptr] <= 1'b1;
        dirty[alloc_ptr] <= alloc_dirty;
        fetched[alloc_ptr] <= 1'b0;
        alloc_ptr <= alloc_ptr + 2'd1;
      end
      if (victim_written)
        dirty[victim_ptr] <= 1'b0;
      if (victim_written || (active[victim_ptr] && !dirty[victim_ptr]))
        victim_ptr <= victim_ptr + 2'd1;
      if (fetch_taken) begin
        fetched[fetch_ptr] <= 1'b1;
        fetch_ptr <= fetch_ptr + 2'd1;
      end
      if (fill_done) begin
        active[free_ptr] <= 1'b0;
        free_ptr <= free_ptr + 2'd1;
      end
    end
  end

  for (genvar m = 0; m < ENTRIES; m++) begin : g_entry
    logic entry_clock;
    logic [BANK_ROW_W-1:0] entry_row;
    logic [1:0]            entry_way;
    logic [TAG_W-1:0]      entry_victim;

    emc_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc && alloc_ptr == 2'(m)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_row <= alloc_row;
      entry_way <= alloc_way;
      entry_victim <= alloc_victim_tag;
    end

    assign row[m] = entry_row;
    assign way[m] = entry_way;
    assign victim_tag[m] = entry_victim;
  end

  // the victim's write-back, which the fetch waits for
  assign victim_valid = active[victim_ptr] && dirty[victim_ptr];
  assign victim_row = {victim_tag[victim_ptr], row[victim_ptr][SET_W-1:0]};
  assign victim_line = {row[victim_ptr][SET_W-1:0], way[victim_ptr]};

  assign fetch_valid = active[fetch_ptr] && !fetched[fetch_ptr] && !dirty[fetch_ptr];
  assign fetch_entry = fetch_ptr;
  assign fetch_row = row[fetch_ptr];
  assign fetch_line = {row[fetch_ptr][SET_W-1:0], way[fetch_ptr]};

  // one fill at a time, oldest first
  fills_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) fill_done |-> active[free_ptr] && fetched[free_ptr]);
  alloc_with_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) alloc |-> alloc_ready);

endmodule
