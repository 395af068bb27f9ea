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

  // ingress write of this cycle
  input  logic                                         write_valid,
  input  logic [HEAD_ADDRESS_BITS-1:0]                 write_group,
  input  logic [NUM_GROUPS-1:0]                        write_select,
  input  logic [POINTER_BITS-1:0]                      write_pointer,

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

  // successor fetches, one lane for the even banks and one for the odd banks
  output logic [1:0]                                   fetch_valid,
  output logic [1:0][POINTER_BITS-1:0]                 fetch_pointer,
  input  logic [NUM_BANKS-1:0]                         fetch_grant,
  input  link_entry_t [NUM_BANKS-1:0]                  bank_link_entry,

  // freed cells to the allocator
  output logic                                         return_valid,
  output logic [POINTER_BITS-1:0]                      return_pointer,
  input  logic [NUM_BANKS-1:0]                         return_ready,

  // status
  output logic [NUM_GROUPS-1:0][LENGTH_BITS-1:0]       retained,
  output logic [NUM_GROUPS-1:0]                        nonempty,
  output logic                                         fetch_throttle,
  output logic [NUM_BANKS-1:0]                         parity_bank
);

  // Index a group array with exactly the bits it needs, so that no read passes the end at a
  // power-of-two group count.
  localparam int GROUP_BITS = $clog2(NUM_GROUPS);

  localparam int LANES = 2;
  localparam int LANE_DEPTH = 8;
  localparam logic [3:0] LANE_OPEN_LIMIT = 4'd4;
  localparam logic [3:0] LANE_THROTTLE_LIMIT = 4'd5;

  typedef struct packed {
    logic [HEAD_ADDRESS_BITS-1:0] group;
    logic [POINTER_BITS-1:0]      pointer;
  } fetch_t;

  // group state
  logic [NUM_GROUPS-1:0][POINTER_BITS-1:0] successor;
  logic [NUM_GROUPS-1:0]                   successor_valid;
  logic [NUM_GROUPS-1:0]                   fetch_pending;
  logic [NUM_GROUPS-1:0]                   waiting;
  logic [NUM_GROUPS-1:0]                   mark;
  logic [NUM_GROUPS-1:0]                   parked;
  logic [NUM_GROUPS-1:0]                   move_set;
  logic [NUM_GROUPS-1:0]                   setup_select;
  logic [NUM_GROUPS-1:0]                   retained_one;
  logic [NUM_GROUPS-1:0]                   retained_two;

  // decision pipeline: pick, read, gather, decide
  logic [NUM_GROUPS-1:0]                   busy;
  logic [NUM_GROUPS-1:0]                   candidate;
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
  logic [POINTER_BITS-1:0]                 gather_successor;
  logic                                    gather_successor_valid;
  logic                                    decide_valid;
  logic [HEAD_ADDRESS_BITS-1:0]            decide_group;
  logic [NUM_GROUPS-1:0]                   decide_select;
  logic [POINTER_BITS-1:0]                 decide_head;
  logic [POINTER_BITS-1:0]                 decide_successor;
  logic                                    decide_successor_valid;
  logic                                    decide_moved;
  logic [NUM_PORTS-1:0][POINTER_BITS-1:0]  decide_pointer;
  logic [NUM_PORTS-1:0]                    decide_member;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LINK_WORD_BITS-1:0]               head_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [POINTER_BITS-1:0]                 read_successor;
  logic                                    read_successor_valid;
  logic [POINTER_BITS-1:0]                 forward_successor;
  logic                                    forward_successor_valid;
  logic                                    gather_moved;

  // decision
  logic                                    head_hit;
  logic                                    successor_hit;
  logic                                    level_one;
  logic                                    level_two;
  logic                                    write_same;
  logic                                    return_open;
  logic                                    fetch_open;
  logic [LANES-1:0][$clog2(LANE_DEPTH):0]  lane_count;
  logic                                    decide;
  logic                                    free;
  logic                                    hold;
  logic                                    clear;
  logic                                    decision_fetch;
  logic                                    set_waiting;
  logic                                    write_fetch;
  logic                                    freed;
  logic [NUM_GROUPS-1:0]                   freed_select;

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

  // decode the events of this cycle
  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      move_set[g] = 1'b0;
      for (int e = 0; e < NUM_PORTS; e++) begin
        move_set[g] = move_set[g] | (move_valid[e] && move_group[e] == HEAD_ADDRESS_BITS'(g));
      end
      setup_select[g] = head_setup_valid && head_setup_group == HEAD_ADDRESS_BITS'(g);
      retained_one[g] = retained[g] == LENGTH_BITS'(1);
      retained_two[g] = |retained[g][LENGTH_BITS-1:1];
    end
  end

  // pick a marked group whose successor is valid or on its way
  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      busy[g] = read_select[g] || gather_select[g] || decide_select[g];
      candidate[g] = mark[g] && (successor_valid[g] || fetch_pending[g]) && !parked[g] && !busy[g];
      above_last[g] = HEAD_ADDRESS_BITS'(g) > last_pick;
    end
  end

  assign choice_high = lowest_one(candidate & above_last);
  assign choice_low = lowest_one(candidate);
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

  // forward a successor that a lane writes in this cycle
  always_comb begin
    read_successor = successor[read_group[GROUP_BITS-1:0]];
    read_successor_valid = successor_valid[read_group[GROUP_BITS-1:0]];
    forward_successor = gather_successor;
    forward_successor_valid = gather_successor_valid;
    for (int lane = 0; lane < LANES; lane++) begin
      if (response_valid[lane] && response_group[lane] == read_group) begin
        read_successor = response_entry[lane].next;
        read_successor_valid = response_good[lane];
      end
      if (response_valid[lane] && response_group[lane] == gather_group) begin
        forward_successor = response_entry[lane].next;
        forward_successor_valid = response_good[lane];
      end
    end
  end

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
      gather_successor <= '0;
      gather_successor_valid <= 1'b0;
    end else begin
      gather_valid <= read_valid;
      gather_group <= read_group;
      gather_select <= read_select;
      gather_successor <= read_successor;
      gather_successor_valid <= read_successor_valid;
    end
  end

  // gather stage
  always_ff @(posedge clk) begin
    if (reset) begin
      decide_valid <= 1'b0;
      decide_group <= '0;
      decide_select <= '0;
      decide_head <= '0;
      decide_successor <= '0;
      decide_successor_valid <= 1'b0;
      decide_moved <= 1'b0;
      decide_pointer <= '0;
      decide_member <= '0;
    end else begin
      decide_valid <= gather_valid;
      decide_group <= gather_group;
      decide_select <= gather_select;
      decide_head <= head_read_data[POINTER_BITS-1:0];
      decide_successor <= forward_successor;
      decide_successor_valid <= forward_successor_valid;
      decide_moved <= gather_moved;
      decide_pointer <= port_pointer;
      decide_member <= port_member;
    end
  end

  // compare the member ports' pointers with the head and its successor
  always_comb begin
    head_hit = 1'b0;
    successor_hit = 1'b0;
    for (int e = 0; e < NUM_PORTS; e++) begin
      head_hit = head_hit | (decide_member[e] && decide_pointer[e] == decide_head);
      successor_hit = successor_hit | (decide_member[e] && decide_pointer[e] == decide_successor);
    end
  end

  assign level_one = |(decide_select & retained_one);
  assign level_two = |(decide_select & retained_two);
  assign write_same = write_valid && write_group == decide_group;
  assign return_open = return_ready[decide_head[POINTER_BITS-1:INDEX_BITS]];

  // The heads memory has one write port, and the first enable of a group takes it.
  assign decide = decide_valid && decide_successor_valid && !head_setup_valid && return_open && fetch_open;
  assign free = decide && !head_hit;
  assign hold = decide && head_hit;

  // A decision that frees nothing clears the mark unless a pointer moved after it was read. One
  // that frees keeps it while every member port is already past the new head as well.
  assign clear = ((free && successor_hit) || hold) && !decide_moved;

  // The new head needs its successor fetched now if it is written, else when it is written.
  assign decision_fetch = free && level_two;
  assign set_waiting = free && !level_two && !write_same;
  assign write_fetch = write_valid && (|(write_select & waiting) || (free && !level_two && write_same));

  // group state
  always_ff @(posedge clk) begin
    if (reset) begin
      successor_valid <= '0;
      fetch_pending <= '0;
      waiting <= '0;
      mark <= '0;
      parked <= '0;
    end else begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        mark[g] <= move_set[g] || (mark[g] && !(clear && decide_select[g]));
        if (setup_select[g]) begin
          waiting[g] <= 1'b1;
          successor_valid[g] <= 1'b0;
          fetch_pending[g] <= 1'b0;
          parked[g] <= 1'b0;
        end else begin
          if (set_waiting && decide_select[g]) begin
            waiting[g] <= 1'b1;
          end else if (write_fetch && write_select[g]) begin
            waiting[g] <= 1'b0;
          end
          if ((decision_fetch && decide_select[g]) || (write_fetch && write_select[g])) begin
            fetch_pending[g] <= 1'b1;
          end
          if (free && decide_select[g]) begin
            successor_valid[g] <= 1'b0;
          end
          for (int lane = 0; lane < LANES; lane++) begin
            if (response_valid[lane] && response_group[lane] == HEAD_ADDRESS_BITS'(g)) begin
              fetch_pending[g] <= 1'b0;
              successor_valid[g] <= response_good[lane];
              parked[g] <= !response_good[lane];
            end
          end
        end
      end
    end
  end

  // successors, written by the returning link reads
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_successor
    logic [LANES-1:0]        hit;
    logic                    successor_clk;
    logic [POINTER_BITS-1:0] row;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        hit[lane] = response_valid[lane] && response_group[lane] == HEAD_ADDRESS_BITS'(g);
      end
    end

    mrb_clock_gate u_successor_gate (
      .clk         (clk),
      .enable      (reset || (|hit)),
      .test_enable (scan_en),
      .gated_clk   (successor_clk)
    );

    always_ff @(posedge successor_clk) begin
      row <= hit[1] ? response_entry[1].next : response_entry[0].next;
    end

    assign successor[g] = row;
  end

  // Count a freed cell one cycle late, to keep the decision off the length adders. The group is
  // not decided again within that cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      freed <= 1'b0;
      freed_select <= '0;
    end else begin
      freed <= free;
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
    assign length_next = retained[g] + LENGTH_BITS'(increment) - LENGTH_BITS'(decrement);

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
  assign head_write_pointer = head_setup_valid ? head_setup_pointer : decide_successor;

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

  // freed cell to the allocator
  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
      return_pointer <= '0;
    end else begin
      return_valid <= free;
      return_pointer <= decide_head;
    end
  end

  // fetch lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fetch_t [LANE_DEPTH-1:0]           storage;
    logic [$clog2(LANE_DEPTH)-1:0]     front;
    logic [$clog2(LANE_DEPTH)-1:0]     back;
    logic [$clog2(LANE_DEPTH)-1:0]     back_second;
    logic                              push_decision;
    logic                              push_write;
    logic [$clog2(LANE_DEPTH):0]       count;
    logic [$clog2(LANE_DEPTH):0]       count_next;
    logic                              expect_one;
    logic [1:0]                        expect_bank;
    logic [HEAD_ADDRESS_BITS-1:0]      expect_group;
    logic                              response_one;
    logic [HEAD_ADDRESS_BITS-1:0]      response_group_one;
    logic [BANK_BITS-1:0]              response_bank_one;
    link_entry_t                       response_entry_one;
    fetch_t                            decision_item;
    fetch_t                            write_item;

    // Successive cells go to successive banks, so the lanes take turns.
    assign push_decision = decision_fetch && decide_successor[INDEX_BITS] == lane[0];
    assign push_write = write_fetch && write_pointer[INDEX_BITS] == lane[0];
    assign decision_item = '{group: decide_group, pointer: decide_successor};
    assign write_item = '{group: write_group, pointer: write_pointer};
    assign back_second = push_decision ? back + 1'b1 : back;
    assign lane_front[lane] = storage[front];
    always_comb begin
      lane_grant[lane] = 1'b0;
      for (int b = lane; b < NUM_BANKS; b = b + LANES) begin
        lane_grant[lane] = lane_grant[lane] | fetch_grant[b];
      end
    end
    assign count_next = count + ($clog2(LANE_DEPTH)+1)'(push_decision) + ($clog2(LANE_DEPTH)+1)'(push_write) - ($clog2(LANE_DEPTH)+1)'(lane_grant[lane]);

    // entries
    for (genvar slot = 0; slot < LANE_DEPTH; slot++) begin : g_slot
      logic   slot_decision;
      logic   slot_write;
      logic   slot_clk;
      fetch_t item;

      assign slot_decision = push_decision && back == $clog2(LANE_DEPTH)'(slot);
      assign slot_write = push_write && back_second == $clog2(LANE_DEPTH)'(slot);

      mrb_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (reset || slot_decision || slot_write),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        if (slot_decision) begin
          item <= decision_item;
        end else begin
          item <= write_item;
        end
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
        back <= back + $clog2(LANE_DEPTH)'(push_decision) + $clog2(LANE_DEPTH)'(push_write);
        count <= count_next;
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
  end

  // lane room for a decision, and ingress throttle, from the registered lane counts
  assign fetch_open = lane_count[0] <= LANE_OPEN_LIMIT && lane_count[1] <= LANE_OPEN_LIMIT;
  assign fetch_throttle = lane_count[0] >= LANE_THROTTLE_LIMIT || lane_count[1] >= LANE_THROTTLE_LIMIT;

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
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pending !== 1'b0) !(free && !level_one && !level_two));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pending !== 1'b0) !(read_valid && head_write && read_group == head_write_group));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pending !== 1'b0) !(head_setup_valid && write_valid && head_setup_group == write_group));

endmodule
