// Fill and write-back engine

module emc_fill_wb
  import emc_pkg::*;
#(
  parameter int FILL_DEPTH = 4,
  parameter int WRITEBACKS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // victims and fetches from the miss table
  input  logic                        victim_valid,
  input  logic [BANK_ROW_W-1:0]       victim_row,
  input  logic [6:0]                  victim_line,
  output logic                        victim_written,
  input  logic                        fetch_valid,
  input  logic [1:0]                  fetch_entry,
  input  logic [BANK_ROW_W-1:0]       fetch_row,
  input  logic [6:0]                  fetch_line,
  output logic                        fetch_taken,

  // write-backs of the flush walk
  input  logic                        walk_valid,
  input  logic [BANK_ROW_W-1:0]       walk_row,
  input  logic [6:0]                  walk_line,
  output logic                        walk_written,

  // macro ports
  output logic                        fill_request,
  output logic                        fill_momentum,
  output logic                        fill_pair,
  output logic [7:0]                  fill_address,
  output logic [BEAT_W-1:0]           fill_data,
  input  logic                        fill_grant,
  output logic                        read_request,
  output logic                        read_momentum,
  output logic                        read_pair,
  output logic [7:0]                  read_address,
  input  logic                        read_grant,
  input  logic [WORD_W-1:0]           weight_data [4],
  input  logic [WORD_W-1:0]           momentum_data [4],

  // line state
  output logic                        fill_done,
  output logic [1:0]                  fill_done_entry,
  output logic [6:0]                  fill_done_line,
  output logic                        dirty_clear,
  output logic [6:0]                  dirty_clear_line,
  output logic                        idle,

  // AXI items to the station
  output logic                        aw_valid,
  output logic [BANK_ROW_W-1:0]       aw_row,
  input  logic                        aw_credit,
  output logic                        w_valid,
  output logic [BEAT_W-1:0]           w_data,
  output logic                        w_last,
  input  logic                        w_credit,
  output logic                        ar_valid,
  output logic [BANK_ROW_W-1:0]       ar_row,
  input  logic                        ar_credit,

  // read data and write responses, straight from the station
  input  logic                        r_valid,
  input  logic [BEAT_W-1:0]           r_data,
  input  logic [1:0]                  r_resp,
  input  logic                        r_last,
  input  logic                        b_valid,
  input  logic [1:0]                  b_resp,

  output logic                        ev_writeback,
  output logic                        ev_axi_error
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

  localparam int FILL_PTR_W = $clog2(FILL_DEPTH);
  localparam int WB_PTR_W = $clog2(WRITEBACKS);

  // ---------------------------------------------------------------
  // credits and response inputs

  logic [1:0]  aw_credits;
  logic [3:0]  w_credits;
  logic [1:0]  ar_credits;
  logic        aw_credit_q;
  logic        w_credit_q;
  logic        ar_credit_q;
  logic        b_valid_q;
  logic        b_error_q;
  logic        aw_send;
  logic        w_send;
  logic        ar_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_credit_q <= 1'b0;
      w_credit_q <= 1'b0;
      ar_credit_q <= 1'b0;
      b_valid_q <= 1'b0;
      b_error_q <= 1'b0;
      aw_credits <= 2'(STATION_AW_CREDITS);
      w_credits <= 4'(STATION_W_CREDITS);
      ar_credits <= 2'(STATION_AR_CREDITS);
    end else begin
      aw_credit_q <= aw_credit;
      w_credit_q <= w_credit;
      ar_credit_q <= ar_credit;
      b_valid_q <= b_valid;
      b_error_q <= b_valid && b_resp inside {2'b10, 2'b11};
      aw_credits <= aw_credits + 2'(aw_credit_q) - 2'(aw_send);
      w_credits <= w_credits + 4'(w_credit_q) - 4'(w_send);
      ar_credits <= ar_credits + 2'(ar_credit_q) - 2'(ar_send);
    end
  end

  // ---------------------------------------------------------------
  // write-back: address, then eight beats read from the macros

  typedef enum logic [1:0] {
    WB_IDLE,
    WB_ADDRESS,
    WB_DATA
  } wb_state_t;

  logic [BANK_ROW_W-1:0] pending_row [WRITEBACKS];
  logic [WRITEBACKS-1:0] pending_valid;
  logic [WB_PTR_W-1:0]   pending_head;
  logic [WB_PTR_W-1:0]   pending_tail;
  logic                  pending_full;
  logic                  fetch_blocked;

  wb_state_t             wb_state;
  logic                  wb_victim;
  logic [6:0]            wb_line;
  logic [BANK_ROW_W-1:0] aw_row_next;
  logic [2:0]            wb_beat;
  logic                  wb_last_read;
  logic                  read_taken;
  logic                  read_taken_last;
  logic                  read_taken_momentum;
  logic                  read_taken_pair;
  logic                  w_clock;

  assign aw_send = wb_state == WB_ADDRESS && aw_credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_state <= WB_IDLE;
      wb_victim <= 1'b0;
      wb_beat <= '0;
    end else begin
      case (wb_state)
        WB_IDLE: begin
          if (victim_valid && !pending_full) begin
            wb_state <= WB_ADDRESS;
            wb_victim <= 1'b1;
          end else if (walk_valid && !pending_full) begin
            wb_state <= WB_ADDRESS;
            wb_victim <= 1'b0;
          end
          wb_beat <= '0;
        end
        WB_ADDRESS: begin
          if (aw_send)
            wb_state <= WB_DATA;
        end
        default: begin
          if (read_grant) begin
            wb_beat <= wb_beat + 3'd1;
            if (wb_beat == 3'd7)
              wb_state <= WB_IDLE;
          end
        end
      endcase
    end
  end

  // the job's row and line hold still until its last read
  assign wb_line = wb_victim ? victim_line : walk_line;
  assign aw_row_next = wb_victim ? victim_row : walk_row;

  // each read needs a W credit that no read in flight holds
  assign read_request = wb_state == WB_DATA && w_credits > 4'(read_taken);
  assign read_momentum = wb_beat[2];
  assign read_pair = wb_beat[0];
  assign read_address = {wb_line, wb_beat[1]};
  assign wb_last_read = read_grant && wb_beat == 3'd7;

  // the victim's dirty bit clears when its last read is granted
  assign victim_written = wb_last_read && wb_victim;
  assign walk_written = wb_last_read && !wb_victim;
  assign dirty_clear = wb_last_read;
  assign dirty_clear_line = wb_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
      read_taken_last <= 1'b0;
    end else begin
      read_taken <= read_grant;
      read_taken_last <= wb_last_read;
    end
    read_taken_momentum <= read_momentum;
    read_taken_pair <= read_pair;
  end

  assign w_send = read_taken;

  emc_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (read_taken),
    .test_enable (scan_en),
    .gated_clk   (w_clock)
  );

  always_ff @(posedge w_clock) begin
    case ({read_taken_momentum, read_taken_pair})
      2'b00: w_data <= {weight_data[1], weight_data[0]};
      2'b01: w_data <= {weight_data[3], weight_data[2]};
      2'b10: w_data <= {momentum_data[1], momentum_data[0]};
      default: w_data <= {momentum_data[3], momentum_data[2]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid <= 1'b0;
      w_valid <= 1'b0;
      w_last <= 1'b0;
    end else begin
      aw_valid <= aw_send;
      w_valid <= w_send;
      w_last <= read_taken_last;
    end
    if (aw_send)
      aw_row <= aw_row_next;
  end

  assign ev_writeback = aw_valid;

  // ---------------------------------------------------------------
  // write-backs still waiting for their response

  assign pending_full = pending_valid[pending_tail];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
      pending_head <= '0;
      pending_tail <= '0;
    end else begin
      if (aw_send) begin
        pending_valid[pending_tail] <= 1'b1;
        pending_tail <= pending_tail + WB_PTR_W'(1);
      end
      if (b_valid_q) begin
        pending_valid[pending_head] <= 1'b0;
        pending_head <= pending_head + WB_PTR_W'(1);
      end
    end
  end

  always_ff @(posedge clk)
    if (aw_send)
      pending_row[pending_tail] <= aw_row_next;

  // a fetch waits for the write response of its own row
  always_comb begin
    fetch_blocked = 1'b0;
    for (int i = 0; i < WRITEBACKS; i++)
      if (pending_valid[i] && pending_row[i] == fetch_row)
        fetch_blocked = 1'b1;
  end

  // ---------------------------------------------------------------
  // fetch: one read burst at a time

  logic       burst_open;
  logic [1:0] burst_entry;
  logic [6:0] burst_line;
  logic [2:0] burst_beat;
  logic       burst_error;

  // A fetch goes only with no write-back in the engine, so every AW and W
  // beat that the bank owes has left before the AR.
  assign ar_send = fetch_valid && !fetch_blocked && !burst_open && ar_credits != '0 && wb_state == WB_IDLE;
  assign fetch_taken = ar_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
      burst_open <= 1'b0;
      burst_beat <= '0;
      burst_error <= 1'b0;
    end else begin
      ar_valid <= ar_send;
      if (ar_send) begin
        burst_open <= 1'b1;
        burst_beat <= '0;
        burst_error <= 1'b0;
      end else if (r_valid) begin
        burst_beat <= burst_beat + 3'd1;
        burst_error <= burst_error || r_resp inside {2'b10, 2'b11};
        if (r_last)
          burst_open <= 1'b0;
      end
    end
    if (ar_send) begin
      ar_row <= fetch_row;
      burst_entry <= fetch_entry;
      burst_line <= fetch_line;
    end
  end

  // ---------------------------------------------------------------
  // fill beats, taken from the port as they come

  logic [BEAT_W-1:0]     beat_data [FILL_DEPTH];
  logic [2:0]            beat_index [FILL_DEPTH];
  logic [1:0]            beat_entry [FILL_DEPTH];
  logic [6:0]            beat_line [FILL_DEPTH];
  logic [FILL_PTR_W-1:0] beat_write_ptr;
  logic [FILL_PTR_W-1:0] beat_read_ptr;
  logic [FILL_PTR_W:0]   beat_count;
  logic [FILL_DEPTH-1:0] beat_clock;

  for (genvar i = 0; i < FILL_DEPTH; i++) begin : g_beat
    emc_clock_gate u_gate (
      .clk         (clk),
      .enable      (r_valid && beat_write_ptr == FILL_PTR_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (beat_clock[i])
    );

    logic [BEAT_W-1:0] data;
    logic [2:0]        index;
    logic [1:0]        entry;
    logic [6:0]        line;

    always_ff @(posedge beat_clock[i]) begin
      data <= r_data;
      index <= burst_beat;
      entry <= burst_entry;
      line <= burst_line;
    end

    assign beat_data[i] = data;
    assign beat_index[i] = index;
    assign beat_entry[i] = entry;
    assign beat_line[i] = line;
  end

  assign fill_request = beat_count != '0;
  assign fill_momentum = beat_index[beat_read_ptr][2];
  assign fill_pair = beat_index[beat_read_ptr][0];
  assign fill_address = {beat_line[beat_read_ptr], beat_index[beat_read_ptr][1]};
  assign fill_data = beat_data[beat_read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_write_ptr <= '0;
      beat_read_ptr <= '0;
      beat_count <= '0;
    end else begin
      if (r_valid)
        beat_write_ptr <= beat_write_ptr + FILL_PTR_W'(1);
      if (fill_grant)
        beat_read_ptr <= beat_read_ptr + FILL_PTR_W'(1);
      beat_count <= beat_count + (FILL_PTR_W+1)'(r_valid) - (FILL_PTR_W+1)'(fill_grant);
    end
  end

  // the last beat written ends the fill
  assign fill_done = fill_grant && beat_index[beat_read_ptr] == 3'd7;
  assign fill_done_entry = beat_entry[beat_read_ptr];
  assign fill_done_line = beat_line[beat_read_ptr];

  // ---------------------------------------------------------------
  // errors, one pulse per burst

  logic       read_error;
  logic [1:0] errors_waiting;

  assign read_error = r_valid && r_last && (burst_error || r_resp inside {2'b10, 2'b11});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors_waiting <= '0;
      ev_axi_error <= 1'b0;
    end else begin
      ev_axi_error <= errors_waiting != '0 || read_error || b_error_q;
      errors_waiting <= errors_waiting + 2'(read_error) + 2'(b_error_q) - 2'(errors_waiting != '0 || read_error || b_error_q);
    end
  end

  assign idle = wb_state == WB_IDLE && pending_valid == '0 && !victim_valid;

  // ---------------------------------------------------------------
  // rules the engine keeps

  read_data_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) r_valid |-> burst_open);
  fill_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) r_valid |-> beat_count < (FILL_PTR_W+1)'(FILL_DEPTH) || fill_grant);
  one_read_burst: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) ar_send |-> !burst_open);
  write_response_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) b_valid_q |-> pending_valid[pending_head]);

endmodule
