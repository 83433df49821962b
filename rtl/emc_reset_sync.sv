// Reset synchronizer

module emc_reset_sync
  import emc_pkg::*;
(
  input  logic clk,
  input  logic rst_pin_n,
  output logic port_enable,
  output logic rst_n
);

  // sample the pin for assertion and release alike
  emc_sync #(.STAGES(2)) u_sync (
    .clk (clk),
    .d   (rst_pin_n),
    .q   (port_enable)
  );

  // The internal reset asserts one edge after the port gate, so every port
  // is closed before any logic behind it is reset, and releases with it, so
  // the first frame after the release is taken.
  logic held_rst_n;

  always_ff @(posedge clk) begin
    held_rst_n <= port_enable;
  end

  assign rst_n = held_rst_n || port_enable;

endmodule
