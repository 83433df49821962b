// Lookup response monitor

module emc_tb_rsp_monitor
  import emc_pkg::*;
  import emc_ref_model::*;
  import emc_tb_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 rsp_valid,
  output logic                 rsp_ready,
  input  logic [BEAT_W-1:0]    rsp_data,
  input  logic [REQ_TAG_W-1:0] rsp_tag,
  input  logic                 rsp_last
);

  timeunit 1ns;
  timeprecision 1ps;

  random_stream stream;
  row_t weights;
  int beats;
  int tag;
  bit waiting;
  logic [REQ_TAG_W-1:0] waiting_tag;
  logic waiting_last;
  int burst_count;
  string message;

  initial begin
    stream = null;
    weights = '0;
    beats = 0;
    tag = 0;
    waiting = 0;
    waiting_tag = '0;
    waiting_last = 0;
    burst_count = 0;
    rsp_ready = 1;
  end

  // Choose rsp_ready, which may depend on rsp_valid
  function automatic logic ready_now(logic valid);
    case (rsp_mode)
      RSP_RANDOM: return stream.chance(rsp_ready_percent);
      RSP_HOLD: return 0;
      RSP_AFTER_VALID: return valid && stream.chance(rsp_ready_percent);
      RSP_BURSTS: begin
        burst_count = (burst_count + 1) % 12;
        return burst_count < 5;
      end
      default: return 1;
    endcase
  endfunction

  always @(negedge core_clk) begin
    if (stream == null) begin
      stream = new(seed, 3);
    end

    // in reset, offer ready so that any beat would be seen
    if (!core_rst_n) begin
      rsp_ready = 1;
      beats = 0;
      waiting = 0;
    end else begin
      rsp_ready = ready_now(rsp_valid === 1'b1);

      // a response, once offered, stays valid to its fourth beat
      if ((waiting || (beats > 0)) && (rsp_valid !== 1'b1)) begin
        fail($sformatf("rsp_valid fell in the middle of the response with tag %0d after %0d beats",
                       waiting ? waiting_tag : 8'(tag), beats));
        beats = 0;
      end else if (waiting && ((rsp_tag !== waiting_tag) || (rsp_last !== waiting_last))) begin
        fail($sformatf("beat %0d of the response with tag %0d changed its tag or last while offered",
                       beats, waiting_tag));
      end
      waiting = 0;

      if (rsp_valid === 1'b1) begin
        if ((beats > 0) && (rsp_tag !== 8'(tag))) begin
          fail($sformatf("response with tag %0d interrupted by tag %0d at beat %0d", tag, rsp_tag, beats));
        end
        if (rsp_last !== (beats == ROW_BEATS - 1)) begin
          fail($sformatf("rsp_last is %b on beat %0d of the response with tag %0d", rsp_last, beats, rsp_tag));
        end
        waiting = !rsp_ready;
        waiting_tag = rsp_tag;
        waiting_last = rsp_last;

        // the beat taken at the coming edge
        if (rsp_ready) begin
          if (beats == 0) begin
            tag = int'(rsp_tag);
            if (tag_busy[tag] && (tag_first_beat_edge[tag] < 0)) begin
              tag_first_beat_edge[tag] = core_edge + 1;
            end
          end
          weights[256*beats +: 256] = rsp_data;
          beats++;
          if (beats == ROW_BEATS) begin
            message = model.check_response(tag, weights);
            if (message != "") begin
              fail(message);
            end
            tag_busy[tag] = 0;
            responses_done++;
            response_edges.push_back(core_edge + 1);
            response_waits.push_back(tag_first_beat_edge[tag] - tag_accept_edge[tag]);
            beats = 0;
          end
        end
      end
    end
  end

endmodule
