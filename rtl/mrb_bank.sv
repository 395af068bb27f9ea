// Buffer bank
module mrb_bank
  import mrb_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  reset_pending,
  input  logic                                  scan_en,

  // ingress write, announced one cycle ahead
  input  logic                                  notice_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [POINTER_BITS-1:0]               notice_pointer,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                  write_valid,
  input  logic [POINTER_BITS-1:0]               write_pointer,
  input  logic [CELL_BITS-1:0]                  write_data,
  input  link_entry_t                           write_entry,

  // egress reads
  input  logic [NUM_PORTS-1:0]                  egress_valid,
  input  logic [NUM_PORTS-1:0][POINTER_BITS-1:0] egress_pointer,
  output logic [NUM_PORTS-1:0]                  egress_grant,

  // allocation refill
  input  logic                                  refill_valid,
  input  logic [INDEX_BITS-1:0]                 refill_index,
  output logic                                  refill_grant,

  // successor fetch of reclaim
  input  logic                                  fetch_valid,
  input  logic [POINTER_BITS-1:0]               fetch_pointer,
  output logic                                  fetch_grant,

  // free-list return
  input  logic                                  push_valid,
  input  logic [INDEX_BITS-1:0]                 push_index,
  input  link_entry_t                           push_entry,
  output logic                                  push_grant,

  // read results
  output link_entry_t                           link_entry,
  output logic                                  link_egress,
  output logic [INDEX_BITS-1:0]                 link_index,
  output logic                                  read_valid,
  output logic [$clog2(NUM_PORTS)-1:0]          read_owner,
  output logic [CELL_BITS-1:0]                  read_data
);

  localparam logic [BANK_BITS-1:0] BANK_NUMBER = BANK_BITS'(BANK);
  localparam int ENTRY_BITS = $bits(link_entry_t);

  logic                                 write_cycle;
  logic [LINK_ADDRESS_BITS-1:0]         write_word;
  logic                                 notice_here;
  logic                                 mask_high;
  logic                                 mask_low;
  logic                                 mask_half;
  logic                                 push_ready;
  logic                                 write_here;
  logic [NUM_PORTS-1:0]                 egress_request;
  logic                                 fetch_request;
  logic                                 egress_any;
  logic [INDEX_BITS-1:0]                egress_index;
  logic [$clog2(NUM_PORTS)-1:0]         egress_owner;
  logic                                 cell_enable;
  logic [INDEX_BITS-1:0]                cell_address;
  logic [CELL_BITS-1:0]                 cell_read_data;
  logic                                 link_read;
  logic                                 link_read_enable;
  logic [INDEX_BITS-1:0]                link_read_index;
  logic                                 link_write;
  logic [INDEX_BITS-1:0]                link_write_index;
  link_entry_t                          link_write_entry;
  logic                                 link_write_enable;
  logic [LINK_WORD_BITS-1:0]            link_read_data;
  logic                                 read_half;
  logic                                 data_pending;
  logic [$clog2(NUM_PORTS)-1:0]         data_owner;
  logic                                 data_clk;
  logic [INDEX_BITS-1:0]                egress_read_index;

  // register the ingress notice
  assign notice_here = notice_valid && notice_pointer[POINTER_BITS-1:INDEX_BITS] == BANK_NUMBER;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_cycle <= 1'b0;
      write_word <= '0;
    end else begin
      write_cycle <= notice_here;
      write_word <= notice_pointer[INDEX_BITS-1:1];
    end
  end

  // Register the link write's half-word one cycle ahead, in one flop for each mask net, so that
  // each net drives only the 32 mask pins of its half. The ingress half is known from the notice.
  // A free-list return takes the half of its index as it was in the cycle before, and is held
  // back for one cycle when that index has just changed.
  always_ff @(posedge clk) begin
    if (reset) begin
      mask_high <= 1'b0;
      mask_low <= 1'b0;
      mask_half <= 1'b0;
    end else if (notice_here) begin
      mask_high <= notice_pointer[0];
      mask_low <= !notice_pointer[0];
      mask_half <= notice_pointer[0];
    end else begin
      mask_high <= push_index[0];
      mask_low <= !push_index[0];
      mask_half <= push_index[0];
    end
  end

  assign push_ready = push_valid && push_index[0] == mask_half;

  assign write_here = write_valid && write_pointer[POINTER_BITS-1:INDEX_BITS] == BANK_NUMBER;

  // requests for this bank
  always_comb begin
    for (int e = 0; e < NUM_PORTS; e++) begin
      egress_request[e] = egress_valid[e] && egress_pointer[e][POINTER_BITS-1:INDEX_BITS] == BANK_NUMBER;
    end
  end

  assign fetch_request = fetch_valid && fetch_pointer[POINTER_BITS-1:INDEX_BITS] == BANK_NUMBER;

  mrb_bank_arbiter u_arbiter (
    .clk            (clk),
    .reset          (reset),
    .write_cycle    (write_cycle),
    .write_word     (write_word),
    .egress_request (egress_request),
    .refill_request (refill_valid),
    .refill_word    (refill_index[INDEX_BITS-1:1]),
    .fetch_request  (fetch_request),
    .fetch_word     (fetch_pointer[INDEX_BITS-1:1]),
    .push_request   (push_ready),
    .egress_grant   (egress_grant),
    .refill_grant   (refill_grant),
    .fetch_grant    (fetch_grant),
    .push_grant     (push_grant)
  );

  // granted engine and its cell index
  always_comb begin
    egress_any = 1'b0;
    egress_index = '0;
    egress_owner = '0;
    for (int e = 0; e < NUM_PORTS; e++) begin
      egress_any = egress_any | egress_grant[e];
      egress_index = egress_index | ({INDEX_BITS{egress_grant[e]}} & egress_pointer[e][INDEX_BITS-1:0]);
      egress_owner = egress_owner | ({$clog2(NUM_PORTS){egress_grant[e]}} & $clog2(NUM_PORTS)'(e));
    end
  end

  // Keep the cell memory idle in reset, while the requests may still come from uncleared state.
  assign cell_enable = !reset && (write_here || egress_any);
  assign cell_address = write_here ? write_pointer[INDEX_BITS-1:0] : egress_index;

  mrb_cell_ram u_cell_ram (
    .clk        (clk),
    .enable     (cell_enable),
    .write      (write_here),
    .address    (cell_address),
    .write_data (write_data),
    .read_data  (cell_read_data)
  );

  // link memory read port
  assign link_read = egress_any || refill_grant || fetch_grant;

  always_comb begin
    if (refill_grant) begin
      link_read_index = refill_index;
    end else if (fetch_grant) begin
      link_read_index = fetch_pointer[INDEX_BITS-1:0];
    end else begin
      link_read_index = egress_index;
    end
  end

  // link memory write port
  assign link_write = write_here || push_grant;
  assign link_write_index = write_here ? write_pointer[INDEX_BITS-1:0] : push_index;
  assign link_write_entry = write_here ? write_entry : push_entry;

  // link memory enables, off in reset
  assign link_read_enable = !reset && link_read;
  assign link_write_enable = !reset && link_write;

  mrb_link_ram u_link_ram (
    .clk           (clk),
    .read_enable   (link_read_enable),
    .read_address  (link_read_index[INDEX_BITS-1:1]),
    .read_data     (link_read_data),
    .write_enable  (link_write_enable),
    .write_address (link_write_index[INDEX_BITS-1:1]),
    .write_half    ({mask_high, mask_low}),
    .write_data    ({link_write_entry, link_write_entry})
  );

  // select the entry of the read cell
  always_ff @(posedge clk) begin
    if (reset) begin
      read_half <= 1'b0;
    end else if (link_read) begin
      read_half <= link_read_index[0];
    end
  end

  assign link_entry = read_half ? link_read_data[2*ENTRY_BITS-1:ENTRY_BITS] : link_read_data[ENTRY_BITS-1:0];

  // Tell reclaim which cell the link entry of an egress read belongs to.
  always_ff @(posedge clk) begin
    if (reset) begin
      egress_read_index <= '0;
    end else if (egress_any) begin
      egress_read_index <= egress_index;
    end
  end

  assign link_egress = data_pending;
  assign link_index = egress_read_index;

  // read data register for the crossbar
  always_ff @(posedge clk) begin
    if (reset) begin
      data_pending <= 1'b0;
      data_owner <= '0;
      read_valid <= 1'b0;
      read_owner <= '0;
    end else begin
      data_pending <= egress_any;
      data_owner <= egress_owner;
      read_valid <= data_pending;
      read_owner <= data_owner;
    end
  end

  mrb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (reset || data_pending),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= cell_read_data;
  end

  // checks
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pending !== 1'b0) write_cycle == write_here);
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pending !== 1'b0) !(write_cycle && egress_any));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pending !== 1'b0) !(write_cycle && push_grant));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pending !== 1'b0) !link_write || mask_high == link_write_index[0]);
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pending !== 1'b0) !link_write || mask_low == !link_write_index[0]);

endmodule
