// Request relay

module emc_relay
  import emc_pkg::*;
#(
  parameter int PORTS = 4,
  parameter int RETURNS = PORTS
) (
  input  logic                         clk,
  input  logic                         scan_en,

  // dispatch from the input stage or the relay before, a copy for each bank
  input  logic [PORTS-1:0]                  in_lk_valid,
  input  logic [PORTS-1:0][BANK_ROW_W-1:0]  in_lk_row,
  input  logic [PORTS-1:0][REQ_TAG_W-1:0]   in_lk_tag,
  input  logic [PORTS-1:0]                  in_gb_valid,
  input  logic [PORTS-1:0]                  in_gb_first,
  input  logic [PORTS-1:0]                  in_gb_last,
  input  logic [PORTS-1:0][BANK_ROW_W-1:0]  in_gb_row,
  input  logic [PORTS-1:0]                  in_gb_epoch,
  input  logic [PORTS-1:0]                  in_cfg_valid,
  input  logic [PORTS-1:0]                  in_cfg_slot,
  input  logic [PORTS-1:0]                  in_flush_start,

  // beat bus, which also carries the pair
  input  logic [PORTS-1:0][BEAT_W-1:0]      in_gb_data,

  // request fields and beat bus to the banks or the next relay
  output logic [PORTS-1:0]                  lk_valid,
  output logic [PORTS-1:0][BANK_ROW_W-1:0]  lk_row,
  output logic [PORTS-1:0][REQ_TAG_W-1:0]   lk_tag,
  output logic [PORTS-1:0]                  gb_valid,
  output logic [PORTS-1:0]                  gb_first,
  output logic [PORTS-1:0]                  gb_last,
  output logic [PORTS-1:0][BANK_ROW_W-1:0]  gb_row,
  output logic [PORTS-1:0]                  gb_epoch,
  output logic [PORTS-1:0]                  cfg_valid,
  output logic [PORTS-1:0]                  cfg_slot,
  output logic [PORTS-1:0]                  flush_start,
  output logic [PORTS-1:0][BEAT_W-1:0]      gb_data,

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

  // Register each bank's request fields and beat bus in a copy of its own.
  // Each copy then drives one wire to one bank, which the placer can put
  // anywhere along the way, and the bus of a bank switches only for its
  // own beats. None needs a reset, because the input stage holds the
  // dispatch at zero for as long as the reset lasts. The rows, the tag, the
  // flags and the beats are held inverted, so a bank takes them without an
  // inverter behind the kit's inverting flops.
  for (genvar k = 0; k < PORTS; k++) begin : g_port
    logic [BANK_ROW_W-1:0] lk_row_n;
    logic [REQ_TAG_W-1:0]  lk_tag_n;
    logic                  gb_first_n;
    logic                  gb_last_n;
    logic [BANK_ROW_W-1:0] gb_row_n;
    logic                  gb_epoch_n;
    logic                  cfg_slot_n;
    logic                  data_clk;
    logic [BEAT_W-1:0]     data_n;

    always_ff @(posedge clk) begin
      lk_valid[k] <= in_lk_valid[k];
      gb_valid[k] <= in_gb_valid[k];
      cfg_valid[k] <= in_cfg_valid[k];
      flush_start[k] <= in_flush_start[k];
      lk_row_n <= ~in_lk_row[k];
      lk_tag_n <= ~in_lk_tag[k];
      gb_first_n <= ~in_gb_first[k];
      gb_last_n <= ~in_gb_last[k];
      gb_row_n <= ~in_gb_row[k];
      gb_epoch_n <= ~in_gb_epoch[k];
      cfg_slot_n <= ~in_cfg_slot[k];
    end

    assign lk_row[k] = ~lk_row_n;
    assign lk_tag[k] = ~lk_tag_n;
    assign gb_first[k] = ~gb_first_n;
    assign gb_last[k] = ~gb_last_n;
    assign gb_row[k] = ~gb_row_n;
    assign gb_epoch[k] = ~gb_epoch_n;
    assign cfg_slot[k] = ~cfg_slot_n;

    // load the beat bus with the bank's beats and pairs only
    emc_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (in_gb_valid[k] || in_cfg_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_n <= ~in_gb_data[k];
    end

    assign gb_data[k] = ~data_n;
  end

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
