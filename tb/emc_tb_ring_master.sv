// Register ring master

module emc_tb_ring_master
  import emc_pkg::*;
  import emc_ref_model::*;
  import emc_tb_pkg::*;
(
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    core_rst_n,
  output logic                    ring_in_valid,
  output logic [RING_FRAME_W-1:0] ring_in_frame,
  input  logic                    ring_out_valid,
  input  logic [RING_FRAME_W-1:0] ring_out_frame
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FREE_CYCLES_LIMIT = 40;

  // The ports close at the third edge of a ring reset and the node's own
  // reset follows at least one edge later, so frames from the sixth edge on
  // meet a node in reset.
  localparam longint RESET_FRAME_EDGE = 5;

  random_stream stream;

  // The frames offered at the last two edges. The node registers a frame
  // at its input and again at its output, so what leaves after edge t is
  // the frame taken at edge t-1.
  bit offered_valid[2];
  logic [RING_FRAME_W-1:0] offered_frame[2];
  ring_request offered_request[2];
  bit last_valid;
  logic [RING_FRAME_W-1:0] last_frame;
  ring_request last_request;

  // the access that the node took
  logic [RING_FRAME_W-1:0] node_frame;
  ring_request node_request;
  int free_cycles;
  bit core_reset_during;

  // the bench's own request in flight
  ring_request pending;

  bit in_reset;
  longint fall_edge;
  longint release_edge;

  initial begin
    stream = null;
    forget_offers();
    node_frame = '0;
    node_request = null;
    pending = null;
    free_cycles = 0;
    core_reset_during = 0;
    in_reset = 0;
    fall_edge = 0;
    release_edge = -1;
    ring_in_valid = 0;
    ring_in_frame = '0;
  end

  function automatic void forget_offers();
    foreach (offered_valid[i]) begin
      offered_valid[i] = 0;
      offered_frame[i] = '0;
      offered_request[i] = null;
    end
    last_valid = 0;
    last_frame = '0;
    last_request = null;
  endfunction

  function automatic void finish(ring_request request, logic [1:0] status, logic [31:0] data, bit at_once);
    if (request == null) begin
      return;
    end
    request.status = status;
    request.data = data;
    request.at_once = at_once;
    request.done = 1;
    request.done_time = $realtime;
    request.done_core_edge = core_edge;
    if (pending == request) begin
      pending = null;
    end
  endfunction

  function automatic void lose(ring_request request);
    if (request != null) begin
      if (!request.done) begin
        request.lost = 1;
        request.done = 1;
        request.done_time = $realtime;
      end
    end
    if (pending == request) begin
      pending = null;
    end
  endfunction

  function automatic logic [RING_FRAME_W-1:0] passing_frame();
    if (stream.chance(50)) begin
      return {7'(stream.range(1, 127)), 1'b0, 40'(stream.next()) ^ {8'(stream.next()), 32'd0}};
    end
    return {7'(stream.next()), 1'b1, 40'(stream.next()) ^ {8'(stream.next()), 32'd0}};
  endfunction

  // Check what the node sent for the frame offered two edges ago
  function automatic void check_output();
    logic [RING_FRAME_W-1:0] expected;
    logic [RING_FRAME_W-1:0] seen;
    logic [1:0] status;
    bit out_valid;
    out_valid = (ring_out_valid === 1'b1);
    seen = ring_out_frame;
    status = seen[38:37];

    if (last_valid && (last_frame[40] || (last_frame[47:41] != 0))) begin
      // passing frame
      expected = last_frame[40] ? last_frame : {last_frame[47:41] - 7'd1, last_frame[40:0]};
      if (!out_valid || (seen !== expected)) begin
        fail($sformatf("ring frame %h came out as %s%h, expected %h", last_frame, choose(out_valid, "", "no frame "),
                       seen, expected));
      end else begin
        ring_passed++;
        finish(last_request, STATUS_DONE, seen[31:0], 1);
      end
    end else if (last_valid) begin
      // request for this node, answered at once or taken
      if (out_valid) begin
        expected = {7'd0, 1'b1, last_frame[39], status, last_frame[36:0]};
        if (!last_frame[39]) begin
          expected[31:0] = seen[31:0];
        end
        if ((seen !== expected) || (status == STATUS_DONE)) begin
          fail($sformatf("request %h answered at once as %h", last_frame, seen));
        end else if (ring_node_busy && (status != STATUS_REFUSED)) begin
          fail($sformatf("request %h to a busy node answered with status %b, expected 10", last_frame, status));
        end
        finish(last_request, status, seen[31:0], 1);
      end else if (ring_node_busy) begin
        fail($sformatf("request %h to a busy node was not refused at once", last_frame));
        lose(last_request);
      end else begin
        ring_node_busy = 1;
        node_frame = last_frame;
        node_request = last_request;
        free_cycles = 0;
        core_reset_during = !core_rst_n;
      end
    end else if (out_valid) begin
      // the node's own response, only in a cycle with nothing to pass
      if (!ring_node_busy) begin
        fail($sformatf("ring frame %h came out with no access in flight", seen));
      end else begin
        expected = {7'd0, 1'b1, node_frame[39], status, node_frame[36:0]};
        if (!node_frame[39]) begin
          expected[31:0] = seen[31:0];
        end
        // a command the core refuses comes back with status 10
        if ((seen !== expected) || !((status == STATUS_DONE) || (core_reset_during && (status == STATUS_NOT_READY))
                                     || (node_frame[39] && (node_frame[36:32] == REG_COMMAND)
                                         && (status == STATUS_REFUSED)))) begin
          fail($sformatf("response %h to request %h", seen, node_frame));
        end
        if (free_cycles > 0) begin
          ring_held_responses++;
        end
        finish(node_request, status, seen[31:0], 0);
        node_request = null;
        ring_node_busy = 0;
      end
    end else if (ring_node_busy) begin
      free_cycles++;
      if (free_cycles > FREE_CYCLES_LIMIT) begin
        fail($sformatf("no response to request %h after %0d free ring cycles", node_frame, free_cycles));
        lose(node_request);
        node_request = null;
        ring_node_busy = 0;
      end
    end
    if (!core_rst_n) begin
      core_reset_during = 1;
    end
  endfunction

  always @(negedge ring_clk) begin
    bit offer;
    logic [RING_FRAME_W-1:0] offered;
    ring_request request;

    if (stream == null) begin
      stream = new(seed, 5);
    end

    // ring reset: the node drops its frame and access
    if (!ring_rst_n) begin
      if (!in_reset) begin
        lose(node_request);
        lose(offered_request[0]);
        lose(offered_request[1]);
        lose(pending);
        node_request = null;
        ring_node_busy = 0;
        in_reset = 1;
        fall_edge = ring_edge + 1;
      end
      if ((ring_edge >= fall_edge + 1) && (ring_out_valid !== 1'b0)) begin
        fail("ring_out_valid is not 0 from the second ring edge of a ring reset");
      end
      forget_offers();
      ring_in_valid = 0;
      ring_in_frame = 48'(stream.next());

      // offer the run's frames once the node is surely in its reset
      if ((ring_reset_frames.size() > 0) && (ring_edge + 1 >= fall_edge + RESET_FRAME_EDGE)) begin
        ring_in_valid = 1;
        ring_in_frame = ring_reset_frames.pop_front();
        ring_reset_offered++;
      end
    end else begin
      if (in_reset) begin
        in_reset = 0;
        release_edge = ring_edge + 1;
      end

      // the node leaves reset at the second edge after release
      last_valid = offered_valid[1];
      last_frame = offered_frame[1];
      last_request = offered_request[1];
      if ((release_edge >= 0) && (ring_edge <= release_edge + 1)) begin
        if (ring_out_valid !== 1'b0) begin
          fail("ring_out_valid is not 0 before the node has left its reset");
        end
      end else begin
        check_output();
      end

      // offer the next frame: the bench's own request first
      offer = 0;
      offered = 48'(stream.next());
      request = null;
      if ((release_edge < 0) || (ring_edge >= release_edge + 1)) begin
        if ((ring_queue.size() > 0) && ((pending == null) || ring_queue[0].to_busy_node)
            && (!ring_node_busy || ring_queue[0].to_busy_node || (ring_queue[0].request[47:41] != 0)
                || ring_queue[0].request[40])) begin
          request = ring_queue.pop_front();
          request.sent = 1;
          request.sent_edge = ring_edge + 1;
          request.sent_core_edge = core_edge;
          request.sent_time = $realtime;
          offer = 1;
          offered = request.request;
          if (!request.to_busy_node) begin
            pending = request;
          end
        end else if (stream.chance(ring_pass_percent)) begin
          offer = 1;
          offered = passing_frame();
        end
      end
      offered_valid[1] = offered_valid[0];
      offered_frame[1] = offered_frame[0];
      offered_request[1] = offered_request[0];
      offered_valid[0] = offer;
      offered_frame[0] = offered;
      offered_request[0] = request;
      ring_in_valid = offer;
      ring_in_frame = offered;
    end
  end

endmodule
