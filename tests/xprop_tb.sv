// Known control outputs after reset
`timescale 1ps/1ps

module xprop_tb;

  localparam int CORE_HALF_LOW = 417;
  localparam int CORE_HALF_HIGH = 416;
  localparam int MGMT_HALF = 2500;
  localparam int RESET_MGMT_CYCLES = 8;
  localparam int SETTLE_MGMT_CYCLES = 8;
  localparam int WATCH_MGMT_CYCLES = 60;

  logic         clk = 1'b0;
  logic         mgmt_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         mgmt_rst_n = 1'b0;

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_sop = 1'b0;
  logic         in_eop = 1'b0;
  logic [3:0]   in_bytes = '0;
  logic [7:0]   in_bitmap = '0;
  logic [127:0] in_data = '0;

  logic [7:0]   eg_valid;
  logic [7:0]   eg_sop;
  logic [7:0]   eg_eop;
  logic [3:0]   eg_bytes [8];
  logic [127:0] eg_data [8];
  logic [7:0]   eg_credit = '0;

  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_error;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // clocks
  always begin
    #CORE_HALF_LOW clk = 1'b1;
    #CORE_HALF_HIGH clk = 1'b0;
  end

  always #MGMT_HALF mgmt_clk = ~mgmt_clk;

  mrb dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_sop     (in_sop),
    .in_eop     (in_eop),
    .in_bytes   (in_bytes),
    .in_bitmap  (in_bitmap),
    .in_data    (in_data),
    .eg0_valid  (eg_valid[0]),
    .eg0_sop    (eg_sop[0]),
    .eg0_eop    (eg_eop[0]),
    .eg0_bytes  (eg_bytes[0]),
    .eg0_data   (eg_data[0]),
    .eg0_credit (eg_credit[0]),
    .eg1_valid  (eg_valid[1]),
    .eg1_sop    (eg_sop[1]),
    .eg1_eop    (eg_eop[1]),
    .eg1_bytes  (eg_bytes[1]),
    .eg1_data   (eg_data[1]),
    .eg1_credit (eg_credit[1]),
    .eg2_valid  (eg_valid[2]),
    .eg2_sop    (eg_sop[2]),
    .eg2_eop    (eg_eop[2]),
    .eg2_bytes  (eg_bytes[2]),
    .eg2_data   (eg_data[2]),
    .eg2_credit (eg_credit[2]),
    .eg3_valid  (eg_valid[3]),
    .eg3_sop    (eg_sop[3]),
    .eg3_eop    (eg_eop[3]),
    .eg3_bytes  (eg_bytes[3]),
    .eg3_data   (eg_data[3]),
    .eg3_credit (eg_credit[3]),
    .eg4_valid  (eg_valid[4]),
    .eg4_sop    (eg_sop[4]),
    .eg4_eop    (eg_eop[4]),
    .eg4_bytes  (eg_bytes[4]),
    .eg4_data   (eg_data[4]),
    .eg4_credit (eg_credit[4]),
    .eg5_valid  (eg_valid[5]),
    .eg5_sop    (eg_sop[5]),
    .eg5_eop    (eg_eop[5]),
    .eg5_bytes  (eg_bytes[5]),
    .eg5_data   (eg_data[5]),
    .eg5_credit (eg_credit[5]),
    .eg6_valid  (eg_valid[6]),
    .eg6_sop    (eg_sop[6]),
    .eg6_eop    (eg_eop[6]),
    .eg6_bytes  (eg_bytes[6]),
    .eg6_data   (eg_data[6]),
    .eg6_credit (eg_credit[6]),
    .eg7_valid  (eg_valid[7]),
    .eg7_sop    (eg_sop[7]),
    .eg7_eop    (eg_eop[7]),
    .eg7_bytes  (eg_bytes[7]),
    .eg7_data   (eg_data[7]),
    .eg7_credit (eg_credit[7]),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // control outputs, by clock
  int unknown_samples = 0;
  int core_samples = 0;
  int mgmt_samples = 0;
  bit watching = 1'b0;
  string first_unknown [string];

  function automatic void note_unknown(string name, logic [15:0] value, int width);
    logic [15:0] mask;
    mask = 16'((17'h1 << width) - 1);
    if (!$isunknown(value & mask)) begin
      return;
    end
    unknown_samples++;
    if (!first_unknown.exists(name)) begin
      first_unknown[name] = $sformatf("%0t ps (%b)", $time, value & mask);
      $display("xprop: %s unknown at %0t ps (%b)", name, $time, value & mask);
    end
  endfunction

  // Write the control outputs of each watched core cycle, so that runs from other start
  // states can be compared with this one.
  int trace = 0;

  initial begin
    string path;
    if ($value$plusargs("trace=%s", path)) begin
      trace = $fopen(path, "w");
      if (trace == 0) begin
        $fatal(1, "xprop: cannot write %s", path);
      end
    end
  end

  always @(negedge clk) begin
    if (watching && trace != 0) begin
      $fdisplay(trace, "%0t in_ready %b egN_valid %b egN_sop %b egN_eop %b reg_ack %b reg_error %b scan_out %h",
                $time, in_ready, eg_valid, eg_sop, eg_eop, reg_ack, reg_error, scan_out);
    end
  end

  always @(negedge clk) begin
    if (watching) begin
      core_samples++;
      note_unknown("in_ready", 16'(in_ready), 1);
      note_unknown("egN_valid", 16'(eg_valid), 8);
      note_unknown("egN_sop", 16'(eg_sop), 8);
      note_unknown("egN_eop", 16'(eg_eop), 8);
      note_unknown("scan_out", scan_out, 16);
    end
  end

  always @(negedge mgmt_clk) begin
    if (watching) begin
      mgmt_samples++;
      note_unknown("reg_ack", 16'(reg_ack), 1);
      note_unknown("reg_error", 16'(reg_error), 1);
    end
  end

  initial begin
    // Hold the design's assertions off until the resets have reached the logic, because
    // their disable conditions are themselves unknown in the first cycles from power-up.
    $assertoff;
    $display("xprop: every register starts unknown; both resets low for %0d management cycles", RESET_MGMT_CYCLES);
    repeat (RESET_MGMT_CYCLES) @(posedge mgmt_clk);
    $asserton;
    $display("xprop: assertions on at %0t ps, with both resets still low", $time);

    // Release the resets on falling edges, apart from the rising edges that sample them.
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    $display("xprop: resets released at %0t ps", $time);

    repeat (SETTLE_MGMT_CYCLES) @(posedge mgmt_clk);
    watching = 1'b1;
    $display("xprop: watching control outputs from %0t ps", $time);
    repeat (WATCH_MGMT_CYCLES) @(posedge mgmt_clk);
    watching = 1'b0;

    $display("xprop: %0d core and %0d management samples, %0d with an unknown control output",
             core_samples, mgmt_samples, unknown_samples);
    if (trace != 0) begin
      $fclose(trace);
    end
    if (core_samples == 0 || mgmt_samples == 0) begin
      $error("xprop: no sample was taken");
    end else if (unknown_samples > 0) begin
      foreach (first_unknown[name]) begin
        $display("xprop: first unknown %s at %s", name, first_unknown[name]);
      end
      $error("xprop: FAIL (%0d control outputs unknown after reset)", first_unknown.num());
    end else begin
      $display("xprop: PASS (in_ready, egN_valid, egN_sop, egN_eop, reg_ack, reg_error and scan_out known after reset)");
    end
    $finish;
  end

endmodule
