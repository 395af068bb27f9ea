// Heads memory wrapper
module mrb_head_ram (
  input  logic        clk,
  input  logic        reset,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  // Drive the mask from a register of its own, so that no tie cells sit on the macro's pins and
  // the write enable's gate drives only its own pin. The register is set in the first cycle out of
  // reset, and the first write comes at least three cycles later.
  logic        mask_enable;
  logic [63:0] write_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      mask_enable <= 1'b0;
    end else begin
      mask_enable <= 1'b1;
    end
  end

  assign write_mask = {64{mask_enable}};

  assert property (@(posedge clk) disable iff (reset !== 1'b0) !write_enable || mask_enable);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wmask_in  (write_mask),
    .wdata_in  (write_data)
  );

endmodule
