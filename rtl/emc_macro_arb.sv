// Weight and momentum macros

module emc_macro_arb
  import emc_pkg::*;
#(
  parameter int LANES_P = LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // lanes, which always win their macros
  input  logic [LANES_P-1:0]    lane_read,
  input  logic [1:0]            lane_read_index [LANES_P],
  input  logic [7:0]            lane_read_address [LANES_P],
  input  logic [LANES_P-1:0]    lane_write,
  input  logic [1:0]            lane_write_index [LANES_P],
  input  logic [7:0]            lane_write_address [LANES_P],
  input  logic [WORD_W-1:0]     lane_weight [LANES_P],
  input  logic [WORD_W-1:0]     lane_momentum [LANES_P],

  // fill beats, next in line
  input  logic                  fill_request,
  input  logic                  fill_momentum,
  input  logic                  fill_pair,
  input  logic [7:0]            fill_address,
  input  logic [BEAT_W-1:0]     fill_data,
  output logic                  fill_grant,

  // lookups, which read all four weight macros
  input  logic                  lookup_request,
  input  logic [7:0]            lookup_address,
  output logic                  lookup_grant,

  // write-back reads, last
  input  logic                  read_request,
  input  logic                  read_momentum,
  input  logic                  read_pair,
  input  logic [7:0]            read_address,
  output logic                  read_grant,

  output logic [WORD_W-1:0]     weight_data [4],
  output logic [WORD_W-1:0]     momentum_data [4]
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

  logic [3:0]         lane_use;
  logic [LANES_P-1:0] lane_reads [4];
  logic [LANES_P-1:0] lane_writes [4];
  logic [3:0]         fill_on;
  logic [3:0]         read_on;

  // which macro indices the lanes hold this cycle
  always_comb begin
    lane_use = '0;
    for (int k = 0; k < 4; k++) begin
      lane_reads[k] = '0;
      lane_writes[k] = '0;
      for (int l = 0; l < LANES_P; l++) begin
        if (lane_read[l] && lane_read_index[l] == 2'(k))
          lane_reads[k][l] = 1'b1;
        if (lane_write[l] && lane_write_index[l] == 2'(k))
          lane_writes[k][l] = 1'b1;
      end
      lane_use[k] = lane_reads[k] != '0 || lane_writes[k] != '0;
    end
  end

  // grants in priority order
  always_comb begin
    fill_grant = fill_request && !lane_use[{fill_pair, 1'b0}] && !lane_use[{fill_pair, 1'b1}];
    lookup_grant = lookup_request && lane_use == '0 && !(fill_grant && !fill_momentum);
    read_grant = read_request && !lane_use[{read_pair, 1'b0}] && !lane_use[{read_pair, 1'b1}]
                 && !(fill_grant && fill_momentum == read_momentum && fill_pair == read_pair)
                 && !(lookup_grant && !read_momentum);
  end

  for (genvar k = 0; k < 4; k++) begin : g_macro
    logic              weight_enable;
    logic              weight_write;
    logic [7:0]        weight_address;
    logic [WORD_W-1:0] weight_write_data;
    logic              momentum_enable;
    logic              momentum_write;
    logic [7:0]        momentum_address;
    logic [WORD_W-1:0] momentum_write_data;

    assign fill_on[k] = fill_grant && fill_pair == 1'(k / 2);
    assign read_on[k] = read_grant && read_pair == 1'(k / 2);

    // drive each macro from the user that holds it
    always_comb begin
      weight_enable = 1'b0;
      weight_write = 1'b0;
      weight_address = read_address;
      weight_write_data = fill_data[(k % 2) * WORD_W +: WORD_W];
      momentum_enable = 1'b0;
      momentum_write = 1'b0;
      momentum_address = read_address;
      momentum_write_data = fill_data[(k % 2) * WORD_W +: WORD_W];
      if (lane_use[k]) begin
        weight_enable = 1'b1;
        momentum_enable = 1'b1;
        for (int l = 0; l < LANES_P; l++) begin
          if (lane_reads[k][l]) begin
            weight_address = lane_read_address[l];
            momentum_address = lane_read_address[l];
          end
          if (lane_writes[k][l]) begin
            weight_write = 1'b1;
            weight_address = lane_write_address[l];
            weight_write_data = lane_weight[l];
            momentum_write = 1'b1;
            momentum_address = lane_write_address[l];
            momentum_write_data = lane_momentum[l];
          end
        end
      end else begin
        if (fill_on[k] && !fill_momentum) begin
          weight_enable = 1'b1;
          weight_write = 1'b1;
          weight_address = fill_address;
        end else if (lookup_grant) begin
          weight_enable = 1'b1;
          weight_address = lookup_address;
        end else if (read_on[k] && !read_momentum) begin
          weight_enable = 1'b1;
        end
        if (fill_on[k] && fill_momentum) begin
          momentum_enable = 1'b1;
          momentum_write = 1'b1;
          momentum_address = fill_address;
        end else if (read_on[k] && read_momentum) begin
          momentum_enable = 1'b1;
        end
      end
    end

    emc_sram_256x128 u_weight (
      .clk        (clk),
      .enable     (weight_enable),
      .write      (weight_write),
      .address    (weight_address),
      .write_data (weight_write_data),
      .read_data  (weight_data[k])
    );

    emc_sram_256x128 u_momentum (
      .clk        (clk),
      .enable     (momentum_enable),
      .write      (momentum_write),
      .address    (momentum_address),
      .write_data (momentum_write_data),
      .read_data  (momentum_data[k])
    );
  end

  // two lane operations never share a macro
  for (genvar k = 0; k < 4; k++) begin : g_check
    one_lane_operation: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $countones({lane_reads[k], lane_writes[k]}) <= 1);
  end

endmodule
