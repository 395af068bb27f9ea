// Nampa-MRB multicast replication buffer slice
module mrb #(
  parameter int NUM_GROUPS = 32
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,

  // ingress cell bus
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [3:0]   in_bytes,
  input  logic [7:0]   in_bitmap,
  input  logic [127:0] in_data,

  // egress ports
  output logic         eg0_valid,
  output logic         eg0_sop,
  output logic         eg0_eop,
  output logic [3:0]   eg0_bytes,
  output logic [127:0] eg0_data,
  input  logic         eg0_credit,
  output logic         eg1_valid,
  output logic         eg1_sop,
  output logic         eg1_eop,
  output logic [3:0]   eg1_bytes,
  output logic [127:0] eg1_data,
  input  logic         eg1_credit,
  output logic         eg2_valid,
  output logic         eg2_sop,
  output logic         eg2_eop,
  output logic [3:0]   eg2_bytes,
  output logic [127:0] eg2_data,
  input  logic         eg2_credit,
  output logic         eg3_valid,
  output logic         eg3_sop,
  output logic         eg3_eop,
  output logic [3:0]   eg3_bytes,
  output logic [127:0] eg3_data,
  input  logic         eg3_credit,
  output logic         eg4_valid,
  output logic         eg4_sop,
  output logic         eg4_eop,
  output logic [3:0]   eg4_bytes,
  output logic [127:0] eg4_data,
  input  logic         eg4_credit,
  output logic         eg5_valid,
  output logic         eg5_sop,
  output logic         eg5_eop,
  output logic [3:0]   eg5_bytes,
  output logic [127:0] eg5_data,
  input  logic         eg5_credit,
  output logic         eg6_valid,
  output logic         eg6_sop,
  output logic         eg6_eop,
  output logic [3:0]   eg6_bytes,
  output logic [127:0] eg6_data,
  input  logic         eg6_credit,
  output logic         eg7_valid,
  output logic         eg7_sop,
  output logic         eg7_eop,
  output logic [3:0]   eg7_bytes,
  output logic [127:0] eg7_data,
  input  logic         eg7_credit,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import mrb_pkg::*;

  localparam int OWNER_BITS = $clog2(NUM_PORTS);

  // resets
  logic                                         reset;
  logic                                         reset_pending;
  logic                                         mgmt_reset;

  // configuration and status
  logic                                         slice_enable;
  logic                                         inject_parity;
  logic                                         inject_done;
  logic [NUM_GROUPS-1:0][7:0]                   group_bitmap;
  logic [NUM_GROUPS-1:0]                        group_enable;
  logic                                         group_setup_valid;
  logic [HEAD_ADDRESS_BITS-1:0]                 group_setup_index;
  logic                                         group_setup_first;
  logic [NUM_GROUPS-1:0]                        group_nonempty;
  logic [NUM_GROUPS-1:0][LENGTH_BITS-1:0]       group_retained;
  logic [NUM_BANKS-1:0][INDEX_BITS:0]           free_count;
  logic                                         drop_event;
  logic [NUM_BANKS-1:0]                         parity_bank;
  logic [NUM_PORTS-1:0]                         cell_sent;
  logic [NUM_PORTS-1:0]                         packet_sent;

  // register request crossing
  logic                                         request_level;
  logic                                         request_write;
  logic [11:0]                                  request_address;
  logic [8:0]                                   request_wdata;
  logic                                         acknowledge_level;
  logic [31:0]                                  response_rdata;
  logic                                         response_error;

  // allocator
  logic                                         alloc_valid;
  logic [POINTER_BITS-1:0]                      alloc_pointer;
  logic                                         alloc_take;
  logic                                         return_valid;
  logic [POINTER_BITS-1:0]                      return_pointer;
  logic                                         return2_valid;
  logic [POINTER_BITS-1:0]                      return2_pointer;
  logic [NUM_BANKS-1:0]                         return_ready;
  logic [NUM_BANKS-1:0]                         return_room;
  logic [NUM_BANKS-1:0]                         refill_valid;
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0]         refill_index;
  logic [NUM_BANKS-1:0]                         refill_grant;
  logic [NUM_BANKS-1:0]                         push_valid;
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0]         push_index;
  link_entry_t [NUM_BANKS-1:0]                  push_entry;
  logic [NUM_BANKS-1:0]                         push_grant;
  logic [NUM_BANKS-1:0]                         allocator_parity;

  // ingress
  logic                                         notice_valid;
  logic [POINTER_BITS-1:0]                      notice_pointer;
  logic                                         write_valid;
  logic [POINTER_BITS-1:0]                      write_pointer;
  logic [HEAD_ADDRESS_BITS-1:0]                 write_group;
  logic [NUM_GROUPS-1:0]                        write_select;
  logic [CELL_BITS-1:0]                         write_data;
  link_entry_t                                  write_entry;
  logic [NUM_GROUPS-1:0][POINTER_BITS-1:0]      committed_tail;
  logic [NUM_GROUPS-1:0]                        match_pending;
  logic                                         head_setup_valid;
  logic [HEAD_ADDRESS_BITS-1:0]                 head_setup_group;
  logic [POINTER_BITS-1:0]                      head_setup_pointer;
  logic                                         port_setup_valid;
  logic [HEAD_ADDRESS_BITS-1:0]                 port_setup_group;
  logic [POINTER_BITS-1:0]                      port_setup_pointer;
  logic [7:0]                                   port_setup_bitmap;
  logic                                         fetch_throttle;

  // reclaim
  logic [HEAD_ADDRESS_BITS-1:0]                 reclaim_group;
  logic [NUM_PORTS-1:0][POINTER_BITS-1:0]       reclaim_pointer;
  logic [NUM_PORTS-1:0]                         reclaim_member;
  logic [NUM_PORTS-1:0]                         move_valid;
  logic [NUM_PORTS-1:0][HEAD_ADDRESS_BITS-1:0]  move_group;
  logic [NUM_BANKS-1:0]                         link_egress;
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0]         link_index;
  logic [1:0]                                   fetch_valid;
  logic [1:0][POINTER_BITS-1:0]                 fetch_pointer;
  logic [NUM_BANKS-1:0]                         fetch_grant;
  logic [NUM_BANKS-1:0]                         reclaim_parity;

  // banks and crossbar
  logic [NUM_PORTS-1:0]                         egress_valid;
  logic [NUM_PORTS-1:0][POINTER_BITS-1:0]       egress_pointer;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]          bank_grant;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]          port_grant;
  logic [NUM_PORTS-1:0]                         egress_grant;
  link_entry_t [NUM_BANKS-1:0]                  bank_link_entry;
  logic [NUM_BANKS-1:0]                         bank_read_valid;
  logic [NUM_BANKS-1:0][OWNER_BITS-1:0]         bank_read_owner;
  logic [NUM_BANKS-1:0][CELL_BITS-1:0]          bank_read_data;
  logic [NUM_PORTS-1:0][CELL_BITS-1:0]          port_data;

  // egress ports
  logic [NUM_PORTS-1:0]                         port_credit;
  logic [NUM_PORTS-1:0]                         port_valid;
  logic [NUM_PORTS-1:0]                         port_sop;
  logic [NUM_PORTS-1:0]                         port_eop;
  logic [NUM_PORTS-1:0][BYTES_BITS-1:0]         port_bytes;
  logic [NUM_PORTS-1:0][CELL_BITS-1:0]          port_out_data;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]          port_parity;

  // reset synchronizers
  mrb_reset_sync u_core_reset (
    .clk           (clk),
    .arst_n        (rst_n),
    .test_mode     (test_mode),
    .reset         (reset),
    .reset_pending (reset_pending)
  );

  mrb_reset_sync u_mgmt_reset (
    .clk           (mgmt_clk),
    .arst_n        (mgmt_rst_n),
    .test_mode     (test_mode),
    .reset         (mgmt_reset),
    .reset_pending ()
  );

  // the stitched scan chains replace these ties
  assign scan_out = '0;

  // register port and registers
  mrb_reg_port u_reg_port (
    .mgmt_clk          (mgmt_clk),
    .reset             (mgmt_reset),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge_level (acknowledge_level),
    .response_rdata    (response_rdata),
    .response_error    (response_error)
  );

  mrb_regs #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_regs (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge_level (acknowledge_level),
    .response_rdata    (response_rdata),
    .response_error    (response_error),
    .slice_enable      (slice_enable),
    .inject_parity     (inject_parity),
    .inject_done       (inject_done),
    .group_bitmap      (group_bitmap),
    .group_enable      (group_enable),
    .group_setup_valid (group_setup_valid),
    .group_setup_index (group_setup_index),
    .group_setup_first (group_setup_first),
    .group_nonempty    (group_nonempty),
    .group_retained    (group_retained),
    .free_ready        (alloc_valid),
    .free_count        (free_count),
    .drop_event        (drop_event),
    .parity_bank       (parity_bank),
    .cell_sent         (cell_sent),
    .packet_sent       (packet_sent)
  );

  // ingress
  mrb_ingress #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_ingress (
    .clk                (clk),
    .reset              (reset),
    .reset_pending      (reset_pending),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_sop             (in_sop),
    .in_eop             (in_eop),
    .in_bytes           (in_bytes),
    .in_bitmap          (in_bitmap),
    .in_data            (in_data),
    .slice_enable       (slice_enable),
    .group_bitmap       (group_bitmap),
    .group_enable       (group_enable),
    .inject_parity      (inject_parity),
    .inject_done        (inject_done),
    .drop_event         (drop_event),
    .setup_valid        (group_setup_valid),
    .setup_group        (group_setup_index),
    .setup_first        (group_setup_first),
    .alloc_valid        (alloc_valid),
    .alloc_pointer      (alloc_pointer),
    .alloc_take         (alloc_take),
    .fetch_throttle     (fetch_throttle),
    .notice_valid       (notice_valid),
    .notice_pointer     (notice_pointer),
    .write_valid        (write_valid),
    .write_pointer      (write_pointer),
    .write_group        (write_group),
    .write_select       (write_select),
    .write_data         (write_data),
    .write_entry        (write_entry),
    .committed_tail     (committed_tail),
    .match_pending      (match_pending),
    .head_setup_valid   (head_setup_valid),
    .head_setup_group   (head_setup_group),
    .head_setup_pointer (head_setup_pointer),
    .port_setup_valid   (port_setup_valid),
    .port_setup_group   (port_setup_group),
    .port_setup_pointer (port_setup_pointer),
    .port_setup_bitmap  (port_setup_bitmap)
  );

  // allocator
  mrb_allocator u_allocator (
    .clk             (clk),
    .reset           (reset),
    .reset_pending   (reset_pending),
    .scan_en         (scan_en),
    .alloc_valid     (alloc_valid),
    .alloc_pointer   (alloc_pointer),
    .alloc_take      (alloc_take),
    .return_valid    (return_valid),
    .return_pointer  (return_pointer),
    .return2_valid   (return2_valid),
    .return2_pointer (return2_pointer),
    .return_ready    (return_ready),
    .return_room     (return_room),
    .refill_valid    (refill_valid),
    .refill_index    (refill_index),
    .refill_grant    (refill_grant),
    .push_valid      (push_valid),
    .push_index      (push_index),
    .push_entry      (push_entry),
    .push_grant      (push_grant),
    .bank_link_entry (bank_link_entry),
    .free_count      (free_count),
    .parity_bank     (allocator_parity)
  );

  // reclaim
  mrb_reclaim #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_reclaim (
    .clk                (clk),
    .reset              (reset),
    .reset_pending      (reset_pending),
    .scan_en            (scan_en),
    .write_select       (write_select),
    .head_setup_valid   (head_setup_valid),
    .head_setup_group   (head_setup_group),
    .head_setup_pointer (head_setup_pointer),
    .match_pending      (match_pending),
    .read_group         (reclaim_group),
    .port_pointer       (reclaim_pointer),
    .port_member        (reclaim_member),
    .move_valid         (move_valid),
    .move_group         (move_group),
    .bank_link_entry    (bank_link_entry),
    .link_egress        (link_egress),
    .link_index         (link_index),
    .fetch_valid        (fetch_valid),
    .fetch_pointer      (fetch_pointer),
    .fetch_grant        (fetch_grant),
    .return_valid       (return_valid),
    .return_pointer     (return_pointer),
    .return2_valid      (return2_valid),
    .return2_pointer    (return2_pointer),
    .return_ready       (return_ready),
    .return_room        (return_room),
    .retained           (group_retained),
    .nonempty           (group_nonempty),
    .fetch_throttle     (fetch_throttle),
    .parity_bank        (reclaim_parity)
  );

  // even banks on the first fetch lane, odd banks on the second
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    mrb_bank #(
      .BANK (b)
    ) u_bank (
      .clk            (clk),
      .reset          (reset),
      .reset_pending  (reset_pending),
      .scan_en        (scan_en),
      .notice_valid   (notice_valid),
      .notice_pointer (notice_pointer),
      .write_valid    (write_valid),
      .write_pointer  (write_pointer),
      .write_data     (write_data),
      .write_entry    (write_entry),
      .egress_valid   (egress_valid),
      .egress_pointer (egress_pointer),
      .egress_grant   (bank_grant[b]),
      .refill_valid   (refill_valid[b]),
      .refill_index   (refill_index[b]),
      .refill_grant   (refill_grant[b]),
      .fetch_valid    (fetch_valid[b % 2]),
      .fetch_pointer  (fetch_pointer[b % 2]),
      .fetch_grant    (fetch_grant[b]),
      .push_valid     (push_valid[b]),
      .push_index     (push_index[b]),
      .push_entry     (push_entry[b]),
      .push_grant     (push_grant[b]),
      .link_entry     (bank_link_entry[b]),
      .link_egress    (link_egress[b]),
      .link_index     (link_index[b]),
      .read_valid     (bank_read_valid[b]),
      .read_owner     (bank_read_owner[b]),
      .read_data      (bank_read_data[b])
    );
  end

  // collect each engine's grant from the banks
  always_comb begin
    for (int e = 0; e < NUM_PORTS; e++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        port_grant[e][b] = bank_grant[b][e];
      end
      egress_grant[e] = |port_grant[e];
    end
  end

  // crossbar
  mrb_xbar u_xbar (
    .clk           (clk),
    .reset         (reset),
    .reset_pending (reset_pending),
    .scan_en       (scan_en),
    .bank_valid    (bank_read_valid),
    .bank_owner    (bank_read_owner),
    .bank_data     (bank_read_data),
    .port_data     (port_data)
  );

  // egress engines
  for (genvar e = 0; e < NUM_PORTS; e++) begin : g_port
    mrb_egress #(
      .NUM_GROUPS (NUM_GROUPS)
    ) u_egress (
      .clk             (clk),
      .reset           (reset),
      .reset_pending   (reset_pending),
      .scan_en         (scan_en),
      .committed_tail  (committed_tail),
      .setup_valid     (port_setup_valid),
      .setup_group     (port_setup_group),
      .setup_pointer   (port_setup_pointer),
      .setup_member    (port_setup_bitmap[e]),
      .request_valid   (egress_valid[e]),
      .request_pointer (egress_pointer[e]),
      .request_grant   (egress_grant[e]),
      .bank_link_entry (bank_link_entry),
      .cell_data       (port_data[e]),
      .reclaim_group   (reclaim_group),
      .reclaim_pointer (reclaim_pointer[e]),
      .reclaim_member  (reclaim_member[e]),
      .move_valid      (move_valid[e]),
      .move_group      (move_group[e]),
      .parity_bank     (port_parity[e]),
      .credit          (port_credit[e]),
      .out_valid       (port_valid[e]),
      .out_sop         (port_sop[e]),
      .out_eop         (port_eop[e]),
      .out_bytes       (port_bytes[e]),
      .out_data        (port_out_data[e])
    );
  end

  // counter events and parity reports
  assign cell_sent = port_valid;
  assign packet_sent = port_valid & port_eop;

  always_comb begin
    parity_bank = allocator_parity | reclaim_parity;
    for (int e = 0; e < NUM_PORTS; e++) begin
      parity_bank = parity_bank | port_parity[e];
    end
  end

  // egress port pins
  assign port_credit = {eg7_credit, eg6_credit, eg5_credit, eg4_credit, eg3_credit, eg2_credit, eg1_credit, eg0_credit};

  assign eg0_valid = port_valid[0];
  assign eg0_sop = port_sop[0];
  assign eg0_eop = port_eop[0];
  assign eg0_bytes = port_bytes[0];
  assign eg0_data = port_out_data[0];

  assign eg1_valid = port_valid[1];
  assign eg1_sop = port_sop[1];
  assign eg1_eop = port_eop[1];
  assign eg1_bytes = port_bytes[1];
  assign eg1_data = port_out_data[1];

  assign eg2_valid = port_valid[2];
  assign eg2_sop = port_sop[2];
  assign eg2_eop = port_eop[2];
  assign eg2_bytes = port_bytes[2];
  assign eg2_data = port_out_data[2];

  assign eg3_valid = port_valid[3];
  assign eg3_sop = port_sop[3];
  assign eg3_eop = port_eop[3];
  assign eg3_bytes = port_bytes[3];
  assign eg3_data = port_out_data[3];

  assign eg4_valid = port_valid[4];
  assign eg4_sop = port_sop[4];
  assign eg4_eop = port_eop[4];
  assign eg4_bytes = port_bytes[4];
  assign eg4_data = port_out_data[4];

  assign eg5_valid = port_valid[5];
  assign eg5_sop = port_sop[5];
  assign eg5_eop = port_eop[5];
  assign eg5_bytes = port_bytes[5];
  assign eg5_data = port_out_data[5];

  assign eg6_valid = port_valid[6];
  assign eg6_sop = port_sop[6];
  assign eg6_eop = port_eop[6];
  assign eg6_bytes = port_bytes[6];
  assign eg6_data = port_out_data[6];

  assign eg7_valid = port_valid[7];
  assign eg7_sop = port_sop[7];
  assign eg7_eop = port_eop[7];
  assign eg7_bytes = port_bytes[7];
  assign eg7_data = port_out_data[7];

endmodule
