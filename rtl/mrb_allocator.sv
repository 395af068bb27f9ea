// Cell allocator
module mrb_allocator
  import mrb_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     reset_pending,
  input  logic                                     scan_en,

  // ready cell for the ingress and for a group's first enable
  output logic                                     alloc_valid,
  output logic [POINTER_BITS-1:0]                  alloc_pointer,
  input  logic                                     alloc_take,

  // freed cells from reclaim
  input  logic                                     return_valid,
  input  logic [POINTER_BITS-1:0]                  return_pointer,
  input  logic                                     return2_valid,
  input  logic [POINTER_BITS-1:0]                  return2_pointer,
  output logic [NUM_BANKS-1:0]                     return_ready,
  output logic [NUM_BANKS-1:0]                     return_room,

  // free-list reads and writes in the link memories
  output logic [NUM_BANKS-1:0]                     refill_valid,
  output logic [NUM_BANKS-1:0][INDEX_BITS-1:0]     refill_index,
  input  logic [NUM_BANKS-1:0]                     refill_grant,
  output logic [NUM_BANKS-1:0]                     push_valid,
  output logic [NUM_BANKS-1:0][INDEX_BITS-1:0]     push_index,
  output link_entry_t [NUM_BANKS-1:0]              push_entry,
  input  logic [NUM_BANKS-1:0]                     push_grant,
  input  link_entry_t [NUM_BANKS-1:0]              bank_link_entry,

  // status
  output logic [NUM_BANKS-1:0][INDEX_BITS:0]       free_count,
  output logic [NUM_BANKS-1:0]                     parity_bank
);

  localparam int QUEUE_DEPTH = 4;
  localparam int READY_DEPTH = 3;

  logic [NUM_BANKS-1:0]                  queue_ready;
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0]  queue_front;
  logic [NUM_BANKS-1:0]                  above_last;
  logic [NUM_BANKS-1:0]                  choice_high;
  logic [NUM_BANKS-1:0]                  choice_low;
  logic [NUM_BANKS-1:0]                  choice;
  logic [NUM_BANKS-1:0]                  take_bank;
  logic                                  load;
  logic [BANK_BITS-1:0]                  last_bank;
  logic [BANK_BITS-1:0]                  choice_bank;
  logic [INDEX_BITS-1:0]                 choice_index;
  logic [READY_DEPTH-1:0][POINTER_BITS-1:0] ready_cell;
  logic [1:0]                            ready_count;
  logic [1:0]                            ready_read;
  logic [1:0]                            ready_write;
  logic                                  taken;
  logic [BANK_BITS-1:0]                  taken_bank;

  // Lowest set bit of a bank vector.
  function automatic logic [NUM_BANKS-1:0] lowest_one(logic [NUM_BANKS-1:0] vector);
    lowest_one = vector & ~(vector - NUM_BANKS'(1));
  endfunction

  // per bank: never-used cells, ready queue, free list
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [INDEX_BITS:0]                 fresh;
    logic [QUEUE_DEPTH-1:0][INDEX_BITS-1:0] queue;
    logic [1:0]                          queue_read;
    logic [1:0]                          queue_write;
    logic [2:0]                          queue_count;
    logic                                dequeue;
    logic                                enqueue;
    logic [INDEX_BITS-1:0]               enqueue_index;
    logic                                return_here;
    logic [1:0]                          hold_valid;
    logic [1:0][INDEX_BITS-1:0]          hold_index;
    logic                                hold_to_queue;
    logic                                hold_to_list;
    logic                                hold_pop;
    logic [1:0]                          hold_valid_next;
    logic [INDEX_BITS-1:0]               list_head;
    logic [INDEX_BITS:0]                 list_count;
    logic                                list_broken;
    logic                                refill_wait;
    logic                                refill_link;
    logic                                refill_good;
    /* verilator lint_off UNUSEDSIGNAL */
    link_entry_t                         refill_entry;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                                fresh_to_queue;
    logic [INDEX_BITS:0]                 count;
    logic                                returned;

    // The reset value of bank 0 accounts for cell 0, which the output register holds.
    localparam logic [INDEX_BITS:0] FRESH_RESET = (b == 0) ? (INDEX_BITS+1)'(1) : '0;

    logic                  return_first;
    logic [INDEX_BITS-1:0] return_index;

    // The two cells of a double free always go to two different banks.
    assign return_first = return_valid && return_pointer[POINTER_BITS-1:INDEX_BITS] == BANK_BITS'(b);
    assign return_here = return_first || (return2_valid && return2_pointer[POINTER_BITS-1:INDEX_BITS] == BANK_BITS'(b));
    assign return_index = return_first ? return_pointer[INDEX_BITS-1:0] : return2_pointer[INDEX_BITS-1:0];
    assign dequeue = take_bank[b];

    // Fill the queue with the popped list cell, else a returned cell, else a never-used one.
    assign hold_to_queue = hold_valid[0] && !refill_grant[b] && (queue_count < 3'(QUEUE_DEPTH) || dequeue);
    assign fresh_to_queue = !hold_valid[0] && !refill_grant[b] && fresh[INDEX_BITS] == 1'b0 && (queue_count < 3'(QUEUE_DEPTH) || dequeue);
    assign enqueue = refill_grant[b] || hold_to_queue || fresh_to_queue;

    always_comb begin
      if (refill_grant[b]) begin
        enqueue_index = list_head;
      end else if (hold_valid[0]) begin
        enqueue_index = hold_index[0];
      end else begin
        enqueue_index = fresh[INDEX_BITS-1:0];
      end
    end

    // ready queue
    for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_entry
      logic                  entry_write;
      logic                  entry_clk;
      logic [INDEX_BITS-1:0] entry;

      assign entry_write = enqueue && queue_write == 2'(q);

      mrb_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (reset || entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= enqueue_index;
      end

      assign queue[q] = entry;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_read <= '0;
        queue_write <= '0;
        queue_count <= '0;
        fresh <= FRESH_RESET;
      end else begin
        if (enqueue) begin
          queue_write <= queue_write + 2'd1;
        end
        if (dequeue) begin
          queue_read <= queue_read + 2'd1;
        end
        queue_count <= queue_count + 3'(enqueue) - 3'(dequeue);
        if (fresh_to_queue) begin
          fresh <= fresh + 1'b1;
        end
      end
    end

    assign queue_ready[b] = queue_count != '0;
    assign queue_front[b] = queue[queue_read];

    // Hold returned cells in two places, so that reclaim may free into this bank while its
    // last return is still on its way.
    assign hold_to_list = hold_valid[0] && push_grant[b] && !hold_to_queue;
    assign hold_pop = hold_to_queue || hold_to_list;

    always_comb begin
      hold_valid_next = hold_valid;
      if (hold_pop) begin
        hold_valid_next = {1'b0, hold_valid[1]};
      end
      if (return_here) begin
        if (hold_valid_next[0]) begin
          hold_valid_next[1] = 1'b1;
        end else begin
          hold_valid_next[0] = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        hold_valid <= '0;
        hold_index <= '0;
        return_ready[b] <= 1'b0;
        return_room[b] <= 1'b0;
      end else begin
        hold_valid <= hold_valid_next;
        if (hold_pop) begin
          hold_index[0] <= hold_index[1];
        end
        if (return_here) begin
          if (hold_pop ? hold_valid[1] : hold_valid[0]) begin
            hold_index[1] <= return_index;
          end else begin
            hold_index[0] <= return_index;
          end
        end
        return_ready[b] <= hold_valid_next == 2'b00;
        return_room[b] <= hold_valid_next != 2'b11;
      end
    end

    // Push a returned cell onto the free list while the queue is full, and pop the list while
    // the queue runs low. One list operation runs at a time. A push granted in a cycle in which
    // the queue takes the cell after all leaves the list alone, and its write is harmless.
    assign push_valid[b] = hold_valid[0] && queue_count == 3'(QUEUE_DEPTH) && !refill_wait && !refill_link && !list_broken;
    assign push_index[b] = hold_index[0];
    assign push_entry[b] = '{unused: '0, parity: link_parity({BANK_BITS'(b), list_head}, 1'b0, '0), bytes: '0, eop: 1'b0, next: {BANK_BITS'(b), list_head}};
    assign refill_valid[b] = !hold_valid[0] && fresh[INDEX_BITS] && list_count != '0 && queue_count < 3'(2) && !refill_wait && !refill_link && !list_broken;
    assign refill_index[b] = list_head;

    always_ff @(posedge clk) begin
      if (reset) begin
        refill_wait <= 1'b0;
        refill_link <= 1'b0;
        refill_entry <= '0;
      end else begin
        refill_wait <= refill_grant[b];
        refill_link <= refill_wait;
        if (refill_wait) begin
          refill_entry <= bank_link_entry[b];
        end
      end
    end

    assign refill_good = !(^{refill_entry.next, refill_entry.eop, refill_entry.bytes, refill_entry.parity});

    always_ff @(posedge clk) begin
      if (reset) begin
        list_head <= '0;
        list_count <= '0;
        list_broken <= 1'b0;
        parity_bank[b] <= 1'b0;
      end else begin
        parity_bank[b] <= refill_link && !refill_good;
        if (hold_to_list) begin
          list_head <= hold_index[0];
        end else if (refill_link && refill_good) begin
          list_head <= refill_entry.next[INDEX_BITS-1:0];
        end
        if (refill_link && !refill_good) begin
          list_broken <= 1'b1;
        end
        list_count <= list_count + (INDEX_BITS+1)'(hold_to_list) - (INDEX_BITS+1)'(refill_grant[b]);
      end
    end

    // Count a returned cell one cycle late, to keep the return's bank decode off the count adder.
    always_ff @(posedge clk) begin
      if (reset) begin
        returned <= 1'b0;
      end else begin
        returned <= return_here;
      end
    end

    // free cells of the bank
    always_ff @(posedge clk) begin
      if (reset) begin
        count <= (INDEX_BITS+1)'(CELLS_PER_BANK);
      end else begin
        count <= count + (INDEX_BITS+1)'(returned) - (INDEX_BITS+1)'(taken && taken_bank == BANK_BITS'(b));
      end
    end

    assign free_count[b] = count;

    assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pending !== 1'b0) !(return_here && hold_valid == 2'b11 && !hold_pop));
    assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pending !== 1'b0) !(return_first && return2_valid && return2_pointer[POINTER_BITS-1:INDEX_BITS] == BANK_BITS'(b)));
    assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pending !== 1'b0) !(refill_grant[b] && queue_count == 3'(QUEUE_DEPTH) && !dequeue));
  end

  // take banks in rotation after the last one used
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      above_last[b] = BANK_BITS'(b) > last_bank;
    end
  end

  assign choice_high = lowest_one(queue_ready & above_last);
  assign choice_low = lowest_one(queue_ready);
  assign choice = (|choice_high) ? choice_high : choice_low;

  // Move one cell per cycle from the bank queues into a short ready queue, by its registered
  // count alone, so that a take in this cycle does not reach back into the bank queues.
  assign load = ready_count != 2'(READY_DEPTH) && |queue_ready;
  assign take_bank = load ? choice : '0;

  always_comb begin
    choice_bank = '0;
    choice_index = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      choice_bank = choice_bank | ({BANK_BITS{choice[b]}} & BANK_BITS'(b));
      choice_index = choice_index | ({INDEX_BITS{choice[b]}} & queue_front[b]);
    end
  end

  // ready queue, holding cell 0 of bank 0 from reset
  for (genvar r = 0; r < READY_DEPTH; r++) begin : g_ready
    logic                    entry_write;
    logic                    entry_clk;
    logic [POINTER_BITS-1:0] entry;

    assign entry_write = load && ready_write == 2'(r);

    mrb_clock_gate u_ready_gate (
      .clk         (clk),
      .enable      (reset || entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        entry <= '0;
      end else begin
        entry <= {choice_bank, choice_index};
      end
    end

    assign ready_cell[r] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_count <= 2'd1;
      ready_read <= '0;
      ready_write <= 2'd1;
      last_bank <= '0;
    end else begin
      if (load) begin
        ready_write <= (ready_write == 2'(READY_DEPTH - 1)) ? 2'd0 : ready_write + 2'd1;
        last_bank <= choice_bank;
      end
      if (alloc_take) begin
        ready_read <= (ready_read == 2'(READY_DEPTH - 1)) ? 2'd0 : ready_read + 2'd1;
      end
      ready_count <= ready_count + 2'(load) - 2'(alloc_take);
    end
  end

  assign alloc_valid = ready_count != '0;
  assign alloc_pointer = ready_cell[ready_read];

  // count a taken cell one cycle late, off the take path
  always_ff @(posedge clk) begin
    if (reset) begin
      taken <= 1'b0;
      taken_bank <= '0;
    end else begin
      taken <= alloc_take;
      taken_bank <= alloc_pointer[POINTER_BITS-1:INDEX_BITS];
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pending !== 1'b0) !(alloc_take && ready_count == '0));

endmodule
