// Bank X check after reset

`timescale 1ns/1ps

module xcheck_emc_bank_tb;

  `include "ports.svh"

  localparam realtime HALF_PERIOD = 0.5ns;
  localparam int RESET_CYCLES = 40;
  localparam int IDLE_CYCLES = 1000;

  // The bank registers rst_n once and resets every flop at the next edge,
  // so the outputs are sampled from the second edge after rst_n falls.
  localparam int FIRST_CHECKED_EDGE = 2;

  int edges;
  int samples;
  int unknowns;
  bit done;

  task automatic report(string name, string value, int edge_count);
    unknowns++;
    if (unknowns <= 20)
      $display("xcheck: %s is %s at core_clk edge %0d", name, value, edge_count);
  endtask

  // Count a control output that is x or z, and report it once the check
  // has started
  `define CONTROL(name) \
    if ($isunknown(name)) begin \
      unknown_now++; \
      if (checking) report(`"name`", $sformatf("%b", name), edges); \
    end

  // Report a data output that is x or z while its valid is 1
  `define DATA(name, valid) \
    if (checking && valid === 1'b1 && $isunknown(name)) \
      report(`"name`", $sformatf("%b", name), edges);

  // Idle inputs, no credits returned
  initial begin
    idle_inputs();
    forever #(HALF_PERIOD) core_clk = !core_clk;
  end

  // Sample the outputs at each falling edge
  always @(posedge core_clk)
    edges++;

  always @(negedge core_clk) begin
    int unknown_now;
    bit checking;
    if (!done) begin
      unknown_now = 0;
      checking = edges >= FIRST_CHECKED_EDGE;
      samples += checking;
      `CONTROL(lk_credit)
      `CONTROL(gb_credit)
      `CONTROL(flush_done)
      `CONTROL(epoch_busy)
      `CONTROL(ev_hit)
      `CONTROL(ev_miss)
      `CONTROL(ev_writeback)
      `CONTROL(ev_axi_error)
      `CONTROL(rsp_valid)
      `CONTROL(aw_valid)
      `CONTROL(w_valid)
      `CONTROL(ar_valid)
      `DATA(rsp_data, rsp_valid)
      `DATA(rsp_tag, rsp_valid)
      `DATA(rsp_last, rsp_valid)
      `DATA(aw_row, aw_valid)
      `DATA(w_data, w_valid)
      `DATA(w_last, w_valid)
      `DATA(ar_row, ar_valid)
      if (!checking)
        $display("xcheck: %0d of 12 control outputs unknown after core_clk edge %0d", unknown_now, edges);
    end
  end

  initial begin
    // Hold rst_n low from the start, then release it just after an edge as
    // the top's reset register would
    $display("xcheck: rst_n low at 0 ns, from an unknown state");
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.1ns;
    rst_n = 1'b1;
    $display("xcheck: rst_n released at %0.1f ns after %0d core_clk edges", $realtime, edges);

    // Run idle, then report
    repeat (IDLE_CYCLES) begin
      @(posedge core_clk);
      if (edges % 250 == 0)
        $display("xcheck: core_clk edge %0d, %0d unknown samples", edges, unknowns);
    end
    @(negedge core_clk);
    done = 1;
    $display("xcheck: %0d samples from core_clk edge %0d to %0d", samples, FIRST_CHECKED_EDGE, edges);
    if (samples == 0)
      $error("xcheck: FAIL no samples taken");
    else if (unknowns != 0)
      $error("xcheck: FAIL %0d unknown output samples", unknowns);
    else
      $display("xcheck: PASS every control output known at every sample");
    $finish;
  end

endmodule
