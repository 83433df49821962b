// AXI4 manager port

module emc_axi_port
  import emc_pkg::*;
#(
  parameter int DEPTH = 2,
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

  localparam int ADDR_W = BANK_ROW_W + 3;
  localparam int BALANCE_W = 4;

  logic open;
  logic gate;

  // port gate
  always_ff @(posedge clk) begin
    open <= rst_n;
  end

  assign gate = port_enable && open;

  // write addresses, picked round robin between the sides while the order
  // queue has room
  logic [1:0]             aw_ready;
  logic [ADDR_W-1:0]      aw_pick_data;
  logic [1:0]             aw_rotation;
  logic [1:0]             aw_pick;
  logic [1:0]             aw_loaded;
  logic                   aw_valid;
  logic                   aw_take;
  logic [ADDR_W-1:0]      aw_entry;
  logic                   order_full;
  logic                   order_empty;
  logic [3:0]             order_head;
  logic                   order_pop;

  emc_arbiter #(
    .REQUESTS (2)
  ) u_aw_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (aw_ready),
    .winner  (aw_loaded),
    .grant   (aw_rotation)
  );

  assign aw_pick = order_full ? '0 : aw_rotation;

  emc_port_queue #(
    .WIDTH (ADDR_W),
    .DEPTH (DEPTH)
  ) u_aw_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (aw_in_valid),
    .in_data    (aw_in),
    .in_credit  (aw_in_credit),
    .side_ready (aw_ready),
    .side_pick  (aw_pick),
    .pick_data  (aw_pick_data),
    .loaded     (aw_loaded),
    .head_valid (aw_valid),
    .head_data  (aw_entry),
    .take       (aw_take)
  );

  assign axi_awvalid = aw_valid && gate;
  assign aw_take = axi_awvalid && axi_awready;
  assign axi_awid = {1'b0, aw_entry[2:0]};
  assign axi_awaddr = {aw_entry, 8'h00};
  assign axi_awlen = 8'(AXI_LEN);
  assign axi_awsize = 3'(AXI_SIZE);
  assign axi_awburst = 2'(AXI_BURST_INCR);

  // W beats follow the write addresses in the order they were loaded
  emc_fifo #(
    .WIDTH (4),
    .DEPTH (ORDER_DEPTH),
    .GATED (1'b0)
  ) u_order (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (|aw_loaded),
    .push_data   ({aw_loaded[1], aw_pick_data[2:0]}),
    .pop         (order_pop),
    .head_enable (1'b1),
    .head_data   (order_head),
    .empty       (order_empty),
    .full        (order_full)
  );

  logic [BEAT_W:0]        w_pick_data;
  logic [1:0]             w_pick;
  logic [1:0]             w_loaded;
  logic                   w_valid;
  logic                   w_take;
  logic [BEAT_W:0]        w_entry;
  logic [2:0]             w_entry_bank;

  assign w_pick = order_empty ? '0 : {order_head[3], !order_head[3]};
  assign order_pop = (|w_loaded) && w_pick_data[BEAT_W];

  emc_port_queue #(
    .WIDTH (BEAT_W + 1),
    .DEPTH (DEPTH)
  ) u_w_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (w_in_valid),
    .in_data    (w_in),
    .in_credit  (w_in_credit),
    .side_ready (),
    .side_pick  (w_pick),
    .pick_data  (w_pick_data),
    .loaded     (w_loaded),
    .head_valid (w_valid),
    .head_data  (w_entry),
    .take       (w_take)
  );

  // keep the bank of the beat at the pins for the write balance below
  always_ff @(posedge clk) begin
    if (|w_loaded) begin
      w_entry_bank <= order_head[2:0];
    end
  end

  assign axi_wvalid = w_valid && gate;
  assign w_take = axi_wvalid && axi_wready;
  assign axi_wdata = w_entry[BEAT_W-1:0];
  assign axi_wlast = w_entry[BEAT_W];

  // read addresses, picked round robin between the sides
  logic [1:0]             ar_ready;
  logic [1:0]             ar_pick;
  logic [1:0]             ar_loaded;
  logic                   ar_valid;
  logic                   ar_take;
  logic [ADDR_W-1:0]      ar_entry;

  emc_arbiter #(
    .REQUESTS (2)
  ) u_ar_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (ar_ready),
    .winner  (ar_loaded),
    .grant   (ar_pick)
  );

  emc_port_queue #(
    .WIDTH (ADDR_W),
    .DEPTH (DEPTH)
  ) u_ar_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (ar_in_valid),
    .in_data    (ar_in),
    .in_credit  (ar_in_credit),
    .side_ready (ar_ready),
    .side_pick  (ar_pick),
    .pick_data  (),
    .loaded     (ar_loaded),
    .head_valid (ar_valid),
    .head_data  (ar_entry),
    .take       (ar_take)
  );

  assign axi_arvalid = ar_valid && gate;
  assign ar_take = axi_arvalid && axi_arready;
  assign axi_arid = {1'b0, ar_entry[2:0]};
  assign axi_araddr = {ar_entry, 8'h00};
  assign axi_arlen = 8'(AXI_LEN);
  assign axi_arsize = 3'(AXI_SIZE);
  assign axi_arburst = 2'(AXI_BURST_INCR);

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
    w_bank <= w_entry_bank;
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
  closed_gate: assert property (@(posedge clk) disable iff (!reset_seen)
    !gate |-> !(axi_awvalid || axi_wvalid || axi_arvalid || axi_rready || axi_bready));
  balance_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    aw_taken |-> balance[aw_bank] != BALANCE_W'(2 ** (BALANCE_W - 1) - 1));

endmodule
