// Register port, management side
module mrb_reg_port (
  input  logic        mgmt_clk,
  input  logic        reset,
  input  logic        scan_en,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  // request to the core side
  output logic        request_level,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [8:0]  request_wdata,

  // answer from the core side
  input  logic        acknowledge_level,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  logic       acknowledge_sync;
  logic [1:0] settle;
  logic       launch;
  logic       complete;
  logic       field_clk;
  logic       result_enable;
  logic       result_clk;

  // acknowledge synchronizer
  mrb_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (mgmt_clk),
    .reset    (reset),
    .async_in (acknowledge_level),
    .sync_out (acknowledge_sync)
  );

  // Hold requests back for two edges after a reset, because until then the synchronizer shows its
  // reset value and not the acknowledge that the core side may still hold for an older request.
  always_ff @(posedge mgmt_clk) begin
    if (reset) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // Send a request only while the core side's acknowledge of the last one is down. The cycle of
  // reg_ack is skipped, because the requester still holds the old request in it.
  assign launch = reg_req && !reg_ack && !request_level && !acknowledge_sync && settle[1] && !reset;
  assign complete = request_level && acknowledge_sync;

  // request level
  always_ff @(posedge mgmt_clk) begin
    if (reset) begin
      request_level <= 1'b0;
    end else if (launch) begin
      request_level <= 1'b1;
    end else if (complete) begin
      request_level <= 1'b0;
    end
  end

  // Capture the fields with the request and give them no reset, so that a management reset never
  // changes them under a request that the core side may be performing. Write data above bit 8
  // has no register field, so it is not held.
  mrb_clock_gate u_field_gate (
    .clk         (mgmt_clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    if (launch) begin
      request_write <= reg_write;
      request_address <= reg_addr;
      request_wdata <= reg_wdata[8:0];
    end
  end

  // acknowledge pulse
  always_ff @(posedge mgmt_clk) begin
    if (reset) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= complete;
    end
  end

  // answer, present with reg_ack only
  assign result_enable = reset || complete || reg_ack;

  mrb_clock_gate u_result_gate (
    .clk         (mgmt_clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (reset) begin
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else if (complete) begin
      reg_rdata <= response_rdata;
      reg_error <= response_error;
    end else begin
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end
  end

endmodule
