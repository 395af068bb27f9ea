// Bank arbiter
module mrb_bank_arbiter
  import mrb_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  // ingress write of this cycle
  input  logic                          write_cycle,
  input  logic [LINK_ADDRESS_BITS-1:0]  write_word,

  // requests
  input  logic [NUM_PORTS-1:0]          egress_request,
  input  logic                          refill_request,
  input  logic [LINK_ADDRESS_BITS-1:0]  refill_word,
  input  logic                          fetch_request,
  input  logic [LINK_ADDRESS_BITS-1:0]  fetch_word,
  input  logic                          push_request,

  // grants, at most one
  output logic [NUM_PORTS-1:0]          egress_grant,
  output logic                          refill_grant,
  output logic                          fetch_grant,
  output logic                          push_grant
);

  logic [NUM_PORTS-1:0]         above_last;
  logic [NUM_PORTS-1:0]         egress_open;
  logic [NUM_PORTS-1:0]         choice_high;
  logic [NUM_PORTS-1:0]         choice_low;
  logic [NUM_PORTS-1:0]         choice;
  logic                         egress_any;
  logic                         refill_open;
  logic                         fetch_open;
  logic [$clog2(NUM_PORTS)-1:0] last;

  // Lowest set bit of an engine vector.
  function automatic logic [NUM_PORTS-1:0] lowest_one(logic [NUM_PORTS-1:0] vector);
    lowest_one = vector & ~(vector - NUM_PORTS'(1));
  endfunction

  // No cell read in an ingress write cycle, since the cell memory has one port.
  assign egress_open = write_cycle ? '0 : egress_request;
  assign egress_any = |egress_open;

  // round-robin over the engines after the last one granted
  always_comb begin
    for (int e = 0; e < NUM_PORTS; e++) begin
      above_last[e] = e > int'(last);
    end
  end

  assign choice_high = lowest_one(egress_open & above_last);
  assign choice_low = lowest_one(egress_open);
  assign choice = (|choice_high) ? choice_high : choice_low;

  // Hold back a link read of the word that the ingress writes now, because the memory gives no
  // defined data for it.
  assign refill_open = refill_request && !(write_cycle && refill_word == write_word);
  assign fetch_open = fetch_request && !(write_cycle && fetch_word == write_word);

  // egress reads, refills, successor fetches, free-list returns
  assign egress_grant = choice;
  assign refill_grant = !egress_any && refill_open;
  assign fetch_grant = !egress_any && !refill_open && fetch_open;
  assign push_grant = !egress_any && !refill_open && !fetch_open && push_request && !write_cycle;

  always_ff @(posedge clk) begin
    if (reset) begin
      last <= '0;
    end else if (egress_any) begin
      for (int e = 0; e < NUM_PORTS; e++) begin
        if (choice[e]) begin
          last <= $clog2(NUM_PORTS)'(e);
        end
      end
    end
  end

endmodule
