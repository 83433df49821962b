// Obidos-EMC top level

module emc_top
  import emc_pkg::*;
(
  // clocks and resets
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,

  // scan
  input  logic                      scan_en,
  input  logic [TOP_CHAINS-1:0]     scan_in,
  output logic [TOP_CHAINS-1:0]     scan_out,

  // lookup requests
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [ROW_W-1:0]          req_index,
  input  logic [REQ_TAG_W-1:0]      req_tag,

  // gradient rows
  input  logic                      grad_valid,
  output logic                      grad_ready,
  input  logic [ROW_W-1:0]          grad_index,
  input  logic [BEAT_W-1:0]         grad_data,
  input  logic                      grad_last,

  // lookup responses
  output logic                      rsp_valid,
  input  logic                      rsp_ready,
  output logic [BEAT_W-1:0]         rsp_data,
  output logic [REQ_TAG_W-1:0]      rsp_tag,
  output logic                      rsp_last,

  // AXI4 write address
  output logic                      axi_awvalid,
  input  logic                      axi_awready,
  output logic [AXI_ID_W-1:0]       axi_awid,
  output logic [AXI_ADDR_W-1:0]     axi_awaddr,
  output logic [7:0]                axi_awlen,
  output logic [2:0]                axi_awsize,
  output logic [1:0]                axi_awburst,

  // AXI4 write data
  output logic                      axi_wvalid,
  input  logic                      axi_wready,
  output logic [BEAT_W-1:0]         axi_wdata,
  output logic                      axi_wlast,

  // AXI4 write response
  input  logic                      axi_bvalid,
  output logic                      axi_bready,
  input  logic [AXI_ID_W-1:0]       axi_bid,
  input  logic [1:0]                axi_bresp,

  // AXI4 read address
  output logic                      axi_arvalid,
  input  logic                      axi_arready,
  output logic [AXI_ID_W-1:0]       axi_arid,
  output logic [AXI_ADDR_W-1:0]     axi_araddr,
  output logic [7:0]                axi_arlen,
  output logic [2:0]                axi_arsize,
  output logic [1:0]                axi_arburst,

  // AXI4 read data
  input  logic                      axi_rvalid,
  output logic                      axi_rready,
  input  logic [AXI_ID_W-1:0]       axi_rid,
  input  logic [BEAT_W-1:0]         axi_rdata,
  input  logic [1:0]                axi_rresp,
  input  logic                      axi_rlast,

  // register ring
  input  logic                      ring_in_valid,
  input  logic [RING_FRAME_W-1:0]   ring_in_frame,
  output logic                      ring_out_valid,
  output logic [RING_FRAME_W-1:0]   ring_out_frame
);

  localparam int RSP_BEAT_W = BEAT_W + REQ_TAG_W;

  // Depths of the queues between stages. A stage starts a response only
  // with four beats free ahead. The output FIFO's five cover that and its
  // two-cycle credit loop, for a response every four cycles. The west stage
  // counts its returned credits a cycle later, so the east stage's chain
  // queue needs six for that rate. An AXI queue at the port is bypassed into
  // its head, so two entries cover its loop.
  localparam int RSP_CHAIN_DEPTH = 6;
  localparam int RSP_OUT_DEPTH = 5;
  localparam int AXI_CHAIN_DEPTH = 2;

  // reset units, each beside its top unit
  localparam int UNIT_INPUT = 8;
  localparam int UNIT_REGS = 9;
  localparam int UNIT_RELAY_WEST = 10;
  localparam int UNIT_RELAY_EAST = 11;
  localparam int UNIT_MERGE_WEST = 12;
  localparam int UNIT_MERGE_EAST = 13;
  localparam int UNIT_RSP_OUT = 14;
  localparam int UNIT_AXI_WEST = 15;
  localparam int UNIT_AXI_EAST = 16;
  localparam int UNIT_AXI_PORT = 17;
  localparam int UNITS = 18;

  // bank whose station stage feeds each unit (units 0 to 7 are the stations)
  localparam logic [3*UNITS-1:0] UNIT_BANK = {
    3'd3, 3'd6, 3'd1, 3'd7, 3'd5, 3'd3, 3'd5, 3'd1, 3'd3, 3'd3,
    3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0
  };

  // Each group of core ports has its own synchronizer beside its pins, so
  // its gate closes from a register close by. The one by the AXI port also
  // starts the reset pipeline.
  logic link_port_enable;
  logic rsp_port_enable;
  logic axi_port_enable;
  logic [BANKS-1:0] bank_rst_n;
  logic [UNITS-1:0] unit_rst_n;

  emc_sync #(.STAGES(2)) u_link_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (link_port_enable)
  );

  emc_sync #(.STAGES(2)) u_rsp_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (rsp_port_enable)
  );

  emc_sync #(.STAGES(2)) u_axi_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (axi_port_enable)
  );

  emc_reset_tree #(
    .UNITS     (UNITS),
    .UNIT_BANK (UNIT_BANK)
  ) u_core_reset_tree (
    .clk        (core_clk),
    .sync_rst_n (axi_port_enable),
    .bank_rst_n (bank_rst_n),
    .unit_rst_n (unit_rst_n)
  );

  // ring reset
  logic ring_port_enable;
  logic ring_root_rst_n;

  emc_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_pin_n   (ring_rst_n),
    .port_enable (ring_port_enable),
    .rst_n       (ring_root_rst_n)
  );

  // input stage
  logic [BANKS-1:0]      disp_lk_valid;
  logic [BANK_ROW_W-1:0] disp_lk_row;
  logic [REQ_TAG_W-1:0]  disp_lk_tag;
  logic [BANKS-1:0]      disp_gb_valid;
  logic                  disp_gb_first;
  logic                  disp_gb_last;
  logic [BANK_ROW_W-1:0] disp_gb_row;
  logic                  disp_gb_epoch;
  logic [BEAT_W-1:0]     disp_gb_data;
  logic                  disp_cfg_valid;
  logic                  disp_cfg_slot;
  logic                  disp_flush_start;
  logic [BANKS-1:0]      ret_lk_credit;
  logic [BANKS-1:0]      ret_gb_credit;
  logic [1:0][1:0]       ret_epoch_busy;
  logic [1:0]            ret_flush_done;
  logic [1:0][2:0]       ret_hits;
  logic [1:0][2:0]       ret_misses;
  logic [1:0][2:0]       ret_writebacks;
  logic [1:0][2:0]       ret_axi_errors;
  logic                  commit_request;
  logic [31:0]           pair_beta;
  logic [31:0]           pair_eta;
  logic                  commit_done;
  logic                  flush_request;
  logic                  flush_busy;
  logic                  epoch;
  logic                  lookup_accepted;
  logic                  row_accepted;
  logic                  framing_error;

  emc_input_stage u_input (
    .clk             (core_clk),
    .rst_n           (unit_rst_n[UNIT_INPUT]),
    .scan_en         (scan_en),
    .port_enable     (link_port_enable),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_index       (req_index),
    .req_tag         (req_tag),
    .grad_valid      (grad_valid),
    .grad_ready      (grad_ready),
    .grad_index      (grad_index),
    .grad_data       (grad_data),
    .grad_last       (grad_last),
    .lk_valid        (disp_lk_valid),
    .lk_row          (disp_lk_row),
    .lk_tag          (disp_lk_tag),
    .gb_valid        (disp_gb_valid),
    .gb_first        (disp_gb_first),
    .gb_last         (disp_gb_last),
    .gb_row          (disp_gb_row),
    .gb_epoch        (disp_gb_epoch),
    .gb_data         (disp_gb_data),
    .cfg_valid       (disp_cfg_valid),
    .cfg_slot        (disp_cfg_slot),
    .flush_start     (disp_flush_start),
    .lk_credit       (ret_lk_credit),
    .gb_credit       (ret_gb_credit),
    .epoch_busy      (ret_epoch_busy[0] | ret_epoch_busy[1]),
    .flush_done      (&ret_flush_done),
    .commit_request  (commit_request),
    .pair_beta       (pair_beta),
    .pair_eta        (pair_eta),
    .commit_done     (commit_done),
    .flush_request   (flush_request),
    .flush_busy      (flush_busy),
    .epoch           (epoch),
    .lookup_accepted (lookup_accepted),
    .row_accepted    (row_accepted),
    .framing_error   (framing_error)
  );

  // register ring and core registers
  logic                   ring_request;
  logic                   ring_write;
  logic [RING_ADDR_W-1:0] ring_address;
  logic [31:0]            ring_wdata;
  logic                   ring_ack;
  logic [31:0]            ring_rdata;
  logic [1:0]             ring_status;
  logic                   core_ready;

  emc_ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_root_rst_n),
    .scan_en        (scan_en),
    .port_enable    (ring_port_enable),
    .ring_in_valid  (ring_in_valid),
    .ring_in_frame  (ring_in_frame),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame),
    .request        (ring_request),
    .write          (ring_write),
    .address        (ring_address),
    .wdata          (ring_wdata),
    .ack            (ring_ack),
    .rdata          (ring_rdata),
    .status         (ring_status),
    .core_ready     (core_ready)
  );

  emc_regs u_regs (
    .clk             (core_clk),
    .rst_n           (unit_rst_n[UNIT_REGS]),
    .scan_en         (scan_en),
    .ring_request    (ring_request),
    .ring_write      (ring_write),
    .ring_address    (ring_address),
    .ring_wdata      (ring_wdata),
    .ring_rst_n      (ring_root_rst_n),
    .ring_ack        (ring_ack),
    .ring_rdata      (ring_rdata),
    .ring_status     (ring_status),
    .core_ready      (core_ready),
    .commit_request  (commit_request),
    .pair_beta       (pair_beta),
    .pair_eta        (pair_eta),
    .commit_done     (commit_done),
    .flush_request   (flush_request),
    .flush_busy      (flush_busy),
    .epoch           (epoch),
    .lookup_accepted (lookup_accepted),
    .row_accepted    (row_accepted),
    .framing_error   (framing_error),
    .hits            (ret_hits),
    .misses          (ret_misses),
    .writebacks      (ret_writebacks),
    .axi_errors      (ret_axi_errors)
  );

  // Relays for the west and east halves drive their four banks directly.
  localparam int HALF = BANKS / 2;

  logic [BANKS-1:0]            relay_lk_valid;
  logic [1:0][BANK_ROW_W-1:0]  relay_lk_row;
  logic [1:0][REQ_TAG_W-1:0]   relay_lk_tag;
  logic [BANKS-1:0]            relay_gb_valid;
  logic [1:0]                  relay_gb_first;
  logic [1:0]                  relay_gb_last;
  logic [1:0][BANK_ROW_W-1:0]  relay_gb_row;
  logic [1:0]                  relay_gb_epoch;
  logic [1:0][BEAT_W-1:0]      relay_gb_data;
  logic [1:0]                  relay_cfg_valid;
  logic [1:0]                  relay_cfg_slot;
  logic [1:0]                  relay_flush_start;
  logic [BANKS-1:0]            bank_lk_credit;
  logic [BANKS-1:0]            bank_gb_credit;
  logic [BANKS-1:0][1:0]       bank_epoch_busy;
  logic [BANKS-1:0]            bank_flush_done;
  logic [BANKS-1:0]            bank_ev_hit;
  logic [BANKS-1:0]            bank_ev_miss;
  logic [BANKS-1:0]            bank_ev_writeback;
  logic [BANKS-1:0]            bank_ev_axi_error;

  for (genvar h = 0; h < 2; h++) begin : g_relay
    emc_relay #(
      .PORTS (HALF)
    ) u_relay (
      .clk             (core_clk),
      .rst_n           (unit_rst_n[h == 0 ? UNIT_RELAY_WEST : UNIT_RELAY_EAST]),
      .scan_en         (scan_en),
      .in_lk_valid     (disp_lk_valid[h*HALF +: HALF]),
      .in_lk_row       (disp_lk_row),
      .in_lk_tag       (disp_lk_tag),
      .in_gb_valid     (disp_gb_valid[h*HALF +: HALF]),
      .in_gb_first     (disp_gb_first),
      .in_gb_last      (disp_gb_last),
      .in_gb_row       (disp_gb_row),
      .in_gb_epoch     (disp_gb_epoch),
      .in_gb_data      (disp_gb_data),
      .in_cfg_valid    (disp_cfg_valid),
      .in_cfg_slot     (disp_cfg_slot),
      .in_flush_start  (disp_flush_start),
      .lk_valid        (relay_lk_valid[h*HALF +: HALF]),
      .lk_row          (relay_lk_row[h]),
      .lk_tag          (relay_lk_tag[h]),
      .gb_valid        (relay_gb_valid[h*HALF +: HALF]),
      .gb_first        (relay_gb_first[h]),
      .gb_last         (relay_gb_last[h]),
      .gb_row          (relay_gb_row[h]),
      .gb_epoch        (relay_gb_epoch[h]),
      .gb_data         (relay_gb_data[h]),
      .cfg_valid       (relay_cfg_valid[h]),
      .cfg_slot        (relay_cfg_slot[h]),
      .flush_start     (relay_flush_start[h]),
      .in_lk_credit    (bank_lk_credit[h*HALF +: HALF]),
      .in_gb_credit    (bank_gb_credit[h*HALF +: HALF]),
      .in_epoch_busy   (bank_epoch_busy[h*HALF +: HALF]),
      .in_flush_done   (bank_flush_done[h*HALF +: HALF]),
      .in_ev_hit       (bank_ev_hit[h*HALF +: HALF]),
      .in_ev_miss      (bank_ev_miss[h*HALF +: HALF]),
      .in_ev_writeback (bank_ev_writeback[h*HALF +: HALF]),
      .in_ev_axi_error (bank_ev_axi_error[h*HALF +: HALF]),
      .lk_credit       (ret_lk_credit[h*HALF +: HALF]),
      .gb_credit       (ret_gb_credit[h*HALF +: HALF]),
      .epoch_busy      (ret_epoch_busy[h]),
      .flush_done      (ret_flush_done[h]),
      .hits            (ret_hits[h]),
      .misses          (ret_misses[h]),
      .writebacks      (ret_writebacks[h]),
      .axi_errors      (ret_axi_errors[h])
    );
  end

  // bank side signals
  logic [BANKS-1:0]                  bank_rsp_valid;
  logic [BANKS-1:0]                  bank_rsp_credit;
  logic [BANKS-1:0]                  bank_aw_valid;
  logic [BANKS-1:0][BANK_ROW_W-1:0]  bank_aw_row;
  logic [BANKS-1:0]                  bank_aw_credit;
  logic [BANKS-1:0]                  bank_w_valid;
  logic [BANKS-1:0][BEAT_W-1:0]      bank_w_data;
  logic [BANKS-1:0]                  bank_w_last;
  logic [BANKS-1:0]                  bank_w_credit;
  logic [BANKS-1:0]                  bank_ar_valid;
  logic [BANKS-1:0][BANK_ROW_W-1:0]  bank_ar_row;
  logic [BANKS-1:0]                  bank_ar_credit;
  logic [BANKS-1:0]                  bank_r_valid;
  logic [1:0][BEAT_W-1:0]            bank_r_data;
  logic [1:0][1:0]                   bank_r_resp;
  logic [1:0]                        bank_r_last;
  logic [BANKS-1:0]                  bank_b_valid;
  logic [1:0][1:0]                   bank_b_resp;
  logic [BANKS:0][BANK_CHAINS-1:0]   bank_scan;

  assign bank_scan[0] = scan_in[BANK_CHAINS-1:0];

  // banks, west to east, each with its response station
  logic [BANKS-1:0]                  station_valid;
  logic [BANKS-1:0][RSP_BEAT_W-1:0]  station_beat;
  logic [BANKS-1:0]                  station_pass;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int H = b / HALF;

    logic                  beat_last;
    logic [REQ_TAG_W-1:0]  beat_tag;
    logic [BEAT_W-1:0]     beat_data;

    emc_bank u_bank (
      .core_clk       (core_clk),
      .rst_n          (bank_rst_n[b]),
      .scan_en        (scan_en),
      .scan_in        (bank_scan[b]),
      .scan_out       (bank_scan[b+1]),
      .lk_valid       (relay_lk_valid[b]),
      .lk_row         (relay_lk_row[H]),
      .lk_tag         (relay_lk_tag[H]),
      .lk_credit      (bank_lk_credit[b]),
      .gb_valid       (relay_gb_valid[b]),
      .gb_first       (relay_gb_first[H]),
      .gb_last        (relay_gb_last[H]),
      .gb_row         (relay_gb_row[H]),
      .gb_epoch       (relay_gb_epoch[H]),
      .gb_data        (relay_gb_data[H]),
      .gb_credit      (bank_gb_credit[b]),
      .cfg_pair_valid (relay_cfg_valid[H]),
      .cfg_pair_slot  (relay_cfg_slot[H]),
      .cfg_beta       (relay_gb_data[H][31:0]),
      .cfg_eta        (relay_gb_data[H][63:32]),
      .flush_start    (relay_flush_start[H]),
      .flush_done     (bank_flush_done[b]),
      .epoch_busy     (bank_epoch_busy[b]),
      .ev_hit         (bank_ev_hit[b]),
      .ev_miss        (bank_ev_miss[b]),
      .ev_writeback   (bank_ev_writeback[b]),
      .ev_axi_error   (bank_ev_axi_error[b]),
      .rsp_valid      (bank_rsp_valid[b]),
      .rsp_data       (beat_data),
      .rsp_tag        (beat_tag),
      .rsp_last       (beat_last),
      .rsp_credit     (bank_rsp_credit[b]),
      .aw_valid       (bank_aw_valid[b]),
      .aw_row         (bank_aw_row[b]),
      .aw_credit      (bank_aw_credit[b]),
      .w_valid        (bank_w_valid[b]),
      .w_data         (bank_w_data[b]),
      .w_last         (bank_w_last[b]),
      .w_credit       (bank_w_credit[b]),
      .ar_valid       (bank_ar_valid[b]),
      .ar_row         (bank_ar_row[b]),
      .ar_credit      (bank_ar_credit[b]),
      .r_valid        (bank_r_valid[b]),
      .r_data         (bank_r_data[H]),
      .r_resp         (bank_r_resp[H]),
      .r_last         (bank_r_last[H]),
      .b_valid        (bank_b_valid[b]),
      .b_resp         (bank_b_resp[H])
    );

    emc_station u_station (
      .clk         (core_clk),
      .rst_n       (unit_rst_n[b]),
      .scan_en     (scan_en),
      .bank_valid  (bank_rsp_valid[b]),
      .bank_data   (beat_data),
      .bank_tag    (beat_tag),
      .bank_last   (beat_last),
      .bank_credit (bank_rsp_credit[b]),
      .valid       (station_valid[b]),
      .beat        (station_beat[b]),
      .pass        (station_pass[b])
    );
  end

  // scan chains through the banks, and the top chains stitched after placement
  assign scan_out[BANK_CHAINS-1:0] = bank_scan[BANKS];
  assign scan_out[TOP_CHAINS-1:BANK_CHAINS] = scan_in[TOP_CHAINS-1:BANK_CHAINS];

  // Merge responses eastwards in two stages, near x = 700 um and 1,070 um.
  // The west stations stand halfway between their banks and the west stage,
  // and the east ones beside the east stage, so that every wire between
  // registers stays under about 380 um: from a bank to its station, from a
  // station to its stage, from stage to stage, and on to the output FIFO at
  // the north-east corner.
  logic                  merge_west_valid;
  logic [RSP_BEAT_W-1:0] merge_west_beat;
  logic                  merge_west_credit;
  logic                  merge_east_valid;
  logic [RSP_BEAT_W-1:0] merge_east_beat;
  logic                  merge_east_credit;
  logic                  unused_chain_credit;

  emc_rsp_merge #(
    .BANK_INPUTS    (HALF),
    .CHAIN_INPUT    (1'b0),
    .CHAIN_DEPTH    (1),
    .OUT_CREDITS    (RSP_CHAIN_DEPTH),
    .CREDIT_AT_ONCE (1'b0)
  ) u_rsp_merge_west (
    .clk           (core_clk),
    .rst_n         (unit_rst_n[UNIT_MERGE_WEST]),
    .scan_en       (scan_en),
    .station_valid (station_valid[HALF-1:0]),
    .station_beat  (station_beat[HALF-1:0]),
    .station_pass  (station_pass[HALF-1:0]),
    .chain_valid   (1'b0),
    .chain_beat    ('0),
    .chain_credit  (unused_chain_credit),
    .out_valid     (merge_west_valid),
    .out_beat      (merge_west_beat),
    .out_credit    (merge_west_credit)
  );

  emc_rsp_merge #(
    .BANK_INPUTS    (HALF),
    .CHAIN_INPUT    (1'b1),
    .CHAIN_DEPTH    (RSP_CHAIN_DEPTH),
    .OUT_CREDITS    (RSP_OUT_DEPTH),
    .CREDIT_AT_ONCE (1'b1)
  ) u_rsp_merge_east (
    .clk           (core_clk),
    .rst_n         (unit_rst_n[UNIT_MERGE_EAST]),
    .scan_en       (scan_en),
    .station_valid (station_valid[BANKS-1:HALF]),
    .station_beat  (station_beat[BANKS-1:HALF]),
    .station_pass  (station_pass[BANKS-1:HALF]),
    .chain_valid   (merge_west_valid),
    .chain_beat    (merge_west_beat),
    .chain_credit  (merge_west_credit),
    .out_valid     (merge_east_valid),
    .out_beat      (merge_east_beat),
    .out_credit    (merge_east_credit)
  );

  emc_rsp_fifo #(
    .DEPTH (RSP_OUT_DEPTH)
  ) u_rsp_out (
    .clk         (core_clk),
    .rst_n       (unit_rst_n[UNIT_RSP_OUT]),
    .scan_en     (scan_en),
    .port_enable (rsp_port_enable),
    .in_valid    (merge_east_valid),
    .in_beat     (merge_east_beat),
    .in_credit   (merge_east_credit),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_data    (rsp_data),
    .rsp_tag     (rsp_tag),
    .rsp_last    (rsp_last)
  );

  // AXI merge for the west and east halves
  logic [1:0]                  chain_aw_valid;
  logic [1:0][BANK_ROW_W+2:0]  chain_aw;
  logic [1:0]                  chain_aw_credit;
  logic [1:0]                  chain_w_valid;
  logic [1:0][BEAT_W:0]        chain_w;
  logic [1:0]                  chain_w_credit;
  logic [1:0]                  chain_ar_valid;
  logic [1:0][BANK_ROW_W+2:0]  chain_ar;
  logic [1:0]                  chain_ar_credit;
  logic [BANKS-1:0]            write_done;
  logic                        port_r_valid;
  logic [2:0]                  port_r_bank;
  logic [BEAT_W-1:0]           port_r_data;
  logic [1:0]                  port_r_resp;
  logic                        port_r_last;
  logic                        port_b_valid;
  logic [2:0]                  port_b_bank;
  logic [1:0]                  port_b_resp;

  for (genvar h = 0; h < 2; h++) begin : g_axi_merge
    emc_axi_merge #(
      .FIRST_BANK     (h * HALF),
      .PORTS          (HALF),
      .AW_OUT_CREDITS (AXI_CHAIN_DEPTH),
      .W_OUT_CREDITS  (AXI_CHAIN_DEPTH),
      .AR_OUT_CREDITS (AXI_CHAIN_DEPTH)
    ) u_axi_merge (
      .clk           (core_clk),
      .rst_n         (unit_rst_n[h == 0 ? UNIT_AXI_WEST : UNIT_AXI_EAST]),
      .scan_en       (scan_en),
      .aw_valid      (bank_aw_valid[h*HALF +: HALF]),
      .aw_row        (bank_aw_row[h*HALF +: HALF]),
      .aw_credit     (bank_aw_credit[h*HALF +: HALF]),
      .w_valid       (bank_w_valid[h*HALF +: HALF]),
      .w_data        (bank_w_data[h*HALF +: HALF]),
      .w_last        (bank_w_last[h*HALF +: HALF]),
      .w_credit      (bank_w_credit[h*HALF +: HALF]),
      .ar_valid      (bank_ar_valid[h*HALF +: HALF]),
      .ar_row        (bank_ar_row[h*HALF +: HALF]),
      .ar_credit     (bank_ar_credit[h*HALF +: HALF]),
      .r_valid       (bank_r_valid[h*HALF +: HALF]),
      .r_data        (bank_r_data[h]),
      .r_resp        (bank_r_resp[h]),
      .r_last        (bank_r_last[h]),
      .b_valid       (bank_b_valid[h*HALF +: HALF]),
      .b_resp        (bank_b_resp[h]),
      .aw_out_valid  (chain_aw_valid[h]),
      .aw_out        (chain_aw[h]),
      .aw_out_credit (chain_aw_credit[h]),
      .w_out_valid   (chain_w_valid[h]),
      .w_out         (chain_w[h]),
      .w_out_credit  (chain_w_credit[h]),
      .ar_out_valid  (chain_ar_valid[h]),
      .ar_out        (chain_ar[h]),
      .ar_out_credit (chain_ar_credit[h]),
      .write_done    (write_done[h*HALF +: HALF]),
      .in_r_valid    (port_r_valid),
      .in_r_bank     (port_r_bank),
      .in_r_data     (port_r_data),
      .in_r_resp     (port_r_resp),
      .in_r_last     (port_r_last),
      .in_b_valid    (port_b_valid),
      .in_b_bank     (port_b_bank),
      .in_b_resp     (port_b_resp)
    );
  end

  emc_axi_port #(
    .DEPTH (AXI_CHAIN_DEPTH)
  ) u_axi_port (
    .clk          (core_clk),
    .rst_n        (unit_rst_n[UNIT_AXI_PORT]),
    .scan_en      (scan_en),
    .port_enable  (axi_port_enable),
    .aw_in_valid  (chain_aw_valid),
    .aw_in        (chain_aw),
    .aw_in_credit (chain_aw_credit),
    .w_in_valid   (chain_w_valid),
    .w_in         (chain_w),
    .w_in_credit  (chain_w_credit),
    .ar_in_valid  (chain_ar_valid),
    .ar_in        (chain_ar),
    .ar_in_credit (chain_ar_credit),
    .write_done   (write_done),
    .r_valid      (port_r_valid),
    .r_bank       (port_r_bank),
    .r_data       (port_r_data),
    .r_resp       (port_r_resp),
    .r_last       (port_r_last),
    .b_valid      (port_b_valid),
    .b_bank       (port_b_bank),
    .b_resp       (port_b_resp),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast)
  );

endmodule
