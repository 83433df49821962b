// Tag pipeline

module emc_tag_pipe
  import emc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // a lookup and a first beat at the station port
  input  logic                        port_lookup,
  input  logic [SET_W-1:0]            port_lookup_set,
  input  logic                        port_first,

  // requests in the input registers, with the entry or slot they are given
  input  logic                        lookup_in_valid,
  input  logic [BANK_ROW_W-1:0]       lookup_in_row,
  input  logic [1:0]                  lookup_in_entry,
  input  logic                        first_in_valid,
  input  logic [BANK_ROW_W-1:0]       first_in_row,
  input  logic [3:0]                  first_in_slot,

  // rows of waiting requests
  input  logic [BANK_ROW_W-1:0]       entry_row [RSP_ENTRIES],
  input  logic [BANK_ROW_W-1:0]       slot_row [QUEUE_ROWS],

  // lines in use
  input  logic [QUEUE_ROWS-1:0]       slot_on_line,
  input  logic [6:0]                  slot_line [QUEUE_ROWS],
  input  logic [RSP_ENTRIES-1:0]      reader_on_line,
  input  logic [6:0]                  reader_line [RSP_ENTRIES],
  input  logic                        walk_on_line,
  input  logic [6:0]                  walk_line,

  // miss table
  input  logic [3:0]                  miss_active,
  input  logic [BANK_ROW_W-1:0]       miss_row [4],
  input  logic [1:0]                  miss_way [4],
  input  logic                        alloc_ready,
  input  logic [1:0]                  alloc_entry,
  output logic                        alloc,
  output logic [BANK_ROW_W-1:0]       alloc_row,
  output logic [1:0]                  alloc_way,
  output logic                        alloc_dirty,
  output logic [TAG_W-1:0]            alloc_victim_tag,

  // outcome of each request
  output logic                        resolve_lookup,
  output logic                        resolve_row,
  output logic [3:0]                  resolve_id,
  output logic [6:0]                  resolve_line,
  output logic                        resolve_wait_fill,
  output logic [1:0]                  resolve_fill,

  // changes of line state from the other units
  input  logic                        wake,
  input  logic                        fill_done,
  input  logic [6:0]                  fill_done_line,
  input  logic                        dirty_set,
  input  logic [6:0]                  dirty_set_line,
  input  logic                        dirty_clear,
  input  logic [6:0]                  dirty_clear_line,

  // line state and tags for the flush walk
  input  logic [6:0]                  probe_line,
  output logic                        probe_dirty,
  output logic                        probe_pending,
  input  logic                        walk_tag_request,
  input  logic [SET_W-1:0]            walk_tag_set,
  output logic                        walk_tag_grant,
  output logic [TAG_W-1:0]            tag_data [WAYS],

  output logic                        ev_hit,
  output logic                        ev_miss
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

  localparam int ARRIVALS = 6;
  localparam int WAITERS = QUEUE_ROWS + RSP_ENTRIES;

  // a request is named by its kind and its entry or slot
  typedef struct packed {
    logic       row;
    logic [3:0] id;
  } request_t;

  // way state
  logic [WAYS-1:0]     line_valid [SETS];
  logic [WAYS-1:0]     line_dirty [SETS];
  logic [WAYS-1:0]     line_pending [SETS];
  logic [2:0]          lru [SETS];

  // arrivals that could not enter at once, oldest first
  request_t            arrival [ARRIVALS];
  logic [2:0]          arrival_count;
  logic [2:0]          arrival_base;
  logic                arrival_push_first;
  logic                arrival_push_lookup;
  logic                arrival_pop;

  // requests that wait for a way, oldest first
  request_t            waiter [WAITERS];
  logic [SET_W-1:0]    waiter_set [WAITERS];
  logic [WAITERS-1:0]  waiter_valid;
  logic [4:0]          waiter_head;
  logic [4:0]          waiter_tail;
  logic                waiter_push;
  logic                waiter_pop;
  logic                armed;
  logic                retry_busy;

  // entry to the pipeline
  logic                tag_write;
  logic [SET_W-1:0]    tag_write_set;
  logic                tag_write_high;
  logic [2*TAG_W-1:0]  tag_write_data;
  logic                take_arrival;
  logic                take_first;
  logic                take_pending;
  logic                pending_lookup;
  logic                take_lookup;
  logic                take_internal;
  logic                take_retry;
  logic                internal_valid;
  request_t            head;
  logic [BANK_ROW_W-1:0] head_row;
  logic                enter_valid;
  logic [SET_W-1:0]    tag_address;

  // stage 0: tag read and miss compare
  logic                s0_valid;
  logic                s0_straight;
  logic                s0_retry;
  request_t            s0_head;
  logic [BANK_ROW_W-1:0] s0_head_row;
  request_t            s0_request;
  logic [BANK_ROW_W-1:0] s0_row;
  logic [2*TAG_W-1:0]  tags_low;
  logic [2*TAG_W-1:0]  tags_high;
  logic [TAG_W-1:0]    s0_tag [WAYS];

  // stage 1: decision
  logic                s1_valid;
  logic                s1_retry;
  request_t            s1_request;
  logic [BANK_ROW_W-1:0] s1_row;
  logic [TAG_W-1:0]    s1_tag [WAYS];
  logic [WAYS-1:0]     s1_tag_match;
  logic [3:0]          s1_miss_match;
  logic                s1_same_row;
  logic [1:0]          last_alloc_entry;

  // ---------------------------------------------------------------
  // pipeline entry

  // Requests are checked in the order they entered, a first beat before a
  // lookup of the same edge. A lookup at the port reads the tags at once
  // when nothing older waits and no tag write holds the macros. The older
  // requests enter from the arrival queue, the gradient input register or
  // the waiting list, so no port signal decides what leaves them.
  always_comb begin
    if (arrival_count != '0) begin
      head = arrival[0];
      head_row = head.row ? slot_row[head.id] : entry_row[head.id[1:0]];
    end else if (first_in_valid) begin
      head = '{row: 1'b1, id: first_in_slot};
      head_row = first_in_row;
    end else if (pending_lookup) begin
      head = '{row: 1'b0, id: {2'b00, lookup_in_entry}};
      head_row = lookup_in_row;
    end else begin
      head = waiter[waiter_head];
      head_row = head.row ? slot_row[head.id] : entry_row[head.id[1:0]];
    end
  end

  // a lookup that could not go straight waits in its input register
  assign pending_lookup = lookup_in_valid && !s0_straight;
  assign internal_valid = arrival_count != '0 || first_in_valid || pending_lookup
                          || (waiter_valid[waiter_head] && armed && !retry_busy);

  assign take_internal = internal_valid && !tag_write;
  assign take_lookup = port_lookup && !port_first && !tag_write && !internal_valid && !walk_tag_request;
  assign take_arrival = take_internal && arrival_count != '0;
  assign take_first = take_internal && arrival_count == '0 && first_in_valid;
  assign take_pending = take_internal && arrival_count == '0 && !first_in_valid && pending_lookup;
  assign take_retry = take_internal && arrival_count == '0 && !first_in_valid && !pending_lookup;
  assign enter_valid = take_lookup || take_internal;

  // the walk reads a set's tags before a lookup at the port, which then waits
  assign walk_tag_grant = walk_tag_request && !tag_write && !internal_valid;

  assign arrival_pop = take_arrival;
  assign arrival_push_first = first_in_valid && !take_first;
  assign arrival_push_lookup = pending_lookup && !take_pending;

  // arrival queue, kept in order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_count <= '0;
    end else begin
      arrival_count <= arrival_count + 3'(arrival_push_first) + 3'(arrival_push_lookup) - 3'(arrival_pop);
    end
  end

  assign arrival_base = arrival_count - 3'(arrival_pop);

  always_ff @(posedge clk) begin
    for (int i = 0; i < ARRIVALS; i++) begin
      if (arrival_pop && i < ARRIVALS - 1)
        arrival[i] <= arrival[i + 1];
      if (arrival_push_first && 3'(i) == arrival_base)
        arrival[i] <= '{row: 1'b1, id: first_in_slot};
      if (arrival_push_lookup && 3'(i) == arrival_base + 3'(arrival_push_first))
        arrival[i] <= '{row: 1'b0, id: {2'b00, lookup_in_entry}};
    end
  end

  // tag macros, read with the entering request's set
  always_comb begin
    if (tag_write)
      tag_address = tag_write_set;
    else if (internal_valid)
      tag_address = head_row[SET_W-1:0];
    else if (walk_tag_request)
      tag_address = walk_tag_set;
    else
      tag_address = port_lookup_set;
  end

  emc_sram_32x46 u_tags_low (
    .clk        (clk),
    .enable     (enter_valid || walk_tag_grant || (tag_write && !tag_write_high)),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tags_low)
  );

  emc_sram_32x46 u_tags_high (
    .clk        (clk),
    .enable     (enter_valid || walk_tag_grant || (tag_write && tag_write_high)),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tags_high)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_straight <= 1'b0;
      s0_retry <= 1'b0;
    end else begin
      s0_valid <= enter_valid;
      s0_straight <= take_lookup;
      s0_retry <= take_retry;
    end
    s0_head <= head;
    s0_head_row <= head_row;
  end

  // a lookup that went straight sits in the input register
  assign s0_request = s0_straight ? '{row: 1'b0, id: {2'b00, lookup_in_entry}} : s0_head;
  assign s0_row = s0_straight ? lookup_in_row : s0_head_row;

  // ---------------------------------------------------------------
  // stage 0

  assign s0_tag[0] = tags_low[TAG_W-1:0];
  assign s0_tag[1] = tags_low[2*TAG_W-1:TAG_W];
  assign s0_tag[2] = tags_high[TAG_W-1:0];
  assign s0_tag[3] = tags_high[2*TAG_W-1:TAG_W];
  assign tag_data = s0_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_retry <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s1_retry <= s0_retry;
    end
    s1_request <= s0_request;
    s1_row <= s0_row;
    s1_same_row <= s1_valid && s1_row == s0_row;
    for (int w = 0; w < WAYS; w++) begin
      s1_tag[w] <= s0_tag[w];
      s1_tag_match[w] <= s0_tag[w] == s0_row[BANK_ROW_W-1:SET_W];
    end
    for (int m = 0; m < 4; m++)
      s1_miss_match[m] <= miss_active[m] && miss_row[m] == s0_row;
  end

  // ---------------------------------------------------------------
  // stage 1

  logic [SET_W-1:0]  set;
  logic [WAYS-1:0]   set_valid;
  logic [WAYS-1:0]   set_dirty;
  logic [WAYS-1:0]   set_pending;
  logic [2:0]        set_lru;
  logic [WAYS-1:0]   hit;
  logic [1:0]        hit_way;
  logic [3:0]        matched;
  logic [1:0]        matched_entry;
  logic [WAYS-1:0]   busy;
  logic [WAYS-1:0]   usable;
  logic [1:0]        victim;
  logic              held;
  logic              resolve;
  logic              unresolved;
  logic [1:0]        partner;
  logic [TAG_W-1:0]  partner_tag;
  logic [2:0]        next_lru;
  logic              touch;
  logic [1:0]        touch_way;

  assign set = s1_row[SET_W-1:0];
  assign set_valid = line_valid[set];
  assign set_dirty = line_dirty[set];
  assign set_pending = line_pending[set];
  assign set_lru = lru[set];

  assign hit = s1_tag_match & set_valid & ~set_pending;

  always_comb begin
    hit_way = '0;
    for (int w = WAYS - 1; w >= 0; w--)
      if (hit[w])
        hit_way = 2'(w);
  end

  // A fill allocated one cycle ago is not yet in the stage 0 compare. Its
  // tag write is under way in this cycle.
  always_comb begin
    matched = s1_miss_match;
    if (s1_same_row && tag_write)
      matched[last_alloc_entry] = 1'b1;
    matched = matched & miss_active;
    matched_entry = '0;
    for (int m = 3; m >= 0; m--)
      if (matched[m])
        matched_entry = 2'(m);
  end

  // a way is busy while a fill, a queued row, a reader or the walk holds it
  always_comb begin
    busy = set_pending;
    for (int q = 0; q < QUEUE_ROWS; q++)
      if (slot_on_line[q] && slot_line[q][6:2] == set)
        busy[slot_line[q][1:0]] = 1'b1;
    for (int e = 0; e < RSP_ENTRIES; e++)
      if (reader_on_line[e] && reader_line[e][6:2] == set)
        busy[reader_line[e][1:0]] = 1'b1;
    if (walk_on_line && walk_line[6:2] == set)
      busy[walk_line[1:0]] = 1'b1;
  end

  assign usable = ~busy;

  // pseudo-LRU among the ways that are free to go
  always_comb begin
    logic high;
    high = set_lru[0];
    if (usable[{high, 1'b0}] == 1'b0 && usable[{high, 1'b1}] == 1'b0)
      high = !high;
    if (high)
      victim = set_lru[2] && usable[3] || !usable[2] ? 2'd3 : 2'd2;
    else
      victim = set_lru[1] && usable[1] || !usable[0] ? 2'd1 : 2'd0;
  end

  // a new request waits behind any older one of its set
  always_comb begin
    held = 1'b0;
    for (int i = 0; i < WAITERS; i++)
      if (waiter_valid[i] && waiter_set[i] == set)
        held = 1'b1;
    if (s1_retry)
      held = 1'b0;
  end

  always_comb begin
    resolve = 1'b0;
    unresolved = 1'b0;
    alloc = 1'b0;
    resolve_line = {set, hit_way};
    resolve_wait_fill = 1'b0;
    resolve_fill = matched_entry;
    touch = 1'b0;
    touch_way = hit_way;
    if (s1_valid) begin
      if (held) begin
        unresolved = 1'b1;
      end else if (matched != '0) begin
        resolve = 1'b1;
        resolve_line = {set, miss_way[matched_entry]};
        resolve_wait_fill = 1'b1;
      end else if (hit != '0) begin
        resolve = 1'b1;
        touch = 1'b1;
      end else if (usable != '0 && alloc_ready) begin
        resolve = 1'b1;
        alloc = 1'b1;
        resolve_line = {set, victim};
        resolve_wait_fill = 1'b1;
        resolve_fill = alloc_entry;
        touch = 1'b1;
        touch_way = victim;
      end else begin
        unresolved = 1'b1;
      end
    end
  end

  assign resolve_lookup = resolve && !s1_request.row;
  assign resolve_row = resolve && s1_request.row;
  assign resolve_id = s1_request.id;

  assign alloc_row = s1_row;
  assign alloc_way = victim;
  assign alloc_dirty = set_valid[victim] && set_dirty[victim];
  assign alloc_victim_tag = s1_tag[victim];

  // the other way of the macro keeps its tag, or the tag of its own fill
  assign partner = victim ^ 2'd1;

  always_comb begin
    partner_tag = s1_tag[partner];
    for (int m = 0; m < 4; m++)
      if (miss_active[m] && miss_row[m][SET_W-1:0] == set && miss_way[m] == partner) begin
        partner_tag = miss_row[m][BANK_ROW_W-1:SET_W];
      end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tag_write <= 1'b0;
    else
      tag_write <= alloc;
    last_alloc_entry <= alloc_entry;
    tag_write_set <= set;
    tag_write_high <= victim[1];
    if (victim[0])
      tag_write_data <= {s1_row[BANK_ROW_W-1:SET_W], partner_tag};
    else
      tag_write_data <= {partner_tag, s1_row[BANK_ROW_W-1:SET_W]};
  end

  // tree pseudo-LRU, pointing away from the way just used
  always_comb begin
    next_lru = set_lru;
    next_lru[0] = !touch_way[1];
    if (touch_way[1])
      next_lru[2] = !touch_way[0];
    else
      next_lru[1] = !touch_way[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ev_hit <= 1'b0;
    else
      ev_hit <= resolve && !alloc && matched == '0 && !s1_request.row;
  end

  // every allocation writes its tag in the next cycle
  assign ev_miss = tag_write;

  // ---------------------------------------------------------------
  // way state

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SETS; s++) begin
        line_valid[s] <= '0;
        line_dirty[s] <= '0;
        line_pending[s] <= '0;
        lru[s] <= '0;
      end
    end else begin
      if (touch)
        lru[set] <= next_lru;
      if (alloc) begin
        line_valid[set][victim] <= 1'b1;
        line_pending[set][victim] <= 1'b1;
      end
      if (fill_done)
        line_pending[fill_done_line[6:2]][fill_done_line[1:0]] <= 1'b0;
      if (dirty_set)
        line_dirty[dirty_set_line[6:2]][dirty_set_line[1:0]] <= 1'b1;
      if (dirty_clear)
        line_dirty[dirty_clear_line[6:2]][dirty_clear_line[1:0]] <= 1'b0;
    end
  end

  assign probe_dirty = line_valid[probe_line[6:2]][probe_line[1:0]] && line_dirty[probe_line[6:2]][probe_line[1:0]];
  assign probe_pending = line_pending[probe_line[6:2]][probe_line[1:0]];

  // ---------------------------------------------------------------
  // requests waiting for a way

  assign waiter_push = unresolved && !s1_retry;
  assign waiter_pop = resolve && s1_retry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiter_valid <= '0;
      waiter_head <= '0;
      waiter_tail <= '0;
      armed <= 1'b0;
      retry_busy <= 1'b0;
    end else begin
      if (waiter_push) begin
        waiter_valid[waiter_tail] <= 1'b1;
        waiter_tail <= waiter_tail == 5'(WAITERS - 1) ? '0 : waiter_tail + 5'd1;
      end
      if (waiter_pop) begin
        waiter_valid[waiter_head] <= 1'b0;
        waiter_head <= waiter_head == 5'(WAITERS - 1) ? '0 : waiter_head + 5'd1;
      end
      if (take_retry)
        retry_busy <= 1'b1;
      else if (s1_valid && s1_retry)
        retry_busy <= 1'b0;
      if (wake || waiter_pop)
        armed <= 1'b1;
      else if (take_retry)
        armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (waiter_push) begin
      waiter[waiter_tail] <= s1_request;
      waiter_set[waiter_tail] <= set;
    end
  end

  // ---------------------------------------------------------------
  // rules the pipeline keeps

  // never two valid ways with one tag in a set
  one_way_per_tag: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) s1_valid |-> $countones(hit) <= 1);

  // a pending way never hits
  pending_never_hits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) resolve && matched == '0 && !alloc |-> !set_pending[hit_way]);

  // a victim is never a way whose fill is still to come
  victim_filled: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) alloc |-> !set_pending[victim]);

  arrivals_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) arrival_count <= 3'(ARRIVALS));
  waiters_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) waiter_push |-> !waiter_valid[waiter_tail]);

endmodule
