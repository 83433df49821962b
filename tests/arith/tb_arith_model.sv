// Reference model check

module tb_arith_model;
  import emc_arith_pkg::*;

  initial begin
    string path;
    string line;
    int file;
    int line_number;
    int fields;
    int passed;
    int failed;
    logic [15:0] weight;
    logic [15:0] momentum;
    logic [15:0] gradient;
    logic [31:0] beta;
    logic [31:0] eta;
    logic [15:0] weight_expected;
    logic [15:0] momentum_expected;
    logic [31:0] result;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "tb_arith_model: no +vectors=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "tb_arith_model: cannot open %s", path);
    end
    $display("tb_arith_model: reading %s", path);

    // compare every vector
    line_number = 0;
    passed = 0;
    failed = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h %h %h", weight, momentum, gradient, beta, eta,
                       weight_expected, momentum_expected);
      if (fields != 7) begin
        $display("tb_arith_model: line %0d: cannot parse: %s", line_number, line);
        failed++;
        continue;
      end
      result = update(weight, momentum, gradient, beta, eta);
      if (result == {weight_expected, momentum_expected}) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 20) begin
          $display("tb_arith_model: line %0d: w %h m %h g %h beta %h eta %h gives w' %h m' %h, expected %h %h",
                   line_number, weight, momentum, gradient, beta, eta, result[31:16], result[15:0],
                   weight_expected, momentum_expected);
        end
      end
    end
    $fclose(file);

    if (passed == 0) begin
      $display("tb_arith_model: no vectors read");
      failed++;
    end
    $display("tb_arith_model: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_arith_model: FAIL");
    end
    $display("tb_arith_model: PASS");
    $finish;
  end

endmodule
