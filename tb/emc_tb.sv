// Obidos-EMC top-level testbench

module emc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import emc_pkg::*;
  import emc_ref_model::*;
  import emc_tb_pkg::*;

  real ring_phase_ns;

  // clocks and resets
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;

  // scan
  logic [TOP_CHAINS-1:0] scan_out;

  // lookup requests
  logic                 req_valid;
  logic                 req_ready;
  logic [ROW_W-1:0]     req_index;
  logic [REQ_TAG_W-1:0] req_tag;

  // gradient rows
  logic              grad_valid;
  logic              grad_ready;
  logic [ROW_W-1:0]  grad_index;
  logic [BEAT_W-1:0] grad_data;
  logic              grad_last;

  // lookup responses
  logic                 rsp_valid;
  logic                 rsp_ready;
  logic [BEAT_W-1:0]    rsp_data;
  logic [REQ_TAG_W-1:0] rsp_tag;
  logic                 rsp_last;

  // AXI4
  logic                  axi_awvalid;
  logic                  axi_awready;
  logic [AXI_ID_W-1:0]   axi_awid;
  logic [AXI_ADDR_W-1:0] axi_awaddr;
  logic [7:0]            axi_awlen;
  logic [2:0]            axi_awsize;
  logic [1:0]            axi_awburst;
  logic                  axi_wvalid;
  logic                  axi_wready;
  logic [BEAT_W-1:0]     axi_wdata;
  logic                  axi_wlast;
  logic                  axi_bvalid;
  logic                  axi_bready;
  logic [AXI_ID_W-1:0]   axi_bid;
  logic [1:0]            axi_bresp;
  logic                  axi_arvalid;
  logic                  axi_arready;
  logic [AXI_ID_W-1:0]   axi_arid;
  logic [AXI_ADDR_W-1:0] axi_araddr;
  logic [7:0]            axi_arlen;
  logic [2:0]            axi_arsize;
  logic [1:0]            axi_arburst;
  logic                  axi_rvalid;
  logic                  axi_rready;
  logic [AXI_ID_W-1:0]   axi_rid;
  logic [BEAT_W-1:0]     axi_rdata;
  logic [1:0]            axi_rresp;
  logic                  axi_rlast;

  // register ring
  logic                    ring_in_valid;
  logic [RING_FRAME_W-1:0] ring_in_frame;
  logic                    ring_out_valid;
  logic [RING_FRAME_W-1:0] ring_out_frame;

  // Read the run's settings and build the reference model before the
  // first clock edge
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns)) begin
      ring_period_ns = 10.0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end

    // keep the ring edges clear of the core edges
    ring_phase_ns = period_ns * (0.27 + 0.01 * real'(seed % 13));
    memory = new();
    coefficients = new();
    model = new(memory, coefficients);
    core_clk = 0;
    ring_clk = 0;
    fork
      forever begin
        #(period_ns / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(ring_phase_ns);
        forever begin
          #(ring_period_ns / 2.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none
  end

  always @(posedge core_clk) begin
    core_edge++;
    ->core_tick;
  end

  always @(posedge ring_clk) begin
    ring_edge++;
    ->ring_tick;
  end

  emc_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_index      (req_index),
    .req_tag        (req_tag),
    .grad_valid     (grad_valid),
    .grad_ready     (grad_ready),
    .grad_index     (grad_index),
    .grad_data      (grad_data),
    .grad_last      (grad_last),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .rsp_tag        (rsp_tag),
    .rsp_last       (rsp_last),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_frame  (ring_in_frame),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame)
  );

  emc_tb_req_driver u_req (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_index  (req_index),
    .req_tag    (req_tag)
  );

  emc_tb_grad_driver u_grad (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .grad_valid (grad_valid),
    .grad_ready (grad_ready),
    .grad_index (grad_index),
    .grad_data  (grad_data),
    .grad_last  (grad_last)
  );

  emc_tb_rsp_monitor u_rsp (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_data   (rsp_data),
    .rsp_tag    (rsp_tag),
    .rsp_last   (rsp_last)
  );

  emc_tb_axi_memory u_memory (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  emc_tb_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_rst_n     (core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_frame  (ring_in_frame),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame)
  );

  emc_tb_port_check u_ports (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .req_ready      (req_ready),
    .grad_ready     (grad_ready),
    .rsp_valid      (rsp_valid),
    .axi_awvalid    (axi_awvalid),
    .axi_wvalid     (axi_wvalid),
    .axi_arvalid    (axi_arvalid),
    .axi_bready     (axi_bready),
    .axi_rready     (axi_rready),
    .ring_out_valid (ring_out_valid)
  );

  emc_tb_tests u_tests (
    .core_rst_n (core_rst_n),
    .ring_rst_n (ring_rst_n)
  );

endmodule
