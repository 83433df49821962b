// Bank partition

module emc_bank
  import emc_pkg::*;
#(
  parameter int LANES_P = LANES
) (
  input  logic                      core_clk,
  input  logic                      rst_n,

  // scan
  input  logic                      scan_en,
  input  logic [BANK_CHAINS-1:0]    scan_in,
  output logic [BANK_CHAINS-1:0]    scan_out,

  // lookups from the station
  input  logic                      lk_valid,
  input  logic [BANK_ROW_W-1:0]     lk_row,
  input  logic [REQ_TAG_W-1:0]      lk_tag,
  output logic                      lk_credit,

  // gradient beats from the station
  input  logic                      gb_valid,
  input  logic                      gb_first,
  input  logic                      gb_last,
  input  logic [BANK_ROW_W-1:0]     gb_row,
  input  logic                      gb_epoch,
  input  logic [BEAT_W-1:0]         gb_data,
  output logic                      gb_credit,

  // coefficient pairs and flush
  input  logic                      cfg_pair_valid,
  input  logic                      cfg_pair_slot,
  input  logic [31:0]               cfg_beta,
  input  logic [31:0]               cfg_eta,
  input  logic                      flush_start,
  output logic                      flush_done,
  output logic [1:0]                epoch_busy,

  // events for the counters
  output logic                      ev_hit,
  output logic                      ev_miss,
  output logic                      ev_writeback,
  output logic                      ev_axi_error,

  // responses to the station
  output logic                      rsp_valid,
  output logic [BEAT_W-1:0]         rsp_data,
  output logic [REQ_TAG_W-1:0]      rsp_tag,
  output logic                      rsp_last,
  input  logic                      rsp_credit,

  // AXI write address and data to the station
  output logic                      aw_valid,
  output logic [BANK_ROW_W-1:0]     aw_row,
  input  logic                      aw_credit,
  output logic                      w_valid,
  output logic [BEAT_W-1:0]         w_data,
  output logic                      w_last,
  input  logic                      w_credit,

  // AXI read address to the station
  output logic                      ar_valid,
  output logic [BANK_ROW_W-1:0]     ar_row,
  input  logic                      ar_credit,

  // AXI read data and write responses, routed by ID
  input  logic                      r_valid,
  input  logic [BEAT_W-1:0]         r_data,
  input  logic [1:0]                r_resp,
  input  logic                      r_last,
  input  logic                      b_valid,
  input  logic [1:0]                b_resp
);

endmodule
