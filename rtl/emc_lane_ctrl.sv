// Update lanes

module emc_lane_ctrl
  import emc_pkg::*;
#(
  parameter int LANES_P = LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // rows the lanes may start, oldest first
  input  logic                  next_valid,
  input  logic [3:0]            next_slot,
  input  logic [6:0]            next_line,
  input  logic                  next_epoch,
  output logic                  start,
  output logic [3:0]            start_slot,
  output logic                  dirtied,
  output logic [6:0]            dirtied_line,
  output logic                  done,
  output logic [3:0]            done_slot,

  // coefficient pairs
  input  logic [31:0]           beta [2],
  input  logic [31:0]           eta [2],

  // gradient queue
  output logic                  queue_read,
  output logic [3:0]            queue_slot,
  output logic [1:0]            queue_beat,
  input  logic [BEAT_W-1:0]     queue_data,
  input  logic                  queue_crowded,

  // macro ports
  output logic [LANES_P-1:0]    read_valid,
  output logic [1:0]            read_index [LANES_P],
  output logic [7:0]            read_address [LANES_P],
  output logic [LANES_P-1:0]    write_valid,
  output logic [1:0]            write_index [LANES_P],
  output logic [7:0]            write_address [LANES_P],
  output logic [WORD_W-1:0]     write_weight [LANES_P],
  output logic [WORD_W-1:0]     write_momentum [LANES_P],
  input  logic [WORD_W-1:0]     weight_data [4],
  input  logic [WORD_W-1:0]     momentum_data [4]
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

  localparam int STEPS = 8 / LANES_P;
  localparam int STEP_W = $clog2(STEPS);
  localparam int WRITES = 4;

  // ---------------------------------------------------------------
  // step sequencer, one word per lane every eight cycles

  logic              row_active;
  logic [3:0]        row_slot;
  logic [6:0]        row_line;
  logic              row_epoch;
  logic [STEP_W-1:0] row_step;
  logic [2:0]        spacing;
  logic              issue;
  logic              issue_new;
  logic [3:0]        issue_slot;
  logic [6:0]        issue_line;
  logic              issue_epoch;
  logic [STEP_W-1:0] issue_step;
  logic [1:0]        issue_index;
  logic              collision;
  logic              issue_q;
  logic [STEP_W-1:0] issue_step_q;

  // word that a lane takes in a step
  function automatic logic [2:0] word_of(input logic [STEP_W-1:0] step, input int lane);
    return 3'((int'(step) / 2) * (2 * LANES_P) + 2 * lane + int'(step) % 2);
  endfunction

  always_comb begin
    issue_new = !row_active;
    issue_slot = row_active ? row_slot : next_slot;
    issue_line = row_active ? row_line : next_line;
    issue_epoch = row_active ? row_epoch : next_epoch;
    issue_step = row_active ? row_step : '0;
    issue_index = 2'(word_of(issue_step, 0));
  end

  // a gradient beat is read on even steps, which the queue must afford
  assign issue = spacing == '0 && (row_active || next_valid) && !collision
                 && !(issue_step[0] == 1'b0 && queue_crowded);

  assign start = issue && issue_new;
  assign start_slot = next_slot;

  // mark the line dirty one cycle after its row starts, which no victim
  // choice can see since the row holds the line
  always_ff @(posedge clk) begin
    if (!rst_n)
      dirtied <= 1'b0;
    else
      dirtied <= start;
    dirtied_line <= next_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      row_step <= '0;
      spacing <= '0;
      issue_q <= 1'b0;
    end else begin
      issue_q <= issue;
      if (issue) begin
        spacing <= 3'd7;
        row_active <= int'(issue_step) != STEPS - 1;
        row_step <= issue_step + STEP_W'(1);
      end else if (spacing != '0) begin
        spacing <= spacing - 3'd1;
      end
    end
    if (issue) begin
      row_slot <= issue_slot;
      row_line <= issue_line;
      row_epoch <= issue_epoch;
      issue_step_q <= issue_step;
    end
  end

  // ---------------------------------------------------------------
  // lanes, each one cycle behind the one before

  logic [LANES_P-1:0]   stage_valid;
  logic [3:0]           stage_slot [LANES_P];
  logic [6:0]           stage_line [LANES_P];
  logic                 stage_epoch [LANES_P];
  logic [STEP_W-1:0]    stage_step [LANES_P];
  logic [LANES_P-1:0]   stage_queue;
  logic [1:0]           stage_beat [LANES_P];
  logic                 first_write_next;
  logic [1:0]           first_write_index;

  for (genvar l = 0; l < LANES_P; l++) begin : g_lane
    logic [2:0]        word;
    logic              load;
    logic              load_even;
    logic [1:0]        load_index;
    logic              load_epoch;
    logic              load_clock;
    logic [WORD_W-1:0] weight_word;
    logic [WORD_W-1:0] momentum_word;
    logic [WORD_W-1:0] grad_word;
    logic [WORD_W-1:0] grad_upper;
    logic              feeding;
    logic [2:0]        element;
    logic              epoch;
    logic              out_valid;
    logic [ELEM_W-1:0] out_weight;
    logic [ELEM_W-1:0] out_momentum;
    logic              out_last;
    logic              collect_clock;
    logic [WORD_W-1:0] collect_weight;
    logic [WORD_W-1:0] collect_momentum;
    logic              write_q;
    logic [6:0]        pending_line [WRITES];
    logic [2:0]        pending_word [WRITES];
    logic [1:0]        pending_head;
    logic [1:0]        pending_tail;
    logic [2:0]        pending_count;

    // step of this lane
    if (l == 0) begin : g_first
      assign stage_valid[0] = issue_q;
      assign stage_slot[0] = row_slot;
      assign stage_line[0] = row_line;
      assign stage_epoch[0] = row_epoch;
      assign stage_step[0] = issue_step_q;
    end else begin : g_later
      always_ff @(posedge clk) begin
        if (!rst_n)
          stage_valid[l] <= 1'b0;
        else
          stage_valid[l] <= stage_valid[l - 1];
        stage_slot[l] <= stage_slot[l - 1];
        stage_line[l] <= stage_line[l - 1];
        stage_epoch[l] <= stage_epoch[l - 1];
        stage_step[l] <= stage_step[l - 1];
      end
    end

    assign word = word_of(stage_step[l], l);

    // read the weight and momentum words, and on even steps a gradient beat
    assign read_valid[l] = stage_valid[l];
    assign read_index[l] = word[1:0];
    assign read_address[l] = {stage_line[l], word[2]};
    assign stage_queue[l] = stage_valid[l] && stage_step[l][0] == 1'b0;
    assign stage_beat[l] = word[2:1];

    always_ff @(posedge clk) begin
      if (!rst_n)
        load <= 1'b0;
      else
        load <= stage_valid[l];
      load_even <= stage_step[l][0] == 1'b0;
      load_index <= word[1:0];
      load_epoch <= stage_epoch[l];
    end

    emc_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (load_clock)
    );

    always_ff @(posedge load_clock) begin
      weight_word <= weight_data[load_index];
      momentum_word <= momentum_data[load_index];
      grad_word <= load_even ? queue_data[WORD_W-1:0] : grad_upper;
      if (load_even)
        grad_upper <= queue_data[BEAT_W-1:WORD_W];
      epoch <= load_epoch;
    end

    // feed eight elements
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        feeding <= 1'b0;
        element <= '0;
      end else if (load) begin
        feeding <= 1'b1;
        element <= '0;
      end else if (feeding) begin
        element <= element + 3'd1;
        if (element == 3'd7)
          feeding <= 1'b0;
      end
    end

    emc_lane_datapath #(
      .TAG_W (1)
    ) u_datapath (
      .clk          (clk),
      .rst_n        (rst_n),
      .in_valid     (feeding),
      .in_weight    (weight_word[element * ELEM_W +: ELEM_W]),
      .in_momentum  (momentum_word[element * ELEM_W +: ELEM_W]),
      .in_grad      (grad_word[element * ELEM_W +: ELEM_W]),
      .in_beta      (beta[epoch]),
      .in_eta       (eta[epoch]),
      .in_tag       (element == 3'd7),
      .out_valid    (out_valid),
      .out_weight   (out_weight),
      .out_momentum (out_momentum),
      .out_tag      (out_last)
    );

    // collect eight results, then write both words
    emc_clock_gate u_collect_gate (
      .clk         (clk),
      .enable      (out_valid),
      .test_enable (scan_en),
      .gated_clk   (collect_clock)
    );

    always_ff @(posedge collect_clock) begin
      collect_weight <= {out_weight, collect_weight[WORD_W-1:ELEM_W]};
      collect_momentum <= {out_momentum, collect_momentum[WORD_W-1:ELEM_W]};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_q <= 1'b0;
        pending_head <= '0;
        pending_tail <= '0;
        pending_count <= '0;
      end else begin
        write_q <= out_valid && out_last;
        if (stage_valid[l])
          pending_tail <= pending_tail + 2'd1;
        if (write_q)
          pending_head <= pending_head + 2'd1;
        pending_count <= pending_count + 3'(stage_valid[l]) - 3'(write_q);
      end
      if (stage_valid[l]) begin
        pending_line[pending_tail] <= stage_line[l];
        pending_word[pending_tail] <= word;
      end
    end

    assign write_valid[l] = write_q;
    assign write_index[l] = pending_word[pending_head][1:0];
    assign write_address[l] = {pending_line[pending_head], pending_word[pending_head][2]};
    assign write_weight[l] = collect_weight;
    assign write_momentum[l] = collect_momentum;

    // lane 0 tells a write in the next cycle, so that no read meets it
    if (l == 0) begin : g_next
      assign first_write_next = out_valid && out_last;
      assign first_write_index = pending_word[pending_head + 2'(write_q)][1:0];
    end

    // the last lane's last write ends the row
    if (l == LANES_P - 1) begin : g_done
      logic [3:0] pending_slot [WRITES];
      logic       pending_last [WRITES];

      always_ff @(posedge clk)
        if (stage_valid[l]) begin
          pending_slot[pending_tail] <= stage_slot[l];
          pending_last[pending_tail] <= int'(stage_step[l]) == STEPS - 1;
        end

      assign done = write_q && pending_last[pending_head];
      assign done_slot = pending_slot[pending_head];
    end

    // A later row of a line reads each word only after the earlier row has
    // written it. The lanes keep this by timing alone: a word's next read is
    // a whole row of steps after its read, and its write comes sooner.
    for (genvar i = 0; i < WRITES; i++) begin : g_order
      word_after_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        stage_valid[l] && pending_count > 3'(i) |->
        {pending_line[pending_head + 2'(i)], pending_word[pending_head + 2'(i)]} != {stage_line[l], word});
    end

    // a lane never reads and writes one macro in a cycle
    read_write_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) read_valid[l] && write_valid[l] |-> read_index[l] != write_index[l]);
    writes_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) stage_valid[l] && !write_q |-> pending_count < 3'(WRITES));
  end

  // lane 0 writes next cycle on the macro that this step would read
  assign collision = first_write_next && first_write_index == issue_index;

  // one gradient read port, used by each lane in its own cycle
  always_comb begin
    queue_read = 1'b0;
    queue_slot = stage_slot[0];
    queue_beat = stage_beat[0];
    for (int l = 0; l < LANES_P; l++)
      if (stage_queue[l]) begin
        queue_read = 1'b1;
        queue_slot = stage_slot[l];
        queue_beat = stage_beat[l];
      end
  end

endmodule
