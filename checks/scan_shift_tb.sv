`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real TEST_PERIOD = 40.0;
  // The walking one sits in a field of zeros ahead of the 0011 pattern, at a different place in
  // each chain, so that a crossed or shortened chain shows as a wrong position.
  localparam int ZERO_FIELD = 64;
  localparam int WALK_START = 8;
  localparam int WALK_STEP = 5;
  localparam int TAIL = 16;

  logic test_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  initial begin
    #(TEST_PERIOD / 2);
    forever #(TEST_PERIOD / 2) test_clk = ~test_clk;
  end

  blff dut (
    .rx_clk0   (1'b0),
    .rx_clk1   (1'b0),
    .rx_clk2   (1'b0),
    .rx_clk3   (1'b0),
    .rx_rst0_n (1'b1),
    .rx_rst1_n (1'b1),
    .rx_rst2_n (1'b1),
    .rx_rst3_n (1'b1),
    .rx_data0  (8'h00),
    .rx_data1  (8'h00),
    .rx_data2  (8'h00),
    .rx_data3  (8'h00),
    .rx_ctrl0  (1'b0),
    .rx_ctrl1  (1'b0),
    .rx_ctrl2  (1'b0),
    .rx_ctrl3  (1'b0),
    .drive0_in (16'h0000),
    .drive1_in (16'h0000),
    .dac0_out  (),
    .dac1_out  (),
    .tm_frame  (1'b0),
    .tm_rev    (1'b0),
    .tm_ramp   (12'h000),
    .cfg_clk   (1'b0),
    .cfg_rst_n (1'b1),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (16'h0000),
    .reg_wdata (16'h0000),
    .reg_ack   (),
    .reg_rdata (),
    .core_clk  (1'b0),
    .core_rst_n(1'b1),
    .mon_in    (128'h0),
    .mon_out   (),
    .test_clk  (test_clk),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int length [CHAINS];
  int walk [CHAINS];
  int cycles = 0;

  // the walking one, then 0011 repeated over the chain at a phase of its own
  function automatic logic pattern(int chain, int index);
    if (index < 0 || index >= ZERO_FIELD + length[chain] + TAIL) return 1'b0;
    if (index < ZERO_FIELD) return index == walk[chain];
    return 1'(((index - ZERO_FIELD + chain) >> 1) & 1);
  endfunction

  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic first_expected [CHAINS];
  logic first_seen [CHAINS];
  int measured [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length for chain %0d: give +chain_length%0d=N", chain, chain);
      end
      walk[chain] = WALK_START + WALK_STEP * chain;
      compared[chain] = 0;
      mismatches[chain] = 0;
      measured[chain] = -1;
      if (ZERO_FIELD + 2 * length[chain] + TAIL > cycles) begin
        cycles = ZERO_FIELD + 2 * length[chain] + TAIL;
      end
    end

    // Input bit k is captured by the k-th rising edge, so the sample taken just before rising
    // edge m shows input bit m - length at the chain's output.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge test_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #(TEST_PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - length[chain];
        if (measured[chain] < 0 && scan_out[chain] === 1'b1 && cycle > walk[chain]) begin
          measured[chain] = cycle - walk[chain];
        end
        if (index >= 0 && index < ZERO_FIELD + length[chain] + TAIL) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern(chain, index)) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle;
              first_expected[chain] = pattern(chain, index);
              first_seen[chain] = scan_out[chain];
            end
            mismatches[chain]++;
          end
        end
      end
    end

    report();
  end

  task automatic report();
    int failed = 0;
    $display("shifted %0d test_clk cycles", cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && measured[chain] == length[chain]) begin
        $display("chain %0d  length %0d  measured %0d  bits %0d  PASS", chain, length[chain],
          measured[chain], compared[chain]);
      end else begin
        failed++;
        if (mismatches[chain] == 0) begin
          $display("chain %0d  length %0d  measured %0d  bits %0d  FAIL", chain, length[chain],
            measured[chain], compared[chain]);
        end else begin
          $display("chain %0d  length %0d  measured %0d  bits %0d  FAIL: %0d wrong, first at cycle %0d (expected %b, seen %b)",
            chain, length[chain], measured[chain], compared[chain], mismatches[chain],
            first_mismatch[chain], first_expected[chain], first_seen[chain]);
        end
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $finish;
  endtask

endmodule
