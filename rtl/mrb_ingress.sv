// Ingress
module mrb_ingress
  import mrb_pkg::*;
#(
  parameter int NUM_GROUPS = 48
) (
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    reset_pending,
  input  logic                                    scan_en,

  // ingress cell bus
  input  logic                                    in_valid,
  output logic                                    in_ready,
  input  logic                                    in_sop,
  input  logic                                    in_eop,
  input  logic [BYTES_BITS-1:0]                   in_bytes,
  input  logic [7:0]                              in_bitmap,
  input  logic [CELL_BITS-1:0]                    in_data,

  // configuration
  input  logic                                    slice_enable,
  input  logic [NUM_GROUPS-1:0][7:0]              group_bitmap,
  input  logic [NUM_GROUPS-1:0]                   group_enable,
  input  logic                                    inject_parity,
  output logic                                    inject_done,
  output logic                                    drop_event,

  // group setup from the registers
  input  logic                                    setup_valid,
  input  logic [HEAD_ADDRESS_BITS-1:0]            setup_group,
  input  logic                                    setup_first,

  // ready cells
  input  logic                                    alloc_valid,
  input  logic [POINTER_BITS-1:0]                 alloc_pointer,
  output logic                                    alloc_take,
  input  logic                                    fetch_throttle,

  // bank write, announced one cycle ahead
  output logic                                    notice_valid,
  output logic [POINTER_BITS-1:0]                 notice_pointer,
  output logic                                    write_valid,
  output logic [POINTER_BITS-1:0]                 write_pointer,
  output logic [HEAD_ADDRESS_BITS-1:0]            write_group,
  output logic [NUM_GROUPS-1:0]                   write_select,
  output logic [CELL_BITS-1:0]                    write_data,
  output link_entry_t                             write_entry,

  // group state to the engines and reclaim
  output logic [NUM_GROUPS-1:0][POINTER_BITS-1:0] committed_tail,
  output logic [NUM_GROUPS-1:0]                   match_pending,
  output logic                                    head_setup_valid,
  output logic [HEAD_ADDRESS_BITS-1:0]            head_setup_group,
  output logic [POINTER_BITS-1:0]                 head_setup_pointer,
  output logic                                    port_setup_valid,
  output logic [HEAD_ADDRESS_BITS-1:0]            port_setup_group,
  output logic [POINTER_BITS-1:0]                 port_setup_pointer,
  output logic [7:0]                              port_setup_bitmap
);

  typedef struct packed {
    logic                  sop;
    logic                  eop;
    logic [BYTES_BITS-1:0] bytes;
    logic [7:0]            bitmap;
    logic [CELL_BITS-1:0]  data;
  } cell_t;

  // I0 input buffer
  cell_t                            in_cell;
  cell_t                            head_cell;
  cell_t                            skid_cell;
  logic                             head_valid;
  logic                             skid_valid;
  logic                             accept;
  logic                             head_leave;
  logic                             head_valid_next;
  logic                             skid_valid_next;
  logic                             head_clk;
  logic                             skid_clk;
  logic                             head_load;
  logic                             skid_load;

  // I1 match
  logic [NUM_GROUPS-1:0]            hit;
  logic [NUM_GROUPS-1:0]            hit_first;
  logic                             matched;
  logic [HEAD_ADDRESS_BITS-1:0]     match_group;
  logic                             packet_open;
  logic                             packet_drop;
  logic [HEAD_ADDRESS_BITS-1:0]     packet_group;
  logic                             cell_drop;
  logic [HEAD_ADDRESS_BITS-1:0]     cell_group;
  logic                             advance_one;

  // I2 tail update
  logic                             stage_valid;
  logic                             stage_sop;
  logic                             stage_eop;
  logic [BYTES_BITS-1:0]            stage_bytes;
  logic [CELL_BITS-1:0]             stage_data;
  logic                             stage_drop;
  logic [HEAD_ADDRESS_BITS-1:0]     stage_group;
  logic                             stage_clk;
  logic                             setup_take;
  logic                             fire;
  logic                             advance_two;
  logic [NUM_GROUPS-1:0][POINTER_BITS-1:0] tail;
  logic [POINTER_BITS-1:0]          old_tail;
  logic                             entry_parity;

  // I3 write
  logic                             write_eop;
  logic                             write_clk;

  // setup
  logic                             setup_one_valid;
  logic                             setup_one_first;
  logic [HEAD_ADDRESS_BITS-1:0]     setup_one_group;
  logic [POINTER_BITS-1:0]          setup_one_pointer;

  // Index a group array with exactly the bits it needs, so that no read passes the end at a
  // power-of-two group count.
  localparam int GROUP_BITS = $clog2(NUM_GROUPS);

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

  // I0: two-place input buffer, so that in_ready can come from a register
  assign in_cell = '{sop: in_sop, eop: in_eop, bytes: in_bytes, bitmap: in_bitmap, data: in_data};
  assign accept = in_valid && in_ready;
  assign head_leave = head_valid && advance_one;
  assign head_load = (!head_valid || head_leave) && (skid_valid || accept);
  assign skid_load = accept && (skid_valid ? head_leave : (head_valid && !head_leave));
  assign head_valid_next = (head_valid && !head_leave) || skid_valid || accept;
  assign skid_valid_next = (head_valid && !head_leave && (skid_valid || accept)) || (skid_valid && accept);

  mrb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (reset || head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  mrb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (reset || skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    if (reset) begin
      head_cell.sop <= 1'b0;
    end else begin
      head_cell <= skid_valid ? skid_cell : in_cell;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_cell <= in_cell;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      in_ready <= slice_enable && !(head_valid_next && skid_valid_next);
    end
  end

  // I1: match the bitmap of a first cell, lowest enabled group first
  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      hit[g] = group_enable[g] && group_bitmap[g] == head_cell.bitmap;
    end
  end

  assign hit_first = lowest_one(hit);
  assign matched = |hit && head_cell.bitmap != 8'd0;
  assign match_group = encode(hit_first);

  // A cell outside a packet is dropped with it.
  assign cell_drop = head_cell.sop ? !matched : (packet_drop || !packet_open);
  assign cell_group = head_cell.sop ? match_group : packet_group;
  assign advance_one = !stage_valid || advance_two;

  // track the open packet, which only a first cell opens
  always_ff @(posedge clk) begin
    if (reset) begin
      packet_open <= 1'b0;
      packet_drop <= 1'b0;
      packet_group <= '0;
      drop_event <= 1'b0;
    end else begin
      drop_event <= head_leave && head_cell.sop && !matched;
      if (head_leave) begin
        packet_open <= (head_cell.sop || packet_open) && !head_cell.eop;
        if (head_cell.sop) begin
          packet_drop <= !matched;
          packet_group <= match_group;
        end
      end
    end
  end

  // I1 output register
  mrb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (reset || head_leave),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      stage_sop <= 1'b0;
      stage_eop <= 1'b0;
      stage_drop <= 1'b1;
      stage_group <= '0;
    end else begin
      stage_sop <= head_cell.sop;
      stage_eop <= head_cell.eop;
      stage_drop <= cell_drop;
      stage_group <= cell_group;
    end
    stage_bytes <= head_cell.bytes;
    stage_data <= head_cell.data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else if (head_leave) begin
      stage_valid <= 1'b1;
    end else if (advance_two) begin
      stage_valid <= 1'b0;
    end
  end

  // I2: take a ready cell as the successor, unless a first enable takes it in this cycle
  assign setup_take = setup_valid && setup_first;
  assign fire = stage_valid && !stage_drop && alloc_valid && !setup_take && !fetch_throttle;
  assign advance_two = stage_valid && (stage_drop || (alloc_valid && !setup_take && !fetch_throttle));
  assign alloc_take = fire || setup_take;
  assign old_tail = tail[stage_group[GROUP_BITS-1:0]];
  assign inject_done = fire && inject_parity;
  assign entry_parity = link_parity(alloc_pointer, stage_eop, stage_bytes) ^ inject_parity;

  // tell the bank one cycle ahead
  assign notice_valid = fire;
  assign notice_pointer = old_tail;

  // group tails and committed tails
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_tail
    logic                    tail_write;
    logic                    tail_setup;
    logic                    commit;
    logic                    tail_clk;
    logic                    committed_clk;
    logic [POINTER_BITS-1:0] tail_row;
    logic [POINTER_BITS-1:0] committed_row;

    assign tail_setup = setup_one_valid && setup_one_first && setup_one_group == HEAD_ADDRESS_BITS'(g);
    assign tail_write = fire && stage_group == HEAD_ADDRESS_BITS'(g);
    assign commit = write_valid && write_eop && write_group == HEAD_ADDRESS_BITS'(g);

    mrb_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (reset || tail_write || tail_setup),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    mrb_clock_gate u_committed_gate (
      .clk         (clk),
      .enable      (reset || commit || tail_setup),
      .test_enable (scan_en),
      .gated_clk   (committed_clk)
    );

    // Tails need no reset: a group is matched only after its first enable has set them.
    always_ff @(posedge tail_clk) begin
      if (tail_setup) begin
        tail_row <= setup_one_pointer;
      end else begin
        tail_row <= alloc_pointer;
      end
    end

    always_ff @(posedge committed_clk) begin
      if (tail_setup) begin
        committed_row <= setup_one_pointer;
      end else begin
        committed_row <= write_entry.next;
      end
    end

    assign tail[g] = tail_row;
    assign committed_tail[g] = committed_row;

    assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pending !== 1'b0) !(tail_setup && (tail_write || commit)));
  end

  // I2 output register, which drives the I3 write
  mrb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (reset || fire),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (reset) begin
      write_pointer <= '0;
      write_group <= '0;
      write_eop <= 1'b0;
      write_entry <= '0;
    end else begin
      write_pointer <= old_tail;
      write_group <= stage_group;
      write_eop <= stage_eop;
      write_entry <= '{unused: '0, parity: entry_parity, bytes: stage_bytes, eop: stage_eop, next: alloc_pointer};
    end
    write_data <= stage_data;
  end

  // Decode the written group here, so that reclaim's length counters take it from a register.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_select <= '0;
    end else begin
      write_valid <= fire;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        write_select[g] <= fire && stage_group == HEAD_ADDRESS_BITS'(g);
      end
    end
  end

  // A group is non-empty from the match of a first cell until its write is counted. Take the
  // match from the I2 register, not from the match logic of I1, so that reclaim's non-empty
  // flags start at a register.
  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      match_pending[g] = 1'b0;
      if (stage_valid && !advance_two && stage_sop && !stage_drop && stage_group == HEAD_ADDRESS_BITS'(g)) begin
        match_pending[g] = 1'b1;
      end
      if (fire && stage_sop && stage_group == HEAD_ADDRESS_BITS'(g)) begin
        match_pending[g] = 1'b1;
      end
    end
  end

  // setup: take the next cell at a first enable, then set the engines' pointers to the tail
  always_ff @(posedge clk) begin
    if (reset) begin
      setup_one_valid <= 1'b0;
      setup_one_first <= 1'b0;
      setup_one_group <= '0;
      setup_one_pointer <= '0;
      port_setup_valid <= 1'b0;
      port_setup_group <= '0;
      port_setup_pointer <= '0;
      port_setup_bitmap <= '0;
    end else begin
      setup_one_valid <= setup_valid;
      setup_one_first <= setup_take;
      setup_one_group <= setup_group;
      setup_one_pointer <= alloc_pointer;
      port_setup_valid <= setup_one_valid;
      port_setup_group <= setup_one_group;
      port_setup_pointer <= setup_one_first ? setup_one_pointer : tail[setup_one_group[GROUP_BITS-1:0]];
      port_setup_bitmap <= group_bitmap[setup_one_group[GROUP_BITS-1:0]];
    end
  end

  assign head_setup_valid = setup_one_valid && setup_one_first;
  assign head_setup_group = setup_one_group;
  assign head_setup_pointer = setup_one_pointer;

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pending !== 1'b0) !(setup_take && !alloc_valid));

endmodule
