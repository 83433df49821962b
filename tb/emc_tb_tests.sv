// Testbench run sequencer

module emc_tb_tests
  import emc_tb_pkg::*;
  import emc_tb_runs::*;
(
  output logic core_rst_n,
  output logic ring_rst_n
);

  timeunit 1ns;
  timeprecision 1ps;

  bench_runs runs;

  assign core_rst_n = core_reset_n;
  assign ring_rst_n = ring_reset_n;

  // Start after time 0, once the top has read the run's settings
  initial begin
    #0.001;
    runs = new();
    runs.run();
  end

endmodule
