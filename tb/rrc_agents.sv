// Hauerite-RRC bench producers and fetch units
`timescale 1ns / 1ps
package rrc_agents_pkg;
  import rrc_ref_model_pkg::*;

  // Tile length mixes
  localparam int LENGTHS_MIXED = 0;
  localparam int LENGTHS_ONE = 1;
  localparam int LENGTHS_TWO = 2;
  localparam int LENGTHS_SHORT = 3;
  localparam int LENGTHS_LONG = 4;
  localparam int LENGTHS_ANY = 5;
  localparam int LENGTHS_HALF_LONG = 6;
  localparam int LENGTHS_QUARTER_LONG = 7;
  localparam int LENGTHS_TWELVE = 8;

  // Purposes of a request
  localparam int PURPOSE_TEST = 0;
  localparam int PURPOSE_POLL = 1;
  localparam int PURPOSE_SHARE = 2;
  localparam int PURPOSE_WORK = 3;

  // Rows sealed lately, shared by the fetch units
  class rrc_board;
    logic [15:0] recent_tag[$];
    int capacity;
    logic [15:0] next_tag;

    function new(logic [15:0] first_tag);
      capacity = 8;
      next_tag = first_tag;
    endfunction

    function logic [15:0] take_tag();
      logic [15:0] tag;
      tag = next_tag;
      next_tag++;
      return tag;
    endfunction

    function void publish(logic [15:0] tag);
      recent_tag.push_back(tag);
      if (recent_tag.size() > capacity) begin
        void'(recent_tag.pop_front());
      end
    endfunction

    function void clear();
      recent_tag.delete();
    endfunction
  endclass

  // Tile lengths of one row
  class rrc_plan;
    logic [15:0] tag;
    int lengths[TILES];

    function new(logic [15:0] tag);
      this.tag = tag;
      for (int t = 0; t < TILES; t++) lengths[t] = 1;
    endfunction

    function void fill(rrc_random random, int mode);
      bit long_row;
      long_row = random.chance(50);
      for (int t = 0; t < TILES; t++) begin
        case (mode)
          LENGTHS_ONE: lengths[t] = 1;
          LENGTHS_TWO: lengths[t] = 2;
          LENGTHS_SHORT: lengths[t] = random.range(1, 2);
          LENGTHS_LONG: lengths[t] = random.range(8, 12);
          LENGTHS_ANY: lengths[t] = random.range(1, 12);
          LENGTHS_HALF_LONG: lengths[t] = t < 16 ? random.range(8, 12) : random.range(1, 2);
          LENGTHS_QUARTER_LONG: lengths[t] = t < 8 ? random.range(8, 12) : random.range(1, 2);
          LENGTHS_TWELVE: lengths[t] = 12;
          default: lengths[t] = long_row ? random.range(1, 12) : random.range(1, 2);
        endcase
      end
    endfunction
  endclass

  // Write-port driver of one producer
  class rrc_producer;
    int index;
    rrc_ref_model model;
    rrc_random random;
    rrc_board board;

    // Settings
    bit auto_rows;
    int length_mode;
    int gap_percent;
    bit paused;
    int pause_tile;
    int pause_beats;
    bit hold_through_reset;

    // Work
    rrc_plan plans[$];
    rrc_plan plan;
    rrc_row row;
    int tile;
    int beat;
    int sent;
    bit valid;
    rrc_row completed[$];

    // Statistics
    int rows_done;
    int beats_done;
    longint offered_since;

    function new(int index, rrc_ref_model model, rrc_board board, logic [63:0] seed);
      this.index = index;
      this.model = model;
      this.board = board;
      random = new(seed);
      auto_rows = 0;
      length_mode = LENGTHS_MIXED;
      gap_percent = 0;
      paused = 0;
      pause_tile = -1;
      pause_beats = -1;
      hold_through_reset = 0;
      plan = null;
      row = null;
      valid = 0;
      rows_done = 0;
      beats_done = 0;
      offered_since = -1;
    endfunction

    // Queue a row with a fresh tag
    function rrc_plan add_row(int mode);
      rrc_plan next;
      next = new(board.take_tag());
      next.fill(random, mode);
      plans.push_back(next);
      return next;
    endfunction

    function bit busy();
      return row != null || plans.size() > 0;
    endfunction

    // Fields of the beat on offer
    function logic [255:0] beat_data();
      return row.data(row.start[tile] + beat);
    endfunction

    function bit beat_last();
      return beat == row.length[tile] - 1;
    endfunction

    // Decide what is offered at the next edge
    function void step(longint now);
      if (valid) return;
      if (row == null) begin
        if (plans.size() == 0 && auto_rows) void'(add_row(length_mode));
        if (plans.size() == 0) return;
        plan = plans.pop_front();
        row = model.new_row(index, plan.tag, plan.lengths);
        tile = 0;
        beat = 0;
        sent = 0;
      end
      if (paused) return;
      if (pause_tile >= 0 && tile == pause_tile && beat == 0) return;
      if (pause_beats >= 0 && sent == pause_beats) return;
      if (gap_percent > 0 && random.chance(gap_percent)) return;
      valid = 1;
      offered_since = now;
    endfunction

    // Offer only the first beat of a queued row while the core is in reset
    function void step_reset(longint now);
      if (!hold_through_reset || valid || row != null || plans.size() == 0) return;
      plan = plans.pop_front();
      row = model.new_row(index, plan.tag, plan.lengths);
      tile = 0;
      beat = 0;
      sent = 0;
      valid = 1;
      offered_since = now;
    endfunction

    // The beat on offer was taken
    function void transfer(longint now);
      model.accept_beat(index, row, tile, beat, beat_last(), plan.tag, row.length[tile], beat_data());
      beats_done++;
      sent++;
      valid = 0;
      offered_since = -1;
      if (beat_last()) begin
        beat = 0;
        tile++;
        if (tile == TILES) begin
          rows_done++;
          completed.push_back(row);
          row = null;
          plan = null;
        end
      end else begin
        beat++;
      end
    endfunction

    // Start the row again after a core reset
    function void core_reset();
      if (row == null) return;
      if (sent == 0 && !valid) return;
      if (hold_through_reset && valid && sent == 0) return;
      valid = 0;
      offered_since = -1;
      row = model.new_row(index, plan.tag, plan.lengths);
      tile = 0;
      beat = 0;
      sent = 0;
    endfunction
  endclass

  // A request of a fetch unit and what came back
  class rrc_item;
    logic [1:0] op;
    logic [15:0] tag;
    int slot;
    int tile;
    int purpose;
    rrc_row row;
    bit sent;
    bit done;
    bit lost;
    bit hit;
    logic [1:0] kind;
    int answer_slot;
    bit error;
    int segments;
    int error_segments;
    longint time_in;
    longint time_first;
    longint time_done;

    function new(logic [1:0] op, logic [15:0] tag, int slot, int tile, int purpose);
      this.op = op;
      this.tag = tag;
      this.slot = slot;
      this.tile = tile;
      this.purpose = purpose;
      row = null;
      sent = 0;
      done = 0;
      lost = 0;
      hit = 0;
      segments = 0;
      error_segments = 0;
      time_in = -1;
      time_first = -1;
      time_done = -1;
    endfunction
  endclass

  // A reference that a fetch unit holds
  class rrc_reference;
    int slot;
    logic [15:0] tag;
    int reads_left;
    longint deadline;

    function new(int slot, logic [15:0] tag, int reads_left, longint deadline);
      this.slot = slot;
      this.tag = tag;
      this.reads_left = reads_left;
      this.deadline = deadline;
    endfunction
  endclass

  // Request and response driver of one fetch unit
  class rrc_fetch_unit;
    int index;
    rrc_ref_model model;
    rrc_random random;
    rrc_board board;

    // Settings
    bit auto_mode;
    int max_held;
    int read_percent;
    int reads_min;
    int reads_max;
    int hold_min;
    int hold_max;
    bit keep_references;
    int ready_percent;
    bit ready_low;
    int poll_interval;
    int poll_limit;
    int max_outstanding;
    int tile_high;
    bit share;
    rrc_item hold_item;

    // State
    rrc_item to_send[$];
    rrc_item sent[$];
    rrc_item current;
    bit valid;
    bit ready;
    rrc_reference held[$];
    bit shared[logic [15:0]];
    rrc_row polls[$];
    longint poll_due[$];
    bit poll_busy[$];
    int acquires_in_flight;
    int last_slot;
    rrc_row last_row;
    int last_half;

    // Statistics
    int segments;
    int answers;
    int requests;
    int poll_hits;
    int poll_misses;
    int share_hits;
    int share_misses;
    int reuse_reads;

    function new(int index, rrc_ref_model model, rrc_board board, logic [63:0] seed);
      this.index = index;
      this.model = model;
      this.board = board;
      random = new(seed);
      auto_mode = 0;
      max_held = 3;
      read_percent = 60;
      reads_min = 2;
      reads_max = 8;
      hold_min = 100;
      hold_max = 400;
      keep_references = 0;
      ready_percent = 100;
      ready_low = 0;
      poll_interval = 12;
      poll_limit = 6000;
      max_outstanding = 6;
      tile_high = TILES - 1;
      share = 1;
      hold_item = null;
      current = null;
      valid = 0;
      ready = 1;
      acquires_in_flight = 0;
      last_slot = -1;
      last_row = null;
      last_half = 0;
      segments = 0;
      answers = 0;
      requests = 0;
      poll_hits = 0;
      poll_misses = 0;
      share_hits = 0;
      share_misses = 0;
      reuse_reads = 0;
    endfunction

    // Queue a request
    function rrc_item send(logic [1:0] op, logic [15:0] tag, int slot, int tile, int purpose);
      rrc_item item;
      item = new(op, tag, slot, tile, purpose);
      to_send.push_back(item);
      if (op == OP_ACQUIRE) acquires_in_flight++;
      return item;
    endfunction

    // Poll a row until it is sealed
    function void poll(rrc_row row, longint now);
      polls.push_back(row);
      poll_due.push_back(now);
      poll_busy.push_back(0);
    endfunction

    function int outstanding();
      return to_send.size() + sent.size() + (valid ? 1 : 0);
    endfunction

    function bit quiet();
      return outstanding() == 0 && polls.size() == 0;
    endfunction

    // Pick a tile of a row, in the half that the port read last when asked
    function int pick_tile(int half);
      if (half >= 0) return half * 16 + random.range(0, 15);
      return random.range(0, tile_high);
    endfunction

    // Workload behaviour
    function void plan_work(longint now);
      int choice;
      rrc_reference entry;
      logic [15:0] tag;

      // Poll rows whose producer has finished them
      for (int i = 0; i < polls.size(); i++) begin
        if (!poll_busy[i] && poll_due[i] <= now && outstanding() < max_outstanding) begin
          rrc_item item;
          item = send(OP_ACQUIRE, polls[i].tag, 0, 0, PURPOSE_POLL);
          item.row = polls[i];
          poll_busy[i] = 1;
        end
      end

      // Take references on rows near the wavefront
      if (share && board.recent_tag.size() > 0 && held.size() + acquires_in_flight < max_held && outstanding() < max_outstanding) begin
        choice = random.range(0, board.recent_tag.size() - 1);
        tag = board.recent_tag[choice];
        if (!shared.exists(tag)) begin
          shared[tag] = 1;
          void'(send(OP_ACQUIRE, tag, 0, 0, PURPOSE_SHARE));
        end
      end

      // Release a reference whose reads are done or whose time is up
      if (!keep_references && outstanding() < max_outstanding) begin
        foreach (held[i]) begin
          if (held[i].reads_left == 0 || now >= held[i].deadline) begin
            void'(send(OP_RELEASE, 0, held[i].slot, 0, PURPOSE_WORK));
            held.delete(i);
            break;
          end
        end
      end

      // Read held rows
      if (held.size() > 0 && to_send.size() < 2 && outstanding() < max_outstanding && random.chance(read_percent)) begin
        choice = random.range(0, held.size() - 1);
        entry = held[choice];
        if (entry.reads_left > 0) begin
          void'(send(OP_READ, 0, entry.slot, pick_tile(-1), PURPOSE_WORK));
          if (!keep_references) entry.reads_left--;
        end
      end
    endfunction

    // Decide the request and the answer acceptance for the next edge
    function void step(longint now);
      if (auto_mode) plan_work(now);
      if (!valid && hold_waiting()) begin
        current = hold_item;
        valid = 1;
      end
      if (!valid && to_send.size() > 0) begin
        current = to_send.pop_front();
        valid = 1;
      end
      if (ready_low) ready = 0;
      else if (ready_percent >= 100) ready = 1;
      else ready = random.chance(ready_percent);
    endfunction

    function bit hold_waiting();
      if (hold_item == null) return 0;
      return !hold_item.sent;
    endfunction

    // Offer only the held request while the core is in reset
    function void step_reset();
      ready = 1;
      if (!valid && hold_waiting()) begin
        current = hold_item;
        valid = 1;
      end
    endfunction

    // The request on offer was taken
    function void transfer(longint now);
      current.sent = 1;
      current.time_in = now;
      sent.push_back(current);
      requests++;
      current = null;
      valid = 0;
    endfunction

    // An answer was handed out
    function void answered(rrc_outcome outcome, logic [1:0] kind, logic [5:0] slot, logic error, longint now);
      rrc_item item;
      answers++;
      if (kind == KIND_SEGMENT) segments++;
      if (sent.size() == 0 || outcome.request == null) return;
      item = sent[0];
      if (item.time_first < 0) begin
        item.time_first = now;
        item.kind = kind;
        item.answer_slot = slot;
        item.error = error;
      end
      if (kind == KIND_SEGMENT) begin
        item.segments++;
        if (error) item.error_segments++;
      end
      if (!outcome.done) return;
      void'(sent.pop_front());
      item.done = 1;
      item.time_done = now;
      if (item.op == OP_ACQUIRE) begin
        if (acquires_in_flight > 0) acquires_in_flight--;
        item.hit = kind == KIND_HIT && !error;
        finish_acquire(item, now);
      end
      if (item.op == OP_READ) begin
        last_slot = item.slot;
        last_half = item.tile / 16;
        last_row = model.binding[item.slot];
      end
    endfunction

    // Act on the answer to an acquire
    function void finish_acquire(rrc_item item, longint now);
      int index_of;
      rrc_reference entry;
      rrc_item reuse;
      index_of = -1;
      if (item.purpose == PURPOSE_POLL) begin
        foreach (polls[i]) if (polls[i] == item.row) index_of = i;
      end
      if (item.hit) begin
        if (item.purpose == PURPOSE_POLL) poll_hits++;
        if (item.purpose == PURPOSE_SHARE) share_hits++;
        if (item.purpose == PURPOSE_POLL || item.purpose == PURPOSE_SHARE) begin
          entry = new(item.answer_slot, item.tag, random.range(reads_min, reads_max), now + random.range(hold_min, hold_max));
          held.push_back(entry);
          if (item.purpose == PURPOSE_POLL) board.publish(item.tag);

          // Read the half that this port read last when a new row reuses its slot
          if (item.answer_slot == last_slot && last_row != null && model.binding[item.answer_slot] != last_row) begin
            reuse = new(OP_READ, 0, item.answer_slot, pick_tile(last_half), PURPOSE_WORK);
            to_send.push_front(reuse);
            reuse_reads++;
          end
        end
        if (index_of >= 0) begin
          polls.delete(index_of);
          poll_due.delete(index_of);
          poll_busy.delete(index_of);
        end
      end else begin
        if (item.purpose == PURPOSE_SHARE) share_misses++;
        if (item.purpose == PURPOSE_POLL && index_of >= 0) begin
          poll_misses++;
          if (item.row.gone_time >= 0) begin
            polls.delete(index_of);
            poll_due.delete(index_of);
            poll_busy.delete(index_of);
          end else begin
            if (now - item.row.last_time > poll_limit)
              model.fail($sformatf("%s is still not sealed %0d cycles after its last beat", item.row.name(), now - item.row.last_time));
            poll_due[index_of] = now + poll_interval;
            poll_busy[index_of] = 0;
          end
        end
      end
    endfunction

    // Drop everything in flight after a core reset
    function void core_reset();
      foreach (sent[i]) begin
        sent[i].lost = 1;
        sent[i].done = 1;
      end
      sent.delete();
      foreach (to_send[i]) begin
        to_send[i].lost = 1;
        to_send[i].done = 1;
      end
      to_send.delete();
      if (valid && current != hold_item) begin
        current.lost = 1;
        current.done = 1;
        valid = 0;
        current = null;
      end
      held.delete();
      polls.delete();
      poll_due.delete();
      poll_busy.delete();
      acquires_in_flight = 0;
      if (valid) begin
        if (current.op == OP_ACQUIRE) acquires_in_flight = 1;
      end
      last_slot = -1;
      last_row = null;
    endfunction
  endclass

endpackage
