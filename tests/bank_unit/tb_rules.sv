// Bank rule checks on bad input

// Each case breaks one rule that a bank unit asserts and must be stopped by
// that assertion. A case that runs to its end has failed.
module tb_rules;
  import emc_pkg::*;

  logic  clk = 1'b0;
  logic  rst_n = 1'b0;
  string name = "";

  always #1 clk = ~clk;

  // ---------------------------------------------------------------
  // gradient queue

  logic              gb_valid = 1'b0;
  logic              gb_first = 1'b0;
  logic              gb_last = 1'b0;
  logic              queue_read = 1'b0;
  logic [BEAT_W-1:0] queue_data;
  logic              row_loaded;
  logic [3:0]        row_loaded_slot;
  logic              crowded;

  emc_grad_queue u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .gb_valid        (gb_valid),
    .gb_first        (gb_first),
    .gb_last         (gb_last),
    .gb_data         ('0),
    .first_slot      (4'd0),
    .read_valid      (queue_read),
    .read_slot       (4'd0),
    .read_beat       (2'd0),
    .read_data       (queue_data),
    .row_loaded      (row_loaded),
    .row_loaded_slot (row_loaded_slot),
    .crowded         (crowded)
  );

  // ---------------------------------------------------------------
  // miss table

  logic                  alloc = 1'b0;
  logic                  alloc_ready;
  logic [1:0]            alloc_entry;
  logic [3:0]            miss_active;
  logic [BANK_ROW_W-1:0] miss_row [4];
  logic [1:0]            miss_way [4];
  logic                  victim_valid;
  logic [BANK_ROW_W-1:0] victim_row;
  logic [6:0]            victim_line;
  logic                  fetch_valid;
  logic [1:0]            fetch_entry;
  logic [BANK_ROW_W-1:0] fetch_row;
  logic [6:0]            fetch_line;
  logic                  miss_fill_done = 1'b0;

  emc_miss_table u_misses (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .alloc            (alloc),
    .alloc_row        ('0),
    .alloc_way        (2'd0),
    .alloc_dirty      (1'b0),
    .alloc_victim_tag ('0),
    .alloc_ready      (alloc_ready),
    .alloc_entry      (alloc_entry),
    .active           (miss_active),
    .row              (miss_row),
    .way              (miss_way),
    .victim_valid     (victim_valid),
    .victim_row       (victim_row),
    .victim_line      (victim_line),
    .victim_written   (1'b0),
    .fetch_valid      (fetch_valid),
    .fetch_entry      (fetch_entry),
    .fetch_row        (fetch_row),
    .fetch_line       (fetch_line),
    .fetch_taken      (1'b0),
    .fill_done        (miss_fill_done)
  );

  // ---------------------------------------------------------------
  // fill and write-back engine

  logic              r_valid = 1'b0;
  logic              r_last = 1'b0;
  logic              b_valid = 1'b0;
  logic              fetch_ready = 1'b0;
  logic              fill_grant = 1'b0;
  logic [WORD_W-1:0] no_words [4];
  logic              engine_fetch_taken;
  logic              fill_request;
  logic              fill_momentum;
  logic              fill_pair;
  logic [7:0]        fill_address;
  logic [BEAT_W-1:0] fill_data;
  logic              wb_request;
  logic              wb_momentum;
  logic              wb_pair;
  logic [7:0]        wb_address;
  logic              fill_done;
  logic [1:0]        fill_done_entry;
  logic [6:0]        fill_done_line;
  logic              dirty_clear;
  logic [6:0]        dirty_clear_line;
  logic              engine_idle;
  logic              aw_valid;
  logic [BANK_ROW_W-1:0] aw_row;
  logic              w_valid;
  logic [BEAT_W-1:0] w_data;
  logic              w_last;
  logic              ar_valid;
  logic [BANK_ROW_W-1:0] ar_row;
  logic              ev_writeback;
  logic              ev_axi_error;
  logic              victim_written;
  logic              walk_written;

  assign no_words = '{default: '0};

  emc_fill_wb u_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .victim_valid     (1'b0),
    .victim_row       ('0),
    .victim_line      ('0),
    .victim_written   (victim_written),
    .fetch_valid      (fetch_ready),
    .fetch_entry      (2'd0),
    .fetch_row        ('0),
    .fetch_line       ('0),
    .fetch_taken      (engine_fetch_taken),
    .walk_valid       (1'b0),
    .walk_row         ('0),
    .walk_line        ('0),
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
    .read_grant       (1'b0),
    .weight_data      (no_words),
    .momentum_data    (no_words),
    .fill_done        (fill_done),
    .fill_done_entry  (fill_done_entry),
    .fill_done_line   (fill_done_line),
    .dirty_clear      (dirty_clear),
    .dirty_clear_line (dirty_clear_line),
    .idle             (engine_idle),
    .aw_valid         (aw_valid),
    .aw_row           (aw_row),
    .aw_credit        (1'b0),
    .w_valid          (w_valid),
    .w_data           (w_data),
    .w_last           (w_last),
    .w_credit         (1'b0),
    .ar_valid         (ar_valid),
    .ar_row           (ar_row),
    .ar_credit        (1'b0),
    .r_valid          (r_valid),
    .r_data           ('0),
    .r_resp           (2'b00),
    .r_last           (r_last),
    .b_valid          (b_valid),
    .b_resp           (2'b00),
    .ev_writeback     (ev_writeback),
    .ev_axi_error     (ev_axi_error)
  );

  // ---------------------------------------------------------------
  // macro ports

  logic [1:0]        lane_read = 2'b00;
  logic [1:0]        lane_index [2];
  logic [7:0]        lane_address [2];
  logic [WORD_W-1:0] lane_words [2];
  logic              arb_fill_grant;
  logic              lookup_grant;
  logic              read_grant;
  logic [WORD_W-1:0] weight_data [4];
  logic [WORD_W-1:0] momentum_data [4];

  assign lane_index = '{2'd1, 2'd1};
  assign lane_address = '{8'd0, 8'd0};
  assign lane_words = '{default: '0};

  emc_macro_arb #(
    .LANES_P (2)
  ) u_macros (
    .clk                (clk),
    .rst_n              (rst_n),
    .lane_read          (lane_read),
    .lane_read_index    (lane_index),
    .lane_read_address  (lane_address),
    .lane_write         (2'b00),
    .lane_write_index   (lane_index),
    .lane_write_address (lane_address),
    .lane_weight        (lane_words),
    .lane_momentum      (lane_words),
    .fill_request       (1'b0),
    .fill_momentum      (1'b0),
    .fill_pair          (1'b0),
    .fill_address       (8'd0),
    .fill_data          ('0),
    .fill_grant         (arb_fill_grant),
    .lookup_request     (1'b0),
    .lookup_address     (8'd0),
    .lookup_grant       (lookup_grant),
    .read_request       (1'b0),
    .read_momentum      (1'b0),
    .read_pair          (1'b0),
    .read_address       (8'd0),
    .read_grant         (read_grant),
    .weight_data        (weight_data),
    .momentum_data      (momentum_data)
  );

  // ---------------------------------------------------------------
  // response buffer

  logic                  rsp_credit = 1'b0;
  logic [1:0]            free_entry;
  logic [BANK_ROW_W-1:0] entry_row [RSP_ENTRIES];
  logic [RSP_ENTRIES-1:0] reader_pending;
  logic [RSP_ENTRIES-1:0] reader_on_line;
  logic [6:0]            reader_line [RSP_ENTRIES];
  logic [RSP_ENTRIES-1:0] reader_done;
  logic                  between_reads;
  logic [6:0]            between_line;
  logic                  lookup_request;
  logic [7:0]            lookup_address;
  logic                  rsp_valid;
  logic [BEAT_W-1:0]     rsp_data;
  logic [REQ_TAG_W-1:0]  rsp_tag;
  logic                  rsp_last;
  logic                  lk_credit;

  emc_rsp_buffer u_responses (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .new_valid         (1'b0),
    .new_entry         (2'd0),
    .new_row           ('0),
    .new_tag           ('0),
    .new_wait_rows     ('0),
    .free_entry        (free_entry),
    .resolve_valid     (1'b0),
    .resolve_entry     (2'd0),
    .resolve_line      ('0),
    .resolve_wait_fill (1'b0),
    .resolve_fill      (2'd0),
    .slot_done         ('0),
    .fill_done         (1'b0),
    .fill_done_entry   (2'd0),
    .entry_row         (entry_row),
    .reader_pending    (reader_pending),
    .reader_on_line    (reader_on_line),
    .reader_line       (reader_line),
    .reader_done       (reader_done),
    .between_reads     (between_reads),
    .between_line      (between_line),
    .read_request      (lookup_request),
    .read_address      (lookup_address),
    .read_grant        (1'b0),
    .weight_data       (no_words),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data),
    .rsp_tag           (rsp_tag),
    .rsp_last          (rsp_last),
    .rsp_credit        (rsp_credit),
    .lk_credit         (lk_credit)
  );

  // ---------------------------------------------------------------
  // cases

  initial begin
    void'($value$plusargs("case=%s", name));
    $display("tb_rules: case %s", name);

    // Hold the reset for eight edges, because the units' properties stay
    // off until they have seen it low at six edges in a row
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    case (name)
      "queue_overflow": begin
        queue_read = 1'b1;
        for (int i = 0; i < 8; i++) begin
          gb_valid = 1'b1;
          gb_first = i % 4 == 0;
          gb_last = i % 4 == 3;
          @(negedge clk);
        end
      end
      "queue_framing": begin
        gb_valid = 1'b1;
        gb_first = 1'b1;
        gb_last = 1'b1;
        @(negedge clk);
      end
      "miss_overflow": begin
        alloc = 1'b1;
        repeat (5) @(negedge clk);
      end
      "miss_free_empty": begin
        miss_fill_done = 1'b1;
        @(negedge clk);
      end
      "read_data_unasked": begin
        r_valid = 1'b1;
        @(negedge clk);
      end
      "write_response_unasked": begin
        b_valid = 1'b1;
        repeat (2) @(negedge clk);
      end
      "response_credit_extra": begin
        rsp_credit = 1'b1;
        repeat (3) @(negedge clk);
      end
      "lanes_share_macro": begin
        lane_read = 2'b11;
        @(negedge clk);
      end
      default: begin
        $display("tb_rules: no case named %s", name);
      end
    endcase
    repeat (4) @(negedge clk);
    $display("tb_rules: case %s ran to its end, so its rule did not fire", name);
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
