// Read crossbar
module mrb_xbar
  import mrb_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         reset_pending,
  input  logic                                         scan_en,

  // bank read data registers
  input  logic [NUM_BANKS-1:0]                         bank_valid,
  input  logic [NUM_BANKS-1:0][$clog2(NUM_PORTS)-1:0]  bank_owner,
  input  logic [NUM_BANKS-1:0][CELL_BITS-1:0]          bank_data,

  // cell data to the engines
  output logic [NUM_PORTS-1:0][CELL_BITS-1:0]          port_data
);

  for (genvar e = 0; e < NUM_PORTS; e++) begin : g_port
    logic [NUM_BANKS-1:0] select;
    logic [CELL_BITS-1:0] data;
    logic                 port_clk;
    logic [CELL_BITS-1:0] port_register;

    // Each engine has at most one read in flight, so at most one bank selects it.
    always_comb begin
      data = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        select[b] = bank_valid[b] && bank_owner[b] == $clog2(NUM_PORTS)'(e);
        data = data | ({CELL_BITS{select[b]}} & bank_data[b]);
      end
    end

    mrb_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (reset || (|select)),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_register <= data;
    end

    assign port_data[e] = port_register;

    assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pending !== 1'b0) $onehot0(select));
  end

endmodule
