// Link memory wrapper
module mrb_link_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [1:0]  write_half,
  input  logic [63:0] write_data
);

  // Drive each half-word's mask pins from one net, so that hold repair buffers two nets, not 64.
  // The bank drives each net from a flop of its own.
  logic [63:0] write_mask;

  assign write_mask = {{32{write_half[1]}}, {32{write_half[0]}}};

  fakeregfile_128x64 u_macro (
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
