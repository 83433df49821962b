// Obidos-EMC top level

module emc_top
  import emc_pkg::*;
(
  // clocks and resets
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,

  // scan
  input  logic                      scan_en,
  input  logic [TOP_CHAINS-1:0]     scan_in,
  output logic [TOP_CHAINS-1:0]     scan_out,

  // lookup requests
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [ROW_W-1:0]          req_index,
  input  logic [REQ_TAG_W-1:0]      req_tag,

  // gradient rows
  input  logic                      grad_valid,
  output logic                      grad_ready,
  input  logic [ROW_W-1:0]          grad_index,
  input  logic [BEAT_W-1:0]         grad_data,
  input  logic                      grad_last,

  // lookup responses
  output logic                      rsp_valid,
  input  logic                      rsp_ready,
  output logic [BEAT_W-1:0]         rsp_data,
  output logic [REQ_TAG_W-1:0]      rsp_tag,
  output logic                      rsp_last,

  // AXI4 write address
  output logic                      axi_awvalid,
  input  logic                      axi_awready,
  output logic [AXI_ID_W-1:0]       axi_awid,
  output logic [AXI_ADDR_W-1:0]     axi_awaddr,
  output logic [7:0]                axi_awlen,
  output logic [2:0]                axi_awsize,
  output logic [1:0]                axi_awburst,

  // AXI4 write data
  output logic                      axi_wvalid,
  input  logic                      axi_wready,
  output logic [BEAT_W-1:0]         axi_wdata,
  output logic                      axi_wlast,

  // AXI4 write response
  input  logic                      axi_bvalid,
  output logic                      axi_bready,
  input  logic [AXI_ID_W-1:0]       axi_bid,
  input  logic [1:0]                axi_bresp,

  // AXI4 read address
  output logic                      axi_arvalid,
  input  logic                      axi_arready,
  output logic [AXI_ID_W-1:0]       axi_arid,
  output logic [AXI_ADDR_W-1:0]     axi_araddr,
  output logic [7:0]                axi_arlen,
  output logic [2:0]                axi_arsize,
  output logic [1:0]                axi_arburst,

  // AXI4 read data
  input  logic                      axi_rvalid,
  output logic                      axi_rready,
  input  logic [AXI_ID_W-1:0]       axi_rid,
  input  logic [BEAT_W-1:0]         axi_rdata,
  input  logic [1:0]                axi_rresp,
  input  logic                      axi_rlast,

  // register ring
  input  logic                      ring_in_valid,
  input  logic [RING_FRAME_W-1:0]   ring_in_frame,
  output logic                      ring_out_valid,
  output logic [RING_FRAME_W-1:0]   ring_out_frame
);

endmodule
