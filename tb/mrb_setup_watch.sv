// Group write setup watch

module mrb_setup_watch #(
  parameter int NUM_GROUPS = 32
) (
  input logic                                  clk,
  input logic                                  reset,
  input logic                                  access_commit,
  input logic                                  group_accept,
  input logic [5:0]                            group_index,
  input logic                                  group_setup_valid,
  input logic [mrb_pkg::HEAD_ADDRESS_BITS-1:0] group_setup_index,
  input logic [NUM_GROUPS-1:0]                 group_nonempty,
  input logic                                  stage_valid,
  input logic                                  stage_sop,
  input logic                                  stage_drop,
  input logic [mrb_pkg::HEAD_ADDRESS_BITS-1:0] stage_group,
  input logic                                  fire,
  input logic                                  port_setup_valid,
  input logic [mrb_pkg::HEAD_ADDRESS_BITS-1:0] port_setup_group
);

  // counts for the summary
  longint unsigned commits = 0;
  longint unsigned first_cell_hits = 0;
  longint unsigned fired_hits = 0;
  longint unsigned waited_hits = 0;
  longint unsigned setup_hits = 0;
  longint unsigned free_hits = 0;
  longint unsigned alone_hits = 0;
  longint unsigned group_hits[NUM_GROUPS];
  longint unsigned setups_checked = 0;
  longint unsigned setups_dropped = 0;
  longint unsigned cycles_checked = 0;
  longint unsigned violations = 0;

  // the written group's NON_EMPTY in the cycle before the commit, and the commit waiting for its next cycle
  logic [NUM_GROUPS-1:0] nonempty_before = '0;
  bit                    commit_seen = 1'b0;
  int                    commit_group = 0;
  bit                    commit_nonempty = 1'b0;
  bit                    commit_before = 1'b0;

  // Commit setups and resets of the last two cycles, index k holding the value of k + 1 cycles
  // ago. The resets start high, so that no port setup is expected before the history fills.
  logic                                  setup_seen[2] = '{1'b0, 1'b0};
  logic [mrb_pkg::HEAD_ADDRESS_BITS-1:0] setup_group_seen[2] = '{'0, '0};
  logic                                  reset_seen[2] = '{1'b1, 1'b1};

  // Fail the run with the cycle's message.
  function automatic void violation(string text);
    violations++;
    mrb_ref::bench_log::fail(mrb_tb.cycle, $sformatf("setup watch: %s [%s]", text, mrb_tb.race_label));
  endfunction

  // Sample at the falling edge, where the cycle's values are settled. The first count is the
  // hazard of a write that is taken as one to an empty group while its first cell is in I2.
  always @(negedge clk) begin
    int group;
    int setup_group;
    bit expected;
    bit flag;

    // NON_EMPTY falling or rising across a commit, as a last cell is freed
    if (commit_seen && reset === 1'b0) begin
      if (commit_before !== commit_nonempty || commit_nonempty !== group_nonempty[commit_group]) begin
        free_hits++;
        $display("cycle %0d (%0t): setup watch: NON_EMPTY of group %0d reads %0b, %0b, %0b around its write's commit [%s]",
                 mrb_tb.cycle, $realtime, commit_group, commit_before, commit_nonempty, group_nonempty[commit_group], mrb_tb.race_label);
      end
    end
    commit_seen = 1'b0;

    if (reset === 1'b0 && access_commit === 1'b1 && group_accept === 1'b1) begin
      group = int'(group_index);
      commits++;
      commit_seen = 1'b1;
      commit_group = group;
      commit_nonempty = group_nonempty[group];
      commit_before = nonempty_before[group];
      if (stage_valid === 1'b1 && stage_sop === 1'b1 && stage_drop === 1'b0 && int'(stage_group) == group && group_nonempty[group] === 1'b0) begin
        first_cell_hits++;
        if (fire === 1'b1) begin
          fired_hits++;
        end else begin
          waited_hits++;
        end
        if (group_setup_valid === 1'b1) begin
          setup_hits++;
        end

        // count it for its group only while every other group reads empty
        if (group_nonempty === '0) begin
          alone_hits++;
          group_hits[group]++;
        end
        $display("cycle %0d (%0t): setup watch: write to group %0d commits with its first cell in I2 and NON_EMPTY 0, the cell %s, setup %0b, other groups non-empty %0d [%s]",
                 mrb_tb.cycle, $realtime, group, fire === 1'b1 ? "fires in this cycle" : "waits in I2", group_setup_valid,
                 $countones(group_nonempty), mrb_tb.race_label);
      end
    end

    // Expect the port setup exactly from the commit's setup of two cycles ago and the flag of its
    // group one cycle ago. A reset in either cycle clears the setup registers.
    if (reset === 1'b0) begin
      cycles_checked++;
      expected = 1'b0;
      flag = 1'b0;
      setup_group = int'(setup_group_seen[1]);
      if (reset_seen[0] === 1'b0 && reset_seen[1] === 1'b0) begin
        if ($isunknown(setup_seen[1])) begin
          violation($sformatf("the commit's setup valid of cycle %0d is unknown", mrb_tb.cycle - 2));
        end else if (setup_seen[1]) begin
          if ($isunknown(setup_group_seen[1]) || setup_group >= NUM_GROUPS) begin
            violation($sformatf("the commit of cycle %0d sets up group %0d, outside the %0d groups", mrb_tb.cycle - 2, setup_group, NUM_GROUPS));
          end else if ($isunknown(nonempty_before[setup_group])) begin
            violation($sformatf("NON_EMPTY of group %0d is unknown in cycle %0d, after its commit", setup_group, mrb_tb.cycle - 1));
          end else begin
            setups_checked++;
            flag = nonempty_before[setup_group];
            expected = !flag;
            if (flag) begin
              setups_dropped++;
              $display("cycle %0d (%0t): setup watch: port setup of group %0d dropped, NON_EMPTY read 1 in cycle %0d after the commit of cycle %0d [%s]",
                       mrb_tb.cycle, $realtime, setup_group, mrb_tb.cycle - 1, mrb_tb.cycle - 2, mrb_tb.race_label);
            end
          end
        end
      end

      // compare the ingress's port setup with the rule
      if ($isunknown(port_setup_valid)) begin
        violation("port setup valid is unknown");
      end else if (port_setup_valid && !expected) begin
        if (reset_seen[0] === 1'b0 && reset_seen[1] === 1'b0 && setup_seen[1] === 1'b1) begin
          violation($sformatf("port setup of group %0d in this cycle, but NON_EMPTY of group %0d read %0b in cycle %0d after its commit in cycle %0d",
                              port_setup_group, setup_group, flag, mrb_tb.cycle - 1, mrb_tb.cycle - 2));
        end else begin
          violation($sformatf("port setup of group %0d in this cycle without a commit setup in cycle %0d", port_setup_group, mrb_tb.cycle - 2));
        end
      end else if (!port_setup_valid && expected) begin
        violation($sformatf("no port setup in this cycle, but the commit of cycle %0d set up group %0d and its NON_EMPTY read 0 in cycle %0d",
                            mrb_tb.cycle - 2, setup_group, mrb_tb.cycle - 1));
      end else if (port_setup_valid && port_setup_group !== setup_group_seen[1]) begin
        violation($sformatf("port setup of group %0d in this cycle, but the commit of cycle %0d set up group %0d", port_setup_group, mrb_tb.cycle - 2, setup_group));
      end
    end

    // shift the histories
    setup_seen[1] = setup_seen[0];
    setup_group_seen[1] = setup_group_seen[0];
    reset_seen[1] = reset_seen[0];
    setup_seen[0] = group_setup_valid;
    setup_group_seen[0] = group_setup_index;
    reset_seen[0] = reset;
    nonempty_before = group_nonempty;
  end

  // Name the groups that met the hazard alone, and count the bits of the group index that
  // those groups show both at 0 and at 1.
  final begin
    int index_bits;
    int both_ways;
    logic [5:0] seen_low;
    logic [5:0] seen_high;
    string groups_text;

    index_bits = $clog2(NUM_GROUPS);
    seen_low = '0;
    seen_high = '0;
    groups_text = "";
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (group_hits[g] > 0) begin
        seen_low |= ~6'(g);
        seen_high |= 6'(g);
        groups_text = {groups_text, $sformatf(" %0d (%0d)", g, group_hits[g])};
      end
    end
    both_ways = 0;
    for (int b = 0; b < index_bits; b++) begin
      both_ways += int'(seen_low[b] && seen_high[b]);
    end
    if (groups_text == "") begin
      groups_text = " none";
    end
    $display("setup watch: %0d commits met a first cell in I2 (%0d of them set up the ports, %0d fired in the commit cycle, %0d waited in I2), %0d of them with every other group empty, in groups%s, %0d of %0d group index bits met at 0 and at 1, %0d commits saw NON_EMPTY change within a cycle, %0d group write commits in all, %0d port setups checked against NON_EMPTY of the cycle after the commit and %0d of them dropped by it, %0d cycles checked, %0d violations",
             first_cell_hits, setup_hits, fired_hits, waited_hits, alone_hits, groups_text, both_ways, index_bits, free_hits, commits,
             setups_checked, setups_dropped, cycles_checked, violations);
  end

endmodule

// The watch reaches inside the slice, which the sign-off's bench must not do, so it is compiled
// only on top of the bench for the white-box runs.
bind mrb mrb_setup_watch #(.NUM_GROUPS(NUM_GROUPS)) u_setup_watch (
  .clk               (clk),
  .reset             (reset),
  .access_commit     (u_regs.access_commit),
  .group_accept      (u_regs.group_accept),
  .group_index       (u_regs.group_index),
  .group_setup_valid (u_regs.group_setup_valid),
  .group_setup_index (u_regs.group_setup_index),
  .group_nonempty    (group_nonempty),
  .stage_valid       (u_ingress.stage_valid),
  .stage_sop         (u_ingress.stage_sop),
  .stage_drop        (u_ingress.stage_drop),
  .stage_group       (u_ingress.stage_group),
  .fire              (u_ingress.fire),
  .port_setup_valid  (u_ingress.port_setup_valid),
  .port_setup_group  (u_ingress.port_setup_group)
);
