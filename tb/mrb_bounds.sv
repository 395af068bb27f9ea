// Checks bound into the slice

// read index of a three-entry queue
module mrb_index_bound #(
  parameter string QUEUE = ""
) (
  input logic       clk,
  input logic       reset,
  input logic [1:0] index,
  input logic [1:0] count
);

  import mrb_ref::*;

  longint unsigned edges = 0;
  string path;

  initial begin
    path = $sformatf("%m");
    bench_probe::bound_instances++;
  end

  always @(posedge clk) begin
    edges++;
  end

  // The queue's front is selected while the queue holds an entry.
  always @(negedge clk) begin
    if (reset === 1'b0 && count != 2'd0) begin
      bench_probe::index_reads++;
      if ($isunknown(index) || index > 2'd2) begin
        bench_log::fail(edges, $sformatf("%s: %s read at index %0d with %0d entries queued, past its three entries", path, QUEUE, index, count));
      end
    end
  end

endmodule

// egress grants of a bank arbiter in round-robin order
module mrb_arbiter_order (
  input logic                       clk,
  input logic                       reset,
  input logic                       write_cycle,
  input logic [mrb_ref::PORTS-1:0]  egress_request,
  input logic [mrb_ref::PORTS-1:0]  egress_grant
);

  import mrb_ref::*;

  longint unsigned edges = 0;
  int last_granted = 0;
  bit revision_b = 1'b0;
  string revision;
  string path;

  initial begin
    path = $sformatf("%m");
    bench_probe::bound_instances++;
    if ($value$plusargs("revision=%s", revision)) begin
      revision_b = revision == "b";
    end
  end

  always @(posedge clk) begin
    edges++;
  end

  // Check at the falling edge the grant that the next rising edge takes. The specification
  // leaves the first engine after a reset free, so the check starts, as the arbiter's reset
  // value does, with engine 0 as the last one granted.
  always @(negedge clk) begin
    logic [PORTS-1:0] open;
    int expected;
    if (reset !== 1'b0) begin
      last_granted = 0;
    end else if ($isunknown({write_cycle, egress_request, egress_grant})) begin
      bench_log::fail(edges, $sformatf("%s: unknown egress request %b, grant %b or write cycle %b", path, egress_request, egress_grant, write_cycle));
    end else begin
      open = write_cycle ? '0 : egress_request;
      expected = -1;
      for (int step = 1; step <= PORTS; step++) begin
        if (expected < 0 && open[(last_granted + step) % PORTS]) begin
          expected = (last_granted + step) % PORTS;
        end
      end
      if (egress_grant != '0) begin
        bench_probe::arbiter_grants++;
        if (expected < 0 || egress_grant != PORTS'(1) << expected) begin
          bench_log::fail(edges, $sformatf("%s: egress grant %b for requests %b (write cycle %b), expected engine %0d, the first requester after engine %0d", path, egress_grant, egress_request, write_cycle, expected, last_granted));
        end
        for (int e = 0; e < PORTS; e++) begin
          if (egress_grant[e]) begin
            last_granted = e;
          end
        end
      end else if (expected >= 0 && !revision_b) begin
        bench_log::fail(edges, $sformatf("%s: egress requests %b outside an ingress write cycle and no grant", path, egress_request));
      end
    end
  end

endmodule

// These binds reach inside the slice, which the sign-off's bench must not do, so this file is
// never listed in the design description. It is compiled on top of the bench for white-box runs.
bind mrb_egress mrb_index_bound #(.QUEUE("output queue")) u_queue_bound (
  .clk   (clk),
  .reset (reset),
  .index (queue_read),
  .count (queue_count)
);

bind mrb_allocator mrb_index_bound #(.QUEUE("ready queue")) u_ready_bound (
  .clk   (clk),
  .reset (reset),
  .index (ready_read),
  .count (ready_count)
);

bind mrb_bank_arbiter mrb_arbiter_order u_order (
  .clk            (clk),
  .reset          (reset),
  .write_cycle    (write_cycle),
  .egress_request (egress_request),
  .egress_grant   (egress_grant)
);
