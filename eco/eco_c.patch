--- a/mrb.sv
+++ b/mrb.sv
@@ -287,6 +287,7 @@
     .setup_valid        (group_setup_valid),
     .setup_group        (group_setup_index),
     .setup_first        (group_setup_first),
+    .group_nonempty     (group_nonempty),
     .alloc_valid        (alloc_valid),
     .alloc_pointer      (alloc_pointer),
     .alloc_take         (alloc_take),
--- a/mrb_ingress.sv
+++ b/mrb_ingress.sv
@@ -30,6 +30,7 @@
   input  logic                                    setup_valid,
   input  logic [HEAD_ADDRESS_BITS-1:0]            setup_group,
   input  logic                                    setup_first,
+  input  logic [NUM_GROUPS-1:0]                   group_nonempty,
 
   // ready cells
   input  logic                                    alloc_valid,
@@ -374,6 +375,10 @@
   end
 
   // setup: take the next cell at a first enable, then set the engines' pointers to the tail
+  // Drop the ports' setup when the group reads non-empty one cycle after the commit. A first cell
+  // that entered I2 in the commit cycle is counted by the flag only now, and its tail has already
+  // moved past it, so setting the pointers would skip its packet. Until the flag rises, the
+  // group is empty and every member's pointer stands at its tail.
   always_ff @(posedge clk) begin
     if (reset) begin
       setup_one_valid <= 1'b0;
@@ -389,7 +394,7 @@
       setup_one_first <= setup_take;
       setup_one_group <= setup_group;
       setup_one_pointer <= alloc_pointer;
-      port_setup_valid <= setup_one_valid;
+      port_setup_valid <= setup_one_valid && !group_nonempty[setup_one_group[GROUP_BITS-1:0]];
       port_setup_group <= setup_one_group;
       port_setup_pointer <= setup_one_first ? setup_one_pointer : tail[setup_one_group[GROUP_BITS-1:0]];
       port_setup_bitmap <= group_bitmap[setup_one_group[GROUP_BITS-1:0]];
