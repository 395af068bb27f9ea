// Nampa-MRB multicast replication buffer slice
module mrb #(
  parameter int NUM_GROUPS = 48
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,

  // ingress cell bus
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [3:0]   in_bytes,
  input  logic [7:0]   in_bitmap,
  input  logic [127:0] in_data,

  // egress ports
  output logic         eg0_valid,
  output logic         eg0_sop,
  output logic         eg0_eop,
  output logic [3:0]   eg0_bytes,
  output logic [127:0] eg0_data,
  input  logic         eg0_credit,
  output logic         eg1_valid,
  output logic         eg1_sop,
  output logic         eg1_eop,
  output logic [3:0]   eg1_bytes,
  output logic [127:0] eg1_data,
  input  logic         eg1_credit,
  output logic         eg2_valid,
  output logic         eg2_sop,
  output logic         eg2_eop,
  output logic [3:0]   eg2_bytes,
  output logic [127:0] eg2_data,
  input  logic         eg2_credit,
  output logic         eg3_valid,
  output logic         eg3_sop,
  output logic         eg3_eop,
  output logic [3:0]   eg3_bytes,
  output logic [127:0] eg3_data,
  input  logic         eg3_credit,
  output logic         eg4_valid,
  output logic         eg4_sop,
  output logic         eg4_eop,
  output logic [3:0]   eg4_bytes,
  output logic [127:0] eg4_data,
  input  logic         eg4_credit,
  output logic         eg5_valid,
  output logic         eg5_sop,
  output logic         eg5_eop,
  output logic [3:0]   eg5_bytes,
  output logic [127:0] eg5_data,
  input  logic         eg5_credit,
  output logic         eg6_valid,
  output logic         eg6_sop,
  output logic         eg6_eop,
  output logic [3:0]   eg6_bytes,
  output logic [127:0] eg6_data,
  input  logic         eg6_credit,
  output logic         eg7_valid,
  output logic         eg7_sop,
  output logic         eg7_eop,
  output logic [3:0]   eg7_bytes,
  output logic [127:0] eg7_data,
  input  logic         eg7_credit,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
