// AXI4 manager port

module emc_axi_port
  import emc_pkg::*;
#(
  parameter int AW_DEPTH = 2,
  parameter int W_DEPTH = 3,
  parameter int AR_DEPTH = 2,
  parameter int ORDER_DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       port_enable,

  // chains from the west and east merge stages
  input  logic [1:0]                 aw_in_valid,
  input  logic [1:0][BANK_ROW_W+2:0] aw_in,
  output logic [1:0]                 aw_in_credit,
  input  logic [1:0]                 w_in_valid,
  input  logic [1:0][BEAT_W:0]       w_in,
  output logic [1:0]                 w_in_credit,
  input  logic [1:0]                 ar_in_valid,
  input  logic [1:0][BANK_ROW_W+2:0] ar_in,
  output logic [1:0]                 ar_in_credit,

  // to the merge stages
  output logic [BANKS-1:0]           write_done,
  output logic                       r_valid,
  output logic [2:0]                 r_bank,
  output logic [BEAT_W-1:0]          r_data,
  output logic [1:0]                 r_resp,
  output logic                       r_last,
  output logic                       b_valid,
  output logic [2:0]                 b_bank,
  output logic [1:0]                 b_resp,

  // AXI4 write address
  output logic                       axi_awvalid,
  input  logic                       axi_awready,
  output logic [AXI_ID_W-1:0]        axi_awid,
  output logic [AXI_ADDR_W-1:0]      axi_awaddr,
  output logic [7:0]                 axi_awlen,
  output logic [2:0]                 axi_awsize,
  output logic [1:0]                 axi_awburst,

  // AXI4 write data
  output logic                       axi_wvalid,
  input  logic                       axi_wready,
  output logic [BEAT_W-1:0]          axi_wdata,
  output logic                       axi_wlast,

  // AXI4 write response
  input  logic                       axi_bvalid,
  output logic                       axi_bready,
  input  logic [AXI_ID_W-1:0]        axi_bid,
  input  logic [1:0]                 axi_bresp,

  // AXI4 read address
  output logic                       axi_arvalid,
  input  logic                       axi_arready,
  output logic [AXI_ID_W-1:0]        axi_arid,
  output logic [AXI_ADDR_W-1:0]      axi_araddr,
  output logic [7:0]                 axi_arlen,
  output logic [2:0]                 axi_arsize,
  output logic [1:0]                 axi_arburst,

  // AXI4 read data
  input  logic                       axi_rvalid,
  output logic                       axi_rready,
  input  logic [AXI_ID_W-1:0]        axi_rid,
  input  logic [BEAT_W-1:0]          axi_rdata,
  input  logic [1:0]                 axi_rresp,
  input  logic                       axi_rlast
);

  localparam int ADDR_W = BANK_ROW_W + 3;
  localparam int BALANCE_W = 4;

  logic open;
  logic gate;

  // port gate
  always_ff @(posedge clk) begin
    open <= rst_n;
  end

  assign gate = port_enable && open;

  // queue the chains
  logic [1:0]              aw_empty;
  logic [1:0][ADDR_W-1:0]  aw_head;
  logic [1:0]              aw_pop;
  logic [1:0]              w_empty;
  logic [1:0][BEAT_W:0]    w_head;
  logic [1:0]              w_pop;
  logic [1:0]              ar_empty;
  logic [1:0][ADDR_W-1:0]  ar_head;
  logic [1:0]              ar_pop;

  for (genvar s = 0; s < 2; s++) begin : g_side
    emc_fifo #(
      .WIDTH (ADDR_W),
      .DEPTH (AW_DEPTH)
    ) u_aw_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (aw_in_valid[s]),
      .push_data (aw_in[s]),
      .pop       (aw_pop[s]),
      .head_data (aw_head[s]),
      .empty     (aw_empty[s]),
      .full      ()
    );

    emc_fifo #(
      .WIDTH (BEAT_W + 1),
      .DEPTH (W_DEPTH)
    ) u_w_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (w_in_valid[s]),
      .push_data (w_in[s]),
      .pop       (w_pop[s]),
      .head_data (w_head[s]),
      .empty     (w_empty[s]),
      .full      ()
    );

    emc_fifo #(
      .WIDTH (ADDR_W),
      .DEPTH (AR_DEPTH)
    ) u_ar_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (ar_in_valid[s]),
      .push_data (ar_in[s]),
      .pop       (ar_pop[s]),
      .head_data (ar_head[s]),
      .empty     (ar_empty[s]),
      .full      ()
    );
  end

  // pick write addresses between the two sides
  logic [1:0]       aw_pick;
  logic             aw_room;
  logic             aw_send;
  logic             aw_side;
  logic             aw_valid;
  logic             aw_take;
  logic [ADDR_W-1:0] aw_entry;
  logic             order_full;
  logic             order_empty;
  logic [3:0]       order_head;
  logic             order_pop;

  emc_arbiter #(
    .REQUESTS (2)
  ) u_aw_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (~aw_empty),
    .winner  (aw_pop),
    .grant   (aw_pick)
  );

  assign aw_send = (|(~aw_empty)) && aw_room && !order_full;
  assign aw_side = aw_pick[1];
  assign aw_pop = aw_send ? aw_pick : '0;

  emc_port_queue #(
    .WIDTH (ADDR_W)
  ) u_aw_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (aw_send),
    .push_data  (aw_head[aw_side]),
    .room       (aw_room),
    .take       (aw_take),
    .head_valid (aw_valid),
    .head_data  (aw_entry)
  );

  assign axi_awvalid = aw_valid && gate;
  assign aw_take = axi_awvalid && axi_awready;
  assign axi_awid = {1'b0, aw_entry[2:0]};
  assign axi_awaddr = {aw_entry, 8'h00};
  assign axi_awlen = 8'(AXI_LEN);
  assign axi_awsize = 3'(AXI_SIZE);
  assign axi_awburst = 2'(AXI_BURST_INCR);

  // W beats follow the write addresses in the order they were queued
  emc_fifo #(
    .WIDTH (4),
    .DEPTH (ORDER_DEPTH),
    .GATED (1'b0)
  ) u_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (aw_send),
    .push_data ({aw_side, aw_head[aw_side][2:0]}),
    .pop       (order_pop),
    .head_data (order_head),
    .empty     (order_empty),
    .full      (order_full)
  );

  logic             w_side;
  logic             w_room;
  logic             w_send;
  logic             w_valid;
  logic             w_take;
  logic [BEAT_W+3:0] w_entry;

  assign w_side = order_head[3];
  assign w_send = !order_empty && !w_empty[w_side] && w_room;
  assign order_pop = w_send && w_head[w_side][BEAT_W];

  always_comb begin
    w_pop = '0;
    w_pop[w_side] = w_send;
  end

  emc_port_queue #(
    .WIDTH (BEAT_W + 4)
  ) u_w_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (w_send),
    .push_data  ({order_head[2:0], w_head[w_side]}),
    .room       (w_room),
    .take       (w_take),
    .head_valid (w_valid),
    .head_data  (w_entry)
  );

  assign axi_wvalid = w_valid && gate;
  assign w_take = axi_wvalid && axi_wready;
  assign axi_wdata = w_entry[BEAT_W-1:0];
  assign axi_wlast = w_entry[BEAT_W];

  // pick read addresses between the two sides
  logic [1:0]        ar_pick;
  logic              ar_room;
  logic              ar_send;
  logic              ar_side;
  logic              ar_valid;
  logic              ar_take;
  logic [ADDR_W-1:0] ar_entry;

  emc_arbiter #(
    .REQUESTS (2)
  ) u_ar_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (~ar_empty),
    .winner  (ar_pop),
    .grant   (ar_pick)
  );

  assign ar_send = (|(~ar_empty)) && ar_room;
  assign ar_side = ar_pick[1];
  assign ar_pop = ar_send ? ar_pick : '0;

  emc_port_queue #(
    .WIDTH (ADDR_W)
  ) u_ar_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (ar_send),
    .push_data  (ar_head[ar_side]),
    .room       (ar_room),
    .take       (ar_take),
    .head_valid (ar_valid),
    .head_data  (ar_entry)
  );

  assign axi_arvalid = ar_valid && gate;
  assign ar_take = axi_arvalid && axi_arready;
  assign axi_arid = {1'b0, ar_entry[2:0]};
  assign axi_araddr = {ar_entry, 8'h00};
  assign axi_arlen = 8'(AXI_LEN);
  assign axi_arsize = 3'(AXI_SIZE);
  assign axi_arburst = 2'(AXI_BURST_INCR);

  // return the chain credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_in_credit <= '0;
      w_in_credit <= '0;
      ar_in_credit <= '0;
    end else begin
      aw_in_credit <= aw_pop;
      w_in_credit <= w_pop;
      ar_in_credit <= ar_pop;
    end
  end

  // A write burst is complete once both its address and its last beat have
  // been taken. Per bank the balance of the two counts tells which came last.
  // The handshakes are registered first, to keep the ready inputs short.
  logic        aw_taken;
  logic [2:0]  aw_bank;
  logic        last_taken;
  logic [2:0]  w_bank;
  logic [BANKS-1:0][BALANCE_W-1:0] balance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_taken <= 1'b0;
      last_taken <= 1'b0;
    end else begin
      aw_taken <= aw_take;
      last_taken <= w_take && axi_wlast;
    end
    aw_bank <= aw_entry[2:0];
    w_bank <= w_entry[BEAT_W+3:BEAT_W+1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      balance <= '0;
      write_done <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        logic address_here;
        logic last_here;
        address_here = aw_taken && aw_bank == 3'(b);
        last_here = last_taken && w_bank == 3'(b);
        write_done[b] <= (address_here && last_here)
                      || (address_here && balance[b][BALANCE_W-1])
                      || (last_here && !balance[b][BALANCE_W-1] && balance[b] != '0);
        balance[b] <= balance[b] + BALANCE_W'(address_here) - BALANCE_W'(last_here);
      end
    end
  end

  // register read data and write responses
  assign axi_rready = gate;
  assign axi_bready = gate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      r_valid <= axi_rvalid && axi_rready && !axi_rid[AXI_ID_W-1];
      b_valid <= axi_bvalid && axi_bready && !axi_bid[AXI_ID_W-1];
    end
  end

  always_ff @(posedge clk) begin
    r_bank <= axi_rid[2:0];
    r_data <= axi_rdata;
    r_resp <= axi_rresp;
    r_last <= axi_rlast;
    b_bank <= axi_bid[2:0];
    b_resp <= axi_bresp;
  end

  // properties of the port
  closed_gate: assert property (@(posedge clk)
    !gate |-> !(axi_awvalid || axi_wvalid || axi_arvalid || axi_rready || axi_bready));
  balance_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    aw_taken |-> balance[aw_bank] != BALANCE_W'(2 ** (BALANCE_W - 1) - 1));

endmodule
