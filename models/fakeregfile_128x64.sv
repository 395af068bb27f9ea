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

  // The testbench can ask for a memory fault with +link_fault_edge=N. At the Nth rising edge of
  // wclk the model flips bit 16 of both 32-bit entries of every word, the parity bit of a link
  // entry, so that the slice reads entries with a parity error.
  int unsigned fault_edge = 0;
  int unsigned write_edges = 0;
  logic [63:0] fault_mask;

  initial begin
    if (!$value$plusargs("link_fault_edge=%d", fault_edge)) begin
      fault_edge = 0;
    end
  end

  always_ff @(posedge wclk) begin
    write_edges <= write_edges + 1;
  end

  assign fault_mask = (fault_edge != 0 && write_edges + 1 == fault_edge) ? 64'h0001_0000_0001_0000 : 64'd0;

  // write the masked bits
  always_ff @(posedge wclk) begin
    for (int word = 0; word < 128; word++) begin
      memory[word] <= memory[word] ^ fault_mask;
    end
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
