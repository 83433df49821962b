// Gradient queue slots

module emc_slot_table
  import emc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // a first beat at the station port, and the same beat one edge later
  input  logic                        port_first,
  input  logic                        port_epoch,
  input  logic                        first_valid,
  input  logic [BANK_ROW_W-1:0]       first_row,
  input  logic                        first_epoch,
  input  logic [3:0]                  first_slot,
  input  logic [RSP_ENTRIES-1:0]      first_readers,
  output logic [3:0]                  free_slot,

  // progress of each row
  input  logic                        loaded,
  input  logic [3:0]                  loaded_slot,
  input  logic                        resolve_valid,
  input  logic [3:0]                  resolve_slot,
  input  logic [6:0]                  resolve_line,
  input  logic                        resolve_wait_fill,
  input  logic [1:0]                  resolve_fill,
  input  logic                        fill_done,
  input  logic [1:0]                  fill_done_entry,
  input  logic [RSP_ENTRIES-1:0]      reader_done,
  input  logic                        start,
  input  logic [3:0]                  start_slot,
  input  logic                        done,
  input  logic [3:0]                  done_slot,

  // state seen by the other units
  output logic [QUEUE_ROWS-1:0]       slot_valid,
  output logic [BANK_ROW_W-1:0]       slot_row [QUEUE_ROWS],
  output logic [QUEUE_ROWS-1:0]       slot_on_line,
  output logic [6:0]                  slot_line [QUEUE_ROWS],
  output logic [QUEUE_ROWS-1:0]       slot_done,
  output logic                        next_valid,
  output logic [3:0]                  next_slot,
  output logic [6:0]                  next_line,
  output logic                        next_epoch,
  output logic                        empty,

  output logic                        gb_credit,
  output logic [1:0]                  epoch_busy
);

  logic [QUEUE_ROWS-1:0]  resolved;
  logic [QUEUE_ROWS-1:0]  row_loaded;
  logic [QUEUE_ROWS-1:0]  wait_fill;
  logic [QUEUE_ROWS-1:0]  started;
  logic [1:0]             fill_entry [QUEUE_ROWS];
  logic [RSP_ENTRIES-1:0] blocked [QUEUE_ROWS];
  logic [QUEUE_ROWS*(QUEUE_ROWS-1)/2-1:0] later;
  logic [QUEUE_ROWS-1:0]  older [QUEUE_ROWS];
  logic [QUEUE_ROWS-1:0]  ready;
  logic [QUEUE_ROWS-1:0]  slot_epoch;
  logic [QUEUE_ROWS-1:0]  candidates;
  logic                   oldest_valid;
  logic [3:0]             oldest_slot;
  logic [QUEUE_ROWS-1:0]  arriving;

  for (genvar q = 0; q < QUEUE_ROWS; q++) begin : g_slot
    assign arriving[q] = first_valid && first_slot == 4'(q);
  end

  // lowest free slot, kept apart from the one being filled in
  always_comb begin
    free_slot = '0;
    for (int q = QUEUE_ROWS - 1; q >= 0; q--)
      if (!slot_valid[q] && !arriving[q])
        free_slot = 4'(q);
  end

  for (genvar q = 0; q < QUEUE_ROWS; q++) begin : g_state
    logic resolve;

    assign resolve = resolve_valid && resolve_slot == 4'(q);
    assign slot_done[q] = done && done_slot == 4'(q);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[q] <= 1'b0;
        resolved[q] <= 1'b0;
        row_loaded[q] <= 1'b0;
        wait_fill[q] <= 1'b0;
        started[q] <= 1'b0;
        blocked[q] <= '0;
      end else if (arriving[q]) begin
        slot_valid[q] <= 1'b1;
        resolved[q] <= 1'b0;
        row_loaded[q] <= 1'b0;
        wait_fill[q] <= 1'b0;
        started[q] <= 1'b0;
        blocked[q] <= first_readers & ~reader_done;
      end else begin
        blocked[q] <= blocked[q] & ~reader_done;
        if (slot_done[q])
          slot_valid[q] <= 1'b0;
        if (loaded && loaded_slot == 4'(q))
          row_loaded[q] <= 1'b1;
        if (start && start_slot == 4'(q))
          started[q] <= 1'b1;
        if (resolve) begin
          resolved[q] <= 1'b1;
          wait_fill[q] <= resolve_wait_fill && !(fill_done && fill_done_entry == resolve_fill);
        end else if (fill_done && fill_entry[q] == fill_done_entry) begin
          wait_fill[q] <= 1'b0;
        end
      end
    end

    logic                  row_clock;
    logic [BANK_ROW_W-1:0] row;
    logic                  epoch;

    emc_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (arriving[q]),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row <= first_row;
      epoch <= first_epoch;
    end

    assign slot_row[q] = row;
    assign slot_epoch[q] = epoch;

    always_ff @(posedge clk) begin
      if (resolve) begin
        slot_line[q] <= resolve_line;
        fill_entry[q] <= resolve_fill;
      end
    end

    assign slot_on_line[q] = slot_valid[q] && resolved[q];
    assign ready[q] = slot_valid[q] && resolved[q] && row_loaded[q] && !wait_fill[q] && !started[q] && blocked[q] == '0;
  end

  // Age is kept once for each pair of slots, as whether the lower-numbered
  // slot arrived after the higher-numbered one.
  function automatic int pair_bit(input int low, input int high);
    return high * (high - 1) / 2 + low;
  endfunction

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_ROWS; i++)
      for (int j = i + 1; j < QUEUE_ROWS; j++)
        if (arriving[i])
          later[pair_bit(i, j)] <= 1'b1;
        else if (arriving[j])
          later[pair_bit(i, j)] <= 1'b0;
  end

  always_comb begin
    for (int i = 0; i < QUEUE_ROWS; i++)
      for (int j = 0; j < QUEUE_ROWS; j++)
        if (i < j)
          older[i][j] = later[pair_bit(i, j)];
        else if (i > j)
          older[i][j] = !later[pair_bit(j, i)];
        else
          older[i][j] = 1'b0;
  end

  // Pick the oldest row that the lanes may start one cycle ahead, leaving
  // out a row that starts in this cycle. A row stays ready until it starts,
  // and a later row of a line is ready only with the earlier one, so the
  // pick never puts a later row of a line first.
  always_comb begin
    candidates = ready;
    if (start)
      candidates[start_slot] = 1'b0;
    oldest_valid = 1'b0;
    oldest_slot = '0;
    for (int q = 0; q < QUEUE_ROWS; q++)
      if (candidates[q] && (older[q] & candidates) == '0) begin
        oldest_valid = 1'b1;
        oldest_slot = 4'(q);
      end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      next_valid <= 1'b0;
    else
      next_valid <= oldest_valid;
    next_slot <= oldest_slot;
    next_line <= slot_line[oldest_slot];
    next_epoch <= slot_epoch[oldest_slot];
  end

  assign empty = slot_valid == '0 && !first_valid;

  // credits and epochs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gb_credit <= 1'b0;
      epoch_busy <= '0;
    end else begin
      gb_credit <= done;
      epoch_busy[0] <= (port_first && !port_epoch) || (first_valid && !first_epoch) || (slot_valid & ~slot_epoch) != '0;
      epoch_busy[1] <= (port_first && port_epoch) || (first_valid && first_epoch) || (slot_valid & slot_epoch) != '0;
    end
  end

endmodule
