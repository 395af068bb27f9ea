// Nampa-MRB reference model
package mrb_ref;

  // slice geometry
  localparam int PORTS = 8;
  localparam int BANKS = 8;
  localparam int CELLS_PER_BANK = 256;
  localparam int TOTAL_CELLS = 2048;
  localparam int MAX_GROUPS = 64;
  localparam int MIN_GROUPS = 16;
  localparam int MAX_CREDITS = 31;
  localparam int MAX_PACKET_CELLS = 1024;

  // Cycles from a packet's last cell at the ingress to its group's turn at a port, with the
  // reads that a port makes ahead of its output: a group whose packet was complete this long
  // before a port ended its last packet must be served in round-robin order.
  localparam int ROUND_ROBIN_SLACK = 40;

  // Revision B compares a group's retained length at each first cell. Frees are not seen
  // exactly: a port may have freed cells that still wait in its output queue (none while it
  // holds no credit and gets none), and reclaim frees a cell some cycles after its last reader,
  // which also covers the two cycles until the compared length shows a free. A first cell whose
  // outcome these bounds leave open fails the run, so a test near the limit must hold the
  // group's ports.
  localparam int READ_AHEAD_CELLS = 4;
  localparam int RECLAIM_LAG_CYCLES = 200;
  localparam int LIMIT_UNIT = 128;
  localparam int LIMIT_RESET = 15;

  // The compared length leaves out the cells decided in the first cell's match cycle and the two
  // cycles before it. The model takes the ingress to decide each cell two cycles after it moved
  // on the bus, and to match a first cell in the cycle after, only while no stall cause can be
  // active: enough free cells for the ready queue, no reclaim traffic, and no first enable. An
  // outcome that rests on this while a stall was possible fails the run. STEADY_FREE_CELLS is
  // the bench's own margin, not a figure of the interface.
  localparam int WINDOW_CELLS = 3;
  localparam int RECENT_CELLS = WINDOW_CELLS + 1;
  localparam int STEADY_FREE_CELLS = 64;
  localparam int ENABLE_LAG_CYCLES = 200;

  // A new LIMIT applies from the third cycle after the write's commit cycle, which comes before
  // the acknowledge. The model holds both values from the request until this many cycles after
  // the acknowledge is seen.
  localparam int LIMIT_LAG_CYCLES = 3;

  // register map
  localparam logic [11:0] ADDR_CONFIG = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_DIAG = 12'h002;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h004;
  localparam logic [11:0] ADDR_PARITY_COUNT = 12'h005;
  localparam logic [11:0] ADDR_FREE_COUNT = 12'h008;
  localparam logic [11:0] ADDR_CELLS_SENT = 12'h010;
  localparam logic [11:0] ADDR_PACKETS_SENT = 12'h011;
  localparam logic [11:0] ADDR_GROUP = 12'h100;
  localparam logic [11:0] ADDR_RETAINED = 12'h200;

  // Mismatches end the run after a few, so a broken design fails fast.
  class bench_log;
    static int errors = 0;
    static int limit = 5;

    static function void fail(longint unsigned cycle, string text);
      errors++;
      $display("cycle %0d: MISMATCH: %s", cycle, text);
      $display("BENCH FAIL");
      $error("%s", text);
      if (errors >= limit) begin
        $finish;
      end
    endfunction
  endclass

  // shared with the modules bound into the slice
  class bench_probe;
    static int unsigned bound_instances = 0;
    static longint unsigned index_reads = 0;
    static longint unsigned arbiter_grants = 0;
  endclass

  // one cell as it crosses a port
  typedef struct packed {
    logic [127:0] data;
    logic [3:0]   bytes;
    logic         sop;
    logic         eop;
  } cell_t;

  function automatic string cell_text(cell_t item);
    return $sformatf("data %032h bytes %0d sop %0b eop %0b", item.data, item.bytes, item.sop, item.eop);
  endfunction

  function automatic string complete_text(bit complete);
    if (complete) begin
      return "complete";
    end
    return "not complete";
  endfunction

  // The same sequence in every simulator, whatever seeds $urandom.
  class random_source;
    longint unsigned state = 1;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function int unsigned next();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return int'(product >> 32);
    endfunction

    function int range(int low, int high);
      int unsigned span;
      span = int'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // one packet, from its first accepted cell on
  class packet_c;
    int unsigned id = 0;
    logic [7:0] bitmap = 8'h00;
    int group = -1;
    cell_t cells[$];
    bit complete = 1'b0;
    longint unsigned complete_cycle = 0;
    bit parity_cell = 1'b0;
    bit beyond_parity = 1'b0;
  endclass

  // the fully read count of a group from one cycle on
  typedef struct packed {
    longint unsigned cycle;
    int unsigned count;
  } read_mark_t;

  // outcome of the last limit decision
  typedef enum int {
    LIMIT_NONE,
    LIMIT_ACCEPTED,
    LIMIT_DROPPED
  } limit_outcome_t;

  class mrb_model;
    int num_groups = MAX_GROUPS;
    longint unsigned cycle = 0;
    string message = "";

    // revision B
    bit revision_b = 1'b0;
    int unsigned limit;
    read_mark_t read_marks[MAX_GROUPS][$];
    int unsigned settled_read[MAX_GROUPS];
    bit port_quiet[PORTS];
    limit_outcome_t last_outcome;
    int last_low;
    int last_high;
    int unsigned limit_drops = 0;
    int unsigned window_accepts = 0;
    bit last_window;

    // a LIMIT write from its request until it certainly applies
    bit limit_pending;
    int unsigned limit_other;
    longint unsigned limit_settle_cycle;

    // the last first cell that the limit decided, with the lengths that a stall allows
    bit first_waiting;
    int first_low;
    int first_high;

    // the last cells that moved on the ingress bus, newest first, with the group that took each
    // (-1 for a dropped cell), and for a first cell that may still wait in the match stage, the
    // lengths that it may be compared with and its outcome
    longint unsigned recent_cycle[RECENT_CELLS];
    int recent_group[RECENT_CELLS];
    bit recent_waiting[RECENT_CELLS];
    int recent_first_group[RECENT_CELLS];
    int recent_low[RECENT_CELLS];
    int recent_high[RECENT_CELLS];
    limit_outcome_t recent_outcome[RECENT_CELLS];

    // stall causes of the ingress, as far as the ports and registers show them
    bit egress_seen;
    longint unsigned last_egress_cycle;
    bit empty_write_seen;
    longint unsigned last_empty_write_cycle;
    bit timed_seen;
    longint unsigned last_timed_cycle;

    // registers
    bit ingress_enable;
    bit inject_parity;
    bit parity_seen;
    logic [7:0] bitmap[MAX_GROUPS];
    bit enabled[MAX_GROUPS];
    bit holds_cell[MAX_GROUPS];
    int unsigned drop_count;
    int unsigned cells_sent[PORTS];
    int unsigned packets_sent[PORTS];

    // group lists, read by each member port through its own place
    packet_c list[MAX_GROUPS][$];
    int unsigned list_base[MAX_GROUPS];
    int unsigned stored[MAX_GROUPS];
    int unsigned read_cells[MAX_GROUPS][PORTS];
    int unsigned next_packet[MAX_GROUPS][PORTS];
    bit parked[MAX_GROUPS];
    int unsigned parked_before[MAX_GROUPS];

    // packet in progress on each port
    bit in_packet[PORTS];
    int current_group[PORTS];
    packet_c current[PORTS];
    int current_cell[PORTS];
    int unsigned passed_over[PORTS][MAX_GROUPS];
    int last_group[PORTS];
    longint unsigned last_end[PORTS];
    int unsigned most_passed_over = 0;

    // packet in progress at the ingress
    packet_c open_packet;
    int open_group;
    bit open_active;

    function new(bit revision = 1'b0);
      revision_b = revision;
      reset();
    endfunction

    // Clear what a core reset clears.
    function void reset();
      ingress_enable = 1'b1;
      inject_parity = 1'b0;
      parity_seen = 1'b0;
      drop_count = 0;
      open_active = 1'b0;
      open_packet = null;
      open_group = -1;
      limit = revision_b ? LIMIT_RESET : 0;
      last_outcome = LIMIT_NONE;
      last_window = 1'b0;
      limit_pending = 1'b0;
      limit_other = limit;
      limit_settle_cycle = 0;
      first_waiting = 1'b0;
      egress_seen = 1'b0;
      empty_write_seen = 1'b0;
      timed_seen = 1'b0;
      for (int k = 0; k < RECENT_CELLS; k++) begin
        recent_cycle[k] = 0;
        recent_group[k] = -1;
        recent_waiting[k] = 1'b0;
      end
      for (int g = 0; g < MAX_GROUPS; g++) begin
        read_marks[g].delete();
        settled_read[g] = 0;
        bitmap[g] = 8'h00;
        enabled[g] = 1'b0;
        holds_cell[g] = 1'b0;
        list[g].delete();
        list_base[g] = 0;
        stored[g] = 0;
        parked[g] = 1'b0;
        parked_before[g] = 0;
        for (int p = 0; p < PORTS; p++) begin
          read_cells[g][p] = 0;
          next_packet[g][p] = 0;
          passed_over[p][g] = 0;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        cells_sent[p] = 0;
        packets_sent[p] = 0;
        in_packet[p] = 1'b0;
        current_group[p] = -1;
        current[p] = null;
        current_cell[p] = 0;
        last_group[p] = -1;
        last_end[p] = 0;
      end
    endfunction

    // group state

    function int unsigned fully_read(int g);
      int unsigned lowest;
      lowest = stored[g];
      for (int p = 0; p < PORTS; p++) begin
        if (bitmap[g][p] && read_cells[g][p] < lowest) begin
          lowest = read_cells[g][p];
        end
      end
      return lowest;
    endfunction

    // Retained cells once reclaim has caught up with the ports. A parked group never frees the
    // cell with the bad entry, because no chain follows that entry, and holds every later cell.
    function int unsigned retained(int g);
      if (parked[g]) begin
        return stored[g] - parked_before[g];
      end
      return stored[g] - fully_read(g);
    endfunction

    function bit non_empty(int g);
      return retained(g) != 0 || (open_active && open_group == g);
    endfunction

    function int free_total();
      int total;
      total = TOTAL_CELLS;
      for (int g = 0; g < MAX_GROUPS; g++) begin
        total -= int'(retained(g));
        total -= int'(holds_cell[g]);
      end
      return total;
    endfunction

    // Free cells before any reclaim: an upper bound on what the slice can hold.
    function int free_without_reclaim();
      int total;
      total = TOTAL_CELLS;
      for (int g = 0; g < MAX_GROUPS; g++) begin
        total -= int'(stored[g] - fully_read(g));
        total -= int'(holds_cell[g]);
      end
      return total;
    endfunction

    function int match(logic [7:0] packet_bitmap);
      if (packet_bitmap == 8'h00) begin
        return -1;
      end
      for (int g = 0; g < num_groups; g++) begin
        if (enabled[g] && bitmap[g] == packet_bitmap) begin
          return g;
        end
      end
      return -1;
    endfunction

    // retention limit

    // Fully read count of a group as it was RECLAIM_LAG_CYCLES ago.
    function int unsigned old_read(int g);
      while (read_marks[g].size() > 0 && read_marks[g][0].cycle + RECLAIM_LAG_CYCLES <= cycle) begin
        settled_read[g] = read_marks[g][0].count;
        void'(read_marks[g].pop_front());
      end
      return settled_read[g];
    endfunction

    function void mark_read(int g);
      int unsigned count;
      count = fully_read(g);
      if (read_marks[g].size() > 0 ? count != read_marks[g][$].count : count != settled_read[g]) begin
        read_marks[g].push_back({cycle, count});
      end
      void'(old_read(g));
    endfunction

    // Bounds of the retained length that the slice compares for a first cell of group g.
    function void retained_bounds(int g, output int low, output int high);
      int written;
      int read_low;
      int read_high;
      written = int'(stored[g]);
      read_low = int'(old_read(g));
      read_high = int'(stored[g]);
      for (int p = 0; p < PORTS; p++) begin
        if (bitmap[g][p] && int'(read_cells[g][p]) + (port_quiet[p] ? 0 : READ_AHEAD_CELLS) < read_high) begin
          read_high = int'(read_cells[g][p]) + (port_quiet[p] ? 0 : READ_AHEAD_CELLS);
        end
      end
      if (parked[g]) begin
        if (int'(parked_before[g]) < read_low) begin
          read_low = int'(parked_before[g]);
        end
        read_high = int'(parked_before[g]) + 1;
      end
      low = written - read_high;
      if (low < 0) begin
        low = 0;
      end
      high = written - read_low;
    endfunction

    // Whether the ingress can be taken to decide each cell two cycles after it moved on the bus.
    function bit ingress_steady(output string cause);
      cause = "";
      if (egress_seen && last_egress_cycle + RECLAIM_LAG_CYCLES > cycle) begin
        cause = $sformatf("a port sent a cell in cycle %0d", last_egress_cycle);
        return 1'b0;
      end
      if (empty_write_seen && last_empty_write_cycle + RECLAIM_LAG_CYCLES > cycle) begin
        cause = $sformatf("a cell went into an empty group in cycle %0d", last_empty_write_cycle);
        return 1'b0;
      end
      if (free_total() < STEADY_FREE_CELLS) begin
        cause = $sformatf("only %0d free cells", free_total());
        return 1'b0;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (!port_quiet[p] && (in_packet[p] || cells_waiting(p) > 0)) begin
          cause = $sformatf("port %0d can read", p);
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Whether a compared length in [low, high] can give each outcome, for any LIMIT that may
    // apply.
    function void limit_outcomes(int low, int high, output bit can_accept, output bit can_drop);
      int unsigned least;
      int unsigned most;
      least = limit;
      most = limit;
      if (limit_pending || cycle < limit_settle_cycle) begin
        least = (limit_other < limit) ? limit_other : limit;
        most = (limit_other > limit) ? limit_other : limit;
      end
      can_accept = low <= int'(most) * LIMIT_UNIT;
      can_drop = high > int'(least) * LIMIT_UNIT;
    endfunction

    // Decide a first cell matched to group g against CONFIG.LIMIT; 0 with a message when the
    // outcome is open. The first cell is dropped when the compared length is more than LIMIT x
    // 128. That length counts every cell of g taken before it except those among the last three
    // on the bus that were decided in its match cycle or the two cycles before. With a steady
    // ingress these are the cells that moved in the three bus cycles before its own. A stall
    // can leave out any of the three, but never counts the newest of them when it is that close.
    function bit limit_decision(int g, output limit_outcome_t outcome);
      int timed_count;
      int least_count;
      int most_count;
      int unread;
      bit timed_accept;
      bit timed_drop;
      bit any_accept;
      bit any_drop;
      bit steady;
      string cause;
      retained_bounds(g, last_low, last_high);
      last_window = 1'b0;

      // cells of g among the last three on the bus
      timed_count = 0;
      least_count = 0;
      most_count = 0;
      for (int k = 0; k < WINDOW_CELLS; k++) begin
        if (recent_group[k] == g) begin
          most_count++;
          if (recent_cycle[k] + WINDOW_CELLS >= cycle) begin
            timed_count++;
            if (k == 0) begin
              least_count = 1;
            end
          end
        end
      end

      // A cell that a port has sent was decided long before, so a stall cannot leave it out.
      unread = int'(stored[g]);
      for (int p = 0; p < PORTS; p++) begin
        if (bitmap[g][p] && int'(stored[g] - read_cells[g][p]) < unread) begin
          unread = int'(stored[g] - read_cells[g][p]);
        end
      end
      if (most_count > unread) begin
        most_count = unread;
      end

      // outcomes with the bus timing, and with any stall
      limit_outcomes(last_low - timed_count, last_high - timed_count, timed_accept, timed_drop);
      limit_outcomes(last_low - most_count, last_high - least_count, any_accept, any_drop);
      steady = ingress_steady(cause);
      outcome = timed_drop ? LIMIT_DROPPED : LIMIT_ACCEPTED;
      if (timed_accept && timed_drop) begin
        message = $sformatf("limit: first cell of group %0d with %0d to %0d cells retained, %0d of them not yet counted, against a limit of %0d cells", g, last_low, last_high, timed_count, limit * LIMIT_UNIT);
        if (limit_pending || cycle < limit_settle_cycle) begin
          message = {message, $sformatf(" or %0d cells while a write of LIMIT takes effect", limit_other * LIMIT_UNIT)};
        end
        message = {message, ", so its outcome is open"};
        return 1'b0;
      end
      if (any_accept && any_drop) begin
        last_timed_cycle = cycle;
        timed_seen = 1'b1;
        if (!steady) begin
          message = $sformatf("limit: first cell of group %0d with %0d to %0d cells retained against a limit of %0d cells, %0d of them among the last three cells on the bus, while the ingress may have stalled (%s), so its outcome is open", g, last_low, last_high, limit * LIMIT_UNIT, most_count, cause);
          return 1'b0;
        end
      end

      // Until it has left the match stage, a later LIMIT write can still decide it.
      first_waiting = !steady;
      first_low = last_low - most_count;
      first_high = last_high - least_count;
      if (outcome == LIMIT_ACCEPTED && last_low > int'(limit) * LIMIT_UNIT) begin
        last_window = 1'b1;
        window_accepts++;
      end
      return 1'b1;
    endfunction

    // Note one cell that moved on the ingress bus and the group that took it.
    function void note_cell(int g, int limit_group);
      for (int k = RECENT_CELLS - 1; k > 0; k--) begin
        recent_cycle[k] = recent_cycle[k - 1];
        recent_group[k] = recent_group[k - 1];
        recent_waiting[k] = recent_waiting[k - 1];
        recent_first_group[k] = recent_first_group[k - 1];
        recent_low[k] = recent_low[k - 1];
        recent_high[k] = recent_high[k - 1];
        recent_outcome[k] = recent_outcome[k - 1];
      end
      recent_cycle[0] = cycle;
      recent_group[0] = g;
      recent_waiting[0] = limit_group >= 0 && first_waiting;
      recent_first_group[0] = limit_group;
      recent_low[0] = first_low;
      recent_high[0] = first_high;
      recent_outcome[0] = last_outcome;
      first_waiting = 1'b0;
    endfunction

    // A CONFIG write has been requested. A first cell that may still wait in the match stage is
    // decided with whichever LIMIT holds when it leaves. Two cells behind a first cell fill the
    // input buffer, so once they have moved, it has left, and so has every cell while the
    // ingress is steady.
    function void limit_request(int unsigned value);
      bit can_accept;
      bit can_drop;
      string cause;
      if (!revision_b || value == limit) begin
        return;
      end
      limit_pending = 1'b1;
      limit_other = value;
      if (ingress_steady(cause)) begin
        return;
      end
      for (int k = 0; k < 2; k++) begin
        if (recent_waiting[k]) begin
          limit_outcomes(recent_low[k], recent_high[k], can_accept, can_drop);
          if ((recent_outcome[k] == LIMIT_ACCEPTED && can_drop) || (recent_outcome[k] == LIMIT_DROPPED && can_accept)) begin
            bench_log::fail(cycle, $sformatf("limit: LIMIT written from %0d to %0d while a first cell of group %0d may still wait in the match stage, so its outcome is open", limit, value, recent_first_group[k]));
          end
        end
      end
    endfunction

    // ingress

    // Take one accepted cell; forced_group -2 lets the configuration decide. A cell
    // without sop outside a packet is discarded and not counted.
    function bit accept(cell_t item, logic [7:0] packet_bitmap, int unsigned id, int forced_group);
      bit decided;
      int limit_group;
      decided = 1'b1;
      limit_group = -1;
      first_waiting = 1'b0;
      message = "";
      if (item.sop) begin
        if (open_active) begin
          message = $sformatf("ingress: first cell of packet %0d while packet %0d is open", id, open_packet.id);
          return 1'b0;
        end
        open_group = (forced_group == -2) ? match(packet_bitmap) : forced_group;
        open_packet = new();
        open_packet.id = id;
        open_packet.bitmap = packet_bitmap;
        open_active = 1'b1;
        last_outcome = LIMIT_NONE;
        if (revision_b && open_group >= 0) begin
          limit_group = open_group;
          decided = limit_decision(open_group, last_outcome);
          if (last_outcome == LIMIT_DROPPED) begin
            open_group = -1;
            limit_drops++;
          end
        end
        open_packet.group = open_group;
        if (open_group < 0) begin
          drop_count++;
        end else begin
          open_packet.beyond_parity = parked[open_group];
          list[open_group].push_back(open_packet);
        end
      end else if (!open_active) begin
        note_cell(-1, -1);
        return 1'b1;
      end
      open_packet.cells.push_back(item);
      note_cell(open_group, limit_group);
      if (open_group >= 0) begin
        if (retained(open_group) == 0) begin
          last_empty_write_cycle = cycle;
          empty_write_seen = 1'b1;
        end
        if (inject_parity) begin
          inject_parity = 1'b0;
          parity_seen = 1'b1;
          parked[open_group] = 1'b1;
          parked_before[open_group] = stored[open_group];
          open_packet.parity_cell = 1'b1;
        end
        stored[open_group]++;
      end
      if (item.eop) begin
        open_packet.complete = 1'b1;
        open_packet.complete_cycle = cycle;
        open_active = 1'b0;
      end
      return decided;
    endfunction

    // egress

    function int count_port_groups(int port);
      int count;
      count = 0;
      for (int g = 0; g < num_groups; g++) begin
        if (bitmap[g][port] && (enabled[g] || next_packet[g][port] < list_base[g] + list[g].size())) begin
          count++;
        end
      end
      return count;
    endfunction

    function packet_c next_for_port(int g, int port);
      int unsigned position;
      position = next_packet[g][port] - list_base[g];
      if (!bitmap[g][port] || position >= list[g].size()) begin
        return null;
      end
      return list[g][position];
    endfunction

    // Drop packets that every member port has read.
    function void retire(int g);
      bit done;
      while (list[g].size() > 0) begin
        done = 1'b1;
        for (int p = 0; p < PORTS; p++) begin
          if (bitmap[g][p] && next_packet[g][p] <= list_base[g]) begin
            done = 1'b0;
          end
        end
        if (!done || !list[g][0].complete) begin
          break;
        end
        void'(list[g].pop_front());
        list_base[g]++;
      end
    endfunction

    // Check one cell sent on a port; returns 0 with a message on a mismatch.
    function bit egress_cell(int port, cell_t item);
      packet_c candidate;
      packet_c expected_packet;
      cell_t expected;
      int found;
      int bound;
      message = "";
      if (!in_packet[port]) begin
        if (!item.sop) begin
          message = $sformatf("port %0d: cell outside a packet (%s)", port, cell_text(item));
          return 1'b0;
        end
        found = -1;
        for (int g = 0; g < num_groups; g++) begin
          candidate = next_for_port(g, port);
          if (candidate == null) begin
            continue;
          end
          if (candidate.cells.size() > 0 && candidate.cells[0] === item) begin
            found = g;
            expected_packet = candidate;
          end
        end
        if (found < 0) begin
          message = $sformatf("port %0d: first cell matches no group's next packet (%s); %s", port, cell_text(item), port_expectation(port));
          return 1'b0;
        end
        if (expected_packet.beyond_parity) begin
          message = $sformatf("port %0d: packet %0d of group %0d sent after a link entry that failed parity", port, expected_packet.id, found);
          return 1'b0;
        end
        if (!expected_packet.complete || expected_packet.complete_cycle >= cycle) begin
          message = $sformatf("port %0d: packet %0d of group %0d started before its last cell entered the slice", port, expected_packet.id, found);
          return 1'b0;
        end

        // round robin by whole packets, with room for the reads already queued
        bound = count_port_groups(port) + 6;
        for (int g = 0; g < num_groups; g++) begin
          candidate = next_for_port(g, port);
          if (candidate == null) begin
            continue;
          end
          if (g != found && candidate.complete && !candidate.beyond_parity && !parked[g]) begin
            passed_over[port][g]++;
            if (passed_over[port][g] > most_passed_over) begin
              most_passed_over = passed_over[port][g];
            end
            if (passed_over[port][g] > bound) begin
              message = $sformatf("port %0d: group %0d passed over %0d times while its packet %0d waited", port, g, passed_over[port][g], candidate.id);
              return 1'b0;
            end
          end
        end
        passed_over[port][found] = 0;

        // strict round robin after the group served last, from the groups waiting long enough
        if (last_group[port] >= 0) begin
          for (int step = 1; step < num_groups; step++) begin
            int g;
            g = (last_group[port] + step) % num_groups;
            if (g == found) begin
              break;
            end
            candidate = next_for_port(g, port);
            if (candidate == null) begin
              continue;
            end
            if (candidate.complete && !candidate.beyond_parity && !candidate.parity_cell && !parked[g] && candidate.complete_cycle + ROUND_ROBIN_SLACK < last_end[port]) begin
              message = $sformatf("port %0d: group %0d served after group %0d while group %0d, between them in round-robin order, had packet %0d complete since cycle %0d", port, found, last_group[port], g, candidate.id, candidate.complete_cycle);
              return 1'b0;
            end
          end
        end
        in_packet[port] = 1'b1;
        current_group[port] = found;
        current[port] = expected_packet;
        current_cell[port] = 0;
      end else begin
        expected = current[port].cells[current_cell[port]];
        if (item !== expected) begin
          message = $sformatf("port %0d: cell %0d of packet %0d of group %0d: got %s, expected %s", port, current_cell[port], current[port].id, current_group[port], cell_text(item), cell_text(expected));
          return 1'b0;
        end
      end

      // advance the port
      last_egress_cycle = cycle;
      egress_seen = 1'b1;
      read_cells[current_group[port]][port]++;
      mark_read(current_group[port]);
      cells_sent[port]++;
      current_cell[port]++;
      if (item.eop) begin
        packets_sent[port]++;
        in_packet[port] = 1'b0;
        last_group[port] = current_group[port];
        last_end[port] = cycle;
        next_packet[current_group[port]][port]++;
        retire(current_group[port]);
        current[port] = null;
        current_group[port] = -1;
      end
      return 1'b1;
    endfunction

    // A core reset cuts the packet that a port is sending, and its MAC drops it.
    function void cut_port(int port);
      in_packet[port] = 1'b0;
      last_group[port] = -1;
      current[port] = null;
      current_group[port] = -1;
    endfunction

    function string port_expectation(int port);
      string text;
      packet_c candidate;
      text = "";
      for (int g = 0; g < num_groups; g++) begin
        candidate = next_for_port(g, port);
        if (candidate != null) begin
          text = {text, $sformatf("group %0d next packet %0d (%0d cells, %s) first %s; ", g, candidate.id, candidate.cells.size(), complete_text(candidate.complete), cell_text(candidate.cells[0]))};
        end
      end
      if (text == "") begin
        text = "no packet expected";
      end
      return text;
    endfunction

    // Every packet sent that must be sent; a parked group's rest is never sent.
    function bit port_drained(int port);
      packet_c candidate;
      if (in_packet[port]) begin
        return 1'b0;
      end
      for (int g = 0; g < num_groups; g++) begin
        candidate = next_for_port(g, port);
        if (candidate == null) begin
          continue;
        end
        if (!candidate.parity_cell && !candidate.beyond_parity) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function int cells_waiting(int port);
      int count;
      packet_c candidate;
      count = 0;
      for (int g = 0; g < num_groups; g++) begin
        for (int unsigned position = 0; position < list[g].size(); position++) begin
          candidate = list[g][position];
          if (bitmap[g][port] && list_base[g] + position >= next_packet[g][port] && !candidate.parity_cell && !candidate.beyond_parity) begin
            count += candidate.cells.size();
          end
        end
      end
      return count;
    endfunction

    // registers

    function bit mapped(logic [11:0] address);
      if (address == ADDR_CONFIG || address == ADDR_STATUS || address == ADDR_DIAG) return 1'b1;
      if (address == ADDR_DROP_COUNT || address == ADDR_PARITY_COUNT) return 1'b1;
      if (address >= ADDR_FREE_COUNT && address < ADDR_FREE_COUNT + BANKS) return 1'b1;
      if (address >= ADDR_CELLS_SENT && address < ADDR_CELLS_SENT + 2 * PORTS) return 1'b1;
      if (address >= ADDR_GROUP && address < ADDR_GROUP + num_groups) return 1'b1;
      if (address >= ADDR_RETAINED && address < ADDR_RETAINED + num_groups) return 1'b1;
      return 1'b0;
    endfunction

    function logic [31:0] config_value();
      return {24'd0, 4'(limit), 3'd0, ingress_enable};
    endfunction

    function logic [31:0] group_value(int g);
      return {22'd0, non_empty(g), enabled[g], bitmap[g]};
    endfunction

    // Value of a register once traffic has settled; mask gives the bits that the model knows.
    function void read(logic [11:0] address, output logic [31:0] value, output logic [31:0] mask, output bit error);
      value = 32'd0;
      mask = 32'hFFFF_FFFF;
      error = 1'b0;
      if (!mapped(address)) begin
        error = 1'b1;
      end else if (address == ADDR_CONFIG) begin
        value = config_value();
      end else if (address == ADDR_STATUS) begin
        value = {30'd0, parity_seen, free_total() > 0};
        mask = 32'hFFFF_00FF;
      end else if (address == ADDR_DIAG) begin
        value = {31'd0, inject_parity};
      end else if (address == ADDR_DROP_COUNT) begin
        value = drop_count;
      end else if (address == ADDR_PARITY_COUNT) begin
        value = 32'd0;
        mask = parity_seen ? 32'd0 : 32'hFFFF_FFFF;
      end else if (address >= ADDR_FREE_COUNT && address < ADDR_FREE_COUNT + BANKS) begin
        value = 32'd0;
        mask = 32'hFFFF_FE00;
      end else if (address >= ADDR_CELLS_SENT && address < ADDR_CELLS_SENT + 2 * PORTS) begin
        value = address[0] ? packets_sent[(address - ADDR_CELLS_SENT) / 2] : cells_sent[(address - ADDR_CELLS_SENT) / 2];
      end else if (address >= ADDR_GROUP && address < ADDR_GROUP + num_groups) begin
        value = group_value(int'(address - ADDR_GROUP));
      end else begin
        value = retained(int'(address - ADDR_RETAINED));
        if (parked[int'(address - ADDR_RETAINED)]) begin
          mask = 32'hFFFF_F000;
        end
      end
    endfunction

    // Whether a group write is refused, and why, against the settled state.
    function bit group_refused(int g, logic [31:0] data, output string reason);
      logic [7:0] new_bitmap;
      bit new_enable;
      new_bitmap = data[7:0];
      new_enable = data[8];
      reason = "";
      if (new_enable && new_bitmap == 8'h00) begin
        reason = "enable with a zero bitmap";
      end
      for (int h = 0; h < num_groups; h++) begin
        if (new_enable && h != g && bitmap[h] == new_bitmap && (enabled[h] || non_empty(h))) begin
          reason = $sformatf("enable with the bitmap of group %0d", h);
        end
      end
      if (new_enable && !holds_cell[g] && free_total() <= 0) begin
        reason = "first enable while no free cell is ready";
      end
      if (new_bitmap != bitmap[g] && (enabled[g] || non_empty(g))) begin
        reason = "bitmap change of an enabled or non-empty group";
      end
      return reason != "";
    endfunction

    // Apply an acknowledged write; returns the expected reg_error.
    function bit write(logic [11:0] address, logic [31:0] data, output string reason);
      int g;
      reason = "";
      if (!mapped(address)) begin
        reason = "unmapped address";
        return 1'b1;
      end
      if (address == ADDR_CONFIG) begin
        ingress_enable = data[0];
        if (revision_b) begin
          if (data[7:4] != limit) begin
            limit_other = limit;
            limit_settle_cycle = cycle + LIMIT_LAG_CYCLES;
          end
          limit = data[7:4];
          limit_pending = 1'b0;
        end
        return 1'b0;
      end
      if (address == ADDR_DIAG) begin
        inject_parity = data[0];
        return 1'b0;
      end
      if (address >= ADDR_GROUP && address < ADDR_GROUP + num_groups) begin
        g = int'(address - ADDR_GROUP);
        if (group_refused(g, data, reason)) begin
          return 1'b1;
        end
        if (!non_empty(g)) begin
          for (int p = 0; p < PORTS; p++) begin
            next_packet[g][p] = list_base[g] + list[g].size();
            read_cells[g][p] = stored[g];
          end
          read_marks[g].delete();
          settled_read[g] = stored[g];
        end
        // A first enable stalls the ingress for one cycle before its acknowledge.
        if (data[8] && !holds_cell[g] && timed_seen && last_timed_cycle + ENABLE_LAG_CYCLES > cycle) begin
          bench_log::fail(cycle, $sformatf("limit: first enable of group %0d acknowledged %0d cycles after a first cell whose outcome rests on an ingress without stalls", g, cycle - last_timed_cycle));
        end
        bitmap[g] = data[7:0];
        enabled[g] = data[8];
        if (data[8]) begin
          holds_cell[g] = 1'b1;
        end
        return 1'b0;
      end
      reason = "read-only register";
      return 1'b1;
    endfunction

  endclass

endpackage
