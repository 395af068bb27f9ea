// Nampa-MRB slice testbench
module mrb_tb;

  import mrb_ref::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real MGMT_PERIOD_NS = 5.0;

  // Edges from a credit sampled at an idle port to its cell in the output register: four for
  // a read without contention and no ingress write to its bank, and one for the credit to reach
  // the request register. The interface gives no figure for that one edge, so it is the value
  // seen on revision A with the buffer nearly empty.
  localparam int CREDIT_TO_CELL = 5;

  // A MAC returns the credit of each cell 1 to 3 cycles after the cell, drawn per credit.
  localparam int CREDIT_DELAY_LOW = 1;
  localparam int CREDIT_DELAY_HIGH = 3;

  // one cell queued for the ingress bus
  typedef struct packed {
    cell_t       item;
    logic [7:0]  bitmap;
    int unsigned id;
    bit          deferred;
  } entry_t;

  // clocks and resets
  logic clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic rst_n = 1'b1;
  logic mgmt_rst_n = 1'b1;
  real clk_period_ns = 0.833;

  // ingress bus
  logic         in_valid = 1'b0;
  wire          in_ready;
  logic         in_sop = 1'b0;
  logic         in_eop = 1'b0;
  logic [3:0]   in_bytes = 4'd0;
  logic [7:0]   in_bitmap = 8'd0;
  logic [127:0] in_data = 128'd0;

  // egress ports
  wire  [PORTS-1:0] eg_valid;
  wire  [PORTS-1:0] eg_sop;
  wire  [PORTS-1:0] eg_eop;
  wire  [3:0]       eg_bytes [PORTS];
  wire  [127:0]     eg_data [PORTS];
  logic [PORTS-1:0] eg_credit = '0;

  // register port
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         reg_error;

  // scan, held off in the functional mode
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = 16'd0;
  wire  [15:0] scan_out;

  mrb dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_sop     (in_sop),
    .in_eop     (in_eop),
    .in_bytes   (in_bytes),
    .in_bitmap  (in_bitmap),
    .in_data    (in_data),
    .eg0_valid  (eg_valid[0]),
    .eg0_sop    (eg_sop[0]),
    .eg0_eop    (eg_eop[0]),
    .eg0_bytes  (eg_bytes[0]),
    .eg0_data   (eg_data[0]),
    .eg0_credit (eg_credit[0]),
    .eg1_valid  (eg_valid[1]),
    .eg1_sop    (eg_sop[1]),
    .eg1_eop    (eg_eop[1]),
    .eg1_bytes  (eg_bytes[1]),
    .eg1_data   (eg_data[1]),
    .eg1_credit (eg_credit[1]),
    .eg2_valid  (eg_valid[2]),
    .eg2_sop    (eg_sop[2]),
    .eg2_eop    (eg_eop[2]),
    .eg2_bytes  (eg_bytes[2]),
    .eg2_data   (eg_data[2]),
    .eg2_credit (eg_credit[2]),
    .eg3_valid  (eg_valid[3]),
    .eg3_sop    (eg_sop[3]),
    .eg3_eop    (eg_eop[3]),
    .eg3_bytes  (eg_bytes[3]),
    .eg3_data   (eg_data[3]),
    .eg3_credit (eg_credit[3]),
    .eg4_valid  (eg_valid[4]),
    .eg4_sop    (eg_sop[4]),
    .eg4_eop    (eg_eop[4]),
    .eg4_bytes  (eg_bytes[4]),
    .eg4_data   (eg_data[4]),
    .eg4_credit (eg_credit[4]),
    .eg5_valid  (eg_valid[5]),
    .eg5_sop    (eg_sop[5]),
    .eg5_eop    (eg_eop[5]),
    .eg5_bytes  (eg_bytes[5]),
    .eg5_data   (eg_data[5]),
    .eg5_credit (eg_credit[5]),
    .eg6_valid  (eg_valid[6]),
    .eg6_sop    (eg_sop[6]),
    .eg6_eop    (eg_eop[6]),
    .eg6_bytes  (eg_bytes[6]),
    .eg6_data   (eg_data[6]),
    .eg6_credit (eg_credit[6]),
    .eg7_valid  (eg_valid[7]),
    .eg7_sop    (eg_sop[7]),
    .eg7_eop    (eg_eop[7]),
    .eg7_bytes  (eg_bytes[7]),
    .eg7_data   (eg_data[7]),
    .eg7_credit (eg_credit[7]),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run state
  mrb_model model;
  random_source rng;
  random_source credit_rng;
  string test_name;
  string test_list[$];
  string current_test;
  bit revision_b = 1'b0;
  int seed = 0;
  int num_groups = 0;
  int group_order[$];
  longint unsigned cycle = 0;
  longint unsigned mgmt_cycle = 0;
  longint unsigned max_cycles = 400000;

  // core reset tracking: edges since rst_n fell, and the E index after release
  int core_fall_edges = 0;
  int release_edges = -1;
  bit core_active = 1'b0;
  bit reset_acted = 1'b0;
  bit core_outputs_checked = 1'b0;
  int first_accept_edge = -1;

  // ingress driver
  entry_t ingress_queue[$];
  entry_t deferred[$];
  entry_t offered = '0;
  bit offering = 1'b0;
  bit ingress_allowed = 1'b1;
  int ingress_idle_percent = 0;
  int unsigned packet_id = 0;
  longint unsigned accepted_cells = 0;
  longint unsigned refused_cycles = 0;
  longint unsigned last_progress_cycle = 0;
  int ready_low_run = 0;
  bit expect_ready_low = 1'b0;
  bit traffic_stop = 1'b0;
  bit pending_transfer = 1'b0;
  bit edge_transfer = 1'b0;
  bit reset_seen = 1'b0;
  int traffic_running = 0;
  bit watch_stop = 1'b0;
  string race_label = "";
  int race_errors = 0;
  bit watch_acked = 1'b0;

  // MAC models and port checks
  int slice_credits[PORTS];
  int mac_cap[PORTS];
  int mac_owed[PORTS];
  longint unsigned mac_due[PORTS][$];
  int credit_delay_high = CREDIT_DELAY_HIGH;
  bit mac_active[PORTS];
  bit mac_hold[PORTS];
  int mac_percent[PORTS];
  int mac_start_edge[PORTS];
  int mac_grant[PORTS];
  logic [3:0] stray_credit[PORTS];
  longint unsigned last_cell_cycle[PORTS];
  longint unsigned port_cells[PORTS];

  // steady-state load shapes
  typedef enum int {
    SHAPE_PAIRS,
    SHAPE_HEADS,
    SHAPE_SCATTER,
    SHAPE_BROADCAST,
    SHAPE_ROUNDS,
    SHAPE_ROUNDS_ORDER,
    SHAPE_ROUNDS_LENGTH
  } load_shape_t;

  // Windows are judged once the buffer has filled (fewer than 64 cells free), or from 8,000
  // cycles after the groups are enabled where it does not fill.
  localparam int LOAD_WINDOW = 4000;
  localparam int LOAD_SETTLE = 8000;
  localparam int FULL_FREE_CELLS = 64;
  localparam int STEADY_STEP = 1000;
  localparam int STEADY_LIMIT = 24000;
  localparam int FREE_BACK_LIMIT = 20000;

  // RETAINED[G] may trail the cells that the model still expects at the group's ports by 7
  // (four cells read ahead of a port, three between the bus and the memory) and lead them by 5
  // (what a port sends in the 20 cycles or so from its read to the reclaim decision that frees
  // the cell, while the group waits for its pick or for a bank that can take the cell).
  // Occupancy may therefore grow by 12 cells per loaded group more than the model's count of
  // unsent cells.
  localparam int GROWTH_PER_GROUP = 12;

  // With independent random packets of 1 to 16 cells, a port asked for about 125 cells per
  // 1,000 cycles holds more than b cells unsent with a probability below exp(-0.14 b), which is
  // about 1 in 70,000 for 80 cells. A port may fall that far behind the cells it was asked for
  // over the judged windows, and a group may retain that many plus GROWTH_PER_GROUP.
  localparam int PORT_BACKLOG_CELLS = 80;
  localparam int RETAINED_CEILING = PORT_BACKLOG_CELLS + GROWTH_PER_GROUP;

  // bounds of the windows being judged, raised by rounds inputs with long packets
  int backlog_allowed[PORTS] = '{default: PORT_BACKLOG_CELLS};
  int retained_allowed = RETAINED_CEILING;

  // A port asked for exactly its full rate has no spare slot, so its queue runs dry now and then
  // and it can send 999 cells in a window that a faultless slice serves in full. A judged window
  // that measures 249 is credited with 250 when, from the first judged edge to the window's end,
  // the port was asked for a quarter of the cycles less FULL_RATE_SLACK and is at most
  // FULL_RATE_LAG cells behind. A port's share of the ingress leads or trails a quarter by up to
  // 12 cells (three quarters of a 16-cell packet), and seven cells may still be on their way (three
  // into the memory, four read ahead of the port). The request can be short by a packet at either
  // end of the span, hence two longest packets, but the lag only takes the lead at the end, because
  // the port's backlog at the first edge is never negative.
  localparam int FULL_RATE_SLACK = 2 * 16 + 7;
  localparam int FULL_RATE_LAG = 12 + 7;

  // A slice that falls 10 cells per 1,000 cycles behind the ingress fills the buffer of 2,048
  // cells in 204,800 cycles, so the rounds test judges only the windows that start after that.
  localparam int ROUNDS_WINDOW = 8000;
  localparam int ROUNDS_JUDGE_FROM = 208000;
  localparam int ROUNDS_CYCLES = 240000;
  localparam int ROUNDS_DRAIN_CYCLES = 100000;

  // In rounds a port's share leads or trails a quarter by up to 12 cells, as in pairs. A port
  // loses slots while its group's packet comes late in a round, so it can stay 12 cells behind
  // its quarter from then on, and its share can lead by another 12 at the window's end. A port
  // credited at 249 may therefore be 24 cells behind, and seven more on their way.
  localparam int ROUNDS_RATE_LAG = 2 * 12 + 7;

  // counters at a window edge, and the occupancy read just after it
  typedef struct {
    longint unsigned cycle;
    longint unsigned accepted;
    longint unsigned refused;
    longint unsigned sent[PORTS];
    longint unsigned offered[PORTS];
    int occupancy;
    int ideal_low;
    int ideal_high;
    int most_retained;
  } load_sample_t;

  bit feed_stop = 1'b0;
  int feed_running = 0;
  longint unsigned scatter_start[PORTS][$];
  int scatter_length[PORTS][$];
  bit drop_polling = 1'b0;
  int unsigned load_drops = 0;
  string load_misses[$];
  string load_miss_labels[$];
  int ingress_low = 0;
  int egress_low = 0;

  // read latency probe: a credit to an idle port, timed to its cell
  int probe_port = -1;
  bit probe_armed = 1'b0;
  longint unsigned probe_edge = 0;
  int probe_latency = -1;

  // register requests
  typedef struct packed {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } request_t;
  request_t request_queue[$];
  logic [31:0] result_value[int unsigned];
  bit result_error[int unsigned];
  int unsigned requests_issued = 0;
  int unsigned requests_done = 0;
  bit server_busy = 1'b0;
  bit group_touched[MAX_GROUPS];
  bit full_sweep = 1'b0;
  bit start_test = 1'b0;
  bit test_done = 1'b0;

  // register port tracking
  int mgmt_fall_edges = 0;
  int mgmt_release_edges = -1;
  bit mgmt_outputs_checked = 1'b0;
  bit mgmt_after_reset = 1'b1;
  bit request_seen = 1'b0;
  bit request_in_reset = 1'b0;
  bit request_after_mgmt_reset = 1'b0;
  longint unsigned request_start = 0;
  longint unsigned request_resume = 0;

  // reporting

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  function automatic void fail(string text);
    bench_log::fail(cycle, text);
  endfunction

  // Pick one of two texts; a conditional operator would pad the shorter one.
  function automatic string choose_text(bit condition, string when_true, string when_false);
    if (condition) begin
      return when_true;
    end
    return when_false;
  endfunction

  // clocks

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    high = $floor(clk_period_ns * 500.0) / 1000.0;
    #0.2;
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(clk_period_ns - high);
    end
  end

  initial begin
    #1.37;
    forever begin
      mgmt_clk = 1'b1;
      #(MGMT_PERIOD_NS / 2.0);
      mgmt_clk = 1'b0;
      #(MGMT_PERIOD_NS / 2.0);
    end
  end

  // Take the core to reset at any phase and release it between edges.
  task automatic core_reset(int hold_cycles);
    #(clk_period_ns * real'(rng.range(5, 95)) / 100.0);
    rst_n = 1'b0;
    core_fall_edges = 0;
    note("core reset asserted");
    repeat (hold_cycles) @(posedge clk);
    #(clk_period_ns * real'(rng.range(10, 90)) / 100.0);
    rst_n = 1'b1;
    note("core reset released");
  endtask

  // Clear what the core reset clears, once the reset has acted.
  function automatic void core_reset_acts();
    model.reset();
    for (int p = 0; p < PORTS; p++) begin
      slice_credits[p] = 0;
      last_cell_cycle[p] = 0;
    end
    deferred.delete();
    reset_acted = 1'b1;
    first_accept_edge = -1;
    expect_ready_low = 1'b0;
  endfunction

  // Rising edges only count; every check and drive happens at the falling edge, where
  // the outputs of the last rising edge are settled and the inputs for the next one are set.
  always @(posedge clk) begin : core_count
    cycle++;
    model.cycle = cycle;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run passed %0d cycles", max_cycles));
      $finish;
    end
    if (!rst_n) begin
      release_edges = -1;
      core_active = 1'b0;
      if (core_fall_edges < 1000) begin
        core_fall_edges++;
      end
    end else begin
      release_edges++;
      if (release_edges == 4) begin
        core_active = 1'b1;
      end
    end
    edge_transfer = pending_transfer && rst_n;
  end

  // core clock falling edge: check the outputs, then drive the inputs
  always @(negedge clk) begin : core_edge
    cell_t item;
    logic [PORTS-1:0] credit_next;
    logic [127:0] idle_data;

    // reset state, as of the last rising edge
    if (release_edges < 0) begin
      if (core_fall_edges == 1) begin
        offering = 1'b0;
        ingress_queue.delete();
      end
      if (core_fall_edges >= 3) begin
        core_outputs_checked = 1'b1;
        if (in_ready !== 1'b0) begin
          fail("in_ready is not low while the core is in reset");
        end
        if (eg_valid !== '0) begin
          fail($sformatf("egress valid %b while the core is in reset", eg_valid));
        end
      end
    end else begin
      if (reset_acted && release_edges <= 3 && in_ready !== 1'b0) begin
        fail($sformatf("in_ready high before edge E5 (set at edge E%0d)", release_edges));
      end
      if (reset_acted && release_edges == 4 && in_ready !== 1'b1) begin
        fail("in_ready is not high in the cycle after edge E4");
      end
    end

    // unknown values
    if (core_outputs_checked) begin
      if ($isunknown(in_ready) || $isunknown(eg_valid)) begin
        fail($sformatf("unknown value on in_ready (%b) or egress valid (%b)", in_ready, eg_valid));
      end
    end

    // egress ports; the credit taken at the last rising edge counts first
    for (int p = 0; p < PORTS; p++) begin
      if (eg_credit[p] && release_edges >= 4) begin
        slice_credits[p]++;
      end
      if (core_outputs_checked && eg_valid[p] === 1'b1 && (release_edges >= 0 || core_fall_edges <= 2)) begin
        item = {eg_data[p], eg_bytes[p], eg_sop[p], eg_eop[p]};
        if ($isunknown(item)) begin
          fail($sformatf("port %0d: unknown value in a sent cell (%s)", p, cell_text(item)));
        end
        if (slice_credits[p] <= 0) begin
          fail($sformatf("port %0d: cell sent without a credit, which overruns the MAC buffer of %0d cells", p, mac_cap[p]));
        end
        slice_credits[p]--;
        if (last_cell_cycle[p] != 0 && cycle - last_cell_cycle[p] < 4) begin
          fail($sformatf("port %0d: cells %0d cycles apart", p, cycle - last_cell_cycle[p]));
        end
        last_cell_cycle[p] = cycle;
        if (p == probe_port && probe_edge != 0) begin
          probe_latency = int'(cycle - probe_edge);
          probe_edge = 0;
        end
        if (!model.egress_cell(p, item)) begin
          fail(model.message);
        end
        if (mac_active[p]) begin
          mac_due[p].push_back(cycle + longint'(credit_rng.range(CREDIT_DELAY_LOW, credit_delay_high) - 1));
        end
        port_cells[p]++;
        last_progress_cycle = cycle;
      end
    end

    // ingress transfer at the last rising edge
    if (offering && pending_transfer && !edge_transfer) begin
      ready_low_run = 0;
    end
    if (edge_transfer) begin
      if (first_accept_edge < 0) begin
        first_accept_edge = release_edges;
      end
      if (offered.deferred) begin
        deferred.push_back(offered);
      end else if (!model.accept(offered.item, offered.bitmap, offered.id, -2)) begin
        fail(model.message);
      end
      accepted_cells++;
      last_progress_cycle = cycle;
      offering = 1'b0;
      void'(ingress_queue.pop_front());
    end
    edge_transfer = 1'b0;

    // the reset acts at the third edge, after the cells sent before it are checked
    if (release_edges < 0 && core_fall_edges == 3 && !reset_seen) begin
      reset_seen = 1'b1;
      core_reset_acts();
    end
    if (release_edges >= 0) begin
      reset_seen = 1'b0;
    end

    // ingress driver
    if (!offering && ingress_queue.size() > 0 && ingress_allowed && (release_edges >= 0 || core_fall_edges >= 3) && !rng.chance(ingress_idle_percent)) begin
      offering = 1'b1;
      offered = ingress_queue[0];
    end
    idle_data = {rng.next(), rng.next(), rng.next(), rng.next()};
    if (offering) begin
      in_valid = 1'b1;
      in_sop = offered.item.sop;
      in_eop = offered.item.eop;
      in_bytes = offered.item.bytes;
      in_bitmap = offered.item.sop ? offered.bitmap : 8'(rng.next());
      in_data = offered.item.data;
    end else begin
      in_valid = 1'b0;
      in_sop = idle_data[0];
      in_eop = idle_data[1];
      in_bytes = idle_data[7:4];
      in_bitmap = idle_data[15:8];
      in_data = idle_data;
    end
    pending_transfer = offering && in_ready === 1'b1;
    if (offering && in_ready !== 1'b1) begin
      ready_low_run++;
      refused_cycles++;
    end else begin
      ready_low_run = 0;
    end
    if (expect_ready_low && in_ready === 1'b1) begin
      fail("in_ready high while CONFIG.ENABLE is 0");
    end

    // MAC credit returns; the MAC's egress side shares the core reset
    for (int p = 0; p < PORTS; p++) begin
      credit_next[p] = 1'b0;
      if (release_edges < 0) begin
        mac_active[p] = 1'b0;
        mac_owed[p] = 0;
        mac_due[p].delete();
      end else begin
        if (!mac_active[p] && release_edges >= mac_start_edge[p] - 1) begin
          mac_active[p] = 1'b1;
          mac_owed[p] = mac_cap[p];
        end

        // owe the credits whose delay has run out
        while (mac_due[p].size() > 0 && mac_due[p][0] <= cycle) begin
          void'(mac_due[p].pop_front());
          mac_owed[p]++;
        end
        if (release_edges + 1 <= 3 && stray_credit[p][release_edges + 1]) begin
          credit_next[p] = 1'b1;
        end else if (mac_active[p] && mac_hold[p] && mac_grant[p] > 0 && mac_owed[p] > 0) begin
          credit_next[p] = 1'b1;
          mac_owed[p]--;
          mac_grant[p]--;
          if (probe_armed && p == probe_port) begin
            probe_armed = 1'b0;
            probe_edge = cycle + 1;
          end
        end else if (mac_active[p] && !mac_hold[p] && mac_owed[p] > 0 && rng.chance(mac_percent[p])) begin
          credit_next[p] = 1'b1;
          mac_owed[p]--;
        end
      end
    end
    eg_credit = credit_next;

    // a port without credit whose MAC returns none reads nothing ahead
    for (int p = 0; p < PORTS; p++) begin
      model.port_quiet[p] = slice_credits[p] == 0 && mac_hold[p] && mac_grant[p] == 0;
    end
  end

  // management clock rising edge: count, and see requests start
  always @(posedge mgmt_clk) begin : mgmt_count
    mgmt_cycle++;
    if (!mgmt_rst_n) begin
      mgmt_release_edges = -1;
      request_seen = 1'b0;
      if (mgmt_fall_edges < 1000) begin
        mgmt_fall_edges++;
      end
    end else begin
      mgmt_release_edges++;
      if (mgmt_outputs_checked && reg_req === 1'b1 && !request_seen) begin
        request_seen = 1'b1;
        request_start = mgmt_cycle;
        request_resume = mgmt_cycle;
        request_in_reset = !core_active;
        request_after_mgmt_reset = mgmt_after_reset;
        mgmt_after_reset = 1'b0;
      end
      if (request_seen && !core_active) begin
        request_resume = mgmt_cycle;
      end
    end
  end

  // management clock falling edge: register port checks
  always @(negedge mgmt_clk) begin : mgmt_edge
    longint unsigned elapsed;
    longint unsigned running;
    int limit;

    if (mgmt_release_edges < 0 && mgmt_fall_edges >= 3) begin
      mgmt_outputs_checked = 1'b1;
      if (reg_ack !== 1'b0 || reg_rdata !== 32'd0 || reg_error !== 1'b0) begin
        fail("register port outputs not idle during the management reset");
      end
    end

    if (mgmt_outputs_checked && $isunknown({reg_ack, reg_rdata, reg_error})) begin
      fail($sformatf("unknown value on the register port: ack %b rdata %h error %b", reg_ack, reg_rdata, reg_error));
    end

    // An acknowledge set at rising edge A is in cycle A - start + 1 of the request.
    if (mgmt_release_edges >= 0 && mgmt_outputs_checked) begin
      if (reg_ack === 1'b1) begin
        if (!request_seen) begin
          fail("reg_ack without a request in progress");
        end else begin
          elapsed = mgmt_cycle - request_start + 1;
          running = mgmt_cycle - request_resume + 1;
          limit = request_after_mgmt_reset ? 24 : 12;
          if (elapsed < 3) begin
            fail($sformatf("reg_ack in mgmt_clk cycle %0d of the request, before cycle 3", elapsed));
          end
          if (running > limit) begin
            fail($sformatf("reg_ack in mgmt_clk cycle %0d of the request with the core running, after cycle %0d", running, limit));
          end
          if (!core_active && request_in_reset) begin
            fail("reg_ack while the core is in reset, for a request that started during the reset");
          end
        end
        request_seen = 1'b0;
      end else if (reg_rdata !== 32'd0 || reg_error !== 1'b0) begin
        fail($sformatf("reg_rdata %h or reg_error %b while reg_ack is low", reg_rdata, reg_error));
      end
    end
  end

  // register access

  // Every register request goes through one server process, in order.
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] value, output bit error);
    int unsigned ticket;
    ticket = requests_issued;
    requests_issued++;
    request_queue.push_back({write, address, data});
    while (requests_done <= ticket) begin
      @(negedge mgmt_clk);
    end
    value = result_value[ticket];
    error = result_error[ticket];
    result_value.delete(ticket);
    result_error.delete(ticket);
  endtask

  initial begin : register_server
    request_t request;
    int unsigned ticket;
    int waited;
    forever begin
      @(negedge mgmt_clk);
      if (request_queue.size() == 0) begin
        continue;
      end
      request = request_queue.pop_front();
      ticket = requests_done;
      server_busy = 1'b1;
      reg_req = 1'b1;
      reg_write = request.write;
      reg_addr = request.address;
      reg_wdata = request.write ? request.data : rng.next();
      waited = 0;
      result_value[ticket] = 32'd0;
      result_error[ticket] = 1'b1;
      forever begin
        @(negedge mgmt_clk);
        waited++;
        if (reg_ack === 1'b1) begin
          result_value[ticket] = reg_rdata;
          result_error[ticket] = reg_error;
          break;
        end
        if (waited > 600) begin
          fail($sformatf("register %s of %03h: no reg_ack after %0d mgmt_clk cycles", choose_text(request.write, "write", "read"), request.address, waited));
          break;
        end
      end
      reg_req = 1'b0;
      reg_write = 1'(rng.next());
      reg_addr = 12'(rng.next());
      reg_wdata = rng.next();
      server_busy = 1'b0;
      requests_done++;
    end
  end

  task automatic reg_write_check(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit error;
    bit expected;
    string reason;
    if (address >= ADDR_GROUP && address < ADDR_GROUP + 12'(num_groups)) begin
      group_touched[address - ADDR_GROUP] = 1'b1;
    end
    if (address == ADDR_CONFIG) begin
      model.limit_request(data[7:4]);
    end
    reg_access(1'b1, address, data, value, error);
    expected = model.write(address, data, reason);
    if (error !== expected) begin
      fail($sformatf("write of %08h to %03h: reg_error %b, expected %b%s", data, address, error, expected, choose_text(expected, {" (", reason, ")"}, "")));
    end
  endtask

  task automatic reg_read_check(input logic [11:0] address, output logic [31:0] value);
    bit error;
    logic [31:0] expected;
    logic [31:0] mask;
    bit expected_error;
    reg_access(1'b0, address, 32'd0, value, error);
    model.read(address, expected, mask, expected_error);
    if (error !== expected_error || ((value ^ expected) & mask) != 32'd0) begin
      fail($sformatf("read of %03h: %08h error %b, expected %08h (mask %08h) error %b", address, value, error, expected, mask, expected_error));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    reg_access(1'b0, address, 32'd0, value, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of %03h refused", address));
    end
  endtask

  function automatic logic [11:0] group_address(int g);
    return ADDR_GROUP + 12'(g);
  endfunction

  function automatic logic [11:0] retained_address(int g);
    return ADDR_RETAINED + 12'(g);
  endfunction

  task automatic enable_group(int g, logic [7:0] bitmap);
    reg_write_check(group_address(g), {23'd0, 1'b1, bitmap});
  endtask

  task automatic write_config(bit enable);
    if (enable) begin
      expect_ready_low = 1'b0;
    end
    reg_write_check(ADDR_CONFIG, {24'd0, 4'(model.limit), 3'd0, enable});
    if (!enable) begin
      expect_ready_low = 1'b1;
    end
  endtask

  // Read the registers once traffic has settled and compare them with the model. Groups
  // that the run never wrote are read only in a full sweep, besides the first and the last.
  task automatic check_all_registers(string where);
    logic [31:0] value;
    int free_sum;
    int retained_sum;
    int holding;
    int unsigned retained_value;
    note($sformatf("register sweep (%s)", where));
    reg_read_check(ADDR_CONFIG, value);
    reg_read_check(ADDR_STATUS, value);
    if (model.parity_seen && $countones(value[15:8]) != 1) begin
      fail($sformatf("STATUS.BANK_PARITY %08b, expected one bank", value[15:8]));
    end
    if (!model.parity_seen && value[15:8] != 8'd0) begin
      fail($sformatf("STATUS.BANK_PARITY %08b without a parity error", value[15:8]));
    end
    reg_read_check(ADDR_DIAG, value);
    reg_read_check(ADDR_DROP_COUNT, value);
    reg_read_check(ADDR_PARITY_COUNT, value);
    if (model.parity_seen && value == 32'd0) begin
      fail("PARITY_COUNT is 0 after a parity error");
    end
    for (int p = 0; p < PORTS; p++) begin
      reg_read_check(ADDR_CELLS_SENT + 12'(2 * p), value);
      reg_read_check(ADDR_PACKETS_SENT + 12'(2 * p), value);
    end
    retained_sum = 0;
    holding = 0;
    for (int g = 0; g < num_groups; g++) begin
      if (!full_sweep && !group_touched[g] && g != 0 && g != num_groups - 1) begin
        retained_sum += int'(model.retained(g));
        holding += int'(model.holds_cell[g]);
        continue;
      end
      reg_read_check(group_address(g), value);
      reg_read_check(retained_address(g), value);
      retained_value = value[11:0];
      if (retained_value != model.retained(g)) begin
        fail($sformatf("RETAINED[%0d] is %0d, expected %0d", g, retained_value, model.retained(g)));
      end
      retained_sum += int'(retained_value);
      holding += int'(model.holds_cell[g]);
    end
    free_sum = 0;
    for (int b = 0; b < BANKS; b++) begin
      reg_read_check(ADDR_FREE_COUNT + 12'(b), value);
      if (value > 32'(CELLS_PER_BANK)) begin
        fail($sformatf("FREE_COUNT[%0d] is %0d, more than a bank holds", b, value));
      end
      free_sum += int'(value);
    end
    if (free_sum != TOTAL_CELLS - retained_sum - holding) begin
      fail($sformatf("FREE_COUNT adds up to %0d, expected %0d (2048 less %0d retained, less %0d groups' next cells)", free_sum, TOTAL_CELLS - retained_sum - holding, retained_sum, holding));
    end else begin
      note($sformatf("free cells %0d, retained %0d, groups holding a next cell %0d", free_sum, retained_sum, holding));
    end
  endtask

  task automatic read_free_sum(output int total);
    logic [31:0] value;
    total = 0;
    for (int b = 0; b < BANKS; b++) begin
      reg_read(ADDR_FREE_COUNT + 12'(b), value);
      total += int'(value);
    end
  endtask

  // Find NUM_GROUPS from the first unmapped group register.
  task automatic probe_groups();
    logic [31:0] value;
    bit error;
    int low;
    int high;
    int middle;
    reg_access(1'b0, group_address(MIN_GROUPS - 1), 32'd0, value, error);
    if (error) begin
      fail($sformatf("GROUP[%0d] is unmapped, but at least %0d groups are specified", MIN_GROUPS - 1, MIN_GROUPS));
    end
    low = MIN_GROUPS;
    high = MAX_GROUPS;
    while (low < high) begin
      middle = (low + high) / 2;
      reg_access(1'b0, group_address(middle), 32'd0, value, error);
      if (error) begin
        high = middle;
      end else begin
        low = middle + 1;
      end
    end
    num_groups = low;
    model.num_groups = num_groups;
    note($sformatf("the slice has %0d groups", num_groups));
  endtask

  // traffic

  function automatic void queue_cell(logic [7:0] bitmap, int unsigned id, int index, bit sop, bit eop, bit deferred_cell);
    entry_t entry;
    // Draw every data bit, so that each bit of each port toggles.
    entry.item.data = {rng.next(), rng.next(), rng.next(), rng.next()};
    entry.item.bytes = 4'(rng.next());
    entry.item.sop = sop;
    entry.item.eop = eop;
    entry.bitmap = bitmap;
    entry.id = id;
    entry.deferred = deferred_cell;
    ingress_queue.push_back(entry);
  endfunction

  function automatic void send_packet(logic [7:0] bitmap, int length);
    packet_id++;
    for (int k = 0; k < length; k++) begin
      queue_cell(bitmap, packet_id, k, k == 0, k == length - 1, 1'b0);
    end
  endfunction

  function automatic int random_length(int short_percent, int long_limit);
    if (rng.chance(short_percent)) begin
      return 1;
    end
    return rng.range(2, long_limit);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_queue_below(int size);
    longint unsigned since;
    since = cycle;
    while (ingress_queue.size() >= size) begin
      @(posedge clk);
      if (last_progress_cycle > since) begin
        since = last_progress_cycle;
      end
      if (cycle - since > 8000) begin
        fail($sformatf("ingress: no cell taken for 8000 cycles (in_ready %b, %0d cells queued)", in_ready, ingress_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_ingress_empty();
    wait_queue_below(1);
    while (offering) begin
      @(posedge clk);
    end
  endtask

  function automatic string pending_text(logic [PORTS-1:0] skip);
    string text;
    text = "";
    for (int p = 0; p < PORTS; p++) begin
      if (!skip[p] && !model.port_drained(p)) begin
        text = {text, $sformatf("port %0d (credits %0d, MAC owes %0d and %0d on their delay, in packet %0b): %0d cells waiting, %s; ", p, slice_credits[p], mac_owed[p], mac_due[p].size(), model.in_packet[p], model.cells_waiting(p), model.port_expectation(p))};
      end
    end
    return text;
  endfunction

  // Wait until every port outside skip has sent all that it must, then stay quiet.
  task automatic wait_drained(logic [PORTS-1:0] skip, int quiet);
    bit drained;
    longint unsigned since;
    wait_ingress_empty();
    since = cycle;
    forever begin
      drained = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        if (!skip[p] && !model.port_drained(p)) begin
          drained = 1'b0;
        end
      end
      if (drained) begin
        break;
      end
      if (last_progress_cycle > since) begin
        since = last_progress_cycle;
      end
      if (cycle - since > 6000) begin
        fail($sformatf("egress stalled for 6000 cycles: %s", pending_text(skip)));
        return;
      end
      @(posedge clk);
    end
    wait_cycles(quiet);
  endtask

  task automatic settle();
    wait_drained('0, 300);
  endtask

  function automatic void set_mac(int p, int percent, bit hold);
    mac_percent[p] = percent;
    mac_hold[p] = hold;
  endfunction

  // Give a port's MAC more buffer, so it returns that many more credits.
  function automatic void grow_mac(int p, int cap);
    if (cap > mac_cap[p]) begin
      mac_owed[p] += cap - mac_cap[p];
      mac_cap[p] = cap;
    end
  endfunction

  function automatic void shuffle_groups();
    int pick;
    int swap;
    group_order.delete();
    for (int g = 0; g < num_groups; g++) begin
      group_order.push_back(g);
    end
    for (int g = num_groups - 1; g > 0; g--) begin
      pick = rng.range(0, g);
      swap = group_order[g];
      group_order[g] = group_order[pick];
      group_order[pick] = swap;
    end
  endfunction

  function automatic bit bitmap_in_use(logic [7:0] bitmap);
    for (int g = 0; g < num_groups; g++) begin
      if (model.bitmap[g] == bitmap) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [7:0] unused_bitmap();
    logic [7:0] bitmap;
    do begin
      bitmap = 8'(rng.range(1, 255));
    end while (bitmap_in_use(bitmap));
    return bitmap;
  endfunction

  // steady-state load

  // Draw the port of a scattered packet, so that no port is asked for more than 250 of any
  // 1,000 cells in a row.
  function automatic int scatter_port(longint unsigned position, int length);
    int port;
    int asked;
    forever begin
      port = rng.range(0, PORTS - 1);
      while (scatter_start[port].size() > 0 && scatter_start[port][0] + longint'(scatter_length[port][0]) + 1000 <= position + longint'(length)) begin
        void'(scatter_start[port].pop_front());
        void'(scatter_length[port].pop_front());
      end
      asked = length;
      for (int k = 0; k < scatter_length[port].size(); k++) begin
        asked += scatter_length[port][k];
      end
      if (asked <= 250) begin
        scatter_start[port].push_back(position);
        scatter_length[port].push_back(length);
        return port;
      end
    end
  endfunction

  // Draw the order of the bitmaps in one round, or keep them in turn.
  function automatic void round_order(int count, bit shuffled, output int order[$]);
    int pick;
    int swap;
    order.delete();
    for (int k = 0; k < count; k++) begin
      order.push_back(k);
    end
    for (int k = count - 1; shuffled && k > 0; k--) begin
      pick = rng.range(0, k);
      swap = order[k];
      order[k] = order[pick];
      order[pick] = swap;
    end
  endfunction

  // weight of each bitmap in rounds, and the highest base length
  int round_weights[$];
  int round_base_high = 16;

  // Keep a cell offered in every cycle until feed_stop. Pairs and heads take the bitmaps in
  // turn, pairs with 1, 4, 8 and 16 cells by round. Broadcast keeps its backlog below 600 cells.
  // Rounds give every bitmap one packet per round, of its weight times a base length of 1 to
  // round_base_high cells, with the base and the order drawn for each round. The order variant
  // keeps a base of 8 cells, and the length variant keeps the bitmaps in turn.
  task automatic feed(load_shape_t shape, logic [7:0] bitmaps[$]);
    int lengths[4] = '{1, 4, 8, 16};
    int order[$];
    int member;
    int round;
    int length;
    longint unsigned position;
    feed_running++;
    member = 0;
    round = 0;
    position = 0;
    for (int p = 0; p < PORTS; p++) begin
      scatter_start[p].delete();
      scatter_length[p].delete();
    end
    while (!feed_stop) begin
      while (ingress_queue.size() < 32 && !(shape == SHAPE_BROADCAST && model.retained(model.match(bitmaps[0])) >= 600)) begin
        case (shape)
          SHAPE_PAIRS: begin
            send_packet(bitmaps[member], lengths[round % 4]);
          end
          SHAPE_HEADS: begin
            send_packet(bitmaps[member], 8);
          end
          SHAPE_SCATTER: begin
            length = rng.range(1, 16);
            send_packet(8'h01 << scatter_port(position, length), length);
            position += longint'(length);
          end
          SHAPE_ROUNDS, SHAPE_ROUNDS_ORDER, SHAPE_ROUNDS_LENGTH: begin
            if (member == 0) begin
              length = (shape == SHAPE_ROUNDS_ORDER) ? 8 : rng.range(1, round_base_high);
              round_order(bitmaps.size(), shape != SHAPE_ROUNDS_LENGTH, order);
            end
            send_packet(bitmaps[order[member]], round_weights[order[member]] * length);
          end
          default: begin
            send_packet(bitmaps[0], rng.range(1, 8));
          end
        endcase
        member = (member + 1) % bitmaps.size();
        if (member == 0) begin
          round++;
        end
      end
      @(posedge clk);
    end
    feed_running--;
  endtask

  task automatic stop_feed();
    feed_stop = 1'b1;
    while (feed_running != 0 || drop_polling) begin
      @(posedge clk);
    end
    feed_stop = 1'b0;
  endtask

  // Take the counters at this edge, then read RETAINED of each loaded group. The model's unsent
  // cells of the group are noted at their least and most while its read is in flight, since the
  // read returns the register of one cycle in that time.
  task automatic take_sample(int groups[$], output load_sample_t sample);
    logic [31:0] value;
    int low;
    int high;
    bit done;
    sample.cycle = cycle;
    sample.accepted = accepted_cells;
    sample.refused = refused_cycles;
    for (int p = 0; p < PORTS; p++) begin
      sample.sent[p] = port_cells[p];
      sample.offered[p] = 0;
      foreach (groups[k]) begin
        if (model.bitmap[groups[k]][p]) begin
          sample.offered[p] += longint'(model.stored[groups[k]]);
        end
      end
    end
    sample.occupancy = 0;
    sample.ideal_low = 0;
    sample.ideal_high = 0;
    sample.most_retained = 0;
    foreach (groups[k]) begin
      done = 1'b0;
      low = int'(model.retained(groups[k]));
      high = low;
      fork
        begin
          reg_read(retained_address(groups[k]), value);
          done = 1'b1;
        end
        begin
          while (!done) begin
            @(posedge clk);
            if (int'(model.retained(groups[k])) < low) begin
              low = int'(model.retained(groups[k]));
            end
            if (int'(model.retained(groups[k])) > high) begin
              high = int'(model.retained(groups[k]));
            end
          end
        end
      join
      sample.occupancy += int'(value[11:0]);
      sample.ideal_low += low;
      sample.ideal_high += high;
      if (int'(value[11:0]) > sample.most_retained) begin
        sample.most_retained = int'(value[11:0]);
      end
    end
  endtask

  // Free cells: the buffer less the loaded groups' cells and every group's next cell. The reads
  // are some cycles apart, so the sum can pass the buffer by a few cells.
  function automatic int free_estimate(load_sample_t sample);
    int free_cells;
    free_cells = TOTAL_CELLS - sample.occupancy;
    for (int g = 0; g < num_groups; g++) begin
      free_cells -= int'(model.holds_cell[g]);
    end
    if (free_cells < 0) begin
      free_cells = 0;
    end
    return free_cells;
  endfunction

  // Wait until the free counts add up to the buffer less the groups' next cells, after a drain
  // in which every port has sent all that it was asked for. Reclaim may still be freeing cells.
  task automatic wait_free_back(string label, output bit back);
    int total;
    longint unsigned since;
    since = cycle;
    back = 1'b0;
    while (!back) begin
      read_free_sum(total);
      back = total == model.free_total();
      if (!back && cycle - since > FREE_BACK_LIMIT) begin
        load_miss(label, $sformatf("free counts add up to %0d %0d cycles after the drain, %0d expected", total, cycle - since, model.free_total()));
        return;
      end
    end
    note($sformatf("%s: free counts add up to %0d again within %0d cycles after the drain", label, total, cycle - since));
  endtask

  function automatic void load_miss(string label, string text);
    note($sformatf("MISS: %s, %s", label, text));
    load_misses.push_back(text);
    load_miss_labels.push_back(label);
  endfunction

  // Fail once for all misses, with the first of each label. The first failure ends a Verilator
  // run, so the misses wait until every input has run. The workload run only lists them, because
  // sign-off judges its figures against the goals.
  function automatic void report_misses(string test, bit judge = 1'b1);
    string text;
    string label;
    int count;
    if (load_misses.size() == 0) begin
      note($sformatf("%s: every judged window met its figures", test));
      return;
    end
    text = $sformatf("%s: %0d misses in judged windows", test, load_misses.size());
    label = "";
    foreach (load_misses[k]) begin
      if (load_miss_labels[k] != label) begin
        label = load_miss_labels[k];
        count = 0;
        foreach (load_miss_labels[n]) begin
          count += int'(load_miss_labels[n] == label);
        end
        text = {text, $sformatf("; %s: %0d, first %s", label, count, load_misses[k])};
      end
    end
    if (judge) begin
      fail(text);
    end else begin
      note(text);
    end
  endfunction

  // Print one window from start to finish as a progress line and, when judged, note each miss.
  // Occupancy growth counts from the first judged edge. A port at full rate must send 250 cells
  // per 1,000 cycles or, at 249, be credited with them (see FULL_RATE_SLACK) while it is at most
  // lag cells behind, and any other port must keep up with the cells that it is asked for. The
  // progress line shows the measured rates.
  task automatic judge_window(string label, int index, longint unsigned origin, bit judged, load_sample_t first, load_sample_t start, load_sample_t finish, int groups[$], bit judge_ingress, bit full_rate, bit judge_retained, int lag = FULL_RATE_LAG);
    longint unsigned span;
    logic [PORTS-1:0] loaded;
    int ingress;
    int rate;
    int asked;
    int behind;
    int growth;
    int allowed;
    int sustained_rate;
    int figure;
    string where;
    string ports_text;
    string credited_text;

    span = finish.cycle - start.cycle;
    where = $sformatf("window %0d (cycles %0d to %0d)", index, start.cycle - origin, finish.cycle - origin);
    loaded = '0;
    foreach (groups[k]) begin
      loaded |= model.bitmap[groups[k]];
    end

    // ingress
    ingress = int'((finish.accepted - start.accepted) * 1000 / span);
    if (judged && judge_ingress) begin
      if (ingress < ingress_low) begin
        ingress_low = ingress;
      end
      if (ingress < 1000) begin
        load_miss(label, $sformatf("%s: ingress took %0d cells per 1000 cycles, 1000 required", where, ingress));
      end
    end

    // ports
    ports_text = "";
    credited_text = "";
    for (int p = 0; p < PORTS; p++) begin
      if (!loaded[p]) begin
        continue;
      end
      rate = int'((finish.sent[p] - start.sent[p]) * 1000 / span);
      if (full_rate) begin
        ports_text = {ports_text, $sformatf(" %0d", rate)};

        // credit a port that kept up with its full rate over the judged span
        figure = rate;
        asked = int'(finish.offered[p] - first.offered[p]);
        behind = asked - int'(finish.sent[p] - first.sent[p]);
        if (judged && rate == 249 && 4 * longint'(asked + FULL_RATE_SLACK) >= longint'(finish.cycle - first.cycle) && behind <= lag) begin
          figure = 250;
          credited_text = {credited_text, $sformatf(" port %0d %0d and %0d", p, asked, behind)};
        end

        if (judged && figure < egress_low) begin
          egress_low = figure;
        end
        if (judged && figure < 250) begin
          load_miss(label, $sformatf("%s: port %0d sent %0d cells per 1000 cycles, 250 required", where, p, rate));
        end
      end else begin
        asked = int'((finish.offered[p] - start.offered[p]) * 1000 / span);
        behind = int'(finish.offered[p] - first.offered[p]) - int'(finish.sent[p] - first.sent[p]);
        ports_text = {ports_text, $sformatf(" %0d/%0d", rate, asked)};
        if (judged && behind > backlog_allowed[p]) begin
          load_miss(label, $sformatf("%s: port %0d sent %0d cells per 1000 cycles of %0d asked, %0d cells behind since cycle %0d, %0d allowed", where, p, rate, asked, behind, first.cycle - origin, backlog_allowed[p]));
        end
      end
    end

    // Occupancy. Growth beyond the bound is taken off the ingress figure, since the buffer would
    // stop the ingress once it fills.
    growth = finish.occupancy - first.occupancy;
    allowed = finish.ideal_high - first.ideal_low + GROWTH_PER_GROUP * groups.size();
    if (judged && judge_ingress && growth > allowed && finish.cycle > first.cycle) begin
      sustained_rate = ingress - int'(longint'(growth - allowed) * 1000 / longint'(finish.cycle - first.cycle));
      if (sustained_rate < ingress_low) begin
        ingress_low = sustained_rate;
      end
    end
    if (judged && growth > allowed) begin
      load_miss(label, $sformatf("%s: occupancy %0d grew by %0d cells since cycle %0d, %0d allowed", where, finish.occupancy, growth, first.cycle - origin, allowed));
    end
    if (judged && judge_retained && finish.most_retained > retained_allowed) begin
      load_miss(label, $sformatf("%s: a group retains %0d cells, %0d allowed", where, finish.most_retained, retained_allowed));
    end

    note($sformatf("%s, %s: ingress %0d, ports%s (sent%s per 1000 cycles), occupancy %0d (%0d since cycle %0d, %0d allowed), most retained %0d, %0d free%s, %s", label, where, ingress, ports_text, choose_text(full_rate, "", "/asked"), finish.occupancy, growth, first.cycle - origin, allowed, finish.most_retained, free_estimate(finish), choose_text(drop_polling, $sformatf(", drops %0d", load_drops), ""), choose_text(judged, "judged", "settling")));
    if (credited_text != "") begin
      note($sformatf("%s, %s: credited with 250, cells asked and behind since cycle %0d:%s", label, where, first.cycle - origin, credited_text));
    end
  endtask

  // Sample the occupancy every 1,000 cycles until the buffer has filled or its growth is within
  // the bound, then judge the given number of windows at full rate.
  task automatic steady_windows(string label, int groups[$], bit judge_ingress, int windows);
    load_sample_t first;
    load_sample_t previous;
    load_sample_t current;
    longint unsigned origin;
    int growth;
    int allowed;
    int free_cells;
    int step;
    bit steady;

    origin = cycle;
    take_sample(groups, previous);
    step = 0;
    steady = 1'b0;
    while (!steady) begin
      step++;
      while (cycle < origin + longint'(step * STEADY_STEP)) begin
        @(posedge clk);
      end
      take_sample(groups, current);
      growth = current.occupancy - previous.occupancy;
      allowed = current.ideal_high - previous.ideal_low + GROWTH_PER_GROUP * groups.size();
      free_cells = free_estimate(current);
      steady = step >= 2 && (free_cells < FULL_FREE_CELLS || growth <= allowed);
      note($sformatf("%s, cycle %0d: %0d cells taken, occupancy %0d (%0d in 1000 cycles, %0d allowed), %0d free, %s", label, current.cycle - origin, current.accepted - previous.accepted, current.occupancy, growth, allowed, free_cells, choose_text(steady, "steady", "settling")));
      if (!steady && step * STEADY_STEP >= STEADY_LIMIT) begin
        load_miss(label, $sformatf("occupancy %0d still growing after %0d cycles", current.occupancy, step * STEADY_STEP));
        steady = 1'b1;
      end
      previous = current;
    end

    first = current;
    for (int w = 1; w <= windows; w++) begin
      while (cycle < first.cycle + longint'(w * LOAD_WINDOW)) begin
        @(posedge clk);
      end
      take_sample(groups, current);
      judge_window(label, w, origin, 1'b1, first, previous, current, groups, judge_ingress, 1'b1, 1'b0);
      previous = current;
    end
  endtask

  // test: throughput at steady state and the two figures
  task automatic test_workload();
    int pairs[$];
    int broadcast[$];
    logic [7:0] pair_bitmaps[$];
    logic [7:0] broadcast_bitmaps[$];
    bit back;

    pair_bitmaps = '{8'h03, 8'h0C, 8'h30, 8'hC0};
    broadcast_bitmaps = '{8'hFF};
    for (int k = 0; k < 4; k++) begin
      pairs.push_back(k * ((num_groups - 1) / 4));
      enable_group(pairs[k], pair_bitmaps[k]);
    end
    broadcast.push_back(num_groups - 1);
    enable_group(broadcast[0], broadcast_bitmaps[0]);
    load_misses.delete();
    load_miss_labels.delete();
    ingress_low = 1000000;
    egress_low = 1000000;

    // pairs: every port at 250 cells per 1,000 cycles, a cell offered in every cycle
    note("pairs phase: four groups of two ports in turn, packets of 1, 4, 8 and 16 cells by round");
    fork
      feed(SHAPE_PAIRS, pair_bitmaps);
    join_none
    steady_windows("pairs phase", pairs, 1'b1, 2);
    stop_feed();
    settle();
    wait_free_back("pairs phase", back);
    if (!back) begin
      fail("workload: the free counts did not come back after the pairs phase");
    end

    // broadcast: bitmap 0xFF with the buffer kept busy
    note("broadcast phase: bitmap 0xFF, packets of 1 to 8 cells");
    fork
      feed(SHAPE_BROADCAST, broadcast_bitmaps);
    join_none
    steady_windows("broadcast phase", broadcast, 1'b0, 1);
    stop_feed();
    $display("FIGURE ingress_cells_per_kcycle %0d", ingress_low);
    $display("FIGURE egress_cells_per_kcycle %0d", egress_low);
    settle();
    wait_free_back("broadcast phase", back);
    if (!back) begin
      fail("workload: the free counts did not come back after the broadcast phase");
    end
    report_misses("workload", 1'b0);
    check_all_registers("after the workload");
  endtask

  // Poll the drop counter without a break until feed_stop or the first drop.
  task automatic watch_drops(string label, longint unsigned origin);
    logic [31:0] drops;
    while (!feed_stop) begin
      reg_read(ADDR_DROP_COUNT, drops);
      load_drops = drops;
      if (drops != 32'd0) begin
        load_miss(label, $sformatf("DROP_COUNT is %0d at cycle %0d", drops, cycle - origin));
        break;
      end
    end
  endtask

  // One input of the sustained test, from an empty buffer: traffic for the given cycles in
  // windows, judged once the buffer has filled or after the settling time, then drained.
  task automatic sustained_input(int number, load_shape_t shape, logic [7:0] bitmaps[$], int cycles);
    int groups[$];
    load_sample_t first;
    load_sample_t previous;
    load_sample_t current;
    longint unsigned origin;
    string label;
    bit filled;
    bit judging;
    bit back;

    label = $sformatf("input %0d", number);
    shuffle_groups();
    foreach (bitmaps[k]) begin
      groups.push_back(group_order[k]);
      enable_group(group_order[k], bitmaps[k]);
    end
    note($sformatf("sustained: %s, %0d groups, %0d cycles from the enable", label, groups.size(), cycles));
    origin = cycle;
    fork
      feed(shape, bitmaps);
    join_none

    // Poll the drop counter, and end the test at the first drop, before its port shows the
    // missing packet to the model.
    load_drops = 0;
    if (number == 4) begin
      drop_polling = 1'b1;
      fork
        begin
          watch_drops(label, origin);
          if (load_drops != 0) begin
            report_misses("sustained");
          end
          drop_polling = 1'b0;
        end
      join_none
    end

    take_sample(groups, previous);
    first = previous;
    filled = 1'b0;
    judging = 1'b0;
    for (int w = 1; w * LOAD_WINDOW <= cycles; w++) begin
      while (cycle < origin + longint'(w * LOAD_WINDOW)) begin
        @(posedge clk);
      end
      take_sample(groups, current);
      if (!judging && (filled || previous.cycle - origin >= LOAD_SETTLE)) begin
        judging = 1'b1;
        first = previous;
      end
      judge_window(label, w, origin, judging, judging ? first : previous, previous, current, groups, 1'b1, shape != SHAPE_SCATTER, shape == SHAPE_SCATTER);
      if (free_estimate(current) < FULL_FREE_CELLS) begin
        filled = 1'b1;
      end
      previous = current;
    end

    stop_feed();
    settle();
    wait_free_back(label, back);
    if (back) begin
      check_all_registers($sformatf("after sustained %s", label));
    end
  endtask

  // test: each input at rated load for tens of thousands of cycles, judged at steady state
  task automatic test_sustained();
    logic [7:0] bitmaps[$];

    load_misses.delete();
    load_miss_labels.delete();

    // four groups of two ports, every port asked for 250 cells per 1,000 cycles
    bitmaps = '{8'h03, 8'h0C, 8'h30, 8'hC0};
    sustained_input(1, SHAPE_PAIRS, bitmaps, 40000);

    // four one-port groups on ports 0 to 3, 8-cell packets
    next_test_reset("sustained, input 2");
    bitmaps = '{8'h01, 8'h02, 8'h04, 8'h08};
    sustained_input(2, SHAPE_HEADS, bitmaps, 40000);

    // eight one-port groups, 1 to 16 cells to random ports
    next_test_reset("sustained, input 3");
    bitmaps = '{8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80};
    sustained_input(3, SHAPE_SCATTER, bitmaps, 56000);

    // the same with a retention limit of 128 cells
    if (revision_b) begin
      next_test_reset("sustained, input 4");
      write_limit(1);
      sustained_input(4, SHAPE_SCATTER, bitmaps, 56000);
    end
    report_misses("sustained");
  endtask

  // One input of the rounds test, from an empty buffer: ROUNDS_CYCLES of traffic in windows,
  // judged from ROUNDS_JUDGE_FROM on, then drained. A port asked for less than a quarter of the
  // cycles is judged against the cells that it is asked for, and so is every port while the bus
  // has idle cycles, where the ingress is judged by the offered cells that it refused.
  task automatic rounds_input(int number, string title, load_shape_t shape, logic [7:0] bitmaps[$], int weights[$], int base_high, int idle_percent);
    int groups[$];
    load_sample_t first;
    load_sample_t previous;
    load_sample_t current;
    longint unsigned origin;
    longint unsigned refused;
    string label;
    string where;
    string figures;
    string span;
    string asked_text;
    int first_window;
    int misses;
    int most_retained;
    int most_occupancy;
    int weight_sum;
    int share;
    int longest;
    bit full_load;
    bit full_rate;
    bit judging;
    bit back;

    label = $sformatf("rounds input %0d", number);
    full_load = idle_percent == 0;
    round_weights = weights;
    round_base_high = base_high;

    // Work out each port's share of the cycles from the weights. Only a port asked for exactly a
    // quarter is judged at full rate, and one asked for more than its rate is a faulty input.
    weight_sum = 0;
    foreach (weights[k]) begin
      weight_sum += weights[k];
    end
    full_rate = full_load;
    asked_text = "";
    for (int p = 0; p < PORTS; p++) begin
      share = 0;
      foreach (bitmaps[k]) begin
        if (bitmaps[k][p]) begin
          share += weights[k];
        end
      end
      asked_text = {asked_text, $sformatf(" %0.1f", real'(share * 10 * (100 - idle_percent)) / real'(weight_sum))};
      if (4 * share * (100 - idle_percent) > 100 * weight_sum) begin
        fail($sformatf("%s asks port %0d for %0d of every %0d cells at %0d%% load, more than a quarter of the cycles", label, p, share, weight_sum, 100 - idle_percent));
      end
      if (share != 0 && 4 * share != weight_sum) begin
        full_rate = 1'b0;
      end
    end

    // A port can start a packet only once it is whole, so where one of its packets ends a round
    // and the next begins the following round, it can be behind by both of them and seven cells
    // on their way. That passes the general bound only with packets longer than 36 cells.
    retained_allowed = RETAINED_CEILING;
    for (int p = 0; p < PORTS; p++) begin
      longest = 0;
      foreach (bitmaps[k]) begin
        if (bitmaps[k][p] && weights[k] * base_high > longest) begin
          longest = weights[k] * base_high;
        end
      end
      backlog_allowed[p] = PORT_BACKLOG_CELLS;
      if (2 * longest + 7 > PORT_BACKLOG_CELLS) begin
        backlog_allowed[p] = 2 * longest + 7;
      end
      if (backlog_allowed[p] + GROWTH_PER_GROUP > retained_allowed) begin
        retained_allowed = backlog_allowed[p] + GROWTH_PER_GROUP;
      end
    end
    if (retained_allowed != RETAINED_CEILING) begin
      note($sformatf("%s: packets of up to %0d cells, so a port may be up to %0d cells behind and a group may retain %0d", label, (retained_allowed - GROWTH_PER_GROUP - 7) / 2, retained_allowed - GROWTH_PER_GROUP, retained_allowed));
    end

    shuffle_groups();
    foreach (bitmaps[k]) begin
      groups.push_back(group_order[k]);
      enable_group(group_order[k], bitmaps[k]);
    end

    // Move the watchdog on for each input, since the inputs run far longer than other tests.
    max_cycles = cycle + longint'(ROUNDS_CYCLES + ROUNDS_DRAIN_CYCLES);
    note($sformatf("rounds: input %0d, %s, %0d groups, %0d cycles from the enable, windows of %0d cycles judged from cycle %0d, cells asked per 1000 cycles of ports 0 to 7:%s", number, title, groups.size(), ROUNDS_CYCLES, ROUNDS_WINDOW, ROUNDS_JUDGE_FROM, asked_text));
    origin = cycle;
    ingress_idle_percent = idle_percent;
    fork
      feed(shape, bitmaps);
    join_none

    // Poll the drop counter. No packet of these inputs may be dropped, since every bitmap has
    // its group and no group comes near the retention limit.
    load_drops = 0;
    drop_polling = 1'b1;
    fork
      begin
        watch_drops(label, origin);
        drop_polling = 1'b0;
      end
    join_none

    // windows
    ingress_low = 1000000;
    egress_low = 1000000;
    most_retained = 0;
    most_occupancy = 0;
    refused = 0;
    first_window = 0;
    take_sample(groups, previous);
    first = previous;
    judging = 1'b0;
    for (int w = 1; w * ROUNDS_WINDOW <= ROUNDS_CYCLES && load_drops == 0; w++) begin
      while (cycle < origin + longint'(w * ROUNDS_WINDOW) && load_drops == 0) begin
        @(posedge clk);
      end
      if (load_drops != 0) begin
        break;
      end
      take_sample(groups, current);
      if (!judging && previous.cycle - origin >= ROUNDS_JUDGE_FROM) begin
        judging = 1'b1;
        first = previous;
        first_window = w;
      end
      judge_window(label, w, origin, judging, judging ? first : previous, previous, current, groups, full_load, full_rate, 1'b1, ROUNDS_RATE_LAG);
      if (!full_load) begin
        where = $sformatf("window %0d (cycles %0d to %0d)", w, previous.cycle - origin, current.cycle - origin);
        note($sformatf("%s, %s: an offered cell refused in %0d cycles, %s", label, where, current.refused - previous.refused, choose_text(judging, "judged", "settling")));
        if (judging && current.refused != previous.refused) begin
          load_miss(label, $sformatf("%s: the ingress refused an offered cell in %0d cycles, none allowed", where, current.refused - previous.refused));
        end
      end
      if (judging) begin
        refused += current.refused - previous.refused;
        if (current.most_retained > most_retained) begin
          most_retained = current.most_retained;
        end
        if (current.occupancy > most_occupancy) begin
          most_occupancy = current.occupancy;
        end
      end
      previous = current;
    end
    stop_feed();
    ingress_idle_percent = 0;
    backlog_allowed = '{default: PORT_BACKLOG_CELLS};
    retained_allowed = RETAINED_CEILING;

    // result of the input
    misses = 0;
    foreach (load_miss_labels[k]) begin
      misses += int'(load_miss_labels[k] == label);
    end
    if (full_rate) begin
      figures = $sformatf("lowest ingress %0d, lowest port %0d per 1000 cycles", ingress_low, egress_low);
    end else if (full_load) begin
      figures = $sformatf("lowest ingress %0d per 1000 cycles", ingress_low);
    end else begin
      figures = $sformatf("an offered cell refused in %0d cycles", refused);
    end
    if (judging) begin
      span = $sformatf("windows %0d to %0d (cycles %0d to %0d) judged, %s, most retained %0d, retained sum up to %0d", first_window, (previous.cycle - origin) / ROUNDS_WINDOW, first.cycle - origin, previous.cycle - origin, figures, most_retained, most_occupancy);
    end else begin
      span = "no window judged";
    end
    if (load_drops != 0) begin
      span = {span, $sformatf(", ended at cycle %0d by a drop", cycle - origin)};
    end
    note($sformatf("%s result: %s, DROP_COUNT %0d, %0d %s: %s", label, span, load_drops, misses, choose_text(misses == 1, "miss", "misses"), choose_text(misses == 0, "PASS", "MISS")));

    // End the input at once after a drop, before a port shows the missing packet to the model.
    if (load_drops != 0) begin
      next_test_reset($sformatf("rounds, input %0d ended by a drop", number));
      return;
    end

    settle();
    wait_free_back(label, back);
    if (back) begin
      check_all_registers($sformatf("after rounds input %0d", number));
    end
  endtask

  // +rounds_input=N runs input N of the rounds test alone, from the first reset, with the draws
  // of a fresh start
  int rounds_only = 0;
  bit rounds_started = 1'b0;

  function automatic bit rounds_selected(int number);
    return rounds_only == 0 || rounds_only == number;
  endfunction

  task automatic rounds_reset(int number);
    if (rounds_started) begin
      next_test_reset($sformatf("rounds, input %0d", number));
    end
    rounds_started = 1'b1;
  endtask

  // test: rounds of one packet per group at rated load, for long enough that a small deficit
  // would fill the buffer before the judged windows
  task automatic test_rounds();
    logic [7:0] pairs[$];
    logic [7:0] singles[$];
    logic [7:0] heavy_pair[$];
    logic [7:0] heavy_single[$];
    logic [7:0] all_pairs[$];
    logic [7:0] two_singles[$];
    int even[$];
    int heavy_pair_weights[$];
    int heavy_single_weights[$];
    int all_pairs_weights[$];
    int two_singles_weights[$];

    load_misses.delete();
    load_miss_labels.delete();
    if ($value$plusargs("rounds_input=%d", rounds_only)) begin
      note($sformatf("rounds: input %0d alone", rounds_only));
    end
    pairs = '{8'h03, 8'h0C, 8'h30, 8'hC0};
    singles = '{8'h01, 8'h02, 8'h04, 8'h08};
    even = '{1, 1, 1, 1};

    // four groups of two ports
    if (rounds_selected(1)) begin
      rounds_reset(1);
      rounds_input(1, "four groups of two ports, order and length drawn per round", SHAPE_ROUNDS, pairs, even, 16, 0);
    end

    // order alone
    if (rounds_selected(2)) begin
      rounds_reset(2);
      rounds_input(2, "four groups of two ports, order drawn per round, 8-cell packets", SHAPE_ROUNDS_ORDER, pairs, even, 16, 0);
    end

    // length alone
    if (rounds_selected(3)) begin
      rounds_reset(3);
      rounds_input(3, "four groups of two ports in turn, length drawn per round", SHAPE_ROUNDS_LENGTH, pairs, even, 16, 0);
    end

    // one-port groups on ports 0 to 3
    if (rounds_selected(4)) begin
      rounds_reset(4);
      rounds_input(4, "four one-port groups on ports 0 to 3, order and length drawn per round", SHAPE_ROUNDS, singles, even, 16, 0);
    end

    // a cell offered in 90% of cycles
    if (rounds_selected(5)) begin
      rounds_reset(5);
      rounds_input(5, "four groups of two ports as in input 1, a cell offered in 90% of cycles", SHAPE_ROUNDS, pairs, even, 16, 10);
    end

    // Run input 1 with a retention limit of 128 cells. Every port keeps up with its share, so
    // no group comes near the limit and no packet may be dropped.
    if (revision_b && rounds_selected(6)) begin
      rounds_reset(6);
      write_limit(1);
      rounds_input(6, "four groups of two ports as in input 1, CONFIG.LIMIT 1 (128 cells)", SHAPE_ROUNDS, pairs, even, 16, 0);
    end

    // Give 0x03 five times the cells of each of the 15 pairs of ports 2 to 7, so that every port
    // reads 5 of every 20 cells (250 per 1000 cycles) and ports 0 and 1 read one group alone.
    heavy_pair = '{8'h03};
    heavy_pair_weights = '{5};
    for (int a = 2; a < PORTS; a++) begin
      for (int b = a + 1; b < PORTS; b++) begin
        heavy_pair.push_back(8'(1 << a) | 8'(1 << b));
        heavy_pair_weights.push_back(1);
      end
    end
    if (rounds_selected(7)) begin
      rounds_reset(7);
      rounds_input(7, "0x03 at weight 5 beside the 15 pairs of ports 2 to 7 at weight 1, base of 1 to 3 cells drawn per round", SHAPE_ROUNDS, heavy_pair, heavy_pair_weights, 3, 0);
    end

    // Give 0x01 six times the cells of each of the 21 pairs of ports 1 to 7, so that every port
    // reads 6 of every 27 cells (222.2 per 1000 cycles), 0x01 in packets of 6 or 12 cells.
    heavy_single = '{8'h01};
    heavy_single_weights = '{6};
    for (int a = 1; a < PORTS; a++) begin
      for (int b = a + 1; b < PORTS; b++) begin
        heavy_single.push_back(8'(1 << a) | 8'(1 << b));
        heavy_single_weights.push_back(1);
      end
    end
    if (rounds_selected(8)) begin
      rounds_reset(8);
      rounds_input(8, "0x01 at weight 6 beside the 21 pairs of ports 1 to 7 at weight 1, base of 1 or 2 cells drawn per round", SHAPE_ROUNDS, heavy_single, heavy_single_weights, 2, 0);
    end

    // Give each of the 28 pairs of ports 0 to 7 the same weight, so that every port reads 7 of
    // every 28 cells (250 per 1000 cycles) and shares each of its groups with another port.
    for (int a = 0; a < PORTS; a++) begin
      for (int b = a + 1; b < PORTS; b++) begin
        all_pairs.push_back(8'(1 << a) | 8'(1 << b));
        all_pairs_weights.push_back(1);
      end
    end
    if (rounds_selected(9)) begin
      rounds_reset(9);
      rounds_input(9, "the 28 pairs of ports 0 to 7 at weight 1, base of 1 to 16 cells drawn per round", SHAPE_ROUNDS, all_pairs, all_pairs_weights, 16, 0);
    end

    // Give 0x01 and 0x02 five times the cells of each of the 15 pairs of ports 2 to 7, so that
    // every port reads 5 of every 25 cells (200 per 1000 cycles) and ports 0 and 1 each read a
    // one-port group alone, in packets of 5 to 80 cells.
    two_singles = '{8'h01, 8'h02};
    two_singles_weights = '{5, 5};
    for (int a = 2; a < PORTS; a++) begin
      for (int b = a + 1; b < PORTS; b++) begin
        two_singles.push_back(8'(1 << a) | 8'(1 << b));
        two_singles_weights.push_back(1);
      end
    end
    if (rounds_selected(10)) begin
      rounds_reset(10);
      rounds_input(10, "0x01 and 0x02 at weight 5 beside the 15 pairs of ports 2 to 7 at weight 1, base of 1 to 16 cells drawn per round", SHAPE_ROUNDS, two_singles, two_singles_weights, 16, 0);
    end

    if (!rounds_started) begin
      fail($sformatf("rounds: no input %0d in this revision", rounds_only));
    end
    report_misses("rounds");
  endtask

  // test: unicast traffic with one-cell and long packets and credit stalls
  task automatic test_unicast();
    int group_of[PORTS];
    longint unsigned hold_until[PORTS];
    int port;
    int length;

    shuffle_groups();
    for (int p = 0; p < PORTS; p++) begin
      group_of[p] = group_order[p];
      enable_group(group_of[p], 8'h01 << p);
      set_mac(p, rng.range(30, 100), 1'b0);
      hold_until[p] = 0;
    end
    ingress_idle_percent = 20;
    note("unicast: 280 packets with credit stalls");
    for (int n = 0; n < 280; n++) begin
      port = rng.range(0, PORTS - 1);
      if (rng.chance(3)) begin
        length = rng.range(65, 200);
      end else if (rng.chance(20)) begin
        length = rng.range(17, 64);
      end else begin
        length = random_length(45, 16);
      end
      send_packet(8'h01 << port, length);
      if (n == 140) begin
        note("unicast: one packet of 1024 cells to port 7");
        set_mac(7, 100, 1'b0);
        hold_until[7] = 0;
        send_packet(8'h80, MAX_PACKET_CELLS);
      end
      if (rng.chance(6)) begin
        port = rng.range(0, PORTS - 1);
        if (port != 7 || n < 130 || n > 160) begin
          hold_until[port] = cycle + longint'(rng.range(200, 1500));
          mac_hold[port] = 1'b1;
        end
      end
      wait_queue_below(64);
      for (int p = 0; p < PORTS; p++) begin
        if (mac_hold[p] && cycle >= hold_until[p]) begin
          mac_hold[p] = 1'b0;
        end
      end
      if (n % 60 == 59) begin
        note($sformatf("unicast: %0d packets queued, %0d cells taken", n + 1, accepted_cells));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      mac_hold[p] = 1'b0;
    end
    settle();
    check_all_registers("after unicast traffic");
  endtask

  // test: multicast groups, several per port, round robin, drops
  task automatic test_multicast();
    int groups[$];
    int count;
    int pick;
    int changed;
    logic [7:0] bitmap;
    logic [7:0] candidate;
    logic [7:0] drawn[$];
    int covered[PORTS];
    longint unsigned hold_until[PORTS];
    bit all_covered;

    shuffle_groups();
    count = 12;

    // draw distinct bitmaps until every port is in three groups or more
    do begin
      drawn.delete();
      for (int p = 0; p < PORTS; p++) begin
        covered[p] = 0;
      end
      for (int k = 0; k < count; k++) begin
        if (k == 0) begin
          candidate = 8'hFF;
        end else begin
          do begin
            candidate = 8'(rng.range(1, 254));
          end while (candidate inside {drawn});
        end
        drawn.push_back(candidate);
        for (int p = 0; p < PORTS; p++) begin
          covered[p] += int'(candidate[p]);
        end
      end
      all_covered = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        if (covered[p] < 3) begin
          all_covered = 1'b0;
        end
      end
    end while (!all_covered);
    for (int k = 0; k < count; k++) begin
      groups.push_back(group_order[k]);
      enable_group(group_order[k], drawn[k]);
    end
    for (int p = 0; p < PORTS; p++) begin
      set_mac(p, rng.range(40, 100), 1'b0);
      hold_until[p] = 0;
    end
    ingress_idle_percent = 10;

    note($sformatf("multicast: %0d groups, 420 packets", count));
    for (int n = 0; n < 420; n++) begin
      // reconfigure one group between packets
      if (n == 140) begin
        changed = groups[rng.range(1, count - 1)];
        note($sformatf("multicast: disable group %0d (bitmap %02h)", changed, model.bitmap[changed]));
        wait_ingress_empty();
        wait_cycles(32);
        reg_write_check(group_address(changed), {23'd0, 1'b0, model.bitmap[changed]});
        wait_cycles(16);
      end
      if (n == 280) begin
        for (int p = 0; p < PORTS; p++) begin
          mac_hold[p] = 1'b0;
        end
        note($sformatf("multicast: drain, give group %0d a new bitmap and enable it", changed));
        settle();
        bitmap = unused_bitmap();
        reg_write_check(group_address(changed), {23'd0, 1'b0, bitmap});
        reg_write_check(group_address(changed), {23'd0, 1'b1, bitmap});
        wait_cycles(16);
      end
      if (rng.chance(5)) begin
        bitmap = unused_bitmap();
      end else if (rng.chance(3)) begin
        bitmap = 8'h00;
      end else begin
        bitmap = model.bitmap[groups[rng.range(0, count - 1)]];
      end
      send_packet(bitmap, random_length(30, 12));
      if (rng.chance(4)) begin
        pick = rng.range(0, PORTS - 1);
        hold_until[pick] = cycle + longint'(rng.range(100, 800));
        mac_hold[pick] = 1'b1;
      end
      wait_queue_below(48);
      for (int p = 0; p < PORTS; p++) begin
        if (mac_hold[p] && cycle >= hold_until[p]) begin
          mac_hold[p] = 1'b0;
        end
      end
      if (n % 70 == 69) begin
        note($sformatf("multicast: %0d packets queued, %0d cells taken, %0d dropped", n + 1, accepted_cells, model.drop_count));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      mac_hold[p] = 1'b0;
    end
    settle();
    check_all_registers("after multicast traffic");
  endtask

  // Read RETAINED of a group and the free total, and compare them with the drained state.
  task automatic check_drained_group(int g, int start_free, string where, bit with_free = 1'b1);
    logic [31:0] value;
    int total;
    reg_read(retained_address(g), value);
    if (value != 32'd0) begin
      fail($sformatf("%s: RETAINED[%0d] is %0d after draining, expected 0", where, g, value));
    end
    if (!with_free) begin
      return;
    end
    read_free_sum(total);
    if (total != start_free) begin
      fail($sformatf("%s: FREE_COUNT adds up to %0d after draining, expected %0d", where, total, start_free));
    end
  endtask

  // test: drains to empty, backlogs and reclaim corner cases
  task automatic test_drain();
    int g_single;
    int g_pair;
    int g_backlog;
    int g_slow;
    int g_fast;
    int g_race;
    int start_free;
    int total;
    longint unsigned seen;

    shuffle_groups();
    g_single = group_order[0];
    g_pair = group_order[1];
    g_backlog = group_order[2];
    g_slow = group_order[3];
    g_fast = group_order[4];
    g_race = group_order[5];
    enable_group(g_single, 8'h01);
    enable_group(g_pair, 8'h06);
    enable_group(g_backlog, 8'h08);
    enable_group(g_slow, 8'h30);
    enable_group(g_fast, 8'h80);
    enable_group(g_race, 8'h40);
    settle();
    read_free_sum(start_free);
    if (start_free != model.free_total()) begin
      fail($sformatf("FREE_COUNT adds up to %0d after six enables, expected %0d", start_free, model.free_total()));
    end

    // R1: one-cell packets at light load, draining to empty between packets
    note("R1: one-cell packets to one group, drained to empty between packets");
    for (int n = 0; n < 10; n++) begin
      send_packet(n < 6 ? 8'h01 : 8'h06, 1);
      wait_drained('0, 200);
      check_drained_group(n < 6 ? g_single : g_pair, start_free, $sformatf("R1 packet %0d", n), n == 5 || n == 9);
    end

    // R2: backlog behind a port without credits, then release
    note("R2: backlog of 40 packets behind port 3 without credits");
    mac_hold[3] = 1'b1;
    for (int n = 0; n < 40; n++) begin
      send_packet(8'h08, random_length(40, 8));
    end
    wait_drained(8'h08, 100);
    note($sformatf("R2: port 3 released with %0d cells waiting", model.cells_waiting(3)));
    mac_hold[3] = 1'b0;
    wait_drained('0, 200);
    check_drained_group(g_backlog, start_free, "R2");

    // R5: a two-member group with one slow member
    note("R5: two-member group, port 5 slow");
    set_mac(5, 8, 1'b0);
    for (int n = 0; n < 20; n++) begin
      send_packet(8'h30, random_length(50, 4));
    end
    wait_drained('0, 200);
    set_mac(5, 100, 1'b0);
    check_drained_group(g_slow, start_free, "R5");

    // later case 1: the only active group, read quickly, no traffic after
    note("reclaim case 1: one-member group read quickly, then no traffic");
    for (int n = 0; n < 10; n++) begin
      send_packet(8'h80, rng.range(1, 3));
    end
    wait_drained('0, 300);
    check_drained_group(g_fast, start_free, "reclaim case 1");
    send_packet(8'h80, 1);
    wait_drained('0, 300);
    check_drained_group(g_fast, start_free, "reclaim case 1, single cell");

    // later case 2: the next cell arrives as the held cell is freed
    note("reclaim case 2: next cell swept across the free of the previous one");
    for (int offset = 0; offset < 32; offset++) begin
      seen = accepted_cells;
      send_packet(8'h40, 1);
      while (accepted_cells == seen) begin
        @(posedge clk);
      end
      wait_cycles(offset);
      send_packet(8'h40, 1);
      wait_drained('0, 40);
      if (offset % 8 == 7) begin
        wait_cycles(200);
        check_drained_group(g_race, start_free, $sformatf("reclaim case 2, offsets up to %0d", offset), offset == 31);
      end
    end
    settle();
    check_all_registers("after the drain cases");
  endtask

  // test: every register, refused writes, drops and counters
  task automatic test_registers();
    logic [31:0] value;
    bit error;
    logic [11:0] unmapped[$];
    logic [11:0] read_only[$];
    int g_a;
    int g_b;
    int g_c;
    int g_d;
    int g_e;
    int g_top;
    int unsigned mid_id;

    shuffle_groups();
    full_sweep = 1'b1;
    check_all_registers("reset values, every register");
    full_sweep = 1'b0;

    // unmapped addresses
    note("unmapped addresses: read 0 with reg_error, writes refused");
    unmapped = '{12'h003, 12'h006, 12'h007, 12'h020, 12'h0FF, 12'h1FF, 12'h2FF, 12'h300, 12'h400, 12'h800, 12'hFFF};
    unmapped.push_back(group_address(num_groups));
    unmapped.push_back(retained_address(num_groups));
    for (int k = 0; k < 4; k++) begin
      unmapped.push_back(12'h020 + 12'(rng.range(0, 12'h0DF)));
    end
    foreach (unmapped[k]) begin
      reg_access(1'b0, unmapped[k], 32'd0, value, error);
      if (value !== 32'd0 || error !== 1'b1) begin
        fail($sformatf("read of unmapped %03h: %08h error %b, expected 0 with error", unmapped[k], value, error));
      end
      reg_write_check(unmapped[k], rng.next());
    end

    // read-only registers
    note("read-only registers refuse writes");
    read_only = '{ADDR_STATUS, ADDR_DROP_COUNT, ADDR_PARITY_COUNT, ADDR_FREE_COUNT, ADDR_FREE_COUNT + 12'd7, ADDR_CELLS_SENT, ADDR_PACKETS_SENT + 12'd14};
    read_only.push_back(retained_address(0));
    read_only.push_back(retained_address(num_groups - 1));
    foreach (read_only[k]) begin
      reg_write_check(read_only[k], 32'hFFFF_FFFF);
    end

    // CONFIG and DIAG fields
    note(choose_text(revision_b, "CONFIG: ENABLE 0 holds in_ready low; LIMIT holds its value", "CONFIG: ENABLE 0 holds in_ready low; LIMIT reads 0"));
    write_config(1'b0);
    reg_write_check(ADDR_CONFIG, 32'hFFFF_FFF0);
    reg_read_check(ADDR_CONFIG, value);
    mid_id = 32'(accepted_cells);
    send_packet(8'h5A, 2);
    wait_cycles(300);
    if (accepted_cells != longint'(mid_id)) begin
      fail("a cell was taken while CONFIG.ENABLE was 0");
    end
    write_config(1'b1);
    reg_read_check(ADDR_CONFIG, value);
    wait_ingress_empty();
    note("DIAG: only INJECT_PARITY is held");
    reg_write_check(ADDR_DIAG, 32'hFFFF_FFFE);
    reg_read_check(ADDR_DIAG, value);
    reg_write_check(ADDR_DIAG, 32'h0000_0001);
    reg_read_check(ADDR_DIAG, value);
    reg_write_check(ADDR_DIAG, 32'h0000_0000);
    reg_read_check(ADDR_DIAG, value);

    // group writes
    g_a = group_order[0];
    g_b = group_order[1];
    g_c = group_order[2];
    g_d = group_order[3];
    g_e = group_order[4];
    g_top = num_groups - 1;
    if (g_top == g_a || g_top == g_b || g_top == g_c || g_top == g_d || g_top == g_e) begin
      g_top = group_order[5];
    end
    note("GROUP: bitmap while disabled, refused enables (R9, R11), refused bitmap changes");
    reg_write_check(group_address(g_a), 32'h0000_0011);
    reg_read_check(group_address(g_a), value);
    reg_write_check(group_address(g_a), 32'h0000_0100);
    reg_write_check(group_address(g_a), 32'h0000_0111);
    reg_read_check(group_address(g_a), value);
    reg_write_check(group_address(g_b), 32'h0000_0111);
    reg_write_check(group_address(g_b), 32'h0000_0011);
    reg_write_check(group_address(g_b), 32'h0000_0111);
    reg_read_check(group_address(g_b), value);
    reg_write_check(group_address(g_a), 32'h0000_0112);
    reg_write_check(group_address(g_a), 32'h0000_0012);
    reg_write_check(group_address(g_a), 32'hFFFF_FF11);
    reg_read_check(group_address(g_a), value);
    reg_write_check(group_address(g_a), 32'h0000_0011);
    reg_read_check(group_address(g_a), value);
    reg_write_check(group_address(g_b), 32'h0000_0111);
    reg_read_check(group_address(g_b), value);
    enable_group(g_top, 8'h81);
    reg_read_check(group_address(g_top), value);

    // non-empty group: bitmap change and equal enable refused
    note("GROUP: a disabled group that retains cells keeps its bitmap");
    enable_group(g_c, 8'h04);
    mac_hold[2] = 1'b1;
    send_packet(8'h04, 3);
    send_packet(8'h04, 1);
    wait_drained(8'h04, 100);
    reg_read_check(group_address(g_c), value);
    reg_read_check(retained_address(g_c), value);
    reg_write_check(group_address(g_c), 32'h0000_0004);
    reg_read_check(group_address(g_c), value);
    reg_write_check(group_address(g_c), 32'h0000_0024);
    reg_write_check(group_address(g_d), 32'h0000_0104);
    reg_write_check(group_address(g_d), 32'h0000_0004);
    reg_write_check(group_address(g_d), 32'h0000_0104);
    mac_hold[2] = 1'b0;
    settle();
    reg_read_check(group_address(g_c), value);
    reg_write_check(group_address(g_c), 32'h0000_0024);
    reg_write_check(group_address(g_d), 32'h0000_0104);
    reg_read_check(group_address(g_d), value);

    // drops: unmatched, zero bitmap, disabled group
    note("drops: unmatched, zero-bitmap and disabled-group packets are counted once each");
    send_packet(8'h00, 1);
    send_packet(8'h00, 5);
    send_packet(8'h11, 3);
    send_packet(8'h42, 1);
    send_packet(8'h81, 2);
    send_packet(8'h04, 4);
    note("framing: a cell without sop outside a packet is discarded and not counted");
    packet_id++;
    queue_cell(8'h04, packet_id, 1, 1'b0, 1'b0, 1'b0);
    packet_id++;
    queue_cell(8'h81, packet_id, 1, 1'b0, 1'b1, 1'b0);
    send_packet(8'h04, 1);
    settle();
    reg_read_check(ADDR_DROP_COUNT, value);

    // disable in the middle of a packet: the packet completes
    note("GROUP: disable in the middle of a packet");
    enable_group(g_e, 8'h40);
    packet_id++;
    mid_id = packet_id;
    for (int k = 0; k < 3; k++) begin
      queue_cell(8'h40, mid_id, k, k == 0, 1'b0, 1'b0);
    end
    wait_ingress_empty();
    wait_cycles(20);
    reg_write_check(group_address(g_e), 32'h0000_0040);
    for (int k = 3; k < 6; k++) begin
      queue_cell(8'h40, mid_id, k, 1'b0, k == 5, 1'b0);
    end
    wait_ingress_empty();
    wait_cycles(20);
    send_packet(8'h40, 2);
    settle();
    check_all_registers("after the group writes and drops");
  endtask

  // test: core reset alone in mid-traffic
  task automatic traffic(int packets, logic [7:0] bitmaps[$], int long_limit);
    traffic_running++;
    for (int n = 0; n < packets && !traffic_stop; n++) begin
      send_packet(bitmaps[rng.range(0, bitmaps.size() - 1)], random_length(30, long_limit));
      wait_queue_below(32);
    end
    traffic_running--;
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    logic [31:0] held_value;
    bit held_error;
    bit held_done;
    bit write_done;
    bit write_error;
    logic [31:0] write_value;
    int g_pair;
    int g_other;
    int g_wide;
    int g_held;
    int g_count;
    logic [7:0] bitmaps[$];
    int unsigned first_id;
    longint unsigned sent_before;
    string reason;

    shuffle_groups();
    g_pair = group_order[0];
    g_other = group_order[1];
    g_wide = group_order[2];
    g_held = group_order[3];
    g_count = group_order[4];
    for (int p = 0; p < PORTS; p++) begin
      set_mac(p, rng.range(50, 100), 1'b0);
    end
    enable_group(g_pair, 8'h03);
    enable_group(g_other, 8'h04);
    enable_group(g_wide, 8'hF0);
    bitmaps = '{8'h03, 8'h04, 8'hF0, 8'h08};

    // reset 1: a read in progress when the reset comes
    note("core reset 1: in mid-traffic, with a register read in progress");
    traffic_stop = 1'b0;
    fork
      traffic(200, bitmaps, 40);
    join_none
    wait_cycles(rng.range(900, 1300));
    held_done = 1'b0;
    fork
      begin
        reg_access(1'b0, group_address(g_pair), 32'd0, held_value, held_error);
        held_done = 1'b1;
      end
    join_none
    wait_cycles(rng.range(0, 12));
    traffic_stop = 1'b1;
    core_reset(8);
    while (!held_done) begin
      @(posedge clk);
    end
    while (traffic_running != 0) begin
      @(posedge clk);
    end
    if (held_error || (held_value != 32'd0 && held_value[8:0] != 9'h103)) begin
      fail($sformatf("read held across the core reset returned %08h error %b, expected the value before or after the reset", held_value, held_error));
    end
    note($sformatf("read held across the reset returned %08h", held_value));
    wait_cycles(20);
    check_all_registers("reset values after core reset 1");

    // traffic again before reset 2
    enable_group(g_pair, 8'h03);
    enable_group(g_other, 8'h04);
    enable_group(g_wide, 8'hF0);
    traffic_stop = 1'b0;
    fork
      traffic(120, bitmaps, 30);
    join_none
    wait_cycles(rng.range(600, 900));
    traffic_stop = 1'b1;

    // reset 2: a write requested during the reset, and the first cell and credit allowed after it
    note("core reset 2: a write requested during the reset, a cell at E5 and a credit at E4");
    mac_cap[1] = 1;
    mac_cap[2] = 5;
    stray_credit[2] = 4'b1110;
    write_done = 1'b0;
    fork
      begin
        #(clk_period_ns * real'(rng.range(5, 95)) / 100.0);
        rst_n = 1'b0;
        core_fall_edges = 0;
        note("core reset asserted");
        wait_cycles(5);
        packet_id++;
        first_id = packet_id;
        queue_cell(8'h02, first_id, 0, 1'b1, 1'b0, 1'b1);
        fork
          begin
            reg_access(1'b1, group_address(g_held), {23'd0, 1'b1, 8'h02}, write_value, write_error);
            write_done = 1'b1;
          end
        join_none
        wait_cycles(rng.range(8, 20));
        #(clk_period_ns * 0.5);
        rst_n = 1'b1;
        note("core reset released");
      end
    join
    traffic_stop = 1'b0;
    while (!write_done) begin
      @(posedge clk);
    end
    if (write_error !== model.write(group_address(g_held), {23'd0, 1'b1, 8'h02}, reason)) begin
      fail($sformatf("write held across the core reset: reg_error %b (%s)", write_error, reason));
    end
    stray_credit[2] = 4'b0000;
    if (first_accept_edge != 5) begin
      fail($sformatf("first cell after the core reset taken at edge E%0d, expected E5", first_accept_edge));
    end else begin
      note("first cell after the core reset taken at edge E5");
    end
    mac_hold[2] = 1'b1;

    // decide whether the cell taken at E5 matched the group enabled during the reset
    wait_cycles(100);
    reg_read(retained_address(g_held), value);
    if (deferred.size() != 1) begin
      fail($sformatf("%0d deferred cells, expected the one taken at E5", deferred.size()));
    end else begin
      note($sformatf("the cell taken at E5 %s", choose_text(value == 32'd1, "matched the group enabled during the reset", "was dropped before the enable")));
      if (value > 32'd1) begin
        fail($sformatf("RETAINED[%0d] is %0d with one cell written", g_held, value));
      end
      if (!model.accept(deferred[0].item, deferred[0].bitmap, deferred[0].id, value == 32'd1 ? g_held : -1)) begin
        fail(model.message);
      end
      deferred.delete();
    end
    queue_cell(8'h02, first_id, 1, 1'b0, 1'b1, 1'b0);
    if (value != 32'd1) begin
      send_packet(8'h02, 1);
    end
    sent_before = port_cells[1];
    wait_cycles(300);
    if (port_cells[1] == sent_before) begin
      fail("port 1 sent nothing with the one credit returned at edge E4");
    end
    grow_mac(1, 31);

    // credits pulsed at E1 to E3 must not count
    enable_group(g_count, 8'h04);
    sent_before = port_cells[2];
    for (int n = 0; n < 12; n++) begin
      send_packet(8'h04, 1);
    end
    wait_ingress_empty();
    wait_cycles(300);
    if (port_cells[2] - sent_before != 5) begin
      fail($sformatf("port 2 sent %0d cells on its 5 initial credits", port_cells[2] - sent_before));
    end
    mac_hold[2] = 1'b0;
    grow_mac(2, 31);
    settle();
    check_all_registers("after core reset 2");

    // the run goes on normally
    traffic(100, bitmaps, 20);
    wait_ingress_empty();
    wait_cycles(32);
    enable_group(g_pair, 8'h03);
    bitmaps = '{8'h03, 8'h02, 8'h04};
    traffic(60, bitmaps, 20);
    settle();
    check_all_registers("after traffic following the resets");
  endtask

  // Assert the management reset at a chosen time after a write starts, then read back at M4.
  task automatic mgmt_reset_in_write(int g, logic [7:0] new_bitmap, real delay_ns, output bit acked);
    logic [31:0] config_value;
    bit error;
    int waited;
    watch_acked = 1'b0;
    watch_stop = 1'b0;
    while (requests_done != requests_issued || server_busy) begin
      @(negedge mgmt_clk);
    end
    @(negedge mgmt_clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = group_address(g);
    reg_wdata = {23'd0, 1'b0, new_bitmap};

    // the request starts at the next rising edge; a watcher ends it if it is acknowledged first
    @(posedge mgmt_clk);
    fork
      begin
        while (!watch_stop) begin
          @(negedge mgmt_clk);
          if (!watch_stop && reg_ack === 1'b1 && mgmt_rst_n) begin
            watch_acked = 1'b1;
            reg_req = 1'b0;
            watch_stop = 1'b1;
          end
        end
      end
    join_none
    #(delay_ns);
    watch_stop = 1'b1;
    acked = watch_acked;

    // reset, with the request fields changed while it acts
    mgmt_rst_n = 1'b0;
    mgmt_fall_edges = 0;
    reg_req = 1'b0;
    reg_write = 1'(rng.next());
    reg_addr = 12'(rng.next());
    reg_wdata = rng.next();
    repeat (5) @(posedge mgmt_clk);
    #(MGMT_PERIOD_NS * real'(rng.range(5, 95)) / 100.0);
    mgmt_rst_n = 1'b1;
    mgmt_after_reset = 1'b1;

    // first request sampled at edge M4
    repeat (4) @(posedge mgmt_clk);
    @(negedge mgmt_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_CONFIG;
    reg_wdata = rng.next();
    waited = 0;
    config_value = 32'd0;
    error = 1'b1;
    forever begin
      @(negedge mgmt_clk);
      waited++;
      if (reg_ack === 1'b1) begin
        config_value = reg_rdata;
        error = reg_error;
        break;
      end
      if (waited > 200) begin
        fail("no reg_ack for the request made at edge M4");
        break;
      end
    end
    reg_req = 1'b0;
    if (error || config_value != model.config_value()) begin
      fail($sformatf("read of CONFIG at edge M4 returned %08h error %b", config_value, error));
    end
  endtask

  function automatic string outcome_text(bit performed);
    return choose_text(performed, "performed", "not performed");
  endfunction

  task automatic check_write_outcome(int g, logic [7:0] old_bitmap, logic [7:0] new_bitmap, bit acked);
    logic [31:0] value;
    string reason;
    reg_read(group_address(g), value);
    if (value == {24'd0, new_bitmap} && new_bitmap != old_bitmap) begin
      void'(model.write(group_address(g), {23'd0, 1'b0, new_bitmap}, reason));
    end else if (acked || value != {24'd0, old_bitmap}) begin
      fail($sformatf("GROUP[%0d] reads %08h after a management reset in its write, expected %02h%s", g, value, new_bitmap, choose_text(acked, "", $sformatf(" or %02h", old_bitmap))));
    end
  endtask

  task automatic check_writable_registers(int skip_group);
    logic [31:0] value;
    reg_read_check(ADDR_CONFIG, value);
    reg_read_check(ADDR_DIAG, value);
    for (int g = 0; g < num_groups; g++) begin
      if (g != skip_group) begin
        reg_read_check(group_address(g), value);
      end
    end
  endtask

  // test: management reset alone
  task automatic test_mgmt_reset();
    logic [31:0] value;
    int g_busy[4];
    int target;
    int spare[$];
    logic [7:0] old_bitmap;
    logic [7:0] new_bitmap;
    logic [7:0] bitmaps[$];
    bit acked;
    int trials;
    real delay_ns;

    shuffle_groups();
    g_busy[0] = group_order[0];
    g_busy[1] = group_order[1];
    g_busy[2] = group_order[2];
    g_busy[3] = group_order[3];
    enable_group(g_busy[0], 8'h0F);
    enable_group(g_busy[1], 8'h10);
    enable_group(g_busy[2], 8'hE0);
    enable_group(g_busy[3], 8'h33);
    for (int g = 4; g < num_groups; g++) begin
      spare.push_back(group_order[g]);
    end
    bitmaps = '{8'h0F, 8'h10, 8'hE0, 8'h33};
    for (int p = 0; p < PORTS; p++) begin
      set_mac(p, rng.range(50, 100), 1'b0);
    end

    // reset in the middle of a write, with traffic running
    note("management reset in the middle of a write, with traffic running");
    fork
      traffic(260, bitmaps, 24);
    join_none
    wait_cycles(600);
    for (int k = 0; k < 3; k++) begin
      reg_read_check(group_address(g_busy[k]), value);
    end
    target = spare[0];
    old_bitmap = model.bitmap[target];
    new_bitmap = unused_bitmap();
    mgmt_reset_in_write(target, new_bitmap, MGMT_PERIOD_NS * 1.3, acked);
    check_write_outcome(target, old_bitmap, new_bitmap, acked);
    note($sformatf("write before the reset %s", outcome_text(model.bitmap[target] == new_bitmap)));
    while (traffic_running != 0) begin
      @(posedge clk);
    end
    settle();
    check_all_registers("after the management reset in traffic");

    // later case 6: reset phase swept over the first two periods of a write, densest at the edge after its start
    trials = 16;
    note($sformatf("management reset phase sweep: %0d trials", trials));
    for (int trial = 0; trial < trials; trial++) begin
      target = spare[rng.range(0, spare.size() - 1)];
      old_bitmap = model.bitmap[target];
      new_bitmap = unused_bitmap();
      if (trial % 2 == 0) begin
        delay_ns = 0.2 + real'(trial) * 0.6 + real'(rng.range(0, 300)) / 1000.0;
      end else begin
        delay_ns = MGMT_PERIOD_NS + real'(rng.range(-500, 500)) / 1000.0;
      end
      mgmt_reset_in_write(target, new_bitmap, delay_ns, acked);
      check_write_outcome(target, old_bitmap, new_bitmap, acked);
      note($sformatf("trial %0d: reset %0.3f ns after the request started, write %s", trial, delay_ns, outcome_text(model.bitmap[target] == new_bitmap)));
      if (trial == trials / 2 - 1 || trial == trials - 1) begin
        note("every writable register read back");
        check_writable_registers(-1);
      end
    end
    traffic(40, bitmaps, 8);
    settle();
    check_all_registers("after the management reset sweep");
  endtask

  // test: link parity error injected through DIAG
  task automatic test_parity();
    logic [31:0] value;
    int g_bad;
    int g_other[3];
    logic [7:0] bitmaps[$];

    shuffle_groups();
    g_bad = group_order[0];
    g_other[0] = group_order[1];
    g_other[1] = group_order[2];
    g_other[2] = group_order[3];
    enable_group(g_bad, 8'h03);
    enable_group(g_other[0], 8'h04);
    enable_group(g_other[1], 8'h18);
    enable_group(g_other[2], 8'hE0);
    bitmaps = '{8'h03, 8'h04, 8'h18, 8'hE0};
    note("parity: traffic before the injection");
    traffic(60, bitmaps, 6);
    settle();

    note("parity: inject a parity error into the next link entry, a one-cell packet of the group with bitmap 03");
    reg_write_check(ADDR_DIAG, 32'h0000_0001);
    reg_read_check(ADDR_DIAG, value);
    send_packet(8'h03, 1);
    wait_ingress_empty();
    note("parity: traffic to every group; the bad group's later packets must never be sent");
    traffic(160, bitmaps, 6);
    settle();
    wait_cycles(500);
    check_all_registers("after the parity error");

    note("parity: core reset clears the error");
    core_reset(6);
    wait_cycles(40);
    check_all_registers("after the core reset");
    enable_group(g_bad, 8'h03);
    enable_group(g_other[0], 8'h04);
    enable_group(g_other[2], 8'hF0);
    bitmaps = '{8'h03, 8'h04, 8'hF0};
    traffic(40, bitmaps, 6);
    settle();
    check_all_registers("after traffic to the repaired group");

    // a second error, read by ports 4 to 7 while other groups keep them busy
    note("parity: inject a parity error into a one-cell packet of the group with bitmap F0");
    reg_write_check(ADDR_DIAG, 32'h0000_0001);
    send_packet(8'hF0, 1);
    wait_ingress_empty();
    traffic(80, bitmaps, 6);
    settle();
    wait_cycles(500);
    check_all_registers("after the parity error on ports 4 to 7");
  endtask

  // Read RETAINED[g] and STATUS after a parity error, and compare them with the cells from the
  // bad one on, which the group must hold while every earlier cell that its ports have read is
  // freed.
  task automatic check_parked_group(int g, string where);
    logic [31:0] value;
    reg_read(retained_address(g), value);
    note($sformatf("%s: RETAINED[%0d] %0d, %0d cells from the bad entry on", where, g, value[11:0], model.retained(g)));
    if (value[11:0] != 12'(model.retained(g))) begin
      fail($sformatf("%s: RETAINED[%0d] is %0d, expected the %0d cells from the bad entry on", where, g, value[11:0], model.retained(g)));
    end
    reg_read(ADDR_STATUS, value);
    if (value[1] !== 1'b1 || $countones(value[15:8]) != 1) begin
      fail($sformatf("%s: STATUS.PARITY_ERROR %b and BANK_PARITY %08b, expected 1 and one bank", where, value[1], value[15:8]));
    end
    reg_read(ADDR_PARITY_COUNT, value);
    if (value == 32'd0) begin
      fail($sformatf("%s: PARITY_COUNT is 0 after a parity error", where));
    end
  endtask

  // Let each port of a set send one more cell, and wait for it.
  task automatic grant_one_cell(logic [PORTS-1:0] ports, string where);
    longint unsigned sent[PORTS];
    longint unsigned since;
    bit waiting;
    for (int p = 0; p < PORTS; p++) begin
      sent[p] = port_cells[p];
      if (ports[p]) begin
        mac_grant[p]++;
      end
    end
    since = cycle;
    do begin
      @(posedge clk);
      waiting = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        waiting |= ports[p] && port_cells[p] == sent[p];
      end
      if (waiting && cycle - since > 200) begin
        fail($sformatf("%s: ports %b sent no cell within 200 cycles of one credit", where, ports));
        return;
      end
    end while (waiting);
  endtask

  // test: a link entry that fails parity in the cell after a group's head. The head's own entry
  // is good, so reclaim must free the head once the ports have read it and park the group only
  // on the bad entry.
  task automatic test_parity_successor();
    int g;
    int g_other;

    // hold both member ports after the head
    reset_ports_held();
    for (int p = 2; p < PORTS; p++) begin
      mac_hold[p] = 1'b0;
    end
    shuffle_groups();
    g = group_order[0];
    g_other = group_order[1];
    enable_group(g, 8'h03);
    enable_group(g_other, 8'h0C);
    note("parity successor: a one-cell head, then a bad entry in the next cell, ports 0 and 1 held after the head");
    send_packet(8'h03, 1);
    wait_ingress_empty();
    reg_write_check(ADDR_DIAG, 32'h0000_0001);
    send_packet(8'h03, 1);
    send_packet(8'h03, 2);
    send_packet(8'h0C, 4);
    wait_ingress_empty();
    grant_one_cell(8'h03, "parity successor");
    wait_drained(8'h03, 100);
    check_parked_group(g, "parity successor, head read by both ports");

    // The ports meet the bad entry, send nothing more of the group, and a later packet is held.
    note("parity successor: ports 0 and 1 read on into the bad entry");
    mac_hold[0] = 1'b0;
    mac_hold[1] = 1'b0;
    send_packet(8'h03, 3);
    settle();
    check_parked_group(g, "parity successor, after the ports read on");
    check_all_registers("after the parity error after the head");

    // let one member port read into the bad entry while the other is held after the head
    reset_ports_held();
    for (int p = 0; p < PORTS; p++) begin
      mac_hold[p] = p == 1;
    end
    enable_group(g, 8'h03);
    note("parity successor: the same with port 0 reading on and port 1 held after the head");
    send_packet(8'h03, 1);
    wait_ingress_empty();
    reg_write_check(ADDR_DIAG, 32'h0000_0001);
    send_packet(8'h03, 1);
    send_packet(8'h03, 1);
    wait_ingress_empty();
    grant_one_cell(8'h02, "parity successor");
    wait_drained(8'h02, 100);
    check_parked_group(g, "parity successor, port 1 held after the head");
    mac_hold[1] = 1'b0;
    settle();
    check_parked_group(g, "parity successor, port 1 read on");
    check_all_registers("after the parity error with one port read on");

    // let both ports go once every cell is in, so that each reads the head and the bad entry
    // back to back
    reset_ports_held();
    enable_group(g, 8'h03);
    note("parity successor: the same with ports 0 and 1 let go together once the cells are in");
    send_packet(8'h03, 1);
    wait_ingress_empty();
    reg_write_check(ADDR_DIAG, 32'h0000_0001);
    send_packet(8'h03, 1);
    send_packet(8'h03, 2);
    wait_ingress_empty();
    for (int p = 0; p < PORTS; p++) begin
      mac_hold[p] = 1'b0;
    end
    settle();
    check_parked_group(g, "parity successor, head and bad entry read together");
    check_all_registers("after the parity error read together with the head");
  endtask

  // test: a bad link entry in the only cell of each group in turn. Every member port reads the
  // cell once and reclaim fetches its entry once, and that fetch parks the group, so
  // PARITY_COUNT grows by the member ports plus one and then stays.
  task automatic test_parity_heads();
    logic [31:0] value;
    logic [31:0] count;
    logic [7:0] bitmap;
    int expected;

    reg_read(ADDR_PARITY_COUNT, count);
    note($sformatf("parity heads: a bad one-cell packet in each of the %0d groups", num_groups));
    for (int g = 0; g < num_groups; g++) begin
      bitmap = 8'(g + 1);
      group_touched[g] = 1'b1;
      enable_group(g, bitmap);
      reg_write_check(ADDR_DIAG, 32'h0000_0001);
      send_packet(bitmap, 1);
      wait_ingress_empty();
      wait_cycles(60);
      reg_read(ADDR_PARITY_COUNT, value);
      expected = $countones(bitmap) + 1;
      if (value != count + 32'(expected)) begin
        fail($sformatf("parity heads: group %0d with bitmap %02h, PARITY_COUNT grew by %0d, expected %0d (%0d member ports and the group's one fetch)", g, bitmap, value - count, expected, $countones(bitmap)));
      end
      count = value;
    end

    // no reader of a bad entry may come back to it
    wait_cycles(400);
    reg_read(ADDR_PARITY_COUNT, value);
    note($sformatf("parity heads: PARITY_COUNT %0d after every group parked, %0d after 400 more cycles", count, value));
    if (value != count) begin
      fail($sformatf("parity heads: PARITY_COUNT went from %0d to %0d with every group parked", count, value));
    end
    for (int g = 0; g < num_groups; g++) begin
      reg_read(retained_address(g), value);
      if (value[11:0] != 12'd1) begin
        fail($sformatf("parity heads: RETAINED[%0d] is %0d, expected the bad cell alone", g, value[11:0]));
      end
    end
  endtask

  // test: buffer exhausted by a port without credits
  task automatic test_exhaust();
    logic [31:0] value;
    int g_full;
    int g_wait;
    int g_kept;
    int g_new;
    int g_spill;
    int fill;
    int spill;
    int total;
    bit waiting;
    logic [7:0] bitmaps[$];

    shuffle_groups();
    g_full = group_order[0];
    g_wait = group_order[1];
    g_kept = group_order[2];
    g_new = group_order[3];
    g_spill = group_order[4];
    enable_group(g_full, 8'h01);
    enable_group(g_wait, 8'h02);
    enable_group(g_kept, 8'h04);

    // Revision B holds one group below the whole buffer, so a second group of port 0 takes the rest.
    if (revision_b) begin
      enable_group(g_spill, 8'h81);
    end
    reg_write_check(group_address(g_kept), 32'h0000_0004);
    settle();
    read_free_sum(total);
    if (total != model.free_total()) begin
      fail($sformatf("FREE_COUNT adds up to %0d before the fill, expected %0d", total, model.free_total()));
    end

    // fill the buffer behind port 0, then offer one packet of another group
    fill = model.free_total();
    spill = revision_b ? fill - fill_share(fill) : 0;
    note($sformatf("exhaust: %0d one-cell packets to port 0, which has no credits, then one packet to port 1", fill));
    ingress_idle_percent = 0;
    for (int n = 0; n < fill - spill; n++) begin
      send_packet(8'h01, 1);
    end
    for (int n = 0; n < spill; n++) begin
      send_packet(8'h81, 1);
    end
    send_packet(8'h02, 1);
    while (ingress_queue.size() > 0 && ready_low_run < 400) begin
      @(posedge clk);
      if (ingress_queue.size() < fill && cycle % 1000 == 0) begin
        note($sformatf("exhaust: %0d cells taken", accepted_cells));
      end
      if (cycle - last_progress_cycle > 8000) begin
        fail("exhaust: ingress stalled before the buffer filled");
        break;
      end
    end
    waiting = ingress_queue.size() == 0;
    wait_cycles(400);
    note($sformatf("exhaust: %0d cells taken, in_ready %b, packet to port 1 %s", accepted_cells, in_ready, choose_text(waiting, "taken", "not taken")));
    read_free_sum(total);
    if (total != 0) begin
      fail($sformatf("in_ready stayed low for 400 cycles while FREE_COUNT adds up to %0d", total));
    end
    reg_read(ADDR_STATUS, value);
    if (value[0] !== 1'b0) begin
      fail("STATUS.FREE_READY is 1 with the buffer full");
    end
    reg_read(retained_address(g_full), value);
    if (value != 32'(model.stored[g_full])) begin
      fail($sformatf("RETAINED[%0d] is %0d, expected %0d", g_full, value, model.stored[g_full]));
    end

    // R8: a first enable needs a free cell; a re-enable does not
    note("R8: first enable refused while FREE_READY is 0; re-enable of a group that holds its cell accepted");
    reg_write_check(group_address(g_new), 32'h0000_0108);
    reg_write_check(group_address(g_kept), 32'h0000_0104);
    reg_write_check(group_address(g_kept), 32'h0000_0004);

    // later case 4: a first cell that matched waits for a free cell
    if (waiting) begin
      note("reclaim case 4: the waiting packet's group keeps its bitmap");
      reg_read(group_address(g_wait), value);
      if (value[9] !== 1'b1) begin
        fail($sformatf("GROUP[%0d] reads %08h with a matched first cell waiting, expected NON_EMPTY", g_wait, value));
      end
      reg_read(retained_address(g_wait), value);
      if (value != 32'd0) begin
        fail($sformatf("RETAINED[%0d] is %0d with its first cell not yet written", g_wait, value));
      end
      reg_write_check(group_address(g_wait), 32'h0000_0002);
      reg_write_check(group_address(g_wait), 32'h0000_0020);
    end else begin
      note("reclaim case 4 not reached: in_ready fell before the packet to port 1 was taken");
    end

    // release port 0 and recover
    note("exhaust: port 0 gets its credits");
    grow_mac(0, 31);
    wait_drained('0, 300);
    if (waiting) begin
      reg_write_check(group_address(g_wait), 32'h0000_0102);
    end
    enable_group(g_new, 8'h08);
    bitmaps = '{8'h01, 8'h02, 8'h08};
    traffic(60, bitmaps, 6);
    settle();
    check_all_registers("after recovery");
    stall_sweep(g_full);
  endtask

  // Cells of a fill that one group takes: all of them in revision A, and in revision B
  // enough to stay well below the reset limit, so that no first cell of the fill meets it.
  function automatic int fill_share(int cells);
    int most;
    most = LIMIT_RESET * LIMIT_UNIT - 128;
    if (revision_b && cells > most) begin
      return most;
    end
    return cells;
  endfunction

  // Fill the buffer through the group of port 0, then offer one first cell of each other group in
  // turn. Each waits for a free cell with NON_EMPTY set and nothing retained, until one credit on
  // port 0 frees a cell. Ports 1 to 7 are held without credits, so every cell written stays.
  task automatic stall_sweep(int g_fill);
    logic [31:0] value;
    logic [7:0] bitmap;
    int order[$];
    int total;
    int needed;
    int checked;
    longint unsigned seen;

    note("stall sweep: enable every group on ports 1 to 7");
    bitmap = 8'h02;
    for (int g = 0; g < num_groups; g++) begin
      if (g == g_fill || model.enabled[g]) begin
        continue;
      end
      if (!bitmap_in_use(8'hFE)) begin
        enable_group(g, 8'hFE);
        continue;
      end
      while (bitmap_in_use(bitmap) || bitmap[0]) begin
        bitmap++;
      end
      enable_group(g, bitmap);
    end
    settle();

    // take every credit of ports 1 to 7 with a group that they all read
    for (int p = 0; p < PORTS; p++) begin
      mac_hold[p] = 1'b1;
    end
    wait_cycles(20);
    needed = 0;
    for (int p = 1; p < PORTS; p++) begin
      if (slice_credits[p] > needed) begin
        needed = slice_credits[p];
      end
    end
    for (int g = 0; g < num_groups; g++) begin
      if (g != g_fill && model.enabled[g] && model.bitmap[g] != 8'h01) begin
        order.push_back(g);
      end
    end
    for (int n = 0; n < needed; n++) begin
      send_packet(8'hFE, 1);
    end
    wait_ingress_empty();
    wait_cycles(200);

    // fill the buffer, counting the cells that port 0 still sends
    read_free_sum(total);
    needed = total + slice_credits[0];
    note($sformatf("stall sweep: %0d cells fill the buffer", needed));
    for (int n = 0; n < fill_share(needed); n++) begin
      send_packet(8'h01, 1);
    end
    for (int n = fill_share(needed); n < needed; n++) begin
      send_packet(8'hFE, 1);
    end
    wait_ingress_empty();
    wait_cycles(200);
    read_free_sum(total);
    if (total != 0) begin
      fail($sformatf("stall sweep: FREE_COUNT adds up to %0d with the buffer filled", total));
    end

    // one waiting first cell per group
    checked = 0;
    foreach (order[k]) begin
      if (model.retained(order[k]) != 0 || model.bitmap[order[k]][0]) begin
        continue;
      end
      seen = accepted_cells;
      send_packet(model.bitmap[order[k]], 1);
      wait_ingress_empty();
      wait_cycles(10);
      reg_read(group_address(order[k]), value);
      if (value[9] !== 1'b1) begin
        fail($sformatf("stall sweep: GROUP[%0d] reads %08h with its first cell waiting for a free cell, expected NON_EMPTY", order[k], value));
      end
      reg_read(retained_address(order[k]), value);
      if (value != 32'd0) begin
        fail($sformatf("stall sweep: RETAINED[%0d] is %0d with its first cell not yet written", order[k], value));
      end
      mac_grant[0]++;
      wait_cycles(40);
      reg_read(retained_address(order[k]), value);
      if (value != 32'd1) begin
        fail($sformatf("stall sweep: RETAINED[%0d] is %0d once port 0 freed a cell, expected 1", order[k], value));
      end
      checked++;
    end
    note($sformatf("stall sweep: %0d groups read NON_EMPTY while their first cell waited", checked));

    // With the buffer full, one cell waits for a free cell and two more fill the input buffer.
    seen = accepted_cells;
    for (int k = 0; k < 4; k++) begin
      send_packet(model.bitmap[order[k]], 1);
    end
    wait_cycles(150);
    note($sformatf("stall sweep: %0d of 4 cells taken with the buffer full, in_ready %b", accepted_cells - seen, in_ready));
    if (accepted_cells - seen > 3 || in_ready !== 1'b0) begin
      fail($sformatf("stall sweep: %0d of 4 cells taken with the buffer full and in_ready %b, expected 3 at most and in_ready low", accepted_cells - seen, in_ready));
    end
    mac_grant[0] += 4;
    wait_ingress_empty();
    wait_cycles(60);
    for (int p = 0; p < PORTS; p++) begin
      mac_hold[p] = 1'b0;
    end
    settle();
    check_all_registers("after the stall sweep");
  endtask

  // test: back-to-back packets of one group, full rate with broadcast, disable and re-enable
  task automatic test_backtoback();
    logic [31:0] value;
    int g_one;
    int g_two;
    int g_all;
    int g_held;
    int g_same;
    longint unsigned start;
    longint unsigned taken;

    shuffle_groups();
    g_one = group_order[0];
    g_two = group_order[1];
    g_all = group_order[2];
    g_held = group_order[3];
    g_same = group_order[4];
    enable_group(g_one, 8'h10);
    enable_group(g_two, 8'h0C);
    ingress_idle_percent = 0;

    // R4: back-to-back packets of one group
    note("R4: 200 back-to-back packets of one group, one-cell and multi-cell");
    for (int n = 0; n < 200; n++) begin
      send_packet(8'h10, random_length(45, 5));
      wait_queue_below(32);
    end
    note("R4: back-to-back packets alternating between two groups");
    for (int n = 0; n < 200; n++) begin
      send_packet(n % 3 == 2 ? 8'h10 : 8'h0C, random_length(45, 4));
      wait_queue_below(32);
    end
    settle();

    // R3: full ingress rate with broadcast egress
    note("R3: 700 cells at full ingress rate to the broadcast group");
    enable_group(g_all, 8'hFF);
    start = cycle;
    taken = accepted_cells;
    while (accepted_cells - taken < 700) begin
      if (ingress_queue.size() < 16) begin
        send_packet(8'hFF, rng.range(1, 6));
      end
      @(posedge clk);
    end
    note($sformatf("R3: 700 cells taken in %0d cycles", cycle - start));
    settle();

    // R8: disable and re-enable with retained cells
    note("R8: disable and re-enable a group that retains cells");
    enable_group(g_held, 8'h20);
    mac_hold[5] = 1'b1;
    for (int n = 0; n < 10; n++) begin
      send_packet(8'h20, random_length(30, 4));
    end
    wait_ingress_empty();
    wait_cycles(50);
    reg_write_check(group_address(g_held), 32'h0000_0020);
    reg_write_check(group_address(g_held), 32'h0000_0021);
    reg_write_check(group_address(g_same), 32'h0000_0120);
    reg_read_check(group_address(g_held), value);
    for (int n = 0; n < 3; n++) begin
      send_packet(8'h20, 2);
    end
    wait_ingress_empty();
    wait_cycles(30);
    reg_write_check(group_address(g_held), 32'h0000_0120);
    for (int n = 0; n < 10; n++) begin
      send_packet(8'h20, random_length(30, 4));
    end
    wait_ingress_empty();
    wait_cycles(50);
    reg_read_check(ADDR_DROP_COUNT, value);
    mac_hold[5] = 1'b0;
    settle();
    check_all_registers("after disable and re-enable");
  endtask

  // Hold a port and let it spend the credits that it holds on one-cell packets of its own
  // group, so that it reads nothing ahead and its groups keep every cell.
  task automatic starve_port(int p);
    int rounds;
    mac_hold[p] = 1'b1;
    wait_cycles(8);
    rounds = 0;
    while (slice_credits[p] > model.cells_waiting(p) && rounds < 4) begin
      for (int n = model.cells_waiting(p); n < slice_credits[p]; n++) begin
        send_packet(8'h01 << p, 1);
      end
      wait_drained(~(8'h01 << p), 20);
      rounds++;
    end
    if (slice_credits[p] != 0) begin
      fail($sformatf("port %0d still holds %0d credits after it was held", p, slice_credits[p]));
    end
  endtask

  // Send cells to a group in packets of up to sixteen cells.
  function automatic void send_cells(logic [7:0] bitmap, int cells);
    int length;
    while (cells > 0) begin
      length = (cells > 16) ? 16 : cells;
      send_packet(bitmap, length);
      cells -= length;
    end
  endfunction

  task automatic write_limit(int limit);
    note($sformatf("limit: CONFIG.LIMIT %0d, %0d cells", limit, limit * LIMIT_UNIT));
    reg_write_check(ADDR_CONFIG, {24'd0, 4'(limit), 3'd0, model.ingress_enable});
    wait_cycles(LIMIT_LAG_CYCLES);
  endtask

  // Wait until the model can take the ingress as steady, so that an outcome near the limit rests
  // on the bus cycles alone. A buffer without free cells is never steady, so the wait is capped.
  task automatic wait_steady();
    string cause;
    int waited;
    waited = 0;
    while (!model.ingress_steady(cause) && waited < RECLAIM_LAG_CYCLES + 40) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Offer one packet of group g after an idle gap, and check that the model decides it as the
  // step intends. While the group's ports are held, the drop count and the retained length are
  // read back at once; otherwise the ports send what was taken.
  task automatic limit_probe(int g, int length, limit_outcome_t expected, string step, bit held = 1'b1);
    logic [31:0] value;
    int unsigned retained_before;
    wait_ingress_empty();
    wait_cycles(40);
    wait_steady();
    retained_before = model.retained(g);
    send_packet(model.bitmap[g], length);
    wait_ingress_empty();
    wait_cycles(40);
    if (model.last_outcome != expected) begin
      fail($sformatf("limit, %s: the model decided %s for group %0d retaining %0d cells against %0d, the step needs %s", step, model.last_outcome.name(), g, model.last_high, model.limit * LIMIT_UNIT, expected.name()));
    end
    note($sformatf("limit, %s: group %0d retained %0d cells, limit %0d cells, packet of %0d cells %s", step, g, retained_before, model.limit * LIMIT_UNIT, length, choose_text(expected == LIMIT_DROPPED, "dropped", "taken")));
    if (held) begin
      reg_read_check(ADDR_DROP_COUNT, value);
      reg_read_check(retained_address(g), value);
    end
  endtask

  // Offer one-cell packets of group g back to back after an idle gap, and check that the model
  // takes as many as the step expects, and how many of them it takes only because the cells of
  // g among the three ahead of each are not counted yet.
  task automatic limit_burst(int g, int packets, int taken, string step, int window = 0);
    logic [31:0] value;
    int unsigned stored_before;
    int unsigned drops_before;
    int unsigned window_before;
    wait_ingress_empty();
    wait_cycles(40);
    wait_steady();
    stored_before = model.stored[g];
    drops_before = model.limit_drops;
    window_before = model.window_accepts;
    for (int n = 0; n < packets; n++) begin
      send_packet(model.bitmap[g], 1);
    end
    wait_ingress_empty();
    wait_cycles(40);
    if (model.stored[g] - stored_before != taken || model.limit_drops - drops_before != packets - taken) begin
      fail($sformatf("limit, %s: the model took %0d of %0d packets back to back and dropped %0d, the step needs %0d taken", step, model.stored[g] - stored_before, packets, model.limit_drops - drops_before, taken));
    end
    if (model.window_accepts - window_before != window) begin
      fail($sformatf("limit, %s: the model took %0d packets over the limit, the step needs %0d", step, model.window_accepts - window_before, window));
    end
    note($sformatf("limit, %s: %0d of %0d one-cell packets back to back taken, %0d of them over the limit, group %0d now retains %0d cells", step, taken, packets, window, g, model.retained(g)));
    reg_read_check(ADDR_DROP_COUNT, value);
    reg_read_check(retained_address(g), value);
  endtask

  // Bring group g to base cells, then offer a packet of the given cells back to back and, after
  // the given idle cycles, a one-cell packet. The bus is driven cycle by cycle here, and the
  // cycles in which the cells moved are checked, so a low in_ready fails the step.
  task automatic limit_window(int g, int base, int cells, int idle, limit_outcome_t expected, string step);
    logic [31:0] value;
    int unsigned window_before;
    int unsigned stored_before;
    int over;
    send_cells(model.bitmap[g], base - int'(model.retained(g)));
    wait_ingress_empty();
    wait_cycles(40);
    wait_steady();
    window_before = model.window_accepts;
    stored_before = model.stored[g];

    // drive the packet, the idle cycles and the first cell
    ingress_allowed = 1'b0;
    send_packet(model.bitmap[g], cells);
    send_packet(model.bitmap[g], 1);
    @(posedge clk);
    ingress_allowed = 1'b1;
    repeat (cells) @(posedge clk);
    if (idle > 0) begin
      ingress_allowed = 1'b0;
      repeat (idle) @(posedge clk);
      ingress_allowed = 1'b1;
    end
    wait_ingress_empty();
    wait_cycles(40);

    // the bus cycles, then the outcome
    if (model.recent_cycle[0] - model.recent_cycle[1] != longint'(idle + 1)) begin
      fail($sformatf("limit, %s: the first cell moved in cycle %0d, the cell ahead in cycle %0d, not %0d idle cycles before", step, model.recent_cycle[0], model.recent_cycle[1], idle));
    end
    for (int k = 1; k < cells && k < RECENT_CELLS - 1; k++) begin
      if (model.recent_cycle[k] - model.recent_cycle[k + 1] != 1) begin
        fail($sformatf("limit, %s: cells of the packet moved in cycles %0d and %0d, not back to back", step, model.recent_cycle[k + 1], model.recent_cycle[k]));
      end
    end
    over = (expected == LIMIT_ACCEPTED && base + cells > int'(model.limit) * LIMIT_UNIT) ? 1 : 0;
    if (model.last_outcome != expected || model.stored[g] - stored_before != cells + ((expected == LIMIT_ACCEPTED) ? 1 : 0)) begin
      fail($sformatf("limit, %s: the model decided %s for group %0d after taking %0d cells, the step needs %s", step, model.last_outcome.name(), g, model.stored[g] - stored_before, expected.name()));
    end
    if (model.window_accepts - window_before != over) begin
      fail($sformatf("limit, %s: the model took %0d first cells over the limit, the step needs %0d", step, model.window_accepts - window_before, over));
    end
    note($sformatf("limit, %s: group %0d from %0d cells, %0d cells, %0d idle cycles, first cell %s, now %0d cells", step, g, base, cells, idle, choose_text(expected == LIMIT_DROPPED, "dropped", "taken"), model.retained(g)));
    reg_read_check(ADDR_DROP_COUNT, value);
    reg_read_check(retained_address(g), value);
  endtask

  // test: CONFIG.LIMIT and the drop of packets whose group retains more than the limit
  task automatic test_limit();
    logic [31:0] value;
    logic [31:0] data;
    int g_main;
    int g_second;
    int g_third;
    int g_fourth;
    int unsigned mid_id;
    int unsigned drops_before;
    int unsigned waiting_retained;

    shuffle_groups();
    g_main = group_order[0];
    g_second = group_order[1];
    g_third = group_order[2];
    g_fourth = group_order[3];

    // revision A: LIMIT reads 0 whatever is written, and nothing is dropped at a limit
    if (!revision_b) begin
      note("limit: revision A reads CONFIG.LIMIT as 0 and ignores writes to it");
      for (int limit = 1; limit < 16; limit += 5) begin
        reg_write_check(ADDR_CONFIG, {24'd0, 4'(limit), 4'h1});
        reg_read_check(ADDR_CONFIG, value);
      end
      enable_group(g_main, 8'h01);
      starve_port(0);
      wait_cycles(RECLAIM_LAG_CYCLES + 20);
      limit_probe(g_main, 1, LIMIT_NONE, "revision A, a packet into an empty group");
      limit_probe(g_main, 1, LIMIT_NONE, "revision A, a packet with one cell retained, which LIMIT 0 of revision B drops");
      limit_burst(g_main, 3, 3, "revision A, back to back with two cells retained");
      mac_hold[0] = 1'b0;
      settle();
      check_all_registers("after the revision A limit checks");
      return;
    end

    // reset value and every LIMIT value
    note("limit: CONFIG reads 000000F1 after reset, and LIMIT takes every value");
    reg_read_check(ADDR_CONFIG, value);
    if (value !== 32'h0000_00F1) begin
      fail($sformatf("CONFIG reads %08h after reset, expected 000000F1", value));
    end
    for (int limit = 0; limit < 16; limit++) begin
      data = rng.next();
      data[7:4] = 4'(limit);
      data[0] = 1'b1;
      reg_write_check(ADDR_CONFIG, data);
      reg_read_check(ADDR_CONFIG, value);
      if (value !== {24'd0, 4'(limit), 4'h1}) begin
        fail($sformatf("CONFIG reads %08h after a write of %08h", value, data));
      end
    end
    note("limit: ENABLE 0 keeps LIMIT, and LIMIT survives ENABLE");
    reg_write_check(ADDR_CONFIG, 32'h0000_0090);
    expect_ready_low = 1'b1;
    reg_read_check(ADDR_CONFIG, value);
    write_config(1'b1);
    reg_read_check(ADDR_CONFIG, value);
    if (value !== 32'h0000_0091) begin
      fail($sformatf("CONFIG reads %08h after ENABLE was set again, expected 00000091", value));
    end

    // groups on ports 0 to 3, each port held without credits, so that no cell is freed
    enable_group(g_main, 8'h01);
    enable_group(g_second, 8'h02);
    enable_group(g_third, 8'h04);
    enable_group(g_fourth, 8'h08);
    for (int p = 0; p < 4; p++) begin
      starve_port(p);
    end
    wait_cycles(RECLAIM_LAG_CYCLES + 20);

    // boundary at LIMIT 0, also with packets back to back
    write_limit(0);
    limit_probe(g_fourth, 1, LIMIT_ACCEPTED, "LIMIT 0 with nothing retained");
    limit_probe(g_fourth, 1, LIMIT_DROPPED, "LIMIT 0 with one cell retained");
    limit_burst(g_third, 2, 2, "LIMIT 0, an empty group, the second packet right behind the first, which is not counted yet", 1);

    // boundary at 128 cells
    write_limit(1);
    send_cells(8'h01, LIMIT_UNIT - int'(model.retained(g_main)));
    limit_probe(g_main, 1, LIMIT_ACCEPTED, "exactly LIMIT x 128 retained");
    limit_probe(g_main, 5, LIMIT_DROPPED, "a five-cell packet one cell over the limit, dropped whole and counted once");
    limit_probe(g_main, 1, LIMIT_DROPPED, "one cell over the limit after a drop");

    // Back to back from 127 cells, each first cell leaves out the three cells ahead of it, so
    // packets are taken up to 131 cells and dropped from 132 on.
    send_cells(8'h08, LIMIT_UNIT - 1 - int'(model.retained(g_fourth)));
    limit_burst(g_fourth, 8, 5, "LIMIT 1, eight packets back to back from 127 cells retained", 3);

    // limit drops between unmatched and zero-bitmap drops, each counted once
    note("limit: limit drops, unmatched and zero-bitmap packets back to back");
    wait_ingress_empty();
    wait_cycles(40);
    drops_before = model.drop_count;
    for (int n = 0; n < 4; n++) begin
      send_packet(8'h01, 1 + n % 2);
      send_packet((n % 2 == 0) ? unused_bitmap() : 8'h00, 1 + n % 3);
    end
    wait_ingress_empty();
    wait_cycles(40);
    if (model.drop_count - drops_before != 8) begin
      fail($sformatf("limit: the model counted %0d of eight packets dropped back to back", model.drop_count - drops_before));
    end
    reg_read_check(ADDR_DROP_COUNT, value);

    // packet in progress across the limit
    send_cells(8'h02, 100);
    limit_probe(g_second, 40, LIMIT_ACCEPTED, "a 40-cell packet that starts below the limit");
    limit_probe(g_second, 1, LIMIT_DROPPED, "after the 40-cell packet crossed the limit");

    // LIMIT lowered in mid-packet
    note("limit: LIMIT lowered to 0 in the middle of a packet");
    wait_ingress_empty();
    wait_cycles(40);
    packet_id++;
    mid_id = packet_id;
    for (int k = 0; k < 3; k++) begin
      queue_cell(8'h04, mid_id, k, k == 0, 1'b0, 1'b0);
    end
    wait_ingress_empty();
    wait_cycles(20);
    if (model.last_outcome != LIMIT_ACCEPTED) begin
      fail($sformatf("limit: the model decided %s for the first cell of a group below the limit", model.last_outcome.name()));
    end
    write_limit(0);
    for (int k = 3; k < 6; k++) begin
      queue_cell(8'h04, mid_id, k, 1'b0, k == 5, 1'b0);
    end
    wait_ingress_empty();
    wait_cycles(40);
    reg_read_check(retained_address(g_third), value);
    limit_probe(g_third, 1, LIMIT_DROPPED, "LIMIT 0 after the packet in progress finished");

    // edges of the three cells not yet counted: the oldest with no idle cycle and with one, the
    // newest with two idle cycles and with three
    write_limit(2);
    limit_window(g_second, 256, 3, 0, LIMIT_ACCEPTED, "LIMIT 2, three cells from 256 cells, the first cell right behind");
    limit_window(g_third, 256, 3, 1, LIMIT_DROPPED, "LIMIT 2, three cells from 256 cells, one idle cycle before the first cell");
    limit_window(g_fourth, 254, 3, 2, LIMIT_ACCEPTED, "LIMIT 2, three cells from 254 cells, two idle cycles before the first cell");
    limit_window(g_main, 254, 3, 3, LIMIT_DROPPED, "LIMIT 2, three cells from 254 cells, three idle cycles before the first cell");

    // boundary at 768 cells
    write_limit(6);
    send_cells(8'h01, 6 * LIMIT_UNIT - int'(model.retained(g_main)));
    limit_probe(g_main, 1, LIMIT_ACCEPTED, "exactly 768 cells retained");
    limit_probe(g_main, 1, LIMIT_DROPPED, "769 cells retained");
    check_all_registers("with four groups held at their limits");

    // drain, then take packets again
    note("limit: ports 0 to 3 get their credits and drain");
    for (int p = 0; p < 4; p++) begin
      mac_hold[p] = 1'b0;
    end
    settle();
    check_drained_group(g_main, model.free_total(), "limit, drained");
    limit_probe(g_main, 3, LIMIT_ACCEPTED, "after the port drained", 1'b0);
    write_limit(0);
    settle();
    limit_probe(g_main, 1, LIMIT_ACCEPTED, "LIMIT 0 after the port drained", 1'b0);
    settle();
    check_all_registers("after the drain");

    // boundary at the reset value
    write_limit(LIMIT_RESET);
    starve_port(0);
    wait_cycles(RECLAIM_LAG_CYCLES + 20);
    note("limit: fill group 0x01 to 1,920 cells");
    send_cells(8'h01, LIMIT_RESET * LIMIT_UNIT - int'(model.retained(g_main)));
    limit_probe(g_main, 1, LIMIT_ACCEPTED, "exactly 1,920 cells retained");
    limit_probe(g_main, 1, LIMIT_DROPPED, "1,921 cells retained");
    limit_probe(g_main, 8, LIMIT_DROPPED, "an eight-cell packet at 1,921 cells retained");

    // a packet over the limit is dropped without waiting for a free cell
    starve_port(1);
    wait_cycles(RECLAIM_LAG_CYCLES + 20);
    note($sformatf("limit: group 0x02 takes the last %0d free cells", model.free_total()));
    send_cells(8'h02, model.free_total());
    wait_ingress_empty();
    wait_cycles(40);
    reg_read(ADDR_STATUS, value);
    if (value[0] !== 1'b0) begin
      fail("limit: STATUS.FREE_READY is 1 with every free cell taken");
    end
    limit_probe(g_main, 8, LIMIT_DROPPED, "an eight-cell packet over the limit while no free cell is ready");
    check_all_registers("with 1,921 cells in one group and no free cell");

    // A first cell below the limit matches and waits for a free cell, with two cells of its packet
    // behind it. LIMIT 0 written meanwhile must not drop it.
    note("limit: LIMIT lowered to 0 while a first cell of group 0x02 waits for a free cell");
    send_packet(8'h02, 3);
    wait_ingress_empty();
    wait_cycles(40);
    if (model.last_outcome != LIMIT_ACCEPTED) begin
      fail($sformatf("limit: the model decided %s for a first cell below the limit", model.last_outcome.name()));
    end
    waiting_retained = model.retained(g_second) - 3;
    reg_read(retained_address(g_second), value);
    if (value != waiting_retained) begin
      fail($sformatf("limit: RETAINED[%0d] is %0d before LIMIT is lowered, expected %0d with the packet waiting for a free cell", g_second, value, waiting_retained));
    end
    write_limit(0);
    wait_cycles(40);
    reg_read(retained_address(g_second), value);
    if (value != waiting_retained) begin
      fail($sformatf("limit: RETAINED[%0d] is %0d after LIMIT was lowered, expected %0d with the packet still waiting", g_second, value, waiting_retained));
    end
    note($sformatf("limit: group %0d retains %0d cells with its three-cell packet waiting, which must be written and sent once port 0 frees cells", g_second, value));
    note("limit: ports 0 and 1 drain");
    mac_hold[0] = 1'b0;
    mac_hold[1] = 1'b0;
    settle();
    check_all_registers("after the last drain");
  endtask

  // test: LIMIT raised inside a stream of first cells, revision B only
  task automatic test_limit_stream();
    int g;

    if (!revision_b) begin
      fail("limit_stream: the test needs +revision=b");
      return;
    end
    shuffle_groups();
    g = group_order[0];
    enable_group(g, 8'h04);
    limit_raised_in_stream(g);
  endtask

  // Raise LIMIT while one-cell packets of a group over the old limit arrive back to back. The
  // ports cannot see the commit cycle, so each cell is held back from the model until the drop
  // count shows where the new LIMIT took over. Only a single switch from drops to accepted cells
  // passes the egress check, and the watch inside the slice judges the exact cycle.
  task automatic limit_raised_in_stream(int g);
    int stream_cells = 240;
    logic [31:0] value;
    int unsigned drops_before;
    int unsigned retained_before;
    int unsigned dropped;
    int unsigned taken;
    int raised;

    // hold port 2 and leave at least one cell in the group at LIMIT 0
    note("limit: LIMIT raised from 0 while one-cell packets of group 0x04 arrive back to back");
    write_limit(LIMIT_RESET);
    starve_port(2);
    wait_cycles(RECLAIM_LAG_CYCLES + 20);
    if (model.retained(g) == 0) begin
      send_packet(8'h04, 1);
      wait_ingress_empty();
      wait_cycles(40);
    end
    wait_steady();
    write_limit(0);
    reg_read(retained_address(g), value);
    retained_before = value;
    reg_read(ADDR_DROP_COUNT, value);
    drops_before = value;
    raised = (int'(retained_before) + stream_cells + LIMIT_UNIT - 1) / LIMIT_UNIT;

    // start the stream, then write the new LIMIT in its middle
    for (int n = 0; n < stream_cells; n++) begin
      packet_id++;
      queue_cell(8'h04, packet_id, 0, 1'b1, 1'b1, 1'b1);
    end
    wait_cycles(16);
    reg_write_check(ADDR_CONFIG, {24'd0, 4'(raised), 3'd0, model.ingress_enable});
    wait_ingress_empty();
    wait_cycles(40);

    // find the switch from the drop count and the retained length
    reg_read(ADDR_DROP_COUNT, value);
    dropped = value - drops_before;
    reg_read(retained_address(g), value);
    taken = value - retained_before;
    if (deferred.size() != stream_cells || dropped + taken != stream_cells || dropped == 0 || taken == 0) begin
      fail($sformatf("limit: %0d of %0d cells taken, %0d dropped and %0d written around the raise of LIMIT to %0d, expected a switch inside the stream", deferred.size(), stream_cells, dropped, taken, raised));
    end
    note($sformatf("limit: LIMIT raised to %0d inside the stream, the first %0d packets dropped and the last %0d taken", raised, dropped, taken));

    // hand the held cells to the model, drops first
    foreach (deferred[k]) begin
      if (!model.accept(deferred[k].item, deferred[k].bitmap, deferred[k].id, k < int'(dropped) ? -1 : g)) begin
        fail(model.message);
      end
    end
    deferred.delete();
    mac_hold[2] = 1'b0;
    settle();
    check_all_registers("after LIMIT was raised inside a stream");
  endtask

  // Give a held port one credit and time its cell, from the edge that samples the credit to the
  // edge that loads the port's output register.
  task automatic probe_read(int p, output int latency);
    longint unsigned start;
    probe_latency = -1;
    probe_port = p;
    probe_armed = 1'b1;
    mac_grant[p]++;
    start = cycle;
    while (probe_latency < 0 && cycle - start < 200) begin
      @(posedge clk);
    end
    latency = probe_latency;
    probe_port = -1;
    probe_armed = 1'b0;
    if (latency < 0) begin
      fail($sformatf("port %0d sent no cell within 200 cycles of one credit", p));
    end else if (latency > CREDIT_TO_CELL) begin
      fail($sformatf("port %0d: cell %0d cycles after its credit, more than the %0d of a read without contention", p, latency, CREDIT_TO_CELL));
    end
  endtask

  // test: free counts below eight under multicast load, and reads without contention there
  task automatic test_lowfree();
    logic [31:0] value;
    logic [7:0] bitmaps[$];
    int g_probe;
    int latency;
    int slowest;
    int below[BANKS];
    int lowest[BANKS];
    int samples;
    bit sampling;
    longint unsigned stop;

    shuffle_groups();
    g_probe = group_order[0];
    enable_group(g_probe, 8'h01);
    bitmaps = '{8'h1E, 8'hE0, 8'h66, 8'h98};
    foreach (bitmaps[k]) begin
      enable_group(group_order[k + 1], bitmaps[k]);
    end

    // reads on port 0 with the buffer nearly empty
    note("low free: read latency on port 0 with the buffer nearly empty");
    starve_port(0);
    for (int n = 0; n < 24; n++) begin
      send_packet(8'h01, 1);
    end
    wait_ingress_empty();
    wait_cycles(60);
    slowest = 0;
    for (int n = 0; n < 4; n++) begin
      probe_read(0, latency);
      slowest = (latency > slowest) ? latency : slowest;
      wait_cycles(60);
    end
    note($sformatf("low free: credit to cell at most %0d cycles with the buffer nearly empty", slowest));

    // fill the rest of the buffer behind ports 1 to 7
    note("low free: multicast packets fill the buffer behind ports 1 to 7, which are held");
    for (int p = 1; p < PORTS; p++) begin
      mac_hold[p] = 1'b1;
    end
    ingress_idle_percent = 0;
    stop = cycle + 20000;
    while (ready_low_run < 200 && cycle < stop) begin
      if (ingress_queue.size() < 16) begin
        send_packet(bitmaps[rng.range(0, bitmaps.size() - 1)], rng.range(1, 8));
      end
      @(posedge clk);
    end
    ingress_allowed = 1'b0;
    wait_cycles(100);
    for (int b = 0; b < BANKS; b++) begin
      reg_read(ADDR_FREE_COUNT + 12'(b), value);
      if (value >= 32'd8) begin
        fail($sformatf("low free: FREE_COUNT[%0d] is %0d with the buffer filled, expected below eight", b, value));
      end
    end

    // reads on port 0 with every bank below eight free cells and nothing else moving
    note("low free: read latency on port 0 with every bank below eight free cells");
    for (int n = 0; n < 8; n++) begin
      probe_read(0, latency);
      if (latency > slowest) begin
        fail($sformatf("low free: credit to cell %0d cycles with free counts below eight, %0d with the buffer nearly empty", latency, slowest));
      end
      wait_cycles(80);
    end

    // multicast load at full ingress rate with the buffer full and every port moving
    note("low free: every port runs, the ingress offers multicast packets at full rate for 3000 cycles");
    ingress_allowed = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      set_mac(p, rng.range(40, 100), 1'b0);
    end
    for (int b = 0; b < BANKS; b++) begin
      below[b] = 0;
      lowest[b] = CELLS_PER_BANK;
    end
    samples = 0;
    sampling = 1'b1;
    stop = cycle + 3000;
    fork
      begin
        while (sampling) begin
          reg_read(ADDR_FREE_COUNT + 12'(samples % BANKS), value);
          if (value < 32'd8) begin
            below[samples % BANKS]++;
          end
          if (int'(value) < lowest[samples % BANKS]) begin
            lowest[samples % BANKS] = int'(value);
          end
          samples++;
        end
      end
    join_none
    while (cycle < stop) begin
      if (ingress_queue.size() < 16) begin
        send_packet(bitmaps[rng.range(0, bitmaps.size() - 1)], rng.range(1, 8));
      end
      @(posedge clk);
      if (cycle % 2000 == 0) begin
        note($sformatf("low free: %0d cells taken, %0d FREE_COUNT samples", accepted_cells, samples));
      end
    end
    sampling = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      note($sformatf("low free: bank %0d read below eight free cells in %0d samples, lowest %0d", b, below[b], lowest[b]));
      if (below[b] == 0) begin
        fail($sformatf("low free: FREE_COUNT[%0d] never read below eight under load", b));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      set_mac(p, 100, 1'b0);
    end
    settle();
    check_all_registers("after the low-free phase");
  endtask

  // test: the bank arbiters' order below and above eight free cells. The order itself is seen
  // only inside the banks; here the ports and FREE_COUNT show that the case was reached and
  // that every cell still arrives, with idle-bank reads within their latency.
  task automatic test_low_order();
    logic [31:0] value;
    logic [7:0] bitmaps[$];
    int g_hold;
    int hold_cells;
    int latency;
    int below[BANKS];
    int samples;
    bit sampling;
    longint unsigned stop;

    // Return each credit one cycle after its cell. With the longer delays no egress read met a
    // free-list refill in any bank at this test's seed, and the arbiter watch needs one.
    credit_delay_high = CREDIT_DELAY_LOW;

    // start again with every MAC empty, so that each port reads only when the test lets it
    note("low order: core reset with every MAC returning no credits");
    for (int p = 0; p < PORTS; p++) begin
      mac_cap[p] = 0;
    end
    core_reset(6);
    while (!core_active) begin
      @(posedge clk);
    end
    wait_cycles(20);
    shuffle_groups();
    g_hold = group_order[0];
    enable_group(g_hold, 8'h01);
    bitmaps = '{8'h0E, 8'h70, 8'h82, 8'h54, 8'hA8};
    foreach (bitmaps[k]) begin
      enable_group(group_order[k + 1], bitmaps[k]);
    end

    // fill most of the buffer behind port 0 and the rest behind ports 1 to 7
    hold_cells = fill_share(model.free_total() - 160);
    note($sformatf("low order: %0d cells behind port 0, then packets to ports 1 to 7 until the buffer is full", hold_cells));
    ingress_idle_percent = 0;
    send_cells(8'h01, hold_cells);
    stop = cycle + 8000;
    while (ready_low_run < 100 && cycle < stop) begin
      if (ingress_queue.size() < 16) begin
        send_packet(bitmaps[rng.range(0, bitmaps.size() - 1)], rng.range(1, 8));
      end
      @(posedge clk);
    end
    for (int b = 0; b < BANKS; b++) begin
      reg_read(ADDR_FREE_COUNT + 12'(b), value);
      if (value >= 32'd8) begin
        fail($sformatf("low order: FREE_COUNT[%0d] is %0d with the buffer full, expected below eight", b, value));
      end
    end

    // reads of an idle bank with every bank below eight free cells
    mac_hold[0] = 1'b1;
    grow_mac(0, MAX_CREDITS);
    for (int n = 0; n < 2; n++) begin
      probe_read(0, latency);
      note($sformatf("low order: credit to cell %0d cycles on port 0 with every bank below eight free cells", latency));
      wait_cycles(40);
    end

    // ports 1 to 7 read five overlapping groups while the ingress refills what they free
    note("low order: ports 1 to 7 read their groups while the ingress keeps the buffer full for 2000 cycles");
    for (int p = 1; p < PORTS; p++) begin
      set_mac(p, rng.range(40, 100), 1'b0);
      grow_mac(p, MAX_CREDITS);
    end
    for (int b = 0; b < BANKS; b++) begin
      below[b] = 0;
    end
    samples = 0;
    sampling = 1'b1;
    fork
      begin
        while (sampling) begin
          reg_read(ADDR_FREE_COUNT + 12'(samples % BANKS), value);
          if (value < 32'd8) begin
            below[samples % BANKS]++;
          end
          samples++;
        end
      end
    join_none
    stop = cycle + 2000;
    while (cycle < stop) begin
      if (ingress_queue.size() < 16) begin
        send_packet(bitmaps[rng.range(0, bitmaps.size() - 1)], rng.range(1, 8));
      end
      @(posedge clk);
    end
    sampling = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      note($sformatf("low order: bank %0d read below eight free cells in %0d samples", b, below[b]));
      if (below[b] == 0) begin
        fail($sformatf("low order: FREE_COUNT[%0d] never read below eight while the buffer was kept full", b));
      end
    end

    // the same reads with free cells to spare
    note("low order: ports 1 to 7 drain, then read their groups at a fifth of the ingress rate for 1200 cycles");
    wait_drained(8'h01, 40);
    for (int b = 0; b < BANKS; b++) begin
      reg_read(ADDR_FREE_COUNT + 12'(b), value);
      if (value < 32'd8) begin
        fail($sformatf("low order: FREE_COUNT[%0d] is %0d after ports 1 to 7 drained, expected eight or more", b, value));
      end
    end
    ingress_idle_percent = 80;
    stop = cycle + 1200;
    while (cycle < stop) begin
      if (ingress_queue.size() < 4) begin
        send_packet(bitmaps[rng.range(0, bitmaps.size() - 1)], rng.range(1, 8));
      end
      @(posedge clk);
    end

    // The buffer fills again at the full ingress rate while the ports read, so the free counts
    // fall through eight with returned cells on the free lists, and the banks refill from them.
    note("low order: the ingress offers cells at full rate until the buffer is full again");
    ingress_idle_percent = 0;
    stop = cycle + 3000;
    while (ready_low_run < 100 && cycle < stop) begin
      if (ingress_queue.size() < 16) begin
        send_packet(bitmaps[rng.range(0, bitmaps.size() - 1)], rng.range(1, 8));
      end
      @(posedge clk);
    end
    wait_drained(8'h01, 40);
    probe_read(0, latency);
    note($sformatf("low order: credit to cell %0d cycles on port 0 with free cells to spare", latency));
    wait_cycles(40);
    check_all_registers("after the low order test, with port 0 holding its cells");
  endtask

  // test: long random mix
  task automatic test_random();
    int groups[$];
    int count;
    int pick;
    int action;
    logic [7:0] bitmap;
    longint unsigned hold_until[PORTS];

    shuffle_groups();
    count = rng.range(6, 14);
    for (int k = 0; k < count; k++) begin
      groups.push_back(group_order[k]);
      enable_group(group_order[k], unused_bitmap());
    end
    for (int p = 0; p < PORTS; p++) begin
      set_mac(p, rng.range(20, 100), 1'b0);
      hold_until[p] = 0;
    end
    note($sformatf("random: %0d groups, 420 steps", count));
    for (int n = 0; n < 420; n++) begin
      action = rng.range(0, 99);
      if (action < 82) begin
        if (rng.chance(6)) begin
          bitmap = unused_bitmap();
        end else if (rng.chance(2)) begin
          bitmap = 8'h00;
        end else begin
          bitmap = model.bitmap[groups[rng.range(0, count - 1)]];
        end
        send_packet(bitmap, rng.chance(2) ? rng.range(40, 160) : random_length(35, 16));
      end else if (action < 90) begin
        pick = rng.range(0, PORTS - 1);
        hold_until[pick] = cycle + longint'(rng.range(50, 1200));
        mac_hold[pick] = 1'b1;
      end else if (action < 93) begin
        ingress_idle_percent = rng.range(0, 60);
      end else if (action < 95) begin
        pick = groups[rng.range(0, count - 1)];
        note($sformatf("random: toggle enable of group %0d", pick));
        wait_ingress_empty();
        wait_cycles(32);
        reg_write_check(group_address(pick), {23'd0, !model.enabled[pick], model.bitmap[pick]});
        wait_cycles(16);
      end else if (action < 96) begin
        pick = groups[rng.range(0, count - 1)];
        note($sformatf("random: new bitmap for group %0d", pick));
        for (int p = 0; p < PORTS; p++) begin
          mac_hold[p] = 1'b0;
        end
        settle();
        bitmap = unused_bitmap();
        reg_write_check(group_address(pick), {23'd0, 1'b0, model.bitmap[pick]});
        reg_write_check(group_address(pick), {23'd0, 1'b0, bitmap});
        reg_write_check(group_address(pick), {23'd0, 1'b1, bitmap});
        wait_cycles(16);
      end else if (action < 97) begin
        note("random: ingress disabled for 200 cycles");
        write_config(1'b0);
        wait_cycles(200);
        write_config(1'b1);
      end else begin
        pick = rng.range(0, 3);
        reg_write_check(pick == 0 ? ADDR_DIAG + 12'd1 : (pick == 1 ? ADDR_FREE_COUNT : 12'h0A0), rng.next());
      end
      wait_queue_below(48);
      for (int p = 0; p < PORTS; p++) begin
        if (mac_hold[p] && cycle >= hold_until[p]) begin
          mac_hold[p] = 1'b0;
        end
      end
      if (n % 100 == 99) begin
        note($sformatf("random: %0d steps, %0d cells taken, %0d packets dropped", n + 1, accepted_cells, model.drop_count));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      mac_hold[p] = 1'b0;
    end
    ingress_idle_percent = 0;
    settle();
    check_all_registers("after the random mix");
  endtask

  // test: every group index in the match, in the refusal of an equal bitmap and in each port's
  // pointer array. The bitmaps have even weight, so a bitmap with one bit flipped matches no group,
  // and the second round takes their complements, so each port is in every pair of groups once.
  task automatic test_groups();
    logic [31:0] value;
    logic [7:0] codes[$];
    logic [7:0] base[MAX_GROUPS];
    logic [7:0] round_bitmap[MAX_GROUPS];
    logic [7:0] near;
    int pick;
    int misses;
    int last;

    for (int code = 1; code < 255; code++) begin
      if ($countones(8'(code)) % 2 == 0) begin
        codes.push_back(8'(code));
      end
    end
    for (int g = 0; g < num_groups; g++) begin
      pick = rng.range(0, codes.size() - 1);
      base[g] = codes[pick];
      codes.delete(pick);
    end
    for (int p = 0; p < PORTS; p++) begin
      set_mac(p, rng.range(40, 100), 1'b0);
    end
    last = num_groups - 1;

    for (int round = 0; round < 2; round++) begin
      for (int g = 0; g < num_groups; g++) begin
        round_bitmap[g] = (round == 0) ? base[g] : ~base[g];
      end

      // enable each group, then ask for its bitmap on the next group, which must be refused
      note($sformatf("groups round %0d: enable all %0d groups, each bitmap refused on the next group", round, num_groups));
      for (int g = 0; g < num_groups; g++) begin
        enable_group(g, round_bitmap[g]);
        if (g < last) begin
          reg_write_check(group_address(g + 1), {23'd0, 1'b1, round_bitmap[g]});
        end
      end
      reg_write_check(group_address(0), {23'd0, 1'b0, round_bitmap[0]});
      reg_write_check(group_address(0), {23'd0, 1'b1, round_bitmap[last]});
      reg_write_check(group_address(0), {23'd0, 1'b1, round_bitmap[0]});
      for (int g = 0; g < num_groups; g++) begin
        if (model.enabled[g] !== 1'b1 || model.bitmap[g] !== round_bitmap[g]) begin
          fail($sformatf("groups round %0d: group %0d not enabled with bitmap %02h", round, g, round_bitmap[g]));
        end
      end

      // packets to every group, with a one-bit miss of each group's bitmap in between
      note($sformatf("groups round %0d: packets to every group and %0d one-bit misses", round, num_groups * 8));
      misses = 0;
      for (int n = 0; n < num_groups * 8; n++) begin
        pick = rng.range(0, last);
        send_packet(round_bitmap[pick], random_length(40, 4));
        near = round_bitmap[n / 8] ^ (8'h01 << (n % 8));
        send_packet(near, 1);
        misses++;
        wait_queue_below(32);
      end
      settle();
      reg_read_check(ADDR_DROP_COUNT, value);
      note($sformatf("groups round %0d: %0d misses dropped, DROP_COUNT %0d", round, misses, value));

      // disable every group; the next round rewrites the bitmaps
      for (int g = 0; g < num_groups; g++) begin
        reg_write_check(group_address(g), {23'd0, 1'b0, round_bitmap[g]});
      end
    end
    full_sweep = 1'b1;
    check_all_registers("after both rounds");
    full_sweep = 1'b0;

    // free-list reuse: bursts into held ports, then drains with the ingress idle, so that freed
    // cells go onto the free lists and the next burst writes beside the cells that it pops
    for (int g = 0; g < num_groups; g++) begin
      reg_write_check(group_address(g), {23'd0, 1'b1, round_bitmap[g]});
    end
    for (int burst = 0; burst < 6; burst++) begin
      note($sformatf("reuse burst %0d: 400 cells to every group with the ports held", burst));
      for (int p = 0; p < PORTS; p++) begin
        mac_hold[p] = rng.chance(70);
      end
      ingress_idle_percent = 0;
      for (int n = 0; n < 160; n++) begin
        send_packet(round_bitmap[rng.range(0, last)], rng.range(1, 4));
      end
      wait_ingress_empty();
      for (int p = 0; p < PORTS; p++) begin
        mac_hold[p] = 1'b0;
      end
      wait_drained('0, 20);
    end
    settle();
    check_all_registers("after the reuse bursts");
  endtask

  // Reset the core with every MAC held, so that no port holds a credit until the test grants one.
  task automatic reset_ports_held();
    for (int p = 0; p < PORTS; p++) begin
      mac_hold[p] = 1'b1;
      mac_grant[p] = 0;
    end
    core_reset(6);
    while (!core_active) begin
      @(posedge clk);
    end
    wait_cycles(20);
  endtask

  // Give each port of a set one credit at the same edge, and time each cell from the edge that
  // samples the credit to the edge that loads the output register.
  task automatic credit_ports(logic [PORTS-1:0] ports, output int latency[PORTS]);
    longint unsigned start;
    longint unsigned sent[PORTS];
    bit waiting;

    // set the credits between a rising edge and the falling edge that drives them
    @(posedge clk);
    #(clk_period_ns / 4.0);
    for (int p = 0; p < PORTS; p++) begin
      latency[p] = -1;
      sent[p] = port_cells[p];
      if (ports[p]) begin
        mac_grant[p]++;
      end
    end
    start = cycle + 1;

    // wait for every cell
    repeat (200) begin
      @(posedge clk);
      #(clk_period_ns / 4.0);
      waiting = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p] && latency[p] < 0 && port_cells[p] != sent[p]) begin
          latency[p] = int'(last_cell_cycle[p] - start);
        end
        if (ports[p] && latency[p] < 0) begin
          waiting = 1'b1;
        end
      end
      if (!waiting) begin
        break;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p] && latency[p] < 0) begin
        fail($sformatf("port %0d sent no cell within 200 cycles of one credit", p));
      end
    end
  endtask

  // test: egress grant order in a bank, seen at the ports. After a core reset the allocator
  // takes banks 0, 1, 2 and so on in turn, so each take below lands in a known bank.
  task automatic test_arbiter();
    logic [31:0] value;
    int g_fill;
    int g_six;
    int g_low_pair;
    int g_high_pair;
    int latency[PORTS];
    int expected;

    reset_ports_held();
    shuffle_groups();
    g_fill = group_order[0];
    g_six = group_order[1];
    g_low_pair = group_order[2];
    g_high_pair = group_order[3];

    // place the cells: takes 0 to 12 in banks 0 to 7, then 0 to 4
    note("arbiter: a cell of ports 1 and 2 in bank 6, and a cell of port 6 and one of ports 6 and 7 in bank 1");
    ingress_idle_percent = 0;
    enable_group(g_fill, 8'h01);
    enable_group(g_six, 8'h40);
    for (int n = 0; n < 4; n++) begin
      send_packet(8'h01, 1);
    end
    wait_ingress_empty();
    wait_cycles(8);
    enable_group(g_low_pair, 8'h06);
    send_packet(8'h01, 1);
    send_packet(8'h01, 1);
    wait_ingress_empty();
    wait_cycles(8);
    enable_group(g_high_pair, 8'hC0);
    send_packet(8'h40, 1);
    send_packet(8'hC0, 1);
    send_packet(8'h06, 1);
    wait_ingress_empty();
    wait_cycles(40);

    // confirm the banks: two takes from banks 0 to 4, one from banks 5 to 7
    for (int b = 0; b < BANKS; b++) begin
      reg_read(ADDR_FREE_COUNT + 12'(b), value);
      expected = CELLS_PER_BANK - ((b < 5) ? 2 : 1);
      if (value != 32'(expected)) begin
        fail($sformatf("arbiter: FREE_COUNT[%0d] is %0d, expected %0d from the allocator's bank rotation", b, value, expected));
      end
    end

    // bank 6: its first two reads since the reset meet, and engine 1 goes first after a reset
    credit_ports(8'h06, latency);
    note($sformatf("arbiter: bank 6, ports 1 and 2 together: cells after %0d and %0d cycles", latency[1], latency[2]));
    if (latency[1] != CREDIT_TO_CELL || latency[2] != CREDIT_TO_CELL + 1) begin
      fail($sformatf("arbiter: the first two reads that meet in bank 6 after a reset took %0d and %0d cycles for ports 1 and 2, expected %0d and %0d with engine 1 first", latency[1], latency[2], CREDIT_TO_CELL, CREDIT_TO_CELL + 1));
    end

    // bank 1: port 6 reads alone, so engine 7 is next after it when both meet
    credit_ports(8'h40, latency);
    note($sformatf("arbiter: bank 1, port 6 alone: cell after %0d cycles", latency[6]));
    if (latency[6] != CREDIT_TO_CELL) begin
      fail($sformatf("arbiter: a read without contention in bank 1 took %0d cycles, expected %0d", latency[6], CREDIT_TO_CELL));
    end
    credit_ports(8'hC0, latency);
    note($sformatf("arbiter: bank 1, ports 6 and 7 together after engine 6: port 7 after %0d cycles, port 6 after %0d", latency[7], latency[6]));
    if (latency[7] != CREDIT_TO_CELL || latency[6] != CREDIT_TO_CELL + 1) begin
      fail($sformatf("arbiter: after engine 6 was granted last in bank 1, ports 7 and 6 took %0d and %0d cycles, expected %0d and %0d in round-robin order", latency[7], latency[6], CREDIT_TO_CELL, CREDIT_TO_CELL + 1));
    end

    // release every port
    for (int p = 0; p < PORTS; p++) begin
      mac_hold[p] = 1'b0;
    end
    settle();
    check_all_registers("after the arbiter test");
  endtask

  // Wait for the memory fault that +link_fault_edge asks of every link memory model, at that
  // rising edge of the core clock, and fail if the test reaches this point too late.
  task automatic corrupt_link_memories();
    longint unsigned fault_edge;
    if (!$value$plusargs("link_fault_edge=%d", fault_edge)) begin
      fail("freelist: the run has no +link_fault_edge, so the link memories get no fault");
      return;
    end
    if (cycle >= fault_edge) begin
      fail($sformatf("freelist: reached the fault at cycle %0d, after edge %0d of +link_fault_edge", cycle, fault_edge));
      return;
    end
    note($sformatf("freelist: idle from cycle %0d until the link memory fault at edge %0d", cycle, fault_edge));
    wait (cycle >= fault_edge + 2);
  endtask

  // test: a free-list pop that reads a link entry with a parity error, in every bank. The fault
  // comes from the link memory model, at the edge that +link_fault_edge gives.
  task automatic test_freelist();
    logic [31:0] value;
    int fill;
    int total;
    int retained_sum;

    reset_ports_held();
    shuffle_groups();
    for (int p = 0; p < PORTS; p++) begin
      enable_group(group_order[p], 8'h01 << p);
    end

    // use up every never-used cell, then free them all onto the lists
    fill = model.free_total();
    note($sformatf("freelist: %0d one-cell packets to the eight ports, held without credits", fill));
    ingress_idle_percent = 0;
    for (int n = 0; n < fill; n++) begin
      send_packet(8'h01 << (n % PORTS), 1);
    end
    wait_ingress_empty();
    wait_cycles(40);
    read_free_sum(total);
    if (total != 0) begin
      fail($sformatf("freelist: FREE_COUNT adds up to %0d with the buffer full", total));
    end
    note("freelist: the ports send every cell, and the freed cells go onto the free lists");
    for (int p = 0; p < PORTS; p++) begin
      mac_grant[p] = model.cells_waiting(p);
    end
    wait_drained('0, 300);
    check_all_registers("after the buffer was freed");

    // A pop follows a free list's head entry, so every bank that pops finds the fault.
    note("freelist: flip the parity bit of every link entry, then take four cells of each bank");
    corrupt_link_memories();
    for (int n = 0; n < 4 * BANKS; n++) begin
      send_packet(8'h01 << (n % PORTS), 1);
    end
    wait_ingress_empty();
    wait_cycles(60);
    reg_read(ADDR_STATUS, value);
    note($sformatf("freelist: STATUS %08h", value));
    if (value[1] !== 1'b1 || value[15:8] !== 8'hFF) begin
      fail($sformatf("freelist: STATUS.PARITY_ERROR %b and BANK_PARITY %08b after a bad pop in every bank, expected 1 and 11111111", value[1], value[15:8]));
    end
    reg_read(ADDR_PARITY_COUNT, value);
    note($sformatf("freelist: PARITY_COUNT %0d", value));
    if (value < 32'd1 || value > 32'(BANKS)) begin
      fail($sformatf("freelist: PARITY_COUNT %0d after one bad pop in each of %0d banks", value, BANKS));
    end

    // Without its list a bank serves only cells that come back, so traffic goes on.
    note("freelist: traffic on the returned cells alone");
    for (int p = 0; p < PORTS; p++) begin
      mac_hold[p] = 1'b0;
    end
    for (int n = 0; n < 64; n++) begin
      send_packet(8'h01 << rng.range(0, PORTS - 1), rng.range(1, 3));
    end
    settle();

    // A freed cell now waits in reclaim while its bank's queue and hold are full, so only the
    // sum of free and retained cells is fixed.
    retained_sum = 0;
    for (int p = 0; p < PORTS; p++) begin
      reg_read(retained_address(group_order[p]), value);
      retained_sum += int'(value[11:0]);
    end
    read_free_sum(total);
    note($sformatf("freelist: after the traffic %0d cells free and %0d retained, all of them sent", total, retained_sum));
    if (total + retained_sum != TOTAL_CELLS - PORTS) begin
      fail($sformatf("freelist: FREE_COUNT adds up to %0d with %0d cells retained, expected %0d together", total, retained_sum, TOTAL_CELLS - PORTS));
    end
  endtask

  // Core edge at which a request that starts two mgmt_clk edges from now is first sampled
  // high. Call it just after a rising edge of mgmt_clk.
  function automatic longint unsigned request_edge_ahead();
    real start;
    real next_edge;
    start = $realtime + 2.0 * MGMT_PERIOD_NS;
    next_edge = 0.2 + real'(cycle) * clk_period_ns;
    return cycle + longint'($floor((start - next_edge) / clk_period_ns + 1.0e-6)) + 1;
  endfunction

  // Wait for the core edge before the given one, then let the held cells go on the bus, so
  // that the first of them moves at that edge.
  task automatic release_cells_at(longint unsigned edge_number);
    wait_for_edge(edge_number - 1);
    ingress_allowed = 1'b1;
  endtask

  // Wait until a quarter period after the given core edge. Sample the count away from the
  // edge, since the count moves at the edge itself.
  task automatic wait_for_edge(longint unsigned edge_number);
    #(clk_period_ns / 8.0);
    while (cycle < edge_number) begin
      @(posedge clk);
      #(clk_period_ns / 4.0);
    end
  endtask

  // Note the core edge that counts the rising edge of mgmt_clk at which the next request starts.
  task automatic watch_request_start(output longint unsigned edge_number);
    do begin
      @(posedge mgmt_clk);
    end while (reg_req !== 1'b1);
    #0.001;
    edge_number = cycle;
  endtask

  // Note the core edge at which the first deferred cell moves.
  task automatic watch_deferred_move(output longint unsigned edge_number);
    edge_number = 0;
    repeat (400) begin
      @(negedge clk);
      #(clk_period_ns / 8.0);
      if (deferred.size() > 0) begin
        edge_number = cycle;
        break;
      end
    end
  endtask

  // Give each port the credits for the cells that it still has to send, and wait until every
  // port has sent them. A port that sends nothing for 400 cycles leaves drained at 0.
  task automatic race_drain(output bit drained);
    longint unsigned since;
    for (int p = 0; p < PORTS; p++) begin
      mac_grant[p] += model.cells_waiting(p);
    end
    since = cycle;
    drained = 1'b0;
    while (cycle - since < 400) begin
      drained = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        if (!model.port_drained(p)) begin
          drained = 1'b0;
        end
      end
      if (drained) begin
        break;
      end
      if (last_progress_cycle > since) begin
        since = last_progress_cycle;
      end
      @(posedge clk);
    end
  endtask

  // Read every bank's free count once reclaim has caught up. Each bank is back at 256 less the
  // groups' next cells that it holds, so the sum is the model's, and no bank is off by more
  // than the number of groups holding a next cell.
  task automatic race_free_check(output string problem);
    logic [31:0] value;
    int counts[BANKS];
    int total;
    int holding;
    string text;
    problem = "";
    holding = 0;
    for (int g = 0; g < num_groups; g++) begin
      holding += int'(model.holds_cell[g]);
    end
    for (int attempt = 0; attempt < 3; attempt++) begin
      wait_cycles(40 + 100 * attempt);
      total = 0;
      text = "";
      for (int b = 0; b < BANKS; b++) begin
        reg_read(ADDR_FREE_COUNT + 12'(b), value);
        counts[b] = int'(value);
        total += counts[b];
        text = {text, $sformatf(" %0d", counts[b])};
      end
      problem = "";
      for (int b = 0; b < BANKS; b++) begin
        if (counts[b] > CELLS_PER_BANK || counts[b] < CELLS_PER_BANK - holding) begin
          problem = $sformatf("FREE_COUNT[%0d] is %0d with %0d groups holding a next cell", b, counts[b], holding);
        end
      end
      if (total != model.free_total()) begin
        problem = $sformatf("FREE_COUNT adds up to %0d, expected %0d (banks%s), so %0d cells are lost", total, model.free_total(), text, model.free_total() - total);
      end
      if (problem == "") begin
        return;
      end
    end
  endtask

  // End a trial: report it, and after a miss start again from a core reset with the ports held,
  // since the model cannot follow cells that the slice has lost.
  task automatic race_end(string outcome, string problem, ref int misses);
    if (problem == "" && bench_log::errors == race_errors) begin
      note($sformatf("group_race: %s: %s", race_label, outcome));
      return;
    end
    misses++;
    if (problem == "") begin
      note($sformatf("group_race: %s: %s, after the mismatch above", race_label, outcome));
    end else begin
      fail($sformatf("group_race: %s: %s, but %s", race_label, outcome, problem));
    end
    note("group_race: core reset after the miss, ports held");
    reset_ports_held();
    deferred.delete();
  endtask

  // One group write against one packet of the same group. The packet is deferred, so the model
  // learns its group only from DROP_COUNT once the write is done, and the ports hold no credit
  // until then. It must be sent whole to the members it matched or dropped and counted.
  task automatic race_trial(int g, logic [7:0] bitmap, bit disable_write, int held_cells, int length, int offset, ref int misses, ref int sent, ref int dropped);
    logic [31:0] value;
    logic [31:0] data;
    longint unsigned planned;
    longint unsigned request_cycle;
    longint unsigned cell_cycle;
    int decided;
    bit drained;
    string outcome;
    string problem;

    // enable the group, and fill it while its ports hold no credit
    if (!model.enabled[g]) begin
      enable_group(g, bitmap);
    end
    if (held_cells > 0) begin
      send_packet(bitmap, held_cells);
      wait_ingress_empty();
    end
    wait_cycles(20);

    // hold the racing packet back until its offset
    ingress_allowed = 1'b0;
    packet_id++;
    for (int k = 0; k < length; k++) begin
      queue_cell(bitmap, packet_id, k, k == 0, k == length - 1, 1'b1);
    end
    data = {23'd0, !disable_write, bitmap};
    race_label = $sformatf("%s of group %0d, %0d cells held, %0d-cell packet, offset %0d", choose_text(disable_write, "disable", "rewrite"), g, held_cells, length, offset);
    race_errors = bench_log::errors;

    // start the write and the packet
    @(posedge mgmt_clk);
    planned = request_edge_ahead();
    fork
      begin
        @(posedge mgmt_clk);
        reg_write_check(group_address(g), data);
      end
      release_cells_at(planned + longint'(offset));
      watch_request_start(request_cycle);
      watch_deferred_move(cell_cycle);
    join
    wait_ingress_empty();
    wait_cycles(30);
    race_label = $sformatf("%s, k %0d (request at edge %0d, first cell at edge %0d)", race_label, longint'(cell_cycle) - longint'(request_cycle), request_cycle, cell_cycle);

    // decide the packet from DROP_COUNT
    problem = "";
    reg_read(ADDR_DROP_COUNT, value);
    decided = -1;
    if (value == model.drop_count) begin
      decided = g;
      outcome = $sformatf("matched, sent to ports %08b", bitmap);
      sent++;
    end else if (value == model.drop_count + 1) begin
      outcome = "dropped and counted";
      dropped++;
    end else begin
      outcome = $sformatf("DROP_COUNT %0d", value);
      problem = $sformatf("DROP_COUNT is %0d, expected %0d or %0d", value, model.drop_count, model.drop_count + 1);
    end
    foreach (deferred[k]) begin
      if (!model.accept(deferred[k].item, deferred[k].bitmap, deferred[k].id, decided)) begin
        fail(model.message);
      end
    end
    deferred.delete();

    // every cell sent, and every cell freed
    if (problem == "") begin
      race_drain(drained);
      if (!drained) begin
        problem = $sformatf("not sent: %s", pending_text('0));
      end
    end
    if (problem == "") begin
      race_free_check(problem);
    end
    race_end(outcome, problem, misses);
  endtask

  // A group write against the free of the group's last cell. The slower member gets its last
  // credit at the offset, and a packet sent after the write shows where the ports' pointers are.
  task automatic reclaim_trial(int g, logic [7:0] bitmap, bit disable_write, int offset, ref int misses);
    logic [31:0] data;
    longint unsigned planned;
    longint unsigned request_cycle;
    int slow_port;
    bit drained;
    string problem;

    if (!model.enabled[g]) begin
      enable_group(g, bitmap);
    end
    send_packet(bitmap, 3);
    wait_ingress_empty();

    // hold back the last credit of the highest member
    slow_port = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (bitmap[p]) begin
        slow_port = p;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (bitmap[p]) begin
        mac_grant[p] += (p == slow_port) ? 2 : 3;
      end
    end
    wait_cycles(80);
    data = {23'd0, !disable_write, bitmap};
    race_label = $sformatf("%s of group %0d against its last free, credit offset %0d", choose_text(disable_write, "disable", "rewrite"), g, offset);
    race_errors = bench_log::errors;

    // start the write and return the last credit
    @(posedge mgmt_clk);
    planned = request_edge_ahead();
    fork
      begin
        @(posedge mgmt_clk);
        reg_write_check(group_address(g), data);
      end
      begin
        wait_for_edge(planned + longint'(offset) - 1);
        mac_grant[slow_port]++;
      end
      watch_request_start(request_cycle);
    join
    race_label = $sformatf("%s, k %0d (request at edge %0d, credit sampled at edge %0d)", race_label, longint'(planned) + longint'(offset) - longint'(request_cycle), request_cycle, planned + longint'(offset));

    // a packet after the write, then every cell sent and freed
    wait_cycles(40);
    send_packet(bitmap, 2);
    wait_ingress_empty();
    wait_cycles(20);
    problem = "";
    race_drain(drained);
    if (!drained) begin
      problem = $sformatf("not sent: %s", pending_text('0));
    end
    if (problem == "") begin
      race_free_check(problem);
    end
    race_end(choose_text(disable_write, "the group's packet sent, the next one dropped", "both packets sent"), problem, misses);
  endtask

  // A slice disable against a packet on the bus, then the enable that lets its rest in.
  task automatic config_trial(int g, logic [7:0] bitmap, int length, int offset, ref int misses);
    longint unsigned planned;
    longint unsigned request_cycle;
    longint unsigned taken;
    bit drained;
    string problem;

    if (!model.enabled[g]) begin
      enable_group(g, bitmap);
    end
    wait_cycles(20);
    ingress_allowed = 1'b0;
    send_packet(bitmap, length);
    race_label = $sformatf("CONFIG.ENABLE 0 then 1 against a %0d-cell packet of group %0d, offset %0d", length, g, offset);
    race_errors = bench_log::errors;

    // disable against the packet
    @(posedge mgmt_clk);
    planned = request_edge_ahead();
    taken = accepted_cells;
    fork
      begin
        @(posedge mgmt_clk);
        write_config(1'b0);
      end
      release_cells_at(planned + longint'(offset));
      watch_request_start(request_cycle);
    join
    wait_cycles(40);
    race_label = $sformatf("%s (request at edge %0d, %0d cells in before the enable)", race_label, request_cycle, accepted_cells - taken);
    write_config(1'b1);
    wait_ingress_empty();
    wait_cycles(20);

    problem = "";
    race_drain(drained);
    if (!drained) begin
      problem = $sformatf("not sent: %s", pending_text('0));
    end
    if (problem == "") begin
      race_free_check(problem);
    end
    race_end("packet sent", problem, misses);
  endtask

  // test: group writes and slice enables against first cells, last frees and packets
  task automatic test_group_race();
    int g;
    int g_mirror;
    int index_mask;
    int misses;
    int sent;
    int dropped;
    logic [7:0] bitmap;
    int lengths[2] = '{1, 4};
    int mismatch_limit;

    // let a sweep go on past the usual few mismatches when asked
    if ($value$plusargs("mismatch_limit=%d", mismatch_limit)) begin
      bench_log::limit = mismatch_limit;
    end
    reset_ports_held();
    shuffle_groups();

    // pick a group whose index with every bit inverted is a group too
    index_mask = (1 << $clog2(num_groups)) - 1;
    g = group_order[0];
    foreach (group_order[k]) begin
      if ((group_order[k] ^ index_mask) < num_groups) begin
        g = group_order[k];
        break;
      end
    end
    g_mirror = g ^ index_mask;
    bitmap = 8'h22;
    misses = 0;
    sent = 0;
    dropped = 0;
    ingress_idle_percent = 0;

    // a write against the group's first cell, the group empty
    for (int kind = 0; kind < 2; kind++) begin
      foreach (lengths[n]) begin
        note($sformatf("group_race: %s against a %0d-cell packet, group %0d empty, offsets -1 to 7", choose_text(kind == 0, "disable", "rewrite"), lengths[n], g));
        for (int offset = -1; offset <= 7; offset++) begin
          race_trial(g, bitmap, kind == 0, 0, lengths[n], offset, misses, sent, dropped);
        end
      end
    end

    // Repeat the first cell cases near the commit cycle on the group with every index bit
    // inverted, while every other group is empty. A setup that tests the wrong group's NON_EMPTY
    // then reads 0 for one of the two groups, whichever index bit it gets wrong, and loses the packet.
    for (int kind = 0; kind < 2; kind++) begin
      foreach (lengths[n]) begin
        note($sformatf("group_race: %s against a %0d-cell packet, group %0d empty like every other group, offsets 2 to 4", choose_text(kind == 0, "disable", "rewrite"), lengths[n], g_mirror));
        for (int offset = 2; offset <= 4; offset++) begin
          race_trial(g_mirror, 8'h44, kind == 0, 0, lengths[n], offset, misses, sent, dropped);
        end
      end
    end

    // disable the mirror group for the remaining trials
    reg_write_check(group_address(g_mirror), {23'd0, 1'b0, 8'h44});

    // the same with cells held in the group, near the commit cycle
    for (int kind = 0; kind < 2; kind++) begin
      note($sformatf("group_race: %s against a 1-cell packet, group %0d holding 2 cells, offsets 1 to 6", choose_text(kind == 0, "disable", "rewrite"), g));
      for (int offset = 1; offset <= 6; offset++) begin
        race_trial(g, bitmap, kind == 0, 2, 1, offset, misses, sent, dropped);
      end
    end
    note($sformatf("group_race: first cell sweeps done, %0d packets sent, %0d dropped, %0d misses", sent, dropped, misses));

    // a write against the free of the group's last cell
    for (int kind = 0; kind < 2; kind++) begin
      note($sformatf("group_race: %s against the last free, credit offsets -8 to -3", choose_text(kind == 0, "disable", "rewrite")));
      for (int offset = -8; offset <= -3; offset++) begin
        reclaim_trial(g, bitmap, kind == 0, offset, misses);
      end
    end

    // a slice disable inside a packet
    note("group_race: CONFIG.ENABLE 0 and 1 against a 12-cell packet, offsets -5 to 7 in steps of 2");
    for (int offset = -5; offset <= 7; offset += 2) begin
      config_trial(g, bitmap, 12, offset, misses);
    end

    race_label = "";
    note($sformatf("group_race: done, %0d misses", misses));
    for (int p = 0; p < PORTS; p++) begin
      mac_hold[p] = 1'b0;
    end
    settle();
    check_all_registers("after the group races");
  endtask

  // Split a comma-separated list of tests.
  function automatic void split_tests(string text);
    int start;
    start = 0;
    for (int k = 0; k <= text.len(); k++) begin
      if (k == text.len() || text[k] == ",") begin
        test_list.push_back(text.substr(start, k - 1));
        start = k + 1;
      end
    end
  endfunction

  // Start the next test of a list from a core reset, with the MAC models and the bench's
  // own state as they are at power-up.
  task automatic next_test_reset(string name);
    note($sformatf("core reset before test %s", name));
    for (int p = 0; p < PORTS; p++) begin
      mac_hold[p] = 1'b0;
      mac_percent[p] = 100;
      mac_grant[p] = 0;
      mac_cap[p] = (name == "exhaust" && p == 0) ? 0 : MAX_CREDITS;
      stray_credit[p] = 4'b0000;
    end
    for (int g = 0; g < MAX_GROUPS; g++) begin
      group_touched[g] = 1'b0;
    end
    full_sweep = 1'b0;
    ingress_idle_percent = 0;
    ingress_allowed = 1'b1;
    traffic_stop = 1'b0;
    credit_delay_high = CREDIT_DELAY_HIGH;
    core_reset(6);
    while (!core_active) begin
      @(posedge clk);
    end
    wait_cycles(20);
  endtask

  // Each test runs in its own process, which keeps every process small.
  initial begin : run_workload
    forever begin
      while (!start_test) begin
        @(posedge clk);
      end
      if (current_test == "workload") begin
        test_workload();
        test_done = 1'b1;
      end
      while (start_test) begin
        @(posedge clk);
      end
    end
  end

  initial begin : run_sustained
    forever begin
      while (!start_test) begin
        @(posedge clk);
      end
      if (current_test == "sustained") begin
        test_sustained();
        test_done = 1'b1;
      end
      while (start_test) begin
        @(posedge clk);
      end
    end
  end

  initial begin : run_rounds
    forever begin
      while (!start_test) begin
        @(posedge clk);
      end
      if (current_test == "rounds") begin
        test_rounds();
        test_done = 1'b1;
      end
      while (start_test) begin
        @(posedge clk);
      end
    end
  end

  initial begin : run_unicast
    forever begin
      while (!start_test) begin
        @(posedge clk);
      end
      if (current_test == "unicast") begin
        test_unicast();
        test_done = 1'b1;
      end
      while (start_test) begin
        @(posedge clk);
      end
    end
  end

  initial begin : run_multicast
    forever begin
      while (!start_test) begin
        @(posedge clk);
      end
      if (current_test == "multicast") begin
        test_multicast();
        test_done = 1'b1;
      end
      while (start_test) begin
        @(posedge clk);
      end
    end
  end

  initial begin : run_drain
    forever begin
      while (!start_test) begin
        @(posedge clk);
      end
      if (current_test == "drain") begin
        test_drain();
        test_done = 1'b1;
      end
      while (start_test) begin
        @(posedge clk);
      end
    end
  end

  initial begin : run_registers
    forever begin
      while (!start_test) begin
        @(posedge clk);
      end
      if (current_test == "registers") begin
        test_registers();
        test_done = 1'b1;
      end
      while (start_test) begin
        @(posedge clk);
      end
    end
  end

  initial begin : run_core_reset
    forever begin
      while (!start_test) begin
        @(posedge clk);
      end
      if (current_test == "core_reset") begin
        test_core_reset();
        test_done = 1'b1;
      end
      while (start_test) begin
        @(posedge clk);
      end
    end
  end

  initial begin : run_mgmt_reset
    forever begin
      while (!start_test) begin
        @(posedge clk);
      end
      if (current_test == "mgmt_reset") begin
        test_mgmt_reset();
        test_done = 1'b1;
      end
      while (start_test) begin
        @(posedge clk);
      end
    end
  end

  initial begin : run_parity
    forever begin
      while (!start_test) begin
        @(posedge clk);
      end
      if (current_test == "parity") begin
        test_parity();
        test_done = 1'b1;
      end
      if (current_test == "parity_successor") begin
        test_parity_successor();
        test_done = 1'b1;
      end
      if (current_test == "parity_heads") begin
        test_parity_heads();
        test_done = 1'b1;
      end
      while (start_test) begin
        @(posedge clk);
      end
    end
  end

  initial begin : run_exhaust
    forever begin
      while (!start_test) begin
        @(posedge clk);
      end
      if (current_test == "exhaust") begin
        test_exhaust();
        test_done = 1'b1;
      end
      while (start_test) begin
        @(posedge clk);
      end
    end
  end

  initial begin : run_backtoback
    forever begin
      while (!start_test) begin
        @(posedge clk);
      end
      if (current_test == "backtoback") begin
        test_backtoback();
        test_done = 1'b1;
      end
      while (start_test) begin
        @(posedge clk);
      end
    end
  end

  initial begin : run_random
    forever begin
      while (!start_test) begin
        @(posedge clk);
      end
      if (current_test == "random") begin
        test_random();
        test_done = 1'b1;
      end
      while (start_test) begin
        @(posedge clk);
      end
    end
  end

  initial begin : run_groups
    forever begin
      while (!start_test) begin
        @(posedge clk);
      end
      if (current_test == "groups") begin
        test_groups();
        test_done = 1'b1;
      end
      while (start_test) begin
        @(posedge clk);
      end
    end
  end

  initial begin : run_limit
    forever begin
      while (!start_test) begin
        @(posedge clk);
      end
      if (current_test == "limit") begin
        test_limit();
        test_done = 1'b1;
      end
      while (start_test) begin
        @(posedge clk);
      end
    end
  end

  initial begin : run_limit_stream
    forever begin
      while (!start_test) begin
        @(posedge clk);
      end
      if (current_test == "limit_stream") begin
        test_limit_stream();
        test_done = 1'b1;
      end
      while (start_test) begin
        @(posedge clk);
      end
    end
  end

  initial begin : run_lowfree
    forever begin
      while (!start_test) begin
        @(posedge clk);
      end
      if (current_test == "lowfree") begin
        test_lowfree();
        test_done = 1'b1;
      end
      while (start_test) begin
        @(posedge clk);
      end
    end
  end
  initial begin : run_low_order
    forever begin
      while (!start_test) begin
        @(posedge clk);
      end
      if (current_test == "low_order") begin
        test_low_order();
        test_done = 1'b1;
      end
      while (start_test) begin
        @(posedge clk);
      end
    end
  end

  initial begin : run_arbiter
    forever begin
      while (!start_test) begin
        @(posedge clk);
      end
      if (current_test == "arbiter") begin
        test_arbiter();
        test_done = 1'b1;
      end
      while (start_test) begin
        @(posedge clk);
      end
    end
  end

  initial begin : run_group_race
    forever begin
      while (!start_test) begin
        @(posedge clk);
      end
      if (current_test == "group_race") begin
        test_group_race();
        test_done = 1'b1;
      end
      while (start_test) begin
        @(posedge clk);
      end
    end
  end

  initial begin : run_freelist
    forever begin
      while (!start_test) begin
        @(posedge clk);
      end
      if (current_test == "freelist") begin
        test_freelist();
        test_done = 1'b1;
      end
      while (start_test) begin
        @(posedge clk);
      end
    end
  end

  // run
  initial begin : run
    string revision_text;

    // clear the bench's arrays before the first clock edge
    for (int p = 0; p < PORTS; p++) begin
      slice_credits[p] = 0;
      mac_owed[p] = 0;
      mac_due[p].delete();
      mac_active[p] = 1'b0;
      mac_hold[p] = 1'b0;
      last_cell_cycle[p] = 0;
      port_cells[p] = 0;
    end
    for (int g = 0; g < MAX_GROUPS; g++) begin
      group_touched[g] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 7;
    end
    if ($value$plusargs("revision=%s", revision_text)) begin
      revision_b = revision_text == "b";
    end
    split_tests(test_name);
    rng = new(longint'(seed));

    // credit delays, from a stream of their own seeded from the same seed
    credit_rng = new(longint'(seed) + 64'd1_000_003);

    model = new(revision_b);
    num_groups = MIN_GROUPS;
    for (int p = 0; p < PORTS; p++) begin
      mac_cap[p] = MAX_CREDITS;
      mac_percent[p] = 100;
      mac_start_edge[p] = 4;
      mac_grant[p] = 0;
      stray_credit[p] = 4'b0000;
    end
    if (test_list[0] == "exhaust") begin
      mac_cap[0] = 0;
    end
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);
    if (revision_b) begin
      $display("revision B: CONFIG.LIMIT and the arbiter priority at low free counts");
    end

    // power-up reset of both domains, asserted with a falling edge before the first clock edge
    #0.05;
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    #(MGMT_PERIOD_NS * 6.0 + 0.26);
    mgmt_rst_n = 1'b1;
    mgmt_after_reset = 1'b1;
    repeat (24) @(posedge clk);
    #(clk_period_ns * 0.4);
    rst_n = 1'b1;
    while (!core_active) begin
      @(posedge clk);
    end
    repeat (6) @(posedge mgmt_clk);
    probe_groups();

    // each test of the list in turn, from a core reset after the first
    foreach (test_list[k]) begin
      if (!(test_list[k] inside {"workload", "sustained", "rounds", "unicast", "multicast", "drain", "registers", "core_reset", "mgmt_reset", "parity", "parity_successor", "parity_heads", "exhaust", "backtoback", "random", "groups", "limit", "limit_stream", "lowfree", "arbiter", "freelist", "low_order", "group_race"})) begin
        fail($sformatf("unknown test %s", test_list[k]));
        break;
      end
      if (k > 0) begin
        next_test_reset(test_list[k]);
      end
      current_test = test_list[k];
      test_done = 1'b0;
      start_test = 1'b1;
      while (!test_done) begin
        @(posedge clk);
      end
      if (k + 1 < test_list.size()) begin
        start_test = 1'b0;
        @(posedge clk);
      end
    end

    note($sformatf("done: %0d cells taken, %0d packets dropped, cells sent per port %0d %0d %0d %0d %0d %0d %0d %0d", accepted_cells, model.drop_count, port_cells[0], port_cells[1], port_cells[2], port_cells[3], port_cells[4], port_cells[5], port_cells[6], port_cells[7]));
    note($sformatf("round robin: a waiting group was passed over at most %0d times in a row", model.most_passed_over));
    if (bench_probe::bound_instances > 0) begin
      note($sformatf("bound checks: %0d instances, %0d queue reads within their three entries, %0d arbiter grants in round-robin order", bench_probe::bound_instances, bench_probe::index_reads, bench_probe::arbiter_grants));
    end
    $display("FIGURE cycles %0d", cycle);
    if (bench_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d mismatches)", bench_log::errors);
    end
    $finish;
  end

endmodule
