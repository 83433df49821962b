// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "ports.svh"
  `include "chains.svh"

  localparam realtime HALF_PERIOD = 5ns;

  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  // Next bit of a 31-bit LFSR (x^31 + x^28 + 1), which gives both values
  // and runs of up to 30 equal bits
  function automatic bit next_bit(ref bit [30:0] state);
    bit feedback;
    feedback = state[30] ^ state[27];
    state = {state[29:0], feedback};
    return feedback;
  endfunction

  // Shift every chain of one clock through a load and an unload. Bit t
  // enters at edge t + 1 and leaves LENGTH edges later, inverted once per
  // inversion on the way.
  task automatic shift_domain(input bit ring);
    int longest;
    bit [30:0] state [CHAINS];

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 31'h5A5A_1234 ^ (31'(chain) << 7) ^ 31'(chain + 1);
      if (ON_RING_CLOCK[chain] == ring && LENGTH[chain] > longest)
        longest = LENGTH[chain];
    end
    if (longest == 0)
      return;

    for (int cycle = 0; cycle < 2 * longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ON_RING_CLOCK[chain] != ring || cycle >= 2 * LENGTH[chain])
          continue;
        pattern[chain].push_back(next_bit(state[chain]));
        scan_in[chain] = pattern[chain][cycle];
      end

      if (ring) begin
`ifdef GATE_RING_CLOCK
        @(posedge ring_clk);
        @(negedge ring_clk);
`endif
      end else begin
        @(posedge core_clk);
        @(negedge core_clk);
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        if (ON_RING_CLOCK[chain] != ring || cycle >= 2 * LENGTH[chain])
          continue;
        sent = cycle + 1 - LENGTH[chain];
        if (sent < 0)
          continue;
        compared[chain]++;
        if (scan_out[chain] !== (pattern[chain][sent] ^ INVERT[chain])) begin
          if (mismatches[chain] == 0)
            first_mismatch[chain] = sent;
          mismatches[chain]++;
        end
      end

      if ((cycle + 1) % 5000 == 0)
        $display("scan: %s cycle %0d of %0d", ring ? "ring_clk" : "core_clk", cycle + 1, 2 * longest);
    end
  endtask

  // Clocks of the shift mode, both at 10 ns and apart in phase
  initial begin
    idle_inputs();
    scan_en = 1'b1;
    fork
      forever #(HALF_PERIOD) core_clk = !core_clk;
`ifdef GATE_RING_CLOCK
      #(HALF_PERIOD / 2) forever #(HALF_PERIOD) ring_clk = !ring_clk;
`endif
    join_none
  end

  initial begin
    int failed;
    realtime start;

    #1ps;
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan: chain %0d, %0d flops, %s, shifts on %s", chain, LENGTH[chain],
               INVERT[chain] ? "inverting" : "not inverting", ON_RING_CLOCK[chain] ? "ring_clk" : "core_clk");

    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] == LENGTH[chain] + 1) begin
        $display("scan: chain %0d length %0d: %0d bits unloaded, 0 mismatches, pass", chain, LENGTH[chain],
                 compared[chain]);
      end else begin
        failed++;
        $display("scan: chain %0d length %0d: %0d bits unloaded, %0d mismatches from loaded bit %0d, FAIL",
                 chain, LENGTH[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
      end
    end

    if (failed != 0)
      $error("scan: FAIL %0d of %0d chains did not shift", failed, CHAINS);
    else
      $display("scan: PASS %0d chains shifted", CHAINS);
    $finish;
  end

endmodule
