// Bank arbiter order watch
module mrb_arbiter_watch;

  import mrb_ref::*;

  localparam int LOW_FREE = 8;

  // Cycles per bank: those that belong to the link requests while an egress read waits, and
  // those in which an egress read met a link request at eight free cells or more.
  longint unsigned low_meets[BANKS];
  longint unsigned high_meets[BANKS];
  longint unsigned checked[BANKS];

  // the first by the kind of link request that waited (refill, fetch, return)
  longint unsigned low_kinds[BANKS][3];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [PORTS-1:0] egress_request;
    logic [PORTS-1:0] egress_grant;
    logic [PORTS-1:0] egress_open;
    logic             write_cycle;
    logic             refill_open;
    logic             fetch_open;
    logic             push_request;
    logic             link_request;
    logic             low;
    logic             link_first = 1'b0;
    logic             link_waited;
    logic [2:0]       waiting;
    logic [3:0]       link_grant;
    logic [3:0]       link_expected;
    string            text;

    initial begin
      low_meets[b] = 0;
      high_meets[b] = 0;
      checked[b] = 0;
      for (int k = 0; k < 3; k++) begin
        low_kinds[b][k] = 0;
      end
    end

    // Check at the falling edge, where this cycle's requests and grants are settled. A cycle
    // belongs to the link requests when one of them waited in the cycle before with the bank low.
    always @(negedge mrb_tb.clk) begin
      if (mrb_tb.dut.reset !== 1'b0) begin
        link_first = 1'b0;
        waiting = 3'b000;
      end
      if (mrb_tb.dut.reset === 1'b0 && mrb_tb.dut.reset_pending === 1'b0) begin
        egress_request = mrb_tb.dut.g_bank[b].u_bank.u_arbiter.egress_request;
        egress_grant = mrb_tb.dut.g_bank[b].u_bank.u_arbiter.egress_grant;
        write_cycle = mrb_tb.dut.g_bank[b].u_bank.u_arbiter.write_cycle;
        push_request = mrb_tb.dut.g_bank[b].u_bank.u_arbiter.push_request;
        refill_open = mrb_tb.dut.g_bank[b].u_bank.u_arbiter.refill_request
            && !(write_cycle && mrb_tb.dut.g_bank[b].u_bank.u_arbiter.refill_word == mrb_tb.dut.g_bank[b].u_bank.u_arbiter.write_word);
        fetch_open = mrb_tb.dut.g_bank[b].u_bank.u_arbiter.fetch_request
            && !(write_cycle && mrb_tb.dut.g_bank[b].u_bank.u_arbiter.fetch_word == mrb_tb.dut.g_bank[b].u_bank.u_arbiter.write_word);
        link_request = mrb_tb.dut.g_bank[b].u_bank.u_arbiter.refill_request
            || mrb_tb.dut.g_bank[b].u_bank.u_arbiter.fetch_request || push_request;
        link_grant = {mrb_tb.dut.g_bank[b].u_bank.u_arbiter.refill_grant, mrb_tb.dut.g_bank[b].u_bank.u_arbiter.fetch_grant,
                      mrb_tb.dut.g_bank[b].u_bank.u_arbiter.push_grant, 1'b0};
        low = mrb_tb.dut.free_count[b] < LOW_FREE;

        // count the cycles that the order decides
        checked[b]++;
        if (link_first && |egress_request && !write_cycle) begin
          low_meets[b]++;
          for (int k = 0; k < 3; k++) begin
            low_kinds[b][k] += longint'(waiting[k]);
          end
        end
        if (!low && |egress_request && !write_cycle && link_request) begin
          high_meets[b]++;
        end

        // expected grants: egress reads first, unless the cycle belongs to the link requests
        egress_open = (write_cycle || (mrb_tb.revision_b && link_first)) ? '0 : egress_request;
        link_expected = 4'b0000;
        if (egress_open == '0) begin
          link_expected[3] = refill_open;
          link_expected[2] = !refill_open && fetch_open;
          link_expected[1] = !refill_open && !fetch_open && push_request && !write_cycle;
        end
        text = "";
        if (egress_open != '0 && ($countones(egress_grant) != 1 || (egress_grant & ~egress_open) != '0)) begin
          text = $sformatf("egress grant %b for open reads %b", egress_grant, egress_open);
        end
        if (egress_open == '0 && egress_grant != '0) begin
          text = $sformatf("egress grant %b with reads held (requests %b, ingress write %b, cycle of the link requests %b)", egress_grant, egress_request, write_cycle, link_first);
        end
        if (link_grant != link_expected) begin
          text = {text, $sformatf(" refill, fetch and return grants %b, expected %b", link_grant[3:1], link_expected[3:1])};
        end
        if (text != "") begin
          bench_log::fail(mrb_tb.cycle, $sformatf("bank %0d arbiter with %0d free cells: %s", b, mrb_tb.dut.free_count[b], text));
        end

        // whether the next cycle belongs to the link requests
        link_waited = link_request && link_grant == 4'b0000;
        link_first = low && link_waited;
        waiting = {push_request, mrb_tb.dut.g_bank[b].u_bank.u_arbiter.fetch_request, mrb_tb.dut.g_bank[b].u_bank.u_arbiter.refill_request};
      end
    end
  end

  // Report the meetings, and fail a low order test that never met the case it is for.
  final begin
    bit directed;
    longint unsigned kinds[3];
    directed = 1'b0;
    kinds = '{0, 0, 0};
    foreach (mrb_tb.test_list[k]) begin
      if (mrb_tb.test_list[k] == "low_order") begin
        directed = 1'b1;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      $display("arbiter watch: bank %0d, %0d cycles checked, %0d cycles of the link requests with an egress read waiting (after a refill %0d, fetch %0d, return %0d waited), %0d with an egress read and a link request at eight free cells or more",
               b, checked[b], low_meets[b], low_kinds[b][0], low_kinds[b][1], low_kinds[b][2], high_meets[b]);
      if (directed && (low_meets[b] == 0 || high_meets[b] == 0)) begin
        bench_log::fail(mrb_tb.cycle, $sformatf("arbiter watch: bank %0d never met the case below or above eight free cells", b));
      end
      for (int k = 0; k < 3; k++) begin
        kinds[k] += low_kinds[b][k];
      end
    end
    if (directed && (kinds[0] == 0 || kinds[1] == 0 || kinds[2] == 0)) begin
      bench_log::fail(mrb_tb.cycle, $sformatf("arbiter watch: egress reads waited behind %0d refills, %0d fetches and %0d returns, and each kind must be met", kinds[0], kinds[1], kinds[2]));
    end
  end

endmodule

// The watch reaches inside the slice, which the sign-off's bench must not do, so this file is
// never listed in the design description. It is compiled on top of the bench for white-box runs.
bind mrb_tb mrb_arbiter_watch u_arbiter_watch ();
