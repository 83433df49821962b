// Request relay

module emc_relay
  import emc_pkg::*;
#(
  parameter int PORTS = 4,
  parameter int RETURNS = PORTS
) (
  input  logic                         clk,
  input  logic                         scan_en,

  // dispatch from the input stage
  input  logic [PORTS-1:0]             in_lk_valid,
  input  logic [BANK_ROW_W-1:0]        in_lk_row,
  input  logic [REQ_TAG_W-1:0]         in_lk_tag,
  input  logic [PORTS-1:0]             in_gb_valid,
  input  logic                         in_gb_first,
  input  logic                         in_gb_last,
  input  logic [BANK_ROW_W-1:0]        in_gb_row,
  input  logic                         in_gb_epoch,
  input  logic                         in_cfg_valid,
  input  logic                         in_cfg_slot,
  input  logic                         in_flush_start,

  // beat bus, which also carries the pair, and when it moves
  input  logic                         in_data_load,
  input  logic [BEAT_W-1:0]            in_gb_data,

  // request fields to the banks or their stations
  output logic [PORTS-1:0]             lk_valid,
  output logic [BANK_ROW_W-1:0]        lk_row,
  output logic [REQ_TAG_W-1:0]         lk_tag,
  output logic [PORTS-1:0]             gb_valid,
  output logic                         gb_first,
  output logic                         gb_last,
  output logic [BANK_ROW_W-1:0]        gb_row,
  output logic                         gb_epoch,
  output logic                         cfg_valid,
  output logic                         cfg_slot,
  output logic                         flush_start,

  // beat bus to the banks
  output logic [BEAT_W-1:0]            gb_data,

  // returns from the stations
  input  logic [RETURNS-1:0]           in_lk_credit,
  input  logic [RETURNS-1:0]           in_gb_credit,
  input  logic [RETURNS-1:0][1:0]      in_epoch_busy,
  input  logic [RETURNS-1:0]           in_flush_done,
  input  logic [RETURNS-1:0]           in_ev_hit,
  input  logic [RETURNS-1:0]           in_ev_miss,
  input  logic [RETURNS-1:0]           in_ev_writeback,
  input  logic [RETURNS-1:0]           in_ev_axi_error,

  // returns to the input stage and the registers
  output logic [RETURNS-1:0]           lk_credit,
  output logic [RETURNS-1:0]           gb_credit,
  output logic [1:0]                   epoch_busy,
  output logic                         flush_done,
  output logic [$clog2(RETURNS+1)-1:0] hits,
  output logic [$clog2(RETURNS+1)-1:0] misses,
  output logic [$clog2(RETURNS+1)-1:0] writebacks,
  output logic [$clog2(RETURNS+1)-1:0] axi_errors
);

  localparam int SUM_W = $clog2(RETURNS + 1);

  // Register the request fields. None needs a reset, because the input
  // stage holds the dispatch at zero for as long as the reset lasts. The
  // rows, the tag and the flags are held inverted, so a bank takes them
  // without an inverter behind the kit's inverting flops.
  logic [BANK_ROW_W-1:0] lk_row_n;
  logic [REQ_TAG_W-1:0]  lk_tag_n;
  logic                  gb_first_n;
  logic                  gb_last_n;
  logic [BANK_ROW_W-1:0] gb_row_n;
  logic                  gb_epoch_n;
  logic                  cfg_slot_n;

  always_ff @(posedge clk) begin
    lk_valid <= in_lk_valid;
    gb_valid <= in_gb_valid;
    cfg_valid <= in_cfg_valid;
    flush_start <= in_flush_start;
    lk_row_n <= ~in_lk_row;
    lk_tag_n <= ~in_lk_tag;
    gb_first_n <= ~in_gb_first;
    gb_last_n <= ~in_gb_last;
    gb_row_n <= ~in_gb_row;
    gb_epoch_n <= ~in_gb_epoch;
    cfg_slot_n <= ~in_cfg_slot;
  end

  assign lk_row = ~lk_row_n;
  assign lk_tag = ~lk_tag_n;
  assign gb_first = ~gb_first_n;
  assign gb_last = ~gb_last_n;
  assign gb_row = ~gb_row_n;
  assign gb_epoch = ~gb_epoch_n;
  assign cfg_slot = ~cfg_slot_n;

  // Register the beat bus under a clock gate, inverted, so the banks take
  // every bit without an inverter behind the kit's inverting flops.
  logic              data_clk;
  logic [BEAT_W-1:0] data_n;

  emc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_n <= ~in_gb_data;
  end

  assign gb_data = ~data_n;

  // sum the events
  function automatic logic [SUM_W-1:0] ones(input logic [RETURNS-1:0] bits);
    ones = '0;
    for (int k = 0; k < RETURNS; k++) begin
      ones += SUM_W'(bits[k]);
    end
  endfunction

  // merge the epoch flags
  logic [1:0] busy_any;

  always_comb begin
    busy_any = '0;
    for (int k = 0; k < RETURNS; k++) begin
      busy_any |= in_epoch_busy[k];
    end
  end

  // Register the returns. They need no reset of their own, because the
  // banks and stations hold them at zero for as long as the reset lasts.
  always_ff @(posedge clk) begin
    lk_credit <= in_lk_credit;
    gb_credit <= in_gb_credit;
    epoch_busy <= busy_any;
    flush_done <= &in_flush_done;
    hits <= ones(in_ev_hit);
    misses <= ones(in_ev_miss);
    writebacks <= ones(in_ev_writeback);
    axi_errors <= ones(in_ev_axi_error);
  end

endmodule
