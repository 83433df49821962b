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
  // with four beats free ahead, so a queue of four lets its stage start
  // again only once the last beat has left and its credit is back. The
  // west stage's five, with the last three credits of a response returned
  // early, give it a response every five cycles, which a burst of lookups
  // to banks 0 to 3 needs. An AXI queue at the port is bypassed into its
  // head, so two entries cover its loop.
  localparam int RSP_WEST_DEPTH = 5;
  localparam int RSP_MIDDLE_DEPTH = 5;
  localparam int RSP_OUT_DEPTH = 4;
  localparam int AXI_CHAIN_DEPTH = 2;

  // reset units, each beside its top unit
  localparam int UNIT_INPUT = 8;
  localparam int UNIT_REGS = 9;
  localparam int UNIT_MERGE_WEST = 10;
  localparam int UNIT_MERGE_MIDDLE = 11;
  localparam int UNIT_MERGE_EAST = 12;
  localparam int UNIT_RSP_OUT = 13;
  localparam int UNIT_AXI_WEST = 14;
  localparam int UNIT_AXI_EAST = 15;
  localparam int UNIT_AXI_PORT = 16;
  localparam int UNITS = 17;

  // bank whose station stage feeds each unit (units 0 to 7 are the stations)
  localparam logic [3*UNITS-1:0] UNIT_BANK = {
    3'd3, 3'd6, 3'd1, 3'd7, 3'd6, 3'd4, 3'd2, 3'd3, 3'd3,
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
  logic [2:0][1:0]       ret_epoch_busy;
  logic [2:0]            ret_flush_done;
  logic [2:0][2:0]       ret_hits;
  logic [2:0][2:0]       ret_misses;
  logic [2:0][2:0]       ret_writebacks;
  logic [2:0][2:0]       ret_axi_errors;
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
    .epoch_busy      (ret_epoch_busy[0] | ret_epoch_busy[1] | ret_epoch_busy[2]),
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

  // Three relays carry the request fields and the beat bus to the banks,
  // so that no register drives a wire much longer than 400 um. The west
  // relay drives banks 0 to 3 and the middle relay bank 4, one stage from
  // the input stage. The middle relay also feeds the far relay, which drives
  // banks 5 to 7 one stage later. Every field of a bank arrives in the same
  // cycle, and the far banks' responses have one stage less to the output.
  localparam int WEST_RELAY_BANKS = 4;
  localparam int MIDDLE_BANK = WEST_RELAY_BANKS;
  localparam int FAR_FIRST = MIDDLE_BANK + 1;
  localparam int FAR_RELAY_BANKS = BANKS - FAR_FIRST;

  // request fields and beat bus of each bank from its relay, and those of
  // the far banks from the middle relay on their way to the far relay
  logic [BANKS-1:0]                   bank_lk_valid;
  logic [BANKS-1:0][BANK_ROW_W-1:0]   bank_lk_row;
  logic [BANKS-1:0][REQ_TAG_W-1:0]    bank_lk_tag;
  logic [BANKS-1:0]                   bank_gb_valid;
  logic [BANKS-1:0]                   bank_gb_first;
  logic [BANKS-1:0]                   bank_gb_last;
  logic [BANKS-1:0][BANK_ROW_W-1:0]   bank_gb_row;
  logic [BANKS-1:0]                   bank_gb_epoch;
  logic [BANKS-1:0]                   bank_cfg_valid;
  logic [BANKS-1:0]                   bank_cfg_slot;
  logic [BANKS-1:0]                   bank_flush_start;
  logic [BANKS-1:0][BEAT_W-1:0]       bank_gb_data;
  logic [BANKS-1:FAR_FIRST]                  far_lk_valid;
  logic [BANKS-1:FAR_FIRST][BANK_ROW_W-1:0]  far_lk_row;
  logic [BANKS-1:FAR_FIRST][REQ_TAG_W-1:0]   far_lk_tag;
  logic [BANKS-1:FAR_FIRST]                  far_gb_valid;
  logic [BANKS-1:FAR_FIRST]                  far_gb_first;
  logic [BANKS-1:FAR_FIRST]                  far_gb_last;
  logic [BANKS-1:FAR_FIRST][BANK_ROW_W-1:0]  far_gb_row;
  logic [BANKS-1:FAR_FIRST]                  far_gb_epoch;
  logic [BANKS-1:FAR_FIRST]                  far_cfg_valid;
  logic [BANKS-1:FAR_FIRST]                  far_cfg_slot;
  logic [BANKS-1:FAR_FIRST]                  far_flush_start;
  logic [BANKS-1:FAR_FIRST][BEAT_W-1:0]      far_gb_data;
  logic [BANKS-1:0]                   station_lk_credit;
  logic [BANKS-1:0]                   station_gb_credit;
  logic [BANKS-1:0][1:0]              station_epoch_busy;
  logic [BANKS-1:0]                   station_flush_done;
  logic [BANKS-1:0]                   station_ev_hit;
  logic [BANKS-1:0]                   station_ev_miss;
  logic [BANKS-1:0]                   station_ev_writeback;
  logic [BANKS-1:0]                   station_ev_axi_error;
  logic                               middle_hits;
  logic                               middle_misses;
  logic                               middle_writebacks;
  logic                               middle_axi_errors;
  logic [1:0]                         far_hits;
  logic [1:0]                         far_misses;
  logic [1:0]                         far_writebacks;
  logic [1:0]                         far_axi_errors;

  emc_relay #(
    .PORTS (WEST_RELAY_BANKS)
  ) u_relay_west (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .in_lk_valid     (disp_lk_valid[WEST_RELAY_BANKS-1:0]),
    .in_lk_row       ({WEST_RELAY_BANKS{disp_lk_row}}),
    .in_lk_tag       ({WEST_RELAY_BANKS{disp_lk_tag}}),
    .in_gb_valid     (disp_gb_valid[WEST_RELAY_BANKS-1:0]),
    .in_gb_first     ({WEST_RELAY_BANKS{disp_gb_first}}),
    .in_gb_last      ({WEST_RELAY_BANKS{disp_gb_last}}),
    .in_gb_row       ({WEST_RELAY_BANKS{disp_gb_row}}),
    .in_gb_epoch     ({WEST_RELAY_BANKS{disp_gb_epoch}}),
    .in_cfg_valid    ({WEST_RELAY_BANKS{disp_cfg_valid}}),
    .in_cfg_slot     ({WEST_RELAY_BANKS{disp_cfg_slot}}),
    .in_flush_start  ({WEST_RELAY_BANKS{disp_flush_start}}),
    .in_gb_data      ({WEST_RELAY_BANKS{disp_gb_data}}),
    .lk_valid        (bank_lk_valid[WEST_RELAY_BANKS-1:0]),
    .lk_row          (bank_lk_row[WEST_RELAY_BANKS-1:0]),
    .lk_tag          (bank_lk_tag[WEST_RELAY_BANKS-1:0]),
    .gb_valid        (bank_gb_valid[WEST_RELAY_BANKS-1:0]),
    .gb_first        (bank_gb_first[WEST_RELAY_BANKS-1:0]),
    .gb_last         (bank_gb_last[WEST_RELAY_BANKS-1:0]),
    .gb_row          (bank_gb_row[WEST_RELAY_BANKS-1:0]),
    .gb_epoch        (bank_gb_epoch[WEST_RELAY_BANKS-1:0]),
    .cfg_valid       (bank_cfg_valid[WEST_RELAY_BANKS-1:0]),
    .cfg_slot        (bank_cfg_slot[WEST_RELAY_BANKS-1:0]),
    .flush_start     (bank_flush_start[WEST_RELAY_BANKS-1:0]),
    .gb_data         (bank_gb_data[WEST_RELAY_BANKS-1:0]),
    .in_lk_credit    (station_lk_credit[WEST_RELAY_BANKS-1:0]),
    .in_gb_credit    (station_gb_credit[WEST_RELAY_BANKS-1:0]),
    .in_epoch_busy   (station_epoch_busy[WEST_RELAY_BANKS-1:0]),
    .in_flush_done   (station_flush_done[WEST_RELAY_BANKS-1:0]),
    .in_ev_hit       (station_ev_hit[WEST_RELAY_BANKS-1:0]),
    .in_ev_miss      (station_ev_miss[WEST_RELAY_BANKS-1:0]),
    .in_ev_writeback (station_ev_writeback[WEST_RELAY_BANKS-1:0]),
    .in_ev_axi_error (station_ev_axi_error[WEST_RELAY_BANKS-1:0]),
    .lk_credit       (ret_lk_credit[WEST_RELAY_BANKS-1:0]),
    .gb_credit       (ret_gb_credit[WEST_RELAY_BANKS-1:0]),
    .epoch_busy      (ret_epoch_busy[0]),
    .flush_done      (ret_flush_done[0]),
    .hits            (ret_hits[0]),
    .misses          (ret_misses[0]),
    .writebacks      (ret_writebacks[0]),
    .axi_errors      (ret_axi_errors[0])
  );

  // The middle relay registers the returns of bank 4 only. Those of the far
  // banks go from the far relay straight to the input stage, so every
  // bank's credits take two stages back, as its requests do on the way out.
  emc_relay #(
    .PORTS   (BANKS - MIDDLE_BANK),
    .RETURNS (1)
  ) u_relay_middle (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .in_lk_valid     (disp_lk_valid[BANKS-1:MIDDLE_BANK]),
    .in_lk_row       ({BANKS - MIDDLE_BANK{disp_lk_row}}),
    .in_lk_tag       ({BANKS - MIDDLE_BANK{disp_lk_tag}}),
    .in_gb_valid     (disp_gb_valid[BANKS-1:MIDDLE_BANK]),
    .in_gb_first     ({BANKS - MIDDLE_BANK{disp_gb_first}}),
    .in_gb_last      ({BANKS - MIDDLE_BANK{disp_gb_last}}),
    .in_gb_row       ({BANKS - MIDDLE_BANK{disp_gb_row}}),
    .in_gb_epoch     ({BANKS - MIDDLE_BANK{disp_gb_epoch}}),
    .in_cfg_valid    ({BANKS - MIDDLE_BANK{disp_cfg_valid}}),
    .in_cfg_slot     ({BANKS - MIDDLE_BANK{disp_cfg_slot}}),
    .in_flush_start  ({BANKS - MIDDLE_BANK{disp_flush_start}}),
    .in_gb_data      ({BANKS - MIDDLE_BANK{disp_gb_data}}),
    .lk_valid        ({far_lk_valid, bank_lk_valid[MIDDLE_BANK]}),
    .lk_row          ({far_lk_row, bank_lk_row[MIDDLE_BANK]}),
    .lk_tag          ({far_lk_tag, bank_lk_tag[MIDDLE_BANK]}),
    .gb_valid        ({far_gb_valid, bank_gb_valid[MIDDLE_BANK]}),
    .gb_first        ({far_gb_first, bank_gb_first[MIDDLE_BANK]}),
    .gb_last         ({far_gb_last, bank_gb_last[MIDDLE_BANK]}),
    .gb_row          ({far_gb_row, bank_gb_row[MIDDLE_BANK]}),
    .gb_epoch        ({far_gb_epoch, bank_gb_epoch[MIDDLE_BANK]}),
    .cfg_valid       ({far_cfg_valid, bank_cfg_valid[MIDDLE_BANK]}),
    .cfg_slot        ({far_cfg_slot, bank_cfg_slot[MIDDLE_BANK]}),
    .flush_start     ({far_flush_start, bank_flush_start[MIDDLE_BANK]}),
    .gb_data         ({far_gb_data, bank_gb_data[MIDDLE_BANK]}),
    .in_lk_credit    (station_lk_credit[MIDDLE_BANK]),
    .in_gb_credit    (station_gb_credit[MIDDLE_BANK]),
    .in_epoch_busy   (station_epoch_busy[MIDDLE_BANK]),
    .in_flush_done   (station_flush_done[MIDDLE_BANK]),
    .in_ev_hit       (station_ev_hit[MIDDLE_BANK]),
    .in_ev_miss      (station_ev_miss[MIDDLE_BANK]),
    .in_ev_writeback (station_ev_writeback[MIDDLE_BANK]),
    .in_ev_axi_error (station_ev_axi_error[MIDDLE_BANK]),
    .lk_credit       (ret_lk_credit[MIDDLE_BANK]),
    .gb_credit       (ret_gb_credit[MIDDLE_BANK]),
    .epoch_busy      (ret_epoch_busy[1]),
    .flush_done      (ret_flush_done[1]),
    .hits            (middle_hits),
    .misses          (middle_misses),
    .writebacks      (middle_writebacks),
    .axi_errors      (middle_axi_errors)
  );

  emc_relay #(
    .PORTS (FAR_RELAY_BANKS)
  ) u_relay_far (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .in_lk_valid     (far_lk_valid),
    .in_lk_row       (far_lk_row),
    .in_lk_tag       (far_lk_tag),
    .in_gb_valid     (far_gb_valid),
    .in_gb_first     (far_gb_first),
    .in_gb_last      (far_gb_last),
    .in_gb_row       (far_gb_row),
    .in_gb_epoch     (far_gb_epoch),
    .in_cfg_valid    (far_cfg_valid),
    .in_cfg_slot     (far_cfg_slot),
    .in_flush_start  (far_flush_start),
    .in_gb_data      (far_gb_data),
    .lk_valid        (bank_lk_valid[BANKS-1:FAR_FIRST]),
    .lk_row          (bank_lk_row[BANKS-1:FAR_FIRST]),
    .lk_tag          (bank_lk_tag[BANKS-1:FAR_FIRST]),
    .gb_valid        (bank_gb_valid[BANKS-1:FAR_FIRST]),
    .gb_first        (bank_gb_first[BANKS-1:FAR_FIRST]),
    .gb_last         (bank_gb_last[BANKS-1:FAR_FIRST]),
    .gb_row          (bank_gb_row[BANKS-1:FAR_FIRST]),
    .gb_epoch        (bank_gb_epoch[BANKS-1:FAR_FIRST]),
    .cfg_valid       (bank_cfg_valid[BANKS-1:FAR_FIRST]),
    .cfg_slot        (bank_cfg_slot[BANKS-1:FAR_FIRST]),
    .flush_start     (bank_flush_start[BANKS-1:FAR_FIRST]),
    .gb_data         (bank_gb_data[BANKS-1:FAR_FIRST]),
    .in_lk_credit    (station_lk_credit[BANKS-1:FAR_FIRST]),
    .in_gb_credit    (station_gb_credit[BANKS-1:FAR_FIRST]),
    .in_epoch_busy   (station_epoch_busy[BANKS-1:FAR_FIRST]),
    .in_flush_done   (station_flush_done[BANKS-1:FAR_FIRST]),
    .in_ev_hit       (station_ev_hit[BANKS-1:FAR_FIRST]),
    .in_ev_miss      (station_ev_miss[BANKS-1:FAR_FIRST]),
    .in_ev_writeback (station_ev_writeback[BANKS-1:FAR_FIRST]),
    .in_ev_axi_error (station_ev_axi_error[BANKS-1:FAR_FIRST]),
    .lk_credit       (ret_lk_credit[BANKS-1:FAR_FIRST]),
    .gb_credit       (ret_gb_credit[BANKS-1:FAR_FIRST]),
    .epoch_busy      (ret_epoch_busy[2]),
    .flush_done      (ret_flush_done[2]),
    .hits            (far_hits),
    .misses          (far_misses),
    .writebacks      (far_writebacks),
    .axi_errors      (far_axi_errors)
  );

  assign ret_hits[1] = 3'(middle_hits);
  assign ret_misses[1] = 3'(middle_misses);
  assign ret_writebacks[1] = 3'(middle_writebacks);
  assign ret_axi_errors[1] = 3'(middle_axi_errors);
  assign ret_hits[2] = 3'(far_hits);
  assign ret_misses[2] = 3'(far_misses);
  assign ret_writebacks[2] = 3'(far_writebacks);
  assign ret_axi_errors[2] = 3'(far_axi_errors);

  // stations, one above each bank
  logic [BANKS-1:0]                  bank_lk_credit;
  logic [BANKS-1:0]                  bank_gb_credit;
  logic [BANKS-1:0][1:0]             bank_epoch_busy;
  logic [BANKS-1:0]                  bank_flush_done;
  logic [BANKS-1:0]                  bank_ev_hit;
  logic [BANKS-1:0]                  bank_ev_miss;
  logic [BANKS-1:0]                  bank_ev_writeback;
  logic [BANKS-1:0]                  bank_ev_axi_error;
  logic [BANKS-1:0]                  bank_rsp_valid;
  logic [BANKS-1:0][BEAT_W-1:0]      bank_rsp_data;
  logic [BANKS-1:0][REQ_TAG_W-1:0]   bank_rsp_tag;
  logic [BANKS-1:0]                  bank_rsp_last;
  logic [BANKS-1:0]                  bank_rsp_credit;
  logic [BANKS-1:0]                  station_valid;
  logic [BANKS-1:0][RSP_BEAT_W-1:0]  station_beat;
  logic [BANKS-1:0]                  station_pass;

  for (genvar b = 0; b < BANKS; b++) begin : g_station
    emc_station u_station (
      .clk               (core_clk),
      .rst_n             (unit_rst_n[b]),
      .scan_en           (scan_en),
      .bank_lk_credit    (bank_lk_credit[b]),
      .bank_gb_credit    (bank_gb_credit[b]),
      .bank_epoch_busy   (bank_epoch_busy[b]),
      .bank_flush_done   (bank_flush_done[b]),
      .bank_ev_hit       (bank_ev_hit[b]),
      .bank_ev_miss      (bank_ev_miss[b]),
      .bank_ev_writeback (bank_ev_writeback[b]),
      .bank_ev_axi_error (bank_ev_axi_error[b]),
      .lk_credit         (station_lk_credit[b]),
      .gb_credit         (station_gb_credit[b]),
      .epoch_busy        (station_epoch_busy[b]),
      .flush_done        (station_flush_done[b]),
      .ev_hit            (station_ev_hit[b]),
      .ev_miss           (station_ev_miss[b]),
      .ev_writeback      (station_ev_writeback[b]),
      .ev_axi_error      (station_ev_axi_error[b]),
      .bank_valid        (bank_rsp_valid[b]),
      .bank_data         (bank_rsp_data[b]),
      .bank_tag          (bank_rsp_tag[b]),
      .bank_last         (bank_rsp_last[b]),
      .bank_credit       (bank_rsp_credit[b]),
      .valid             (station_valid[b]),
      .beat              (station_beat[b]),
      .pass              (station_pass[b])
    );
  end

  // AXI side signals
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
  logic [BANKS/2-1:0][BEAT_W-1:0]    bank_r_data;
  logic [BANKS-1:0][1:0]             bank_r_resp;
  logic [BANKS-1:0]                  bank_r_last;
  logic [BANKS-1:0]                  bank_b_valid;
  logic [1:0][1:0]                   bank_b_resp;
  logic [BANKS:0][BANK_CHAINS-1:0]   bank_scan;

  assign bank_scan[0] = scan_in[BANK_CHAINS-1:0];

  // banks, west to east
  emc_bank u_bank_0 (
    .core_clk       (core_clk),
    .rst_n          (bank_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (bank_scan[0]),
    .scan_out       (bank_scan[1]),
    .lk_valid       (bank_lk_valid[0]),
    .lk_row         (bank_lk_row[0]),
    .lk_tag         (bank_lk_tag[0]),
    .lk_credit      (bank_lk_credit[0]),
    .gb_valid       (bank_gb_valid[0]),
    .gb_first       (bank_gb_first[0]),
    .gb_last        (bank_gb_last[0]),
    .gb_row         (bank_gb_row[0]),
    .gb_epoch       (bank_gb_epoch[0]),
    .gb_data        (bank_gb_data[0]),
    .gb_credit      (bank_gb_credit[0]),
    .cfg_pair_valid (bank_cfg_valid[0]),
    .cfg_pair_slot  (bank_cfg_slot[0]),
    .cfg_beta       (bank_gb_data[0][31:0]),
    .cfg_eta        (bank_gb_data[0][63:32]),
    .flush_start    (bank_flush_start[0]),
    .flush_done     (bank_flush_done[0]),
    .epoch_busy     (bank_epoch_busy[0]),
    .ev_hit         (bank_ev_hit[0]),
    .ev_miss        (bank_ev_miss[0]),
    .ev_writeback   (bank_ev_writeback[0]),
    .ev_axi_error   (bank_ev_axi_error[0]),
    .rsp_valid      (bank_rsp_valid[0]),
    .rsp_data       (bank_rsp_data[0]),
    .rsp_tag        (bank_rsp_tag[0]),
    .rsp_last       (bank_rsp_last[0]),
    .rsp_credit     (bank_rsp_credit[0]),
    .aw_valid       (bank_aw_valid[0]),
    .aw_row         (bank_aw_row[0]),
    .aw_credit      (bank_aw_credit[0]),
    .w_valid        (bank_w_valid[0]),
    .w_data         (bank_w_data[0]),
    .w_last         (bank_w_last[0]),
    .w_credit       (bank_w_credit[0]),
    .ar_valid       (bank_ar_valid[0]),
    .ar_row         (bank_ar_row[0]),
    .ar_credit      (bank_ar_credit[0]),
    .r_valid        (bank_r_valid[0]),
    .r_data         (bank_r_data[0]),
    .r_resp         (bank_r_resp[0]),
    .r_last         (bank_r_last[0]),
    .b_valid        (bank_b_valid[0]),
    .b_resp         (bank_b_resp[0])
  );

  emc_bank u_bank_1 (
    .core_clk       (core_clk),
    .rst_n          (bank_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (bank_scan[1]),
    .scan_out       (bank_scan[2]),
    .lk_valid       (bank_lk_valid[1]),
    .lk_row         (bank_lk_row[1]),
    .lk_tag         (bank_lk_tag[1]),
    .lk_credit      (bank_lk_credit[1]),
    .gb_valid       (bank_gb_valid[1]),
    .gb_first       (bank_gb_first[1]),
    .gb_last        (bank_gb_last[1]),
    .gb_row         (bank_gb_row[1]),
    .gb_epoch       (bank_gb_epoch[1]),
    .gb_data        (bank_gb_data[1]),
    .gb_credit      (bank_gb_credit[1]),
    .cfg_pair_valid (bank_cfg_valid[1]),
    .cfg_pair_slot  (bank_cfg_slot[1]),
    .cfg_beta       (bank_gb_data[1][31:0]),
    .cfg_eta        (bank_gb_data[1][63:32]),
    .flush_start    (bank_flush_start[1]),
    .flush_done     (bank_flush_done[1]),
    .epoch_busy     (bank_epoch_busy[1]),
    .ev_hit         (bank_ev_hit[1]),
    .ev_miss        (bank_ev_miss[1]),
    .ev_writeback   (bank_ev_writeback[1]),
    .ev_axi_error   (bank_ev_axi_error[1]),
    .rsp_valid      (bank_rsp_valid[1]),
    .rsp_data       (bank_rsp_data[1]),
    .rsp_tag        (bank_rsp_tag[1]),
    .rsp_last       (bank_rsp_last[1]),
    .rsp_credit     (bank_rsp_credit[1]),
    .aw_valid       (bank_aw_valid[1]),
    .aw_row         (bank_aw_row[1]),
    .aw_credit      (bank_aw_credit[1]),
    .w_valid        (bank_w_valid[1]),
    .w_data         (bank_w_data[1]),
    .w_last         (bank_w_last[1]),
    .w_credit       (bank_w_credit[1]),
    .ar_valid       (bank_ar_valid[1]),
    .ar_row         (bank_ar_row[1]),
    .ar_credit      (bank_ar_credit[1]),
    .r_valid        (bank_r_valid[1]),
    .r_data         (bank_r_data[0]),
    .r_resp         (bank_r_resp[1]),
    .r_last         (bank_r_last[1]),
    .b_valid        (bank_b_valid[1]),
    .b_resp         (bank_b_resp[0])
  );

  emc_bank u_bank_2 (
    .core_clk       (core_clk),
    .rst_n          (bank_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (bank_scan[2]),
    .scan_out       (bank_scan[3]),
    .lk_valid       (bank_lk_valid[2]),
    .lk_row         (bank_lk_row[2]),
    .lk_tag         (bank_lk_tag[2]),
    .lk_credit      (bank_lk_credit[2]),
    .gb_valid       (bank_gb_valid[2]),
    .gb_first       (bank_gb_first[2]),
    .gb_last        (bank_gb_last[2]),
    .gb_row         (bank_gb_row[2]),
    .gb_epoch       (bank_gb_epoch[2]),
    .gb_data        (bank_gb_data[2]),
    .gb_credit      (bank_gb_credit[2]),
    .cfg_pair_valid (bank_cfg_valid[2]),
    .cfg_pair_slot  (bank_cfg_slot[2]),
    .cfg_beta       (bank_gb_data[2][31:0]),
    .cfg_eta        (bank_gb_data[2][63:32]),
    .flush_start    (bank_flush_start[2]),
    .flush_done     (bank_flush_done[2]),
    .epoch_busy     (bank_epoch_busy[2]),
    .ev_hit         (bank_ev_hit[2]),
    .ev_miss        (bank_ev_miss[2]),
    .ev_writeback   (bank_ev_writeback[2]),
    .ev_axi_error   (bank_ev_axi_error[2]),
    .rsp_valid      (bank_rsp_valid[2]),
    .rsp_data       (bank_rsp_data[2]),
    .rsp_tag        (bank_rsp_tag[2]),
    .rsp_last       (bank_rsp_last[2]),
    .rsp_credit     (bank_rsp_credit[2]),
    .aw_valid       (bank_aw_valid[2]),
    .aw_row         (bank_aw_row[2]),
    .aw_credit      (bank_aw_credit[2]),
    .w_valid        (bank_w_valid[2]),
    .w_data         (bank_w_data[2]),
    .w_last         (bank_w_last[2]),
    .w_credit       (bank_w_credit[2]),
    .ar_valid       (bank_ar_valid[2]),
    .ar_row         (bank_ar_row[2]),
    .ar_credit      (bank_ar_credit[2]),
    .r_valid        (bank_r_valid[2]),
    .r_data         (bank_r_data[1]),
    .r_resp         (bank_r_resp[2]),
    .r_last         (bank_r_last[2]),
    .b_valid        (bank_b_valid[2]),
    .b_resp         (bank_b_resp[0])
  );

  emc_bank u_bank_3 (
    .core_clk       (core_clk),
    .rst_n          (bank_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (bank_scan[3]),
    .scan_out       (bank_scan[4]),
    .lk_valid       (bank_lk_valid[3]),
    .lk_row         (bank_lk_row[3]),
    .lk_tag         (bank_lk_tag[3]),
    .lk_credit      (bank_lk_credit[3]),
    .gb_valid       (bank_gb_valid[3]),
    .gb_first       (bank_gb_first[3]),
    .gb_last        (bank_gb_last[3]),
    .gb_row         (bank_gb_row[3]),
    .gb_epoch       (bank_gb_epoch[3]),
    .gb_data        (bank_gb_data[3]),
    .gb_credit      (bank_gb_credit[3]),
    .cfg_pair_valid (bank_cfg_valid[3]),
    .cfg_pair_slot  (bank_cfg_slot[3]),
    .cfg_beta       (bank_gb_data[3][31:0]),
    .cfg_eta        (bank_gb_data[3][63:32]),
    .flush_start    (bank_flush_start[3]),
    .flush_done     (bank_flush_done[3]),
    .epoch_busy     (bank_epoch_busy[3]),
    .ev_hit         (bank_ev_hit[3]),
    .ev_miss        (bank_ev_miss[3]),
    .ev_writeback   (bank_ev_writeback[3]),
    .ev_axi_error   (bank_ev_axi_error[3]),
    .rsp_valid      (bank_rsp_valid[3]),
    .rsp_data       (bank_rsp_data[3]),
    .rsp_tag        (bank_rsp_tag[3]),
    .rsp_last       (bank_rsp_last[3]),
    .rsp_credit     (bank_rsp_credit[3]),
    .aw_valid       (bank_aw_valid[3]),
    .aw_row         (bank_aw_row[3]),
    .aw_credit      (bank_aw_credit[3]),
    .w_valid        (bank_w_valid[3]),
    .w_data         (bank_w_data[3]),
    .w_last         (bank_w_last[3]),
    .w_credit       (bank_w_credit[3]),
    .ar_valid       (bank_ar_valid[3]),
    .ar_row         (bank_ar_row[3]),
    .ar_credit      (bank_ar_credit[3]),
    .r_valid        (bank_r_valid[3]),
    .r_data         (bank_r_data[1]),
    .r_resp         (bank_r_resp[3]),
    .r_last         (bank_r_last[3]),
    .b_valid        (bank_b_valid[3]),
    .b_resp         (bank_b_resp[0])
  );

  emc_bank u_bank_4 (
    .core_clk       (core_clk),
    .rst_n          (bank_rst_n[4]),
    .scan_en        (scan_en),
    .scan_in        (bank_scan[4]),
    .scan_out       (bank_scan[5]),
    .lk_valid       (bank_lk_valid[4]),
    .lk_row         (bank_lk_row[4]),
    .lk_tag         (bank_lk_tag[4]),
    .lk_credit      (bank_lk_credit[4]),
    .gb_valid       (bank_gb_valid[4]),
    .gb_first       (bank_gb_first[4]),
    .gb_last        (bank_gb_last[4]),
    .gb_row         (bank_gb_row[4]),
    .gb_epoch       (bank_gb_epoch[4]),
    .gb_data        (bank_gb_data[4]),
    .gb_credit      (bank_gb_credit[4]),
    .cfg_pair_valid (bank_cfg_valid[4]),
    .cfg_pair_slot  (bank_cfg_slot[4]),
    .cfg_beta       (bank_gb_data[4][31:0]),
    .cfg_eta        (bank_gb_data[4][63:32]),
    .flush_start    (bank_flush_start[4]),
    .flush_done     (bank_flush_done[4]),
    .epoch_busy     (bank_epoch_busy[4]),
    .ev_hit         (bank_ev_hit[4]),
    .ev_miss        (bank_ev_miss[4]),
    .ev_writeback   (bank_ev_writeback[4]),
    .ev_axi_error   (bank_ev_axi_error[4]),
    .rsp_valid      (bank_rsp_valid[4]),
    .rsp_data       (bank_rsp_data[4]),
    .rsp_tag        (bank_rsp_tag[4]),
    .rsp_last       (bank_rsp_last[4]),
    .rsp_credit     (bank_rsp_credit[4]),
    .aw_valid       (bank_aw_valid[4]),
    .aw_row         (bank_aw_row[4]),
    .aw_credit      (bank_aw_credit[4]),
    .w_valid        (bank_w_valid[4]),
    .w_data         (bank_w_data[4]),
    .w_last         (bank_w_last[4]),
    .w_credit       (bank_w_credit[4]),
    .ar_valid       (bank_ar_valid[4]),
    .ar_row         (bank_ar_row[4]),
    .ar_credit      (bank_ar_credit[4]),
    .r_valid        (bank_r_valid[4]),
    .r_data         (bank_r_data[2]),
    .r_resp         (bank_r_resp[4]),
    .r_last         (bank_r_last[4]),
    .b_valid        (bank_b_valid[4]),
    .b_resp         (bank_b_resp[1])
  );

  emc_bank u_bank_5 (
    .core_clk       (core_clk),
    .rst_n          (bank_rst_n[5]),
    .scan_en        (scan_en),
    .scan_in        (bank_scan[5]),
    .scan_out       (bank_scan[6]),
    .lk_valid       (bank_lk_valid[5]),
    .lk_row         (bank_lk_row[5]),
    .lk_tag         (bank_lk_tag[5]),
    .lk_credit      (bank_lk_credit[5]),
    .gb_valid       (bank_gb_valid[5]),
    .gb_first       (bank_gb_first[5]),
    .gb_last        (bank_gb_last[5]),
    .gb_row         (bank_gb_row[5]),
    .gb_epoch       (bank_gb_epoch[5]),
    .gb_data        (bank_gb_data[5]),
    .gb_credit      (bank_gb_credit[5]),
    .cfg_pair_valid (bank_cfg_valid[5]),
    .cfg_pair_slot  (bank_cfg_slot[5]),
    .cfg_beta       (bank_gb_data[5][31:0]),
    .cfg_eta        (bank_gb_data[5][63:32]),
    .flush_start    (bank_flush_start[5]),
    .flush_done     (bank_flush_done[5]),
    .epoch_busy     (bank_epoch_busy[5]),
    .ev_hit         (bank_ev_hit[5]),
    .ev_miss        (bank_ev_miss[5]),
    .ev_writeback   (bank_ev_writeback[5]),
    .ev_axi_error   (bank_ev_axi_error[5]),
    .rsp_valid      (bank_rsp_valid[5]),
    .rsp_data       (bank_rsp_data[5]),
    .rsp_tag        (bank_rsp_tag[5]),
    .rsp_last       (bank_rsp_last[5]),
    .rsp_credit     (bank_rsp_credit[5]),
    .aw_valid       (bank_aw_valid[5]),
    .aw_row         (bank_aw_row[5]),
    .aw_credit      (bank_aw_credit[5]),
    .w_valid        (bank_w_valid[5]),
    .w_data         (bank_w_data[5]),
    .w_last         (bank_w_last[5]),
    .w_credit       (bank_w_credit[5]),
    .ar_valid       (bank_ar_valid[5]),
    .ar_row         (bank_ar_row[5]),
    .ar_credit      (bank_ar_credit[5]),
    .r_valid        (bank_r_valid[5]),
    .r_data         (bank_r_data[2]),
    .r_resp         (bank_r_resp[5]),
    .r_last         (bank_r_last[5]),
    .b_valid        (bank_b_valid[5]),
    .b_resp         (bank_b_resp[1])
  );

  emc_bank u_bank_6 (
    .core_clk       (core_clk),
    .rst_n          (bank_rst_n[6]),
    .scan_en        (scan_en),
    .scan_in        (bank_scan[6]),
    .scan_out       (bank_scan[7]),
    .lk_valid       (bank_lk_valid[6]),
    .lk_row         (bank_lk_row[6]),
    .lk_tag         (bank_lk_tag[6]),
    .lk_credit      (bank_lk_credit[6]),
    .gb_valid       (bank_gb_valid[6]),
    .gb_first       (bank_gb_first[6]),
    .gb_last        (bank_gb_last[6]),
    .gb_row         (bank_gb_row[6]),
    .gb_epoch       (bank_gb_epoch[6]),
    .gb_data        (bank_gb_data[6]),
    .gb_credit      (bank_gb_credit[6]),
    .cfg_pair_valid (bank_cfg_valid[6]),
    .cfg_pair_slot  (bank_cfg_slot[6]),
    .cfg_beta       (bank_gb_data[6][31:0]),
    .cfg_eta        (bank_gb_data[6][63:32]),
    .flush_start    (bank_flush_start[6]),
    .flush_done     (bank_flush_done[6]),
    .epoch_busy     (bank_epoch_busy[6]),
    .ev_hit         (bank_ev_hit[6]),
    .ev_miss        (bank_ev_miss[6]),
    .ev_writeback   (bank_ev_writeback[6]),
    .ev_axi_error   (bank_ev_axi_error[6]),
    .rsp_valid      (bank_rsp_valid[6]),
    .rsp_data       (bank_rsp_data[6]),
    .rsp_tag        (bank_rsp_tag[6]),
    .rsp_last       (bank_rsp_last[6]),
    .rsp_credit     (bank_rsp_credit[6]),
    .aw_valid       (bank_aw_valid[6]),
    .aw_row         (bank_aw_row[6]),
    .aw_credit      (bank_aw_credit[6]),
    .w_valid        (bank_w_valid[6]),
    .w_data         (bank_w_data[6]),
    .w_last         (bank_w_last[6]),
    .w_credit       (bank_w_credit[6]),
    .ar_valid       (bank_ar_valid[6]),
    .ar_row         (bank_ar_row[6]),
    .ar_credit      (bank_ar_credit[6]),
    .r_valid        (bank_r_valid[6]),
    .r_data         (bank_r_data[3]),
    .r_resp         (bank_r_resp[6]),
    .r_last         (bank_r_last[6]),
    .b_valid        (bank_b_valid[6]),
    .b_resp         (bank_b_resp[1])
  );

  emc_bank u_bank_7 (
    .core_clk       (core_clk),
    .rst_n          (bank_rst_n[7]),
    .scan_en        (scan_en),
    .scan_in        (bank_scan[7]),
    .scan_out       (bank_scan[8]),
    .lk_valid       (bank_lk_valid[7]),
    .lk_row         (bank_lk_row[7]),
    .lk_tag         (bank_lk_tag[7]),
    .lk_credit      (bank_lk_credit[7]),
    .gb_valid       (bank_gb_valid[7]),
    .gb_first       (bank_gb_first[7]),
    .gb_last        (bank_gb_last[7]),
    .gb_row         (bank_gb_row[7]),
    .gb_epoch       (bank_gb_epoch[7]),
    .gb_data        (bank_gb_data[7]),
    .gb_credit      (bank_gb_credit[7]),
    .cfg_pair_valid (bank_cfg_valid[7]),
    .cfg_pair_slot  (bank_cfg_slot[7]),
    .cfg_beta       (bank_gb_data[7][31:0]),
    .cfg_eta        (bank_gb_data[7][63:32]),
    .flush_start    (bank_flush_start[7]),
    .flush_done     (bank_flush_done[7]),
    .epoch_busy     (bank_epoch_busy[7]),
    .ev_hit         (bank_ev_hit[7]),
    .ev_miss        (bank_ev_miss[7]),
    .ev_writeback   (bank_ev_writeback[7]),
    .ev_axi_error   (bank_ev_axi_error[7]),
    .rsp_valid      (bank_rsp_valid[7]),
    .rsp_data       (bank_rsp_data[7]),
    .rsp_tag        (bank_rsp_tag[7]),
    .rsp_last       (bank_rsp_last[7]),
    .rsp_credit     (bank_rsp_credit[7]),
    .aw_valid       (bank_aw_valid[7]),
    .aw_row         (bank_aw_row[7]),
    .aw_credit      (bank_aw_credit[7]),
    .w_valid        (bank_w_valid[7]),
    .w_data         (bank_w_data[7]),
    .w_last         (bank_w_last[7]),
    .w_credit       (bank_w_credit[7]),
    .ar_valid       (bank_ar_valid[7]),
    .ar_row         (bank_ar_row[7]),
    .ar_credit      (bank_ar_credit[7]),
    .r_valid        (bank_r_valid[7]),
    .r_data         (bank_r_data[3]),
    .r_resp         (bank_r_resp[7]),
    .r_last         (bank_r_last[7]),
    .b_valid        (bank_b_valid[7]),
    .b_resp         (bank_b_resp[1])
  );

  // scan chains through the banks, and the top chains stitched after placement
  assign scan_out[BANK_CHAINS-1:0] = bank_scan[BANKS];
  assign scan_out[TOP_CHAINS-1:BANK_CHAINS] = scan_in[TOP_CHAINS-1:BANK_CHAINS];

  // Merge responses eastwards in three stages, each among the stations of
  // the banks it takes. No stage has a beat register of its own: each
  // writes straight into the next one's chain queue, and the east stage
  // into the output FIFO in the north-east corner, so every wire between
  // stages ends in a queue that stands where its beats are used. The west
  // stage takes banks 0 to 3, the middle stage banks 4 and 5, and the east
  // stage banks 6 and 7.
  localparam int WEST_BANKS = 4;
  localparam int MIDDLE_BANKS = 2;
  localparam int EAST_BANKS = BANKS - WEST_BANKS - MIDDLE_BANKS;
  localparam int MIDDLE_FIRST = WEST_BANKS;
  localparam int EAST_FIRST = WEST_BANKS + MIDDLE_BANKS;

  logic                  merge_west_valid;
  logic [RSP_BEAT_W-1:0] merge_west_beat;
  logic                  merge_west_credit;
  logic                  merge_middle_valid;
  logic [RSP_BEAT_W-1:0] merge_middle_beat;
  logic                  merge_middle_credit;
  logic                  merge_east_valid;
  logic [RSP_BEAT_W-1:0] merge_east_beat;
  logic                  merge_east_credit;
  logic                  merge_west_early_credit;
  logic                  merge_middle_early_credit;
  logic                  unused_chain_credit;
  logic                  unused_chain_early_credit;

  emc_rsp_merge #(
    .BANK_INPUTS        (WEST_BANKS),
    .CHAIN_INPUT        (1'b0),
    .CHAIN_DEPTH        (1),
    .CHAIN_BYPASS       (1'b0),
    .OUT_CREDITS        (RSP_WEST_DEPTH),
    .CREDIT_AT_ONCE     (1'b0),
    .CHAIN_EARLY_CREDIT (1'b0),
    .OUT_REGISTER       (1'b0)
  ) u_rsp_merge_west (
    .clk                (core_clk),
    .rst_n              (unit_rst_n[UNIT_MERGE_WEST]),
    .scan_en            (scan_en),
    .station_valid      (station_valid[WEST_BANKS-1:0]),
    .station_beat       (station_beat[WEST_BANKS-1:0]),
    .station_pass       (station_pass[WEST_BANKS-1:0]),
    .chain_valid        (1'b0),
    .chain_beat         ('0),
    .chain_credit       (unused_chain_credit),
    .chain_early_credit (unused_chain_early_credit),
    .out_valid          (merge_west_valid),
    .out_beat           (merge_west_beat),
    .out_credit         (merge_west_credit),
    .out_early_credit   (merge_west_early_credit)
  );

  emc_rsp_merge #(
    .BANK_INPUTS        (MIDDLE_BANKS),
    .CHAIN_INPUT        (1'b1),
    .CHAIN_DEPTH        (RSP_WEST_DEPTH),
    .CHAIN_BYPASS       (1'b0),
    .OUT_CREDITS        (RSP_MIDDLE_DEPTH),
    .CREDIT_AT_ONCE     (1'b1),
    .CHAIN_EARLY_CREDIT (1'b1),
    .OUT_REGISTER       (1'b0)
  ) u_rsp_merge_middle (
    .clk                (core_clk),
    .rst_n              (unit_rst_n[UNIT_MERGE_MIDDLE]),
    .scan_en            (scan_en),
    .station_valid      (station_valid[MIDDLE_FIRST +: MIDDLE_BANKS]),
    .station_beat       (station_beat[MIDDLE_FIRST +: MIDDLE_BANKS]),
    .station_pass       (station_pass[MIDDLE_FIRST +: MIDDLE_BANKS]),
    .chain_valid        (merge_west_valid),
    .chain_beat         (merge_west_beat),
    .chain_credit       (merge_west_credit),
    .chain_early_credit (merge_west_early_credit),
    .out_valid          (merge_middle_valid),
    .out_beat           (merge_middle_beat),
    .out_credit         (merge_middle_credit),
    .out_early_credit   (merge_middle_early_credit)
  );

  emc_rsp_merge #(
    .BANK_INPUTS        (EAST_BANKS),
    .CHAIN_INPUT        (1'b1),
    .CHAIN_DEPTH        (RSP_MIDDLE_DEPTH),
    .CHAIN_BYPASS       (1'b0),
    .OUT_CREDITS        (RSP_OUT_DEPTH),
    .CREDIT_AT_ONCE     (1'b1),
    .CHAIN_EARLY_CREDIT (1'b0),
    .OUT_REGISTER       (1'b0)
  ) u_rsp_merge_east (
    .clk                (core_clk),
    .rst_n              (unit_rst_n[UNIT_MERGE_EAST]),
    .scan_en            (scan_en),
    .station_valid      (station_valid[BANKS-1:EAST_FIRST]),
    .station_beat       (station_beat[BANKS-1:EAST_FIRST]),
    .station_pass       (station_pass[BANKS-1:EAST_FIRST]),
    .chain_valid        (merge_middle_valid),
    .chain_beat         (merge_middle_beat),
    .chain_credit       (merge_middle_credit),
    .chain_early_credit (merge_middle_early_credit),
    .out_valid          (merge_east_valid),
    .out_beat           (merge_east_beat),
    .out_credit         (merge_east_credit),
    .out_early_credit   (1'b0)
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
  localparam int HALF = BANKS / 2;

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
      .FAR_PAIR       (h == 0 ? 0 : 1),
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
      .r_data        (bank_r_data[2*h +: 2]),
      .r_resp        (bank_r_resp[h*HALF +: HALF]),
      .r_last        (bank_r_last[h*HALF +: HALF]),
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
