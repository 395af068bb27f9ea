--- a/mrb.sv
+++ b/mrb.sv
@@ -94,6 +94,7 @@
 
   // configuration and status
   logic                                         slice_enable;
+  logic [3:0]                                   retention_limit;
   logic                                         inject_parity;
   logic                                         inject_done;
   logic [NUM_GROUPS-1:0][7:0]                   group_bitmap;
@@ -247,6 +248,7 @@
     .response_rdata    (response_rdata),
     .response_error    (response_error),
     .slice_enable      (slice_enable),
+    .retention_limit   (retention_limit),
     .inject_parity     (inject_parity),
     .inject_done       (inject_done),
     .group_bitmap      (group_bitmap),
@@ -280,6 +282,8 @@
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
@@ -83,6 +85,8 @@
   logic                             skid_load;
 
   // I1 match
+  logic [3:0]                       limit_copy;
+  logic [NUM_GROUPS-1:0]            match_enable;
   logic [NUM_GROUPS-1:0]            hit;
   logic [NUM_GROUPS-1:0]            hit_first;
   logic                             matched;
@@ -189,10 +193,22 @@
     end
   end
 
+  // enable each group's match while it is within the retention limit
+  // A group over the limit matches no first cell, so its packets are dropped as unmatched. The
+  // enables are taken one cycle after the lengths and the group enables, and the limit is copied
+  // beside them, so that the match sees only flops there. Neither needs a reset, because both
+  // settle while the core reset lasts.
+  always_ff @(posedge clk) begin
+    limit_copy <= retention_limit;
+    for (int g = 0; g < NUM_GROUPS; g++) begin
+      match_enable[g] <= group_enable[g] && group_retained[g] <= LENGTH_BITS'({limit_copy, 7'd0});
+    end
+  end
+
   // I1: match the bitmap of a first cell, lowest enabled group first
   always_comb begin
     for (int g = 0; g < NUM_GROUPS; g++) begin
-      hit[g] = group_enable[g] && group_bitmap[g] == head_cell.bitmap;
+      hit[g] = match_enable[g] && group_bitmap[g] == head_cell.bitmap;
     end
   end
 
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
