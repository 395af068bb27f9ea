// Scan shift through every chain
`timescale 1ps/1ps

module shift_tb;

  localparam int CHAINS = 16;
  localparam int HALF_PERIOD = 5000;
  localparam int EXTRA_CYCLES = 200;

  logic         clk = 1'b0;
  logic         mgmt_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         mgmt_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         in_ready;
  logic [7:0]   eg_valid;
  logic [7:0]   eg_sop;
  logic [7:0]   eg_eop;
  logic [3:0]   eg_bytes [8];
  logic [127:0] eg_data [8];
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_error;

  // Run both clocks at the shift rate, in phase.
  always #HALF_PERIOD clk = ~clk;
  always #HALF_PERIOD mgmt_clk = ~mgmt_clk;

  mrb dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_sop     (1'b0),
    .in_eop     (1'b0),
    .in_bytes   (4'd0),
    .in_bitmap  (8'd0),
    .in_data    (128'd0),
    .eg0_valid  (eg_valid[0]),
    .eg0_sop    (eg_sop[0]),
    .eg0_eop    (eg_eop[0]),
    .eg0_bytes  (eg_bytes[0]),
    .eg0_data   (eg_data[0]),
    .eg0_credit (1'b0),
    .eg1_valid  (eg_valid[1]),
    .eg1_sop    (eg_sop[1]),
    .eg1_eop    (eg_eop[1]),
    .eg1_bytes  (eg_bytes[1]),
    .eg1_data   (eg_data[1]),
    .eg1_credit (1'b0),
    .eg2_valid  (eg_valid[2]),
    .eg2_sop    (eg_sop[2]),
    .eg2_eop    (eg_eop[2]),
    .eg2_bytes  (eg_bytes[2]),
    .eg2_data   (eg_data[2]),
    .eg2_credit (1'b0),
    .eg3_valid  (eg_valid[3]),
    .eg3_sop    (eg_sop[3]),
    .eg3_eop    (eg_eop[3]),
    .eg3_bytes  (eg_bytes[3]),
    .eg3_data   (eg_data[3]),
    .eg3_credit (1'b0),
    .eg4_valid  (eg_valid[4]),
    .eg4_sop    (eg_sop[4]),
    .eg4_eop    (eg_eop[4]),
    .eg4_bytes  (eg_bytes[4]),
    .eg4_data   (eg_data[4]),
    .eg4_credit (1'b0),
    .eg5_valid  (eg_valid[5]),
    .eg5_sop    (eg_sop[5]),
    .eg5_eop    (eg_eop[5]),
    .eg5_bytes  (eg_bytes[5]),
    .eg5_data   (eg_data[5]),
    .eg5_credit (1'b0),
    .eg6_valid  (eg_valid[6]),
    .eg6_sop    (eg_sop[6]),
    .eg6_eop    (eg_eop[6]),
    .eg6_bytes  (eg_bytes[6]),
    .eg6_data   (eg_data[6]),
    .eg6_credit (1'b0),
    .eg7_valid  (eg_valid[7]),
    .eg7_sop    (eg_sop[7]),
    .eg7_eop    (eg_eop[7]),
    .eg7_bytes  (eg_bytes[7]),
    .eg7_data   (eg_data[7]),
    .eg7_credit (1'b0),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // chain table: chain, length, inversions from scan_in to scan_out
  int length [CHAINS];
  bit inverts [CHAINS];
  int longest = 0;

  task automatic read_chains();
    string path;
    int handle;
    int chain;
    int chain_length;
    int chain_inverts;
    int found = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "shift: +chains=FILE is missing");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "shift: cannot open %s", path);
    end
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = -1;
    end
    while ($fscanf(handle, "%d %d %d\n", chain, chain_length, chain_inverts) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1 || length[chain] != -1) begin
        $fatal(1, "shift: bad line for chain %0d in %s", chain, path);
      end
      length[chain] = chain_length;
      inverts[chain] = chain_inverts[0];
      longest = (chain_length > longest) ? chain_length : longest;
      found++;
    end
    $fclose(handle);
    if (found != CHAINS) begin
      $fatal(1, "shift: %s lists %0d chains, not %0d", path, found, CHAINS);
    end
  endtask

  // Make a pattern bit from a 32-bit LFSR per chain, so that chains differ and long runs are rare.
  function automatic logic [31:0] next_state(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  logic [31:0] lfsr [CHAINS];
  bit history [CHAINS][$];
  int errors [CHAINS];
  int compared [CHAINS];
  int cycles;

  initial begin
    read_chains();
    cycles = longest + EXTRA_CYCLES;
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 32'h1357_9bdf ^ (32'(k) * 32'h0101_0101);
      $display("shift: chain %0d, %0d flops, output %s", k, length[k], inverts[k] ? "inverted" : "true");
    end
    $display("shift: scan_en = 1, test_mode = 1, both clocks at 100 MHz, %0d shift cycles", cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Drive the next bits away from the rising edge.
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        lfsr[k] = next_state(lfsr[k]);
        scan_in[k] = lfsr[k][0];
        history[k].push_back(lfsr[k][0]);
      end

      @(posedge clk);
      #(HALF_PERIOD / 2);

      // After L edges the bit driven L cycles ago stands at the output.
      for (int k = 0; k < CHAINS; k++) begin
        logic expected;
        if (cycle + 1 < length[k]) begin
          continue;
        end
        expected = history[k][cycle + 1 - length[k]] ^ inverts[k];
        compared[k]++;
        if (scan_out[k] !== expected) begin
          errors[k]++;
          if (errors[k] <= 3) begin
            $display("shift: chain %0d cycle %0d scan_out %b, expected %b", k, cycle, scan_out[k], expected);
          end
        end
      end
    end

    begin
      int failed = 0;
      for (int k = 0; k < CHAINS; k++) begin
        $display("shift: chain %0d compared %0d bits, %0d wrong", k, compared[k], errors[k]);
        if (errors[k] > 0 || compared[k] < EXTRA_CYCLES) begin
          failed++;
        end
      end
      if (failed > 0) begin
        $error("shift: FAIL (%0d of %0d chains did not shift the pattern intact)", failed, CHAINS);
      end else begin
        $display("shift: PASS (%0d chains shifted the pattern intact)", CHAINS);
      end
    end
    $finish;
  end

endmodule
