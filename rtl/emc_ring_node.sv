// Register ring node

module emc_ring_node
  import emc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      port_enable,

  // ring
  input  logic                      ring_in_valid,
  input  logic [RING_FRAME_W-1:0]   ring_in_frame,
  output logic                      ring_out_valid,
  output logic [RING_FRAME_W-1:0]   ring_out_frame,

  // access to the core registers
  output logic                      request,
  output logic                      write,
  output logic [RING_ADDR_W-1:0]    address,
  output logic [31:0]               wdata,
  input  logic                      ack,
  input  logic [31:0]               rdata,
  input  logic [1:0]                status,
  input  logic                      core_ready
);

  // Hold the properties off until the first reset, because every register
  // is arbitrary before it. The node's reset comes straight from its
  // synchronizer, which asserts it at once.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  localparam logic [1:0] STATUS_DONE = 2'b00;
  localparam logic [1:0] STATUS_NOT_READY = 2'b01;
  localparam logic [1:0] STATUS_REFUSED = 2'b10;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'b11;

  // synchronize the core side
  logic ack_seen;
  logic core_alive;

  emc_sync #(.STAGES(2)) u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_seen)
  );

  emc_sync #(.STAGES(2)) u_core_sync (
    .clk (clk),
    .d   (core_ready),
    .q   (core_alive)
  );

  // pin registers
  logic open;
  logic in_valid;
  logic [RING_FRAME_W-1:0] in_frame;

  always_ff @(posedge clk) begin
    open <= rst_n;
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
    in_frame <= ring_in_frame;
  end

  // split the frame
  logic [6:0] in_hops;
  logic in_response;
  logic in_write;
  logic [RING_ADDR_W-1:0] in_address;
  logic [31:0] in_data;
  logic known_address;

  assign in_hops = in_frame[47:41];
  assign in_response = in_frame[40];
  assign in_write = in_frame[39];
  assign in_address = in_frame[36:32];
  assign in_data = in_frame[31:0];
  assign known_address = in_address <= 5'h05 || (in_address >= 5'h08 && in_address <= 5'h0D);

  // decide what leaves in this cycle
  logic idle;
  logic pending;
  logic [RING_FRAME_W-1:0] answer;
  logic for_us;
  logic take;
  logic ring_out_valid_q;
  logic out_valid_next;
  logic [RING_FRAME_W-1:0] out_frame_next;

  assign idle = !request && !pending && !ack_seen;
  assign for_us = in_valid && !in_response && in_hops == '0;
  assign take = for_us && core_alive && idle && known_address;

  always_comb begin
    out_valid_next = 1'b0;
    out_frame_next = answer;
    if (in_valid && in_response) begin
      out_valid_next = 1'b1;
      out_frame_next = in_frame;
    end else if (in_valid && !for_us) begin
      out_valid_next = 1'b1;
      out_frame_next = {in_hops - 7'd1, in_frame[40:0]};
    end else if (for_us && !take) begin
      out_valid_next = 1'b1;
      out_frame_next = {7'd0, 1'b1, in_write, STATUS_DONE, in_address, in_data};
      if (!core_alive) begin
        out_frame_next[38:37] = STATUS_NOT_READY;
      end else if (!idle) begin
        out_frame_next[38:37] = STATUS_REFUSED;
      end else begin
        out_frame_next[38:37] = STATUS_NO_REGISTER;
      end
    end else if (!in_valid && pending) begin
      out_valid_next = 1'b1;
    end
  end

  assign ring_out_valid = ring_out_valid_q && port_enable && open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid_q <= 1'b0;
    end else begin
      ring_out_valid_q <= out_valid_next;
    end
    ring_out_frame <= out_frame_next;
  end

  // Run one access at a time as a four-phase handshake. A core reset
  // cancels it and answers not ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (take) begin
        request <= 1'b1;
      end else if (request && (!core_alive || ack_seen)) begin
        request <= 1'b0;
        pending <= 1'b1;
      end else if (!in_valid && pending) begin
        pending <= 1'b0;
      end
    end
  end

  // hold the access and its answer under clock gates
  logic access_clk;
  logic answer_clk;

  emc_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  emc_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (request && (!core_alive || ack_seen)),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge access_clk) begin
    write <= in_write;
    address <= in_address;
    wdata <= in_data;
  end

  always_ff @(posedge answer_clk) begin
    if (!core_alive) begin
      answer <= {7'd0, 1'b1, write, STATUS_NOT_READY, address, wdata};
    end else begin
      answer <= {7'd0, 1'b1, write, status, address, write ? wdata : rdata};
    end
  end

  answer_in_free_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (pending && in_valid) |=> pending);
  closed_gate: assert property (@(posedge clk) disable iff (!reset_seen) !(port_enable && open) |-> !ring_out_valid);

endmodule
