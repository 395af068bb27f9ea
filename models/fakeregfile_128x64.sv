// Two-port register file model
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic [63:0] wdata_in
);

  logic [63:0] memory [0:127];

  // write the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read, holding the last word while idle
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // The macro gives no defined read data for a word that is written in the same cycle. Skip
  // the first two edges after power-up, where the logic's reset has not yet reached it and the
  // data read is never used.
  logic [1:0] powerup_edges = 2'd0;

  always_ff @(posedge rclk) begin
    if (powerup_edges != 2'd2) begin
      powerup_edges <= powerup_edges + 2'd1;
    end
  end

  always_ff @(posedge rclk) begin
    if (powerup_edges == 2'd2 && ren_in && wen_in && raddr_in == waddr_in) begin
      $error("fakeregfile_128x64: read of word %0d while it is written", raddr_in);
    end
  end

endmodule
