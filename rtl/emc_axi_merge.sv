// AXI merge stage for four banks

module emc_axi_merge
  import emc_pkg::*;
#(
  parameter int FIRST_BANK = 0,
  parameter int PORTS = 4,
  parameter int AW_OUT_CREDITS = 2,
  parameter int W_OUT_CREDITS = 3,
  parameter int AR_OUT_CREDITS = 2,
  parameter int ORDER_DEPTH = 4,
  parameter int FAR_PAIR = 0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // bank requests
  input  logic [PORTS-1:0]                  aw_valid,
  input  logic [PORTS-1:0][BANK_ROW_W-1:0]  aw_row,
  output logic [PORTS-1:0]                  aw_credit,
  input  logic [PORTS-1:0]                  w_valid,
  input  logic [PORTS-1:0][BEAT_W-1:0]      w_data,
  input  logic [PORTS-1:0]                  w_last,
  output logic [PORTS-1:0]                  w_credit,
  input  logic [PORTS-1:0]                  ar_valid,
  input  logic [PORTS-1:0][BANK_ROW_W-1:0]  ar_row,
  output logic [PORTS-1:0]                  ar_credit,

  // read data and write responses to the banks
  output logic [PORTS-1:0]                  r_valid,
  output logic [1:0][BEAT_W-1:0]            r_data,
  output logic [PORTS-1:0][1:0]             r_resp,
  output logic [PORTS-1:0]                  r_last,
  output logic [PORTS-1:0]                  b_valid,
  output logic [1:0]                        b_resp,

  // chains to the AXI port
  output logic                              aw_out_valid,
  output logic [BANK_ROW_W+2:0]             aw_out,
  input  logic                              aw_out_credit,
  output logic                              w_out_valid,
  output logic [BEAT_W:0]                   w_out,
  input  logic                              w_out_credit,
  output logic                              ar_out_valid,
  output logic [BANK_ROW_W+2:0]             ar_out,
  input  logic                              ar_out_credit,

  // from the AXI port
  input  logic [PORTS-1:0]                  write_done,
  input  logic                              in_r_valid,
  input  logic [2:0]                        in_r_bank,
  input  logic [BEAT_W-1:0]                 in_r_data,
  input  logic [1:0]                        in_r_resp,
  input  logic                              in_r_last,
  input  logic                              in_b_valid,
  input  logic [2:0]                        in_b_bank,
  input  logic [1:0]                        in_b_resp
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

  localparam int PORT_W = (PORTS > 1) ? $clog2(PORTS) : 1;
  localparam int OUTSTANDING_W = 4;

  logic [PORTS-1:0]                 aw_pick;
  logic                             aw_send;
  logic [PORTS-1:0]                 order_bank;

  // queue each bank's write addresses and data
  logic [PORTS-1:0]                 aw_empty;
  logic [PORTS-1:0][BANK_ROW_W-1:0] aw_head;
  logic [PORTS-1:0]                 aw_pop;
  logic [PORTS-1:0]                 w_empty;
  logic [PORTS-1:0][BEAT_W:0]       w_head;
  logic [PORTS-1:0]                 w_pop;

  for (genvar k = 0; k < PORTS; k++) begin : g_write
    emc_fifo #(
      .WIDTH (BANK_ROW_W),
      .DEPTH (STATION_AW_CREDITS)
    ) u_aw_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push        (aw_valid[k]),
      .push_data   (aw_row[k]),
      .pop         (aw_pop[k]),
      .head_enable (aw_pick[k]),
      .head_data   (aw_head[k]),
      .empty       (aw_empty[k]),
      .full        ()
    );

    emc_fifo #(
      .WIDTH (BEAT_W + 1),
      .DEPTH (STATION_W_CREDITS)
    ) u_w_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push        (w_valid[k]),
      .push_data   ({w_last[k], w_data[k]}),
      .pop         (w_pop[k]),
      .head_enable (order_bank[k]),
      .head_data   (w_head[k]),
      .empty       (w_empty[k]),
      .full        ()
    );
  end

  // Count the write bursts of each bank that have entered here and are not
  // yet complete at the port. A read address waits for those that came
  // before it.
  logic [PORTS-1:0][OUTSTANDING_W-1:0] outstanding;
  logic [PORTS-1:0][OUTSTANDING_W-1:0] outstanding_next;

  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      outstanding_next[k] = outstanding[k] + OUTSTANDING_W'(aw_valid[k]) - OUTSTANDING_W'(write_done[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // Each bank issues its next read address only after the data of the one
  // before has arrived, so one entry a bank holds it, with the number of
  // earlier write bursts it still waits for.
  logic [PORTS-1:0]                 ar_ready;
  logic [PORTS-1:0][BANK_ROW_W-1:0] ar_head;
  logic [PORTS-1:0]                 ar_pop;

  for (genvar k = 0; k < PORTS; k++) begin : g_read
    logic                     entry_valid;
    logic                     valid_next;
    logic [OUTSTANDING_W-1:0] entry_wait;
    logic [OUTSTANDING_W-1:0] wait_next;
    logic                     released;

    assign valid_next = (entry_valid && !ar_pop[k]) || ar_valid[k];

    always_comb begin
      wait_next = entry_wait;
      if (write_done[k] && wait_next != '0) begin
        wait_next = wait_next - 1'b1;
      end
      if (ar_valid[k]) begin
        wait_next = outstanding_next[k];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid <= 1'b0;
        released <= 1'b0;
      end else begin
        entry_valid <= valid_next;
        released <= valid_next && wait_next == '0;
      end
    end

    always_ff @(posedge clk) begin
      entry_wait <= wait_next;
    end

    // hold the row under a clock gate
    logic row_clk;

    emc_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (ar_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    logic [BANK_ROW_W-1:0] row;

    always_ff @(posedge row_clk) begin
      row <= ar_row[k];
    end

    assign ar_head[k] = row;

    assign ar_ready[k] = released;

    one_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) ar_valid[k] |-> !entry_valid);
    outstanding_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(&outstanding_next[k]));
  end

  // pick write addresses round robin
  logic [$clog2(AW_OUT_CREDITS+1)-1:0] aw_credits;
  logic             order_full;
  logic             order_empty;
  logic             order_pop;
  logic [PORT_W-1:0] aw_port;

  emc_arbiter #(
    .REQUESTS (PORTS)
  ) u_aw_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (~aw_empty),
    .winner  (aw_pop),
    .grant   (aw_pick)
  );

  assign aw_send = (|(~aw_empty)) && (aw_credits != '0 || aw_out_credit) && !order_full;
  assign aw_pop = aw_send ? aw_pick : '0;

  always_comb begin
    aw_port = '0;
    for (int k = 0; k < PORTS; k++) begin
      if (aw_pick[k]) begin
        aw_port = PORT_W'(k);
      end
    end
  end

  // W beats follow the order of the write addresses sent on. The order
  // queue names the bank one-hot, and its heads read as zero when empty, so
  // the bank's queue head is taken by OR.
  emc_fifo #(
    .WIDTH (PORTS),
    .DEPTH (ORDER_DEPTH),
    .GATED (1'b0)
  ) u_order (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (aw_send),
    .push_data   (aw_pick),
    .pop         (order_pop),
    .head_enable (!order_empty),
    .head_data   (order_bank),
    .empty       (order_empty),
    .full        (order_full)
  );

  logic              w_send;
  logic [BEAT_W:0]   w_beat;
  logic [$clog2(W_OUT_CREDITS+1)-1:0] w_credits;

  always_comb begin
    w_beat = '0;
    for (int k = 0; k < PORTS; k++) begin
      w_beat |= w_head[k];
    end
  end

  assign w_send = (|(order_bank & ~w_empty)) && (w_credits != '0 || w_out_credit);
  assign order_pop = w_send && w_beat[BEAT_W];
  assign w_pop = w_send ? order_bank : '0;

  // pick read addresses round robin among those released
  logic [PORTS-1:0] ar_pick;
  logic             ar_send;
  logic [$clog2(AR_OUT_CREDITS+1)-1:0] ar_credits;
  logic [PORT_W-1:0] ar_port;

  emc_arbiter #(
    .REQUESTS (PORTS)
  ) u_ar_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (ar_ready),
    .winner  (ar_pop),
    .grant   (ar_pick)
  );

  assign ar_send = (|ar_ready) && (ar_credits != '0 || ar_out_credit);
  assign ar_pop = ar_send ? ar_pick : '0;

  always_comb begin
    ar_port = '0;
    for (int k = 0; k < PORTS; k++) begin
      if (ar_pick[k]) begin
        ar_port = PORT_W'(k);
      end
    end
  end

  // merge the picked rows; the address queues' heads are gated by the pick
  logic [BANK_ROW_W-1:0] aw_row_picked;
  logic [BANK_ROW_W-1:0] ar_row_picked;

  always_comb begin
    aw_row_picked = '0;
    ar_row_picked = '0;
    for (int k = 0; k < PORTS; k++) begin
      aw_row_picked |= aw_head[k];
      ar_row_picked |= ar_pick[k] ? ar_head[k] : '0;
    end
  end

  // Register the chains and count their credits. A credit that returns in
  // a cycle may be spent in that cycle, so two cover the loop to the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_out_valid <= 1'b0;
      w_out_valid <= 1'b0;
      ar_out_valid <= 1'b0;
      aw_credits <= ($clog2(AW_OUT_CREDITS+1))'(AW_OUT_CREDITS);
      w_credits <= ($clog2(W_OUT_CREDITS+1))'(W_OUT_CREDITS);
      ar_credits <= ($clog2(AR_OUT_CREDITS+1))'(AR_OUT_CREDITS);
      aw_credit <= '0;
      w_credit <= '0;
      ar_credit <= '0;
    end else begin
      aw_out_valid <= aw_send;
      w_out_valid <= w_send;
      ar_out_valid <= ar_send;
      aw_credits <= aw_credits - ($clog2(AW_OUT_CREDITS+1))'(aw_send) + ($clog2(AW_OUT_CREDITS+1))'(aw_out_credit);
      w_credits <= w_credits - ($clog2(W_OUT_CREDITS+1))'(w_send) + ($clog2(W_OUT_CREDITS+1))'(w_out_credit);
      ar_credits <= ar_credits - ($clog2(AR_OUT_CREDITS+1))'(ar_send) + ($clog2(AR_OUT_CREDITS+1))'(ar_out_credit);
      aw_credit <= aw_pop;
      w_credit <= w_pop;
      ar_credit <= ar_pop;
    end
  end

  // The chain registers, and the read data below, are held inverted. The
  // kit's flops have only an inverting output, so the port's queues and the
  // banks then take every bit without an inverter.
  logic [BANK_ROW_W+2:0] aw_out_n;
  logic [BEAT_W:0]       w_out_n;
  logic [BANK_ROW_W+2:0] ar_out_n;

  always_ff @(posedge clk) begin
    aw_out_n <= ~{aw_row_picked, 3'(FIRST_BANK + int'(aw_port))};
    w_out_n <= ~w_beat;
    ar_out_n <= ~{ar_row_picked, 3'(FIRST_BANK + int'(ar_port))};
  end

  assign aw_out = ~aw_out_n;
  assign w_out = ~w_out_n;
  assign ar_out = ~ar_out_n;

  // Relay read data and write responses to the bank of their ID. The
  // bank steers its fill logic with r_valid, r_last and r_resp, and its
  // write-back logic with b_valid, so each bank gets its own register of
  // these, which can stand by its pins. The data is shared.
  logic             r_here;
  logic             b_here;
  logic             r_clk;
  logic [PORTS-1:0] r_valid_near;
  logic [PORTS-1:0][1:0] r_resp_near;
  logic [PORTS-1:0] r_last_near;

  assign r_here = in_r_valid && (in_r_bank >> PORT_W) == 3'(FIRST_BANK >> PORT_W);
  assign b_here = in_b_valid && (in_b_bank >> PORT_W) == 3'(FIRST_BANK >> PORT_W);

  always_ff @(posedge clk) begin
    for (int k = 0; k < PORTS; k++) begin
      if (!rst_n) begin
        r_valid_near[k] <= 1'b0;
        b_valid[k] <= 1'b0;
      end else begin
        r_valid_near[k] <= r_here && in_r_bank[PORT_W-1:0] == PORT_W'(k);
        b_valid[k] <= b_here && in_b_bank[PORT_W-1:0] == PORT_W'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PORTS; k++) begin
      r_resp_near[k] <= in_r_resp;
      r_last_near[k] <= in_r_last;
    end
    b_resp <= in_b_resp;
  end

  emc_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (r_here),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  logic [BEAT_W-1:0] r_data_n;

  always_ff @(posedge r_clk) begin
    r_data_n <= ~in_r_data;
  end

  // The pair of banks farther from the port takes its read data one stage
  // later, from a register of its own between its two banks, so that no
  // read data wire spans the whole half. Only fills take this stage, and
  // no budget counts their latency.
  localparam int PAIR_PORTS = PORTS / 2;
  localparam int FAR_FIRST = FAR_PAIR * PAIR_PORTS;

  logic [PAIR_PORTS-1:0]      far_valid;
  logic [PAIR_PORTS-1:0][1:0] far_resp;
  logic [PAIR_PORTS-1:0]      far_last;
  logic                       far_clk;
  logic [BEAT_W-1:0]          far_data_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_valid <= '0;
    end else begin
      far_valid <= r_valid_near[FAR_FIRST +: PAIR_PORTS];
    end
  end

  always_ff @(posedge clk) begin
    far_resp <= r_resp_near[FAR_FIRST +: PAIR_PORTS];
    far_last <= r_last_near[FAR_FIRST +: PAIR_PORTS];
  end

  emc_clock_gate u_far_gate (
    .clk         (clk),
    .enable      (|r_valid_near[FAR_FIRST +: PAIR_PORTS]),
    .test_enable (scan_en),
    .gated_clk   (far_clk)
  );

  always_ff @(posedge far_clk) begin
    far_data_n <= r_data_n;
  end

  // each bank's flags and each pair's data from its stage
  for (genvar k = 0; k < PORTS; k++) begin : g_read_port
    if (k >= FAR_FIRST && k < FAR_FIRST + PAIR_PORTS) begin : g_far
      assign r_valid[k] = far_valid[k - FAR_FIRST];
      assign r_resp[k] = far_resp[k - FAR_FIRST];
      assign r_last[k] = far_last[k - FAR_FIRST];
    end else begin : g_near
      assign r_valid[k] = r_valid_near[k];
      assign r_resp[k] = r_resp_near[k];
      assign r_last[k] = r_last_near[k];
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_pair_data
    if (p == FAR_PAIR) begin : g_far
      assign r_data[p] = ~far_data_n;
    end else begin : g_near
      assign r_data[p] = ~r_data_n;
    end
  end

  // properties of the write order
  read_after_writes: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    ar_send |-> ar_ready[ar_port]);

endmodule
