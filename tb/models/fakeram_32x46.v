// 32 x 46 SRAM model

module fakeram_32x46 (
  output reg   [45:0]   rd_out,
  input        [4:0]    addr_in,
  input                 we_in,
  input        [45:0]   wd_in,
  input                 clk,
  input                 ce_in
);

  reg [45:0] mem [0:31];

  // write replaces the word, read is registered
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
