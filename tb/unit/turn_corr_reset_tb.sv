`timescale 1ns/1ps

module turn_corr_reset_tb;

  localparam int GRID    = 2;
  localparam int DELAY   = 10;
  localparam int TURN    = 25;
  localparam int LEAD    = 40;
  localparam int ADVANCE = 20;
  localparam int ROUNDS  = 6;

  logic        clk;
  logic        rst_n;
  logic        dac_rst_n;
  logic        scan_en = 1'b0;
  logic [15:0] drive0_in;
  logic [15:0] drive1_in;
  logic [15:0] dac0_out;
  logic [15:0] dac1_out;
  logic [1:0]  clipped;
  logic [15:0] y0;
  logic [15:0] y1;
  logic        y_valid;
  logic        y_turn_start;
  logic        rev_accept;
  logic [6:0]  lead_used;
  logic [1:0]  turn_offset;
  logic        slice_load;
  logic        turn_start;
  logic        corr_en;
  logic [6:0]  advance;
  logic        delay_req;
  logic        delay_we;
  logic [8:0]  delay_addr;
  logic [15:0] delay_wdata;
  logic        delay_ack;
  logic [15:0] delay_rdata;
  logic [8:0]  turn_length;
  logic        turn_valid;
  logic        turn_overrun;

  assign dac_rst_n = rst_n;

  turn_corr dut (.*);

  initial clk = 1'b0;
  always #3.759 clk = ~clk;

  int passed;
  int failed;
  int edge_count;
  int first_slice;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL edge %0d: %s", edge_count, what);
    end
  endfunction

  always @(posedge clk) edge_count <= edge_count + 1;

  // Every slice is 30000 on channel 0 and -30000 on channel 1, in turns of
  // 25 slices, and each drive sits on the rail that the correction pushes
  // past, so every sample clips once the first read pass has begun.
  always @(negedge clk) begin
    int e;
    int k;
    e = edge_count + 1;
    k = (e - DELAY - GRID) / 4;
    y_valid      = rst_n && first_slice >= 0 && e >= DELAY + GRID && (e - DELAY - GRID) % 4 == 0;
    y_turn_start = y_valid && k >= first_slice && (k - first_slice) % TURN == 0;
    slice_load   = rst_n && e >= GRID && (e - GRID) % 4 == 0;
    turn_start   = slice_load && first_slice >= 0 && (e - GRID) / 4 >= first_slice
                   && ((e - GRID) / 4 - first_slice) % TURN == 0;
    rev_accept   = rst_n && first_slice >= 0 && e > GRID + 4 * first_slice - LEAD
                   && (e - 1 + LEAD - GRID - 4 * first_slice) % (4 * TURN) == 0;
  end

  task automatic wait_edge(input int target);
    while (edge_count < target) @(negedge clk);
  endtask

  initial begin
    int release_edge;
    real offset;

    passed = 0;
    failed = 0;
    edge_count = 0;
    first_slice = -1;
    rst_n = 1'b0;
    drive0_in = 16'h8000;
    drive1_in = 16'h7fff;
    y0 = 16'd30000;
    y1 = -16'sd30000;
    lead_used = 7'(LEAD);
    turn_offset = 2'd0;
    corr_en = 1'b1;
    advance = 7'(ADVANCE);
    delay_req = 1'b0;
    delay_we = 1'b0;
    delay_addr = '0;
    delay_wdata = '0;

    for (int round = 0; round < ROUNDS; round++) begin
      wait_edge(edge_count + 8);
      @(negedge clk);
      rst_n = 1'b1;
      release_edge = edge_count + 1;
      first_slice = (release_edge + 160 - GRID + 3) / 4;

      // nothing clips before the first read pass
      while (edge_count < GRID + 4 * (first_slice + TURN) - ADVANCE) begin
        @(negedge clk);
        check(clipped == 2'b00, $sformatf("round %0d: clip event before the first read pass", round));
      end

      // then every sample clips, until the reset lands somewhere in a cycle
      wait_edge(edge_count + 4 * TURN + 13 * round);
      check(clipped == 2'b11, $sformatf("round %0d: clipped is %b in the read pass", round, clipped));
      @(posedge clk);
      offset = 0.3 + 1.1 * round;
      #(offset);
      rst_n = 1'b0;
      first_slice = -1;
      #0.1;
      check(clipped == 2'b00, $sformatf("round %0d: clipped is %b %0.1f ns after the reset", round, clipped, offset + 0.1));
      check(dac0_out == 16'h0 && dac1_out == 16'h0, $sformatf("round %0d: DAC not zero after the reset", round));
      repeat (3) begin
        @(negedge clk);
        check(clipped == 2'b00, $sformatf("round %0d: clip event in reset", round));
      end
    end

    $display("turn_corr_reset_tb: %0d resets in the middle of clipping", ROUNDS);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
