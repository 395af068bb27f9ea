// Reset synchronizer
module mrb_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic reset,
  output logic reset_pending
);

  logic meta;
  logic synced_n;
  logic retime1_n;
  logic retime2_n;

  // assert asynchronously, release on the clock
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      synced_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      synced_n <= meta;
    end
  end

  // Retime the assertion too, through two flops without an asynchronous reset, so that every
  // synchronous reset and clock-gate enable changes on a clock edge and is timed as usual.
  always_ff @(posedge clk) begin
    retime1_n <= synced_n;
    retime2_n <= retime1_n;
  end

  // Scan takes the reset straight from the pin. Build the bypass from kit cells, because synthesis
  // adds a consensus term to a plain mux that lets the raw reset reach functional flops with
  // test_mode held low.
  logic test_mode_n;

  INVx1_ASAP7_75t_L u_test_mode_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AOI22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (arst_n),
    .B1 (test_mode_n),
    .B2 (retime2_n),
    .Y  (reset)
  );

  // Flag a reset that has entered the chain and not yet reached its output, for the checks alone.
  // At power-up this covers the edges at which the retiming flops still hold no defined value.
  assign reset_pending = !test_mode && !(synced_n && retime1_n);

endmodule
