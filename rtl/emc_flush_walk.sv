// Flush walker

module emc_flush_walk
  import emc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    flush_start,
  input  logic                    queue_empty,
  input  logic                    engine_idle,
  output logic                    flush_done,

  // line state
  output logic [6:0]              probe_line,
  input  logic                    probe_dirty,
  input  logic                    probe_pending,
  output logic                    on_line,

  // tag of the line to write back
  output logic                    tag_request,
  output logic [SET_W-1:0]        tag_set,
  input  logic                    tag_grant,
  input  logic [TAG_W-1:0]        tag_data [WAYS],

  // write-back of the line
  output logic                    write_valid,
  output logic [BANK_ROW_W-1:0]   write_row,
  input  logic                    write_done,

  output logic                    step_done
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    PROBE,
    CONFIRM,
    TAG,
    TAG_DATA,
    WRITE,
    FINISH
  } state_t;

  state_t     state;
  logic [6:0] line;
  logic       dirty_line;
  logic       last_line;

  assign probe_line = line;
  assign dirty_line = probe_dirty && !probe_pending;
  assign last_line = line == 7'd127;

  // a line is held from the cycle after its first probe, so the probe is
  // repeated once the hold is visible to the tag pipeline
  assign on_line = state == CONFIRM || state == TAG || state == TAG_DATA || state == WRITE;

  assign tag_request = state == TAG;
  assign tag_set = line[6:2];
  assign write_valid = state == WRITE;
  assign step_done = state == WRITE && write_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      line <= '0;
      flush_done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (flush_start) begin
            state <= DRAIN;
            flush_done <= 1'b0;
          end
        end
        DRAIN: begin
          line <= '0;
          if (queue_empty)
            state <= PROBE;
        end
        PROBE: begin
          if (dirty_line) begin
            state <= CONFIRM;
          end else begin
            line <= line + 7'd1;
            if (last_line)
              state <= FINISH;
          end
        end
        CONFIRM: begin
          if (dirty_line) begin
            state <= TAG;
          end else begin
            line <= line + 7'd1;
            state <= last_line ? FINISH : PROBE;
          end
        end
        TAG: begin
          if (tag_grant)
            state <= TAG_DATA;
        end
        TAG_DATA: begin
          state <= WRITE;
        end
        WRITE: begin
          if (write_done) begin
            line <= line + 7'd1;
            state <= last_line ? FINISH : PROBE;
          end
        end
        default: begin
          if (engine_idle) begin
            state <= IDLE;
            flush_done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk)
    if (state == TAG_DATA)
      write_row <= {tag_data[line[1:0]], line[6:2]};

endmodule
