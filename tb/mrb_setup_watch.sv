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
  input logic [NUM_GROUPS-1:0]                 group_nonempty,
  input logic                                  stage_valid,
  input logic                                  stage_sop,
  input logic                                  stage_drop,
  input logic [mrb_pkg::HEAD_ADDRESS_BITS-1:0] stage_group
);

  // counts for the summary
  longint unsigned commits = 0;
  longint unsigned first_cell_hits = 0;
  longint unsigned setup_hits = 0;
  longint unsigned free_hits = 0;

  // the written group's NON_EMPTY in the cycle before the commit, and the commit waiting for its next cycle
  logic [NUM_GROUPS-1:0] nonempty_before = '0;
  bit                    commit_seen = 1'b0;
  int                    commit_group = 0;
  bit                    commit_nonempty = 1'b0;
  bit                    commit_before = 1'b0;

  // Sample at the falling edge, where the cycle's values are settled. The first count is the
  // hazard of a write that is taken as one to an empty group while its first cell is in I2.
  always @(negedge clk) begin
    int group;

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
        if (group_setup_valid === 1'b1) begin
          setup_hits++;
        end
        $display("cycle %0d (%0t): setup watch: write to group %0d commits with its first cell in I2 and NON_EMPTY 0, setup %0b [%s]",
                 mrb_tb.cycle, $realtime, group, group_setup_valid, mrb_tb.race_label);
      end
    end
    nonempty_before = group_nonempty;
  end

  final begin
    $display("setup watch: %0d commits met a first cell in I2 (%0d of them set up the ports), %0d commits saw NON_EMPTY change within a cycle, %0d group write commits in all",
             first_cell_hits, setup_hits, free_hits, commits);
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
  .group_setup_valid (group_setup_valid),
  .group_nonempty    (group_nonempty),
  .stage_valid       (u_ingress.stage_valid),
  .stage_sop         (u_ingress.stage_sop),
  .stage_drop        (u_ingress.stage_drop),
  .stage_group       (u_ingress.stage_group)
);
