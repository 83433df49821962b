// Top X check after reset

`timescale 1ns/1ps

module xcheck_emc_top_tb;

  `include "ports.svh"

  localparam realtime CORE_HALF_PERIOD = 0.5ns;
  localparam realtime RING_HALF_PERIOD = 5ns;
  localparam realtime RESET_LOW = 40.2ns;
  localparam int IDLE_RING_CYCLES = 100;

  // The interface closes the ports at the third edge of each reset's own
  // clock after its fall, so the control outputs are sampled from there on.
  localparam int FIRST_CHECKED_EDGE = 3;

  int core_edges;
  int ring_edges;
  int core_samples;
  int ring_samples;
  int unknowns;
  bit done;

  task automatic report(string name, string value, string clock, int edge_count);
    unknowns++;
    if (unknowns <= 20)
      $display("xcheck: %s is %s at %s edge %0d", name, value, clock, edge_count);
  endtask

  // Count a control output that is x or z, and report it once the check
  // has started
  `define CONTROL(name, clock, count) \
    if ($isunknown(name)) begin \
      unknown_now++; \
      if (checking) report(`"name`", $sformatf("%b", name), clock, count); \
    end

  // Report a data output that is x or z while its valid is 1
  `define DATA(name, valid, clock, count) \
    if (checking && valid === 1'b1 && $isunknown(name)) \
      report(`"name`", $sformatf("%b", name), clock, count);

  // Idle inputs, with every ready of the far side at 1
  initial begin
    idle_inputs();
    rsp_ready = 1'b1;
    axi_awready = 1'b1;
    axi_wready = 1'b1;
    axi_arready = 1'b1;
    fork
      forever #(CORE_HALF_PERIOD) core_clk = !core_clk;
      #(RING_HALF_PERIOD / 2) forever #(RING_HALF_PERIOD) ring_clk = !ring_clk;
    join_none
  end

  // Sample the core outputs at each falling edge
  always @(posedge core_clk)
    core_edges++;

  always @(negedge core_clk) begin
    int unknown_now;
    bit checking;
    if (!done) begin
      unknown_now = 0;
      checking = core_edges >= FIRST_CHECKED_EDGE;
      core_samples += checking;
      `CONTROL(req_ready, "core_clk", core_edges)
      `CONTROL(grad_ready, "core_clk", core_edges)
      `CONTROL(rsp_valid, "core_clk", core_edges)
      `CONTROL(axi_awvalid, "core_clk", core_edges)
      `CONTROL(axi_wvalid, "core_clk", core_edges)
      `CONTROL(axi_arvalid, "core_clk", core_edges)
      `CONTROL(axi_bready, "core_clk", core_edges)
      `CONTROL(axi_rready, "core_clk", core_edges)
      `CONTROL(axi_awlen, "core_clk", core_edges)
      `CONTROL(axi_awsize, "core_clk", core_edges)
      `CONTROL(axi_awburst, "core_clk", core_edges)
      `CONTROL(axi_arlen, "core_clk", core_edges)
      `CONTROL(axi_arsize, "core_clk", core_edges)
      `CONTROL(axi_arburst, "core_clk", core_edges)
      `DATA(rsp_data, rsp_valid, "core_clk", core_edges)
      `DATA(rsp_tag, rsp_valid, "core_clk", core_edges)
      `DATA(rsp_last, rsp_valid, "core_clk", core_edges)
      `DATA(axi_awid, axi_awvalid, "core_clk", core_edges)
      `DATA(axi_awaddr, axi_awvalid, "core_clk", core_edges)
      `DATA(axi_wdata, axi_wvalid, "core_clk", core_edges)
      `DATA(axi_wlast, axi_wvalid, "core_clk", core_edges)
      `DATA(axi_arid, axi_arvalid, "core_clk", core_edges)
      `DATA(axi_araddr, axi_arvalid, "core_clk", core_edges)
      if (!checking)
        $display("xcheck: %0d of 14 core outputs unknown after core_clk edge %0d", unknown_now, core_edges);
    end
  end

  // Sample the ring outputs at each falling edge of ring_clk
  always @(posedge ring_clk)
    ring_edges++;

  always @(negedge ring_clk) begin
    int unknown_now;
    bit checking;
    if (!done) begin
      unknown_now = 0;
      checking = ring_edges >= FIRST_CHECKED_EDGE;
      ring_samples += checking;
      `CONTROL(ring_out_valid, "ring_clk", ring_edges)
      `DATA(ring_out_frame, ring_out_valid, "ring_clk", ring_edges)
      if (!checking)
        $display("xcheck: ring_out_valid %s after ring_clk edge %0d", unknown_now ? "unknown" : "known", ring_edges);
    end
  end

  initial begin
    // Hold both resets low from the start, then release them between edges
    $display("xcheck: core_rst_n and ring_rst_n low at 0 ns, from an unknown state");
    #(RESET_LOW);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("xcheck: resets released at %0.1f ns after %0d core_clk and %0d ring_clk edges",
             $realtime, core_edges, ring_edges);

    // Run idle, then report
    repeat (IDLE_RING_CYCLES) begin
      @(posedge ring_clk);
      if (ring_edges % 25 == 0)
        $display("xcheck: ring_clk edge %0d, core_clk edge %0d, %0d unknown samples", ring_edges,
                 core_edges, unknowns);
    end
    @(negedge ring_clk);
    done = 1;
    $display("xcheck: %0d core samples from core_clk edge %0d to %0d, %0d ring samples from ring_clk edge %0d to %0d",
             core_samples, FIRST_CHECKED_EDGE, core_edges, ring_samples, FIRST_CHECKED_EDGE, ring_edges);
    if (core_samples == 0 || ring_samples == 0)
      $error("xcheck: FAIL no samples taken");
    else if (unknowns != 0)
      $error("xcheck: FAIL %0d unknown output samples", unknowns);
    else
      $display("xcheck: PASS every control output known at every sample");
    $finish;
  end

endmodule
