// Lane datapath testbench

module tb_lane_datapath;
  import emc_arith_pkg::*;

  localparam int TAG_W = 8;
  localparam int LATENCY = 12;

  typedef struct packed {
    logic [15:0] weight;
    logic [15:0] momentum;
    logic [15:0] grad;
    logic [31:0] beta;
    logic [31:0] eta;
    logic [15:0] weight_next;
    logic [15:0] momentum_next;
  } element_t;

  typedef struct packed {
    logic [15:0]      weight_next;
    logic [15:0]      momentum_next;
    logic [TAG_W-1:0] tag;
    longint           cycle;
    int               source;
  } expected_t;

  logic             clk;
  logic             rst_n;
  logic             in_valid;
  logic [15:0]      in_weight;
  logic [15:0]      in_momentum;
  logic [15:0]      in_grad;
  logic [31:0]      in_beta;
  logic [31:0]      in_eta;
  logic [TAG_W-1:0] in_tag;
  logic             out_valid;
  logic [15:0]      out_weight;
  logic [15:0]      out_momentum;
  logic [TAG_W-1:0] out_tag;

  element_t  vectors[$];
  element_t  offered;
  int        offered_source;
  expected_t pending[$];
  longint    cycle;
  int        passed;
  int        failed;
  int        random_count;
  int        source_line[$];

  emc_lane_datapath #(.TAG_W(TAG_W)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_weight    (in_weight),
    .in_momentum  (in_momentum),
    .in_grad      (in_grad),
    .in_beta      (in_beta),
    .in_eta       (in_eta),
    .in_tag       (in_tag),
    .out_valid    (out_valid),
    .out_weight   (out_weight),
    .out_momentum (out_momentum),
    .out_tag      (out_tag)
  );

  initial begin
    clk = 1'b0;
    forever #1ns clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // record each element as the datapath takes it
  always @(posedge clk) begin
    expected_t expected;
    if (rst_n && in_valid) begin
      expected.weight_next = offered.weight_next;
      expected.momentum_next = offered.momentum_next;
      expected.tag = in_tag;
      expected.cycle = cycle;
      expected.source = offered_source;
      pending.push_back(expected);
    end
  end

  // check every output against the oldest pending element
  always @(posedge clk) begin
    expected_t expected;
    if (rst_n && out_valid) begin
      if (pending.size() == 0) begin
        failed++;
        $display("tb_lane_datapath: cycle %0d: output with no element in flight", cycle);
      end else begin
        expected = pending.pop_front();
        if (out_weight !== expected.weight_next || out_momentum !== expected.momentum_next
            || out_tag !== expected.tag || cycle != expected.cycle + longint'(LATENCY)) begin
          failed++;
          if (failed <= 20) begin
            $display("tb_lane_datapath: cycle %0d, %s %0d: got w' %h m' %h tag %h, expected %h %h tag %h from cycle %0d",
                     cycle, expected.source < 0 ? "random" : "line", expected.source < 0 ? -expected.source : expected.source,
                     out_weight, out_momentum, out_tag, expected.weight_next, expected.momentum_next,
                     expected.tag, expected.cycle);
          end
        end else begin
          passed++;
        end
      end
    end
  end

  // offer one element, or an idle cycle
  task automatic offer(input logic valid, input element_t element, input int source);
    in_valid = valid;
    in_weight = element.weight;
    in_momentum = element.momentum;
    in_grad = element.grad;
    in_beta = element.beta;
    in_eta = element.eta;
    in_tag = in_tag + TAG_W'(valid);
    offered = element;
    offered_source = source;
  endtask

  // drive away from the sampling edge
  task automatic drive(input logic valid, input element_t element, input int source);
    @(negedge clk);
    offer(valid, element, source);
  endtask

  // read the vector file
  task automatic read_vectors(input string path);
    string line;
    int file;
    int line_number;
    logic [15:0] weight;
    logic [15:0] momentum;
    logic [15:0] grad;
    logic [31:0] beta;
    logic [31:0] eta;
    logic [15:0] weight_next;
    logic [15:0] momentum_next;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "tb_lane_datapath: cannot open %s", path);
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%h %h %h %h %h %h %h", weight, momentum, grad, beta, eta,
                  weight_next, momentum_next) != 7) begin
        $display("tb_lane_datapath: line %0d: cannot parse: %s", line_number, line);
        failed++;
        continue;
      end
      vectors.push_back({weight, momentum, grad, beta, eta, weight_next, momentum_next});
      source_line.push_back(line_number);
    end
    $fclose(file);
  endtask

  // draw a random element, mostly with training-like operands
  function automatic element_t random_element();
    element_t element;
    logic [31:0] update_result;
    int kind;
    kind = $urandom_range(0, 3);
    element.weight = 16'($urandom);
    element.momentum = 16'($urandom);
    element.grad = 16'($urandom);
    element.beta = $urandom;
    element.eta = $urandom;
    if (kind != 0) begin
      element.weight[14:7] = 8'($urandom_range(100, 135));
      element.momentum[14:7] = 8'($urandom_range(100, 130));
      element.grad[14:7] = 8'($urandom_range(100, 130));
      element.beta = {1'b0, 8'($urandom_range(120, 127)), element.beta[22:0]};
      element.eta = {1'b0, 8'($urandom_range(110, 126)), element.eta[22:0]};
    end
    update_result = update(element.weight, element.momentum, element.grad, element.beta, element.eta);
    element.weight_next = update_result[31:16];
    element.momentum_next = update_result[15:0];
    return element;
  endfunction

  initial begin
    string path;
    element_t idle;
    element_t element;
    int flushed;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "tb_lane_datapath: no +vectors=FILE given");
    end
    if (!$value$plusargs("random=%d", random_count)) begin
      random_count = 100000;
    end
    cycle = 0;
    passed = 0;
    failed = 0;
    idle = '0;
    in_valid = 1'b0;
    in_tag = '0;
    rst_n = 1'b0;
    read_vectors(path);
    $display("tb_lane_datapath: %0d vectors from %s", vectors.size(), path);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // every vector back to back
    for (int i = 0; i < vectors.size(); i++) begin
      drive(1'b1, vectors[i], source_line[i]);
    end
    drive(1'b0, idle, 0);
    repeat (LATENCY + 2) @(posedge clk);
    $display("tb_lane_datapath: vectors done, %0d passed, %0d failed", passed, failed);

    // random elements against the model, with idle cycles between some
    for (int i = 0; i < random_count; i++) begin
      element = random_element();
      if ($urandom_range(0, 4) == 0) begin
        drive(1'b0, idle, 0);
      end
      drive(1'b1, element, -(i + 1));
    end
    drive(1'b0, idle, 0);
    repeat (LATENCY + 2) @(posedge clk);
    $display("tb_lane_datapath: random done, %0d passed, %0d failed", passed, failed);

    // reset with elements in flight: none of them may come out
    for (int i = 0; i < LATENCY / 2; i++) begin
      drive(1'b1, vectors[i], source_line[i]);
    end
    @(negedge clk);
    rst_n = 1'b0;
    in_valid = 1'b0;
    @(negedge clk);
    flushed = pending.size();
    pending.delete();
    $display("tb_lane_datapath: reset dropped %0d elements in flight", flushed);

    // one element in the first cycle after reset
    rst_n = 1'b1;
    offer(1'b1, vectors[1], source_line[1]);
    drive(1'b0, idle, 0);
    repeat (LATENCY + 2) @(posedge clk);

    if (pending.size() != 0) begin
      $display("tb_lane_datapath: %0d elements never came out", pending.size());
      failed += pending.size();
    end
    if (passed == 0) begin
      $display("tb_lane_datapath: nothing was compared");
      failed++;
    end
    $display("tb_lane_datapath: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_lane_datapath: FAIL");
    end
    $display("tb_lane_datapath: PASS");
    $finish;
  end

  // stop a run that hangs
  initial begin
    #100ms;
    $fatal(1, "tb_lane_datapath: time-out");
  end

endmodule
