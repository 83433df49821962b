// Core reset pipeline

module emc_reset_tree
  import emc_pkg::*;
#(
  parameter int UNITS = 8,
  parameter logic [UNITS*3-1:0] UNIT_BANK = '0
) (
  input  logic             clk,
  input  logic             sync_rst_n,
  output logic [BANKS-1:0] bank_rst_n,
  output logic [UNITS-1:0] unit_rst_n
);

  localparam int HALF = BANKS / 2;

  logic [1:0] quarter_rst_n;

  // Three stages follow the synchronizer everywhere: a quarter stage for
  // each half, a station stage over each bank that also drives the bank's
  // own input register, and a last stage beside each top unit.
  always_ff @(posedge clk) begin
    quarter_rst_n <= {2{sync_rst_n}};
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_station
    always_ff @(posedge clk) begin
      bank_rst_n[b] <= quarter_rst_n[b / HALF];
    end
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    always_ff @(posedge clk) begin
      unit_rst_n[u] <= bank_rst_n[UNIT_BANK[u*3 +: 3]];
    end
  end

endmodule
