// Line contents and ordering reference

package emc_ref_model;

  import emc_arith_pkg::*;

  typedef logic [2047:0] line_t;
  typedef logic [1023:0] row_t;
  typedef logic [30:0] index_t;

  localparam int PAIR_SLOTS = 64;
  localparam int CANDIDATE_LIMIT = 1024;

  localparam logic [31:0] BETA_RESET = 32'h3F66_6666;
  localparam logic [31:0] ETA_RESET = 32'h3C23_D70A;

  typedef struct packed {
    logic [31:0] beta;
    logic [31:0] eta;
  } pair_t;

  // A possible value of a row after some of its updates. The pair mask
  // names the coefficient pairs that could have produced it from its parent.
  typedef struct {
    line_t value;
    int parent;
    logic [PAIR_SLOTS-1:0] pairs;
    bit alive;
  } candidate_t;

  // Pick one of two strings; a conditional on two literals pads the shorter
  function automatic string choose(input bit condition, input string when_true, input string when_false);
    if (condition) begin
      return when_true;
    end
    return when_false;
  endfunction

  // Hash for the initial memory image
  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Return what memory holds for a row that was never written. Weights have
  // exponents 112 to 119 and momentum 118 to 125, so that eta * m is large
  // enough to move a weight and a lookup shows which pair a row used.
  function automatic line_t initial_line(input index_t row);
    line_t line;
    logic [31:0] hash;
    logic [7:0] exponent;
    for (int e = 0; e < 128; e++) begin
      hash = mix32(mix32({1'b0, row}) + 32'(e));
      exponent = (e < 64) ? 8'd112 : 8'd118;
      exponent = exponent + 8'(hash[2:0]);
      line[16*e +: 16] = {hash[31], exponent, hash[10:4]};
    end
    return line;
  endfunction

  // Apply one gradient row to a line
  function automatic line_t apply_row(input line_t line, input row_t gradient, input pair_t pair);
    line_t result;
    logic [31:0] both;
    for (int e = 0; e < 64; e++) begin
      both = update(line[16*e +: 16], line[1024 + 16*e +: 16], gradient[16*e +: 16],
                    pair.beta, pair.eta);
      result[16*e +: 16] = both[31:16];
      result[1024 + 16*e +: 16] = both[15:0];
    end
    return result;
  endfunction

  function automatic string describe_difference(input line_t expected, input line_t seen, input int elements);
    for (int e = 0; e < elements; e++) begin
      if (expected[16*e +: 16] !== seen[16*e +: 16]) begin
        return $sformatf("%s element %0d is %h, expected %h",
                         choose(e < 64, "weight", "momentum"), e % 64,
                         seen[16*e +: 16], expected[16*e +: 16]);
      end
    end
    return "no difference";
  endfunction

  // Memory image behind the AXI port
  class memory_image;
    line_t written[index_t];

    function line_t read(index_t row);
      if (written.exists(row)) begin
        return written[row];
      end
      return initial_line(row);
    endfunction

    function void write(index_t row, line_t line);
      written[row] = line;
    endfunction
  endclass

  // Coefficient pairs that a new gradient row may carry
  class coefficient_model;
    pair_t pairs[$];
    logic [PAIR_SLOTS-1:0] possible;
    pair_t shadow;
    pair_t shadow_other;
    bit beta_unsure;
    bit eta_unsure;
    int performed[$];
    int unsure[$];
    int answered_count;
    int sent_count;

    function new();
      reset();
    endfunction

    // Return to the reset pair, which keeps id 0
    function void reset();
      if (pairs.size() == 0) begin
        pairs.push_back('{beta: BETA_RESET, eta: ETA_RESET});
      end
      possible = '0;
      possible[0] = 1'b1;
      shadow = pairs[0];
      shadow_other = pairs[0];
      beta_unsure = 0;
      eta_unsure = 0;
      performed.delete();
      unsure.delete();
      answered_count = 0;
      sent_count = 0;
    endfunction

    function logic [PAIR_SLOTS-1:0] options();
      return possible;
    endfunction

    function bit shadow_known();
      return !beta_unsure && !eta_unsure;
    endfunction

    // Register a commit at the moment its request is sent
    function int commit_sent();
      int id;
      id = pairs.size();
      if (id >= PAIR_SLOTS) begin
        return -1;
      end
      pairs.push_back(shadow);
      possible[id] = 1'b1;
      sent_count++;
      return id;
    endfunction

    // Return 1 when the refused pair must be struck from the rows
    function bit commit_answered(int id, logic [1:0] status);
      answered_count++;
      if (status == 2'b00) begin
        performed.push_back(id);
        return 0;
      end
      possible[id] = 1'b0;
      return 1;
    endfunction

    function void commit_lost(int id);
      answered_count++;
      unsure.push_back(id);
    endfunction

    function int latest_performed();
      if (performed.size() == 0) begin
        return 0;
      end
      return performed[performed.size()-1];
    endfunction

    // Close the window after a STATUS read that showed COMMIT_BUSY 0
    function string status_read(bit busy, bit epoch);
      int last;
      if (busy || answered_count != sent_count) begin
        return "";
      end
      last = latest_performed();
      possible = '0;
      possible[last] = 1'b1;
      foreach (unsure[i]) begin
        if (unsure[i] > last) begin
          possible[unsure[i]] = 1'b1;
        end
      end
      if ((unsure.size() == 0) && (epoch != 1'(performed.size() % 2))) begin
        return $sformatf("STATUS.EPOCH is %0d after %0d performed commits", epoch, performed.size());
      end
      return "";
    endfunction

    // Check a read of BETA or ETA and narrow the choice once settled
    function string current_read(bit is_beta, logic [31:0] value, bit settled);
      logic [PAIR_SLOTS-1:0] matching;
      matching = '0;
      for (int id = 0; id < pairs.size(); id++) begin
        if (possible[id] && ((is_beta ? pairs[id].beta : pairs[id].eta) == value)) begin
          matching[id] = 1'b1;
        end
      end
      if (matching == '0) begin
        return $sformatf("%s reads %h, which is no pair that can be current",
                         choose(is_beta, "BETA", "ETA"), value);
      end
      if (settled) begin
        possible = matching;
        resolve_unsure();
      end
      return "";
    endfunction

    // A lost commit whose pair alone remains was performed
    function void resolve_unsure();
      int kept[$];
      int single;
      single = -1;
      for (int id = 0; id < pairs.size(); id++) begin
        if (possible[id]) begin
          single = (single == -1) ? id : -2;
        end
      end
      if (single < 0) begin
        return;
      end
      foreach (unsure[i]) begin
        if (unsure[i] == single) begin
          performed.push_back(single);
        end
      end
      unsure = kept;
    endfunction

    function void shadow_written(bit is_beta, logic [31:0] value, bit lost);
      if (is_beta) begin
        shadow_other.beta = lost ? value : shadow.beta;
        if (!lost) begin
          shadow.beta = value;
        end
        beta_unsure = lost;
      end else begin
        shadow_other.eta = lost ? value : shadow.eta;
        if (!lost) begin
          shadow.eta = value;
        end
        eta_unsure = lost;
      end
    endfunction

    function string shadow_read(bit is_beta, logic [31:0] value);
      logic [31:0] known;
      logic [31:0] other;
      bit unsure_now;
      known = is_beta ? shadow.beta : shadow.eta;
      other = is_beta ? shadow_other.beta : shadow_other.eta;
      unsure_now = is_beta ? beta_unsure : eta_unsure;
      if ((value != known) && !(unsure_now && (value == other))) begin
        return $sformatf("%s reads %h, expected %h", choose(is_beta, "BETA_NEXT", "ETA_NEXT"), value, known);
      end
      if (is_beta) begin
        shadow.beta = value;
        beta_unsure = 0;
      end else begin
        shadow.eta = value;
        eta_unsure = 0;
      end
      return "";
    endfunction
  endclass

  class version_set;
    candidate_t items[$];
  endclass

  class gradient_record;
    index_t row;
    longint cycle;
    logic [PAIR_SLOTS-1:0] options;
    row_t data;
    bit complete;
  endclass

  // Values a row can hold after each prefix of its accepted updates
  class row_history;
    index_t row;
    int offset;
    version_set versions[$];
    gradient_record grads[$];
    int written;
    int pins[int];

    function new(index_t row_index, line_t base);
      version_set first;
      candidate_t item;
      row = row_index;
      offset = 0;
      written = 0;
      first = new();
      item.value = base;
      item.parent = -1;
      item.pairs = '0;
      item.alive = 1;
      first.items.push_back(item);
      versions.push_back(first);
    endfunction

    function int accepted();
      return offset + grads.size();
    endfunction

    function int latest_complete();
      int version;
      version = offset;
      foreach (grads[i]) begin
        if (!grads[i].complete) begin
          break;
        end
        version++;
      end
      return version;
    endfunction

    // Number of updates that a lookup accepted at this edge must see
    function int version_at(longint cycle);
      int version;
      version = offset;
      foreach (grads[i]) begin
        if (grads[i].cycle <= cycle) begin
          version = offset + i + 1;
        end
      end
      return version;
    endfunction

    function version_set at(int version);
      return versions[version - offset];
    endfunction

    function int materialized();
      return offset + versions.size() - 1;
    endfunction
  endclass

  class lookup_record;
    index_t row;
    longint cycle;
    int pin;
  endclass

  // Expected line contents under the ordering rules
  class line_model;
    memory_image memory;
    coefficient_model coefficients;
    row_history rows[index_t];
    lookup_record lookups[int];

    function new(memory_image image, coefficient_model pairs);
      memory = image;
      coefficients = pairs;
    endfunction

    // Forget every row and lookup, as a core reset does
    function void reset();
      rows.delete();
      lookups.delete();
    endfunction

    function row_history history(index_t row);
      row_history created;
      if (!rows.exists(row)) begin
        created = new(row, memory.read(row));
        rows[row] = created;
      end
      return rows[row];
    endfunction

    function gradient_record accept_gradient(index_t row, longint cycle);
      gradient_record record;
      row_history h;
      h = history(row);
      record = new();
      record.row = row;
      record.cycle = cycle;
      record.options = coefficients.options();
      record.complete = 0;
      h.grads.push_back(record);
      return record;
    endfunction

    function void complete_gradient(gradient_record record, row_t data);
      record.data = data;
      record.complete = 1;
    endfunction

    function void accept_lookup(int tag, index_t row, longint cycle);
      lookup_record record;
      row_history h;
      h = history(row);
      record = new();
      record.row = row;
      record.cycle = cycle;
      record.pin = h.accepted();
      lookups[tag] = record;
      if (h.pins.exists(record.pin)) begin
        h.pins[record.pin]++;
      end else begin
        h.pins[record.pin] = 1;
      end
    endfunction

    function bit lookup_outstanding(int tag);
      return lookups.exists(tag);
    endfunction

    function int outstanding_lookups();
      return lookups.num();
    endfunction

    // Build the candidates of every version up to the one asked for
    function string materialize(row_history h, int version);
      version_set previous;
      version_set next;
      gradient_record record;
      candidate_t item;
      logic [PAIR_SLOTS-1:0] groups[$];
      int representatives[$];
      logic [PAIR_SLOTS-1:0] merged;
      bit found;
      while (h.materialized() < version) begin
        record = h.grads[h.versions.size() - 1];
        if (!record.complete) begin
          return $sformatf("row %h: update %0d is needed before all its beats were accepted",
                           h.row, h.materialized() + 1);
        end

        // group pair ids of equal value
        groups.delete();
        representatives.delete();
        for (int id = 0; id < coefficients.pairs.size(); id++) begin
          if (record.options[id]) begin
            found = 0;
            foreach (groups[g]) begin
              if (!found && (coefficients.pairs[representatives[g]] == coefficients.pairs[id])) begin
                groups[g][id] = 1'b1;
                found = 1;
              end
            end
            if (!found) begin
              merged = '0;
              merged[id] = 1'b1;
              groups.push_back(merged);
              representatives.push_back(id);
            end
          end
        end
        if (groups.size() == 0) begin
          return $sformatf("row %h: update %0d has no coefficient pair left", h.row, h.materialized() + 1);
        end

        // apply each pair to each live candidate
        previous = h.versions[h.versions.size() - 1];
        next = new();
        foreach (previous.items[k]) begin
          if (previous.items[k].alive) begin
            foreach (groups[g]) begin
              item.value = apply_row(previous.items[k].value, record.data,
                                     coefficients.pairs[representatives[g]]);
              item.parent = k;
              item.pairs = groups[g];
              item.alive = 1;
              next.items.push_back(item);
            end
          end
        end
        if (next.items.size() > CANDIDATE_LIMIT) begin
          return $sformatf("row %h: more than %0d candidate values, the run leaves too many pairs open",
                           h.row, CANDIDATE_LIMIT);
        end
        h.versions.push_back(next);
      end
      return "";
    endfunction

    // Keep only candidates that still have a live parent and a live child
    function string propagate(row_history h);
      version_set current;
      version_set previous;
      bit has_child[$];
      int alive;
      for (int v = 1; v < h.versions.size(); v++) begin
        current = h.versions[v];
        previous = h.versions[v-1];
        foreach (current.items[k]) begin
          if (current.items[k].alive && !previous.items[current.items[k].parent].alive) begin
            current.items[k].alive = 0;
          end
        end
      end
      for (int v = h.versions.size() - 2; v >= 0; v--) begin
        current = h.versions[v];
        has_child.delete();
        foreach (current.items[k]) begin
          has_child.push_back(0);
        end
        foreach (h.versions[v+1].items[k]) begin
          if (h.versions[v+1].items[k].alive) begin
            has_child[h.versions[v+1].items[k].parent] = 1;
          end
        end
        foreach (current.items[k]) begin
          current.items[k].alive = current.items[k].alive && has_child[k];
        end
      end
      foreach (h.versions[v]) begin
        alive = 0;
        foreach (h.versions[v].items[k]) begin
          alive += h.versions[v].items[k].alive;
        end
        if (alive == 0) begin
          return $sformatf("row %h: no value of version %0d agrees with everything seen", h.row, h.offset + v);
        end
      end
      return "";
    endfunction

    // Drop versions that no lookup or write-back can still name
    function void trim(row_history h);
      int lowest;
      lowest = h.written;
      foreach (h.pins[version]) begin
        if (version < lowest) begin
          lowest = version;
        end
      end
      while ((h.offset < lowest) && (h.versions.size() > 1)) begin
        void'(h.versions.pop_front());
        void'(h.grads.pop_front());
        h.offset++;
      end
    endfunction

    // Compare the weights alone (64 elements) or the whole line
    function bit same_slice(line_t left, line_t right, int elements);
      if (elements == 64) begin
        return left[1023:0] == right[1023:0];
      end
      return left == right;
    endfunction

    // Keep the candidates of one version whose slice match_count
    function int keep_matching(version_set set, line_t seen, int elements);
      int count;
      count = 0;
      foreach (set.items[k]) begin
        if (set.items[k].alive && same_slice(set.items[k].value, seen, elements)) begin
          count++;
        end
      end
      if (count > 0) begin
        foreach (set.items[k]) begin
          if (!same_slice(set.items[k].value, seen, elements)) begin
            set.items[k].alive = 0;
          end
        end
      end
      return count;
    endfunction

    function int count_matching(version_set set, line_t seen);
      int count;
      count = 0;
      foreach (set.items[k]) begin
        if (set.items[k].alive && (set.items[k].value == seen)) begin
          count++;
        end
      end
      return count;
    endfunction

    function line_t first_alive(version_set set);
      foreach (set.items[k]) begin
        if (set.items[k].alive) begin
          return set.items[k].value;
        end
      end
      return '0;
    endfunction

    // Name the versions whose weights equal the response, for the report
    function string other_versions(row_history h, row_t weights);
      string names;
      version_set set;
      names = "";
      for (int v = h.offset; v <= h.materialized(); v++) begin
        set = h.at(v);
        foreach (set.items[k]) begin
          if (set.items[k].alive && (set.items[k].value[1023:0] == weights)) begin
            names = {names, $sformatf(" %0d", v)};
            break;
          end
        end
      end
      return choose(names == "", "", {", it equals version", names});
    endfunction

    // Check the weights returned for a lookup
    function string check_response(int tag, row_t weights);
      lookup_record record;
      row_history h;
      int version;
      string message;
      line_t seen;
      line_t expected;
      if (!lookups.exists(tag)) begin
        return $sformatf("response with tag %0d, which no outstanding lookup carries", tag);
      end
      record = lookups[tag];
      lookups.delete(tag);
      h = rows[record.row];
      version = h.version_at(record.cycle);
      h.pins[record.pin]--;
      if (h.pins[record.pin] == 0) begin
        h.pins.delete(record.pin);
      end
      message = materialize(h, version);
      if (message != "") begin
        return $sformatf("lookup tag %0d of row %h: %s", tag, record.row, message);
      end
      seen = '0;
      seen[1023:0] = weights;
      if (keep_matching(h.at(version), seen, 64) == 0) begin
        expected = first_alive(h.at(version));
        message = $sformatf("lookup tag %0d of row %h accepted at edge %0d: %s (version %0d of %0d accepted%s)",
                            tag, record.row, record.cycle, describe_difference(expected, seen, 64),
                            version, h.accepted(), other_versions(h, weights));
        trim(h);
        return message;
      end
      message = propagate(h);
      trim(h);
      return message;
    endfunction

    // Check a line written back: it must be the row after a whole prefix of
    // its updates, no older than the last one written, and never a clean line.
    function string check_writeback(index_t row, line_t line);
      row_history h;
      version_set set;
      string message;
      int earliest;
      int match_count;
      h = history(row);
      if (h.accepted() == h.written) begin
        return $sformatf("write-back of row %h, which has had no update since it was last read or written", row);
      end
      message = materialize(h, h.latest_complete());
      if (message != "") begin
        return message;
      end
      earliest = -1;
      match_count = 0;
      for (int v = h.written; v <= h.materialized(); v++) begin
        set = h.at(v);
        foreach (set.items[k]) begin
          if (set.items[k].alive && (set.items[k].value == line)) begin
            if (earliest < 0) begin
              earliest = v;
            end
            match_count++;
            break;
          end
        end
      end
      if (earliest < 0) begin
        return $sformatf("write-back of row %h matches no version from %0d to %0d: %s", row, h.written,
                         h.materialized(), describe_difference(first_alive(h.at(h.materialized())), line, 128));
      end
      if (match_count == 1) begin
        void'(keep_matching(h.at(earliest), line, 128));
        message = propagate(h);
      end
      h.written = earliest;
      trim(h);
      return message;
    endfunction

    // Check memory against the row's latest version, or any version from
    // the given one on
    function string check_memory(index_t row, int from_version);
      row_history h;
      string message;
      line_t line;
      int lowest;
      if (!rows.exists(row)) begin
        return "";
      end
      h = rows[row];
      line = memory.read(row);
      if (h.latest_complete() != h.accepted()) begin
        return $sformatf("row %h: memory compared while an update is still arriving", row);
      end
      message = materialize(h, h.accepted());
      if (message != "") begin
        return message;
      end
      lowest = (from_version < 0) ? h.accepted() : from_version;
      if (lowest < h.offset) begin
        lowest = h.offset;
      end
      if (keep_matching(h.at(h.accepted()), line, 128) > 0) begin
        return propagate(h);
      end
      for (int v = h.accepted() - 1; v >= lowest; v--) begin
        if (count_matching(h.at(v), line) > 0) begin
          return "";
        end
      end
      return $sformatf("memory of row %h is not version %0d: %s", row, h.accepted(),
                       describe_difference(first_alive(h.at(h.accepted())), line, 128));
    endfunction

    // Strike a refused pair from every row
    function string strike_pair(int id);
      string message;
      row_history h;
      version_set set;
      foreach (rows[row]) begin
        h = rows[row];
        foreach (h.grads[i]) begin
          h.grads[i].options[id] = 1'b0;
        end
        for (int v = 0; v < h.versions.size(); v++) begin
          set = h.versions[v];
          if (h.offset + v > 0) begin
            foreach (set.items[k]) begin
              set.items[k].pairs[id] = 1'b0;
              if (set.items[k].pairs == '0) begin
                set.items[k].alive = 0;
              end
            end
          end
        end
        message = propagate(h);
        if (message != "") begin
          return message;
        end
      end
      return "";
    endfunction

    function int accepted_updates(index_t row);
      if (!rows.exists(row)) begin
        return 0;
      end
      return rows[row].accepted();
    endfunction
  endclass

endpackage
