// Reset synchronizer
module mrb_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic reset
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

  // Scan takes the reset straight from the pin.
  assign reset = test_mode ? !arst_n : !retime2_n;

endmodule
