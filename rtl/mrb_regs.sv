// Control and status registers
module mrb_regs
  import mrb_pkg::*;
#(
  parameter int NUM_GROUPS = 48
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // request from the register port, held in the management domain
  input  logic                        request_level,
  input  logic                        request_write,
  input  logic [11:0]                 request_address,
  input  logic [8:0]                  request_wdata,

  // answer to the register port
  output logic                        acknowledge_level,
  output logic [31:0]                 response_rdata,
  output logic                        response_error,

  // configuration to the core
  output logic                        slice_enable,
  output logic                        inject_parity,
  input  logic                        inject_done,
  output logic [NUM_GROUPS-1:0][7:0]  group_bitmap,
  output logic [NUM_GROUPS-1:0]       group_enable,
  output logic                        group_setup_valid,
  output logic [5:0]                  group_setup_index,
  output logic                        group_setup_first,

  // status from the core
  input  logic [NUM_GROUPS-1:0]       group_nonempty,
  input  logic [NUM_GROUPS-1:0][11:0] group_retained,
  input  logic                        free_ready,
  input  logic [7:0][8:0]             free_count,
  input  logic                        drop_event,
  input  logic [7:0]                  parity_bank,
  input  logic [7:0]                  cell_sent,
  input  logic [7:0]                  packet_sent
);

  localparam logic [7:0] GROUP_LIMIT = 8'(NUM_GROUPS);

  // counter numbering
  localparam int NUM_COUNTERS = 2 + 2 * NUM_PORTS;
  localparam int COUNT_DROP = 0;
  localparam int COUNT_PARITY = 1;
  localparam int COUNT_CELLS = 2;
  localparam int COUNT_PACKETS = 2 + NUM_PORTS;

  // misc register numbers (address bits 4:0 below 0x020)
  localparam logic [4:0] MISC_CONFIG = ADDR_CONFIG[4:0];
  localparam logic [4:0] MISC_STATUS = ADDR_STATUS[4:0];
  localparam logic [4:0] MISC_DIAG = ADDR_DIAG[4:0];
  localparam logic [4:0] MISC_DROP_COUNT = ADDR_DROP_COUNT[4:0];
  localparam logic [4:0] MISC_PARITY_COUNT = ADDR_PARITY_COUNT[4:0];

  logic                                access_capture;
  logic                                access_check;
  logic                                access_commit;
  logic [31:0]                         access_rdata;
  logic                                access_error;

  logic                                request_in_misc;
  logic                                request_in_group;
  logic                                request_in_retained;
  logic [4:0]                          request_misc_index;
  logic                                request_misc_mapped;
  logic                                request_misc_writable;
  logic                                request_mapped;
  logic                                request_writable;
  logic [NUM_GROUPS-1:0]               request_select;

  logic                                capture_clk;
  logic                                read_misc;
  logic                                read_group;
  logic                                read_retained;
  logic [4:0]                          misc_index;
  logic [NUM_GROUPS-1:0]               select;
  logic [5:0]                          group_index;
  logic                                write_config;
  logic                                write_diag;
  logic                                write_group;
  logic                                address_error;
  logic [8:0]                          write_data;
  logic [NUM_GROUPS-1:0]               bitmap_equal;
  logic [7:0]                          new_bitmap;
  logic                                new_enable;

  logic [NUM_GROUPS-1:0]               bitmap_differs;
  logic [NUM_GROUPS-1:0]               bitmap_conflicts;
  logic                                check_conflict;
  logic                                check_bitmap_change;
  logic                                check_target_enabled;
  logic                                check_target_initialized;
  logic                                static_error;
  logic                                bitmap_change;
  logic                                need_free;
  logic                                need_setup;

  logic                                target_nonempty;
  logic                                late_refusal;
  logic                                group_accept;
  logic [NUM_GROUPS-1:0]               row_write;
  logic [NUM_GROUPS-1:0]               row_accept;
  logic [NUM_GROUPS-1:0]               group_initialized;

  logic                                parity_any;
  logic                                parity_error;
  logic [7:0]                          bank_parity;
  logic                                parity_clk;

  logic [NUM_COUNTERS-1:0]             counter_increment;
  logic [NUM_COUNTERS-1:0][31:0]       counter_value;

  logic [31:0]                         misc_value;
  logic [NUM_GROUPS-1:0][11:0]         row_value;
  logic [11:0]                         group_value;

  // handshake and answer registers
  mrb_reg_access u_access (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .request_level     (request_level),
    .acknowledge_level (acknowledge_level),
    .response_rdata    (response_rdata),
    .response_error    (response_error),
    .access_capture    (access_capture),
    .access_check      (access_check),
    .access_commit     (access_commit),
    .access_rdata      (access_rdata),
    .access_error      (access_error)
  );

  // decode the address
  assign request_misc_index = request_address[4:0];
  assign request_in_misc = request_address[11:5] == 7'd0;
  assign request_in_group = request_address[11:8] == ADDR_GROUP[11:8] && request_address[7:0] < GROUP_LIMIT;
  assign request_in_retained = request_address[11:8] == ADDR_RETAINED[11:8] && request_address[7:0] < GROUP_LIMIT;
  assign request_misc_writable = request_misc_index == MISC_CONFIG || request_misc_index == MISC_DIAG;
  assign request_misc_mapped = request_misc_index[4:3] != 2'd0 || request_misc_writable || request_misc_index == MISC_STATUS || request_misc_index == MISC_DROP_COUNT || request_misc_index == MISC_PARITY_COUNT;
  assign request_mapped = (request_in_misc && request_misc_mapped) || request_in_group || request_in_retained;
  assign request_writable = (request_in_misc && request_misc_writable) || request_in_group;

  // select the addressed group
  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      request_select[g] = (request_in_group || request_in_retained) && request_address[7:0] == 8'(g);
    end
  end

  // Capture the decoded request in the core domain, so that the fields from the management domain
  // pass through the address decoder alone. The clock gate is the load enable.
  mrb_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (reset || access_capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (reset) begin
      read_misc <= 1'b0;
      read_group <= 1'b0;
      read_retained <= 1'b0;
      misc_index <= '0;
      select <= '0;
      group_index <= '0;
      write_config <= 1'b0;
      write_diag <= 1'b0;
      write_group <= 1'b0;
      address_error <= 1'b0;
      write_data <= '0;
      bitmap_equal <= '0;
    end else begin
      read_misc <= !request_write && request_in_misc;
      read_group <= !request_write && request_in_group;
      read_retained <= !request_write && request_in_retained;
      misc_index <= request_misc_index;
      select <= request_select;
      group_index <= request_address[5:0];
      write_config <= request_write && request_in_misc && request_misc_index == MISC_CONFIG;
      write_diag <= request_write && request_in_misc && request_misc_index == MISC_DIAG;
      write_group <= request_write && request_in_group;
      address_error <= !request_mapped || (request_write && !request_writable);
      write_data <= request_wdata;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        bitmap_equal[g] <= group_bitmap[g] == request_wdata[7:0];
      end
    end
  end

  assign new_bitmap = write_data[7:0];
  assign new_enable = write_data[8];

  // Check a group write against the bitmaps one cycle before it commits. The bitmaps and enables
  // change only by register writes, and a group becomes non-empty only by a match while it is
  // enabled, so "enabled or non-empty" of another group can be set only by a register write.
  // Writes are serialized and a whole handshake apart, far longer than the ingress takes from a
  // match to group_nonempty. Between this check and the commit that set can therefore only
  // shrink, and a refusal that it causes is the outcome of the same write performed one cycle
  // earlier. The non-empty test of the written group itself, which a match can set while the
  // group is enabled, is made in the commit cycle. The bitmaps themselves are compared in the
  // capture cycle, because a request is captured only while no write is in check or commit, so
  // no bitmap changes from capture to commit.
  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      bitmap_differs[g] = !bitmap_equal[g];
      bitmap_conflicts[g] = !bitmap_differs[g] && (group_enable[g] || group_nonempty[g]) && !select[g];
    end
  end

  assign check_conflict = |bitmap_conflicts;
  assign check_bitmap_change = |(select & bitmap_differs);
  assign check_target_enabled = |(select & group_enable);
  assign check_target_initialized = |(select & group_initialized);

  // check registers
  always_ff @(posedge clk) begin
    if (reset) begin
      static_error <= 1'b0;
      bitmap_change <= 1'b0;
      need_free <= 1'b0;
      need_setup <= 1'b0;
    end else if (access_check) begin
      static_error <= address_error || (write_group && ((new_enable && (new_bitmap == 8'd0 || check_conflict)) || (check_bitmap_change && check_target_enabled)));
      bitmap_change <= check_bitmap_change;
      need_free <= new_enable && !check_target_initialized;
      need_setup <= new_enable || check_target_initialized;
    end
  end

  // Refuse in the commit cycle what depends on the core's state in that very cycle: a first enable
  // without a ready free cell, and a bitmap change of a group that a match has just made non-empty.
  assign target_nonempty = |(select & group_nonempty);
  assign late_refusal = (need_free && !free_ready) || (bitmap_change && target_nonempty);
  assign group_accept = access_commit && write_group && !static_error && !late_refusal;

  // Set up no group that has never been enabled. It holds no next cell yet, so its tail is not
  // defined, and its first enable sets up every port.
  assign group_setup_valid = group_accept && !target_nonempty && need_setup;
  assign group_setup_first = group_setup_valid && need_free;
  assign group_setup_index = group_index;

  // group registers
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
    logic       row_clk;
    logic [7:0] bitmap;
    logic       enable;
    logic       initialized;

    // Test the row's own non-empty bit here, since the row's clock runs only for its own write.
    assign row_write[g] = access_commit && write_group && select[g];
    assign row_accept[g] = !static_error && !(need_free && !free_ready) && !(bitmap_change && group_nonempty[g]);

    mrb_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (reset || row_write[g]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (reset) begin
        bitmap <= '0;
        enable <= 1'b0;
        initialized <= 1'b0;
      end else if (row_accept[g]) begin
        bitmap <= new_bitmap;
        enable <= new_enable;
        initialized <= initialized || new_enable;
      end
    end

    assign group_bitmap[g] = bitmap;
    assign group_enable[g] = enable;
    assign group_initialized[g] = initialized;
  end

  // CONFIG
  always_ff @(posedge clk) begin
    if (reset) begin
      slice_enable <= 1'b1;
    end else if (access_commit && write_config) begin
      slice_enable <= write_data[0];
    end
  end

  // DIAG, where a write in the cycle of the injection arms it again
  always_ff @(posedge clk) begin
    if (reset) begin
      inject_parity <= 1'b0;
    end else if (access_commit && write_diag) begin
      inject_parity <= write_data[0];
    end else if (inject_done) begin
      inject_parity <= 1'b0;
    end
  end

  // parity status
  assign parity_any = |parity_bank;

  mrb_clock_gate u_parity_gate (
    .clk         (clk),
    .enable      (reset || parity_any),
    .test_enable (scan_en),
    .gated_clk   (parity_clk)
  );

  always_ff @(posedge parity_clk) begin
    if (reset) begin
      parity_error <= 1'b0;
      bank_parity <= '0;
    end else if (parity_any) begin
      parity_error <= 1'b1;
      bank_parity <= bank_parity | parity_bank;
    end
  end

  // counter events
  assign counter_increment[COUNT_DROP] = drop_event;
  assign counter_increment[COUNT_PARITY] = parity_any;
  assign counter_increment[COUNT_CELLS +: NUM_PORTS] = cell_sent;
  assign counter_increment[COUNT_PACKETS +: NUM_PORTS] = packet_sent;

  // Count through the clock gate alone, which keeps the event out of the adder's path.
  for (genvar c = 0; c < NUM_COUNTERS; c++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    mrb_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (reset || counter_increment[c]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter_value[c] = count;
  end

  // read the registers below 0x020
  always_comb begin
    misc_value = '0;
    if (misc_index[4]) begin
      misc_value = misc_index[0] ? counter_value[COUNT_PACKETS + int'(misc_index[3:1])] : counter_value[COUNT_CELLS + int'(misc_index[3:1])];
    end else if (misc_index[3]) begin
      misc_value[8:0] = free_count[misc_index[2:0]];
    end else begin
      case (misc_index)
        MISC_CONFIG: misc_value[0] = slice_enable;
        MISC_STATUS: misc_value[15:0] = {bank_parity, 6'd0, parity_error, free_ready};
        MISC_DIAG: misc_value[0] = inject_parity;
        MISC_DROP_COUNT: misc_value = counter_value[COUNT_DROP];
        MISC_PARITY_COUNT: misc_value = counter_value[COUNT_PARITY];
        default: misc_value = '0;
      endcase
    end
  end

  // read the group and retained registers
  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      row_value[g] = read_group ? {2'd0, group_nonempty[g], group_enable[g], group_bitmap[g]} : group_retained[g];
    end
  end

  always_comb begin
    group_value = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      group_value = group_value | (row_value[g] & {12{select[g]}});
    end
  end

  // answer of the commit cycle
  assign access_rdata = (read_misc ? misc_value : 32'd0) | ((read_group || read_retained) ? {20'd0, group_value} : 32'd0);
  assign access_error = static_error || (write_group && late_refusal);

endmodule
