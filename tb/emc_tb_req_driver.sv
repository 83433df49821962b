// Lookup request driver

module emc_tb_req_driver
  import emc_pkg::*;
  import emc_ref_model::*;
  import emc_tb_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  output logic                 req_valid,
  input  logic                 req_ready,
  output logic [ROW_W-1:0]     req_index,
  output logic [REQ_TAG_W-1:0] req_tag
);

  timeunit 1ns;
  timeprecision 1ps;

  random_stream stream;
  lookup_item current;
  int tag;
  bit taken;
  bit in_reset;
  int idle;

  initial begin
    stream = null;
    current = null;
    tag = 0;
    taken = 0;
    in_reset = 0;
    idle = 0;
    req_valid = 0;
    req_index = '0;
    req_tag = '0;
  end

  // Take a free tag, starting from a random one
  function automatic int free_tag();
    int start;
    start = stream.range(0, 255);
    for (int i = 0; i < 256; i++) begin
      if (!tag_busy[(start + i) % 256]) begin
        return (start + i) % 256;
      end
    end
    return -1;
  endfunction

  always @(negedge core_clk) begin
    if (stream == null) begin
      stream = new(seed, 1);
    end

    // drop the lookup in hand when a core reset starts
    if (!core_rst_n && !in_reset) begin
      current = null;
      taken = 0;
    end
    in_reset = !core_rst_n;

    // retire a lookup taken at the last edge
    if (taken) begin
      current = null;
      taken = 0;
      idle = 0;
    end

    // pick the next lookup once its gap and its dependency have passed
    if ((current == null) && (lookup_queue.size() > 0)) begin
      if (idle < lookup_queue[0].gap) begin
        idle++;
      end else if ((lookup_queue[0].after_grad < 0) || grad_accept_edge.exists(lookup_queue[0].after_grad)) begin
        tag = free_tag();
        if (tag >= 0) begin
          current = lookup_queue.pop_front();
          tag_busy[tag] = 1;
          lookup_tag[current.id] = tag;
        end
      end
    end
    req_driver_busy = (current != null) || (lookup_queue.size() > 0);

    // drive the link, with noise while idle
    req_valid = (current != null);
    if (current != null) begin
      req_index = current.row;
      req_tag = 8'(tag);
    end else begin
      req_index = 31'(stream.next());
      req_tag = 8'(stream.next());
    end

    // the transfer at the coming edge; one in reset is discarded
    taken = req_valid && (req_ready === 1'b1);
    if (taken && core_rst_n) begin
      lookup_accept_edge[current.id] = core_edge + 1;
      tag_item[tag] = current.id;
      tag_accept_edge[tag] = core_edge + 1;
      tag_first_beat_edge[tag] = -1;
      model.accept_lookup(tag, current.row, core_edge + 1);
      lookups_accepted++;
      if (!touched.exists(current.row)) begin
        certain_misses++;
        touched[current.row] = 1;
      end
    end else if (taken) begin
      tag_busy[tag] = 0;
    end
  end

endmodule
