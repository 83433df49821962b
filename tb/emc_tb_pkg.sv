// Testbench common state

package emc_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import emc_pkg::*;
  import emc_ref_model::*;

  // run control
  string test_name = "";
  real period_ns = 1.0;
  real ring_period_ns = 10.0;
  int errors = 0;
  int error_limit = 25;
  longint core_edge = 0;
  longint ring_edge = 0;
  event core_tick;
  event ring_tick;
  logic core_reset_n = 0;
  logic ring_reset_n = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) begin
      $display("ERROR at %0.3f ns, run %s: %s", $realtime, test_name, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // Random numbers of one stream, the same in every simulator
  class random_stream;
    logic [31:0] state;

    function new(int unsigned seed, int unsigned stream);
      state = mix32(seed * 32'd977 + stream * 32'd7919 + 32'd1);
      if (state == 0) begin
        state = 32'h1;
      end
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 32'd100) < percent;
    endfunction
  endclass

  int unsigned seed = 1;

  // Row index from bank, set and stored tag
  function automatic index_t row_of(int bank, int set, int tag);
    return {23'(tag), 5'(set), 3'(bank)};
  endfunction

  function automatic int bank_of(index_t row);
    return int'(row[2:0]);
  endfunction

  function automatic int set_of(index_t row);
    return int'(row[7:3]);
  endfunction

  // Gradient elements are mostly normal values, with rare zeros,
  // subnormals, infinities and NaNs when asked for
  function automatic logic [15:0] gradient_element(random_stream stream, int special_percent);
    logic [31:0] bits;
    bits = stream.next();
    if (stream.chance(special_percent)) begin
      case (bits[18:16])
        3'd0, 3'd1, 3'd2: return {bits[15], 15'd0};
        3'd3, 3'd4: return {bits[15], 8'd0, 7'(bits[6:0] | 7'd1)};
        3'd5: return {bits[15], 8'hFF, 7'd0};
        default: return {bits[15], 8'hFF, 7'(bits[6:0] | 7'd1)};
      endcase
    end
    return {bits[15], 8'd116 + 8'(bits[10:8]), bits[6:0]};
  endfunction

  function automatic row_t gradient_row(random_stream stream, int special_percent);
    row_t data;
    for (int e = 0; e < 64; e++) begin
      data[16*e +: 16] = gradient_element(stream, special_percent);
    end
    return data;
  endfunction

  // reference model
  memory_image memory;
  coefficient_model coefficients;
  line_model model;

  // lookups to send
  class lookup_item;
    int id;
    index_t row;
    int gap;
    int after_grad;
  endclass

  lookup_item lookup_queue[$];
  longint lookup_accept_edge[int];
  int lookup_tag[int];

  // gradient rows to send
  class grad_item;
    int id;
    index_t row;
    index_t beat_rows[4];
    row_t data;
    int gap[4];
    logic [3:0] last_bits;
    int after_lookup;
  endclass

  grad_item grad_queue[$];
  longint grad_accept_edge[int];
  int item_count = 0;

  // tags of outstanding lookups
  bit tag_busy[256];
  longint tag_accept_edge[256];
  longint tag_first_beat_edge[256];
  int tag_item[256];

  // link activity since the last core reset
  int lookups_accepted = 0;
  int grad_rows_accepted = 0;
  int responses_done = 0;
  longint response_edges[$];
  longint response_waits[$];
  longint grad_row_edges[$];
  bit touched[index_t];
  int certain_misses = 0;
  bit req_driver_busy = 0;
  bit grad_driver_busy = 0;
  int grad_beat_index = 0;

  // response link behaviour
  localparam int RSP_ALWAYS = 0;
  localparam int RSP_RANDOM = 1;
  localparam int RSP_HOLD = 2;
  localparam int RSP_AFTER_VALID = 3;
  localparam int RSP_BURSTS = 4;
  int rsp_mode = RSP_ALWAYS;
  int rsp_ready_percent = 100;

  // memory behaviour
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int ar_ready_percent = 100;
  bit aw_after_w = 0;
  int read_latency_min = 12;
  int read_latency_max = 20;
  int write_latency_min = 6;
  int write_latency_max = 12;
  int r_gap_percent = 0;
  bit r_interleave = 1;
  int b_error_percent = 0;
  int r_error_percent = 0;
  bit flush_running = 0;
  int expect_victim_set[8] = '{default: -1};
  longint expect_victim_edge[8] = '{default: 0};

  // memory port activity since the last core reset
  int ar_count = 0;
  int aw_count = 0;
  int b_count = 0;
  int error_bursts = 0;
  int interleaved_beats = 0;
  int victim_checks = 0;
  int waited_fetches = 0;
  int reads_open = 0;
  int bank_reads_open[8] = '{default: 0};
  int writes_open = 0;
  longint oldest_open_write = -1;
  longint last_axi_edge = 0;
  int row_fetches[index_t];
  int row_writebacks[index_t];
  longint row_b_edge[index_t];

  // register ring
  localparam logic [1:0] STATUS_DONE = 2'b00;
  localparam logic [1:0] STATUS_NOT_READY = 2'b01;
  localparam logic [1:0] STATUS_REFUSED = 2'b10;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'b11;

  localparam logic [4:0] REG_BETA_NEXT = 5'h00;
  localparam logic [4:0] REG_ETA_NEXT = 5'h01;
  localparam logic [4:0] REG_BETA = 5'h02;
  localparam logic [4:0] REG_ETA = 5'h03;
  localparam logic [4:0] REG_COMMAND = 5'h04;
  localparam logic [4:0] REG_STATUS = 5'h05;
  localparam logic [4:0] REG_LOOKUPS = 5'h08;
  localparam logic [4:0] REG_HITS = 5'h09;
  localparam logic [4:0] REG_MISSES = 5'h0A;
  localparam logic [4:0] REG_GRAD_ROWS = 5'h0B;
  localparam logic [4:0] REG_WRITEBACKS = 5'h0C;
  localparam logic [4:0] REG_AXI_ERRORS = 5'h0D;

  function automatic bit register_exists(logic [4:0] address);
    return (address <= 5'h05) || ((address >= 5'h08) && (address <= 5'h0D));
  endfunction

  function automatic logic [47:0] frame(logic [6:0] hops, bit response, bit write, logic [1:0] status,
                                        logic [4:0] address, logic [31:0] data);
    return {hops, response, write, status, address, data};
  endfunction

  class ring_request;
    logic [47:0] request;
    bit to_busy_node;
    bit sent;
    bit done;
    bit lost;
    bit at_once;
    logic [1:0] status;
    logic [31:0] data;
    longint sent_edge;
    longint sent_core_edge;
    longint done_core_edge;
    realtime sent_time;
    realtime done_time;
  endclass

  ring_request ring_queue[$];
  int ring_pass_percent = 0;
  int ring_passed = 0;
  int ring_held_responses = 0;
  bit ring_node_busy = 0;

  // frames offered while the ring is in reset, one a cycle
  logic [RING_FRAME_W-1:0] ring_reset_frames[$];
  int ring_reset_offered = 0;

  // reset windows seen by the bench
  bit core_reset_seen = 0;
  longint core_release_edge = -1;

  // Forget link and port activity after a core reset
  function automatic void clear_core_activity();
    lookup_queue.delete();
    grad_queue.delete();
    foreach (tag_busy[t]) begin
      tag_busy[t] = 0;
    end
    lookups_accepted = 0;
    grad_rows_accepted = 0;
    responses_done = 0;
    touched.delete();
    certain_misses = 0;
    response_edges.delete();
    response_waits.delete();
    grad_row_edges.delete();
    ar_count = 0;
    aw_count = 0;
    b_count = 0;
    error_bursts = 0;
    reads_open = 0;
    foreach (bank_reads_open[b]) begin
      bank_reads_open[b] = 0;
    end
    writes_open = 0;
    row_fetches.delete();
    row_writebacks.delete();
    row_b_edge.delete();
    foreach (expect_victim_set[b]) begin
      expect_victim_set[b] = -1;
    end
    flush_running = 0;
  endfunction

endpackage
