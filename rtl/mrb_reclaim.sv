// Reclaim
module mrb_reclaim
  import mrb_pkg::*;
#(
  parameter int NUM_GROUPS = 48
) (
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         reset_pending,
  input  logic                                         scan_en,

  // ingress writes of this cycle, by group
  input  logic [NUM_GROUPS-1:0]                        write_select,

  // first enable of a group, with its next cell
  input  logic                                         head_setup_valid,
  input  logic [HEAD_ADDRESS_BITS-1:0]                 head_setup_group,
  input  logic [POINTER_BITS-1:0]                      head_setup_pointer,

  // first cells matched and not yet written, as of the next cycle
  input  logic [NUM_GROUPS-1:0]                        match_pending,

  // pointer port of the engines
  output logic [HEAD_ADDRESS_BITS-1:0]                 read_group,
  input  logic [NUM_PORTS-1:0][POINTER_BITS-1:0]       port_pointer,
  input  logic [NUM_PORTS-1:0]                         port_member,
  input  logic [NUM_PORTS-1:0]                         move_valid,
  input  logic [NUM_PORTS-1:0][HEAD_ADDRESS_BITS-1:0]  move_group,

  // link entries that the banks return, and the cells of those that egress reads return
  input  link_entry_t [NUM_BANKS-1:0]                  bank_link_entry,
  input  logic [NUM_BANKS-1:0]                         link_egress,
  input  logic [NUM_BANKS-1:0][INDEX_BITS-1:0]         link_index,

  // successor fetches, one lane for the even banks and one for the odd banks
  output logic [1:0]                                   fetch_valid,
  output logic [1:0][POINTER_BITS-1:0]                 fetch_pointer,
  input  logic [NUM_BANKS-1:0]                         fetch_grant,

  // freed cells to the allocator, up to two in a cycle
  output logic                                         return_valid,
  output logic [POINTER_BITS-1:0]                      return_pointer,
  output logic                                         return2_valid,
  output logic [POINTER_BITS-1:0]                      return2_pointer,
  input  logic [NUM_BANKS-1:0]                         return_ready,
  input  logic [NUM_BANKS-1:0]                         return_room,

  // status
  output logic [NUM_GROUPS-1:0][LENGTH_BITS-1:0]       retained,
  output logic [NUM_GROUPS-1:0]                        nonempty,
  output logic                                         fetch_throttle,
  output logic [NUM_BANKS-1:0]                         parity_bank
);

  // Index a group array with exactly the bits it needs, so that no read passes the end at a
  // power-of-two group count.
  localparam int GROUP_BITS = $clog2(NUM_GROUPS);

  localparam int CHAIN_CELLS = 8;
  localparam int LANES = 2;
  localparam int LANE_DEPTH = 8;
  localparam int URGENT_LEVEL = 3;
  localparam logic [3:0] LANE_OPEN_LIMIT = 4'd3;
  localparam logic [3:0] LANE_THROTTLE_LIMIT = 4'd5;

  typedef struct packed {
    logic [HEAD_ADDRESS_BITS-1:0] group;
    logic [POINTER_BITS-1:0]      pointer;
  } fetch_t;

  // group state
  logic [NUM_GROUPS-1:0][POINTER_BITS-1:0] successor;
  logic [NUM_GROUPS-1:0]                   successor_valid;
  logic [NUM_GROUPS-1:0][POINTER_BITS-1:0] second;
  logic [NUM_GROUPS-1:0]                   second_valid;
  logic [NUM_GROUPS-1:0][POINTER_BITS-1:0] tip;
  logic [NUM_GROUPS-1:0]                   chain_bad;
  logic [NUM_GROUPS-1:0]                   fetch_pending;
  logic [NUM_GROUPS-1:0]                   fetch_stale;
  logic [NUM_GROUPS-1:0]                   mark;
  logic [NUM_GROUPS-1:0]                   parked;
  logic [NUM_GROUPS-1:0]                   move_set;
  logic [NUM_GROUPS-1:0]                   setup_select;

  // egress link entries, registered
  logic [NUM_BANKS-1:0]                    snoop_valid;
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0]    snoop_index;
  logic [NUM_BANKS-1:0][POINTER_BITS-1:0]  snoop_next;

  // decision pipeline: pick, read, gather, decide
  logic [NUM_GROUPS-1:0]                   busy;
  logic [NUM_GROUPS-1:0]                   candidate;
  logic [NUM_GROUPS-1:0]                   deep;
  logic [NUM_GROUPS-1:0]                   held;
  logic [NUM_GROUPS-1:0]                   urgent;
  logic [NUM_GROUPS-1:0]                   pick_set;
  logic [NUM_GROUPS-1:0]                   above_last;
  logic [NUM_GROUPS-1:0]                   choice_high;
  logic [NUM_GROUPS-1:0]                   choice_low;
  logic [NUM_GROUPS-1:0]                   choice;
  logic [HEAD_ADDRESS_BITS-1:0]            last_pick;
  logic                                    read_valid;
  logic [NUM_GROUPS-1:0]                   read_select;
  logic                                    gather_valid;
  logic [HEAD_ADDRESS_BITS-1:0]            gather_group;
  logic [NUM_GROUPS-1:0]                   gather_select;
  logic                                    gather_moved;
  logic [POINTER_BITS-1:0]                 gather_successor;
  logic                                    gather_successor_valid;
  logic [POINTER_BITS-1:0]                 gather_second;
  logic                                    gather_second_valid;
  logic                                    decide_valid;
  logic [HEAD_ADDRESS_BITS-1:0]            decide_group;
  logic [NUM_GROUPS-1:0]                   decide_select;
  logic [POINTER_BITS-1:0]                 decide_head;
  logic [POINTER_BITS-1:0]                 decide_successor;
  logic                                    decide_successor_valid;
  logic [POINTER_BITS-1:0]                 decide_second;
  logic                                    decide_second_valid;
  logic                                    decide_moved;
  logic [NUM_PORTS-1:0][POINTER_BITS-1:0]  decide_pointer;
  logic [NUM_PORTS-1:0]                    decide_member;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LINK_WORD_BITS-1:0]               head_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // decision
  logic                                    head_hit;
  logic [$clog2(NUM_PORTS)-1:0]            hold_port;
  logic                                    successor_hit;
  logic                                    second_hit;
  logic [BANK_BITS-1:0]                    head_bank;
  logic [BANK_BITS-1:0]                    successor_bank;
  logic [NUM_BANKS-1:0]                    bank_arriving;
  logic [NUM_BANKS-1:0]                    bank_open;
  logic                                    return_open;
  logic                                    second_open;
  logic                                    successor_open;
  logic                                    decide;
  logic                                    free;
  logic                                    double;
  logic                                    single;
  logic                                    skip;
  logic                                    drop;
  logic                                    hold;
  logic                                    clear;
  logic                                    freed;
  logic                                    freed_two;
  logic [NUM_GROUPS-1:0]                   freed_select;

  // fetch requests
  logic [NUM_GROUPS-1:0]                   fetch_want;
  logic [NUM_GROUPS-1:0]                   above_fetch;
  logic [NUM_GROUPS-1:0]                   fetch_high;
  logic [NUM_GROUPS-1:0]                   fetch_low;
  logic [NUM_GROUPS-1:0]                   fetch_choice;
  logic [HEAD_ADDRESS_BITS-1:0]            fetch_group;
  logic [HEAD_ADDRESS_BITS-1:0]            last_fetch;
  logic [POINTER_BITS-1:0]                 fetch_cell;
  logic                                    fetch_open;
  logic                                    fetch_go;

  // heads memory
  logic                                    head_write;
  logic [HEAD_ADDRESS_BITS-1:0]            head_write_group;
  logic [POINTER_BITS-1:0]                 head_write_pointer;
  logic                                    head_read_enable;
  logic                                    head_write_enable;

  // fetch lanes
  logic [LANES-1:0]                        lane_grant;
  logic [LANES-1:0]                        response_valid;
  logic [LANES-1:0][HEAD_ADDRESS_BITS-1:0] response_group;
  link_entry_t [LANES-1:0]                 response_entry;
  logic [LANES-1:0][BANK_BITS-1:0]         response_bank;
  logic [LANES-1:0]                        response_good;
  fetch_t [LANES-1:0]                      lane_front;
  logic [LANES-1:0][$clog2(LANE_DEPTH):0]  lane_count;

  // Lowest set bit, through a prefix OR.
  function automatic logic [NUM_GROUPS-1:0] lowest_one(logic [NUM_GROUPS-1:0] vector);
    logic [NUM_GROUPS-1:0] prefix;
    prefix = vector;
    for (int step = 1; step < NUM_GROUPS; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    lowest_one = vector & ~(prefix << 1);
  endfunction

  // Index of a one-hot vector.
  function automatic logic [HEAD_ADDRESS_BITS-1:0] encode(logic [NUM_GROUPS-1:0] onehot);
    encode = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      encode = encode | ({HEAD_ADDRESS_BITS{onehot[g]}} & HEAD_ADDRESS_BITS'(g));
    end
  endfunction

  // Row of a group array picked by a one-hot vector.
  function automatic logic [POINTER_BITS-1:0] pick_row(logic [NUM_GROUPS-1:0] onehot, logic [NUM_GROUPS-1:0][POINTER_BITS-1:0] rows);
    pick_row = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      pick_row = pick_row | ({POINTER_BITS{onehot[g]}} & rows[g]);
    end
  endfunction

  // decode the events of this cycle
  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      move_set[g] = 1'b0;
      for (int e = 0; e < NUM_PORTS; e++) begin
        move_set[g] = move_set[g] | (move_valid[e] && move_group[e] == HEAD_ADDRESS_BITS'(g));
      end
      setup_select[g] = head_setup_valid && head_setup_group == HEAD_ADDRESS_BITS'(g);
    end
  end

  // Register the link entries of the egress reads that pass parity, so that the long wires
  // from the banks end at a flop.
  always_ff @(posedge clk) begin
    if (reset) begin
      snoop_valid <= '0;
      snoop_index <= '0;
      snoop_next <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        snoop_valid[b] <= link_egress[b] && !(^{bank_link_entry[b].next, bank_link_entry[b].eop, bank_link_entry[b].bytes, bank_link_entry[b].parity});
        snoop_index[b] <= link_index[b];
        snoop_next[b] <= bank_link_entry[b].next;
      end
    end
  end

  // pick a marked group whose successor is valid
  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      busy[g] = read_select[g] || gather_select[g] || decide_select[g];
      candidate[g] = mark[g] && successor_valid[g] && !parked[g] && !busy[g];
      above_last[g] = HEAD_ADDRESS_BITS'(g) > last_pick;
    end
  end

  // A group whose chain holds three cells or more goes first, so that a group with a large
  // share of the cells gets the decisions that keep its chain from filling. A group whose last
  // decision found a member port at the head waits its turn until that port moves, because a
  // faster member's reads would otherwise keep winning it the pick while it frees nothing.
  assign urgent = candidate & deep & ~held;
  assign pick_set = (|urgent) ? urgent : candidate;
  assign choice_high = lowest_one(pick_set & above_last);
  assign choice_low = lowest_one(pick_set);
  assign choice = (|choice_high) ? choice_high : choice_low;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_select <= '0;
      last_pick <= '0;
    end else begin
      read_valid <= |candidate;
      read_select <= choice;
      if (read_valid) begin
        last_pick <= read_group;
      end
    end
  end

  assign read_group = encode(read_select);

  // moves after the pointers were read
  always_comb begin
    gather_moved = 1'b0;
    for (int e = 0; e < NUM_PORTS; e++) begin
      gather_moved = gather_moved | (move_valid[e] && move_group[e] == gather_group);
    end
  end

  // read stage: heads memory and the engines' pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      gather_valid <= 1'b0;
      gather_group <= '0;
      gather_select <= '0;
    end else begin
      gather_valid <= read_valid;
      gather_group <= read_group;
      gather_select <= read_select;
    end
  end

  // Read the successor and the second successor in the gather stage, where a second that
  // arrived after the pick is already in its flops.
  assign gather_successor = pick_row(gather_select, successor);
  assign gather_successor_valid = |(gather_select & successor_valid);
  assign gather_second = pick_row(gather_select, second);
  assign gather_second_valid = |(gather_select & second_valid);

  // gather stage
  always_ff @(posedge clk) begin
    if (reset) begin
      decide_valid <= 1'b0;
      decide_group <= '0;
      decide_select <= '0;
      decide_head <= '0;
      decide_successor <= '0;
      decide_successor_valid <= 1'b0;
      decide_second <= '0;
      decide_second_valid <= 1'b0;
      decide_moved <= 1'b0;
      decide_pointer <= '0;
      decide_member <= '0;
    end else begin
      decide_valid <= gather_valid;
      decide_group <= gather_group;
      decide_select <= gather_select;
      decide_head <= head_read_data[POINTER_BITS-1:0];
      decide_successor <= gather_successor;
      decide_successor_valid <= gather_successor_valid;
      decide_second <= gather_second;
      decide_second_valid <= gather_second_valid;
      decide_moved <= gather_moved;
      decide_pointer <= port_pointer;
      decide_member <= port_member;
    end
  end

  // compare the member ports' pointers with the head and the two successors
  always_comb begin
    head_hit = 1'b0;
    successor_hit = 1'b0;
    second_hit = 1'b0;
    for (int e = 0; e < NUM_PORTS; e++) begin
      head_hit = head_hit | (decide_member[e] && decide_pointer[e] == decide_head);
      successor_hit = successor_hit | (decide_member[e] && decide_pointer[e] == decide_successor);
      second_hit = second_hit | (decide_member[e] && decide_pointer[e] == decide_second);
    end
  end

  // A bank takes a returned cell while its hold is empty, or while it has a place left and
  // neither return register holds a cell for it.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_arriving[b] = (return_valid && return_pointer[POINTER_BITS-1:INDEX_BITS] == BANK_BITS'(b))
        || (return2_valid && return2_pointer[POINTER_BITS-1:INDEX_BITS] == BANK_BITS'(b));
      bank_open[b] = return_ready[b] || (return_room[b] && !bank_arriving[b]);
    end
  end

  // lowest member port at the head
  always_comb begin
    hold_port = '0;
    for (int e = NUM_PORTS - 1; e >= 0; e--) begin
      if (decide_member[e] && decide_pointer[e] == decide_head) begin
        hold_port = ($clog2(NUM_PORTS))'(e);
      end
    end
  end

  assign head_bank = decide_head[POINTER_BITS-1:INDEX_BITS];
  assign successor_bank = decide_successor[POINTER_BITS-1:INDEX_BITS];
  assign return_open = bank_open[head_bank];
  assign second_open = successor_bank != head_bank && bank_open[successor_bank];
  assign successor_open = bank_open[successor_bank];

  // The heads memory has one write port, and the first enable of a group takes it.
  assign decide = decide_valid && decide_successor_valid && !head_setup_valid && return_open;
  assign free = decide && !head_hit;
  assign hold = decide && head_hit;

  // Free the successor with the head when no member port still has to read it and its bank
  // can take it too.
  assign double = free && decide_second_valid && !successor_hit && second_open;
  assign single = free && !double;

  // While the head's bank can take no returned cell, free the successor alone when every member
  // port is past it and a second follows it. The head stays, and its link entry, which still
  // names the freed cell, is never read again, because every member has read it. Otherwise a
  // closed bank would stop the group's frees while its ports read on and fill the chain.
  assign skip = decide_valid && decide_successor_valid && decide_second_valid && !head_setup_valid && !return_open
    && !head_hit && !successor_hit && successor_open;
  assign drop = free || skip;

  // A decision that frees nothing clears the mark unless a pointer moved after it was read. One
  // that frees keeps it while every member port is already past the new head as well.
  assign clear = ((single && successor_hit) || (double && second_hit) || hold) && !decide_moved;

  // Each group keeps a chain of up to eight cells after its head, from the successor on. The member
  // ports' reads extend it at its far end, its tip, and a fetch of the tip's link entry does so
  // where no read came. A free takes one or two cells off its near end. A read of the tip that
  // finds the chain full teaches nothing, and when it was the last member's read of that tip,
  // only fetches, one cell at a time, can extend the chain again.
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
    logic [CHAIN_CELLS:1][POINTER_BITS-1:0] chain;
    logic [CHAIN_CELLS:1]                   valid;
    logic [CHAIN_CELLS:1][POINTER_BITS-1:0] chain_next;
    logic [CHAIN_CELLS:1]                   valid_next;
    logic [CHAIN_CELLS:1]                   load;
    logic [CHAIN_CELLS:1]                   level_clk;
    logic [POINTER_BITS-1:0]                tip_cell;
    logic [BANK_BITS-1:0]                   tip_bank;
    logic                                   full;
    logic                                   snoop_hit;
    logic [LANES-1:0]                       response_hit;
    logic                                   response_here;
    logic                                   response_take;
    logic                                   response_fine;
    logic [POINTER_BITS-1:0]                response_cell;
    logic                                   learn;
    logic [POINTER_BITS-1:0]                learn_cell;
    logic                                   free_here;
    logic                                   drop_here;
    logic                                   double_here;
    logic [1:0]                             step;
    logic                                   tip_moves;
    logic                                   issue;

    // find the tip
    // The valid bits fill from the first level, which holds the head while no bit is set, so the
    // tip is always a cell.
    always_comb begin
      tip_cell = chain[1];
      for (int l = 1; l <= CHAIN_CELLS; l++) begin
        if (valid[l]) begin
          tip_cell = chain[l];
        end
      end
    end

    assign tip_bank = tip_cell[POINTER_BITS-1:INDEX_BITS];
    assign full = valid[CHAIN_CELLS];
    assign tip[g] = tip_cell;

    // learn the tip's link entry from an egress read or from the group's fetch
    assign snoop_hit = !full && snoop_valid[tip_bank] && snoop_index[tip_bank] == tip_cell[INDEX_BITS-1:0];

    // A fetch answers for the tip that the group had when it was requested, unless the tip has
    // moved since.
    always_comb begin
      response_here = 1'b0;
      response_fine = 1'b0;
      response_cell = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        response_hit[lane] = response_valid[lane] && response_group[lane] == HEAD_ADDRESS_BITS'(g);
        response_here = response_here | response_hit[lane];
        response_fine = response_fine | (response_hit[lane] && response_good[lane]);
        response_cell = response_cell | ({POINTER_BITS{response_hit[lane]}} & response_entry[lane].next);
      end
    end

    assign response_take = response_here && fetch_pending[g] && !fetch_stale[g] && !full;
    assign learn = snoop_hit || (response_take && response_fine);
    assign learn_cell = snoop_hit ? snoop_next[tip_bank] : response_cell;

    assign free_here = free && decide_select[g];
    assign drop_here = drop && decide_select[g];
    assign double_here = double && decide_select[g];
    assign step = double_here ? 2'd2 : 2'd1;

    // Take one or two cells off the near end, where the first level then holds the new head if
    // nothing follows it, and add a learned cell at the first free level.
    always_comb begin
      chain_next = chain;
      valid_next = valid;
      load = '0;
      if (setup_select[g]) begin
        chain_next[1] = head_setup_pointer;
        valid_next = '0;
        load[1] = 1'b1;
      end else begin
        if (drop_here) begin
          for (int l = 1; l <= CHAIN_CELLS; l++) begin
            if (l + step <= CHAIN_CELLS) begin
              chain_next[l] = chain[l + step];
              valid_next[l] = valid[l + step];
              load[l] = valid[l + step];
            end else begin
              valid_next[l] = 1'b0;
            end
          end
          if (!valid[step + 1]) begin
            chain_next[1] = chain[step];
            load[1] = double_here;
          end
        end
        if (learn) begin
          for (int l = 1; l <= CHAIN_CELLS; l++) begin
            if (!valid_next[l] && (l == 1 || valid_next[l - 1])) begin
              chain_next[l] = learn_cell;
              load[l] = 1'b1;
            end
          end
          valid_next = {valid_next[CHAIN_CELLS-1:1], 1'b1};
        end
      end
    end

    for (genvar lv = 1; lv <= CHAIN_CELLS; lv++) begin : g_level
      mrb_clock_gate u_level_gate (
        .clk         (clk),
        .enable      (reset || load[lv]),
        .test_enable (scan_en),
        .gated_clk   (level_clk[lv])
      );

      always_ff @(posedge level_clk[lv]) begin
        chain[lv] <= chain_next[lv];
      end
    end

    assign successor[g] = chain[1];
    assign second[g] = chain[2];
    assign successor_valid[g] = valid[1];
    assign second_valid[g] = valid[2];
    assign deep[g] = valid[URGENT_LEVEL];

    // Note the port that held the head, until it moves. A hold whose port has already moved
    // notes nothing.
    logic [$clog2(NUM_PORTS)-1:0] held_port;
    logic                         held_moves;
    logic                         hold_moves;

    assign held_moves = move_valid[held_port] && move_group[held_port] == HEAD_ADDRESS_BITS'(g);
    assign hold_moves = move_valid[hold_port] && move_group[hold_port] == HEAD_ADDRESS_BITS'(g);

    always_ff @(posedge clk) begin
      if (reset) begin
        held[g] <= 1'b0;
        held_port <= '0;
      end else if (setup_select[g]) begin
        held[g] <= 1'b0;
      end else if (decide && decide_select[g]) begin
        held[g] <= hold && !decide_moved && !hold_moves;
        held_port <= hold_port;
      end else if (held_moves) begin
        held[g] <= 1'b0;
      end
    end

    // A free leaves the tip where it is, so only a first enable or a learned cell moves it.
    assign tip_moves = setup_select[g] || learn;
    assign issue = fetch_go && fetch_choice[g];

    always_ff @(posedge clk) begin
      if (reset) begin
        valid <= '0;
        chain_bad[g] <= 1'b0;
        fetch_pending[g] <= 1'b0;
        fetch_stale[g] <= 1'b0;
        mark[g] <= 1'b0;
        parked[g] <= 1'b0;
      end else begin
        valid <= valid_next;
        mark[g] <= move_set[g] || (mark[g] && !(clear && decide_select[g]));

        // At most one fetch of a group is on its way. It goes stale when the tip moves before
        // it returns, also in the cycle in which it is requested.
        fetch_pending[g] <= issue || (fetch_pending[g] && !response_here);
        fetch_stale[g] <= issue ? tip_moves : fetch_pending[g] && !response_here && (fetch_stale[g] || tip_moves);

        // A fetch whose entry fails parity parks the group when the entry is its head's, and
        // otherwise only stops further fetches until the next free, whose own fetch of the
        // head's entry then parks the group.
        if (setup_select[g]) begin
          chain_bad[g] <= 1'b0;
          parked[g] <= 1'b0;
        end else if (free_here) begin
          chain_bad[g] <= 1'b0;
        end else if (response_take && !response_fine && !snoop_hit) begin
          if (!valid[1]) begin
            parked[g] <= 1'b1;
          end else begin
            chain_bad[g] <= 1'b1;
          end
        end
      end
    end
  end

  // Fetch the tip's link entry for a group whose chain holds fewer than two cells, once the
  // tip is written, while no fetch of the group is on its way. The tip is written while the
  // retained length exceeds its level, which is one with a successor and zero without. Leave out a group freed in the cycle before, whose length
  // is lowered only now. Requests go out one group a cycle, round-robin, while both lanes hold
  // three requests or fewer.
  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      fetch_want[g] = !fetch_pending[g] && !parked[g] && !chain_bad[g] && !setup_select[g] && !(freed && freed_select[g])
        && !second_valid[g] && retained[g] > LENGTH_BITS'(successor_valid[g]);
      above_fetch[g] = HEAD_ADDRESS_BITS'(g) > last_fetch;
    end
  end

  assign fetch_high = lowest_one(fetch_want & above_fetch);
  assign fetch_low = lowest_one(fetch_want);
  assign fetch_choice = (|fetch_high) ? fetch_high : fetch_low;
  assign fetch_group = encode(fetch_choice);
  assign fetch_cell = pick_row(fetch_choice, tip);
  assign fetch_open = lane_count[0] <= ($clog2(LANE_DEPTH)+1)'(LANE_OPEN_LIMIT) && lane_count[1] <= ($clog2(LANE_DEPTH)+1)'(LANE_OPEN_LIMIT);
  assign fetch_go = |fetch_want && fetch_open;

  // A request goes out only while both lanes hold three or fewer, so that a lane holds four at
  // most, which its assertion checks. The stall of the ingress at five stays as the guard of the
  // lanes' depth and does not fire while that holds.
  assign fetch_throttle = lane_count[0] >= ($clog2(LANE_DEPTH)+1)'(LANE_THROTTLE_LIMIT) || lane_count[1] >= ($clog2(LANE_DEPTH)+1)'(LANE_THROTTLE_LIMIT);

  always_ff @(posedge clk) begin
    if (reset) begin
      last_fetch <= '0;
    end else if (fetch_go) begin
      last_fetch <= fetch_group;
    end
  end

  // Count freed cells one cycle late, to keep the decision off the length adders. The group is
  // not decided again within that cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      freed <= 1'b0;
      freed_two <= 1'b0;
      freed_select <= '0;
    end else begin
      freed <= drop;
      freed_two <= double;
      freed_select <= decide_select;
    end
  end

  // retained lengths and non-empty flags
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_length
    logic                   increment;
    logic                   decrement;
    logic [LENGTH_BITS-1:0] length_next;
    logic                   length_clk;
    logic [LENGTH_BITS-1:0] length;

    assign increment = write_select[g];
    assign decrement = freed && freed_select[g];
    assign length_next = retained[g] + LENGTH_BITS'(increment) - (decrement ? (freed_two ? LENGTH_BITS'(2) : LENGTH_BITS'(1)) : '0);


    mrb_clock_gate u_length_gate (
      .clk         (clk),
      .enable      (reset || increment || decrement),
      .test_enable (scan_en),
      .gated_clk   (length_clk)
    );

    always_ff @(posedge length_clk) begin
      if (reset) begin
        length <= '0;
      end else begin
        length <= length_next;
      end
    end

    assign retained[g] = length;

    always_ff @(posedge clk) begin
      if (reset) begin
        nonempty[g] <= 1'b0;
      end else begin
        nonempty[g] <= length_next != '0 || match_pending[g];
      end
    end
  end

  // heads memory
  assign head_write = head_setup_valid || free;
  assign head_write_group = head_setup_valid ? head_setup_group : decide_group;
  assign head_write_pointer = head_setup_valid ? head_setup_pointer : (double ? decide_second : decide_successor);

  // Keep the heads memory idle in reset, while the decision pipeline may still hold uncleared state.
  assign head_read_enable = !reset && read_valid;
  assign head_write_enable = !reset && head_write;

  mrb_head_ram u_head_ram (
    .clk           (clk),
    .reset         (reset),
    .read_enable   (head_read_enable),
    .read_address  (read_group),
    .read_data     (head_read_data),
    .write_enable  (head_write_enable),
    .write_address (head_write_group),
    .write_data    ({{(LINK_WORD_BITS - POINTER_BITS){1'b0}}, head_write_pointer})
  );

  // freed cells to the allocator
  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
      return_pointer <= '0;
      return2_valid <= 1'b0;
      return2_pointer <= '0;
    end else begin
      return_valid <= free;
      return_pointer <= decide_head;
      return2_valid <= double || skip;
      return2_pointer <= decide_successor;
    end
  end

  // fetch lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fetch_t [LANE_DEPTH-1:0]           storage;
    logic [$clog2(LANE_DEPTH)-1:0]     front;
    logic [$clog2(LANE_DEPTH)-1:0]     back;
    logic                              push;
    logic [$clog2(LANE_DEPTH):0]       count;
    logic                              expect_one;
    logic [1:0]                        expect_bank;
    logic [HEAD_ADDRESS_BITS-1:0]      expect_group;
    logic                              response_one;
    logic [HEAD_ADDRESS_BITS-1:0]      response_group_one;
    logic [BANK_BITS-1:0]              response_bank_one;
    link_entry_t                       response_entry_one;
    fetch_t                            item_in;

    // Successive cells go to successive banks, so the lanes take turns.
    assign push = fetch_go && fetch_cell[INDEX_BITS] == lane[0];
    assign item_in = '{group: fetch_group, pointer: fetch_cell};
    assign lane_front[lane] = storage[front];

    always_comb begin
      lane_grant[lane] = 1'b0;
      for (int b = lane; b < NUM_BANKS; b = b + LANES) begin
        lane_grant[lane] = lane_grant[lane] | fetch_grant[b];
      end
    end

    // entries
    for (genvar slot = 0; slot < LANE_DEPTH; slot++) begin : g_slot
      logic   slot_load;
      logic   slot_clk;
      fetch_t item;

      assign slot_load = push && back == $clog2(LANE_DEPTH)'(slot);

      mrb_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (reset || slot_load),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        item <= item_in;
      end

      assign storage[slot] = item;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        front <= '0;
        back <= '0;
        count <= '0;
      end else begin
        if (lane_grant[lane]) begin
          front <= front + 1'b1;
        end
        if (push) begin
          back <= back + 1'b1;
        end
        count <= count + ($clog2(LANE_DEPTH)+1)'(push) - ($clog2(LANE_DEPTH)+1)'(lane_grant[lane]);
      end
    end

    assign lane_count[lane] = count;
    assign fetch_valid[lane] = count != '0;
    assign fetch_pointer[lane] = lane_front[lane].pointer;

    // granted fetch, then its link entry
    always_ff @(posedge clk) begin
      if (reset) begin
        expect_one <= 1'b0;
        expect_bank <= '0;
        expect_group <= '0;
        response_one <= 1'b0;
        response_group_one <= '0;
        response_bank_one <= '0;
        response_entry_one <= '0;
      end else begin
        expect_one <= lane_grant[lane];
        expect_bank <= lane_front[lane].pointer[POINTER_BITS-1:INDEX_BITS+1];
        expect_group <= lane_front[lane].group;
        response_one <= expect_one;
        response_group_one <= expect_group;
        response_bank_one <= {expect_bank, lane[0]};
        if (expect_one) begin
          response_entry_one <= bank_link_entry[{expect_bank, lane[0]}];
        end
      end
    end

    assign response_valid[lane] = response_one;
    assign response_group[lane] = response_group_one;
    assign response_bank[lane] = response_bank_one;
    assign response_entry[lane] = response_entry_one;
    assign response_good[lane] = !(^{response_entry[lane].next, response_entry[lane].eop, response_entry[lane].bytes, response_entry[lane].parity});

    assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pending !== 1'b0) count <= ($clog2(LANE_DEPTH)+1)'(LANE_DEPTH));
    assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pending !== 1'b0) count <= ($clog2(LANE_DEPTH)+1)'(LANE_OPEN_LIMIT) + 1'b1);
  end

  // parity failures of successor fetches
  always_ff @(posedge clk) begin
    if (reset) begin
      parity_bank <= '0;
    end else begin
      parity_bank <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (response_valid[lane] && !response_good[lane]) begin
          parity_bank[response_bank[lane]] <= 1'b1;
        end
      end
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pending !== 1'b0) !(free && retained[decide_group[GROUP_BITS-1:0]] == '0));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pending !== 1'b0) !(double && retained[decide_group[GROUP_BITS-1:0]] < LENGTH_BITS'(2)));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pending !== 1'b0) !(skip && retained[decide_group[GROUP_BITS-1:0]] < LENGTH_BITS'(2)));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pending !== 1'b0) !(read_valid && head_write && read_group == head_write_group));

endmodule
