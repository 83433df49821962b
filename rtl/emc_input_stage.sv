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

  // Cycles from the dispatch of a first beat or flush_start until the bank's
  // answer (epoch_busy, flush_done) is seen here. That covers the relay and
  // the bank's input register out, up to ten cycles in the bank and the relay
  // back, with room to spare.
  localparam int RETURN_WAIT = 16;
  localparam int WAIT_W = $clog2(RETURN_WAIT + 1);
  localparam int BANK_W = $clog2(BANKS);

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_HOLD,
    FLUSH_WAIT
  } flush_state_t;

  logic                   open;
  logic                   req_ready_q;
  logic                   grad_ready_q;
  logic                   req_accept;
  logic                   grad_accept;

  // lookup pin register and queue entry
  logic                   lookup_pin_valid;
  logic                   lookup_pin_fresh;
  logic [ROW_W-1:0]       lookup_pin_index;
  logic [REQ_TAG_W-1:0]   lookup_pin_tag;
  logic [1:0]             lookup_pin_wait;
  logic                   lookup_entry_valid;
  logic [ROW_W-1:0]       lookup_entry_index;
  logic [REQ_TAG_W-1:0]   lookup_entry_tag;
  logic [1:0]             lookup_entry_wait;

  // gradient pin register and queue entry
  logic                   grad_pin_valid;
  logic                   grad_pin_fresh;
  logic [ROW_W-1:0]       grad_pin_index;
  logic                   grad_pin_first;
  logic                   grad_pin_last;
  logic                   grad_pin_epoch;
  logic [1:0]             grad_pin_wait;
  logic                   grad_entry_valid;
  logic [ROW_W-1:0]       grad_entry_index;
  logic                   grad_entry_first;
  logic                   grad_entry_last;
  logic                   grad_entry_epoch;
  logic [1:0]             grad_entry_wait;

  logic [1:0]             beat_count;
  logic                   epoch_q;
  logic [BANKS-1:0][2:0]  lk_credits;
  logic [BANKS-1:0][4:0]  gb_credits;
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
  logic [BANK_W-1:0]      lookup_pin_bank;
  logic [BANK_W-1:0]      lookup_entry_bank;
  logic [BANK_W-1:0]      grad_pin_bank;
  logic [BANK_W-1:0]      grad_entry_bank;

  assign lookup_pin_bank = lookup_pin_index[BANK_W-1:0];
  assign lookup_entry_bank = lookup_entry_index[BANK_W-1:0];
  assign grad_pin_bank = grad_pin_index[BANK_W-1:0];
  assign grad_entry_bank = grad_entry_index[BANK_W-1:0];

  // A fresh pin entry was accepted at the last edge, so every gradient row
  // still queued is older or of the same edge, and every lookup queued before
  // it (not the fresh lookup pin) is older.
  logic [1:0]             lookup_pin_wait_now;
  logic [1:0]             grad_pin_wait_now;

  always_comb begin
    lookup_pin_wait_now = lookup_pin_wait;
    if (lookup_pin_fresh) begin
      lookup_pin_wait_now = 2'(grad_pin_valid && grad_pin_first && grad_pin_bank == lookup_pin_bank)
                          + 2'(grad_entry_valid && grad_entry_first && grad_entry_bank == lookup_pin_bank);
    end
    grad_pin_wait_now = grad_pin_wait;
    if (grad_pin_fresh) begin
      grad_pin_wait_now = '0;
      if (grad_pin_first) begin
        grad_pin_wait_now = 2'(lookup_entry_valid && lookup_entry_bank == grad_pin_bank)
                          + 2'(lookup_pin_valid && !lookup_pin_fresh && lookup_pin_bank == grad_pin_bank);
      end
    end
  end

  // pick the candidates
  logic                   lookup_head_valid;
  logic [ROW_W-1:0]       lookup_head_index;
  logic [REQ_TAG_W-1:0]   lookup_head_tag;
  logic [1:0]             lookup_head_wait;
  logic [BANK_W-1:0]      lookup_head_bank;
  logic                   grad_head_valid;
  logic [ROW_W-1:0]       grad_head_index;
  logic                   grad_head_first;
  logic                   grad_head_last;
  logic                   grad_head_epoch;
  logic [1:0]             grad_head_wait;
  logic [BANK_W-1:0]      grad_head_bank;

  assign lookup_head_valid = lookup_entry_valid || lookup_pin_valid;
  assign lookup_head_index = lookup_entry_valid ? lookup_entry_index : lookup_pin_index;
  assign lookup_head_tag = lookup_entry_valid ? lookup_entry_tag : lookup_pin_tag;
  assign lookup_head_wait = lookup_entry_valid ? lookup_entry_wait : lookup_pin_wait_now;
  assign lookup_head_bank = lookup_head_index[BANK_W-1:0];

  assign grad_head_valid = grad_entry_valid || grad_pin_valid;
  assign grad_head_index = grad_entry_valid ? grad_entry_index : grad_pin_index;
  assign grad_head_first = grad_entry_valid ? grad_entry_first : grad_pin_first;
  assign grad_head_last = grad_entry_valid ? grad_entry_last : grad_pin_last;
  assign grad_head_epoch = grad_entry_valid ? grad_entry_epoch : grad_pin_epoch;
  assign grad_head_wait = grad_entry_valid ? grad_entry_wait : grad_pin_wait_now;
  assign grad_head_bank = grad_head_index[BANK_W-1:0];

  // wait for the old epoch to leave
  logic                   prev_epoch;
  logic                   prev_queued;
  logic                   prev_clear;
  logic                   commit_go;
  logic                   cfg_go;

  assign prev_epoch = !epoch_q;
  assign prev_queued = (grad_pin_valid && grad_pin_first && grad_pin_epoch == prev_epoch)
                    || (grad_entry_valid && grad_entry_first && grad_entry_epoch == prev_epoch);
  assign prev_clear = !prev_queued && epoch_timer[prev_epoch] == '0 && !epoch_busy[prev_epoch];

  // Decide the commit a cycle ahead, so the switch of the beat bus to the
  // pair and the hold of the gradient beats come from a register. Nothing
  // it rests on can change meanwhile, because a row taken in between
  // carries the current epoch, not the previous one.
  logic                   commit_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_ready <= 1'b0;
    end else begin
      commit_ready <= commit_request && prev_clear && !commit_ready;
    end
  end

  assign commit_go = commit_ready;
  assign cfg_go = commit_go;

  // Decide the gradient beat first: a lookup may leave in the same cycle as
  // an older first beat to its bank, because the bank orders gradient first.
  // No credit is tested here, because a request is only accepted with a
  // credit of its bank to spare (see the ready registers below).
  logic                   grad_go;
  logic                   first_go;
  logic                   lookup_go;

  assign grad_go = grad_head_valid && !cfg_go && (!grad_head_first || grad_head_wait == '0);
  assign first_go = grad_go && grad_head_first;
  assign lookup_go = lookup_head_valid
             && (lookup_head_wait == '0 || (lookup_head_wait == 2'd1 && first_go && grad_head_bank == lookup_head_bank));

  // count down the waits
  logic [1:0]             lookup_pin_wait_next;
  logic [1:0]             lookup_entry_wait_next;
  logic [1:0]             grad_pin_wait_next;
  logic [1:0]             grad_entry_wait_next;

  assign lookup_pin_wait_next = lookup_pin_wait_now
                        - 2'(first_go && grad_head_bank == lookup_pin_bank && lookup_pin_wait_now != '0);
  assign lookup_entry_wait_next = lookup_entry_wait
                      - 2'(first_go && grad_head_bank == lookup_entry_bank && lookup_entry_wait != '0);
  assign grad_pin_wait_next = grad_pin_wait_now
                        - 2'(lookup_go && lookup_head_bank == grad_pin_bank && grad_pin_wait_now != '0);
  assign grad_entry_wait_next = grad_entry_wait
                      - 2'(lookup_go && lookup_head_bank == grad_entry_bank && grad_entry_wait != '0);

  // move the lookup queue
  logic                   lookup_pin_moves;
  logic                   lookup_pin_valid_next;
  logic                   lookup_entry_valid_next;

  assign lookup_pin_moves = lookup_pin_valid && (!lookup_entry_valid || lookup_go);
  assign lookup_pin_valid_next = req_accept || (lookup_pin_valid && !lookup_pin_moves);
  assign lookup_entry_valid_next = lookup_entry_valid ? (!lookup_go || lookup_pin_valid) : (lookup_pin_valid && !lookup_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_pin_valid <= 1'b0;
      lookup_pin_fresh <= 1'b0;
      lookup_entry_valid <= 1'b0;
    end else begin
      lookup_pin_valid <= lookup_pin_valid_next;
      lookup_pin_fresh <= req_accept;
      lookup_entry_valid <= lookup_entry_valid_next;
    end
  end

  logic                   lookup_entry_load;

  assign lookup_entry_load = lookup_pin_moves && lookup_entry_valid_next;

  always_ff @(posedge clk) begin
    lookup_pin_wait <= lookup_pin_wait_next;
    if (lookup_entry_load) begin
      lookup_entry_wait <= lookup_pin_wait_next;
    end else begin
      lookup_entry_wait <= lookup_entry_wait_next;
    end
  end

  // hold the lookup under clock gates
  logic                   lookup_pin_clk;
  logic                   lookup_entry_clk;

  emc_clock_gate u_lookup_pin_gate (
    .clk         (clk),
    .enable      (req_accept),
    .test_enable (scan_en),
    .gated_clk   (lookup_pin_clk)
  );

  emc_clock_gate u_lookup_entry_gate (
    .clk         (clk),
    .enable      (lookup_entry_load),
    .test_enable (scan_en),
    .gated_clk   (lookup_entry_clk)
  );

  always_ff @(posedge lookup_pin_clk) begin
    lookup_pin_index <= req_index;
    lookup_pin_tag <= req_tag;
  end

  always_ff @(posedge lookup_entry_clk) begin
    lookup_entry_index <= lookup_pin_index;
    lookup_entry_tag <= lookup_pin_tag;
  end

  // move the gradient queue
  logic                   grad_pin_moves;
  logic                   grad_pin_valid_next;
  logic                   grad_entry_valid_next;
  logic                   grad_entry_load;
  logic [1:0]             beat_count_next;

  assign grad_pin_moves = grad_pin_valid && (!grad_entry_valid || grad_go);
  assign grad_pin_valid_next = grad_accept || (grad_pin_valid && !grad_pin_moves);
  assign grad_entry_valid_next = grad_entry_valid ? (!grad_go || grad_pin_valid) : (grad_pin_valid && !grad_go);
  assign grad_entry_load = grad_pin_moves && grad_entry_valid_next;
  assign beat_count_next = beat_count + 2'(grad_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grad_pin_valid <= 1'b0;
      grad_pin_fresh <= 1'b0;
      grad_entry_valid <= 1'b0;
      beat_count <= '0;
    end else begin
      grad_pin_valid <= grad_pin_valid_next;
      grad_pin_fresh <= grad_accept;
      grad_entry_valid <= grad_entry_valid_next;
      beat_count <= beat_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (grad_accept && beat_count == '0) begin
      row_epoch <= epoch_q;
    end
    grad_pin_wait <= grad_pin_wait_next;
    if (grad_entry_load) begin
      grad_entry_wait <= grad_pin_wait_next;
    end else begin
      grad_entry_wait <= grad_entry_wait_next;
    end
  end

  // hold the beats under clock gates
  logic                   grad_pin_clk;
  logic                   grad_index_clk;
  logic                   grad_entry_clk;

  emc_clock_gate u_grad_pin_gate (
    .clk         (clk),
    .enable      (grad_accept),
    .test_enable (scan_en),
    .gated_clk   (grad_pin_clk)
  );

  // A row goes where its first beat's index points. The later beats' index
  // is not looked at, since a sender that ends a row early sends the next
  // row's index on beats that still belong to this row.
  emc_clock_gate u_grad_index_gate (
    .clk         (clk),
    .enable      (grad_accept && beat_count == '0),
    .test_enable (scan_en),
    .gated_clk   (grad_index_clk)
  );

  emc_clock_gate u_grad_entry_gate (
    .clk         (clk),
    .enable      (grad_entry_load),
    .test_enable (scan_en),
    .gated_clk   (grad_entry_clk)
  );

  always_ff @(posedge grad_index_clk) begin
    grad_pin_index <= grad_index;
  end

  always_ff @(posedge grad_pin_clk) begin
    grad_pin_first <= beat_count == '0;
    grad_pin_last <= beat_count == 2'd3;
    grad_pin_epoch <= (beat_count == '0) ? epoch_q : row_epoch;
  end

  always_ff @(posedge grad_entry_clk) begin
    grad_entry_index <= grad_pin_index;
    grad_entry_first <= grad_pin_first;
    grad_entry_last <= grad_pin_last;
    grad_entry_epoch <= grad_pin_epoch;
  end

  // Hold the beat data in two slots that both load from the pins. The
  // entry's data stays where it was taken, and the pin entry's lies in the
  // other slot, so moving the pin entry on turns the slot over instead of
  // copying 256 bits.
  logic                   entry_slot;
  logic                   pin_slot_next;
  logic [1:0][BEAT_W-1:0] beat_slot;

  assign pin_slot_next = grad_entry_load ? entry_slot : !entry_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_slot <= 1'b0;
    end else if (grad_entry_load) begin
      entry_slot <= !entry_slot;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_beat_slot
    logic slot_clk;

    emc_clock_gate u_gate (
      .clk         (clk),
      .enable      (grad_accept && pin_slot_next == 1'(k)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      beat_slot[k] <= grad_data;
    end
  end

  // Count a dispatched request against its bank one cycle later, which
  // keeps the credit counters off the dispatch decision. Meanwhile the
  // request still counts as owed.
  logic [BANKS-1:0] lookup_sent;
  logic [BANKS-1:0] row_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_sent <= '0;
      row_sent <= '0;
    end else begin
      lookup_sent <= lk_valid;
      row_sent <= gb_valid & {BANKS{grad_head_first}};
    end
  end

  // keep the credits
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        lk_credits[b] <= 3'(RSP_ENTRIES);
        gb_credits[b] <= 5'(QUEUE_ROWS);
      end else begin
        case ({lookup_sent[b], lk_credit[b]})
          2'b10:   lk_credits[b] <= lk_credits[b] - 1'b1;
          2'b01:   lk_credits[b] <= lk_credits[b] + 1'b1;
          default: lk_credits[b] <= lk_credits[b];
        endcase
        case ({row_sent[b], gb_credit[b]})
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
      epoch_q <= 1'b0;
      epoch_timer <= '0;
    end else begin
      if (commit_go) begin
        epoch_q <= prev_epoch;
      end
      for (int e = 0; e < 2; e++) begin
        if (first_go && grad_head_epoch == 1'(e)) begin
          epoch_timer[e] <= WAIT_W'(RETURN_WAIT);
        end else if (epoch_timer[e] != '0) begin
          epoch_timer[e] <= epoch_timer[e] - 1'b1;
        end
      end
    end
  end

  assign epoch = epoch_q;

  // run the flush
  flush_state_t           flush_state_next;
  logic                   flush_go;

  assign flush_go = flush_state == FLUSH_HOLD && beat_count == '0 && !grad_ready_q
                 && !grad_pin_valid && !grad_entry_valid;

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

  // Take a lookup or a first beat only when every bank has a credit for it
  // beyond those that the queued requests will use, so that nothing accepted
  // waits for a credit. A request that did would hold the other link. Both
  // outcomes of this edge's handshake are worked out from registers, and the
  // handshake picks one last, because it comes from the pins. The gradient
  // link closes for a flush and opens for a first beat only at a row
  // boundary.
  logic [BANKS-1:0] lookup_spare;
  logic [BANKS-1:0] lookup_spare_taken;
  logic [BANKS-1:0] row_spare;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [2:0] lookups_owed;
      logic [2:0] rows_owed;
      lookups_owed = 3'(lookup_pin_valid && lookup_pin_bank == BANK_W'(b))
                   + 3'(lookup_entry_valid && lookup_entry_bank == BANK_W'(b))
                   + 3'(lookup_sent[b]);
      rows_owed = 3'(grad_pin_valid && grad_pin_first && grad_pin_bank == BANK_W'(b))
                + 3'(grad_entry_valid && grad_entry_first && grad_entry_bank == BANK_W'(b))
                + 3'(row_sent[b]);
      lookup_spare[b] = lk_credits[b] > lookups_owed;
      lookup_spare_taken[b] = lk_credits[b] > lookups_owed + 3'd1;
      row_spare[b] = gb_credits[b] > 5'(rows_owed);
    end
  end

  // Ready also needs one queue entry free after this edge, so a beat taken
  // at the next edge always finds room.
  logic lookup_room_idle;
  logic lookup_room_taken;
  logic grad_room_idle;
  logic grad_room_taken;
  logic flush_holds;

  assign lookup_room_idle = !(lookup_pin_valid && !lookup_pin_moves && lookup_entry_valid_next);
  assign lookup_room_taken = !lookup_entry_valid_next;
  assign grad_room_idle = !(grad_pin_valid && !grad_pin_moves && grad_entry_valid_next);
  assign grad_room_taken = !grad_entry_valid_next;
  assign flush_holds = flush_state_next != FLUSH_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready_q <= 1'b0;
      grad_ready_q <= 1'b0;
    end else begin
      if (req_accept) begin
        req_ready_q <= lookup_room_taken && (&lookup_spare_taken);
      end else begin
        req_ready_q <= lookup_room_idle && (&lookup_spare);
      end
      if (grad_accept) begin
        grad_ready_q <= grad_room_taken && (beat_count != 2'd3 || (!flush_holds && (&row_spare)));
      end else begin
        grad_ready_q <= grad_room_idle && (beat_count != '0 || (!flush_holds && (&row_spare)));
      end
    end
  end

  // drive the dispatch
  always_comb begin
    lk_valid = '0;
    gb_valid = '0;
    lk_valid[lookup_head_bank] = lookup_go;
    gb_valid[grad_head_bank] = grad_go;
  end

  assign lk_row = lookup_head_index[ROW_W-1:BANK_W];
  assign lk_tag = lookup_head_tag;
  assign gb_first = grad_head_first;
  assign gb_last = grad_head_last;
  assign gb_row = grad_head_index[ROW_W-1:BANK_W];
  assign gb_epoch = grad_head_epoch;
  assign cfg_valid = cfg_go;
  assign cfg_slot = prev_epoch;

  // The pair rides on the beat bus in a cycle that carries no beat.
  always_comb begin
    if (cfg_go) begin
      gb_data = '0;
      gb_data[31:0] = pair_beta;
      gb_data[63:32] = pair_eta;
    end else begin
      gb_data = beat_slot[grad_entry_valid ? entry_slot : !entry_slot];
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
  closed_gate_req: assert property (@(posedge clk) disable iff (!reset_seen) !(port_enable && open) |-> !req_ready);
  closed_gate_grad: assert property (@(posedge clk) disable iff (!reset_seen) !(port_enable && open) |-> !grad_ready);
  lookup_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) req_accept |-> lookup_pin_moves || !lookup_pin_valid);
  grad_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) grad_accept |-> grad_pin_moves || !grad_pin_valid);
  lookup_after_older_rows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    lookup_go |-> lookup_head_wait == '0 || (lookup_head_wait == 2'd1 && first_go && grad_head_bank == lookup_head_bank));
  row_after_older_lookups: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    first_go |-> grad_head_wait == '0);
  lookup_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    lookup_head_valid |-> lk_credits[lookup_head_bank] > 3'(lookup_sent[lookup_head_bank]));
  row_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (grad_head_valid && grad_head_first) |-> gb_credits[grad_head_bank] > 5'(row_sent[grad_head_bank]));

endmodule
