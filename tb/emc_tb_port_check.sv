// Port checks across resets

module emc_tb_port_check
  import emc_pkg::*;
  import emc_tb_pkg::*;
(
  input logic core_clk,
  input logic core_rst_n,
  input logic ring_clk,
  input logic req_ready,
  input logic grad_ready,
  input logic rsp_valid,
  input logic axi_awvalid,
  input logic axi_wvalid,
  input logic axi_arvalid,
  input logic axi_bready,
  input logic axi_rready,
  input logic ring_out_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint OPEN_LIMIT = 24;

  realtime core_rise;
  realtime ring_rise;
  bit in_reset;
  longint fall_edge;
  longint release_edge;
  bit [5:0] open_seen;
  bit [7:0] closed_fault;
  bit ready_fault;
  logic [7:0] outputs;

  initial begin
    core_rise = 0.0;
    ring_rise = 0.0;
    in_reset = 0;
    fall_edge = 0;
    release_edge = -1;
    open_seen = '1;
    closed_fault = '0;
    ready_fault = 0;
  end

  assign outputs = {req_ready, grad_ready, rsp_valid, axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready};

  function automatic string output_name(int index);
    case (index)
      7: return "req_ready";
      6: return "grad_ready";
      5: return "rsp_valid";
      4: return "axi_awvalid";
      3: return "axi_wvalid";
      2: return "axi_arvalid";
      1: return "axi_bready";
      default: return "axi_rready";
    endcase
  endfunction

  always @(posedge core_clk) begin
    core_rise = $realtime;
  end

  always @(posedge ring_clk) begin
    ring_rise = $realtime;
  end

  // Valid and ready outputs change only just after an edge of their clock,
  // once the first reset has acted
  always @(outputs) begin
    if ((core_edge >= 3) && ($realtime != core_rise)) begin
      fail($sformatf("core valid or ready output changed between core_clk edges (%b)", outputs));
    end
  end

  always @(ring_out_valid) begin
    if ((ring_edge >= 3) && ($realtime != ring_rise)) begin
      fail("ring_out_valid changed between ring_clk edges");
    end
  end

  always @(negedge core_clk) begin
    longint cycle;
    cycle = core_edge + 1;
    if (!core_rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        fall_edge = cycle;
        closed_fault = '0;
        ready_fault = 0;
      end

      // every valid and ready output is 0 after the second edge, so no
      // port can take a transfer
      if (cycle >= fall_edge + 2) begin
        for (int i = 0; i < 8; i++) begin
          if ((outputs[i] !== 1'b0) && !closed_fault[i]) begin
            fail($sformatf("%s is %b at edge %0d of a core reset that began at edge %0d",
                           output_name(i), outputs[i], cycle - fall_edge + 1, fall_edge));
            closed_fault[i] = 1;
          end
        end
      end
    end else begin
      if (in_reset) begin
        in_reset = 0;
        release_edge = cycle;
        open_seen = '0;
      end

      // the AXI response readies stay 1 outside reset
      if ((open_seen == '1) && ((axi_bready !== 1'b1) || (axi_rready !== 1'b1)) && !ready_fault) begin
        fail($sformatf("axi_bready is %b and axi_rready is %b outside reset", axi_bready, axi_rready));
        ready_fault = 1;
      end

      // the ports open again within 24 cycles of the release
      if (open_seen != '1) begin
        open_seen = open_seen | {req_ready === 1'b1, grad_ready === 1'b1, 1'b1, 1'b1,
                                 axi_bready === 1'b1, axi_rready === 1'b1};
        if ((open_seen != '1) && (cycle >= release_edge + OPEN_LIMIT)) begin
          fail($sformatf("ports not open %0d edges after the core reset was released (req %b grad %b bready %b rready %b)",
                         OPEN_LIMIT, open_seen[5], open_seen[4], open_seen[1], open_seen[0]));
          open_seen = '1;
        end
      end
    end
  end

endmodule
