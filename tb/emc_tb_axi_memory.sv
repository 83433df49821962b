// AXI4 memory with port checks

module emc_tb_axi_memory
  import emc_pkg::*;
  import emc_ref_model::*;
  import emc_tb_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  // write address
  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [AXI_ID_W-1:0]   axi_awid,
  input  logic [AXI_ADDR_W-1:0] axi_awaddr,
  input  logic [7:0]            axi_awlen,
  input  logic [2:0]            axi_awsize,
  input  logic [1:0]            axi_awburst,

  // write data
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [BEAT_W-1:0]     axi_wdata,
  input  logic                  axi_wlast,

  // write response
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [AXI_ID_W-1:0]   axi_bid,
  output logic [1:0]            axi_bresp,

  // read address
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [AXI_ID_W-1:0]   axi_arid,
  input  logic [AXI_ADDR_W-1:0] axi_araddr,
  input  logic [7:0]            axi_arlen,
  input  logic [2:0]            axi_arsize,
  input  logic [1:0]            axi_arburst,

  // read data
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [AXI_ID_W-1:0]   axi_rid,
  output logic [BEAT_W-1:0]     axi_rdata,
  output logic [1:0]            axi_rresp,
  output logic                  axi_rlast
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  class write_burst;
    bit addressed;
    index_t row;
    logic [AXI_ID_W-1:0] id;
    longint aw_edge;
    longint first_w_edge;
    longint last_w_edge;
    int beats;
    line_t data;
    longint b_edge;
    logic [1:0] resp;
    bit committed;
    bit answered;
  endclass

  // A fetch's address, with the end of the bank's read before it. The bank
  // issues an AR only after the previous burst's last beat, so a write seen
  // at the port before that beat was issued before this AR.
  class fetch_record;
    longint cycle;
    longint previous_end;
    bit in_flush;
  endclass

  class read_burst;
    logic [AXI_ID_W-1:0] id;
    index_t row;
    line_t data;
    int next_beat;
    longint ready_edge;
    logic [1:0] resp;
  endclass

  random_stream stream;
  write_burst writes[$];
  int aw_next;
  int w_next;
  read_burst reads[16];
  longint last_ar_edge[index_t];
  longint victim_edge[int];
  fetch_record fetches[8][$];
  longint read_end[8];

  // handshakes computed for the coming edge
  bit aw_taken;
  bit w_taken;
  bit ar_taken;
  bit r_taken;
  bit b_taken;

  // what was offered to us and not yet taken
  bit aw_waiting;
  bit w_waiting;
  bit ar_waiting;
  logic [AXI_ID_W+AXI_ADDR_W+12:0] aw_fields;
  logic [BEAT_W:0] w_fields;
  logic [AXI_ID_W+AXI_ADDR_W+12:0] ar_fields;

  // what we offer
  read_burst r_burst;
  int r_last_id;
  write_burst b_burst;

  initial begin
    stream = null;
    aw_next = 0;
    w_next = 0;
    foreach (reads[i]) begin
      reads[i] = null;
    end
    foreach (read_end[b]) begin
      read_end[b] = -1;
    end
    r_burst = null;
    b_burst = null;
    r_last_id = -1;
    {aw_taken, w_taken, ar_taken, r_taken, b_taken} = '0;
    {aw_waiting, w_waiting, ar_waiting} = '0;
    aw_fields = '0;
    w_fields = '0;
    ar_fields = '0;
    {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} = '0;
    axi_bid = '0;
    axi_bresp = '0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 0;
  end

  function automatic string burst_fault(logic [AXI_ID_W-1:0] id, logic [AXI_ADDR_W-1:0] address,
                                        logic [7:0] length, logic [2:0] size, logic [1:0] burst);
    index_t row;
    row = address[AXI_ADDR_W-1:8];
    if (address[7:0] != 8'h00) begin
      return $sformatf("address %h is not a line address", address);
    end
    if (id != {1'b0, row[2:0]}) begin
      return $sformatf("ID %0d for row %h of bank %0d", id, row, row[2:0]);
    end
    if ((length != 8'(AXI_LEN)) || (size != 3'(AXI_SIZE)) || (burst != 2'(AXI_BURST_INCR))) begin
      return $sformatf("len %0d size %0d burst %0d for row %h", length, size, burst, row);
    end
    return "";
  endfunction

  // Drop every transfer in flight, as the controller's port does in reset
  function automatic void reset_port();
    oldest_open_write = -1;
    writes.delete();
    aw_next = 0;
    w_next = 0;
    foreach (reads[i]) begin
      reads[i] = null;
    end
    last_ar_edge.delete();
    victim_edge.delete();
    foreach (fetches[b]) begin
      fetches[b].delete();
      read_end[b] = -1;
    end
    r_burst = null;
    b_burst = null;
    r_last_id = -1;
    {aw_taken, w_taken, ar_taken, r_taken, b_taken} = '0;
    {aw_waiting, w_waiting, ar_waiting} = '0;
    {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} = '0;
    axi_rlast = 0;
  endfunction

  function automatic write_burst burst_at(int index);
    write_burst created;
    while (writes.size() <= index) begin
      created = new();
      created.addressed = 0;
      created.first_w_edge = -1;
      created.last_w_edge = -1;
      created.aw_edge = -1;
      created.beats = 0;
      created.committed = 0;
      created.answered = 0;
      writes.push_back(created);
    end
    return writes[index];
  endfunction

  // Write a burst that has its address and all its data
  function automatic void commit(write_burst burst, longint cycle);
    string message;
    longint first;
    if (!burst.addressed || (burst.beats != LINE_BEATS) || burst.committed) begin
      return;
    end
    message = model.check_writeback(burst.row, burst.data);
    if (message != "") begin
      fail(message);
    end

    // every fetch issued after this write must come after its AW and last beat
    first = (burst.first_w_edge < burst.aw_edge) ? burst.first_w_edge : burst.aw_edge;
    foreach (fetches[burst.id[2:0]][i]) begin
      if ((fetches[burst.id[2:0]][i].cycle <= cycle) && (fetches[burst.id[2:0]][i].previous_end > first)
          && !fetches[burst.id[2:0]][i].in_flush) begin
        fail($sformatf("bank %0d fetch at edge %0d passed the write-back of row %h, seen at the port from edge %0d and complete at edge %0d",
                       burst.id[2:0], fetches[burst.id[2:0]][i].cycle, burst.row, first, cycle));
      end
    end
    memory.write(burst.row, burst.data);
    burst.committed = 1;
    burst.b_edge = cycle + longint'(stream.range(write_latency_min, write_latency_max));
    burst.resp = stream.chance(b_error_percent) ? (stream.chance(50) ? RESP_SLVERR : RESP_DECERR) : 2'b00;
    victim_edge[int'(burst.id) * SETS + set_of(burst.row)] = cycle;
  endfunction

  always @(negedge core_clk) begin
    longint cycle;
    string message;
    write_burst burst;
    read_burst read;
    fetch_record fetch;
    int choices[$];
    int pick;
    index_t row;
    bit busy_id[16];

    if (stream == null) begin
      stream = new(seed, 4);
    end

    cycle = core_edge + 1;
    if (!core_rst_n) begin
      reset_port();
    end else begin
      // retire the R beat and B taken at the last edge
      if (r_taken) begin
        r_burst.next_beat++;
        r_burst.ready_edge = cycle + (stream.chance(r_gap_percent) ? longint'(stream.range(1, 3)) : 0);
        if (r_burst.next_beat == LINE_BEATS) begin
          read_end[r_burst.id[2:0]] = cycle - 1;
          if (r_burst.resp[1]) begin
            error_bursts++;
          end
          reads[r_burst.id] = null;
          reads_open--;
          bank_reads_open[r_burst.id[2:0]]--;
        end
        r_burst = null;
      end
      if (b_taken) begin
        b_burst.answered = 1;
        row_b_edge[b_burst.row] = cycle - 1;
        b_count++;
        writes_open--;
        if (b_burst.resp[1]) begin
          error_bursts++;
        end
        b_burst = null;
        while ((writes.size() > 0) && writes[0].answered && (aw_next > 0) && (w_next > 0)) begin
          void'(writes.pop_front());
          aw_next--;
          w_next--;
        end
      end
      r_taken = 0;
      b_taken = 0;
      oldest_open_write = -1;
      foreach (writes[i]) begin
        if (writes[i].addressed && !writes[i].answered && (oldest_open_write < 0)) begin
          oldest_open_write = writes[i].aw_edge;
        end
      end

      // a valid stays with its payload until the handshake
      if (aw_waiting && ((axi_awvalid !== 1'b1) || ({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst} !== aw_fields))) begin
        fail("axi_awvalid or its payload changed before the handshake");
      end
      if (w_waiting && ((axi_wvalid !== 1'b1) || ({axi_wlast, axi_wdata} !== w_fields))) begin
        fail("axi_wvalid or its payload changed before the handshake");
      end
      if (ar_waiting && ((axi_arvalid !== 1'b1) || ({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst} !== ar_fields))) begin
        fail("axi_arvalid or its payload changed before the handshake");
      end

      // readies, which may depend on the valids
      if (aw_after_w) begin
        axi_awready = (aw_next < writes.size()) && (writes[aw_next].beats == LINE_BEATS);
      end else begin
        axi_awready = (axi_awvalid === 1'b1) ? stream.chance(aw_ready_percent) : stream.chance(50);
      end
      axi_wready = (axi_wvalid === 1'b1) ? stream.chance(w_ready_percent) : stream.chance(50);
      axi_arready = (axi_arvalid === 1'b1) ? stream.chance(ar_ready_percent) : stream.chance(50);

      // write address
      aw_taken = (axi_awvalid === 1'b1) && axi_awready;
      aw_waiting = (axi_awvalid === 1'b1) && !axi_awready;
      aw_fields = {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst};
      if (aw_taken) begin
        message = burst_fault(axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst);
        if (message != "") begin
          fail({"write address: ", message});
        end
        burst = burst_at(aw_next);
        aw_next++;
        burst.addressed = 1;
        burst.row = axi_awaddr[AXI_ADDR_W-1:8];
        burst.id = axi_awid;
        burst.aw_edge = cycle;
        if ((burst.first_w_edge >= 0) && last_ar_edge.exists(burst.row) && (last_ar_edge[burst.row] >= burst.first_w_edge)) begin
          fail($sformatf("row %h was fetched at edge %0d while its write-back, whose data began at edge %0d, had no response",
                         burst.row, last_ar_edge[burst.row], burst.first_w_edge));
        end
        aw_count++;
        writes_open++;
        last_axi_edge = cycle;
        if (row_writebacks.exists(burst.row)) begin
          row_writebacks[burst.row]++;
        end else begin
          row_writebacks[burst.row] = 1;
        end
        commit(burst, cycle);
      end

      // write data
      w_taken = (axi_wvalid === 1'b1) && axi_wready;
      w_waiting = (axi_wvalid === 1'b1) && !axi_wready;
      w_fields = {axi_wlast, axi_wdata};
      if (w_taken) begin
        burst = burst_at(w_next);
        if (burst.beats == 0) begin
          burst.first_w_edge = cycle;
        end
        if (axi_wlast !== (burst.beats == LINE_BEATS - 1)) begin
          fail($sformatf("axi_wlast is %b on write beat %0d", axi_wlast, burst.beats));
        end
        burst.data[256*burst.beats +: 256] = axi_wdata;
        burst.beats++;
        last_axi_edge = cycle;
        if (burst.beats == LINE_BEATS) begin
          burst.last_w_edge = cycle;
          w_next++;
          commit(burst, cycle);
        end
      end

      // read address
      ar_taken = (axi_arvalid === 1'b1) && axi_arready;
      ar_waiting = (axi_arvalid === 1'b1) && !axi_arready;
      ar_fields = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};
      if (ar_taken) begin
        row = axi_araddr[AXI_ADDR_W-1:8];
        message = burst_fault(axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst);
        if (message != "") begin
          fail({"read address: ", message});
        end
        if (reads[axi_arid] != null) begin
          fail($sformatf("second read with ID %0d while its burst for row %h is outstanding", axi_arid,
                         reads[axi_arid].row));
        end
        foreach (writes[i]) begin
          if (writes[i].addressed && (writes[i].row == row) && !writes[i].answered) begin
            fail($sformatf("row %h fetched at edge %0d before the response to its write-back (AW at edge %0d)",
                           row, cycle, writes[i].aw_edge));
          end
        end

        // a victim of this set must be fully out before the fetch
        if (expect_victim_set[int'(axi_arid[2:0])] == set_of(row)) begin
          pick = int'(axi_arid) * SETS + set_of(row);
          if (!victim_edge.exists(pick) || (victim_edge[pick] <= expect_victim_edge[int'(axi_arid[2:0])])
              || (victim_edge[pick] >= cycle)) begin
            fail($sformatf("fetch of row %h by bank %0d at edge %0d before its victim's AW and last W beat",
                           row, axi_arid[2:0], cycle));
          end
          victim_checks++;
          expect_victim_set[int'(axi_arid[2:0])] = -1;
        end

        fetch = new();
        fetch.cycle = cycle;
        fetch.previous_end = read_end[axi_arid[2:0]];
        fetch.in_flush = flush_running;
        fetches[axi_arid[2:0]].push_back(fetch);
        if (fetches[axi_arid[2:0]].size() > 8) begin
          void'(fetches[axi_arid[2:0]].pop_front());
        end

        read = new();
        read.id = axi_arid;
        read.row = row;
        read.data = memory.read(row);
        read.next_beat = 0;
        read.ready_edge = cycle + longint'(stream.range(read_latency_min, read_latency_max));
        read.resp = stream.chance(r_error_percent) ? (stream.chance(50) ? RESP_SLVERR : RESP_DECERR) : 2'b00;
        reads[axi_arid] = read;
        reads_open++;
        bank_reads_open[axi_arid[2:0]]++;
        last_ar_edge[row] = cycle;
        ar_count++;
        last_axi_edge = cycle;
        if (row_fetches.exists(row)) begin
          row_fetches[row]++;
        end else begin
          row_fetches[row] = 1;
        end
      end

      // offer a read beat, from any burst that has one ready
      if (r_burst == null) begin
        choices.delete();
        foreach (reads[i]) begin
          if (reads[i] != null) begin
            if (reads[i].ready_edge <= cycle) begin
              choices.push_back(i);
            end
          end
        end
        if (choices.size() > 0) begin
          pick = r_interleave ? choices[stream.range(0, choices.size() - 1)] : choices[0];
          r_burst = reads[pick];
          if ((r_last_id >= 0) && (r_last_id != pick)) begin
            if (reads[r_last_id] != null) begin
              if (reads[r_last_id].next_beat > 0) begin
                interleaved_beats++;
              end
            end
          end
          r_last_id = pick;
        end
      end
      axi_rvalid = (r_burst != null);
      if (r_burst != null) begin
        axi_rid = r_burst.id;
        axi_rdata = r_burst.data[256*r_burst.next_beat +: 256];
        axi_rresp = r_burst.resp;
        axi_rlast = (r_burst.next_beat == LINE_BEATS - 1);
      end else begin
        axi_rid = 4'(stream.next());
        axi_rdata = {8{stream.next()}};
        axi_rresp = 2'(stream.next());
        axi_rlast = stream.chance(50);
      end
      r_taken = axi_rvalid && (axi_rready === 1'b1);
      if (r_taken) begin
        last_axi_edge = cycle;
      end

      // offer a write response, in address order within each ID
      if (b_burst == null) begin
        choices.delete();
        foreach (busy_id[i]) begin
          busy_id[i] = 0;
        end
        foreach (writes[i]) begin
          if (writes[i].addressed && !writes[i].answered) begin
            if (!busy_id[writes[i].id] && writes[i].committed && (writes[i].b_edge <= cycle)) begin
              choices.push_back(i);
            end
            busy_id[writes[i].id] = 1;
          end
        end
        if (choices.size() > 0) begin
          b_burst = writes[choices[stream.range(0, choices.size() - 1)]];
        end
      end
      axi_bvalid = (b_burst != null);
      if (b_burst != null) begin
        axi_bid = b_burst.id;
        axi_bresp = b_burst.resp;
      end else begin
        axi_bid = 4'(stream.next());
        axi_bresp = 2'(stream.next());
      end
      b_taken = axi_bvalid && (axi_bready === 1'b1);
      if (b_taken) begin
        last_axi_edge = cycle;
      end
    end
  end

endmodule
