// Gradient row driver

module emc_tb_grad_driver
  import emc_pkg::*;
  import emc_ref_model::*;
  import emc_tb_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,
  output logic              grad_valid,
  input  logic              grad_ready,
  output logic [ROW_W-1:0]  grad_index,
  output logic [BEAT_W-1:0] grad_data,
  output logic              grad_last
);

  timeunit 1ns;
  timeprecision 1ps;

  random_stream stream;
  grad_item current;
  gradient_record record;
  int beat;
  int idle;
  bit taken;
  bit in_reset;

  initial begin
    stream = null;
    current = null;
    record = null;
    beat = 0;
    idle = 0;
    taken = 0;
    in_reset = 0;
    grad_valid = 0;
    grad_index = '0;
    grad_data = '0;
    grad_last = 0;
  end

  always @(negedge core_clk) begin
    if (stream == null) begin
      stream = new(seed, 2);
    end

    // a core reset drops the row in hand, so the next beat is a first beat
    if (!core_rst_n && !in_reset) begin
      current = null;
      taken = 0;
      beat = 0;
    end
    in_reset = !core_rst_n;

    // advance past a beat taken at the last edge
    if (taken) begin
      taken = 0;
      idle = 0;
      beat++;
      if (beat == ROW_BEATS) begin
        current = null;
        beat = 0;
      end
    end

    // start the next row once its dependency has been accepted
    if ((current == null) && (grad_queue.size() > 0)) begin
      if ((grad_queue[0].after_lookup < 0) || lookup_accept_edge.exists(grad_queue[0].after_lookup)) begin
        current = grad_queue.pop_front();
        beat = 0;
        idle = 0;
      end
    end
    grad_driver_busy = (current != null) || (grad_queue.size() > 0);
    grad_beat_index = beat;

    // offer the beat after its gap, with noise while idle
    grad_valid = 0;
    if (current != null) begin
      if (idle < current.gap[beat]) begin
        idle++;
      end else begin
        grad_valid = 1;
      end
    end
    if (grad_valid) begin
      grad_index = current.beat_rows[beat];
      grad_data = current.data[256*beat +: 256];
      grad_last = current.last_bits[beat];
    end else begin
      grad_index = 31'(stream.next());
      grad_data = {8{stream.next()}};
      grad_last = stream.chance(50);
    end

    // the transfer at the coming edge; one in reset is discarded
    taken = grad_valid && (grad_ready === 1'b1);
    if (taken && core_rst_n) begin
      if (beat == 0) begin
        record = model.accept_gradient(current.row, core_edge + 1);
        grad_accept_edge[current.id] = core_edge + 1;
        grad_rows_accepted++;
        touched[current.row] = 1;
        grad_row_edges.push_back(core_edge + 1);
      end
      if (beat == ROW_BEATS - 1) begin
        model.complete_gradient(record, current.data);
      end
    end
  end

endmodule
