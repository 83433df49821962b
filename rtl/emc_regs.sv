// Core registers

module emc_regs
  import emc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // access from the ring node, held stable while it crosses
  input  logic                    ring_request,
  input  logic                    ring_write,
  input  logic [RING_ADDR_W-1:0]  ring_address,
  input  logic [31:0]             ring_wdata,
  input  logic                    ring_rst_n,
  output logic                    ring_ack,
  output logic [31:0]             ring_rdata,
  output logic [1:0]              ring_status,
  output logic                    core_ready,

  // coefficients and flush
  output logic                    commit_request,
  output logic [31:0]             pair_beta,
  output logic [31:0]             pair_eta,
  input  logic                    commit_done,
  output logic                    flush_request,
  input  logic                    flush_busy,
  input  logic                    epoch,

  // events
  input  logic                    lookup_accepted,
  input  logic                    row_accepted,
  input  logic                    framing_error,
  input  logic [2:0][2:0]         hits,
  input  logic [2:0][2:0]         misses,
  input  logic [2:0][2:0]         writebacks,
  input  logic [2:0][2:0]         axi_errors
);

  // Hold the properties off until the reset has been low at six edges in a
  // row. Every register is arbitrary before that, and the reset pipeline
  // passes on arbitrary values for its first few edges.
  logic [2:0] reset_edges = '0;
  logic       reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_edges <= '0;
    end else if (reset_edges != 3'd6) begin
      reset_edges <= reset_edges + 3'd1;
    end
    if (reset_edges == 3'd5 && rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  localparam logic [31:0] BETA_RESET = 32'h3F66_6666;
  localparam logic [31:0] ETA_RESET = 32'h3C23_D70A;

  localparam logic [RING_ADDR_W-1:0] ADDR_BETA_NEXT = 5'h00;
  localparam logic [RING_ADDR_W-1:0] ADDR_ETA_NEXT = 5'h01;
  localparam logic [RING_ADDR_W-1:0] ADDR_BETA = 5'h02;
  localparam logic [RING_ADDR_W-1:0] ADDR_ETA = 5'h03;
  localparam logic [RING_ADDR_W-1:0] ADDR_COMMAND = 5'h04;
  localparam logic [RING_ADDR_W-1:0] ADDR_STATUS = 5'h05;
  localparam logic [RING_ADDR_W-1:0] ADDR_LOOKUPS = 5'h08;
  localparam logic [RING_ADDR_W-1:0] ADDR_HITS = 5'h09;
  localparam logic [RING_ADDR_W-1:0] ADDR_MISSES = 5'h0A;
  localparam logic [RING_ADDR_W-1:0] ADDR_GRAD_ROWS = 5'h0B;
  localparam logic [RING_ADDR_W-1:0] ADDR_WRITEBACKS = 5'h0C;
  localparam logic [RING_ADDR_W-1:0] ADDR_AXI_ERRORS = 5'h0D;

  // synchronize the request and the ring reset
  logic request_seen;
  logic ring_alive;

  emc_sync #(.STAGES(2)) u_request_sync (
    .clk (clk),
    .d   (ring_request),
    .q   (request_seen)
  );

  emc_sync #(.STAGES(2)) u_ring_reset_sync (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_alive)
  );

  // After either reset, a request level that is already high is ignored
  // until it has been seen low, so a stale access is never performed. An
  // access also waits out a counter carry, so a read sees both halves agree.
  logic armed;
  logic perform;
  logic [5:0] carry;

  assign perform = request_seen && armed && ring_alive && !ring_ack && carry == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      ring_ack <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      if (!ring_alive) begin
        armed <= 1'b0;
      end else if (!request_seen) begin
        armed <= 1'b1;
      end
      if (perform) begin
        ring_ack <= 1'b1;
      end else if (!request_seen) begin
        ring_ack <= 1'b0;
      end
    end
  end

  // decode the access
  logic write_beta_next;
  logic write_eta_next;
  logic write_command;
  logic write_status;
  logic commit_refused;
  logic flush_refused;
  logic commit_accept;

  assign write_beta_next = perform && ring_write && ring_address == ADDR_BETA_NEXT;
  assign write_eta_next = perform && ring_write && ring_address == ADDR_ETA_NEXT;
  assign write_command = perform && ring_write && ring_address == ADDR_COMMAND;
  assign write_status = perform && ring_write && ring_address == ADDR_STATUS;
  assign commit_refused = write_command && ring_wdata[0] && commit_request;
  assign flush_refused = write_command && ring_wdata[1] && flush_busy;
  assign commit_accept = write_command && ring_wdata[0] && !commit_request;

  // coefficient registers
  logic [31:0] beta_next;
  logic [31:0] eta_next;
  logic [31:0] beta;
  logic [31:0] eta;
  logic [31:0] commit_beta;
  logic [31:0] commit_eta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_request <= 1'b0;
      flush_request <= 1'b0;
    end else begin
      commit_request <= commit_accept || (commit_request && !commit_done);
      flush_request <= write_command && ring_wdata[1] && !flush_busy;
    end
  end

  // Hold each pair under a clock gate, which also opens in reset for the
  // registers that have a reset value.
  logic beta_next_clk;
  logic eta_next_clk;
  logic pair_clk;
  logic commit_clk;

  emc_clock_gate u_beta_next_gate (
    .clk         (clk),
    .enable      (!rst_n || write_beta_next),
    .test_enable (scan_en),
    .gated_clk   (beta_next_clk)
  );

  emc_clock_gate u_eta_next_gate (
    .clk         (clk),
    .enable      (!rst_n || write_eta_next),
    .test_enable (scan_en),
    .gated_clk   (eta_next_clk)
  );

  emc_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (!rst_n || commit_done),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  emc_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit_accept),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge beta_next_clk) begin
    beta_next <= rst_n ? ring_wdata : BETA_RESET;
  end

  always_ff @(posedge eta_next_clk) begin
    eta_next <= rst_n ? ring_wdata : ETA_RESET;
  end

  always_ff @(posedge pair_clk) begin
    beta <= rst_n ? commit_beta : BETA_RESET;
    eta <= rst_n ? commit_eta : ETA_RESET;
  end

  // take the shadow pair when the commit is written
  always_ff @(posedge commit_clk) begin
    commit_beta <= beta_next;
    commit_eta <= eta_next;
  end

  assign pair_beta = commit_request ? commit_beta : beta;
  assign pair_eta = commit_request ? commit_eta : eta;

  // status bits
  logic axi_error;
  logic framing;
  logic [1:0][3:0] event_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_error <= 1'b0;
      framing <= 1'b0;
    end else begin
      if (event_sum[1] != '0) begin
        axi_error <= 1'b1;
      end else if (write_status && ring_wdata[2]) begin
        axi_error <= 1'b0;
      end
      if (framing_error) begin
        framing <= 1'b1;
      end else if (write_status && ring_wdata[3]) begin
        framing <= 1'b0;
      end
    end
  end

  // add the halves, then count
  localparam int COUNTERS = 6;
  localparam int HALF_W = 16;

  logic [3:0] hit_sum;
  logic [3:0] miss_sum;
  logic [COUNTERS-1:0][3:0] increment;
  logic [COUNTERS-1:0][HALF_W-1:0] count_low;
  logic [COUNTERS-1:0][HALF_W-1:0] count_high;
  logic [COUNTERS-1:0][31:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_sum <= '0;
      miss_sum <= '0;
      event_sum <= '0;
    end else begin
      hit_sum <= 4'(hits[0]) + 4'(hits[1]) + 4'(hits[2]);
      miss_sum <= 4'(misses[0]) + 4'(misses[1]) + 4'(misses[2]);
      event_sum[0] <= 4'(writebacks[0]) + 4'(writebacks[1]) + 4'(writebacks[2]);
      event_sum[1] <= 4'(axi_errors[0]) + 4'(axi_errors[1]) + 4'(axi_errors[2]);
    end
  end

  assign increment[0] = 4'(lookup_accepted);
  assign increment[1] = hit_sum;
  assign increment[2] = miss_sum;
  assign increment[3] = 4'(row_accepted);
  assign increment[4] = event_sum[0];
  assign increment[5] = event_sum[1];

  // The upper half takes the carry one cycle later, to keep the adders short.
  always_ff @(posedge clk) begin
    for (int k = 0; k < COUNTERS; k++) begin
      if (!rst_n) begin
        count_low[k] <= '0;
        count_high[k] <= '0;
        carry[k] <= 1'b0;
      end else begin
        {carry[k], count_low[k]} <= {1'b0, count_low[k]} + (HALF_W+1)'(increment[k]);
        count_high[k] <= count_high[k] + HALF_W'(carry[k]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      count[k] = {count_high[k], count_low[k]};
    end
  end

  // answer the access
  logic [31:0] read_value;

  always_comb begin
    case (ring_address)
      ADDR_BETA_NEXT:  read_value = beta_next;
      ADDR_ETA_NEXT:   read_value = eta_next;
      ADDR_BETA:       read_value = beta;
      ADDR_ETA:        read_value = eta;
      ADDR_STATUS:     read_value = {27'd0, epoch, framing, axi_error, commit_request, flush_busy};
      ADDR_LOOKUPS:    read_value = count[0];
      ADDR_HITS:       read_value = count[1];
      ADDR_MISSES:     read_value = count[2];
      ADDR_GRAD_ROWS:  read_value = count[3];
      ADDR_WRITEBACKS: read_value = count[4];
      ADDR_AXI_ERRORS: read_value = count[5];
      default:         read_value = '0;
    endcase
  end

  // The answer is held stable while the acknowledge is high.
  logic answer_clk;

  emc_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (perform),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    ring_rdata <= read_value;
    ring_status <= (commit_refused || flush_refused) ? 2'b10 : 2'b00;
  end

  answer_stable: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (ring_ack && $past(ring_ack)) |-> $stable(ring_rdata) && $stable(ring_status));

endmodule
