// Hauerite-RRC reference model
`timescale 1ns / 1ps
package rrc_ref_model_pkg;

  // Geometry and limits
  localparam int PORTS = 4;
  localparam int BANKS = 4;
  localparam int SLOTS = 64;
  localparam int PAGES = 64;
  localparam int PAGE_SEGMENTS = 32;
  localparam int TILES = 32;
  localparam int MAX_REFS = 15;
  localparam int RESPONSE_ANSWERS = 8;

  // A row counts as overrun by the ring only after this many later page
  // allocations. The four extra pages cover a producer that holds a second
  // spare page, so the bound stays safe.
  localparam int RING_OVERRUN = PAGES + PORTS;

  // Operations and answer kinds
  localparam logic [1:0] OP_ACQUIRE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_RELEASE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;
  localparam logic [1:0] KIND_SEGMENT = 2'd0;
  localparam logic [1:0] KIND_HIT = 2'd1;
  localparam logic [1:0] KIND_MISS = 2'd2;
  localparam logic [1:0] KIND_RELEASE = 2'd3;

  // Registers
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SCRATCH = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_CONTROL = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h5252_4301;
  localparam int STATUS_ECC_CORR = 0;
  localparam int STATUS_ECC_UNCORR = 1;
  localparam int STATUS_ROW_CANCEL = 2;
  localparam int STATUS_PAGE_WAIT = 3;

  // Mix a 64-bit value (splitmix64 finalizer)
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9e37_79b9_7f4a_7c15;
    x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
    return x ^ (x >> 31);
  endfunction

  // Make the data of one segment of one row
  function automatic logic [255:0] segment_data(int row_id, int segment);
    logic [63:0] x;
    logic [255:0] data;
    x = {row_id[31:0], segment[31:0]};
    for (int w = 0; w < 4; w++) begin
      x = mix64(x);
      data[64*w +: 64] = x;
    end
    return data;
  endfunction

  function automatic string kind_name(logic [1:0] kind);
    case (kind)
      KIND_SEGMENT: return "segment";
      KIND_HIT: return "hit";
      KIND_MISS: return "miss";
      default: return "release";
    endcase
  endfunction

  // Seeded random numbers, independent of $urandom
  class rrc_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = mix64(seed);
      if (state == 0) state = 64'h1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // One row written by a producer
  class rrc_row;
    int id;
    int epoch;
    int producer;
    logic [15:0] tag;
    int length[TILES];
    int start[TILES];
    int total;
    int accepted;
    longint first_time;
    longint last_time;
    longint page_time[$];
    int inject[int];
    int slot;
    longint first_hit;
    longint gone_time;
    bit cancelled;
    bit marked;
    int ring_count;
    rrc_row previous;

    function new(int id, int epoch, int producer, logic [15:0] tag, int lengths[TILES]);
      this.id = id;
      this.epoch = epoch;
      this.producer = producer;
      this.tag = tag;
      total = 0;
      for (int t = 0; t < TILES; t++) begin
        length[t] = lengths[t];
        start[t] = total;
        total += lengths[t];
      end
      accepted = 0;
      first_time = -1;
      last_time = -1;
      slot = -1;
      first_hit = -1;
      gone_time = -1;
      cancelled = 0;
      marked = 0;
      ring_count = 0;
      previous = null;
    endfunction

    function logic [255:0] data(int segment);
      return segment_data(id, segment);
    endfunction

    function string name();
      return $sformatf("row %0d (tag 0x%04h, producer %0d)", id, tag, producer);
    endfunction
  endclass

  // One request and what its answers must be
  class rrc_request;
    int port;
    logic [1:0] op;
    logic [15:0] tag;
    int slot;
    int tile;
    longint time_in;
    bit decided;
    int answers;
    int expected_answers;
    logic [1:0] expected_kind;
    int expected_slot;
    bit expected_error;
    bit either_error;
    bit free_outcome;
    rrc_row row;

    function new(int port, logic [1:0] op, logic [15:0] tag, int slot, int tile, longint time_in);
      this.port = port;
      this.op = op;
      this.tag = tag;
      this.slot = slot;
      this.tile = tile;
      this.time_in = time_in;
      decided = 0;
      answers = 0;
      expected_answers = 1;
      either_error = 0;
      free_outcome = 0;
      row = null;
    endfunction

    function string name();
      case (op)
        OP_ACQUIRE: return $sformatf("port %0d acquire tag 0x%04h (request at edge %0d)", port, tag, time_in);
        OP_READ: return $sformatf("port %0d read slot %0d tile %0d (request at edge %0d)", port, slot, tile, time_in);
        OP_RELEASE: return $sformatf("port %0d release slot %0d (request at edge %0d)", port, slot, time_in);
        default: return $sformatf("port %0d op 3 (request at edge %0d)", port, time_in);
      endcase
    endfunction
  endclass

  // What the fetch unit learns from one answer
  class rrc_outcome;
    rrc_request request;
    bit done;
  endclass

  // Transaction-level model of the cache as seen at its ports
  class rrc_ref_model;
    longint now;
    int epoch;
    int next_row_id;
    bit in_reset;
    int errors;
    int error_limit;

    // Rows
    rrc_row all_rows[$];
    rrc_row live[$];
    rrc_row by_tag[logic [15:0]];
    rrc_row previous_row[PORTS];

    // Slots and references
    rrc_row binding[SLOTS];
    int count[PORTS][SLOTS];
    int pending_release[PORTS][SLOTS];
    longint firm_rise[SLOTS];

    // Requests in flight
    rrc_request queue[PORTS][$];

    // Edges of every beat that opened a page, in this epoch
    longint page_starts[$];

    // Injection and registers
    int armed_kind;
    int armed_bank;
    bit [3:0] control;
    bit [2:0] status_must;
    longint cancel_clear_time;

    // Statistics
    int rows_completed;
    int rows_sealed;
    int rows_evicted;
    int rows_cancelled;
    int beats_accepted;
    int segments_checked;
    int answers_checked;
    int hits;
    int misses;
    int free_misses;
    int slot_reuses;

    function new();
      now = 0;
      epoch = 0;
      next_row_id = 1;
      in_reset = 1;
      errors = 0;
      error_limit = 40;
      control = 0;
      status_must = 0;
      cancel_clear_time = 0;
      armed_kind = 0;
      armed_bank = 0;
      clear_state();
    endfunction

    // Report a failure
    function void fail(string message);
      errors++;
      if (errors <= error_limit) $display("BENCH FAIL edge %0d: %s", now, message);
      if (errors == error_limit) $display("BENCH FAIL further failures are counted, not printed");
    endfunction

    function void clear_state();
      live.delete();
      page_starts.delete();
      by_tag.delete();
      for (int p = 0; p < PORTS; p++) begin
        previous_row[p] = null;
        queue[p].delete();
        for (int s = 0; s < SLOTS; s++) begin
          count[p][s] = 0;
          pending_release[p][s] = 0;
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        binding[s] = null;
        firm_rise[s] = -1;
      end
    endfunction

    // Core reset: every row, count and answer in flight is lost
    function void core_reset();
      foreach (live[i]) begin
        if (live[i].gone_time < 0) live[i].gone_time = now;
      end
      epoch++;
      in_reset = 1;
      clear_state();
      armed_kind = 0;
      control = 0;
      status_must = 0;
      cancel_clear_time = now;
    endfunction

    function void core_release();
      in_reset = 0;
    endfunction

    // Make a row for a producer
    function rrc_row new_row(int producer, logic [15:0] tag, int lengths[TILES]);
      rrc_row row;
      row = new(next_row_id, epoch, producer, tag, lengths);
      next_row_id++;
      return row;
    endfunction

    // References that are sure to be held now
    function int firm(int slot);
      int total;
      total = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (count[p][slot] > pending_release[p][slot]) total += count[p][slot] - pending_release[p][slot];
      end
      return total;
    endfunction

    function void note_firm(int slot, int held_before);
      int after;
      after = firm(slot);
      if (held_before == 0 && after > 0) firm_rise[slot] = now;
      if (after == 0) firm_rise[slot] = -1;
    endfunction

    // Record that a row is no longer in the cache. A row marked for eviction
    // misses every acquire from the mark on, but stays for the cores that
    // still hold it, so references held at the mark are no failure.
    function void mark_gone(rrc_row row, longint event_time, string reason, bit marked = 0);
      int held;
      if (row.gone_time >= 0) return;
      row.gone_time = now;
      row.marked = marked;
      foreach (live[i]) begin
        if (live[i] == row) begin
          live.delete(i);
          break;
        end
      end
      if (row.slot >= 0 && binding[row.slot] == row && !marked) begin
        held = firm(row.slot);
        if (held > 0) fail($sformatf("%s left the cache (%s) while %0d references on slot %0d were held", row.name(), reason, held, row.slot));
      end
      if (row.first_hit < 0 && (row.last_time < 0 || row.last_time > event_time)) begin
        row.cancelled = 1;
        rows_cancelled++;
        status_must[STATUS_ROW_CANCEL] = 1;
      end else if (row.first_hit >= 0) begin
        rows_evicted++;
      end
    endfunction

    // Test for null on its own line, since the simulator may evaluate both
    // sides of a logical and
    function bit confirmed(rrc_row row);
      if (row == null) return 0;
      return row.first_hit >= 0 && row.page_time.size() > 0;
    endfunction

    // Count page allocations that must follow the first page of each live row
    function void count_pages(rrc_row row);
      longint predecessor;
      for (int k = 0; k < row.page_time.size(); k++) begin
        if (k > 0) begin
          predecessor = row.page_time[k - 1];
        end else if (confirmed(row.previous)) begin
          predecessor = row.previous.page_time[row.previous.page_time.size() - 1];
        end else begin
          continue;
        end
        for (int i = live.size() - 1; i >= 0; i--) begin
          if (live[i].first_time >= 0 && live[i].first_time <= predecessor) begin
            live[i].ring_count++;
            if (live[i].ring_count >= RING_OVERRUN) mark_gone(live[i], row.page_time[k], "overrun by the ring");
          end
        end
      end
    endfunction

    // Injection armed through CONTROL
    function void arm_injection(int kind, int bank);
      control = {bank[1:0], kind[1:0]};
      if (kind == 1 || kind == 2) begin
        armed_kind = kind;
        armed_bank = bank;
      end else begin
        armed_kind = 0;
      end
    endfunction

    // A beat accepted on a write port
    function void accept_beat(int producer, rrc_row row, int tile, int beat, bit last, logic [15:0] tag, int length, logic [255:0] data);
      int segment;
      if (in_reset) return;
      segment = row.start[tile] + beat;
      if (segment != row.accepted) fail($sformatf("bench producer %0d sent segment %0d of %s out of order", producer, segment, row.name()));
      if (data !== row.data(segment) || tag !== row.tag || length != row.length[tile] || last != (beat == row.length[tile] - 1))
        fail($sformatf("bench producer %0d drove a wrong beat", producer));
      if (segment == 0) begin
        row.epoch = epoch;
        row.first_time = now;
        row.previous = previous_row[producer];
        previous_row[producer] = row;
        live.push_back(row);
        all_rows.push_back(row);
        if (by_tag.exists(row.tag) && by_tag[row.tag].gone_time < 0 && by_tag[row.tag].epoch == epoch)
          fail($sformatf("bench producer %0d reused tag 0x%04h of a row still in the cache", producer, row.tag));
        by_tag[row.tag] = row;
      end
      if (segment % PAGE_SEGMENTS == 0) begin
        row.page_time.push_back(now);
        page_starts.push_back(now);
      end
      if (armed_kind != 0 && segment % BANKS == armed_bank) begin
        row.inject[segment] = armed_kind;
        armed_kind = 0;
        control[1:0] = 0;
      end
      row.accepted++;
      beats_accepted++;
      if (tile == TILES - 1 && last) begin
        row.last_time = now;
        rows_completed++;
      end
    endfunction

    // A request accepted on a request port
    function void accept_request(int port, logic [1:0] op, logic [15:0] tag, int slot, int tile);
      rrc_request request;
      int held_before;
      if (in_reset) return;
      request = new(port, op, tag, slot, tile, now);
      queue[port].push_back(request);
      if (op == OP_RELEASE) begin
        held_before = firm(slot);
        pending_release[port][slot]++;
        note_firm(slot, held_before);
      end
    endfunction

    function int outstanding(int port);
      return queue[port].size();
    endfunction

    // Settle what the first answer of a request must be
    function void decide(rrc_request request);
      int port;
      int slot;
      rrc_row row;
      bit present;
      bit unsealed;
      bit markable;
      bit late;
      port = request.port;
      request.decided = 1;
      request.expected_answers = 1;
      request.expected_error = 0;
      request.either_error = 0;
      request.free_outcome = 0;
      case (request.op)
        OP_RESERVED: begin
          request.expected_kind = KIND_MISS;
          request.expected_slot = 0;
          request.expected_error = 1;
        end
        OP_RELEASE: begin
          request.expected_kind = KIND_RELEASE;
          request.expected_slot = request.slot;
          request.expected_error = count[port][request.slot] == 0;
        end
        OP_READ: begin
          slot = request.slot;
          if (count[port][slot] > 0) begin
            row = binding[slot];
            if (row == null) begin
              fail($sformatf("model holds a count on slot %0d with no row", slot));
              request.expected_kind = KIND_MISS;
              request.expected_slot = slot;
            end else begin
              request.row = row;
              request.expected_kind = KIND_SEGMENT;
              request.expected_slot = slot;
              request.expected_answers = row.length[request.tile];
            end
          end else begin
            request.expected_kind = KIND_MISS;
            request.expected_slot = slot;
          end
        end
        default: begin
          row = null;
          if (by_tag.exists(request.tag)) row = by_tag[request.tag];
          if (row != null) begin
            if (row.epoch != epoch) row = null;
          end
          request.row = row;
          present = 0;
          unsealed = 1;
          markable = 0;
          late = 0;
          if (row != null) begin
            unsealed = row.first_time < 0 || row.last_time < 0 || row.last_time >= now || row.gone_time >= 0;
            if (row.slot >= 0 && row.gone_time < 0) begin
              if (binding[row.slot] == row) begin
                slot = row.slot;
                present = count[port][slot] > 0 || (firm(slot) > 0 && firm_rise[slot] >= 0 && firm_rise[slot] <= request.time_in);
              end
            end

            // A producer that needs a page marks the tail's sealed row for
            // eviction, held or not, once the ring can have reached it
            markable = row.gone_time < 0 && !must_be_present(row);

            // An acquire sent before the miss that showed the mark may have
            // been decided before the mark
            late = row.marked && row.slot >= 0 && request.time_in <= row.gone_time;
          end
          if (present) begin
            if (count[port][slot] >= MAX_REFS) begin
              request.expected_kind = KIND_MISS;
              request.expected_slot = 0;
              request.expected_error = 1;
              request.either_error = markable;
            end else if (markable) begin
              request.free_outcome = 1;
              request.expected_kind = KIND_HIT;
              request.expected_slot = slot;
            end else begin
              request.expected_kind = KIND_HIT;
              request.expected_slot = slot;
            end
          end else if (late) begin
            request.free_outcome = 1;
            request.expected_kind = KIND_HIT;
            request.expected_slot = row.slot;
          end else if (unsealed) begin
            request.expected_kind = KIND_MISS;
            request.expected_slot = 0;
          end else begin
            request.free_outcome = 1;
            request.expected_kind = KIND_HIT;
            request.expected_slot = row.slot;
          end
        end
      endcase
    endfunction

    // Bind a row to the slot of its first hit
    function void bind_row(rrc_row row, int slot);
      rrc_row old;
      old = binding[slot];
      if (old == row) old = null;

      // A slot takes its rows in the order that they open, so a hit that
      // binds an older row over a newer one hit a row that had left
      if (old != null && old.epoch == row.epoch && old.first_time > row.first_time)
        fail($sformatf("%s hit slot %0d, which %s opened after it", row.name(), slot, old.name()));
      if (old != null) begin
        if (firm(slot) > 0) fail($sformatf("%s took slot %0d while %s held %0d references", row.name(), slot, old.name(), firm(slot)));
        for (int p = 0; p < PORTS; p++) begin
          if (count[p][slot] > 0 && pending_release[p][slot] < count[p][slot])
            fail($sformatf("%s took slot %0d while core %0d counted %0d on it", row.name(), slot, p, count[p][slot]));
        end
        mark_gone(old, now, "slot reused");
        slot_reuses++;
      end
      binding[slot] = row;
      row.slot = slot;
      row.first_hit = now;
      rows_sealed++;
      count_pages(row);
    endfunction

    // An answer handed out on a response port
    function rrc_outcome answer(int port, logic [1:0] kind, logic [255:0] data, logic [5:0] slot, logic last, logic error);
      rrc_outcome outcome;
      rrc_request request;
      int segment;
      int held_before;
      bit expected_last;
      outcome = new();
      outcome.done = 1;
      outcome.request = null;
      if (in_reset) return outcome;
      if (queue[port].size() == 0) begin
        fail($sformatf("port %0d handed out a %s answer with no request outstanding", port, kind_name(kind)));
        return outcome;
      end
      request = queue[port][0];
      outcome.request = request;
      if (!request.decided) decide(request);
      answers_checked++;

      // Segments of a read
      if (request.op == OP_READ && request.expected_kind == KIND_SEGMENT) begin
        segment = request.row.start[request.tile] + request.answers;
        expected_last = request.answers == request.expected_answers - 1;
        if (kind !== KIND_SEGMENT || slot !== request.expected_slot[5:0] || last !== expected_last ||
            error !== (request.row.inject.exists(segment) && request.row.inject[segment] == 2) ||
            data !== request.row.data(segment)) begin
          fail($sformatf("%s answer %0d: got %s slot %0d last %0b error %0b data %s, expected segment %0d of %s slot %0d last %0b error %0b",
                         request.name(), request.answers, kind_name(kind), slot, last, error,
                         data === request.row.data(segment) ? "right" : "wrong", segment, request.row.name(),
                         request.expected_slot, expected_last,
                         request.row.inject.exists(segment) && request.row.inject[segment] == 2));
        end
        if (request.row.inject.exists(segment)) status_must[request.row.inject[segment] == 2 ? STATUS_ECC_UNCORR : STATUS_ECC_CORR] = 1;
        segments_checked++;
        request.answers++;
        outcome.done = request.answers >= request.expected_answers;
        if (outcome.done) void'(queue[port].pop_front());
        return outcome;
      end

      // Single answers
      void'(queue[port].pop_front());
      if (data !== 0) fail($sformatf("%s: %s answer carries nonzero data", request.name(), kind_name(kind)));
      if (last !== 1'b1) fail($sformatf("%s: %s answer without last", request.name(), kind_name(kind)));
      if (request.op == OP_ACQUIRE && request.free_outcome) begin
        if (kind === KIND_HIT && error === 1'b0) begin
          if (request.row.slot >= 0 && slot != request.row.slot)
            fail($sformatf("%s hit slot %0d, but %s is in slot %0d", request.name(), slot, request.row.name(), request.row.slot));
        end else if (kind === KIND_MISS && slot === 6'd0 && error === 1'b0) begin
          free_misses++;
          if (request.row.first_hit >= 0 && request.time_in > request.row.first_hit) begin
            // Only the ring's tail evicts a row, so a row too young for the
            // tail to have reached it must still hit
            if (must_be_present(request.row))
              fail($sformatf("%s: %s missed though too few pages were opened since it began for the ring to reach it",
                             request.name(), request.row.name()));
            mark_gone(request.row, now, "acquire missed after a hit", 1);
          end
        end else if (kind !== KIND_MISS || slot !== 6'd0 || error !== 1'b1 || request.row.slot < 0 || count[port][request.row.slot] < MAX_REFS) begin
          // A miss with error 1 is right only for a core that holds 15
          fail($sformatf("%s: got %s slot %0d error %0b, expected a hit or a miss with error 0", request.name(), kind_name(kind), slot, error));
        end
      end else if (kind !== request.expected_kind || slot !== request.expected_slot[5:0] ||
                   (error !== request.expected_error && !(request.either_error && error === 1'b0))) begin
        fail($sformatf("%s: got %s slot %0d error %0b, expected %s slot %0d error %0b%s", request.name(), kind_name(kind), slot, error,
                       kind_name(request.expected_kind), request.expected_slot, request.expected_error,
                       request.either_error ? " or 0" : ""));
      end else if (request.either_error && error === 1'b0) begin
        mark_gone(request.row, now, "acquire missed at 15 references", 1);
      end

      // Update the counts from what was answered
      case (request.op)
        OP_ACQUIRE: begin
          if (kind === KIND_HIT && error === 1'b0) begin
            hits++;
            if (request.row == null) begin
              fail($sformatf("%s hit a tag that no written row has", request.name()));
            end else begin
              if (request.row.gone_time >= 0 && !(request.row.marked && request.time_in <= request.row.gone_time))
                fail($sformatf("%s hit %s, which has left the cache", request.name(), request.row.name()));
              if (request.row.slot < 0 || binding[slot] != request.row) bind_row(request.row, slot);
              held_before = firm(slot);
              count[port][slot]++;
              note_firm(slot, held_before);
              if (count[port][slot] > MAX_REFS) fail($sformatf("core %0d holds more than %0d references on slot %0d", port, MAX_REFS, slot));
            end
          end else begin
            misses++;
          end
        end
        OP_RELEASE: begin
          held_before = firm(request.slot);
          pending_release[port][request.slot]--;
          if (count[port][request.slot] > 0) count[port][request.slot]--;
          note_firm(request.slot, held_before);
        end
        default: ;
      endcase
      return outcome;
    endfunction

    // True when too few pages were allocated since the row began for the
    // ring to have reached it. One current and one returned spare page per
    // producer are allowed for on top of the pages that beats opened.
    function bit must_be_present(rrc_row row);
      longint since;
      int allocations;
      if (row.epoch != epoch || row.last_time < 0 || row.gone_time >= 0) return 0;
      since = -1;
      if (row.previous != null) begin
        if (row.previous.first_hit >= 0 && row.previous.page_time.size() > 0) since = row.previous.page_time[row.previous.page_time.size() - 1];
        else since = row.previous.first_time;
      end
      allocations = 2 * PORTS;
      for (int i = page_starts.size() - 1; i >= 0; i--) begin
        if (page_starts[i] <= since) break;
        allocations++;
      end
      return allocations < PAGES - 1;
    endfunction

    // True when some row may have been cancelled after the given edge
    function bit cancel_possible_after(longint edge_time);
      foreach (all_rows[i]) begin
        if (all_rows[i].epoch == epoch && all_rows[i].first_hit < 0 && (all_rows[i].gone_time < 0 || all_rows[i].gone_time >= edge_time))
          return 1;
      end
      return 0;
    endfunction

    function void clear_status(bit [2:0] bits);
      status_must &= ~bits;
      if (bits[STATUS_ROW_CANCEL]) cancel_clear_time = now;
    endfunction
  endclass

endpackage
