// Lookup entries and response output

module emc_rsp_buffer
  import emc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // a lookup that entered the bank, with the rows it must wait for
  input  logic                        new_valid,
  input  logic [1:0]                  new_entry,
  input  logic [BANK_ROW_W-1:0]       new_row,
  input  logic [REQ_TAG_W-1:0]        new_tag,
  input  logic [QUEUE_ROWS-1:0]       new_wait_rows,
  output logic [1:0]                  free_entry,

  // resolution from the tag pipeline
  input  logic                        resolve_valid,
  input  logic [1:0]                  resolve_entry,
  input  logic [6:0]                  resolve_line,
  input  logic                        resolve_wait_fill,
  input  logic [1:0]                  resolve_fill,

  // events that release waiting lookups
  input  logic [QUEUE_ROWS-1:0]       slot_done,
  input  logic                        fill_done,
  input  logic [1:0]                  fill_done_entry,

  // state seen by the other units
  output logic [BANK_ROW_W-1:0]       entry_row [RSP_ENTRIES],
  output logic [RSP_ENTRIES-1:0]      reader_pending,
  output logic [RSP_ENTRIES-1:0]      reader_on_line,
  output logic [6:0]                  reader_line [RSP_ENTRIES],
  output logic [RSP_ENTRIES-1:0]      reader_done,
  output logic                        between_reads,
  output logic [6:0]                  between_line,

  // weight reads
  output logic                        read_request,
  output logic [7:0]                  read_address,
  input  logic                        read_grant,
  input  logic [WORD_W-1:0]           weight_data [4],

  // response link
  output logic                        rsp_valid,
  output logic [BEAT_W-1:0]           rsp_data,
  output logic [REQ_TAG_W-1:0]        rsp_tag,
  output logic                        rsp_last,
  input  logic                        rsp_credit,
  output logic                        lk_credit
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

  logic [RSP_ENTRIES-1:0]  entry_valid;
  logic [RSP_ENTRIES-1:0]  resolved;
  logic [RSP_ENTRIES-1:0]  wait_fill;
  logic [1:0]              fill_entry [RSP_ENTRIES];
  logic [QUEUE_ROWS-1:0]   wait_rows [RSP_ENTRIES];
  logic [RSP_ENTRIES-1:0]  read_started;
  logic [RSP_ENTRIES-1:0]  read_done;
  logic [REQ_TAG_W-1:0]    entry_tag [RSP_ENTRIES];
  logic [RSP_ENTRIES-1:0]  ready;
  logic [RSP_ENTRIES-1:0]  sendable;

  logic                    reading;
  logic [1:0]              read_entry;
  logic                    pick_valid;
  logic [1:0]              pick;
  logic                    first_start;
  logic                    first_taken;
  logic                    second_taken;
  logic [1:0]              taken_entry;

  logic                    streaming;
  logic [1:0]              out_entry;
  logic [1:0]              beat;
  logic [3:0]              credits;
  logic                    send_valid;
  logic [1:0]              send;
  logic                    start;
  logic                    finish;
  logic [1:0]              beat_entry;

  logic [2*BEAT_W-1:0]     first_pair [RSP_ENTRIES];
  logic [2*BEAT_W-1:0]     second_pair [RSP_ENTRIES];
  logic                    data_clock;

  // ---------------------------------------------------------------
  // entries

  for (genvar e = 0; e < RSP_ENTRIES; e++) begin : g_entry
    logic                  arrive;
    logic                  resolve;
    logic                  arrive_clock;
    logic [BANK_ROW_W-1:0] row;
    logic [REQ_TAG_W-1:0]  tag;

    assign arrive = new_valid && new_entry == 2'(e);
    assign resolve = resolve_valid && resolve_entry == 2'(e);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        resolved[e] <= 1'b0;
        wait_fill[e] <= 1'b0;
        read_started[e] <= 1'b0;
        read_done[e] <= 1'b0;
        wait_rows[e] <= '0;
      end else begin
        if (arrive) begin
          entry_valid[e] <= 1'b1;
          resolved[e] <= 1'b0;
          wait_fill[e] <= 1'b0;
          read_started[e] <= 1'b0;
          read_done[e] <= 1'b0;
          wait_rows[e] <= new_wait_rows & ~slot_done;
        end else begin
          wait_rows[e] <= wait_rows[e] & ~slot_done;
          if (finish && out_entry == 2'(e))
            entry_valid[e] <= 1'b0;
          if (resolve) begin
            resolved[e] <= 1'b1;
            wait_fill[e] <= resolve_wait_fill && !(fill_done && fill_done_entry == resolve_fill);
          end else if (fill_done && fill_entry[e] == fill_done_entry) begin
            wait_fill[e] <= 1'b0;
          end
          if (first_start && pick == 2'(e))
            read_started[e] <= 1'b1;
          if (reader_done[e])
            read_done[e] <= 1'b1;
        end
      end
    end

    emc_clock_gate u_arrive_gate (
      .clk         (clk),
      .enable      (arrive),
      .test_enable (scan_en),
      .gated_clk   (arrive_clock)
    );

    always_ff @(posedge arrive_clock) begin
      row <= new_row;
      tag <= new_tag;
    end

    assign entry_row[e] = row;
    assign entry_tag[e] = tag;

    always_ff @(posedge clk) begin
      if (resolve) begin
        reader_line[e] <= resolve_line;
        fill_entry[e] <= resolve_fill;
      end
    end

    assign ready[e] = entry_valid[e] && resolved[e] && !wait_fill[e] && wait_rows[e] == '0 && !read_started[e];
    assign sendable[e] = entry_valid[e] && read_done[e] && !(streaming && out_entry == 2'(e));

    // a lookup reads until its second weight read is granted
    assign reader_pending[e] = entry_valid[e] && !read_done[e];
    assign reader_on_line[e] = reader_pending[e] && resolved[e];
    assign reader_done[e] = reading && read_entry == 2'(e) && read_grant;
  end

  // choose the next free entry for the station's next lookup
  always_comb begin
    free_entry = '0;
    for (int e = RSP_ENTRIES - 1; e >= 0; e--)
      if (!entry_valid[e] && !(new_valid && new_entry == 2'(e)))
        free_entry = 2'(e);
  end

  // ---------------------------------------------------------------
  // Weight reads, as soon as a lookup may read. Each entry holds its own
  // response, so a reader never waits for the link and never holds back the
  // lanes' writes to its line for longer than its two reads.

  always_comb begin
    pick_valid = 1'b0;
    pick = '0;
    for (int e = RSP_ENTRIES - 1; e >= 0; e--)
      if (ready[e]) begin
        pick_valid = 1'b1;
        pick = 2'(e);
      end
  end

  assign read_request = reading || pick_valid;
  assign read_address = reading ? {reader_line[read_entry], 1'b1} : {reader_line[pick], 1'b0};
  assign first_start = !reading && read_request && read_grant;
  assign between_reads = reading;
  assign between_line = reader_line[read_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      first_taken <= 1'b0;
      second_taken <= 1'b0;
    end else begin
      if (first_start)
        reading <= 1'b1;
      else if (reading && read_grant)
        reading <= 1'b0;
      first_taken <= first_start;
      second_taken <= reading && read_grant;
    end
    if (first_start)
      read_entry <= pick;
    taken_entry <= first_start ? pick : read_entry;
  end

  // catch the read data in the cycle after each read
  for (genvar s = 0; s < RSP_ENTRIES; s++) begin : g_data
    logic first_clock;
    logic second_clock;
    logic [2*BEAT_W-1:0] first_data;
    logic [2*BEAT_W-1:0] second_data;

    emc_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_taken && taken_entry == 2'(s)),
      .test_enable (scan_en),
      .gated_clk   (first_clock)
    );

    emc_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (second_taken && taken_entry == 2'(s)),
      .test_enable (scan_en),
      .gated_clk   (second_clock)
    );

    always_ff @(posedge first_clock)
      first_data <= {weight_data[3], weight_data[2], weight_data[1], weight_data[0]};

    always_ff @(posedge second_clock)
      second_data <= {weight_data[3], weight_data[2], weight_data[1], weight_data[0]};

    assign first_pair[s] = first_data;
    assign second_pair[s] = second_data;
  end

  // ---------------------------------------------------------------
  // responses, four beats back to back once the station has room

  always_comb begin
    send_valid = 1'b0;
    send = '0;
    for (int e = RSP_ENTRIES - 1; e >= 0; e--)
      if (sendable[e]) begin
        send_valid = 1'b1;
        send = 2'(e);
      end
  end

  // the first beat leaves in the cycle that the response starts
  assign start = !streaming && send_valid && credits >= 4'd4;
  assign finish = streaming && beat == 2'd3;
  assign beat_entry = start ? send : out_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      beat <= '0;
    end else begin
      if (start) begin
        streaming <= 1'b1;
        beat <= 2'd1;
      end else if (streaming) begin
        beat <= beat + 2'd1;
        if (beat == 2'd3)
          streaming <= 1'b0;
      end
    end
    if (start)
      out_entry <= send;
  end

  emc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (start || streaming),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    case (start ? 2'd0 : beat)
      2'd0: rsp_data <= first_pair[beat_entry][BEAT_W-1:0];
      2'd1: rsp_data <= first_pair[beat_entry][2*BEAT_W-1:BEAT_W];
      2'd2: rsp_data <= second_pair[beat_entry][BEAT_W-1:0];
      default: rsp_data <= second_pair[beat_entry][2*BEAT_W-1:BEAT_W];
    endcase
    rsp_tag <= entry_tag[beat_entry];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_last <= 1'b0;
      credits <= 4'(STATION_RSP_CREDITS);
    end else begin
      rsp_valid <= start || streaming;
      rsp_last <= finish;
      credits <= credits + 4'(rsp_credit) - 4'(start || streaming);
    end
  end

  // the entry frees as its last beat leaves
  assign lk_credit = rsp_last;

  // a response starts with room for all four beats at the station
  start_with_credits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) start |-> credits >= 4'd4);
  credits_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) credits <= 4'(STATION_RSP_CREDITS));

endmodule
