// Fault shim around the top level

// It stands in the place of emc_top, so that each check of the bench can be
// seen to fail. The real top is compiled under the name emc_top_real, and
// +fault=N picks the fault.
module emc_top
  import emc_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    scan_en,
  input  logic [TOP_CHAINS-1:0]   scan_in,
  output logic [TOP_CHAINS-1:0]   scan_out,
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [ROW_W-1:0]        req_index,
  input  logic [REQ_TAG_W-1:0]    req_tag,
  input  logic                    grad_valid,
  output logic                    grad_ready,
  input  logic [ROW_W-1:0]        grad_index,
  input  logic [BEAT_W-1:0]       grad_data,
  input  logic                    grad_last,
  output logic                    rsp_valid,
  input  logic                    rsp_ready,
  output logic [BEAT_W-1:0]       rsp_data,
  output logic [REQ_TAG_W-1:0]    rsp_tag,
  output logic                    rsp_last,
  output logic                    axi_awvalid,
  input  logic                    axi_awready,
  output logic [AXI_ID_W-1:0]     axi_awid,
  output logic [AXI_ADDR_W-1:0]   axi_awaddr,
  output logic [7:0]              axi_awlen,
  output logic [2:0]              axi_awsize,
  output logic [1:0]              axi_awburst,
  output logic                    axi_wvalid,
  input  logic                    axi_wready,
  output logic [BEAT_W-1:0]       axi_wdata,
  output logic                    axi_wlast,
  input  logic                    axi_bvalid,
  output logic                    axi_bready,
  input  logic [AXI_ID_W-1:0]     axi_bid,
  input  logic [1:0]              axi_bresp,
  output logic                    axi_arvalid,
  input  logic                    axi_arready,
  output logic [AXI_ID_W-1:0]     axi_arid,
  output logic [AXI_ADDR_W-1:0]   axi_araddr,
  output logic [7:0]              axi_arlen,
  output logic [2:0]              axi_arsize,
  output logic [1:0]              axi_arburst,
  input  logic                    axi_rvalid,
  output logic                    axi_rready,
  input  logic [AXI_ID_W-1:0]     axi_rid,
  input  logic [BEAT_W-1:0]       axi_rdata,
  input  logic [1:0]              axi_rresp,
  input  logic                    axi_rlast,
  input  logic                    ring_in_valid,
  input  logic [RING_FRAME_W-1:0] ring_in_frame,
  output logic                    ring_out_valid,
  output logic [RING_FRAME_W-1:0] ring_out_frame
);

  timeunit 1ns;
  timeprecision 1ps;

  int fault;

  initial begin
    if (!$value$plusargs("fault=%d", fault)) begin
      fault = 0;
    end
  end

  // the real top's side of every modified signal
  logic                    d_req_ready;
  logic                    d_grad_valid;
  logic                    d_grad_ready;
  logic [ROW_W-1:0]        d_grad_index;
  logic [BEAT_W-1:0]       d_grad_data;
  logic                    d_grad_last;
  logic                    d_rsp_valid;
  logic                    d_rsp_ready;
  logic [BEAT_W-1:0]       d_rsp_data;
  logic [REQ_TAG_W-1:0]    d_rsp_tag;
  logic                    d_rsp_last;
  logic                    d_awvalid;
  logic                    d_awready;
  logic [AXI_ID_W-1:0]     d_awid;
  logic [AXI_ADDR_W-1:0]   d_awaddr;
  logic                    d_wvalid;
  logic                    d_wready;
  logic [BEAT_W-1:0]       d_wdata;
  logic                    d_wlast;
  logic                    d_bvalid;
  logic                    d_bready;
  logic [AXI_ID_W-1:0]     d_bid;
  logic [1:0]              d_bresp;
  logic [AXI_ADDR_W-1:0]   d_araddr;
  logic [1:0]              d_rresp;
  logic                    d_rready;
  logic                    d_ring_out_valid;
  logic [RING_FRAME_W-1:0] d_ring_out_frame;

  emc_top_real u_real (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_ready      (d_req_ready),
    .req_index      (req_index),
    .req_tag        (req_tag),
    .grad_valid     (d_grad_valid),
    .grad_ready     (d_grad_ready),
    .grad_index     (d_grad_index),
    .grad_data      (d_grad_data),
    .grad_last      (d_grad_last),
    .rsp_valid      (d_rsp_valid),
    .rsp_ready      (d_rsp_ready),
    .rsp_data       (d_rsp_data),
    .rsp_tag        (d_rsp_tag),
    .rsp_last       (d_rsp_last),
    .axi_awvalid    (d_awvalid),
    .axi_awready    (d_awready),
    .axi_awid       (d_awid),
    .axi_awaddr     (d_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (d_wvalid),
    .axi_wready     (d_wready),
    .axi_wdata      (d_wdata),
    .axi_wlast      (d_wlast),
    .axi_bvalid     (d_bvalid),
    .axi_bready     (d_bready),
    .axi_bid        (d_bid),
    .axi_bresp      (d_bresp),
    .axi_arvalid    (d_arvalid),
    .axi_arready    (d_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (d_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (d_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (d_rresp),
    .axi_rlast      (axi_rlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_frame  (ring_in_frame),
    .ring_out_valid (d_ring_out_valid),
    .ring_out_frame (d_ring_out_frame)
  );

  // counts and flags, all registered so that outputs move only at edges
  int responses;
  int beat;
  int offer_wait;
  bit stalled;
  int rsp_gap;
  bit in_reset;
  bit ring_in_reset;
  int since_release;
  int aw_bursts;
  int w_beats;
  int ring_frames;
  int ring_cycle;
  logic [1:0] quarter;
  bit delayed_ready;

  always @(posedge core_clk) begin
    if (d_rsp_valid && d_rsp_ready) begin
      beat <= (beat + 1) % 4;
      if (beat == 3) begin
        responses <= responses + 1;
      end
    end
    offer_wait <= (d_rsp_valid && (beat == 0) && !d_rsp_ready) ? offer_wait + 1 : 0;
    stalled <= d_rsp_valid && !d_rsp_ready;
    if (d_rsp_valid && d_rsp_ready && (beat == 3)) begin
      rsp_gap <= 0;
    end else if (rsp_gap < 8) begin
      rsp_gap <= rsp_gap + 1;
    end
    in_reset <= !core_rst_n;
    since_release <= !core_rst_n ? 0 : since_release + 1;
    if (axi_awvalid && axi_awready) begin
      aw_bursts <= aw_bursts + 1;
    end
    if (axi_wvalid && axi_wready) begin
      w_beats <= w_beats + 1;
    end
    quarter <= quarter + 2'd1;
  end

  always @(posedge ring_clk) begin
    ring_in_reset <= !ring_rst_n;
    ring_cycle <= ring_cycle + 1;
    if (d_ring_out_valid && !d_ring_out_frame[40]) begin
      ring_frames <= ring_frames + 1;
    end
  end

  initial begin
    responses = 0;
    beat = 0;
    offer_wait = 0;
    stalled = 0;
    rsp_gap = 0;
    in_reset = 0;
    ring_in_reset = 0;
    since_release = 1000;
    aw_bursts = 0;
    w_beats = 0;
    ring_frames = 0;
    ring_cycle = 0;
    quarter = 0;
  end

  // a ready output and a ring valid that move after the edge
  logic late_ring_valid;

  always @(d_req_ready) begin
    delayed_ready <= #0.3 d_req_ready;
  end

  always @(d_ring_out_valid) begin
    late_ring_valid <= #2 d_ring_out_valid;
  end

  // lookup links
  always_comb begin
    req_ready = d_req_ready;
    if (fault == 4) begin
      req_ready = delayed_ready;
    end
    if ((fault == 5) && in_reset) begin
      req_ready = 1'b1;
    end
    if ((fault == 6) && (since_release < 40)) begin
      req_ready = 1'b0;
    end
  end

  // responses: fault 19 hides the first three cycles of each response,
  // fault 14 swallows the third response
  always_comb begin
    rsp_valid = d_rsp_valid;
    d_rsp_ready = rsp_ready;
    rsp_data = d_rsp_data;
    rsp_tag = d_rsp_tag;
    rsp_last = d_rsp_last;
    if ((fault == 19) && (beat == 0) && (offer_wait < 3)) begin
      rsp_valid = 1'b0;
      d_rsp_ready = 1'b0;
    end
    if ((fault == 14) && (responses == 2)) begin
      rsp_valid = 1'b0;
      d_rsp_ready = 1'b1;
    end
    if ((fault == 43) && (beat == 0) && (cycle > 800)) begin
      rsp_valid = 1'b0;
      d_rsp_ready = 1'b0;
    end
    if ((fault == 22) && (beat == 0) && (rsp_gap < 4)) begin
      rsp_valid = 1'b0;
      d_rsp_ready = 1'b0;
    end
    if ((fault == 1) && (responses == 4) && (beat == 2)) begin
      rsp_data[100] = !d_rsp_data[100];
    end
    if ((fault == 2) && (responses == 2) && (beat == 1)) begin
      rsp_valid = 1'b0;
      d_rsp_ready = 1'b0;
    end
    if ((fault == 3) && (beat == 2)) begin
      rsp_last = 1'b1;
    end
    if ((fault == 32) && (responses == 1)) begin
      rsp_tag = d_rsp_tag ^ 8'h80;
    end
    if ((fault == 23) && stalled && quarter[0]) begin
      rsp_tag = d_rsp_tag ^ 8'h01;
    end
  end

  // gradient link, delayed by a queue in fault 15
  logic [BEAT_W+ROW_W:0] grad_fifo[$];
  longint grad_time[$];
  longint cycle;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if ((fault == 15) && grad_valid && grad_ready) begin
      grad_fifo.push_back({grad_last, grad_index, grad_data});
      grad_time.push_back(cycle + 40);
    end
    if ((fault == 15) && d_grad_valid && d_grad_ready) begin
      void'(grad_fifo.pop_front());
      void'(grad_time.pop_front());
    end
    if (!core_rst_n) begin
      grad_fifo.delete();
      grad_time.delete();
    end
  end

  initial begin
    cycle = 0;
  end

  always_comb begin
    grad_ready = d_grad_ready;
    d_grad_valid = grad_valid;
    d_grad_index = grad_index;
    d_grad_data = grad_data;
    d_grad_last = grad_last;
    if ((fault == 18) && (quarter == 2'd0)) begin
      grad_ready = 1'b0;
      d_grad_valid = 1'b0;
    end
    if (fault == 15) begin
      grad_ready = core_rst_n && (grad_fifo.size() < 64);
      d_grad_valid = (grad_fifo.size() > 0) && (grad_time[0] <= cycle);
      {d_grad_last, d_grad_index, d_grad_data} = (grad_fifo.size() > 0) ? grad_fifo[0] : '0;
    end
  end

  // write address, held back from memory in fault 8
  logic [AXI_ID_W+AXI_ADDR_W-1:0] aw_fifo[$];
  longint aw_time[$];
  logic [AXI_ID_W-1:0] b_ids[$];
  int b_owed;

  always @(posedge core_clk) begin
    if ((fault == 8) && d_awvalid && d_awready) begin
      aw_fifo.push_back({d_awid, d_awaddr});
      aw_time.push_back(cycle + 300);
    end
    if ((fault == 8) && axi_awvalid && axi_awready) begin
      void'(aw_fifo.pop_front());
      void'(aw_time.pop_front());
    end

    // answer every write at its last beat, and swallow memory's answers
    if ((fault == 9) && d_awvalid && d_awready) begin
      b_ids.push_back(d_awid);
    end
    if ((fault == 9) && d_wvalid && d_wready && d_wlast) begin
      b_owed <= b_owed + 1;
    end
    if ((fault == 9) && d_bvalid && d_bready) begin
      void'(b_ids.pop_front());
      b_owed <= b_owed - 1 + ((d_wvalid && d_wready && d_wlast) ? 1 : 0);
    end
    if (!core_rst_n) begin
      aw_fifo.delete();
      aw_time.delete();
      b_ids.delete();
      b_owed <= 0;
    end
  end

  initial begin
    b_owed = 0;
  end

  bit aw_masked;

  bit ar_masked;
  bit w_stalled;
  logic d_arvalid;
  logic d_arready;

  always @(posedge core_clk) begin
    aw_masked <= (fault == 17) && d_awvalid && !axi_awready && !aw_masked;
    ar_masked <= (fault == 35) && d_arvalid && !axi_arready && !ar_masked;
    w_stalled <= d_wvalid && !axi_wready;
  end

  always_comb begin
    axi_awvalid = d_awvalid && !aw_masked;
    d_awready = axi_awready && !aw_masked;
    axi_awid = d_awid;
    axi_awaddr = d_awaddr;
    if (fault == 29) begin
      axi_awid = d_awid ^ 4'h8;
    end
    if ((fault == 30) && (aw_bursts == 0)) begin
      axi_awaddr[20] = !d_awaddr[20];
    end
    if (fault == 8) begin
      d_awready = core_rst_n && (aw_fifo.size() < 4);
      axi_awvalid = (aw_fifo.size() > 0) && (aw_time[0] <= cycle);
      {axi_awid, axi_awaddr} = (aw_fifo.size() > 0) ? aw_fifo[0] : '0;
    end
  end

  // write data and responses
  always_comb begin
    axi_wvalid = d_wvalid;
    d_wready = axi_wready;
    axi_wdata = d_wdata;
    axi_wlast = d_wlast;
    if ((fault == 12) && (w_beats == 12)) begin
      axi_wdata[7] = !d_wdata[7];
    end
    if ((fault == 36) && w_stalled) begin
      axi_wdata[9] = !d_wdata[9];
    end
    if ((fault == 28) && (w_beats % 8 == 6)) begin
      axi_wlast = 1'b1;
    end
    d_bvalid = axi_bvalid;
    axi_bready = d_bready;
    d_bid = axi_bid;
    d_bresp = axi_bresp;
    if (fault == 9) begin
      d_bvalid = (b_owed > 0) && (b_ids.size() > 0);
      d_bid = (b_ids.size() > 0) ? b_ids[0] : '0;
      d_bresp = 2'b00;
      axi_bready = core_rst_n;
    end
  end

  // read address and data
  always_comb begin
    axi_arvalid = d_arvalid && !ar_masked;
    d_arready = axi_arready && !ar_masked;
    axi_rready = d_rready;
    if ((fault == 25) && (aw_bursts == 2)) begin
      axi_rready = 1'b0;
    end
    axi_araddr = d_araddr;
    if ((fault == 7) && (aw_bursts > 0)) begin
      axi_araddr[3] = 1'b1;
    end
    d_rresp = axi_rresp;
    if (fault == 16) begin
      d_rresp = 2'b00;
    end
  end

  // ring
  always_comb begin
    ring_out_valid = d_ring_out_valid;
    ring_out_frame = d_ring_out_frame;
    if ((fault == 10) && (ring_frames == 20) && !d_ring_out_frame[40]) begin
      ring_out_frame[5] = !d_ring_out_frame[5];
    end
    if ((fault == 11) && ring_in_reset) begin
      ring_out_valid = 1'b1;
    end
    if ((fault == 13) && d_ring_out_frame[40] && (d_ring_out_frame[36:32] == 5'h04)) begin
      ring_out_frame[38:37] = 2'b00;
    end
    if ((fault == 20) && d_ring_out_frame[40] && !d_ring_out_frame[39] && (d_ring_out_frame[36:32] == 5'h08)) begin
      ring_out_frame[31:0] = d_ring_out_frame[31:0] + 32'd1;
    end
    if ((fault == 31) && d_ring_out_frame[40] && !d_ring_out_frame[39] && (d_ring_out_frame[36:32] == 5'h02)) begin
      ring_out_frame[0] = !d_ring_out_frame[0];
    end
    if ((fault == 21) && d_ring_out_frame[40] && !d_ring_out_frame[39] && (d_ring_out_frame[36:32] == 5'h05)) begin
      ring_out_frame[3] = 1'b0;
    end
    if ((fault == 24) && d_ring_out_frame[40] && (d_ring_out_frame[38:37] == 2'b10)) begin
      ring_out_valid = 1'b0;
    end
    if ((fault == 37) && d_ring_out_frame[40] && !d_ring_out_frame[39] && (d_ring_out_frame[36:32] == 5'h05)) begin
      ring_out_frame[2] = 1'b0;
    end
    if ((fault == 38) && d_ring_out_frame[40] && !d_ring_out_frame[39] && (d_ring_out_frame[36:32] == 5'h05)) begin
      ring_out_frame[2] = 1'b1;
    end
    if (fault == 39) begin
      ring_out_valid = late_ring_valid;
    end
    if ((fault == 26) && d_ring_out_frame[40] && !d_ring_out_frame[39] && (d_ring_out_frame[36:32] == 5'h05)) begin
      ring_out_frame[4] = !d_ring_out_frame[4];
    end
    if ((fault == 27) && !d_ring_out_valid && (ring_cycle == 200)) begin
      ring_out_valid = 1'b1;
      ring_out_frame = {7'd0, 1'b1, 40'h00_0000_0000};
    end
    if ((fault == 33) && d_ring_out_valid && d_ring_out_frame[40] && (d_ring_out_frame[47:41] == 7'd0)
        && (d_ring_out_frame[36:32] == 5'h03)) begin
      ring_out_frame[32] = 1'b0;
    end
    if ((fault == 34) && d_ring_out_frame[40] && !d_ring_out_frame[39] && (d_ring_out_frame[36:32] == 5'h09)) begin
      ring_out_frame[31:0] = d_ring_out_frame[31:0] + 32'd1000;
    end
  end

endmodule
