// In-flight check

module emc_inflight_check
  import emc_pkg::*;
(
  // a lookup in the cycle after it entered
  input  logic                    lookup_valid,
  input  logic [BANK_ROW_W-1:0]   lookup_row,

  // the queue slots, and a first beat entered at the same edge
  input  logic [QUEUE_ROWS-1:0]   slot_valid,
  input  logic [BANK_ROW_W-1:0]   slot_row [QUEUE_ROWS],
  input  logic                    first_valid,
  input  logic [BANK_ROW_W-1:0]   first_row,
  input  logic [3:0]              first_slot,
  output logic [QUEUE_ROWS-1:0]   wait_rows,

  // lookups still to read, for the first beat's check
  input  logic [RSP_ENTRIES-1:0]  reader_pending,
  input  logic [BANK_ROW_W-1:0]   reader_row [RSP_ENTRIES],
  output logic [RSP_ENTRIES-1:0]  older_readers
);

  logic first_same_row;

  assign first_same_row = first_valid && first_row == lookup_row;

  // compare a lookup with every queued row
  for (genvar q = 0; q < QUEUE_ROWS; q++) begin : g_slot
    logic table_match;
    logic bypass_match;

    assign table_match = slot_valid[q] && slot_row[q] == lookup_row;
    assign bypass_match = first_same_row && first_slot == 4'(q);
    assign wait_rows[q] = lookup_valid && (table_match || bypass_match);
  end

  // compare a first beat with the lookups before it
  for (genvar e = 0; e < RSP_ENTRIES; e++) begin : g_reader
    assign older_readers[e] = first_valid && reader_pending[e] && reader_row[e] == first_row;
  end

endmodule
