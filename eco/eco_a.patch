--- a/mrb.sv
+++ b/mrb.sv
@@ -104,6 +104,7 @@
   logic [NUM_GROUPS-1:0]                        group_nonempty;
   logic [NUM_GROUPS-1:0][LENGTH_BITS-1:0]       group_retained;
   logic [NUM_BANKS-1:0][INDEX_BITS:0]           free_count;
+  logic [NUM_BANKS-1:0]                         free_low;
   logic                                         drop_event;
   logic [NUM_BANKS-1:0]                         parity_bank;
   logic [NUM_PORTS-1:0]                         cell_sent;
@@ -334,6 +335,7 @@
     .push_grant      (push_grant),
     .bank_link_entry (bank_link_entry),
     .free_count      (free_count),
+    .free_low        (free_low),
     .parity_bank     (allocator_parity)
   );
 
@@ -382,6 +384,7 @@
       .reset          (reset),
       .reset_pending  (reset_pending),
       .scan_en        (scan_en),
+      .free_low       (free_low[b]),
       .notice_valid   (notice_valid),
       .notice_pointer (notice_pointer),
       .write_valid    (write_valid),
--- a/mrb_allocator.sv
+++ b/mrb_allocator.sv
@@ -32,6 +32,7 @@
 
   // status
   output logic [NUM_BANKS-1:0][INDEX_BITS:0]       free_count,
+  output logic [NUM_BANKS-1:0]                     free_low,
   output logic [NUM_BANKS-1:0]                     parity_bank
 );
 
@@ -269,6 +270,7 @@
     end
 
     assign free_count[b] = count;
+    assign free_low[b] = count < (INDEX_BITS+1)'(8);
 
     assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pending !== 1'b0) !(return_here && hold_valid == 2'b11 && !hold_pop));
     assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pending !== 1'b0) !(return_first && return2_valid && return2_pointer[POINTER_BITS-1:INDEX_BITS] == BANK_BITS'(b)));
--- a/mrb_bank.sv
+++ b/mrb_bank.sv
@@ -9,6 +9,9 @@
   input  logic                                  reset_pending,
   input  logic                                  scan_en,
 
+  // free count below eight
+  input  logic                                  free_low,
+
   // ingress write, announced one cycle ahead
   input  logic                                  notice_valid,
   /* verilator lint_off UNUSEDSIGNAL */
@@ -131,6 +134,7 @@
   mrb_bank_arbiter u_arbiter (
     .clk            (clk),
     .reset          (reset),
+    .free_low       (free_low),
     .write_cycle    (write_cycle),
     .write_word     (write_word),
     .egress_request (egress_request),
--- a/mrb_bank_arbiter.sv
+++ b/mrb_bank_arbiter.sv
@@ -5,6 +5,9 @@
   input  logic                          clk,
   input  logic                          reset,
 
+  // free count of the bank below eight
+  input  logic                          free_low,
+
   // ingress write of this cycle
   input  logic                          write_cycle,
   input  logic [LINK_ADDRESS_BITS-1:0]  write_word,
@@ -30,6 +33,8 @@
   logic [NUM_PORTS-1:0]         choice_low;
   logic [NUM_PORTS-1:0]         choice;
   logic                         egress_any;
+  logic                         link_any;
+  logic                         link_first;
   logic                         refill_open;
   logic                         fetch_open;
   logic [$clog2(NUM_PORTS)-1:0] last;
@@ -39,8 +44,9 @@
     lowest_one = vector & ~(vector - NUM_PORTS'(1));
   endfunction
 
-  // No cell read in an ingress write cycle, since the cell memory has one port.
-  assign egress_open = write_cycle ? '0 : egress_request;
+  // No cell read in an ingress write cycle, since the cell memory has one port, nor in a cycle
+  // that link_first gives to the link memory requests.
+  assign egress_open = (write_cycle || link_first) ? '0 : egress_request;
   assign egress_any = |egress_open;
 
   // round-robin over the engines after the last one granted
@@ -65,6 +71,20 @@
   assign fetch_grant = !egress_any && !refill_open && fetch_open;
   assign push_grant = !egress_any && !refill_open && !fetch_open && push_request && !write_cycle;
 
+  // While the bank runs low on free cells, a link memory request that waits in one cycle holds
+  // off the cell reads of the next, so that refills, reclaim's fetches and the free-list returns
+  // go ahead of egress reads. The hold comes from a flop to keep the late requests and the free
+  // count off the egress grant paths.
+  assign link_any = refill_request || fetch_request || push_request;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      link_first <= 1'b0;
+    end else begin
+      link_first <= free_low && link_any && !(refill_grant || fetch_grant || push_grant);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       last <= '0;
