// Response merge stage

module emc_rsp_merge
  import emc_pkg::*;
#(
  parameter int BANK_INPUTS = 3,
  parameter bit CHAIN_INPUT = 1'b1,
  parameter int CHAIN_DEPTH = 5,
  parameter int OUT_CREDITS = 5,
  parameter int BEAT_BITS = BEAT_W + REQ_TAG_W + 1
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

  // the chain to the east
  output logic                                  out_valid,
  output logic [BEAT_BITS-1:0]                  out_beat,
  input  logic                                  out_credit
);

  // A beat is {last, tag, data}. Input 0 is the chain when there is one.
  localparam int FIRST_BANK = CHAIN_INPUT ? 1 : 0;
  localparam int INPUTS = BANK_INPUTS + FIRST_BANK;
  localparam int CREDIT_W = $clog2(OUT_CREDITS + 1);

  logic [INPUTS-1:0]                avail;
  logic [INPUTS-1:0][BEAT_BITS-1:0] head;
  logic [INPUTS-1:0]                grant;
  logic [INPUTS-1:0]                passed;

  // queue the chain, bypassed when empty
  if (CHAIN_INPUT) begin : g_chain
    logic                 chain_empty;
    logic [BEAT_BITS-1:0] chain_head;
    logic                 chain_push;
    logic                 chain_pop;

    assign chain_push = chain_valid && !(passed[0] && chain_empty);
    assign chain_pop = passed[0] && !chain_empty;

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
  end

  for (genvar i = 0; i < BANK_INPUTS; i++) begin : g_station
    assign avail[FIRST_BANK+i] = station_valid[i];
    assign head[FIRST_BANK+i] = station_beat[i];
    assign station_pass[i] = passed[FIRST_BANK+i];
  end

  // Start a response only with room for all its beats downstream, so that
  // its beats leave in consecutive cycles at every stage.
  logic                  locked;
  logic [INPUTS-1:0]     lock_grant;
  logic [CREDIT_W-1:0]   credits;
  logic                  start_ok;
  logic [INPUTS-1:0]     pick;
  logic                  send;
  logic [BEAT_BITS-1:0]  beat;

  assign start_ok = (credits + CREDIT_W'(out_credit)) >= CREDIT_W'(ROW_BEATS);

  // pick round robin at response boundaries
  emc_arbiter #(
    .REQUESTS (INPUTS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (avail),
    .advance (send && !locked),
    .grant   (pick)
  );

  assign grant = locked ? lock_grant : (start_ok ? pick : '0);
  assign send = |(grant & avail);

  always_comb begin
    beat = '0;
    for (int i = 0; i < INPUTS; i++) begin
      beat |= grant[i] ? head[i] : '0;
    end
  end

  assign passed = grant & avail;

  // hold the arbiter for a whole response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      lock_grant <= '0;
      credits <= CREDIT_W'(OUT_CREDITS);
      out_valid <= 1'b0;
    end else begin
      if (send) begin
        locked <= !beat[BEAT_BITS-1];
        lock_grant <= grant;
      end
      credits <= credits - CREDIT_W'(send) + CREDIT_W'(out_credit);
      out_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    out_beat <= beat;
  end

  // return a chain credit for every chain beat passed on
  if (CHAIN_INPUT) begin : g_chain_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chain_credit <= 1'b0;
      end else begin
        chain_credit <= passed[0];
      end
    end
  end else begin : g_no_chain_credit
    assign chain_credit = 1'b0;
  end

  // beats of a response stay together
  locked_input_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) locked |-> send);
  credit_kept: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) send |-> (credits != '0 || out_credit));

endmodule
