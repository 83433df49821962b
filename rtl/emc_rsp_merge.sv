// Response merge stage

module emc_rsp_merge
  import emc_pkg::*;
#(
  parameter int BANK_INPUTS = 3,
  parameter bit CHAIN_INPUT = 1'b1,
  parameter int CHAIN_DEPTH = 5,
  parameter int OUT_CREDITS = 5,
  parameter int OUT_STAGES = 1,
  parameter int BEAT_BITS = BEAT_W + REQ_TAG_W
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // stations of the banks that join here
  input  logic [BANK_INPUTS-1:0]                station_valid,
  input  logic [BANK_INPUTS-1:0]                station_arriving,
  input  logic [BANK_INPUTS-1:0][BEAT_BITS-1:0] station_beat,
  output logic [BANK_INPUTS-1:0]                station_pass,

  // the chain from the west
  input  logic                                  chain_valid,
  input  logic [BEAT_BITS-1:0]                  chain_beat,
  output logic                                  chain_credit,

  // the chain to the east
  output logic                                  out_valid,
  output logic [BEAT_BITS-1:0]                  out_beat,
  input  logic                                  out_credit
);

  // A beat is {tag, data}, and every response is four beats in a row, so
  // the stage counts them. Input 0 is the chain when there is one.
  localparam int FIRST_BANK = CHAIN_INPUT ? 1 : 0;
  localparam int INPUTS = BANK_INPUTS + FIRST_BANK;
  localparam int CREDIT_W = $clog2(OUT_CREDITS + 1);

  logic [INPUTS-1:0]                avail;
  logic                             stage_credit;
  logic [INPUTS-1:0][BEAT_BITS-1:0] head;
  logic [INPUTS-1:0]                grant;

  // queue the chain, bypassed when empty
  if (CHAIN_INPUT) begin : g_chain
    logic                 chain_empty;
    logic [BEAT_BITS-1:0] chain_head;
    logic                 chain_push;
    logic                 chain_pop;

    assign chain_push = chain_valid && !(grant[0] && chain_empty);
    assign chain_pop = grant[0] && !chain_empty;

    emc_fifo #(
      .WIDTH (BEAT_BITS),
      .DEPTH (CHAIN_DEPTH)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (chain_push),
      .push_data (chain_beat),
      .pop       (chain_pop),
      .head_data (chain_head),
      .empty     (chain_empty),
      .full      ()
    );

    assign avail[0] = !chain_empty || chain_valid;
    assign head[0] = chain_empty ? chain_beat : chain_head;

    // return a chain credit for every chain beat passed on
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chain_credit <= 1'b0;
      end else begin
        chain_credit <= grant[0];
      end
    end
  end else begin : g_no_chain
    assign chain_credit = 1'b0;
  end

  for (genvar i = 0; i < BANK_INPUTS; i++) begin : g_station
    assign avail[FIRST_BANK+i] = station_valid[i];
    assign head[FIRST_BANK+i] = station_beat[i];
    assign station_pass[i] = grant[FIRST_BANK+i];
  end

  // Pick the next response a cycle ahead and keep the input that may send
  // next in the candidate register, so the data select comes straight from
  // registers. The pick goes round robin over the inputs that hold a beat
  // now, but for the candidate while its beats may be leaving. Every other
  // input then holds the first beat of a response, because a response once
  // started leaves whole. With nothing picked, a station whose first beat
  // arrives now is the candidate, and else the chain, whose beat then goes
  // through as it arrives. Both keep the hit latency.
  localparam logic [INPUTS-1:0] IDLE_CANDIDATE = CHAIN_INPUT ? INPUTS'(1) : '0;

  logic [INPUTS-1:0]      pick_next;
  logic [BANK_INPUTS-1:0] first_arriving;
  logic [INPUTS-1:0]      arriving_next;
  logic                   picked;
  logic [INPUTS-1:0]      candidate;
  logic                   locked;
  logic                   next_locked;
  logic [1:0]             beat_count;
  logic                   start_ok;
  logic                   send;
  logic                   start;

  emc_arbiter #(
    .REQUESTS (INPUTS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (avail & ~(candidate & {INPUTS{locked || start_ok}})),
    .winner  (start ? candidate : '0),
    .grant   (pick_next)
  );

  assign first_arriving = station_arriving & ~(station_arriving - 1'b1);
  assign arriving_next = INPUTS'(first_arriving) << FIRST_BANK;

  assign send = locked || (start_ok && (picked || (|(IDLE_CANDIDATE & candidate & avail))));
  assign start = send && !locked;
  assign grant = send ? candidate : '0;
  assign next_locked = send ? beat_count != 2'(ROW_BEATS - 1) : locked;

  // Start a response only with room for all its beats downstream, so that
  // its beats leave in consecutive cycles at every stage. The two flags
  // tell whether the credits after this cycle reach four, or three, which a
  // credit returned then makes four.
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] next_credits;
  logic                credits_full;
  logic                credits_short;

  assign next_credits = credits - CREDIT_W'(send) + CREDIT_W'(stage_credit);
  assign start_ok = credits_full || (credits_short && stage_credit);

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
      picked <= (|pick_next) || (|first_arriving);
      if (!next_locked) begin
        if (|pick_next) begin
          candidate <= pick_next;
        end else if (|first_arriving) begin
          candidate <= arriving_next;
        end else begin
          candidate <= IDLE_CANDIDATE;
        end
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

  // pass the candidate's beat on
  logic [BEAT_BITS-1:0] beat;

  always_comb begin
    beat = '0;
    for (int i = 0; i < INPUTS; i++) begin
      beat |= candidate[i] ? head[i] : '0;
    end
  end

  // Drive the chain to the next stage through OUT_STAGES registers: none
  // where this stage writes straight into the output FIFO, and two where
  // the next stage is far, with the credits coming back through one as well.
  if (OUT_STAGES == 0) begin : g_direct
    assign out_valid = send;
    assign out_beat = beat;
    assign stage_credit = out_credit;
  end else begin : g_registered
    // The first beat register is held inverted. The kit's flops have only an
    // inverting output, and the select above gives the inverse as cheaply,
    // so a copy into a second register needs no inverter.
    logic                 stage_valid;
    logic [BEAT_BITS-1:0] stage_beat_n;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= send;
      end
      stage_beat_n <= ~beat;
    end

    if (OUT_STAGES == 1) begin : g_one
      assign out_valid = stage_valid;
      assign out_beat = ~stage_beat_n;
      assign stage_credit = out_credit;
    end else begin : g_two
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          out_valid <= 1'b0;
          stage_credit <= 1'b0;
        end else begin
          out_valid <= stage_valid;
          stage_credit <= out_credit;
        end
        out_beat <= ~stage_beat_n;
      end
    end
  end

  // beats of a response stay together
  granted_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (grant & ~avail) == '0);
  one_candidate: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) send |-> $onehot(candidate));
  credit_kept: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) send |-> (credits != '0 || stage_credit));

endmodule
