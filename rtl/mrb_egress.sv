// Egress engine
module mrb_egress
  import mrb_pkg::*;
#(
  parameter int NUM_GROUPS = 48
) (
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    reset_pending,
  input  logic                                    scan_en,

  // committed tails of every group
  input  logic [NUM_GROUPS-1:0][POINTER_BITS-1:0] committed_tail,

  // group setup
  input  logic                                    setup_valid,
  input  logic [HEAD_ADDRESS_BITS-1:0]            setup_group,
  input  logic [POINTER_BITS-1:0]                 setup_pointer,
  input  logic                                    setup_member,

  // bank read request
  output logic                                    request_valid,
  output logic [POINTER_BITS-1:0]                 request_pointer,
  input  logic                                    request_grant,

  // link entries of the banks and cell data of the crossbar
  input  link_entry_t [NUM_BANKS-1:0]             bank_link_entry,
  input  logic [CELL_BITS-1:0]                    cell_data,

  // pointer port of reclaim
  input  logic [HEAD_ADDRESS_BITS-1:0]            reclaim_group,
  output logic [POINTER_BITS-1:0]                 reclaim_pointer,
  output logic                                    reclaim_member,
  output logic                                    move_valid,
  output logic [HEAD_ADDRESS_BITS-1:0]            move_group,

  // link parity failures by bank
  output logic [NUM_BANKS-1:0]                    parity_bank,

  // egress port
  input  logic                                    credit,
  output logic                                    out_valid,
  output logic                                    out_sop,
  output logic                                    out_eop,
  output logic [BYTES_BITS-1:0]                   out_bytes,
  output logic [CELL_BITS-1:0]                    out_data
);

  // Index a group array with exactly the bits it needs, so that no read passes the end at a
  // power-of-two group count.
  localparam int GROUP_BITS = $clog2(NUM_GROUPS);

  localparam int QUEUE_DEPTH = 3;
  localparam int QUEUE_WIDTH = CELL_BITS + BYTES_BITS + 2;

  // pointer array
  logic [NUM_GROUPS-1:0][POINTER_BITS-1:0] pointer;
  logic [NUM_GROUPS-1:0]                   member;

  // current packet
  logic                                    packet_active;
  logic [HEAD_ADDRESS_BITS-1:0]            current_group;
  logic [NUM_GROUPS-1:0]                   current_select;
  logic [POINTER_BITS-1:0]                 committed_current;

  // request, granted read, link entry and data alignment
  logic                                    pending_valid;
  logic                                    pending_sop;
  logic                                    capacity;
  logic                                    granted;
  logic                                    wait_valid;
  logic [BANK_BITS-1:0]                    wait_bank;
  logic                                    wait_sop;
  logic                                    link_valid;
  logic [BANK_BITS-1:0]                    link_bank;
  logic                                    link_sop;
  /* verilator lint_off UNUSEDSIGNAL */
  link_entry_t                             link;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                                    link_good;
  logic                                    link_update;
  logic                                    link_park;
  logic                                    arrive_valid;
  logic                                    arrive_kill;
  logic                                    arrive_sop;
  logic                                    arrive_eop;
  logic [BYTES_BITS-1:0]                   arrive_bytes;

  // next request
  logic                                    next_load;
  logic [POINTER_BITS-1:0]                 next_pointer;
  logic                                    next_sop;
  logic                                    switch_group;
  logic                                    start_group;
  logic                                    continue_group;
  logic                                    stop_group;
  logic                                    same_available;

  // group choice
  logic [NUM_GROUPS-1:0]                   available;
  logic [NUM_GROUPS-1:0]                   eligible;
  logic [NUM_GROUPS-1:0]                   above_current;
  logic [NUM_GROUPS-1:0]                   choice_high;
  logic [NUM_GROUPS-1:0]                   choice_low;
  logic [NUM_GROUPS-1:0]                   choice;
  logic [NUM_GROUPS-1:0]                   candidate_select;
  logic                                    candidate_found;
  logic [POINTER_BITS-1:0]                 candidate_pointer_next;
  logic                                    candidate_valid;
  logic [HEAD_ADDRESS_BITS-1:0]            candidate_group;
  logic [POINTER_BITS-1:0]                 candidate_pointer;
  logic                                    recent_valid;
  logic [HEAD_ADDRESS_BITS-1:0]            recent_group;
  logic                                    recent_available;

  // credits, reservations and pacing
  logic                                    credit_in;
  logic [CREDIT_BITS-1:0]                  credits;
  logic [1:0]                              reserved;
  logic [CREDIT_BITS-1:0]                  credits_keep;
  logic [1:0]                              reserved_keep;
  logic [1:0]                              pace;
  logic                                    send;
  logic                                    arrive_keep;

  // output queue
  logic [QUEUE_DEPTH-1:0][QUEUE_WIDTH-1:0] queue;
  logic [1:0]                              queue_read;
  logic [1:0]                              queue_write;
  logic [1:0]                              queue_count;
  logic                                    queue_push;
  logic                                    queue_pop;
  logic [QUEUE_WIDTH-1:0]                  arrive_word;
  logic [QUEUE_WIDTH-1:0]                  send_word;
  logic                                    output_clk;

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

  // decode the current group
  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      current_select[g] = current_group == HEAD_ADDRESS_BITS'(g);
    end
  end

  // check the returned link entry
  assign link_good = !(^{link.next, link.eop, link.bytes, link.parity});
  assign link_update = link_valid && link_good;
  assign link_park = link_valid && !link_good;

  // pointer array rows
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_row
    logic                    row_setup;
    logic                    row_link;
    logic                    row_clk;
    logic [POINTER_BITS-1:0] row;

    assign row_setup = setup_valid && setup_group == HEAD_ADDRESS_BITS'(g);
    assign row_link = link_update && current_select[g];

    mrb_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (reset || row_setup || row_link),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    // The pointer needs no reset: a group is set up before its member bit is set.
    always_ff @(posedge row_clk) begin
      if (row_setup) begin
        row <= setup_pointer;
      end else begin
        row <= link.next;
      end
    end

    assign pointer[g] = row;

    // Park a group whose link entry failed parity by leaving it, so that this port never reads
    // it again and reclaim no longer waits for this port.
    always_ff @(posedge clk) begin
      if (reset) begin
        member[g] <= 1'b0;
      end else if (row_setup) begin
        member[g] <= setup_member;
      end else if (link_park && current_select[g]) begin
        member[g] <= 1'b0;
      end
    end
  end

  // test each group for a complete packet
  always_ff @(posedge clk) begin
    if (reset) begin
      available <= '0;
    end else begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        available[g] <= member[g] && pointer[g] != committed_tail[g];
      end
    end
  end

  // Override the group whose link entry came back at the last edge, because its bit in available
  // was computed from the old pointer or before the group was parked. Leave out the current group
  // while its packet is in progress.
  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      above_current[g] = HEAD_ADDRESS_BITS'(g) > current_group;
      if (recent_valid && recent_group == HEAD_ADDRESS_BITS'(g)) begin
        eligible[g] = recent_available;
      end else begin
        eligible[g] = available[g];
      end
      if (packet_active && current_select[g]) begin
        eligible[g] = 1'b0;
      end
    end
  end

  // choose the next group round-robin after the current one
  assign choice_high = lowest_one(eligible & above_current);
  assign choice_low = lowest_one(eligible);
  assign choice = (|choice_high) ? choice_high : choice_low;

  // Register the choice one-hot, and encode it in the next stage beside the pointer read.
  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_select <= '0;
      candidate_found <= 1'b0;
    end else begin
      candidate_select <= choice;
      candidate_found <= |eligible;
    end
  end

  // read the chosen group's pointer
  always_comb begin
    candidate_pointer_next = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      candidate_pointer_next = candidate_pointer_next | ({POINTER_BITS{candidate_select[g]}} & pointer[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
      candidate_group <= '0;
      candidate_pointer <= '0;
    end else begin
      candidate_valid <= candidate_found;
      candidate_group <= encode(candidate_select);
      candidate_pointer <= candidate_pointer_next;
    end
  end

  // committed tail of the current group
  always_ff @(posedge clk) begin
    if (reset) begin
      committed_current <= '0;
    end else begin
      committed_current <= committed_tail[current_group[GROUP_BITS-1:0]];
    end
  end

  // decide the next read
  assign same_available = link.next != committed_current;
  assign continue_group = link_update && !link.eop;
  assign switch_group = link_update && link.eop && candidate_valid;
  assign stop_group = link_park || (link_update && link.eop && !candidate_valid && !same_available);
  assign start_group = !packet_active && !pending_valid && !wait_valid && !link_valid && candidate_valid;
  assign next_load = (link_update && !stop_group) || start_group;

  always_comb begin
    if (switch_group || start_group) begin
      next_pointer = candidate_pointer;
    end else begin
      next_pointer = link.next;
    end
  end

  assign next_sop = !continue_group;

  // current packet state
  always_ff @(posedge clk) begin
    if (reset) begin
      packet_active <= 1'b0;
      current_group <= '0;
    end else begin
      if (switch_group || start_group) begin
        current_group <= candidate_group;
      end
      if (start_group) begin
        packet_active <= 1'b1;
      end else if (stop_group) begin
        packet_active <= 1'b0;
      end
    end
  end

  // fresh availability of the group whose pointer moves now
  always_ff @(posedge clk) begin
    if (reset) begin
      recent_valid <= 1'b0;
      recent_group <= '0;
      recent_available <= 1'b0;
    end else begin
      recent_valid <= link_valid;
      recent_group <= current_group;
      recent_available <= link_good && same_available && member[current_group[GROUP_BITS-1:0]];
    end
  end

  // A read may go while a queue place and a credit are free for its cell. Register that test
  // from the counts of the next cycle, with and without this cycle's grant, so that the request
  // starts at a register and no engine's counts reach another engine's grant in one cycle.
  assign request_valid = pending_valid && capacity;
  assign granted = request_valid && request_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      pending_sop <= 1'b0;
      request_pointer <= '0;
    end else begin
      if (next_load) begin
        pending_valid <= 1'b1;
        pending_sop <= next_sop;
        request_pointer <= next_pointer;
      end else if (granted) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // granted read, then its link entry from the bank
  always_ff @(posedge clk) begin
    if (reset) begin
      wait_valid <= 1'b0;
      wait_bank <= '0;
      wait_sop <= 1'b0;
      link_valid <= 1'b0;
      link_bank <= '0;
      link_sop <= 1'b0;
      link <= '0;
    end else begin
      wait_valid <= granted;
      wait_bank <= request_pointer[POINTER_BITS-1:INDEX_BITS];
      wait_sop <= pending_sop;
      link_valid <= wait_valid;
      link_bank <= wait_bank;
      link_sop <= wait_sop;
      if (wait_valid) begin
        link <= bank_link_entry[wait_bank];
      end
    end
  end

  // side fields of the cell that the crossbar delivers next
  always_ff @(posedge clk) begin
    if (reset) begin
      arrive_valid <= 1'b0;
      arrive_kill <= 1'b0;
      arrive_sop <= 1'b0;
      arrive_eop <= 1'b0;
      arrive_bytes <= '0;
    end else begin
      arrive_valid <= link_valid;
      arrive_kill <= link_park;
      arrive_sop <= link_sop;
      arrive_eop <= link.eop;
      arrive_bytes <= link.bytes;
    end
  end

  // pointer moves and parity failures to reclaim and the registers
  always_ff @(posedge clk) begin
    if (reset) begin
      move_valid <= 1'b0;
      move_group <= '0;
      parity_bank <= '0;
    end else begin
      move_valid <= link_update;
      move_group <= current_group;
      parity_bank <= '0;
      if (link_park) begin
        parity_bank[link_bank] <= 1'b1;
      end
    end
  end

  // second read port of the pointer array
  always_ff @(posedge clk) begin
    if (reset) begin
      reclaim_member <= 1'b0;
      reclaim_pointer <= '0;
    end else begin
      reclaim_member <= member[reclaim_group[GROUP_BITS-1:0]];
      reclaim_pointer <= pointer[reclaim_group[GROUP_BITS-1:0]];
    end
  end

  // credit input register
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= credit;
    end
  end

  // send at most one cell every four cycles
  assign arrive_keep = arrive_valid && !arrive_kill;
  assign send = pace == 2'd0 && (queue_count != 2'd0 || arrive_keep);
  assign queue_pop = send && queue_count != 2'd0;
  assign queue_push = arrive_keep && !(send && queue_count == 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      pace <= '0;
    end else if (send) begin
      pace <= 2'd3;
    end else if (pace != 2'd0) begin
      pace <= pace - 2'd1;
    end
  end

  // credits and reserved places
  assign credits_keep = credits + CREDIT_BITS'(credit_in) + CREDIT_BITS'(arrive_valid && arrive_kill);
  assign reserved_keep = reserved - 2'(send) - 2'(arrive_valid && arrive_kill);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= '0;
      reserved <= '0;
      capacity <= 1'b0;
    end else begin
      credits <= credits_keep - CREDIT_BITS'(granted);
      reserved <= reserved_keep + 2'(granted);
      if (granted) begin
        capacity <= reserved_keep != 2'd2 && credits_keep != CREDIT_BITS'(1);
      end else begin
        capacity <= reserved_keep != 2'd3 && credits_keep != '0;
      end
    end
  end

  // output queue
  assign arrive_word = {arrive_sop, arrive_eop, arrive_bytes, cell_data};
  assign send_word = (queue_count != 2'd0) ? queue[queue_read] : arrive_word;

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_queue
    logic                   entry_write;
    logic                   entry_clk;
    logic [QUEUE_WIDTH-1:0] entry;

    assign entry_write = queue_push && queue_write == 2'(q);

    mrb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (reset || entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= arrive_word;
    end

    assign queue[q] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= (queue_write == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_read + 2'd1;
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  // output register
  mrb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (reset || send),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      out_bytes <= '0;
    end else begin
      {out_sop, out_eop, out_bytes} <= send_word[QUEUE_WIDTH-1:CELL_BITS];
    end
    out_data <= send_word[CELL_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pending !== 1'b0) !(queue_push && queue_count == 2'(QUEUE_DEPTH) && !queue_pop));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pending !== 1'b0) !(next_load && pending_valid));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pending !== 1'b0) capacity == (reserved != 2'd3 && credits != '0));

endmodule
