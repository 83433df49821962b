// Bank station

module emc_station
  import emc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // dispatch from the relay
  input  logic                      in_lk_valid,
  input  logic [BANK_ROW_W-1:0]     in_lk_row,
  input  logic [REQ_TAG_W-1:0]      in_lk_tag,
  input  logic                      in_gb_valid,
  input  logic                      in_gb_first,
  input  logic                      in_gb_last,
  input  logic [BANK_ROW_W-1:0]     in_gb_row,
  input  logic                      in_gb_epoch,
  input  logic [BEAT_W-1:0]         in_gb_data,
  input  logic                      in_cfg_valid,
  input  logic                      in_cfg_slot,
  input  logic                      in_flush_start,

  // bank inputs
  output logic                      lk_valid,
  output logic [BANK_ROW_W-1:0]     lk_row,
  output logic [REQ_TAG_W-1:0]      lk_tag,
  output logic                      gb_valid,
  output logic                      gb_first,
  output logic                      gb_last,
  output logic [BANK_ROW_W-1:0]     gb_row,
  output logic                      gb_epoch,
  output logic [BEAT_W-1:0]         gb_data,
  output logic                      cfg_pair_valid,
  output logic                      cfg_pair_slot,
  output logic [31:0]               cfg_beta,
  output logic [31:0]               cfg_eta,
  output logic                      flush_start,

  // bank outputs
  input  logic                      bank_lk_credit,
  input  logic                      bank_gb_credit,
  input  logic [1:0]                bank_epoch_busy,
  input  logic                      bank_flush_done,
  input  logic                      bank_ev_hit,
  input  logic                      bank_ev_miss,
  input  logic                      bank_ev_writeback,
  input  logic                      bank_ev_axi_error,

  // returns to the relay
  output logic                      lk_credit,
  output logic                      gb_credit,
  output logic [1:0]                epoch_busy,
  output logic                      flush_done,
  output logic                      ev_hit,
  output logic                      ev_miss,
  output logic                      ev_writeback,
  output logic                      ev_axi_error
);

  // register the dispatch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid <= 1'b0;
      gb_valid <= 1'b0;
      cfg_pair_valid <= 1'b0;
      flush_start <= 1'b0;
    end else begin
      lk_valid <= in_lk_valid;
      gb_valid <= in_gb_valid;
      cfg_pair_valid <= in_cfg_valid;
      flush_start <= in_flush_start;
    end
  end

  always_ff @(posedge clk) begin
    lk_row <= in_lk_row;
    lk_tag <= in_lk_tag;
    gb_first <= in_gb_first;
    gb_last <= in_gb_last;
    gb_row <= in_gb_row;
    gb_epoch <= in_gb_epoch;
    cfg_pair_slot <= in_cfg_slot;
  end

  // load the beat bus only for this bank
  logic data_clk;

  emc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_gb_valid || in_cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    gb_data <= in_gb_data;
  end

  // A pair write carries beta and eta on the low beat bits.
  assign cfg_beta = gb_data[31:0];
  assign cfg_eta = gb_data[63:32];

  // register the returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_credit <= 1'b0;
      gb_credit <= 1'b0;
      epoch_busy <= '0;
      flush_done <= 1'b0;
      ev_hit <= 1'b0;
      ev_miss <= 1'b0;
      ev_writeback <= 1'b0;
      ev_axi_error <= 1'b0;
    end else begin
      lk_credit <= bank_lk_credit;
      gb_credit <= bank_gb_credit;
      epoch_busy <= bank_epoch_busy;
      flush_done <= bank_flush_done;
      ev_hit <= bank_ev_hit;
      ev_miss <= bank_ev_miss;
      ev_writeback <= bank_ev_writeback;
      ev_axi_error <= bank_ev_axi_error;
    end
  end

endmodule
