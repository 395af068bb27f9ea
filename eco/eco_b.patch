--- a/mrb.sv
+++ b/mrb.sv
@@ -94,6 +94,7 @@
 
   // configuration and status
   logic                                         slice_enable;
+  logic [3:0]                                   retention_limit;
   logic                                         inject_parity;
   logic                                         inject_done;
   logic [NUM_GROUPS-1:0][7:0]                   group_bitmap;
@@ -242,6 +243,7 @@
     .response_rdata    (response_rdata),
     .response_error    (response_error),
     .slice_enable      (slice_enable),
+    .retention_limit   (retention_limit),
     .inject_parity     (inject_parity),
     .inject_done       (inject_done),
     .group_bitmap      (group_bitmap),
@@ -275,6 +277,8 @@
     .in_bitmap          (in_bitmap),
     .in_data            (in_data),
     .slice_enable       (slice_enable),
+    .retention_limit    (retention_limit),
+    .group_retained     (group_retained),
     .group_bitmap       (group_bitmap),
     .group_enable       (group_enable),
     .inject_parity      (inject_parity),
--- a/mrb_ingress.sv
+++ b/mrb_ingress.sv
@@ -20,6 +20,8 @@
 
   // configuration
   input  logic                                    slice_enable,
+  input  logic [3:0]                              retention_limit,
+  input  logic [NUM_GROUPS-1:0][LENGTH_BITS-1:0]  group_retained,
   input  logic [NUM_GROUPS-1:0][7:0]              group_bitmap,
   input  logic [NUM_GROUPS-1:0]                   group_enable,
   input  logic                                    inject_parity,
@@ -103,6 +105,13 @@
   logic                             stage_drop;
   logic [HEAD_ADDRESS_BITS-1:0]     stage_group;
   logic                             stage_clk;
+  logic [NUM_GROUPS-1:0][5:0]       retained_blocks;
+  logic [5:0]                       match_blocks;
+  logic [5:0]                       stage_blocks;
+  logic                             stage_behind;
+  logic                             behind_held;
+  logic                             over_limit;
+  logic                             limit_drop;
   logic                             setup_take;
   logic                             fire;
   logic                             advance_two;
@@ -200,8 +209,21 @@
   assign matched = |hit && head_cell.bitmap != 8'd0;
   assign match_group = encode(hit_first);
 
-  // A cell outside a packet is dropped with it.
-  assign cell_drop = head_cell.sop ? !matched : (packet_drop || !packet_open);
+  // I1: pick the matched group's retained length for the limit compare in I2. Each length is cut
+  // to its whole 128-cell blocks and one bit for the rest, to which the group's cell in I3 is
+  // added, since reclaim counts that cell only at the end of this cycle. The register rules let no
+  // two enabled groups share a bitmap, so hit is one-hot or zero and picks without a priority.
+  always_comb begin
+    match_blocks = '0;
+    for (int g = 0; g < NUM_GROUPS; g++) begin
+      retained_blocks[g] = {group_retained[g][LENGTH_BITS-1:7], |group_retained[g][6:0] || write_select[g]};
+      match_blocks = match_blocks | (hit[g] ? retained_blocks[g] : 6'd0);
+    end
+  end
+
+  // A cell outside a packet is dropped with it. The next cell of a packet that I2 drops at the
+  // limit leaves I1 in that same cycle, before packet_drop is set, so it takes the drop directly.
+  assign cell_drop = head_cell.sop ? !matched : (packet_drop || limit_drop || !packet_open);
   assign cell_group = head_cell.sop ? match_group : packet_group;
   assign advance_one = !stage_valid || advance_two;
 
@@ -213,13 +235,17 @@
       packet_group <= '0;
       drop_event <= 1'b0;
     end else begin
-      drop_event <= head_leave && head_cell.sop && !matched;
+      // Count drops as their first cells leave I2, one at most per cycle, so that an unmatched
+      // drop and a limit drop never meet in the counter.
+      drop_event <= stage_valid && stage_sop && (stage_drop || over_limit);
       if (head_leave) begin
         packet_open <= (head_cell.sop || packet_open) && !head_cell.eop;
-        if (head_cell.sop) begin
-          packet_drop <= !matched;
-          packet_group <= match_group;
-        end
+      end
+      if (head_leave && head_cell.sop) begin
+        packet_drop <= !matched;
+        packet_group <= match_group;
+      end else if (limit_drop) begin
+        packet_drop <= 1'b1;
       end
     end
   end
@@ -246,6 +272,7 @@
     end
     stage_bytes <= head_cell.bytes;
     stage_data <= head_cell.data;
+    stage_blocks <= match_blocks;
   end
 
   always_ff @(posedge clk) begin
@@ -258,10 +285,26 @@
     end
   end
 
+  // I2: drop a first cell whose group retains more than the limit. The length from I1 lacks the
+  // group's cell that I2 passed on as this one entered, which stands in I3 in the entry cycle and
+  // is held in behind_held while the cell waits. With that cell the length is more than LIMIT x
+  // 128 exactly when its whole blocks reach LIMIT.
+  assign stage_behind = (write_valid && write_group == stage_group) || behind_held;
+  assign over_limit = stage_behind ? stage_blocks[5:1] >= {1'b0, retention_limit} : stage_blocks > {1'b0, retention_limit, 1'b0};
+  assign limit_drop = stage_valid && stage_sop && !stage_drop && over_limit;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      behind_held <= 1'b0;
+    end else begin
+      behind_held <= stage_valid && !advance_two && stage_behind;
+    end
+  end
+
   // I2: take a ready cell as the successor, unless a first enable takes it in this cycle
   assign setup_take = setup_valid && setup_first;
-  assign fire = stage_valid && !stage_drop && alloc_valid && !setup_take && !fetch_throttle;
-  assign advance_two = stage_valid && (stage_drop || (alloc_valid && !setup_take && !fetch_throttle));
+  assign fire = stage_valid && !stage_drop && !limit_drop && alloc_valid && !setup_take && !fetch_throttle;
+  assign advance_two = stage_valid && (stage_drop || limit_drop || (alloc_valid && !setup_take && !fetch_throttle));
   assign alloc_take = fire || setup_take;
   assign old_tail = tail[stage_group[GROUP_BITS-1:0]];
   assign inject_done = fire && inject_parity;
--- a/mrb_regs.sv
+++ b/mrb_regs.sv
@@ -21,6 +21,7 @@
 
   // configuration to the core
   output logic                        slice_enable,
+  output logic [3:0]                  retention_limit,
   output logic                        inject_parity,
   input  logic                        inject_done,
   output logic [NUM_GROUPS-1:0][7:0]  group_bitmap,
@@ -283,8 +284,10 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       slice_enable <= 1'b1;
+      retention_limit <= 4'd15;
     end else if (access_commit && write_config) begin
       slice_enable <= write_data[0];
+      retention_limit <= write_data[7:4];
     end
   end
 
@@ -357,7 +360,7 @@
       misc_value[8:0] = free_count[misc_index[2:0]];
     end else begin
       case (misc_index)
-        MISC_CONFIG: misc_value[0] = slice_enable;
+        MISC_CONFIG: misc_value[7:0] = {retention_limit, 3'd0, slice_enable};
         MISC_STATUS: misc_value[15:0] = {bank_parity, 6'd0, parity_error, free_ready};
         MISC_DIAG: misc_value[0] = inject_parity;
         MISC_DROP_COUNT: misc_value = counter_value[COUNT_DROP];
