// Request and gradient input stage

module emc_input_stage
  import emc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      port_enable,

  // lookup link
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [ROW_W-1:0]          req_index,
  input  logic [REQ_TAG_W-1:0]      req_tag,

  // gradient link
  input  logic                      grad_valid,
  output logic                      grad_ready,
  input  logic [ROW_W-1:0]          grad_index,
  input  logic [BEAT_W-1:0]         grad_data,
  input  logic                      grad_last,

  // dispatch to the relays
  output logic [BANKS-1:0]          lk_valid,
  output logic [BANK_ROW_W-1:0]     lk_row,
  output logic [REQ_TAG_W-1:0]      lk_tag,
  output logic [BANKS-1:0]          gb_valid,
  output logic                      gb_first,
  output logic                      gb_last,
  output logic [BANK_ROW_W-1:0]     gb_row,
  output logic                      gb_epoch,
  output logic [BEAT_W-1:0]         gb_data,
  output logic                      cfg_valid,
  output logic                      cfg_slot,
  output logic                      flush_start,

  // returns from the relays
  input  logic [BANKS-1:0]          lk_credit,
  input  logic [BANKS-1:0]          gb_credit,
  input  logic [1:0]                epoch_busy,
  input  logic                      flush_done,

  // registers
  input  logic                      commit_request,
  input  logic [31:0]               pair_beta,
  input  logic [31:0]               pair_eta,
  output logic                      commit_done,
  input  logic                      flush_request,
  output logic                      flush_busy,
  output logic                      epoch,
  output logic                      lookup_accepted,
  output logic                      row_accepted,
  output logic                      framing_error
);

  // Cycles from the dispatch of a first beat or flush_start until the bank's
  // answer (epoch_busy, flush_done) is seen here: three registers out, up to
  // ten cycles in the bank, three registers back.
  localparam int RETURN_WAIT = 16;
  localparam int WAIT_W = $clog2(RETURN_WAIT + 1);
  localparam int BANK_W = $clog2(BANKS);

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_HOLD,
    FLUSH_WAIT
  } flush_state_t;

  logic open;
  logic req_ready_q;
  logic grad_ready_q;
  logic req_accept;
  logic grad_accept;

  // lookup queue: pin register and one entry behind it
  logic                   lpin_valid;
  logic                   lpin_fresh;
  logic [ROW_W-1:0]       lpin_index;
  logic [REQ_TAG_W-1:0]   lpin_tag;
  logic [1:0]             lpin_wait;
  logic                   lq_valid;
  logic [ROW_W-1:0]       lq_index;
  logic [REQ_TAG_W-1:0]   lq_tag;
  logic [1:0]             lq_wait;

  // gradient queue: pin register and one entry behind it
  logic                   gpin_valid;
  logic                   gpin_fresh;
  logic [ROW_W-1:0]       gpin_index;
  logic                   gpin_first;
  logic                   gpin_last;
  logic                   gpin_epoch;
  logic [1:0]             gpin_wait;
  logic [BEAT_W-1:0]      gpin_data;
  logic                   gq_valid;
  logic [ROW_W-1:0]       gq_index;
  logic                   gq_first;
  logic                   gq_last;
  logic                   gq_epoch;
  logic [1:0]             gq_wait;
  logic [BEAT_W-1:0]      gq_data;

  logic [1:0]             beat_count;
  logic                   epoch_q;
  logic [BANKS-1:0][2:0]  lk_credits;
  logic [BANKS-1:0][4:0]  gb_credits;
  logic                   init_pending;
  logic                   row_epoch;
  logic [1:0][WAIT_W-1:0] epoch_timer;
  flush_state_t           flush_state;
  logic [WAIT_W-1:0]      flush_timer;

  // port gates
  always_ff @(posedge clk) begin
    open <= rst_n;
  end

  assign req_ready = req_ready_q && port_enable && open;
  assign grad_ready = grad_ready_q && port_enable && open;
  assign req_accept = req_valid && req_ready;
  assign grad_accept = grad_valid && grad_ready;

  // count matching entries of the other link
  logic [BANK_W-1:0] lpin_bank;
  logic [BANK_W-1:0] lq_bank;
  logic [BANK_W-1:0] gpin_bank;
  logic [BANK_W-1:0] gq_bank;

  assign lpin_bank = lpin_index[BANK_W-1:0];
  assign lq_bank = lq_index[BANK_W-1:0];
  assign gpin_bank = gpin_index[BANK_W-1:0];
  assign gq_bank = gq_index[BANK_W-1:0];

  // A fresh pin entry was accepted at the last edge, so every gradient row
  // still queued is older or of the same edge, and every lookup queued before
  // it (not the fresh lookup pin) is older.
  logic [1:0] lpin_wait_now;
  logic [1:0] gpin_wait_now;

  always_comb begin
    lpin_wait_now = lpin_wait;
    if (lpin_fresh) begin
      lpin_wait_now = 2'(gpin_valid && gpin_first && gpin_bank == lpin_bank)
                    + 2'(gq_valid && gq_first && gq_bank == lpin_bank);
    end
    gpin_wait_now = gpin_wait;
    if (gpin_fresh) begin
      gpin_wait_now = '0;
      if (gpin_first) begin
        gpin_wait_now = 2'(lq_valid && lq_bank == gpin_bank)
                      + 2'(lpin_valid && !lpin_fresh && lpin_bank == gpin_bank);
      end
    end
  end

  // pick the candidates
  logic                 lc_valid;
  logic [ROW_W-1:0]     lc_index;
  logic [REQ_TAG_W-1:0] lc_tag;
  logic [1:0]           lc_wait;
  logic [BANK_W-1:0]    lc_bank;
  logic                 gc_valid;
  logic [ROW_W-1:0]     gc_index;
  logic                 gc_first;
  logic                 gc_last;
  logic                 gc_epoch;
  logic [1:0]           gc_wait;
  logic [BANK_W-1:0]    gc_bank;

  assign lc_valid = lq_valid || lpin_valid;
  assign lc_index = lq_valid ? lq_index : lpin_index;
  assign lc_tag = lq_valid ? lq_tag : lpin_tag;
  assign lc_wait = lq_valid ? lq_wait : lpin_wait_now;
  assign lc_bank = lc_index[BANK_W-1:0];

  assign gc_valid = gq_valid || gpin_valid;
  assign gc_index = gq_valid ? gq_index : gpin_index;
  assign gc_first = gq_valid ? gq_first : gpin_first;
  assign gc_last = gq_valid ? gq_last : gpin_last;
  assign gc_epoch = gq_valid ? gq_epoch : gpin_epoch;
  assign gc_wait = gq_valid ? gq_wait : gpin_wait_now;
  assign gc_bank = gc_index[BANK_W-1:0];

  // wait for the old epoch to leave
  logic prev_epoch;
  logic prev_queued;
  logic prev_clear;
  logic commit_go;
  logic cfg_go;

  assign prev_epoch = !epoch_q;
  assign prev_queued = (gpin_valid && gpin_first && gpin_epoch == prev_epoch)
                    || (gq_valid && gq_first && gq_epoch == prev_epoch);
  assign prev_clear = !prev_queued && epoch_timer[prev_epoch] == '0 && !epoch_busy[prev_epoch];
  assign commit_go = commit_request && prev_clear && !init_pending;
  assign cfg_go = init_pending || commit_go;

  // Decide the gradient beat first: a lookup may leave in the same cycle as
  // an older first beat to its bank, because the bank orders gradient first.
  logic g_go;
  logic g_first_go;
  logic l_go;

  assign g_go = gc_valid && !cfg_go
             && (!gc_first || (gb_credits[gc_bank] != '0 && gc_wait == '0));
  assign g_first_go = g_go && gc_first;
  assign l_go = lc_valid && lk_credits[lc_bank] != '0
             && (lc_wait == '0 || (lc_wait == 2'd1 && g_first_go && gc_bank == lc_bank));

  // count down the waits
  logic [1:0] lpin_wait_next;
  logic [1:0] lq_wait_next;
  logic [1:0] gpin_wait_next;
  logic [1:0] gq_wait_next;

  assign lpin_wait_next = lpin_wait_now
                        - 2'(g_first_go && gc_bank == lpin_bank && lpin_wait_now != '0);
  assign lq_wait_next = lq_wait
                      - 2'(g_first_go && gc_bank == lq_bank && lq_wait != '0);
  assign gpin_wait_next = gpin_wait_now
                        - 2'(l_go && lc_bank == gpin_bank && gpin_wait_now != '0);
  assign gq_wait_next = gq_wait
                      - 2'(l_go && lc_bank == gq_bank && gq_wait != '0);

  // move the lookup queue
  logic lpin_moves;
  logic lpin_valid_next;
  logic lq_valid_next;

  assign lpin_moves = lpin_valid && (!lq_valid || l_go);
  assign lpin_valid_next = req_accept || (lpin_valid && !lpin_moves);
  assign lq_valid_next = lq_valid ? (!l_go || lpin_valid) : (lpin_valid && !l_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lpin_valid <= 1'b0;
      lpin_fresh <= 1'b0;
      lq_valid <= 1'b0;
    end else begin
      lpin_valid <= lpin_valid_next;
      lpin_fresh <= req_accept;
      lq_valid <= lq_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (req_accept) begin
      lpin_index <= req_index;
      lpin_tag <= req_tag;
    end
    lpin_wait <= lpin_wait_next;
    lq_wait <= lq_wait_next;
    if (lpin_moves && lq_valid_next) begin
      lq_index <= lpin_index;
      lq_tag <= lpin_tag;
      lq_wait <= lpin_wait_next;
    end
  end

  // move the gradient queue
  logic gpin_moves;
  logic gpin_valid_next;
  logic gq_valid_next;
  logic gq_load;
  logic [1:0] beat_count_next;

  assign gpin_moves = gpin_valid && (!gq_valid || g_go);
  assign gpin_valid_next = grad_accept || (gpin_valid && !gpin_moves);
  assign gq_valid_next = gq_valid ? (!g_go || gpin_valid) : (gpin_valid && !g_go);
  assign gq_load = gpin_moves && gq_valid_next;
  assign beat_count_next = beat_count + 2'(grad_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gpin_valid <= 1'b0;
      gpin_fresh <= 1'b0;
      gq_valid <= 1'b0;
      beat_count <= '0;
    end else begin
      gpin_valid <= gpin_valid_next;
      gpin_fresh <= grad_accept;
      gq_valid <= gq_valid_next;
      beat_count <= beat_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (grad_accept) begin
      gpin_index <= grad_index;
      gpin_first <= beat_count == '0;
      gpin_last <= beat_count == 2'd3;
      gpin_epoch <= (beat_count == '0) ? epoch_q : row_epoch;
    end
    if (grad_accept && beat_count == '0) begin
      row_epoch <= epoch_q;
    end
    gpin_wait <= gpin_wait_next;
    gq_wait <= gq_wait_next;
    if (gq_load) begin
      gq_index <= gpin_index;
      gq_first <= gpin_first;
      gq_last <= gpin_last;
      gq_epoch <= gpin_epoch;
      gq_wait <= gpin_wait_next;
    end
  end

  // hold the beat data under clock gates
  logic gpin_clk;
  logic gq_clk;

  emc_clock_gate u_gpin_gate (
    .clk         (clk),
    .enable      (grad_accept),
    .test_enable (scan_en),
    .gated_clk   (gpin_clk)
  );

  emc_clock_gate u_gq_gate (
    .clk         (clk),
    .enable      (gq_load),
    .test_enable (scan_en),
    .gated_clk   (gq_clk)
  );

  always_ff @(posedge gpin_clk) begin
    gpin_data <= grad_data;
  end

  always_ff @(posedge gq_clk) begin
    gq_data <= gpin_data;
  end

  // keep the credits
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        lk_credits[b] <= 3'(RSP_ENTRIES);
        gb_credits[b] <= 5'(QUEUE_ROWS);
      end else begin
        // select the count late, after the dispatch decision
        case ({l_go && lc_bank == BANK_W'(b), lk_credit[b]})
          2'b10:   lk_credits[b] <= lk_credits[b] - 1'b1;
          2'b01:   lk_credits[b] <= lk_credits[b] + 1'b1;
          default: lk_credits[b] <= lk_credits[b];
        endcase
        case ({g_first_go && gc_bank == BANK_W'(b), gb_credit[b]})
          2'b10:   gb_credits[b] <= gb_credits[b] - 1'b1;
          2'b01:   gb_credits[b] <= gb_credits[b] + 1'b1;
          default: gb_credits[b] <= gb_credits[b];
        endcase
      end
    end
  end

  // Switch the epoch in the cycle that sends the pair. Every row keeps the
  // epoch of its first beat, so the switch falls between two rows.
  assign commit_done = commit_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_pending <= 1'b1;
      epoch_q <= 1'b0;
      epoch_timer <= '0;
    end else begin
      init_pending <= 1'b0;
      if (commit_go) begin
        epoch_q <= prev_epoch;
      end
      for (int e = 0; e < 2; e++) begin
        if (g_first_go && gc_epoch == 1'(e)) begin
          epoch_timer[e] <= WAIT_W'(RETURN_WAIT);
        end else if (epoch_timer[e] != '0) begin
          epoch_timer[e] <= epoch_timer[e] - 1'b1;
        end
      end
    end
  end

  assign epoch = epoch_q;

  // run the flush
  flush_state_t flush_state_next;
  logic flush_go;
  logic grad_hold_next;

  assign flush_go = flush_state == FLUSH_HOLD && beat_count == '0 && !grad_ready_q
                 && !gpin_valid && !gq_valid;

  always_comb begin
    flush_state_next = flush_state;
    case (flush_state)
      FLUSH_IDLE: begin
        if (flush_request) begin
          flush_state_next = FLUSH_HOLD;
        end
      end
      FLUSH_HOLD: begin
        if (flush_go) begin
          flush_state_next = FLUSH_WAIT;
        end
      end
      default: begin
        if (flush_timer == '0 && flush_done) begin
          flush_state_next = FLUSH_IDLE;
        end
      end
    endcase
  end

  assign grad_hold_next = flush_state_next != FLUSH_IDLE && beat_count_next == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      flush_timer <= '0;
    end else begin
      flush_state <= flush_state_next;
      if (flush_go) begin
        flush_timer <= WAIT_W'(RETURN_WAIT);
      end else if (flush_timer != '0) begin
        flush_timer <= flush_timer - 1'b1;
      end
    end
  end

  assign flush_busy = flush_state != FLUSH_IDLE;
  assign flush_start = flush_go;

  // Ready stays up while one queue entry is free after this edge, so a beat
  // taken at the next edge always finds room.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready_q <= 1'b0;
      grad_ready_q <= 1'b0;
    end else begin
      req_ready_q <= !(lpin_valid_next && lq_valid_next);
      grad_ready_q <= !(gpin_valid_next && gq_valid_next) && !grad_hold_next;
    end
  end

  // drive the dispatch
  always_comb begin
    lk_valid = '0;
    gb_valid = '0;
    lk_valid[lc_bank] = l_go;
    gb_valid[gc_bank] = g_go;
  end

  assign lk_row = lc_index[ROW_W-1:BANK_W];
  assign lk_tag = lc_tag;
  assign gb_first = gc_first;
  assign gb_last = gc_last;
  assign gb_row = gc_index[ROW_W-1:BANK_W];
  assign gb_epoch = gc_epoch;
  assign cfg_valid = cfg_go;
  assign cfg_slot = init_pending ? 1'b0 : prev_epoch;

  // The pair rides on the beat bus in a cycle that carries no beat.
  always_comb begin
    if (cfg_go) begin
      gb_data = '0;
      gb_data[31:0] = pair_beta;
      gb_data[63:32] = pair_eta;
    end else if (gq_valid) begin
      gb_data = gq_data;
    end else begin
      gb_data = gpin_data;
    end
  end

  // report to the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_accepted <= 1'b0;
      row_accepted <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      lookup_accepted <= req_accept;
      row_accepted <= grad_accept && beat_count == '0;
      framing_error <= grad_accept && (grad_last != (beat_count == 2'd3));
    end
  end

  // properties of the ordering point
  closed_gate_req: assert property (@(posedge clk) !(port_enable && open) |-> !req_ready);
  closed_gate_grad: assert property (@(posedge clk) !(port_enable && open) |-> !grad_ready);
  lookup_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) req_accept |-> lpin_moves || !lpin_valid);
  grad_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) grad_accept |-> gpin_moves || !gpin_valid);
  lookup_after_older_rows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    l_go |-> lc_wait == '0 || (lc_wait == 2'd1 && g_first_go && gc_bank == lc_bank));
  row_after_older_lookups: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    g_first_go |-> gc_wait == '0);
  lookup_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) l_go |-> lk_credits[lc_bank] != '0);
  row_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) g_first_go |-> gb_credits[gc_bank] != '0);

endmodule
