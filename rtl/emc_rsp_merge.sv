// Response merge stage

module emc_rsp_merge
  import emc_pkg::*;
#(
  parameter int BANK_INPUTS = 3,
  parameter bit CHAIN_INPUT = 1'b1,
  parameter int CHAIN_DEPTH = 5,
  parameter int OUT_CREDITS = 5,
  parameter bit CHAIN_BYPASS = 1'b1,
  parameter bit CREDIT_AT_ONCE = 1'b1,
  parameter bit CHAIN_EARLY_CREDIT = 1'b0,
  parameter bit OUT_REGISTER = 1'b1,
  parameter int BEAT_BITS = BEAT_W + REQ_TAG_W
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // stations of the banks that join here
  input  logic [BANK_INPUTS-1:0]                station_valid,
  input  logic [BANK_INPUTS-1:0][BEAT_BITS-1:0] station_beat,
  output logic [BANK_INPUTS-1:0]                station_pass,

  // the chain from the west
  input  logic                                  chain_valid,
  input  logic [BEAT_BITS-1:0]                  chain_beat,
  output logic                                  chain_credit,
  output logic                                  chain_early_credit,

  // the chain to the east
  output logic                                  out_valid,
  output logic [BEAT_BITS-1:0]                  out_beat,
  input  logic                                  out_credit,
  input  logic                                  out_early_credit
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

  // A beat is {tag, data}, and every response is four beats in a row, so
  // the stage counts them. Input 0 is the chain when there is one.
  localparam int FIRST_BANK = CHAIN_INPUT ? 1 : 0;
  localparam int INPUTS = BANK_INPUTS + FIRST_BANK;
  localparam int CREDIT_W = $clog2(OUT_CREDITS + 1);

  logic [INPUTS-1:0]                avail;
  logic [INPUTS-1:0]                candidate;
  logic [BEAT_BITS-1:0]             chain_leg;
  logic [INPUTS-1:0]                grant;
  logic                             locked;
  logic                             next_locked;

  // Queue the chain. A queue that is bypassed when empty keeps the latency;
  // one that is not ends the long wire from the stage before in a register,
  // with no logic behind it. The queue's head reads as zero unless it is
  // the candidate's beat.
  if (CHAIN_INPUT) begin : g_chain
    logic                 chain_empty;
    logic [BEAT_BITS-1:0] chain_head;
    logic                 chain_push;
    logic                 chain_pop;
    logic                 head_enable;

    if (CHAIN_BYPASS) begin : g_bypass
      assign chain_push = chain_valid && !(grant[0] && chain_empty);
      assign chain_pop = grant[0] && !chain_empty;
      assign head_enable = candidate[0] && !chain_empty;
      assign avail[0] = !chain_empty || chain_valid;
      assign chain_leg = chain_head | ((candidate[0] && chain_empty) ? chain_beat : '0);
    end else begin : g_queued
      assign chain_push = chain_valid;
      assign chain_pop = grant[0];
      assign head_enable = candidate[0];
      assign avail[0] = !chain_empty;
      assign chain_leg = chain_head;
    end

    emc_fifo #(
      .WIDTH (BEAT_BITS),
      .DEPTH (CHAIN_DEPTH)
    ) u_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push        (chain_push),
      .push_data   (chain_beat),
      .pop         (chain_pop),
      .head_enable (head_enable),
      .head_data   (chain_head),
      .empty       (chain_empty),
      .full        ()
    );

    // Return a chain credit for every chain beat passed on. With early
    // credits, the last three beats of a response are returned in the cycle
    // they leave, on a wire of their own, because they follow the first
    // beat without a condition. The stage before counts both a cycle later,
    // so a slot is reused only after its beat has left. That takes a cycle
    // off the loop and puts no logic behind either wire.
    if (CHAIN_EARLY_CREDIT) begin : g_early_credit
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          chain_credit <= 1'b0;
          chain_early_credit <= 1'b0;
        end else begin
          chain_credit <= grant[0] && !locked;
          chain_early_credit <= next_locked && candidate[0];
        end
      end
    end else begin : g_late_credit
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          chain_credit <= 1'b0;
        end else begin
          chain_credit <= grant[0];
        end
      end

      assign chain_early_credit = 1'b0;
    end
  end else begin : g_no_chain
    assign chain_leg = '0;
    assign chain_credit = 1'b0;
    assign chain_early_credit = 1'b0;
  end

  for (genvar i = 0; i < BANK_INPUTS; i++) begin : g_station
    assign avail[FIRST_BANK+i] = station_valid[i];
    assign station_pass[i] = grant[FIRST_BANK+i];
  end

  // Pick the next response a cycle ahead and keep the input that may send
  // next in the candidate register, so the select of the data comes
  // straight from registers and no station signal reaches it in the cycle
  // it is sent. The pick goes round robin over the inputs that hold a beat
  // now, but for the candidate while its beats may be leaving; every other
  // input then holds the first beat of a response, because a response once
  // started leaves whole. With nothing picked the candidate is the chain,
  // whose beat then leaves as soon as it is here, which keeps the hit
  // latency.
  localparam logic [INPUTS-1:0] IDLE_CANDIDATE = CHAIN_INPUT ? INPUTS'(1) : '0;

  logic [INPUTS-1:0] pick_next;
  logic              picked;
  logic [1:0]        beat_count;
  logic              start_ok;
  logic              send;
  logic              start;

  emc_arbiter #(
    .REQUESTS (INPUTS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (avail & ~(candidate & {INPUTS{locked || start_ok}})),
    .winner  (start ? candidate : '0),
    .grant   (pick_next)
  );

  assign send = locked || (start_ok && (picked || (|(IDLE_CANDIDATE & candidate & avail))));
  assign start = send && !locked;
  assign grant = send ? candidate : '0;
  assign next_locked = send ? beat_count != 2'(ROW_BEATS - 1) : locked;

  // Start a response only with room for all its beats downstream, so that
  // its beats leave in consecutive cycles at every stage. The two flags
  // tell whether the credits after this cycle reach four, or three, which a
  // credit returned then makes four. A stage whose stations are far away
  // counts a returned credit only from the next cycle, so that the credit's
  // wire and the stations' wires never fall in one cycle.
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] next_credits;
  logic                credits_full;
  logic                credits_short;

  assign next_credits = credits - CREDIT_W'(send) + CREDIT_W'(out_credit) + CREDIT_W'(out_early_credit);
  assign start_ok = credits_full || (CREDIT_AT_ONCE && credits_short && out_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked <= 1'b0;
      candidate <= IDLE_CANDIDATE;
      locked <= 1'b0;
      beat_count <= '0;
      credits <= CREDIT_W'(OUT_CREDITS);
      credits_full <= 1'b1;
      credits_short <= 1'b0;
    end else begin
      picked <= |pick_next;
      if (!next_locked) begin
        candidate <= (|pick_next) ? pick_next : IDLE_CANDIDATE;
      end
      locked <= next_locked;
      if (send) begin
        beat_count <= beat_count + 2'd1;
      end
      credits <= next_credits;
      credits_full <= next_credits >= CREDIT_W'(ROW_BEATS);
      credits_short <= next_credits == CREDIT_W'(ROW_BEATS - 1);
    end
  end

  // Pass the candidate's beat on. Each quarter of the beat takes its select
  // from its own copy of the candidate register, to keep the fan-out of the
  // select, and the buffers in front of the data, small.
  localparam int SLICES = 4;
  localparam int SLICE_BITS = (BEAT_BITS + SLICES - 1) / SLICES;

  logic [SLICES-1:0][INPUTS-1:0] select;
  logic [BEAT_BITS-1:0]          beat;

  always_ff @(posedge clk) begin
    for (int q = 0; q < SLICES; q++) begin
      if (!rst_n) begin
        select[q] <= IDLE_CANDIDATE;
      end else if (!next_locked) begin
        select[q] <= (|pick_next) ? pick_next : IDLE_CANDIDATE;
      end
    end
  end

  always_comb begin
    beat = chain_leg;
    for (int n = 0; n < BEAT_BITS; n++) begin
      for (int i = 0; i < BANK_INPUTS; i++) begin
        beat[n] = beat[n] || (select[n / SLICE_BITS][FIRST_BANK+i] && station_beat[i][n]);
      end
    end
  end

  // A stage that writes straight into the output FIFO passes the beat on
  // in the cycle it is sent. Otherwise the beat register is held inverted:
  // the kit's flops have only an inverting output, and the select above
  // gives the inverse as cheaply, so the next stage's queue then takes every
  // bit without an inverter.
  if (OUT_REGISTER) begin : g_out_register
    logic [BEAT_BITS-1:0] out_beat_n;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= send;
      end
      out_beat_n <= ~beat;
    end

    assign out_beat = ~out_beat_n;
  end else begin : g_out_direct
    assign out_valid = send;
    assign out_beat = beat;
  end

  // beats of a response stay together
  granted_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (grant & ~avail) == '0);
  one_candidate: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) send |-> $onehot(candidate));
  select_copies: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) select == {SLICES{candidate}});
  early_credit_kept: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    chain_early_credit |-> grant[0] && locked);
  credit_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) credits <= CREDIT_W'(OUT_CREDITS));
  credit_kept: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) send |-> (credits != '0 || (CREDIT_AT_ONCE && out_credit)));

endmodule
