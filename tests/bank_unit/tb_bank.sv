// Bank partition bench

module tb_bank;
  import emc_pkg::*;
  import emc_arith_pkg::*;

  parameter int LANES_P = LANES;

  typedef logic [BANK_ROW_W-1:0] row_t;
  typedef logic [2047:0]         line_t;
  typedef logic [1023:0]         half_t;

  // ---------------------------------------------------------------
  // clock, reset and run settings

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   seed = 1;
  int   run_cycles = 20000;
  int   lookup_rate = 30;
  int   grad_rate = 30;
  int   row_sets = 2;
  int   row_tags = 12;
  int   rsp_stall = 0;
  int   axi_latency = 12;
  int   error_rate = 0;
  int   flushes = 2;
  string scenario = "random";
  int   errors = 0;

  always #1 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------
  // device

  logic                      lk_valid = 1'b0;
  row_t                      lk_row = '0;
  logic [REQ_TAG_W-1:0]      lk_tag = '0;
  logic                      lk_credit;
  logic                      gb_valid = 1'b0;
  logic                      gb_first = 1'b0;
  logic                      gb_last = 1'b0;
  row_t                      gb_row = '0;
  logic                      gb_epoch = 1'b0;
  logic [BEAT_W-1:0]         gb_data = '0;
  logic                      gb_credit;
  logic                      cfg_pair_valid = 1'b0;
  logic                      cfg_pair_slot = 1'b0;
  logic [31:0]               cfg_beta = '0;
  logic [31:0]               cfg_eta = '0;
  logic                      flush_start = 1'b0;
  logic                      flush_done;
  logic [1:0]                epoch_busy;
  logic                      ev_hit;
  logic                      ev_miss;
  logic                      ev_writeback;
  logic                      ev_axi_error;
  logic                      rsp_valid;
  logic [BEAT_W-1:0]         rsp_data;
  logic [REQ_TAG_W-1:0]      rsp_tag;
  logic                      rsp_last;
  logic                      rsp_credit = 1'b0;
  logic                      aw_valid;
  row_t                      aw_row;
  logic                      aw_credit = 1'b0;
  logic                      w_valid;
  logic [BEAT_W-1:0]         w_data;
  logic                      w_last;
  logic                      w_credit = 1'b0;
  logic                      ar_valid;
  row_t                      ar_row;
  logic                      ar_credit = 1'b0;
  logic                      r_valid = 1'b0;
  logic [BEAT_W-1:0]         r_data = '0;
  logic [1:0]                r_resp = '0;
  logic                      r_last = 1'b0;
  logic                      b_valid = 1'b0;
  logic [1:0]                b_resp = '0;
  logic [BANK_CHAINS-1:0]    scan_out;

  emc_bank #(
    .LANES_P (LANES_P)
  ) dut (
    .core_clk       (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .lk_valid       (lk_valid),
    .lk_row         (lk_row),
    .lk_tag         (lk_tag),
    .lk_credit      (lk_credit),
    .gb_valid       (gb_valid),
    .gb_first       (gb_first),
    .gb_last        (gb_last),
    .gb_row         (gb_row),
    .gb_epoch       (gb_epoch),
    .gb_data        (gb_data),
    .gb_credit      (gb_credit),
    .cfg_pair_valid (cfg_pair_valid),
    .cfg_pair_slot  (cfg_pair_slot),
    .cfg_beta       (cfg_beta),
    .cfg_eta        (cfg_eta),
    .flush_start    (flush_start),
    .flush_done     (flush_done),
    .epoch_busy     (epoch_busy),
    .ev_hit         (ev_hit),
    .ev_miss        (ev_miss),
    .ev_writeback   (ev_writeback),
    .ev_axi_error   (ev_axi_error),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_tag        (rsp_tag),
    .rsp_last       (rsp_last),
    .rsp_credit     (rsp_credit),
    .aw_valid       (aw_valid),
    .aw_row         (aw_row),
    .aw_credit      (aw_credit),
    .w_valid        (w_valid),
    .w_data         (w_data),
    .w_last         (w_last),
    .w_credit       (w_credit),
    .ar_valid       (ar_valid),
    .ar_row         (ar_row),
    .ar_credit      (ar_credit),
    .r_valid        (r_valid),
    .r_data         (r_data),
    .r_resp         (r_resp),
    .r_last         (r_last),
    .b_valid        (b_valid),
    .b_resp         (b_resp)
  );

  // no control output is unknown once the reset has passed the input register
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= rst_n;
    if (reset_seen && $isunknown({lk_credit, gb_credit, flush_done, epoch_busy, ev_hit, ev_miss, ev_writeback,
                                  ev_axi_error, rsp_valid, rsp_last, aw_valid, w_valid, w_last, ar_valid})) begin
      $error("a control output is unknown at cycle %0d", cycle);
      errors++;
    end
  end

  // ---------------------------------------------------------------
  // reference: memory, the cache's view and the coefficient pairs

  line_t       memory [row_t];
  line_t       reference [row_t];
  logic [31:0] pair_beta [2];
  logic [31:0] pair_eta [2];

  // small normal BF16 values, so that no update overflows
  function automatic line_t first_contents(row_t row);
    line_t value;
    int unsigned hash;
    hash = row * 32'h9E37_79B9 + 32'h7F4A_7C15;
    for (int i = 0; i < 128; i++) begin
      hash = hash * 32'h0019_660D + 32'h3C6E_F35F;
      value[16*i +: 16] = {hash[31], 1'b0, 3'b111, hash[18:16], hash[7:0]};
    end
    return value;
  endfunction

  function automatic line_t memory_line(row_t row);
    if (!memory.exists(row))
      memory[row] = first_contents(row);
    return memory[row];
  endfunction

  function automatic line_t reference_line(row_t row);
    if (!reference.exists(row))
      reference[row] = memory_line(row);
    return reference[row];
  endfunction

  // requests in acceptance order; a row is applied once its beats are in
  typedef struct {
    bit          grad;
    row_t        row;
    logic [7:0]  tag;
    int          number;
  } event_t;

  event_t      history [$];
  half_t       grad_data [int];
  logic        grad_epoch [int];
  int          grad_beats [int];
  half_t       expected [int];
  int          tag_number [int];
  int          grads_sent = 0;
  int          lookups_sent = 0;
  int          responses = 0;

  task automatic apply_history();
    while (history.size() != 0) begin
      event_t item;
      item = history[0];
      if (item.grad) begin
        line_t value;
        if (grad_beats[item.number] != 4)
          break;
        value = reference_line(item.row);
        for (int i = 0; i < 64; i++) begin
          logic [31:0] result;
          result = update(value[16*i +: 16], value[1024 + 16*i +: 16], grad_data[item.number][16*i +: 16],
                          pair_beta[grad_epoch[item.number]], pair_eta[grad_epoch[item.number]]);
          value[16*i +: 16] = result[31:16];
          value[1024 + 16*i +: 16] = result[15:0];
        end
        reference[item.row] = value;
        grad_data.delete(item.number);
      end else begin
        line_t value;
        value = reference_line(item.row);
        expected[item.number] = value[1023:0];
      end
      void'(history.pop_front());
    end
  endtask

  // ---------------------------------------------------------------
  // station: credits

  int lookup_credits = RSP_ENTRIES;
  int grad_credits = QUEUE_ROWS;
  int rsp_credits_owed [$];
  int aw_owed [$];
  int w_owed [$];
  int ar_owed [$];

  always @(posedge clk) begin
    if (rst_n && lk_credit)
      lookup_credits++;
    if (rst_n && gb_credit)
      grad_credits++;
  end

  // return a credit for each item after a delay
  always @(negedge clk) begin
    rsp_credit <= 1'b0;
    aw_credit <= 1'b0;
    w_credit <= 1'b0;
    ar_credit <= 1'b0;
    if (rsp_credits_owed.size() != 0 && rsp_credits_owed[0] <= cycle && rsp_stall == 0) begin
      void'(rsp_credits_owed.pop_front());
      rsp_credit <= 1'b1;
    end
    if (aw_owed.size() != 0 && aw_owed[0] <= cycle) begin
      void'(aw_owed.pop_front());
      aw_credit <= 1'b1;
    end
    if (w_owed.size() != 0 && w_owed[0] <= cycle) begin
      void'(w_owed.pop_front());
      w_credit <= 1'b1;
    end
    if (ar_owed.size() != 0 && ar_owed[0] <= cycle) begin
      void'(ar_owed.pop_front());
      ar_credit <= 1'b1;
    end
  end

  // ---------------------------------------------------------------
  // station: responses

  int          rsp_beat = 0;
  logic [7:0]  rsp_current;
  half_t       rsp_collect;
  int          lookup_edge [int];
  int          first_beat_edge [int];
  int          answered_edge [int];

  always @(posedge clk) begin
    if (rst_n && rsp_valid) begin
      rsp_credits_owed.push_back(cycle + 1 + $urandom_range(0, 3));
      if (rsp_credits_owed.size() > STATION_RSP_CREDITS) begin
        $error("response beat beyond the station's credits");
        errors++;
      end
      if (rsp_beat == 0) begin
        rsp_current = rsp_tag;
        first_beat_edge[tag_number[rsp_tag]] = cycle;
      end else if (rsp_tag != rsp_current) begin
        $error("response beats of two lookups interleave");
        errors++;
      end
      rsp_collect[256*rsp_beat +: 256] = rsp_data;
      if (rsp_last != (rsp_beat == 3)) begin
        $error("rsp_last on beat %0d", rsp_beat);
        errors++;
      end
      rsp_beat = rsp_beat == 3 ? 0 : rsp_beat + 1;
      if (rsp_beat == 0) begin
        int number;
        number = tag_number[rsp_current];
        apply_history();
        if (!expected.exists(number)) begin
          $error("response for tag %0d before its lookup was applied", rsp_current);
          errors++;
        end else if (expected[number] !== rsp_collect) begin
          $error("lookup %0d (tag %0d) returned wrong weights", number, rsp_current);
          errors++;
        end
        expected.delete(number);
        answered_edge[number] = cycle;
        responses++;
      end
    end else if (rst_n && rsp_beat != 0) begin
      $error("response beats are not back to back");
      errors++;
    end
  end

  // ---------------------------------------------------------------
  // AXI memory

  row_t        write_rows [$];
  line_t       write_line;
  int          write_beat = 0;
  row_t        unanswered [$];
  int          b_due [$];
  row_t        read_row;
  int          read_beats_left = 0;
  int          read_due = 0;
  bit          read_open = 1'b0;
  int          ar_count = 0;
  int          aw_count = 0;
  int          miss_events = 0;
  int          writeback_events = 0;
  int          error_events = 0;
  int          errors_sent = 0;
  bit          burst_error = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (ev_miss)
        miss_events++;
      if (ev_writeback)
        writeback_events++;
      if (ev_axi_error)
        error_events++;
      if (aw_valid) begin
        aw_count++;
        aw_owed.push_back(cycle + 1 + $urandom_range(0, 4));
        if (aw_owed.size() > STATION_AW_CREDITS) begin
          $error("AW beyond the station's credits");
          errors++;
        end
        write_rows.push_back(aw_row);
        unanswered.push_back(aw_row);
      end
      if (w_valid) begin
        w_owed.push_back(cycle + 1 + $urandom_range(0, 6));
        if (w_owed.size() > STATION_W_CREDITS) begin
          $error("W beat beyond the station's credits");
          errors++;
        end
        if (write_rows.size() == 0) begin
          $error("W beat before its AW");
          errors++;
        end
        write_line[256*write_beat +: 256] = w_data;
        if (w_last != (write_beat == 7)) begin
          $error("w_last on beat %0d", write_beat);
          errors++;
        end
        write_beat = (write_beat + 1) % 8;
        if (write_beat == 0) begin
          memory[write_rows[0]] = write_line;
          void'(write_rows.pop_front());
          b_due.push_back(cycle + $urandom_range(2, axi_latency));
        end
      end
      if (ar_valid) begin
        ar_count++;
        ar_owed.push_back(cycle + 1 + $urandom_range(0, 4));
        if (ar_owed.size() > STATION_AR_CREDITS) begin
          $error("AR beyond the station's credits");
          errors++;
        end
        if (read_open) begin
          $error("a second AR while a burst is open");
          errors++;
        end
        foreach (unanswered[i])
          if (unanswered[i] == ar_row) begin
            $error("fetch of row %h before the write response of its write-back", ar_row);
            errors++;
          end
        foreach (write_rows[i])
          if (write_rows[i] == ar_row) begin
            $error("fetch of row %h before its write-back data", ar_row);
            errors++;
          end
        read_open = 1'b1;
        read_row = ar_row;
        read_beats_left = 8;
        read_due = cycle + $urandom_range(3, axi_latency);
      end
    end
  end

  // read data and write responses
  always @(negedge clk) begin
    r_valid <= 1'b0;
    r_last <= 1'b0;
    b_valid <= 1'b0;
    if (read_open && read_due <= cycle && $urandom_range(0, 3) != 0) begin
      line_t value;
      int beat;
      value = memory_line(read_row);
      beat = 8 - read_beats_left;
      r_valid <= 1'b1;
      r_data <= value[256*beat +: 256];
      r_resp <= 2'b00;
      if (beat == 0)
        burst_error = 1'b0;
      if (error_rate != 0 && $urandom_range(0, 99) < error_rate) begin
        r_resp <= 2'b10;
        burst_error = 1'b1;
      end
      if (beat == 7 && burst_error)
        errors_sent++;
      r_last <= beat == 7;
      read_beats_left--;
      if (read_beats_left == 0)
        read_open = 1'b0;
    end
    if (b_due.size() != 0 && b_due[0] <= cycle) begin
      void'(b_due.pop_front());
      void'(unanswered.pop_front());
      b_valid <= 1'b1;
      b_resp <= 2'b00;
      if (error_rate != 0 && $urandom_range(0, 99) < error_rate) begin
        b_resp <= 2'b11;
        errors_sent++;
      end
    end
  end

  // ---------------------------------------------------------------
  // traffic

  int   grad_beat = 0;
  row_t grad_row;
  logic grad_row_epoch;
  int   grad_number;
  bit   grads_held = 1'b0;
  bit   lookups_held = 1'b0;
  bit   traffic = 1'b0;
  int   next_tag = 0;
  row_t pinned_row = '0;
  bit   pinned = 1'b0;

  function automatic row_t pick_row();
    if (pinned)
      return pinned_row;
    return {23'($urandom_range(0, row_tags - 1)), 5'($urandom_range(0, row_sets - 1))};
  endfunction

  task automatic send_lookup(row_t row);
    lk_valid <= 1'b1;
    lk_row <= row;
    lk_tag <= 8'(next_tag);
    tag_number[next_tag] = lookups_sent;
    lookup_edge[lookups_sent] = cycle;
    history.push_back('{grad: 1'b0, row: row, tag: 8'(next_tag), number: lookups_sent});
    lookups_sent++;
    lookup_credits--;
    next_tag = (next_tag + 1) % 256;
  endtask

  task automatic send_beat();
    logic [BEAT_W-1:0] data;
    for (int i = 0; i < 16; i++) begin
      logic [15:0] value;
      value = {1'($urandom_range(0, 1)), 1'b0, 3'b110, 3'($urandom_range(0, 7)), 8'($urandom_range(0, 255))};
      data[16*i +: 16] = value;
    end
    if (grad_beat == 0) begin
      grad_number = grads_sent;
      grads_sent++;
      grad_credits--;
      grad_beats[grad_number] = 0;
      grad_epoch[grad_number] = grad_row_epoch;
      grad_data[grad_number] = '0;
      history.push_back('{grad: 1'b1, row: grad_row, tag: 8'h00, number: grad_number});
    end
    gb_valid <= 1'b1;
    gb_first <= grad_beat == 0;
    gb_last <= grad_beat == 3;
    gb_row <= grad_row;
    gb_epoch <= grad_row_epoch;
    gb_data <= data;
    grad_data[grad_number][256*grad_beat +: 256] = data;
    grad_beats[grad_number]++;
    grad_beat = (grad_beat + 1) % 4;
  endtask

  // drive at the falling edge, either at random or as the scenario asks
  bit   want_lookup = 1'b0;
  row_t want_lookup_row;
  bit   want_grad = 1'b0;
  row_t want_grad_row;

  always @(negedge clk) begin
    lk_valid <= 1'b0;
    gb_valid <= 1'b0;
    if (traffic) begin
      if (grad_beat != 0) begin
        if ($urandom_range(0, 99) < 80)
          send_beat();
      end else if (!grads_held && grad_credits > 0 && $urandom_range(0, 99) < grad_rate) begin
        grad_row = pick_row();
        grad_row_epoch = 1'($urandom_range(0, 1));
        send_beat();
      end
      if (!lookups_held && lookup_credits > 0 && $urandom_range(0, 99) < lookup_rate)
        send_lookup(pick_row());
    end else begin
      if (grad_beat != 0) begin
        send_beat();
      end else if (want_grad && grad_credits > 0) begin
        grad_row = want_grad_row;
        grad_row_epoch = 1'($urandom_range(0, 1));
        send_beat();
        want_grad = 1'b0;
      end
      if (want_lookup && lookup_credits > 0) begin
        send_lookup(want_lookup_row);
        want_lookup = 1'b0;
      end
    end
  end

  task automatic lookup(row_t row);
    want_lookup = 1'b1;
    want_lookup_row = row;
    @(posedge clk);
    while (want_lookup)
      @(posedge clk);
  endtask

  task automatic grad(row_t row);
    want_grad = 1'b1;
    want_grad_row = row;
    @(posedge clk);
    while (want_grad)
      @(posedge clk);
  endtask

  // a first beat and a lookup at the same edge
  task automatic grad_and_lookup(row_t grad_target, row_t lookup_target);
    want_grad = 1'b1;
    want_grad_row = grad_target;
    want_lookup = 1'b1;
    want_lookup_row = lookup_target;
    @(posedge clk);
    while (want_grad || want_lookup)
      @(posedge clk);
  endtask

  task automatic settle();
    repeat (20) @(posedge clk);
    wait (lookup_credits == RSP_ENTRIES && grad_credits == QUEUE_ROWS);
    repeat (4) @(posedge clk);
  endtask

  always @(posedge clk)
    if (rst_n)
      apply_history();

  // ---------------------------------------------------------------
  // flush and final check

  task automatic flush_and_check(string label);
    grads_held = 1'b1;
    wait (grad_beat == 0);
    @(negedge clk);
    flush_start <= 1'b1;
    @(negedge clk);
    flush_start <= 1'b0;
    repeat (2) @(posedge clk);
    wait (flush_done);
    @(posedge clk);
    apply_history();
    foreach (reference[row])
      if (memory_line(row) !== reference[row] && !row_pending_grad(row)) begin
        $error("%s: row %h not written back by the flush", label, row);
        errors++;
      end
    $display("tb_bank: %s done at cycle %0d", label, cycle);
    grads_held = 1'b0;
  endtask

  function automatic bit row_pending_grad(row_t row);
    foreach (history[i])
      if (history[i].grad && history[i].row == row)
        return 1'b1;
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------
  // directed cases

  function automatic row_t row_of(int tag, int set);
    return {23'(tag), 5'(set)};
  endfunction

  // a lookup held by a full station, then a gradient row for its row
  task automatic reader_cases();
    for (int i = 0; i < 6; i++) begin
      row_t target;
      int   answered;
      target = row_of(100 + i, i % 4);
      $display("tb_bank: reader case %0d, row %h", i, target);
      lookup(target);
      lookup(row_of(200 + i, 8));
      lookup(row_of(300 + i, 9));
      settle();
      rsp_stall = 1;
      answered = responses;
      for (int k = 0; k < STATION_RSP_CREDITS / ROW_BEATS; k++)
        lookup(row_of(200 + 100 * k + i, 8 + k));
      wait (responses == answered + STATION_RSP_CREDITS / ROW_BEATS);
      case (i % 3)
        0: begin
          lookup(target);
          grad(target);
        end
        1: grad_and_lookup(target, target);
        default: begin
          grad(target);
          lookup(target);
        end
      endcase
      grad(target);
      lookup(target);
      repeat (300) @(posedge clk);
      rsp_stall = 0;
      settle();
    end
  endtask

  // requests colliding on rows that are not cached, and on their victims
  task automatic hot_cases();
    for (int i = 0; i < 8; i++) begin
      row_t target;
      target = row_of(500 + i, 3);
      $display("tb_bank: hot case %0d, row %h", i, target);
      for (int w = 0; w < 4; w++)
        grad(row_of(600 + 4 * i + w, 3));
      settle();
      case (i % 4)
        0: begin
          lookup(target);
          lookup(target);
          grad(target);
        end
        1: begin
          grad_and_lookup(target, target);
          lookup(target);
        end
        2: begin
          grad(target);
          lookup(target);
          grad(target);
        end
        default: begin
          lookup(target);
          grad(target);
          lookup(target);
        end
      endcase
      for (int w = 0; w < 4; w++)
        lookup(row_of(600 + 4 * i + w, 3));
      settle();
    end
  endtask

  // A set whose ways are all held by queued rows, then a lookup for a row
  // that is not cached, which must wait for a way. A lookup for the row whose
  // way frees first, and gradient rows for present rows, go in behind it:
  // they must wait too, and must not keep the ways busy. The waiting lookup
  // then takes that way, so the lookup behind it misses and is answered
  // later.
  task automatic full_cases();
    for (int i = 0; i < 4; i++) begin
      int set;
      int waiting;
      int behind;
      set = 12 + i;
      $display("tb_bank: full case %0d, set %0d", i, set);
      for (int w = 0; w < 4; w++)
        lookup(row_of(900 + w, set));
      settle();
      for (int w = 0; w < 4; w++)
        grad(row_of(900 + w, set));
      waiting = lookups_sent;
      lookup(row_of(950 + i, set));
      behind = lookups_sent;
      lookup(row_of(900, set));
      grad(row_of(901, set));
      grad(row_of(902, set));
      if (i % 2 == 1) begin
        grad(row_of(960 + i, set));
        lookup(row_of(960 + i, set));
      end
      settle();

      // the lookup behind the waiting one resolves only after it
      if (answered_edge[behind] < answered_edge[waiting]) begin
        $error("a lookup to a present row passed a lookup that waited for a way in its set");
        errors++;
      end
    end
  endtask

  // a lookup at every distance behind a gradient row of its row, so that
  // one check meets the row's last write
  task automatic race_cases();
    row_t target;
    target = row_of(11, 6);
    lookup(target);
    settle();
    for (int distance = 0; distance < 80; distance++) begin
      grad(target);
      repeat (distance) @(posedge clk);
      lookup(target);
      settle();
    end
  endtask

  // a hit in an idle bank
  task automatic latency_case();
    row_t target;
    int   number;
    int   cycles;
    target = row_of(7, 5);
    lookup(target);
    settle();
    repeat (50) @(posedge clk);
    number = lookups_sent;
    lookup(target);
    settle();
    cycles = first_beat_edge[number] - lookup_edge[number] - 1;
    $display("tb_bank: input register to response register, %0d cycles", cycles);
    if (cycles > 5) begin
      $error("a hit took %0d cycles to the response register, more than 5", cycles);
      errors++;
    end
  endtask

  // gradient rows back to back on cached rows, with lookups to the same rows
  int credit_edges [$];

  always @(posedge clk)
    if (rst_n && gb_credit)
      credit_edges.push_back(cycle);

  task automatic throughput_case();
    int rows;
    int first;
    real per_row;
    real limit;
    rows = 240;
    for (int i = 0; i < 16; i++)
      lookup(row_of(40 + i, i));
    settle();
    credit_edges.delete();
    fork
      for (int i = 0; i < rows; i++) begin
        int pick;
        pick = $urandom_range(0, 15);
        grad(row_of(40 + pick, pick));
      end
      for (int i = 0; i < rows / 2; i++) begin
        int pick;
        pick = $urandom_range(0, 15);
        repeat (64) @(posedge clk);
        lookup(row_of(40 + pick, pick));
      end
    join
    settle();
    first = rows / 4;
    per_row = real'(credit_edges[rows - 1] - credit_edges[first]) / real'(rows - 1 - first);
    limit = 64.0 / LANES_P + 0.5;
    $display("tb_bank: %0.2f cycles per gradient row with %0d lanes", per_row, LANES_P);
    if (per_row > limit) begin
      $error("gradient rows take %0.2f cycles, more than %0.1f", per_row, limit);
      errors++;
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("lookup_rate=%d", lookup_rate));
    void'($value$plusargs("grad_rate=%d", grad_rate));
    void'($value$plusargs("sets=%d", row_sets));
    void'($value$plusargs("tags=%d", row_tags));
    void'($value$plusargs("flushes=%d", flushes));
    void'($value$plusargs("errors=%d", error_rate));
    void'($value$plusargs("scenario=%s", scenario));
    void'($urandom(seed));
    pair_beta[0] = 32'h3F66_6666;
    pair_eta[0] = 32'h3C23_D70A;
    pair_beta[1] = 32'h3F00_0000;
    pair_eta[1] = 32'h3D4C_CCCD;
    $display("tb_bank: scenario %s, seed %0d, %0d lanes", scenario, seed, LANES_P);

    // reset, then load the second pair
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    cfg_pair_valid <= 1'b1;
    cfg_pair_slot <= 1'b1;
    cfg_beta <= pair_beta[1];
    cfg_eta <= pair_eta[1];
    @(negedge clk);
    cfg_pair_valid <= 1'b0;
    repeat (4) @(negedge clk);

    if (scenario == "random") begin
      traffic = 1'b1;
      for (int f = 0; f < flushes; f++) begin
        repeat (run_cycles / (flushes + 1)) @(negedge clk);
        flush_and_check($sformatf("flush %0d", f));
      end
      repeat (run_cycles / (flushes + 1)) @(negedge clk);
    end else if (scenario == "reader") begin
      reader_cases();
    end else if (scenario == "hot") begin
      hot_cases();
    end else if (scenario == "full") begin
      full_cases();
    end else if (scenario == "race") begin
      race_cases();
    end else if (scenario == "latency") begin
      latency_case();
    end else if (scenario == "throughput") begin
      throughput_case();
    end else begin
      $error("unknown scenario %s", scenario);
      errors++;
    end

    // drain, then flush everything out and compare
    grads_held = 1'b1;
    lookups_held = 1'b1;
    wait (grad_beat == 0);
    repeat (200) @(negedge clk);
    wait (lookup_credits == RSP_ENTRIES && grad_credits == QUEUE_ROWS);
    flush_and_check("final flush");
    if (responses != lookups_sent) begin
      $error("%0d lookups sent, %0d answered", lookups_sent, responses);
      errors++;
    end
    if (error_events != errors_sent) begin
      $error("%0d error events for %0d bursts with errors", error_events, errors_sent);
      errors++;
    end
    if (miss_events != ar_count || writeback_events != aw_count) begin
      $error("events %0d misses, %0d write-backs against %0d AR, %0d AW", miss_events, writeback_events, ar_count, aw_count);
      errors++;
    end
    $display("tb_bank: %0d lookups, %0d gradient rows, %0d fetches, %0d write-backs, %0d cycles",
             lookups_sent, grads_sent, ar_count, aw_count, cycle);
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

  // give up on a hang
  initial begin
    int limit;
    limit = 400000;
    void'($value$plusargs("limit=%d", limit));
    #(2 * limit);
    $error("time-out at cycle %0d: %0d of %0d lookups answered, credits %0d lookup %0d gradient",
           cycle, responses, lookups_sent, lookup_credits, grad_credits);
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
