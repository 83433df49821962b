// Testbench runs

package emc_tb_runs;

  timeunit 1ns;
  timeprecision 1ps;

  import emc_pkg::*;
  import emc_ref_model::*;
  import emc_tb_pkg::*;

  class bench_runs;

    // Lane cycles that one gradient row needs in its bank, since every lane
    // updates one element a cycle
    localparam int ROW_CYCLES = 64 / LANES;
    localparam longint LANE_DRAIN = longint'((QUEUE_ROWS + 4) * ROW_CYCLES);
    localparam longint RUN_CYCLES = 100000;
    localparam longint SETTLE_LIMIT = 20000;
    localparam int RING_LIMIT = 400;
    localparam longint HIT_LATENCY_LIMIT = 13;
    localparam longint CHANGED_INDEX_LIMIT = 400;
    localparam real ROW_CYCLES_GOAL = 4.0;
    localparam int TURN_WARM_ROWS = 100;
    localparam int TURN_WINDOW_ROWS = 400;

    // At one lookup every 4 cycles the banks' 32 response entries turn over
    // every 128 cycles. A paced lookup is allowed two turnovers and the hit
    // latency, 269 cycles.
    localparam longint TURN_WAIT_LIMIT = longint'(2 * BANKS * RSP_ENTRIES * ROW_BEATS) + HIT_LATENCY_LIMIT;

    random_stream stream;
    bit settled_pair;
    bit background_on;
    bit finished;
    longint core_release_first;
    index_t background_rows[$];
    int background_special;

    function new();
      stream = new(seed, 6);
      settled_pair = 1;
      background_on = 0;
      finished = 0;
      core_release_first = 0;
      background_special = 0;
    endfunction

    // ------------------------------------------------------------------
    // run control

    task finish_run();
      if (finished) begin
        return;
      end
      finished = 1;
      $display("FIGURE cycles %0d", core_edge);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      end
      $finish;
    endtask

    task watchdog();
      #(real'(RUN_CYCLES) * period_ns);
      fail($sformatf("watchdog: run %s still going after %0d core cycles", test_name, RUN_CYCLES));
      finish_run();
    endtask

    task cycles(int count);
      repeat (count) @(core_tick);
    endtask

    task ring_cycles(int count);
      repeat (count) @(ring_tick);
    endtask

    // ------------------------------------------------------------------
    // resets

    task core_reset_assert();
      @(core_tick);
      #(period_ns * 0.3);
      core_reset_n = 0;
      model.reset();
      coefficients.reset();
      settled_pair = 1;
      clear_core_activity();
    endtask

    task core_reset_release();
      @(core_tick);
      #(period_ns * 0.3);
      core_reset_n = 1;
      core_release_first = core_edge + 1;
    endtask

    task ring_reset_assert();
      @(ring_tick);
      #(ring_period_ns * 0.4);
      ring_reset_n = 0;
    endtask

    // Return the first ring edge that sees the release
    task ring_reset_release(output longint first_edge);
      @(ring_tick);
      #(ring_period_ns * 0.4);
      ring_reset_n = 1;
      first_edge = ring_edge + 1;
    endtask

    // Hold both resets from time 0, then release the ring and the core
    task start_up();
      longint first_edge;
      ring_cycles(8);
      ring_reset_release(first_edge);
      cycles(5);
      core_reset_release();
      cycles(40);
      ring_cycles(3);
      note($sformatf("run %s: out of reset", test_name));
    endtask

    // ------------------------------------------------------------------
    // traffic

    function int lookup(index_t row, int gap = 0, int after_grad = -1);
      lookup_item item;
      item = new();
      item.id = item_count++;
      item.row = row;
      item.gap = gap;
      item.after_grad = after_grad;
      lookup_queue.push_back(item);
      return item.id;
    endfunction

    function int gradient(index_t row, int gap_max = 0, int after_lookup = -1,
                                    logic [3:0] last_bits = 4'b1000, int special = 0);
      grad_item item;
      item = new();
      item.id = item_count++;
      item.row = row;
      foreach (item.beat_rows[b]) begin
        item.beat_rows[b] = row;
      end
      item.data = gradient_row(stream, special);
      foreach (item.gap[b]) begin
        item.gap[b] = stream.range(0, gap_max);
      end
      item.last_bits = last_bits;
      item.after_lookup = after_lookup;
      grad_queue.push_back(item);
      return item.id;
    endfunction

    function bit links_idle();
      return (lookup_queue.size() == 0) && (grad_queue.size() == 0) && !req_driver_busy && !grad_driver_busy
             && (model.outstanding_lookups() == 0);
    endfunction

    function bit memory_idle(longint quiet);
      return (reads_open == 0) && (writes_open == 0) && (core_edge - last_axi_edge > quiet);
    endfunction

    // Wait until every lookup is answered and the AXI port is quiet; with
    // drain, also until the lanes must have finished every queued row
    task settle(bit drain = 0);
      longint limit;
      limit = core_edge + SETTLE_LIMIT;
      @(core_tick);
      forever begin
        @(core_tick);
        if (links_idle() && memory_idle(40)
            && (!drain || (grad_row_edges.size() == 0) || (core_edge - grad_row_edges[$] > LANE_DRAIN))) begin
          return;
        end
        if (core_edge > limit) begin
          fail($sformatf("traffic did not settle: %0d lookups owed, lookup queue %0d, gradient queue %0d, %0d reads and %0d writes open",
                         model.outstanding_lookups(), lookup_queue.size(), grad_queue.size(), reads_open, writes_open));
          return;
        end
      end
    endtask

    // Random lookups and gradient rows over the background rows
    task background(int lookup_gap, int grad_gap);
      while (background_on) begin
        if ((lookup_queue.size() < 2) && (background_rows.size() > 0)) begin
          void'(lookup(background_rows[stream.range(0, background_rows.size() - 1)], stream.range(0, lookup_gap)));
        end
        if ((grad_queue.size() < 2) && (background_rows.size() > 0)) begin
          void'(gradient(background_rows[stream.range(0, background_rows.size() - 1)], grad_gap, -1, 4'b1000,
                         background_special));
        end
        @(core_tick);
      end
    endtask

    // ------------------------------------------------------------------
    // register ring

    function ring_request ring_send(bit write, logic [4:0] address, logic [31:0] data,
                                              bit to_busy_node = 0, logic [6:0] hops = 0);
      ring_request request;
      request = new();
      request.request = frame(hops, 1'b0, write, STATUS_DONE, address, data);
      request.to_busy_node = to_busy_node;
      ring_queue.push_back(request);
      return request;
    endfunction

    task ring_wait(ring_request request);
      int waited;
      waited = 0;
      while (!request.done) begin
        @(ring_tick);
        waited++;
        if (waited > RING_LIMIT) begin
          fail($sformatf("ring request %h never completed", request.request));
          request.lost = 1;
          request.done = 1;
        end
      end
    endtask

    // Keep the pair model in step with what a read showed
    function void observe_read(logic [4:0] address, logic [31:0] value);
      string message;
      message = "";
      case (address)
        REG_BETA_NEXT: message = coefficients.shadow_read(1, value);
        REG_ETA_NEXT: message = coefficients.shadow_read(0, value);
        REG_BETA: message = coefficients.current_read(1, value, settled_pair);
        REG_ETA: message = coefficients.current_read(0, value, settled_pair);
        REG_STATUS: begin
          if (!value[0]) begin
            flush_running = 0;
          end
          message = coefficients.status_read(value[1], value[4]);
          if (!value[1] && (coefficients.answered_count == coefficients.sent_count)) begin
            settled_pair = 1;
          end
        end
        default: message = "";
      endcase
      if (message != "") begin
        fail(message);
      end
    endfunction

    // Read a register; a not-ready answer is retried when asked for
    task read_register(logic [4:0] address, output logic [31:0] value, input bit retry = 0);
      ring_request request;
      for (int attempt = 0; attempt < 30; attempt++) begin
        request = ring_send(0, address, 0);
        ring_wait(request);
        if (!(retry && !request.lost && (request.status == STATUS_NOT_READY))) begin
          break;
        end
        ring_cycles(2);
      end
      value = request.data;
      if (request.lost || (request.status != STATUS_DONE)) begin
        fail($sformatf("read of register %h answered with status %b%s", address, request.status,
                       choose(request.lost, " (lost)", "")));
        value = 'x;
        return;
      end
      observe_read(address, value);
    endtask

    task expect_register(logic [4:0] address, logic [31:0] expected, string label);
      logic [31:0] value;
      read_register(address, value, 1);
      if (value !== expected) begin
        fail($sformatf("%s: register %h reads %h, expected %h", label, address, value, expected));
      end
    endtask

    // Start a write, registering a commit or a shadow value with the model
    function ring_request write_start(logic [4:0] address, logic [31:0] value, output int commit_id);
      commit_id = -1;
      if ((address == REG_COMMAND) && value[1]) begin
        flush_running = 1;
      end
      if ((address == REG_COMMAND) && value[0]) begin
        if (!coefficients.shadow_known()) begin
          fail("a commit was sent while the shadow pair was unknown");
        end
        commit_id = coefficients.commit_sent();
        if (commit_id < 0) begin
          fail("the run commits more pairs than the model keeps");
        end
        settled_pair = 0;
      end
      return ring_send(1, address, value);
    endfunction

    function void write_end(ring_request request, int commit_id);
      string message;
      logic [4:0] address;
      logic [31:0] value;
      address = request.request[36:32];
      value = request.request[31:0];
      if ((address == REG_BETA_NEXT) || (address == REG_ETA_NEXT)) begin
        if (request.lost || (request.status == STATUS_DONE)) begin
          coefficients.shadow_written(address == REG_BETA_NEXT, value, request.lost);
        end
      end
      if (commit_id >= 0) begin
        if (request.lost) begin
          coefficients.commit_lost(commit_id);
        end else if (coefficients.commit_answered(commit_id, request.status)) begin
          message = model.strike_pair(commit_id);
          if (message != "") begin
            fail(message);
          end
        end
      end
    endfunction

    task write_register(logic [4:0] address, logic [31:0] value, output logic [1:0] status);
      ring_request request;
      int commit_id;
      request = write_start(address, value, commit_id);
      ring_wait(request);
      write_end(request, commit_id);
      status = request.lost ? 2'bxx : request.status;
    endtask

    task write_expect(logic [4:0] address, logic [31:0] value, logic [1:0] expected, string label);
      logic [1:0] status;
      write_register(address, value, status);
      if (status !== expected) begin
        fail($sformatf("%s: write of %h to register %h answered with status %b, expected %b", label, value,
                       address, status, expected));
      end
    endtask

    // Poll STATUS until the given bits are 0
    task wait_status_clear(logic [31:0] mask, string label, int polls = 200);
      logic [31:0] value;
      for (int poll = 0; poll < polls; poll++) begin
        read_register(REG_STATUS, value, 1);
        if ((value & mask) == 0) begin
          return;
        end
      end
      fail($sformatf("%s: STATUS bits %h still set after %0d reads", label, mask, polls));
    endtask

    task set_pair(logic [31:0] beta, logic [31:0] eta);
      write_expect(REG_BETA_NEXT, beta, STATUS_DONE, "shadow beta");
      write_expect(REG_ETA_NEXT, eta, STATUS_DONE, "shadow eta");
    endtask

    task commit_and_wait(string label);
      write_expect(REG_COMMAND, 32'h1, STATUS_DONE, label);
      wait_status_clear(32'h2, label);
    endtask

    function logic [31:0] random_coefficient(logic [31:0] base);
      return {base[31:16], 16'(stream.next())};
    endfunction

    // ------------------------------------------------------------------
    // flush and memory

    // Flush, wait for it, then compare memory with the model. Rows updated
    // after the command was sent may hold any later version.
    task flush_and_check(string label);
      int snapshot[index_t];
      int strict;
      int loose;
      string message;
      foreach (model.rows[row]) begin
        snapshot[row] = model.rows[row].accepted();
      end
      write_expect(REG_COMMAND, 32'h2, STATUS_DONE, {label, ": flush"});
      wait_status_clear(32'h1, {label, ": flush"});
      settle(0);
      strict = 0;
      loose = 0;
      foreach (model.rows[row]) begin
        if (snapshot.exists(row) && (snapshot[row] == model.rows[row].accepted())) begin
          message = model.check_memory(row, -1);
          strict++;
        end else begin
          message = model.check_memory(row, snapshot.exists(row) ? snapshot[row] : 0);
          loose++;
        end
        if (message != "") begin
          fail({label, ": ", message});
        end
      end
      note($sformatf("%s: memory matches the model after the flush (%0d rows exactly, %0d rows from their version at the command)",
                     label, strict, loose));
    endtask

    // Compare the counters with what the ports showed
    task check_counters(string label);
      logic [31:0] value;
      settle(1);
      expect_register(REG_LOOKUPS, 32'(lookups_accepted), {label, ": LOOKUPS"});
      expect_register(REG_GRAD_ROWS, 32'(grad_rows_accepted), {label, ": GRAD_ROWS"});
      expect_register(REG_MISSES, 32'(ar_count), {label, ": MISSES"});
      expect_register(REG_WRITEBACKS, 32'(aw_count), {label, ": WRITEBACKS"});
      expect_register(REG_AXI_ERRORS, 32'(error_bursts), {label, ": AXI_ERRORS"});
      read_register(REG_HITS, value, 1);
      if (value > 32'(lookups_accepted - certain_misses)) begin
        fail($sformatf("%s: HITS is %0d, but %0d of %0d lookups were first touches of their row", label, value,
                       certain_misses, lookups_accepted));
      end
      note($sformatf("%s: counters agree (%0d lookups, %0d hits, %0d fetches, %0d write-backs, %0d gradient rows)",
                     label, lookups_accepted, value, ar_count, aw_count, grad_rows_accepted));
    endtask

    // Fill one set of some banks with dirty lines
    task make_dirty(index_t rows[$]);
      foreach (rows[i]) begin
        void'(gradient(rows[i]));
      end
      settle(1);
    endtask

    // ------------------------------------------------------------------
    // runs

    // Sustained hits on 64 rows, eight per bank, one gradient row and one
    // lookup offered every cycle the block takes them
    task run_workload();
      index_t rows[64];
      index_t warm[$];
      logic [31:0] lookups_before;
      logic [31:0] hits_before;
      logic [31:0] lookups_after;
      logic [31:0] hits_after;
      int fetches_before;
      int grad_base;
      int response_base;
      real grad_figure;
      real lookup_figure;
      for (int i = 0; i < 64; i++) begin
        rows[i] = row_of(i % 8, i / 8, 100 + i);
        warm.push_back(rows[i]);
      end

      // warm up: fetch and dirty every row
      foreach (rows[i]) begin
        void'(lookup(rows[i]));
      end
      settle(0);
      make_dirty(warm);
      read_register(REG_LOOKUPS, lookups_before, 1);
      read_register(REG_HITS, hits_before, 1);
      fetches_before = ar_count;
      note("workload: warm-up done, steady traffic starts");

      // steady state
      grad_base = grad_row_edges.size();
      response_base = response_edges.size();
      for (int k = 0; k < 600; k++) begin
        void'(gradient(rows[k % 64]));
        void'(lookup(rows[(k % 2 == 0) ? (k + 61) % 64 : (k + 1) % 64]));
      end
      settle(0);

      // figures over rows 100 to 500 of the steady phase
      if ((grad_row_edges.size() < grad_base + 501) || (response_edges.size() < response_base + 501)) begin
        fail("workload: fewer rows or responses than offered");
      end else begin
        grad_figure = real'(grad_row_edges[grad_base + 500] - grad_row_edges[grad_base + 100]) / 400.0;
        lookup_figure = real'(response_edges[response_base + 500] - response_edges[response_base + 100]) / 400.0;
        $display("FIGURE lookup_row_cycles %0.2f", lookup_figure);
        $display("FIGURE grad_row_cycles %0.2f", grad_figure);
        if (lookup_figure > ROW_CYCLES_GOAL) begin
          fail($sformatf("workload: %0.2f cycles per lookup row, the specification asks for 4", lookup_figure));
        end
        if (grad_figure > ROW_CYCLES_GOAL) begin
          fail($sformatf("workload: %0.2f cycles per gradient row, the specification asks for 4", grad_figure));
        end
      end

      // every steady lookup hit and nothing was fetched
      read_register(REG_LOOKUPS, lookups_after, 1);
      read_register(REG_HITS, hits_after, 1);
      if ((hits_after - hits_before) != (lookups_after - lookups_before)) begin
        fail($sformatf("workload: %0d hits for %0d lookups to resident rows", hits_after - hits_before,
                       lookups_after - lookups_before));
      end
      if (ar_count != fetches_before) begin
        fail($sformatf("workload: %0d fetches during the steady phase", ar_count - fetches_before));
      end
      flush_and_check("workload");
    endtask

    // Lookups and gradient rows that take the banks in turn, 0 to 7, all
    // hitting rows resident in six sets of each bank
    task run_throughput();
      index_t looked[8][6];
      index_t updated[8][6];
      logic [31:0] lookups_before;
      logic [31:0] hits_before;
      logic [31:0] lookups_after;
      logic [31:0] hits_after;
      int fetches_before;
      for (int j = 0; j < 6; j++) begin
        for (int b = 0; b < 8; b++) begin
          looked[b][j] = row_of(b, 1 + j, 2000 + j);
          updated[b][j] = row_of(b, 8 + j, 2010 + j);
          void'(lookup(looked[b][j]));
          void'(lookup(updated[b][j]));
        end
      end
      settle(0);
      read_register(REG_LOOKUPS, lookups_before, 1);
      read_register(REG_HITS, hits_before, 1);
      fetches_before = ar_count;
      note("throughput: 96 rows resident, steady traffic starts");

      turn_case("mixed", looked, updated);
      turn_case("alone", looked, updated);
      turn_case("paced", looked, updated);

      // every lookup hit and nothing was fetched
      read_register(REG_LOOKUPS, lookups_after, 1);
      read_register(REG_HITS, hits_after, 1);
      if ((hits_after - hits_before) != (lookups_after - lookups_before)) begin
        fail($sformatf("throughput: %0d hits for %0d lookups to resident rows", hits_after - hits_before,
                       lookups_after - lookups_before));
      end
      if (ar_count != fetches_before) begin
        fail($sformatf("throughput: %0d fetches during the steady traffic", ar_count - fetches_before));
      end
      flush_and_check("throughput");
    endtask

    // One case of lookups with the banks in turn: with gradient rows back
    // to back, alone, or paced at exactly one every 4 cycles
    task turn_case(string label, index_t looked[8][6], index_t updated[8][6]);
      int total;
      int response_base;
      int grad_base;
      longint worst;
      real limit;
      real lookup_figure;
      real grad_figure;
      // traffic goes on for 40 rows past the window
      total = TURN_WARM_ROWS + TURN_WINDOW_ROWS + 40;
      response_base = response_edges.size();
      grad_base = grad_row_edges.size();

      // offer the traffic
      if (label == "paced") begin
        for (int k = 0; k < total; k++) begin
          void'(lookup(looked[k % 8][(k / 8) % 6]));
          cycles(4);
        end
      end else begin
        for (int k = 0; k < total; k++) begin
          void'(lookup(looked[k % 8][(k / 8) % 6]));
          if (label == "mixed") begin
            void'(gradient(updated[k % 8][(k / 8) % 6]));
          end
        end
      end
      settle(0);
      if (response_edges.size() < response_base + total) begin
        fail($sformatf("throughput %s: %0d responses for %0d lookups", label, response_edges.size() - response_base,
                       total));
        return;
      end

      // rates over the window, which may gain one row at its ends
      limit = ROW_CYCLES_GOAL * real'(TURN_WINDOW_ROWS + 1) / real'(TURN_WINDOW_ROWS);
      lookup_figure = real'(response_edges[response_base + TURN_WARM_ROWS + TURN_WINDOW_ROWS]
                            - response_edges[response_base + TURN_WARM_ROWS]) / real'(TURN_WINDOW_ROWS);
      $display("FIGURE turn_%s_lookup_row_cycles %0.3f", label, lookup_figure);
      if (lookup_figure > limit) begin
        fail($sformatf("throughput %s: %0.3f cycles per lookup row with the banks in turn, the specification asks for 4",
                       label, lookup_figure));
      end
      if (label == "mixed") begin
        grad_figure = real'(grad_row_edges[grad_base + TURN_WARM_ROWS + TURN_WINDOW_ROWS]
                            - grad_row_edges[grad_base + TURN_WARM_ROWS]) / real'(TURN_WINDOW_ROWS);
        $display("FIGURE turn_%s_grad_row_cycles %0.3f", label, grad_figure);
        if (grad_figure > limit) begin
          fail($sformatf("throughput %s: %0.3f cycles per gradient row with the banks in turn, the specification asks for 4",
                         label, grad_figure));
        end
      end

      // Take the worst wait from acceptance to the first beat, and bound it
      // only when paced. With req_valid held the block is offered more than
      // it takes, and the specification bounds no wait then.
      worst = 0;
      for (int i = response_base; i < response_base + total; i++) begin
        if (response_waits[i] > worst) begin
          worst = response_waits[i];
        end
      end
      $display("FIGURE turn_%s_worst_wait_cycles %0d", label, worst);
      if ((label == "paced") && (worst > TURN_WAIT_LIMIT)) begin
        fail($sformatf("throughput paced: a lookup waited %0d cycles for its first beat, the bound is %0d", worst,
                       TURN_WAIT_LIMIT));
      end
      note($sformatf("throughput: %s lookups done", label));
    endtask

    // One uncontended hit in every bank
    task run_latency();
      index_t rows[8];
      int ids[8];
      int tag;
      longint latency;
      longint worst;
      logic [31:0] hits_before;
      logic [31:0] hits_after;
      foreach (rows[b]) begin
        rows[b] = row_of(b, 9, 300 + b);
        void'(lookup(rows[b]));
      end
      settle(0);
      read_register(REG_HITS, hits_before, 1);
      worst = 0;
      foreach (rows[b]) begin
        cycles(50);
        ids[b] = lookup(rows[b]);
        settle(0);
        tag = lookup_tag[ids[b]];
        latency = tag_first_beat_edge[tag] - tag_accept_edge[tag];
        note($sformatf("latency: bank %0d first beat at edge %0d after acceptance", b, latency));
        if (latency > worst) begin
          worst = latency;
        end
      end
      $display("FIGURE hit_latency_cycles %0d", worst);
      if (worst > HIT_LATENCY_LIMIT) begin
        fail($sformatf("latency: a hit took %0d cycles to its first beat, the specification allows %0d", worst,
                       HIT_LATENCY_LIMIT));
      end
      read_register(REG_HITS, hits_after, 1);
      if (hits_after - hits_before != 8) begin
        fail($sformatf("latency: HITS rose by %0d for 8 hits", hits_after - hits_before));
      end
    endtask

    // Core reset alone in mid-traffic, then accesses from the first cycle
    task run_core_reset();
      index_t rows[$];
      ring_request request;
      int first_lookup;
      int first_grad;
      int waited;
      logic [31:0] value;
      for (int b = 0; b < 8; b++) begin
        rows.push_back(row_of(b, 1, 200));
        rows.push_back(row_of(b, 2, 201));
      end
      for (int j = 0; j < 6; j++) begin
        rows.push_back(row_of(2, 4, 220 + j));
      end
      read_latency_min = 40;
      read_latency_max = 80;
      write_latency_min = 30;
      write_latency_max = 60;
      rsp_mode = RSP_RANDOM;
      rsp_ready_percent = 70;

      // an odd number of register writes before the reset
      set_pair(32'h3F70_0000, 32'h3C00_0000);
      write_expect(REG_BETA_NEXT, 32'h3F60_0000, STATUS_DONE, "core_reset");

      // traffic with gaps inside rows until rows, reads and responses are all in flight
      background_rows = rows;
      background_on = 1;
      fork
        background(3, 3);
      join_none
      cycles(600);
      waited = 0;
      while (!((grad_beat_index > 0) && (reads_open > 0) && (model.outstanding_lookups() > 0)) && (waited < 4000)) begin
        @(core_tick);
        waited++;
      end
      if (waited >= 4000) begin
        fail("core_reset: never saw a half-sent row with reads and responses in flight");
      end
      note($sformatf("core_reset: reset with beat %0d of a row sent, %0d reads and %0d lookups in flight",
                     grad_beat_index, reads_open, model.outstanding_lookups()));
      background_on = 0;
      core_reset_assert();

      // the ring goes on during the reset and answers not ready
      ring_pass_percent = 40;
      ring_cycles(4);
      request = ring_send(0, REG_STATUS, 0);
      ring_wait(request);
      if ((request.status != STATUS_NOT_READY) || !request.at_once) begin
        fail($sformatf("core_reset: STATUS read during the reset answered with status %b (%s)", request.status,
                       choose(request.at_once, "at once", "later")));
      end
      request = ring_send(1, REG_BETA_NEXT, 32'h1234_5678);
      ring_wait(request);
      if (request.status != STATUS_NOT_READY) begin
        fail($sformatf("core_reset: write during the reset answered with status %b", request.status));
      end
      request = ring_send(0, REG_LOOKUPS, 0, 0, 7'd5);
      ring_wait(request);
      ring_pass_percent = 0;

      // offer the first accesses, at both end banks, before the release
      first_lookup = lookup(row_of(0, 1, 200));
      first_grad = gradient(row_of(7, 1, 200));
      void'(lookup(row_of(7, 1, 200)));
      void'(gradient(row_of(0, 1, 200)));
      cycles(160);
      core_reset_release();

      // both are taken as soon as the ports open
      waited = 0;
      while (!(lookup_accept_edge.exists(first_lookup) && grad_accept_edge.exists(first_grad)) && (waited < 60)) begin
        @(core_tick);
        waited++;
      end
      if (!lookup_accept_edge.exists(first_lookup) || (lookup_accept_edge[first_lookup] > core_release_first + 24)) begin
        fail("core_reset: the first lookup was not taken within 24 cycles of the release");
      end
      if (!grad_accept_edge.exists(first_grad) || (grad_accept_edge[first_grad] > core_release_first + 24)) begin
        fail("core_reset: the first gradient beat was not taken within 24 cycles of the release");
      end else begin
        note($sformatf("core_reset: first lookup at edge %0d and first gradient beat at edge %0d after the release",
                       lookup_accept_edge[first_lookup] - core_release_first + 1,
                       grad_accept_edge[first_grad] - core_release_first + 1));
      end
      settle(0);

      // registers are back at their reset values and no flush started
      expect_register(REG_BETA_NEXT, BETA_RESET, "core_reset");
      expect_register(REG_ETA_NEXT, ETA_RESET, "core_reset");
      expect_register(REG_BETA, BETA_RESET, "core_reset");
      expect_register(REG_ETA, ETA_RESET, "core_reset");
      expect_register(REG_STATUS, 32'h0, "core_reset");
      expect_register(REG_COMMAND, 32'h0, "core_reset");

      // lines dirty before the reset come back as memory holds them
      foreach (rows[i]) begin
        void'(lookup(rows[i]));
      end
      settle(1);
      if (aw_count != 0) begin
        fail($sformatf("core_reset: %0d write-backs after the reset without any eviction of a dirty line", aw_count));
      end
      check_counters("core_reset");

      // an even number of writes, then a reset while a flush command crosses
      make_dirty(rows);
      set_pair(32'h3F70_0000, 32'h3C00_0000);
      set_pair(32'h3F68_0000, 32'h3C08_0000);

      // three lookups and a gradient row leave every way of one set in each
      // bank waiting for a fill when the reset comes
      read_latency_min = 400;
      read_latency_max = 400;
      for (int j = 0; j < 3; j++) begin
        for (int b = 0; b < 8; b++) begin
          void'(lookup(row_of(b, 28, 1810 + j)));
        end
      end
      for (int b = 0; b < 8; b++) begin
        void'(gradient(row_of(b, 28, 1813)));
      end
      while ((lookup_queue.size() > 0) || req_driver_busy || (grad_queue.size() > 0) || grad_driver_busy) begin
        @(core_tick);
      end
      cycles(10);
      read_latency_min = 40;
      read_latency_max = 80;
      flush_running = 1;
      request = ring_send(1, REG_COMMAND, 32'h2);
      while (!request.sent) begin
        @(ring_tick);
      end
      ring_cycles(1);
      core_reset_assert();
      ring_wait(request);
      note($sformatf("core_reset: flush command crossing at the reset answered with status %b%s", request.status,
                     choose(request.lost, " (lost)", "")));
      first_lookup = lookup(row_of(7, 2, 201));
      first_grad = gradient(row_of(0, 2, 201));
      cycles(200);
      core_reset_release();
      cycles(30);
      if (!lookup_accept_edge.exists(first_lookup) || (lookup_accept_edge[first_lookup] > core_release_first + 24)
          || !grad_accept_edge.exists(first_grad) || (grad_accept_edge[first_grad] > core_release_first + 24)) begin
        fail("core_reset: after the reset with a flush crossing, the first lookup or gradient beat waited");
      end
      settle(0);
      expect_register(REG_STATUS, 32'h0, "core_reset after a flush crossing");
      expect_register(REG_BETA_NEXT, BETA_RESET, "core_reset after a flush crossing");
      expect_register(REG_ETA_NEXT, ETA_RESET, "core_reset after a flush crossing");
      foreach (rows[i]) begin
        void'(lookup(rows[i]));
      end
      for (int b = 0; b < 8; b++) begin
        void'(lookup(row_of(b, 28, 1814)));
      end
      settle(1);
      check_counters("core_reset after a flush crossing");
      flush_and_check("core_reset");
    endtask

    // Ring reset with nothing, a flush, a commit and a shadow write in flight
    task ring_reset_pulse(string label, ring_request first);
      longint first_edge;
      int answered;
      int taken;
      answered = responses_done;
      taken = lookups_accepted;
      ring_reset_assert();
      ring_cycles(5);
      if (first != null) begin
        ring_queue.push_back(first);
      end
      ring_reset_release(first_edge);
      if (responses_done == answered) begin
        fail($sformatf("%s: no lookup was answered during the ring reset (%0d taken, %0d owed)", label,
                       lookups_accepted - taken, model.outstanding_lookups()));
      end
      if (first == null) begin
        ring_cycles(3);
      end else begin
        ring_wait(first);
        if (first.lost || (first.status != STATUS_DONE) || (first.sent_edge != first_edge + 2)) begin
          fail($sformatf("%s: the access in the first ring cycle after the reset was sent at ring edge %0d (expected %0d) and answered with status %b%s",
                         label, first.sent_edge - first_edge + 1, 3, first.status, choose(first.lost, " (lost)", "")));
        end else begin
          observe_read(first.request[36:32], first.data);
        end
      end
    endtask

    task run_ring_reset();
      index_t rows[$];
      ring_request first;
      ring_request request;
      logic [31:0] value;
      int commit_id;
      int writebacks;
      int frames_sent;
      longint release_edge;
      for (int b = 0; b < 8; b++) begin
        rows.push_back(row_of(b, 3, 400));
        rows.push_back(row_of(b, 3, 401));
      end
      foreach (rows[i]) begin
        void'(lookup(rows[i]));
      end
      settle(0);
      make_dirty(rows);
      background_rows = rows;
      background_on = 1;
      fork
        background(3, 3);
      join_none

      // an odd and then an even number of writes, nothing in flight
      for (int count = 3; count <= 4; count++) begin
        writebacks = aw_count;
        for (int i = 0; i < count; i++) begin
          write_expect((i % 2 == 0) ? REG_BETA_NEXT : REG_ETA_NEXT, random_coefficient(32'h3F40_0000), STATUS_DONE,
                       "ring_reset");
        end
        first = new();
        first.request = frame(0, 0, 0, STATUS_DONE, REG_BETA_NEXT, 0);
        ring_reset_pulse($sformatf("ring_reset after %0d writes", count), first);
        expect_register(REG_ETA_NEXT, coefficients.shadow.eta, "ring_reset");
        read_register(REG_BETA, value, 1);
        read_register(REG_ETA, value, 1);
        read_register(REG_STATUS, value, 1);
        if (value[1:0] != 2'b00) begin
          fail($sformatf("ring_reset: STATUS is %h after a ring reset with nothing in flight", value));
        end
        cycles(200);
        if (aw_count != writebacks) begin
          fail($sformatf("ring_reset: %0d write-backs after a ring reset with no flush sent", aw_count - writebacks));
        end
      end

      // a flush command in flight
      for (int k = 1; k <= 5; k += 2) begin
        flush_running = 1;
      request = ring_send(1, REG_COMMAND, 32'h2);
        while (!request.sent) begin
          @(ring_tick);
        end
        ring_cycles(k);
        ring_reset_pulse($sformatf("ring_reset, flush in flight %0d", k), null);
        ring_wait(request);
        note($sformatf("ring_reset: flush in flight %0d ring cycles, %s", k,
                       choose(request.lost, "lost", $sformatf("answered %b", request.status))));
        wait_status_clear(32'h1, "ring_reset");
      end

      // a commit in flight
      for (int k = 1; k <= 5; k += 2) begin
        set_pair(random_coefficient(32'h3F50_0000), random_coefficient(32'h3C10_0000));
        request = write_start(REG_COMMAND, 32'h1, commit_id);
        while (!request.sent) begin
          @(ring_tick);
        end
        ring_cycles(k);
        ring_reset_pulse($sformatf("ring_reset, commit in flight %0d", k), null);
        ring_wait(request);
        write_end(request, commit_id);
        wait_status_clear(32'h2, "ring_reset");
        read_register(REG_BETA, value, 1);
        read_register(REG_ETA, value, 1);
      end

      // a shadow write in flight
      request = write_start(REG_BETA_NEXT, 32'h3F11_1111, commit_id);
      while (!request.sent) begin
        @(ring_tick);
      end
      ring_cycles(2);
      ring_reset_pulse("ring_reset, shadow write in flight", null);
      ring_wait(request);
      write_end(request, commit_id);
      read_register(REG_BETA_NEXT, value, 1);

      // shadow writes sent during a long ring reset, while the core runs,
      // are never taken
      read_register(REG_ETA_NEXT, value, 1);
      ring_reset_offered = 0;
      ring_reset_frames.push_back(frame(0, 0, 1, STATUS_DONE, REG_BETA_NEXT, 32'h3E11_0001));
      for (int i = 0; i < 9; i++) begin
        ring_reset_frames.push_back(frame(7'(2 + i), 0, 0, STATUS_DONE, REG_STATUS, 32'h0));
      end
      ring_reset_frames.push_back(frame(0, 0, 1, STATUS_DONE, REG_ETA_NEXT, 32'h3E11_0002));
      frames_sent = ring_reset_frames.size();
      ring_reset_assert();
      ring_cycles(24);
      ring_reset_release(release_edge);
      ring_cycles(3);
      if (ring_reset_offered != frames_sent) begin
        fail($sformatf("ring_reset: %0d of %0d frames were offered during the long reset", ring_reset_offered,
                       frames_sent));
      end
      expect_register(REG_BETA_NEXT, coefficients.shadow.beta, "ring_reset: BETA_NEXT after writes sent in the reset");
      expect_register(REG_ETA_NEXT, coefficients.shadow.eta, "ring_reset: ETA_NEXT after writes sent in the reset");
      note($sformatf("ring_reset: %0d frames sent during a ring reset of 24 cycles, shadow pair unchanged",
                     ring_reset_offered));

      background_on = 0;
      settle(1);
      foreach (rows[i]) begin
        void'(lookup(rows[i]));
      end
      settle(0);
      flush_and_check("ring_reset");
    endtask

    // Ordering cases of the design review
    task run_ordering();
      index_t near[8];
      index_t filler[8][6];
      index_t cold;
      index_t many[$];
      int first;
      int second;
      int grad;
      int last;
      int same_edge;
      int pairs;
      for (int b = 0; b < 8; b++) begin
        near[b] = row_of(b, 3, 40 + b);
        void'(lookup(near[b]));
        for (int j = 0; j < 6; j++) begin
          filler[b][j] = row_of(b, 4 + j, 60 + j);
          void'(lookup(filler[b][j]));
        end
      end
      settle(0);

      // a lookup held for lack of credit, then a gradient row for its row
      for (int b = 0; b < 8; b++) begin
        rsp_mode = RSP_HOLD;
        for (int j = 0; j < 5; j++) begin
          void'(lookup(filler[b][j]));
        end
        first = lookup(near[b]);
        void'(gradient(near[b], 0, first));
        cycles(60);
        rsp_mode = RSP_ALWAYS;
        settle(0);

        // and the reverse order
        rsp_mode = RSP_HOLD;
        for (int j = 0; j < 5; j++) begin
          void'(lookup(filler[b][j]));
        end
        grad = gradient(near[b]);
        void'(lookup(near[b], 0, grad));
        cycles(60);
        rsp_mode = RSP_ALWAYS;
        settle(0);
      end
      note("ordering: held lookups and gradient rows at every bank done");

      // two lookups and a gradient row back to back on an uncached row
      for (int b = 0; b < 8; b++) begin
        cold = row_of(b, 20 + (b % 2), 500 + b);
        first = lookup(cold);
        second = lookup(cold);
        void'(gradient(cold, 0, (b % 2 == 0) ? second : first));
        settle(0);
        void'(lookup(cold));
        settle(1);
        if (!row_fetches.exists(cold) || (row_fetches[cold] != 1)) begin
          fail($sformatf("ordering: row %h was fetched %0d times for two lookups and a gradient row", cold,
                         row_fetches.exists(cold) ? row_fetches[cold] : 0));
        end
      end
      note("ordering: lookups and gradient rows on uncached rows done");

      // twenty gradient rows to one bank, then a lookup of the last row
      for (int j = 0; j < 20; j++) begin
        many.push_back(row_of(5, 21 + j % 10, 600 + j / 10));
        void'(lookup(many[j]));
      end
      settle(0);
      for (int j = 0; j < 20; j++) begin
        last = gradient(many[j]);
      end
      void'(lookup(many[19], 0, last));
      settle(0);
      for (int j = 0; j < 20; j++) begin
        last = gradient(near[5]);
      end
      void'(lookup(near[5], 0, last));
      settle(0);
      note("ordering: twenty gradient rows to one bank done");

      // later beats of a row behind lookups that wait for it (protocol
      // model counterexample 1)
      for (int b = 2; b < 8; b += 4) begin
        grad = gradient(near[b]);
        grad_queue[grad_queue.size() - 1].gap[1] = 40;
        for (int j = 0; j < 8; j++) begin
          void'(lookup(near[b], 0, grad));
        end
        settle(0);
      end

      // lookups on both sides of a row held at the top for queue room
      // (protocol model counterexample 2)
      for (int j = 0; j < 20; j++) begin
        last = gradient(filler[1][j % 6]);
      end
      first = lookup(near[1], 0, last);
      grad = gradient(near[1], 0, first);
      void'(lookup(near[1], 0, grad));
      settle(0);
      note("ordering: protocol model counterexamples 1 and 2 done");

      probe_slots();

      // lookups and first beats for one row at the same edge
      same_edge = 0;
      pairs = 0;
      for (int round = 0; round < 3; round++) begin
        for (int b = 0; b < 8; b++) begin
          cycles(10);
          first = lookup((round == 2) ? row_of(b, 30, 800 + b) : near[b]);
          grad = gradient((round == 2) ? row_of(b, 30, 800 + b) : near[b]);
          settle(0);
          pairs++;
          if (lookup_accept_edge[first] == grad_accept_edge[grad]) begin
            same_edge++;
          end
        end
      end
      note($sformatf("ordering: %0d of %0d lookup and gradient pairs taken at the same edge", same_edge, pairs));
      if (same_edge < pairs / 2) begin
        fail($sformatf("ordering: only %0d lookups met their gradient row at the same edge", same_edge));
      end
      settle(1);
      flush_and_check("ordering");
    endtask

    // Lookups that race gradient rows in every queue slot of every bank.
    // A bank gives a first beat its lowest free slot, so eight rows sent back
    // to back take slots 0 to 7, and behind eight rows that wait for a slow
    // fill they take slots 8 to 15. Each lookup follows its row closely
    // enough to meet it in the lanes.
    task probe_slots();
      index_t probes[8][8];
      index_t slow[8];
      int last;
      int first;
      int grad;
      int same_edge;
      int pairs;
      for (int b = 0; b < 8; b++) begin
        slow[b] = row_of(b, 14, 1400);
        for (int j = 0; j < 8; j++) begin
          probes[b][j] = row_of(b, 10 + j / 2, 1300 + j % 2);
          void'(lookup(probes[b][j]));
        end
      end
      settle(0);

      // slots 0 to 7
      for (int b = 0; b < 8; b++) begin
        for (int j = 0; j < 8; j++) begin
          last = gradient(probes[b][j]);
        end
        for (int j = 0; j < 8; j++) begin
          void'(lookup(probes[b][j], 0, last));
        end
        settle(0);
      end

      // slots 8 to 15, behind rows that join one slow fill in each bank
      read_latency_min = 3000;
      read_latency_max = 3000;
      for (int b = 0; b < 8; b++) begin
        for (int j = 0; j < 8; j++) begin
          void'(gradient(slow[b]));
        end
      end
      cycles(300);
      read_latency_min = 12;
      read_latency_max = 20;
      for (int b = 0; b < 8; b++) begin
        for (int j = 0; j < 8; j++) begin
          last = gradient(probes[b][j]);
        end
        for (int j = 0; j < 8; j++) begin
          void'(lookup(probes[b][j], 0, last));
        end
        while (!links_idle()) begin
          @(core_tick);
        end
        if (bank_reads_open[b] != 1) begin
          fail($sformatf("ordering: the slow fill of bank %0d ended before its probes were answered", b));
        end
      end
      foreach (slow[b]) begin
        void'(lookup(slow[b]));
      end
      settle(0);
      note("ordering: lookups behind rows in every queue slot done");

      // A lookup and the first beat of its row at one edge, four pairs in
      // a row in each bank, behind 0, 4, 8 and 12 rows that wait for a slow
      // fill, so that the pairs meet the bypass of every slot. The third beat
      // of each row comes 20 cycles late, and the lanes must wait for it.
      same_edge = 0;
      pairs = 0;
      for (int phase = 0; phase < 4; phase++) begin
        read_latency_min = 1800;
        read_latency_max = 1800;
        for (int b = 0; b < 8; b++) begin
          for (int k = 0; k < 4 * phase; k++) begin
            void'(gradient(row_of(b, 15, 1410 + phase)));
          end
        end
        while ((grad_queue.size() > 0) || grad_driver_busy) begin
          @(core_tick);
        end
        read_latency_min = 12;
        read_latency_max = 20;
        for (int b = 0; b < 8; b++) begin
          for (int j = 0; j < 4; j++) begin
            while (req_driver_busy || grad_driver_busy) begin
              @(core_tick);
            end
            first = lookup(probes[b][j]);
            grad = gradient(probes[b][j]);
            grad_queue[grad_queue.size() - 1].gap = '{0, 0, 20, 0};
            @(core_tick);
            while (!lookup_accept_edge.exists(first) || !grad_accept_edge.exists(grad)) begin
              @(core_tick);
            end
            pairs++;
            if (lookup_accept_edge[first] == grad_accept_edge[grad]) begin
              same_edge++;
            end
          end
          while (model.outstanding_lookups() > 0) begin
            @(core_tick);
          end
          if ((phase > 0) && (bank_reads_open[b] != 1)) begin
            fail($sformatf("ordering: the slow fill of bank %0d ended before its pairs behind %0d rows", b, 4 * phase));
          end
        end

        // let the slow rows of each bank leave the lanes
        settle(0);
        cycles(4 * phase * ROW_CYCLES + 100);
      end
      note($sformatf("ordering: %0d of %0d pairs in every slot taken at the same edge", same_edge, pairs));
      if (same_edge < pairs / 2) begin
        fail($sformatf("ordering: only %0d of %0d pairs in the slots met at the same edge", same_edge, pairs));
      end
    endtask

    // Write-backs and fetches at the AXI port
    task run_axi();
      index_t victims[$];
      index_t fetch[3];
      index_t held[$];
      index_t cold;
      int banks[3];
      int found;
      int fetches;
      logic [31:0] value;
      banks = '{1, 2, 0};

      // three banks evict a dirty line at once, bank 0 behind the other two
      for (int round = 0; round < 2; round++) begin
        victims.delete();
        for (int i = 0; i < 3; i++) begin
          for (int j = 0; j < 4; j++) begin
            victims.push_back(row_of(banks[i], 6, 700 + 4 * round + j));
          end
        end
        make_dirty(victims);
        aw_after_w = (round == 0);
        w_ready_percent = (round == 0) ? 100 : 30;
        aw_ready_percent = (round == 0) ? 100 : 50;
        for (int i = 0; i < 3; i++) begin
          expect_victim_set[banks[i]] = 6;
          expect_victim_edge[banks[i]] = core_edge;
          fetch[i] = row_of(banks[i], 6, 720 + round);
          void'(lookup(fetch[i]));
        end
        settle(1);
        for (int i = 0; i < 3; i++) begin
          if (expect_victim_set[banks[i]] >= 0) begin
            fail($sformatf("axi: bank %0d fetched no line into its full dirty set", banks[i]));
            expect_victim_set[banks[i]] = -1;
          end
        end
      end
      aw_after_w = 0;
      w_ready_percent = 100;
      aw_ready_percent = 100;
      note($sformatf("axi: %0d fetches checked behind their victims", victim_checks));

      // fetch rows whose write-backs still wait for their responses, in
      // every bank: four new rows evict the four dirty lines of a set, whose
      // write-backs then fill every entry that the bank keeps for them
      write_latency_min = 150;
      write_latency_max = 200;
      for (int b = 0; b < 8; b++) begin
        for (int j = 0; j < 4; j++) begin
          held.push_back(row_of(b, 9, 740 + j));
        end
      end
      make_dirty(held);
      for (int b = 0; b < 8; b++) begin
        for (int j = 0; j < 4; j++) begin
          void'(lookup(row_of(b, 9, 750 + j)));
        end
        found = 0;
        for (int waited = 0; (waited < 400) && (found < 4); waited++) begin
          @(core_tick);
          found = 0;
          for (int j = 0; j < 4; j++) begin
            found += row_writebacks.exists(row_of(b, 9, 740 + j));
          end
        end
        if (found < 4) begin
          fail($sformatf("axi: bank %0d wrote back %0d of four dirty lines for fetches into a full set", b, found));
        end else begin
          lookups_of_evicted(b);
        end
      end
      settle(1);
      write_latency_min = 6;
      write_latency_max = 12;

      // error responses on a fetch and on a write-back
      r_error_percent = 100;
      cold = row_of(4, 11, 760);
      void'(lookup(cold));
      settle(0);
      r_error_percent = 0;
      for (int j = 0; j < 5; j++) begin
        void'(gradient(row_of(6, 12, 770 + j)));
        if (j == 3) begin
          b_error_percent = 100;
        end
      end
      settle(1);
      b_error_percent = 0;
      if (error_bursts < 2) begin
        fail($sformatf("axi: only %0d error responses were delivered", error_bursts));
      end
      expect_register(REG_AXI_ERRORS, 32'(error_bursts), "axi");
      read_register(REG_STATUS, value, 1);
      if (!value[2]) begin
        fail("axi: STATUS.AXI_ERROR is 0 after error responses");
      end
      write_expect(REG_STATUS, 32'h4, STATUS_DONE, "axi: clear AXI_ERROR");
      read_register(REG_STATUS, value, 1);
      if (value[2]) begin
        fail("axi: STATUS.AXI_ERROR stays 1 after a write of 1");
      end
      expect_register(REG_AXI_ERRORS, 32'(error_bursts), "axi: counter after the clear");

      // read data of several banks, interleaved and back-pressured
      read_latency_min = 5;
      read_latency_max = 40;
      r_gap_percent = 30;
      ar_ready_percent = 60;
      for (int b = 0; b < 8; b++) begin
        for (int j = 0; j < 3; j++) begin
          void'(lookup(row_of(b, 14 + j, 780)));
          void'(gradient(row_of(b, 14 + j, 780)));
        end
      end
      settle(1);
      if (interleaved_beats == 0) begin
        fail("axi: read data of different IDs never interleaved");
      end
      note($sformatf("axi: %0d read beats interleaved with another burst", interleaved_beats));
      r_gap_percent = 0;
      ar_ready_percent = 100;

      // hits back to back in each bank while a fill of the same bank is
      // written
      read_latency_min = 12;
      read_latency_max = 20;
      for (int round = 0; round < 3; round++) begin
        for (int b = 0; b < 8; b++) begin
          void'(lookup(row_of(b, 19, 785 + round)));
          for (int j = 0; j < 16; j++) begin
            void'(lookup(row_of(b, 14 + j % 3, 780)));
          end
        end
        settle(0);
      end

      // a fetch of every bank waits at the port while axi_arready is low,
      // so the port's read address queues fill to the last entry
      fetches = ar_count;
      ar_ready_percent = 0;
      for (int b = 0; b < 8; b++) begin
        void'(lookup(row_of(b, 18, 790)));
      end
      cycles(150);
      ar_ready_percent = 100;
      settle(0);
      if (ar_count - fetches != 8) begin
        fail($sformatf("axi: %0d fetches after eight held at the port", ar_count - fetches));
      end
      check_counters("axi");
      flush_and_check("axi");
    endtask

    // Look up the evicted rows at once, so they are fetched again while
    // their write responses are still owed
    task lookups_of_evicted(int bank);
      int ids[4];
      index_t row;
      for (int j = 0; j < 4; j++) begin
        ids[j] = lookup(row_of(bank, 9, 740 + j));
      end
      settle(0);
      for (int j = 0; j < 4; j++) begin
        row = row_of(bank, 9, 740 + j);
        if (!row_b_edge.exists(row) || !lookup_accept_edge.exists(ids[j]) || (lookup_accept_edge[ids[j]] >= row_b_edge[row])) begin
          fail($sformatf("axi: the lookup of written-back row %h did not arrive before its write response", row));
        end
      end
      note($sformatf("axi: bank %0d looked up four rows before their write responses", bank));
    endtask

    // Flush at each beat offset of back-to-back gradient rows
    task run_flush();
      index_t rows[$];
      index_t high[$];
      int high_tags[5];
      index_t probe;
      ring_request command;
      ring_request second;
      ring_request status_read;
      int commit_id;
      int snapshot[index_t];
      int probe_id;
      int owed;
      logic [31:0] value;
      string message;
      for (int b = 0; b < 8; b++) begin
        for (int j = 0; j < 3; j++) begin
          rows.push_back(row_of(b, 10 + j, 850 + j));
        end
      end
      foreach (rows[i]) begin
        void'(lookup(rows[i]));
      end
      settle(0);
      for (int trial = 0; trial < 5; trial++) begin
        write_latency_min = 20;
        write_latency_max = 40;
        make_dirty(rows);

        // back-to-back rows, the command sent at a different beat each trial
        @(ring_tick);
        cycles(trial % 4);
        for (int k = 0; k < 40; k++) begin
          void'(gradient(rows[k % rows.size()], (trial == 4) ? 2 : 0));
        end
        cycles(12);
        snapshot.delete();
        foreach (model.rows[row]) begin
          snapshot[row] = model.rows[row].accepted();
        end
        // write responses are slow, so the flush outlasts the second command
        write_latency_min = 300;
        write_latency_max = 400;
        command = write_start(REG_COMMAND, 32'h2, commit_id);

        // lookups go on during the flush, to resident and new rows
        for (int k = 0; k < 10; k++) begin
          void'(lookup(rows[stream.range(0, rows.size() - 1)], 3));
        end
        void'(lookup(row_of(trial, 25, 870 + trial)));
        ring_wait(command);
        grad_queue.delete();
        if (command.status != STATUS_DONE) begin
          fail($sformatf("flush: command answered with status %b", command.status));
        end

        // a second command is refused while a line that was dirty before
        // the first still waits for the response to its write-back
        second = write_start(REG_COMMAND, 32'h2, commit_id);
        ring_wait(second);
        owed = 0;
        foreach (rows[i]) begin
          if (!row_b_edge.exists(rows[i])) begin
            owed++;
          end else if (row_b_edge[rows[i]] < command.sent_core_edge) begin
            owed++;
          end
        end
        if (owed == 0) begin
          fail("flush: every dirty line was written back before the second command, so its answer could not be judged");
        end else if (second.status != STATUS_REFUSED) begin
          fail($sformatf("flush: a second flush while %0d dirty lines wait answered with status %b", owed,
                         second.status));
        end

        // a row offered now is taken only after the flush
        probe = row_of(trial % 8, 26, 880 + trial);
        probe_id = gradient(probe);
        for (int poll = 0; poll < 200; poll++) begin
          status_read = ring_send(0, REG_STATUS, 0);
          ring_wait(status_read);
          if (status_read.data[0] && grad_accept_edge.exists(probe_id)
              && (grad_accept_edge[probe_id] < status_read.sent_core_edge)) begin
            fail("flush: a gradient row was taken while the flush was busy");
          end
          if ((status_read.status == STATUS_DONE) && !status_read.data[0]) begin
            flush_running = 0;
            break;
          end
        end
        settle(0);
        foreach (model.rows[row]) begin
          if (snapshot.exists(row) && (snapshot[row] == model.rows[row].accepted())) begin
            message = model.check_memory(row, -1);
          end else begin
            message = model.check_memory(row, snapshot.exists(row) ? snapshot[row] : 0);
          end
          if (message != "") begin
            fail($sformatf("flush trial %0d: %s", trial, message));
          end
        end
        note($sformatf("flush: trial %0d done, memory matches the model", trial));
      end
      // a flush command while a row waits for its later beats (protocol
      // model counterexample 3)
      write_latency_min = 20;
      write_latency_max = 40;
      make_dirty(rows);
      probe_id = gradient(rows[0]);
      grad_queue[grad_queue.size() - 1].gap[1] = 300;
      while (!grad_accept_edge.exists(probe_id)) begin
        @(core_tick);
      end
      flush_and_check("flush in the middle of a row");

      // Five rows in one set of each bank whose stored tags set the upper
      // twelve bits in every pattern below, dirtied in turn, so that the first
      // is written back as a victim. The other four are dirtied again for the
      // flush walk to write back.
      high_tags = '{23'h7F_F800, 23'h55_5000, 23'h2A_A800, 23'h7F_FFFF, 23'h40_0000};
      high.delete();
      for (int b = 0; b < 8; b++) begin
        foreach (high_tags[k]) begin
          high.push_back(row_of(b, 29, high_tags[k]));
        end
      end
      foreach (high[i]) begin
        void'(lookup(high[i]));
        void'(gradient(high[i]));
      end
      settle(1);
      foreach (high[i]) begin
        if (i % 5 > 0) begin
          void'(gradient(high[i]));
        end
      end
      settle(1);
      flush_and_check("flush of rows with high index bits");
    endtask

    // Commits during sustained traffic and behind a full queue
    task run_commit();
      index_t rows[$];
      index_t queued[4];
      ring_request first;
      ring_request second;
      ring_request third;
      int first_id;
      int second_id;
      int third_id;
      int rows_before;
      longint first_edge;
      longint bound;
      logic [31:0] value;
      int accepted_before;
      for (int b = 0; b < 8; b++) begin
        for (int j = 0; j < 4; j++) begin
          rows.push_back(row_of(b, 16 + j, 900 + j));
        end
      end
      foreach (rows[i]) begin
        void'(lookup(rows[i]));
      end
      settle(0);

      // commits while rows stream in
      background_rows = rows;
      background_on = 1;
      fork
        background(2, 1);
      join_none
      for (int round = 0; round < 3; round++) begin
        cycles(300);
        set_pair(random_coefficient(32'h3F40_0000), random_coefficient(32'h3C00_0000));
        commit_and_wait($sformatf("commit %0d", round));
        read_register(REG_BETA, value, 1);
        read_register(REG_ETA, value, 1);
      end
      cycles(300);
      background_on = 0;
      settle(1);
      foreach (rows[i]) begin
        void'(lookup(rows[i]));
      end
      settle(0);
      flush_and_check("commit during traffic");

      // a full queue of one bank, then three quick commits
      for (int j = 0; j < 4; j++) begin
        queued[j] = row_of(3, 20 + j, 950);
        void'(lookup(queued[j]));
      end
      settle(1);
      accepted_before = grad_rows_accepted;
      for (int k = 0; k < 40; k++) begin
        void'(gradient(queued[k % 4]));
      end
      while (grad_rows_accepted < accepted_before + QUEUE_ROWS + 1) begin
        @(core_tick);
      end
      first_edge = grad_row_edges[accepted_before];
      set_pair(32'h3F4C_CCCD, 32'h3C40_0000);
      first = write_start(REG_COMMAND, 32'h1, first_id);
      while (!first.sent) begin
        @(ring_tick);
      end
      rows_before = 0;
      for (int i = accepted_before; i < grad_row_edges.size(); i++) begin
        if (grad_row_edges[i] <= first.sent_core_edge) begin
          rows_before++;
        end
      end
      ring_wait(first);
      write_end(first, first_id);
      set_pair(32'h3F59_999A, 32'h3C80_0000);
      second = write_start(REG_COMMAND, 32'h1, second_id);
      ring_wait(second);
      write_end(second, second_id);
      third = write_start(REG_COMMAND, 32'h1, third_id);
      ring_wait(third);
      write_end(third, third_id);
      bound = first_edge + longint'(rows_before * ROW_CYCLES);
      note($sformatf("commit: quick commits answered %b %b %b, old rows last at least to edge %0d, third answer at edge %0d",
                     first.status, second.status, third.status, bound, third.done_core_edge));
      if ((first.status != STATUS_DONE) || (second.status != STATUS_DONE)) begin
        fail("commit: the first two commits were not both performed");
      end
      if (third.done_core_edge >= bound) begin
        fail("commit: the queue drained before the third commit, the case was not reached");
      end else if (third.status != STATUS_REFUSED) begin
        fail($sformatf("commit: a commit while COMMIT_BUSY answered with status %b", third.status));
      end
      read_register(REG_STATUS, value, 1);
      wait_status_clear(32'h2, "commit behind a full queue");
      read_register(REG_BETA, value, 1);
      read_register(REG_ETA, value, 1);
      settle(1);
      foreach (queued[j]) begin
        void'(lookup(queued[j]));
      end
      settle(0);
      flush_and_check("commit behind a full queue");
      tie_rows();
      spaced_rows();
      special_rows();
    endtask

    // Two gradient rows with zeros, subnormals, infinities and NaNs in half
    // their elements, to one row of each bank
    task special_rows();
      index_t rows[8];
      int id;
      for (int b = 0; b < 8; b++) begin
        rows[b] = row_of(b, 25, 1530);
        void'(lookup(rows[b]));
      end
      settle(0);
      for (int k = 0; k < 2; k++) begin
        for (int b = 0; b < 8; b++) begin
          id = gradient(rows[b], 0, -1, 4'b1000, 50);
        end
      end
      for (int b = 0; b < 8; b++) begin
        void'(lookup(rows[b], 0, id));
      end
      settle(1);
      note("commit: rows with special values in every bank done");
      flush_and_check("commit with special values");
    endtask

    // Two rows to different lines of each bank, the second one 32 to 55
    // cycles behind the first, so that at some spacing the second row reads
    // a macro in the cycle where the first row's last writes reach it
    task spaced_rows();
      index_t first[8];
      index_t second[8];
      int id;
      for (int b = 0; b < 8; b++) begin
        first[b] = row_of(b, 26, 1520);
        second[b] = row_of(b, 27, 1521);
        void'(lookup(first[b]));
        void'(lookup(second[b]));
      end
      settle(0);
      for (int spacing = 0; spacing < 24; spacing++) begin
        for (int b = 0; b < 8; b++) begin
          void'(gradient(first[b]));
        end
        for (int b = 0; b < 8; b++) begin
          id = gradient(second[b]);
          if (b == 0) begin
            grad_queue[grad_queue.size() - 1].gap[0] = spacing;
          end
        end
        cycles(140);
      end
      for (int b = 0; b < 8; b++) begin
        void'(lookup(first[b]));
        void'(lookup(second[b]));
      end
      settle(1);
      note("commit: rows started behind a row in the lanes at 24 spacings done");
      flush_and_check("commit with spaced rows");
    endtask

    // Rows whose eta * m' products fall exactly between two binary32 values.
    // Each weight lies close to its product, so the subtraction is exact and
    // the rounding of the tie shows in the BF16 weight. The triples (weight,
    // momentum, gradient) were chosen for beta 0x3F666666 and eta 0x3C400000,
    // whose significand ends in 22 zeros.
    task tie_rows();
      logic [47:0] triples[6];
      index_t rows[8];
      line_t line;
      int ids[8];
      int element;
      logic [31:0] value;
      triples = '{48'hBB27_BE7B_3B4F, 48'hB9A0_BB23_BCC3, 48'h3A94_3DEC_BBF1, 48'hBA94_BBA6_BDBC,
                  48'hBA82_BC73_BD92, 48'hBA41_BB26_BD78};
      set_pair(32'h3F66_6666, 32'h3C40_0000);
      commit_and_wait("commit of the tie pair");
      read_register(REG_BETA, value, 1);
      read_register(REG_ETA, value, 1);

      // one element in every word of a fresh row in each bank
      for (int b = 0; b < 8; b++) begin
        rows[b] = row_of(b, 24, 1500 + b);
        line = memory.read(rows[b]);
        for (int word = 0; word < 8; word++) begin
          element = 8 * word + (word + b) % 8;
          line[16*element +: 16] = triples[(word + b) % 6][47:32];
          line[1024 + 16*element +: 16] = triples[(word + b) % 6][31:16];
        end
        memory.write(rows[b], line);
        void'(lookup(rows[b]));
      end
      settle(0);
      for (int b = 0; b < 8; b++) begin
        ids[b] = gradient(rows[b]);
        for (int word = 0; word < 8; word++) begin
          element = 8 * word + (word + b) % 8;
          grad_queue[grad_queue.size() - 1].data[16*element +: 16] = triples[(word + b) % 6][15:0];
        end
      end
      for (int b = 0; b < 8; b++) begin
        void'(lookup(rows[b], 0, ids[b]));
      end
      settle(1);
      note("commit: rows with ties in eta * m' updated in every bank and word");
      flush_and_check("commit with ties in eta * m'");
    endtask

    // Every register, unknown addresses and a busy node
    task run_ring();
      logic [31:0] value;
      logic [31:0] written;
      ring_request request;
      ring_request refused;
      ring_request passing;
      logic [4:0] unknown[6];
      int held;
      ring_pass_percent = 30;

      // reset values
      expect_register(REG_BETA_NEXT, BETA_RESET, "ring");
      expect_register(REG_ETA_NEXT, ETA_RESET, "ring");
      expect_register(REG_BETA, BETA_RESET, "ring");
      expect_register(REG_ETA, ETA_RESET, "ring");
      expect_register(REG_COMMAND, 32'h0, "ring");
      expect_register(REG_STATUS, 32'h0, "ring");
      for (int address = int'(REG_LOOKUPS); address <= int'(REG_AXI_ERRORS); address++) begin
        expect_register(5'(address), 32'h0, "ring");
      end

      // shadow pair read and write
      for (int round = 0; round < 2; round++) begin
        written = stream.next();
        write_expect(REG_BETA_NEXT, written, STATUS_DONE, "ring");
        expect_register(REG_BETA_NEXT, written, "ring");
        written = stream.next();
        write_expect(REG_ETA_NEXT, written, STATUS_DONE, "ring");
        expect_register(REG_ETA_NEXT, written, "ring");
      end

      // traffic, a framing fault and an error response
      r_error_percent = 100;
      void'(lookup(row_of(1, 2, 1100)));
      settle(0);
      r_error_percent = 0;
      for (int j = 0; j < 6; j++) begin
        void'(lookup(row_of(j, 3, 1101)));
        void'(gradient(row_of(j, 3, 1101), 1, -1, (j == 2) ? 4'b0100 : 4'b1000));
      end
      void'(lookup(row_of(2, 3, 1101)));
      settle(1);

      // read-only registers ignore writes
      write_expect(REG_BETA, 32'h1111_1111, STATUS_DONE, "ring: BETA");
      write_expect(REG_ETA, 32'h2222_2222, STATUS_DONE, "ring: ETA");
      expect_register(REG_BETA, BETA_RESET, "ring: BETA after a write");
      expect_register(REG_ETA, ETA_RESET, "ring: ETA after a write");
      for (int address = int'(REG_LOOKUPS); address <= int'(REG_AXI_ERRORS); address++) begin
        write_expect(5'(address), 32'hFFFF_0000, STATUS_DONE, "ring: counter");
      end
      check_counters("ring");

      // STATUS clears bits 2 and 3 on a write of 1, and nothing else
      expect_register(REG_STATUS, 32'hC, "ring: sticky bits");
      write_expect(REG_STATUS, 32'h13, STATUS_DONE, "ring: STATUS");
      expect_register(REG_STATUS, 32'hC, "ring: STATUS after a write to other bits");
      write_expect(REG_STATUS, 32'h4, STATUS_DONE, "ring: STATUS");
      expect_register(REG_STATUS, 32'h8, "ring: STATUS after clearing AXI_ERROR");
      write_expect(REG_STATUS, 32'h8, STATUS_DONE, "ring: STATUS");
      expect_register(REG_STATUS, 32'h0, "ring: STATUS after clearing FRAMING");
      write_expect(REG_COMMAND, 32'h0, STATUS_DONE, "ring: COMMAND");
      expect_register(REG_COMMAND, 32'h0, "ring: COMMAND");

      // unknown addresses
      unknown = '{5'h06, 5'h07, 5'h0E, 5'h0F, 5'h10, 5'h1F};
      foreach (unknown[i]) begin
        for (int write = 0; write < 2; write++) begin
          request = ring_send(write[0], unknown[i], 32'h5A5A_0000 + i);
          ring_wait(request);
          if ((request.status != STATUS_NO_REGISTER) || !request.at_once) begin
            fail($sformatf("ring: %s of address %h answered with status %b%s", choose(write == 1, "write", "read"), unknown[i],
                           request.status, choose(request.at_once, "", " later")));
          end
        end
      end

      // a request to a busy node is refused at once, and the node's own
      // response waits for a free cycle
      ring_pass_percent = 0;
      ring_cycles(4);
      held = ring_held_responses;
      request = ring_send(0, REG_LOOKUPS, 0);
      refused = ring_send(1, REG_BETA_NEXT, 32'h0BAD_0000, 1);
      ring_wait(refused);
      ring_pass_percent = 100;
      ring_cycles(30);
      ring_pass_percent = 0;
      ring_wait(request);
      if ((refused.status != STATUS_REFUSED) || !refused.at_once) begin
        fail($sformatf("ring: request to a busy node answered with status %b", refused.status));
      end
      if (request.status != STATUS_DONE) begin
        fail($sformatf("ring: the busy node's own access answered with status %b", request.status));
      end
      if (ring_held_responses == held) begin
        fail("ring: the node's response never had to wait for a free cycle");
      end
      expect_register(REG_BETA_NEXT, coefficients.shadow.beta, "ring: refused write");

      // frames for other nodes pass with one hop fewer
      for (int hops = 1; hops < 128; hops *= 3) begin
        passing = ring_send(0, REG_STATUS, 32'hCAFE_0000, 0, 7'(hops));
        ring_wait(passing);
      end
      note($sformatf("ring: %0d frames passed through the node", ring_passed));
      changed_index_rows();
      flush_and_check("ring");
    endtask

    // Rows whose beats 2 and 3 carry the index of a row in another bank, as
    // from a sender that ends a row after two beats, first with grad_last
    // on beats 1 and 3 and then with grad_last right. The block samples the
    // index with the first beat, so the whole row must go to its first row
    // and the other row must come back unchanged.
    task changed_index_rows();
      index_t first_row;
      index_t other_row;
      longint limit;
      int grad;
      first_row = row_of(2, 9, 8'h77);
      other_row = row_of(6, 4, 8'h79);
      void'(lookup(first_row));
      void'(lookup(other_row));
      settle(0);
      for (int round = 0; round < 2; round++) begin
        grad = gradient(first_row, 0, -1, (round == 0) ? 4'b1010 : 4'b1000);
        grad_queue[grad_queue.size() - 1].beat_rows[2] = other_row;
        grad_queue[grad_queue.size() - 1].beat_rows[3] = other_row;
        while ((grad_queue.size() > 0) || grad_driver_busy) begin
          @(core_tick);
        end
        cycles(8);
        void'(lookup(first_row));
        void'(lookup(other_row));

        // A bank left with a partial row holds every later lookup for ever,
        // so the run ends here rather than at the watchdog.
        limit = core_edge + CHANGED_INDEX_LIMIT;
        while (!links_idle() && (core_edge < limit)) begin
          @(core_tick);
        end
        if (!links_idle()) begin
          fail($sformatf("ring: lookups of rows %h and %h still owed %0d cycles after a row whose beats 2 and 3 carried %h (%0d owed)",
                         first_row, other_row, CHANGED_INDEX_LIMIT, other_row, model.outstanding_lookups()));
          finish_run();
          return;
        end

        // FRAMING follows grad_last alone
        if (round == 0) begin
          expect_register(REG_STATUS, 32'h8, "ring: STATUS after grad_last on beats 1 and 3");
          write_expect(REG_STATUS, 32'h8, STATUS_DONE, "ring: STATUS");
        end
        expect_register(REG_STATUS, 32'h0, "ring: STATUS after a row with a changed index");
      end

      // rows after them keep in step
      grad = gradient(other_row);
      void'(lookup(other_row, 0, grad));
      grad = gradient(first_row);
      void'(lookup(first_row, 0, grad));
      settle(1);
      note("ring: rows with another bank's index on beats 2 and 3 done");
    endtask

    // Four rows keep one set busy while a fifth waits for a way
    task run_starve();
      index_t busy[4];
      index_t waiting;
      int id;
      int ahead;
      int accepted_before;
      longint accepted;
      longint bound;
      bit seen;
      for (int j = 0; j < 4; j++) begin
        busy[j] = row_of(4, 17, 1000 + j);
        void'(lookup(busy[j]));
      end
      settle(0);
      read_latency_min = 20;
      read_latency_max = 30;

      for (int round = 0; round < 2; round++) begin
        waiting = row_of(4, 17, 1010 + round);
        accepted_before = grad_rows_accepted;
        for (int k = 0; k < 80; k++) begin
          void'(gradient(busy[k % 4]));
        end
        while (grad_rows_accepted < accepted_before + 20) begin
          @(core_tick);
        end
        if (round == 0) begin
          id = lookup(waiting);
        end else begin
          id = gradient(waiting);
        end
        seen = 0;
        while (!seen) begin
          @(core_tick);
          seen = (round == 0) ? lookup_accept_edge.exists(id) : grad_accept_edge.exists(id);
        end
        accepted = (round == 0) ? lookup_accept_edge[id] : grad_accept_edge[id];
        ahead = 0;
        foreach (grad_row_edges[i]) begin
          if ((i >= accepted_before) && (grad_row_edges[i] < accepted)) begin
            ahead++;
          end
        end

        // every row ahead finishes, then a victim write, a fetch and the response
        bound = accepted + longint'(ahead * ROW_CYCLES) + longint'(read_latency_max) + 200;
        seen = 0;
        while (!seen && (core_edge < bound)) begin
          @(core_tick);
          seen = (round == 0) ? !tag_busy[lookup_tag[id]] : row_fetches.exists(waiting);
        end
        if (!seen) begin
          fail($sformatf("starve: the %s of row %h, with %0d rows ahead, was not %s within %0d cycles",
                         choose(round == 0, "lookup", "gradient row"), waiting, ahead,
                         choose(round == 0, "answered", "fetched"), bound - accepted));
        end else begin
          note($sformatf("starve: %s of row %h served after %0d cycles, bound %0d",
                         choose(round == 0, "lookup", "gradient row"), waiting, core_edge - accepted, bound - accepted));
        end
        settle(1);
      end
      held_rows();
      waiting_lookups();
      flush_and_check("starve");
    endtask

    // Rows held behind a row that waits for a way, in every bank. Four
    // lookups leave the ways of one set waiting for slow fills, and sixteen
    // rows to a fifth row of that set then sit fully loaded in every queue
    // slot before any of them has a way. A bank with a full queue holds the
    // gradient link, and a bank's fourth lookup the lookup link, so the banks
    // take their turns.
    task held_rows();
      index_t waiting[8];
      int filling[4];
      int last[8];
      read_latency_min = 120;
      read_latency_max = 120;
      for (int b = 0; b < 8; b++) begin
        waiting[b] = row_of(b, 22, 1610);
        for (int j = 0; j < 4; j++) begin
          filling[j] = lookup(row_of(b, 22, 1600 + j));
        end
        while (!lookup_accept_edge.exists(filling[3])) begin
          @(core_tick);
        end
        cycles(4);
        for (int k = 0; k < QUEUE_ROWS; k++) begin
          last[b] = gradient(waiting[b]);
        end
        while ((model.outstanding_lookups() > 0) || (grad_queue.size() > 0) || grad_driver_busy) begin
          @(core_tick);
        end
        cycles(200);
      end
      for (int b = 0; b < 8; b++) begin
        void'(lookup(waiting[b], 0, last[b]));
      end
      settle(1);
      read_latency_min = 20;
      read_latency_max = 30;
      note("starve: rows held in every slot behind a row that waits for a way done");
    endtask

    // Lookups that wait for a way, three in every bank, so that response
    // entries hold lookups whose check comes long after they arrived. The
    // four ways of the set are busy with rows in the lanes.
    task waiting_lookups();
      index_t busy[8][4];
      int last[8];
      for (int b = 0; b < 8; b++) begin
        for (int j = 0; j < 4; j++) begin
          busy[b][j] = row_of(b, 23, 1700 + j);
          void'(lookup(busy[b][j]));
        end
      end
      settle(0);
      for (int b = 0; b < 8; b++) begin
        for (int k = 0; k < 8; k++) begin
          last[b] = gradient(busy[b][k % 4]);
        end
      end
      for (int b = 0; b < 8; b++) begin
        for (int i = 0; i < 3; i++) begin
          void'(lookup(row_of(b, 23, 1710 + i), 0, last[b]));
        end
      end
      settle(1);
      note("starve: lookups waiting for a way in three response entries of every bank done");
    endtask

    // Mixed random traffic over a few crowded sets
    task run_random();
      index_t rows[$];
      logic [31:0] value;
      int banks[3];
      banks = '{0, 3, 6};
      foreach (banks[i]) begin
        for (int set = 2; set <= 5; set += 3) begin
          for (int j = 0; j < 6; j++) begin
            rows.push_back(row_of(banks[i], set, 1200 + j));
          end
        end
      end
      for (int b = 1; b < 8; b += 2) begin
        rows.push_back(row_of(b, 7, 1210));
        rows.push_back(row_of(b, 8, 1211));
      end
      ring_pass_percent = 20;
      aw_ready_percent = 70;
      w_ready_percent = 80;
      ar_ready_percent = 70;
      read_latency_min = 5;
      read_latency_max = 60;
      write_latency_min = 3;
      write_latency_max = 50;
      r_gap_percent = 20;
      b_error_percent = 2;
      r_error_percent = 2;

      for (int phase = 0; phase < 6; phase++) begin
        rsp_mode = (phase % 4 == 2) ? RSP_BURSTS : phase % 4;
        rsp_ready_percent = 60;
        aw_after_w = (phase == 3);
        for (int k = 0; k < 60; k++) begin
          void'(lookup(rows[stream.range(0, rows.size() - 1)], stream.range(0, 3)));
          void'(gradient(rows[stream.range(0, rows.size() - 1)], stream.range(0, 2), -1, 4'b1000, 3));
        end
        if (phase == 2) begin
          set_pair(random_coefficient(32'h3F40_0000), random_coefficient(32'h3C00_0000));
          write_expect(REG_COMMAND, 32'h1, STATUS_DONE, "random: commit");
        end
        if (phase == 4) begin
          write_expect(REG_COMMAND, 32'h2, STATUS_DONE, "random: flush");
        end
        read_register(REG_STATUS, value, 1);
        settle(0);
      end
      rsp_mode = RSP_ALWAYS;
      aw_after_w = 0;
      b_error_percent = 0;
      r_error_percent = 0;
      wait_status_clear(32'h3, "random");
      settle(1);
      foreach (rows[i]) begin
        void'(lookup(rows[i]));
      end
      check_counters("random");
      flush_and_check("random");
    endtask

    // ----------------------------------------------------------------
    // main

    task run();
      note($sformatf("run %s, seed %0d, core period %0.3f ns, ring period %0.3f ns", test_name, seed, period_ns,
                     ring_period_ns));
      fork
        watchdog();
      join_none
      start_up();
      case (test_name)
        "workload": run_workload();
        "latency": run_latency();
        "throughput": run_throughput();
        "core_reset": run_core_reset();
        "ring_reset": run_ring_reset();
        "ordering": run_ordering();
        "axi": run_axi();
        "flush": run_flush();
        "commit": run_commit();
        "ring": run_ring();
        "starve": run_starve();
        "random": run_random();
        default: fail($sformatf("unknown run '%s'", test_name));
      endcase
      if (model.outstanding_lookups() != 0) begin
        fail($sformatf("%0d lookups never answered", model.outstanding_lookups()));
      end
      finish_run();
    endtask

  endclass

endpackage
