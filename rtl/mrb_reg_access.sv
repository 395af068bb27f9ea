// Register access sequencer, core side
module mrb_reg_access (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // request from the management side
  input  logic        request_level,

  // answer to the management side
  output logic        acknowledge_level,
  output logic [31:0] response_rdata,
  output logic        response_error,

  // access steps in the register block
  output logic        access_capture,
  output logic        access_check,
  output logic        access_commit,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  logic request_sync;
  logic access_respond;
  logic response_clk;

  // request synchronizer
  mrb_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (request_level),
    .sync_out (request_sync)
  );

  // Capture one access per request level. The held fields have been stable for two cycles by now.
  assign access_capture = request_sync && !access_check && !access_commit && !access_respond && !acknowledge_level;

  // access steps
  always_ff @(posedge clk) begin
    if (reset) begin
      access_check <= 1'b0;
      access_commit <= 1'b0;
      access_respond <= 1'b0;
    end else begin
      access_check <= access_capture;
      access_commit <= access_check;
      access_respond <= access_commit;
    end
  end

  // Raise the acknowledge one cycle after the answer is registered, and only while the request
  // is still up. An access whose request fell meanwhile (a management reset, or a level left
  // over from before a core reset) is finished without an acknowledge, so that the management
  // side never sees a short stray pulse.
  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge_level <= 1'b0;
    end else if (!request_sync) begin
      acknowledge_level <= 1'b0;
    end else if (access_respond) begin
      acknowledge_level <= 1'b1;
    end
  end

  // Keep the answer without a reset, like the request fields. A core reset can fall while the
  // management side is taking an answer whose acknowledge it has already seen, and clearing the
  // answer then would return a value that the register never held.
  mrb_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (access_commit),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (access_commit) begin
      response_rdata <= access_rdata;
      response_error <= access_error;
    end
  end

endmodule
