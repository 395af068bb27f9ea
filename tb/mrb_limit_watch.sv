// Retention limit watch

module mrb_limit_watch #(
  parameter int NUM_GROUPS = 48
) (
  input logic                                           clk,
  input logic                                           reset,
  input logic                                           head_leave,
  input logic                                           first,
  input logic [7:0]                                     bitmap,
  input logic                                           matched,
  input logic [mrb_pkg::HEAD_ADDRESS_BITS-1:0]          match_group,
  input logic [3:0]                                     retention_limit,
  input logic [NUM_GROUPS-1:0][mrb_pkg::LENGTH_BITS-1:0] group_retained,
  input logic [NUM_GROUPS-1:0][7:0]                     group_bitmap,
  input logic [NUM_GROUPS-1:0]                          group_enable
);

  localparam int LENGTH_BITS = mrb_pkg::LENGTH_BITS;
  localparam int LIMIT_UNIT = 128;
  localparam int PROGRESS_STEP = 1000;

  typedef logic [NUM_GROUPS-1:0][LENGTH_BITS-1:0] lengths_t;

  // Input histories, index k holding the value of k cycles ago
  logic [3:0]            limit_seen[4];
  lengths_t              retained_seen[3];
  logic [NUM_GROUPS-1:0] enable_seen[2];
  longint unsigned       cycles_seen = 0;

  // counts for the summary
  longint unsigned accepted = 0;
  longint unsigned limit_drops = 0;
  longint unsigned unmatched = 0;
  longint unsigned skipped_history = 0;
  longint unsigned skipped_unknown = 0;
  longint unsigned limit_decides = 0;
  longint unsigned retained_decides = 0;
  string path;

  initial begin
    path = $sformatf("%m");
  end

  // Return the group that a first cell of this bitmap goes to under the given length and limit,
  // or -1 when none takes it. Any enabled group with the bitmap sets candidate.
  function automatic int expected_group(logic [7:0] cell_bitmap, logic [3:0] limit, lengths_t lengths,
                                        logic [NUM_GROUPS-1:0] enables, output bit candidate);
    int group;
    group = -1;
    candidate = 1'b0;
    if (cell_bitmap == 8'd0) begin
      return -1;
    end
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (enables[g] && group_bitmap[g] == cell_bitmap) begin
        candidate = 1'b1;
        if (group < 0 && int'(lengths[g]) <= int'(limit) * LIMIT_UNIT) begin
          group = g;
        end
      end
    end
    return group;
  endfunction

  // Sample every cycle at the falling edge, where the cycle's values are settled, and judge a
  // first cell in the cycle in which it leaves the match stage. A first cell that waits there
  // is judged only in that last cycle, because its outcome is taken then.
  always @(negedge clk) begin
    int group;
    bit candidate;
    bit unused;
    bit changed;

    // shift the histories
    changed = cycles_seen > 0 && retention_limit !== limit_seen[0];
    for (int k = 3; k > 0; k--) begin
      limit_seen[k] = limit_seen[k - 1];
    end
    limit_seen[0] = retention_limit;
    for (int k = 2; k > 0; k--) begin
      retained_seen[k] = retained_seen[k - 1];
    end
    retained_seen[0] = group_retained;
    enable_seen[1] = enable_seen[0];
    enable_seen[0] = group_enable;
    cycles_seen++;
    if (changed) begin
      $display("cycle %0d: limit watch: LIMIT %0d reaches the ingress, %0d first cells checked so far", mrb_tb.cycle, retention_limit, accepted + limit_drops);
    end

    if (reset === 1'b0 && head_leave !== 1'b0 && first !== 1'b0) begin
      if (cycles_seen < 3) begin
        skipped_history++;
      end else if ($isunknown({head_leave, first, limit_seen[2], retained_seen[1], enable_seen[1], bitmap, group_bitmap, matched, match_group})) begin
        skipped_unknown++;
      end else begin
        // expected outcome from RETAINED of cycle m - 1, LIMIT of m - 2 and ENABLE of m - 1
        group = expected_group(bitmap, limit_seen[2], retained_seen[1], enable_seen[1], candidate);
        if (group >= 0) begin
          accepted++;
        end else if (candidate) begin
          limit_drops++;
        end else begin
          unmatched++;
        end
        if (matched !== (group >= 0) || (group >= 0 && int'(match_group) != group)) begin
          mrb_ref::bench_log::fail(mrb_tb.cycle, $sformatf("%s: first cell of bitmap %02h %s, expected %s, from LIMIT %0d of cycle m - 2 and the retained lengths and enables of cycle m - 1",
                                                          path, bitmap, matched ? $sformatf("matched group %0d", match_group) : "dropped",
                                                          group >= 0 ? $sformatf("group %0d", group) : (candidate ? "a drop at the limit" : "a drop as unmatched"), limit_seen[2]));
        end

        // count the first cells that a LIMIT or a length one cycle off would decide otherwise
        if (cycles_seen >= 4) begin
          if (expected_group(bitmap, limit_seen[1], retained_seen[1], enable_seen[1], unused) != group
              || expected_group(bitmap, limit_seen[3], retained_seen[1], enable_seen[1], unused) != group) begin
            limit_decides++;
          end
          if (expected_group(bitmap, limit_seen[2], retained_seen[0], enable_seen[1], unused) != group
              || expected_group(bitmap, limit_seen[2], retained_seen[2], enable_seen[1], unused) != group) begin
            retained_decides++;
          end
        end
        if (group >= 0 || candidate) begin
          if ((accepted + limit_drops) % PROGRESS_STEP == 0) begin
            $display("cycle %0d: limit watch: %0d first cells checked", mrb_tb.cycle, accepted + limit_drops);
          end
        end
      end
    end
  end

  // Report the counts. A cell outside its history or with an unknown input is skipped, not judged.
  final begin
    $display("limit watch: %0d first cells checked (%0d matched, %0d dropped at the limit), %0d unmatched also checked, %0d skipped before the history filled, %0d skipped with an unknown input. Of the cells judged, a LIMIT one cycle off would decide %0d otherwise, and a retained length one cycle off %0d.",
             accepted + limit_drops, accepted, limit_drops, unmatched, skipped_history, skipped_unknown, limit_decides, retained_decides);
  end

endmodule

// The watch reaches inside the slice, which the sign-off's bench must not do, and revision A's
// ingress has no limit input, so this file is compiled only on top of revision B's bench.
bind mrb_ingress mrb_limit_watch #(.NUM_GROUPS(NUM_GROUPS)) u_limit_watch (
  .clk             (clk),
  .reset           (reset),
  .head_leave      (head_leave),
  .first           (head_cell.sop),
  .bitmap          (head_cell.bitmap),
  .matched         (matched),
  .match_group     (match_group),
  .retention_limit (retention_limit),
  .group_retained  (group_retained),
  .group_bitmap    (group_bitmap),
  .group_enable    (group_enable)
);
