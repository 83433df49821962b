// Memory wrapper bench

module tb_memories;
  import emc_pkg::*;

  logic         clk = 1'b0;
  logic         enable;
  logic         write;
  logic [7:0]   address;
  logic [255:0] write_data;
  logic [127:0] data_wide;
  logic [45:0]  data_tag;
  logic [255:0] data_queue;
  int           errors = 0;

  always #5 clk = ~clk;

  emc_sram_256x128 u_word (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[127:0]),
    .read_data  (data_wide)
  );

  emc_sram_32x46 u_tag (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address[4:0]),
    .write_data (write_data[45:0]),
    .read_data  (data_tag)
  );

  emc_sram_64x256 u_queue (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address[5:0]),
    .write_data (write_data),
    .read_data  (data_queue)
  );

  // drive one access
  task automatic access(input logic is_write, input logic [7:0] where, input logic [255:0] value);
    @(negedge clk);
    enable = 1'b1;
    write = is_write;
    address = where;
    write_data = value;
    @(negedge clk);
    enable = 1'b0;
    write = 1'b0;
  endtask

  // compare what a read returned
  task automatic expect_word(input logic [255:0] value);
    if (data_wide !== value[127:0] || data_tag !== value[45:0] || data_queue !== value) begin
      $error("address %0d read %h %h %h, expected %h", address, data_wide, data_tag, data_queue, value);
      errors++;
    end
  endtask

  initial begin
    enable = 1'b0;
    write = 1'b0;
    address = '0;
    write_data = '0;

    $display("memories: write, overwrite and read back");
    access(1'b1, 8'd3, {8{32'hF0F0_1234}});
    access(1'b1, 8'd3, {8{32'h0F0F_0001}});
    access(1'b1, 8'd4, {8{32'h5555_AAAA}});
    access(1'b0, 8'd3, '0);
    expect_word({8{32'h0F0F_0001}});
    access(1'b0, 8'd4, '0);
    expect_word({8{32'h5555_AAAA}});

    $display("memories: read data holds while idle");
    repeat (3) @(negedge clk);
    expect_word({8{32'h5555_AAAA}});

    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

endmodule
