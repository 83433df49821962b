// Bank partition

module emc_bank
  import emc_pkg::*;
#(
  parameter int LANES_P = LANES
) (
  input  logic                      core_clk,
  input  logic                      rst_n,

  // scan
  input  logic                      scan_en,
  input  logic [BANK_CHAINS-1:0]    scan_in,
  output logic [BANK_CHAINS-1:0]    scan_out,

  // lookups from the station
  input  logic                      lk_valid,
  input  logic [BANK_ROW_W-1:0]     lk_row,
  input  logic [REQ_TAG_W-1:0]      lk_tag,
  output logic                      lk_credit,

  // gradient beats from the station
  input  logic                      gb_valid,
  input  logic                      gb_first,
  input  logic                      gb_last,
  input  logic [BANK_ROW_W-1:0]     gb_row,
  input  logic                      gb_epoch,
  input  logic [BEAT_W-1:0]         gb_data,
  output logic                      gb_credit,

  // coefficient pairs and flush
  input  logic                      cfg_pair_valid,
  input  logic                      cfg_pair_slot,
  input  logic [31:0]               cfg_beta,
  input  logic [31:0]               cfg_eta,
  input  logic                      flush_start,
  output logic                      flush_done,
  output logic [1:0]                epoch_busy,

  // events for the counters
  output logic                      ev_hit,
  output logic                      ev_miss,
  output logic                      ev_writeback,
  output logic                      ev_axi_error,

  // responses to the station
  output logic                      rsp_valid,
  output logic [BEAT_W-1:0]         rsp_data,
  output logic [REQ_TAG_W-1:0]      rsp_tag,
  output logic                      rsp_last,
  input  logic                      rsp_credit,

  // AXI write address and data to the station
  output logic                      aw_valid,
  output logic [BANK_ROW_W-1:0]     aw_row,
  input  logic                      aw_credit,
  output logic                      w_valid,
  output logic [BEAT_W-1:0]         w_data,
  output logic                      w_last,
  input  logic                      w_credit,

  // AXI read address to the station
  output logic                      ar_valid,
  output logic [BANK_ROW_W-1:0]     ar_row,
  input  logic                      ar_credit,

  // AXI read data and write responses, routed by ID
  input  logic                      r_valid,
  input  logic [BEAT_W-1:0]         r_data,
  input  logic [1:0]                r_resp,
  input  logic                      r_last,
  input  logic                      b_valid,
  input  logic [1:0]                b_resp
);

  // Hold the properties off until the reset has been low at six edges in a
  // row. Every register is arbitrary before that, and the reset pipeline
  // passes on arbitrary values for its first few edges.
  logic [2:0] reset_edges = '0;
  logic       reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (reset_n !== 1'b0) begin
      reset_edges <= '0;
    end else if (reset_edges != 3'd6) begin
      reset_edges <= reset_edges + 3'd1;
    end
    if (reset_edges == 3'd5 && reset_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  localparam logic [31:0] BETA_RESET = 32'h3F66_6666;
  localparam logic [31:0] ETA_RESET = 32'h3C23_D70A;

  logic                    reset_n;

  // core reset, registered where it enters the bank
  always_ff @(posedge core_clk)
    reset_n <= rst_n;

  assign scan_out = scan_in;

  // ---------------------------------------------------------------
  // input registers

  logic                    lookup_in_valid;
  logic [BANK_ROW_W-1:0]   lookup_in_row;
  logic [REQ_TAG_W-1:0]    lookup_in_tag;
  logic [1:0]              lookup_in_entry;
  logic                    first_in_valid;
  logic [BANK_ROW_W-1:0]   first_in_row;
  logic                    first_in_epoch;
  logic [3:0]              first_in_slot;
  logic                    flush_start_q;
  logic                    rsp_credit_q;
  logic [31:0]             beta [2];
  logic [31:0]             eta [2];
  logic [1:0]              free_entry;
  logic [3:0]              free_slot;
  logic                    port_first;

  assign port_first = gb_valid && gb_first;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      lookup_in_valid <= 1'b0;
      first_in_valid <= 1'b0;
      flush_start_q <= 1'b0;
      rsp_credit_q <= 1'b0;
    end else begin
      lookup_in_valid <= lk_valid;
      first_in_valid <= port_first;
      flush_start_q <= flush_start;
      rsp_credit_q <= rsp_credit;
    end
    lookup_in_row <= lk_row;
    lookup_in_tag <= lk_tag;
    lookup_in_entry <= free_entry;
    first_in_row <= gb_row;
    first_in_epoch <= gb_epoch;
    first_in_slot <= free_slot;
  end

  // coefficient pairs, which start as the registers' reset pair
  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic        pair_clock;
    logic [31:0] pair_beta;
    logic [31:0] pair_eta;

    emc_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (!reset_n || (cfg_pair_valid && cfg_pair_slot == 1'(p))),
      .test_enable (scan_en),
      .gated_clk   (pair_clock)
    );

    always_ff @(posedge pair_clock) begin
      if (!reset_n) begin
        pair_beta <= BETA_RESET;
        pair_eta <= ETA_RESET;
      end else begin
        pair_beta <= cfg_beta;
        pair_eta <= cfg_eta;
      end
    end

    assign beta[p] = pair_beta;
    assign eta[p] = pair_eta;
  end

  // ---------------------------------------------------------------
  // units

  logic [QUEUE_ROWS-1:0]   slot_valid;
  logic [BANK_ROW_W-1:0]   slot_row [QUEUE_ROWS];
  logic [QUEUE_ROWS-1:0]   slot_on_line;
  logic [6:0]              slot_line [QUEUE_ROWS];
  logic [QUEUE_ROWS-1:0]   slot_done;
  logic                    next_valid;
  logic [3:0]              next_slot;
  logic                    queue_empty;
  logic [QUEUE_ROWS-1:0]   wait_rows;
  logic [RSP_ENTRIES-1:0]  older_readers;
  logic [BANK_ROW_W-1:0]   entry_row [RSP_ENTRIES];
  logic [RSP_ENTRIES-1:0]  reader_pending;
  logic [RSP_ENTRIES-1:0]  reader_on_line;
  logic [6:0]              reader_line [RSP_ENTRIES];
  logic [RSP_ENTRIES-1:0]  reader_done;
  logic                    between_reads;
  logic [6:0]              between_line;
  logic                    row_loaded;
  logic [3:0]              row_loaded_slot;
  logic                    queue_crowded;
  logic                    queue_read;
  logic [3:0]              queue_slot;
  logic [1:0]              queue_beat;
  logic [BEAT_W-1:0]       queue_data;
  logic                    resolve_lookup;
  logic                    resolve_row;
  logic [3:0]              resolve_id;
  logic [6:0]              resolve_line;
  logic                    resolve_wait_fill;
  logic [1:0]              resolve_fill;
  logic [3:0]              miss_active;
  logic [BANK_ROW_W-1:0]   miss_row [4];
  logic [1:0]              miss_way [4];
  logic                    alloc_ready;
  logic [1:0]              alloc_entry;
  logic                    alloc;
  logic [BANK_ROW_W-1:0]   alloc_row;
  logic [1:0]              alloc_way;
  logic                    alloc_dirty;
  logic [TAG_W-1:0]        alloc_victim_tag;
  logic                    victim_valid;
  logic [BANK_ROW_W-1:0]   victim_row;
  logic [6:0]              victim_line;
  logic                    victim_written;
  logic                    fetch_valid;
  logic [1:0]              fetch_entry;
  logic [BANK_ROW_W-1:0]   fetch_row;
  logic [6:0]              fetch_line;
  logic                    fetch_taken;
  logic                    fill_done;
  logic [1:0]              fill_done_entry;
  logic [6:0]              fill_done_line;
  logic                    dirty_clear;
  logic [6:0]              dirty_clear_line;
  logic                    engine_idle;
  logic                    start;
  logic [3:0]              start_slot;
  logic [6:0]              next_line;
  logic                    next_epoch;
  logic                    dirtied;
  logic [6:0]              dirtied_line;
  logic                    done;
  logic [3:0]              done_slot;
  logic [6:0]              probe_line;
  logic                    probe_dirty;
  logic                    probe_pending;
  logic                    walk_on_line;
  logic                    walk_tag_request;
  logic [SET_W-1:0]        walk_tag_set;
  logic                    walk_tag_grant;
  logic [TAG_W-1:0]        tag_data [WAYS];
  logic                    walk_valid;
  logic [BANK_ROW_W-1:0]   walk_row;
  logic                    walk_written;
  logic                    walk_step;
  logic                    wake;
  logic [LANES_P-1:0]      lane_read;
  logic [1:0]              lane_read_index [LANES_P];
  logic [7:0]              lane_read_address [LANES_P];
  logic [LANES_P-1:0]      lane_write;
  logic [1:0]              lane_write_index [LANES_P];
  logic [7:0]              lane_write_address [LANES_P];
  logic [WORD_W-1:0]       lane_weight [LANES_P];
  logic [WORD_W-1:0]       lane_momentum [LANES_P];
  logic                    fill_request;
  logic                    fill_momentum;
  logic                    fill_pair;
  logic [7:0]              fill_address;
  logic [BEAT_W-1:0]       fill_data;
  logic                    fill_grant;
  logic                    lookup_request;
  logic [7:0]              lookup_address;
  logic                    lookup_grant;
  logic                    wb_request;
  logic                    wb_momentum;
  logic                    wb_pair;
  logic [7:0]              wb_address;
  logic                    wb_grant;
  logic [WORD_W-1:0]       weight_data [4];
  logic [WORD_W-1:0]       momentum_data [4];

  emc_slot_table u_slots (
    .clk               (core_clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .port_first        (port_first),
    .port_epoch        (gb_epoch),
    .first_valid       (first_in_valid),
    .first_row         (first_in_row),
    .first_epoch       (first_in_epoch),
    .first_slot        (first_in_slot),
    .first_readers     (older_readers),
    .free_slot         (free_slot),
    .loaded            (row_loaded),
    .loaded_slot       (row_loaded_slot),
    .resolve_valid     (resolve_row),
    .resolve_slot      (resolve_id),
    .resolve_line      (resolve_line),
    .resolve_wait_fill (resolve_wait_fill),
    .resolve_fill      (resolve_fill),
    .fill_done         (fill_done),
    .fill_done_entry   (fill_done_entry),
    .reader_done       (reader_done),
    .start             (start),
    .start_slot        (start_slot),
    .done              (done),
    .done_slot         (done_slot),
    .slot_valid        (slot_valid),
    .slot_row          (slot_row),
    .slot_on_line      (slot_on_line),
    .slot_line         (slot_line),
    .slot_done         (slot_done),
    .next_valid        (next_valid),
    .next_slot         (next_slot),
    .next_line         (next_line),
    .next_epoch        (next_epoch),
    .empty             (queue_empty),
    .gb_credit         (gb_credit),
    .epoch_busy        (epoch_busy)
  );

  emc_inflight_check u_check (
    .lookup_valid   (lookup_in_valid),
    .lookup_row     (lookup_in_row),
    .slot_valid     (slot_valid),
    .slot_row       (slot_row),
    .first_valid    (first_in_valid),
    .first_row      (first_in_row),
    .first_slot     (first_in_slot),
    .wait_rows      (wait_rows),
    .reader_pending (reader_pending),
    .reader_row     (entry_row),
    .older_readers  (older_readers)
  );

  emc_grad_queue u_queue (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .gb_valid        (gb_valid),
    .gb_first        (gb_first),
    .gb_last         (gb_last),
    .gb_data         (gb_data),
    .first_slot      (free_slot),
    .read_valid      (queue_read),
    .read_slot       (queue_slot),
    .read_beat       (queue_beat),
    .read_data       (queue_data),
    .row_loaded      (row_loaded),
    .row_loaded_slot (row_loaded_slot),
    .crowded         (queue_crowded)
  );

  emc_rsp_buffer u_responses (
    .clk               (core_clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .new_valid         (lookup_in_valid),
    .new_entry         (lookup_in_entry),
    .new_row           (lookup_in_row),
    .new_tag           (lookup_in_tag),
    .new_wait_rows     (wait_rows),
    .free_entry        (free_entry),
    .resolve_valid     (resolve_lookup),
    .resolve_entry     (resolve_id[1:0]),
    .resolve_line      (resolve_line),
    .resolve_wait_fill (resolve_wait_fill),
    .resolve_fill      (resolve_fill),
    .slot_done         (slot_done),
    .fill_done         (fill_done),
    .fill_done_entry   (fill_done_entry),
    .entry_row         (entry_row),
    .reader_pending    (reader_pending),
    .reader_on_line    (reader_on_line),
    .reader_line       (reader_line),
    .reader_done       (reader_done),
    .between_reads     (between_reads),
    .between_line      (between_line),
    .read_request      (lookup_request),
    .read_address      (lookup_address),
    .read_grant        (lookup_grant),
    .weight_data       (weight_data),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data),
    .rsp_tag           (rsp_tag),
    .rsp_last          (rsp_last),
    .rsp_credit        (rsp_credit_q),
    .lk_credit         (lk_credit)
  );

  assign wake = slot_done != '0 || reader_done != '0 || fill_done || walk_step;

  emc_tag_pipe u_tags (
    .clk                (core_clk),
    .rst_n              (reset_n),
    .port_lookup        (lk_valid),
    .port_lookup_set    (lk_row[SET_W-1:0]),
    .port_first         (port_first),
    .lookup_in_valid    (lookup_in_valid),
    .lookup_in_row      (lookup_in_row),
    .lookup_in_entry    (lookup_in_entry),
    .first_in_valid     (first_in_valid),
    .first_in_row       (first_in_row),
    .first_in_slot      (first_in_slot),
    .entry_row          (entry_row),
    .slot_row           (slot_row),
    .slot_on_line       (slot_on_line),
    .slot_line          (slot_line),
    .reader_on_line     (reader_on_line),
    .reader_line        (reader_line),
    .walk_on_line       (walk_on_line),
    .walk_line          (probe_line),
    .miss_active        (miss_active),
    .miss_row           (miss_row),
    .miss_way           (miss_way),
    .alloc_ready        (alloc_ready),
    .alloc_entry        (alloc_entry),
    .alloc              (alloc),
    .alloc_row          (alloc_row),
    .alloc_way          (alloc_way),
    .alloc_dirty        (alloc_dirty),
    .alloc_victim_tag   (alloc_victim_tag),
    .resolve_lookup     (resolve_lookup),
    .resolve_row        (resolve_row),
    .resolve_id         (resolve_id),
    .resolve_line       (resolve_line),
    .resolve_wait_fill  (resolve_wait_fill),
    .resolve_fill       (resolve_fill),
    .wake               (wake),
    .fill_done          (fill_done),
    .fill_done_line     (fill_done_line),
    .dirty_set          (dirtied),
    .dirty_set_line     (dirtied_line),
    .dirty_clear        (dirty_clear),
    .dirty_clear_line   (dirty_clear_line),
    .probe_line         (probe_line),
    .probe_dirty        (probe_dirty),
    .probe_pending      (probe_pending),
    .walk_tag_request   (walk_tag_request),
    .walk_tag_set       (walk_tag_set),
    .walk_tag_grant     (walk_tag_grant),
    .tag_data           (tag_data),
    .ev_hit             (ev_hit),
    .ev_miss            (ev_miss)
  );

  emc_miss_table u_misses (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .alloc            (alloc),
    .alloc_row        (alloc_row),
    .alloc_way        (alloc_way),
    .alloc_dirty      (alloc_dirty),
    .alloc_victim_tag (alloc_victim_tag),
    .alloc_ready      (alloc_ready),
    .alloc_entry      (alloc_entry),
    .active           (miss_active),
    .row              (miss_row),
    .way              (miss_way),
    .victim_valid     (victim_valid),
    .victim_row       (victim_row),
    .victim_line      (victim_line),
    .victim_written   (victim_written),
    .fetch_valid      (fetch_valid),
    .fetch_entry      (fetch_entry),
    .fetch_row        (fetch_row),
    .fetch_line       (fetch_line),
    .fetch_taken      (fetch_taken),
    .fill_done        (fill_done)
  );

  emc_fill_wb u_engine (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .victim_valid     (victim_valid),
    .victim_row       (victim_row),
    .victim_line      (victim_line),
    .victim_written   (victim_written),
    .fetch_valid      (fetch_valid),
    .fetch_entry      (fetch_entry),
    .fetch_row        (fetch_row),
    .fetch_line       (fetch_line),
    .fetch_taken      (fetch_taken),
    .walk_valid       (walk_valid),
    .walk_row         (walk_row),
    .walk_line        (probe_line),
    .walk_written     (walk_written),
    .fill_request     (fill_request),
    .fill_momentum    (fill_momentum),
    .fill_pair        (fill_pair),
    .fill_address     (fill_address),
    .fill_data        (fill_data),
    .fill_grant       (fill_grant),
    .read_request     (wb_request),
    .read_momentum    (wb_momentum),
    .read_pair        (wb_pair),
    .read_address     (wb_address),
    .read_grant       (wb_grant),
    .weight_data      (weight_data),
    .momentum_data    (momentum_data),
    .fill_done        (fill_done),
    .fill_done_entry  (fill_done_entry),
    .fill_done_line   (fill_done_line),
    .dirty_clear      (dirty_clear),
    .dirty_clear_line (dirty_clear_line),
    .idle             (engine_idle),
    .aw_valid         (aw_valid),
    .aw_row           (aw_row),
    .aw_credit        (aw_credit),
    .w_valid          (w_valid),
    .w_data           (w_data),
    .w_last           (w_last),
    .w_credit         (w_credit),
    .ar_valid         (ar_valid),
    .ar_row           (ar_row),
    .ar_credit        (ar_credit),
    .r_valid          (r_valid),
    .r_data           (r_data),
    .r_resp           (r_resp),
    .r_last           (r_last),
    .b_valid          (b_valid),
    .b_resp           (b_resp),
    .ev_writeback     (ev_writeback),
    .ev_axi_error     (ev_axi_error)
  );

  emc_flush_walk u_walk (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .flush_start   (flush_start_q),
    .queue_empty   (queue_empty),
    .engine_idle   (engine_idle),
    .flush_done    (flush_done),
    .probe_line    (probe_line),
    .probe_dirty   (probe_dirty),
    .probe_pending (probe_pending),
    .on_line       (walk_on_line),
    .tag_request   (walk_tag_request),
    .tag_set       (walk_tag_set),
    .tag_grant     (walk_tag_grant),
    .tag_data      (tag_data),
    .write_valid   (walk_valid),
    .write_row     (walk_row),
    .write_done    (walk_written),
    .step_done     (walk_step)
  );

  emc_lane_ctrl #(
    .LANES_P (LANES_P)
  ) u_lanes (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .next_valid     (next_valid),
    .next_slot      (next_slot),
    .next_line      (next_line),
    .next_epoch     (next_epoch),
    .start          (start),
    .start_slot     (start_slot),
    .dirtied        (dirtied),
    .dirtied_line   (dirtied_line),
    .done           (done),
    .done_slot      (done_slot),
    .beta           (beta),
    .eta            (eta),
    .queue_read     (queue_read),
    .queue_slot     (queue_slot),
    .queue_beat     (queue_beat),
    .queue_data     (queue_data),
    .queue_crowded  (queue_crowded),
    .read_valid     (lane_read),
    .read_index     (lane_read_index),
    .read_address   (lane_read_address),
    .write_valid    (lane_write),
    .write_index    (lane_write_index),
    .write_address  (lane_write_address),
    .write_weight   (lane_weight),
    .write_momentum (lane_momentum),
    .weight_data    (weight_data),
    .momentum_data  (momentum_data)
  );

  emc_macro_arb #(
    .LANES_P (LANES_P)
  ) u_macros (
    .clk                (core_clk),
    .rst_n              (reset_n),
    .lane_read          (lane_read),
    .lane_read_index    (lane_read_index),
    .lane_read_address  (lane_read_address),
    .lane_write         (lane_write),
    .lane_write_index   (lane_write_index),
    .lane_write_address (lane_write_address),
    .lane_weight        (lane_weight),
    .lane_momentum      (lane_momentum),
    .fill_request       (fill_request),
    .fill_momentum      (fill_momentum),
    .fill_pair          (fill_pair),
    .fill_address       (fill_address),
    .fill_data          (fill_data),
    .fill_grant         (fill_grant),
    .lookup_request     (lookup_request),
    .lookup_address     (lookup_address),
    .lookup_grant       (lookup_grant),
    .read_request       (wb_request),
    .read_momentum      (wb_momentum),
    .read_pair          (wb_pair),
    .read_address       (wb_address),
    .read_grant         (wb_grant),
    .weight_data        (weight_data),
    .momentum_data      (momentum_data)
  );

  // no write reaches a line between the two reads of one lookup
  for (genvar l = 0; l < LANES_P; l++) begin : g_reads_whole
    reads_whole: assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || !reset_seen)
      between_reads && lane_write[l] |-> lane_write_address[l][7:1] != between_line);
  end

  fill_apart: assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    between_reads && fill_grant |-> fill_address[7:1] != between_line);

endmodule
