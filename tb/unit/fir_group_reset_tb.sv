`timescale 1ns/1ps

module fir_group_reset_tb;

  localparam int ROUNDS = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        slice_load = 1'b0;
  logic [15:0] slice_in = '0;
  logic [15:0] slice_out;
  logic        shadow_write = 1'b0;
  logic [11:0] shadow_data = '0;
  logic [1:0][11:0] shadow_before = '0;
  logic [1:0][11:0] shadow_last;
  logic [3:0]  swap = '0;
  logic [1:0]  swap_offset = '0;
  logic [29:0] partial0;
  logic [29:0] partial1;

  fir_group dut (.*);

  always #3.759 clk = ~clk;

  int passed;
  int failed;
  int edge_count;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL edge %0d: %s", edge_count, what);
    end
  endfunction

  int unsigned seed = 32'h0f1e2d3c;

  function automatic int unsigned random_word();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  // delay line and tap state as the interface asks for them after a core reset
  logic [3:0][15:0] line;
  bit               taps_zero;

  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      line = '0;
      taps_zero = 1'b1;
    end else begin
      if (slice_load) line = {line[2:0], slice_in};
      if (swap[0]) taps_zero = 1'b0;
    end
  end

  always @(negedge rst_n) begin
    line = '0;
    taps_zero = 1'b1;
  end

  int line_checks;
  int zero_checks;

  always @(negedge clk) begin
    line_checks++;
    check(slice_out === line[3], $sformatf("slice_out %h, expected %h", slice_out, line[3]));
    if (taps_zero) begin
      zero_checks++;
      check(partial0 === '0 && partial1 === '0,
            $sformatf("partial sums %h %h with zero taps", partial0, partial1));
    end
  end

  // slices every four cycles and a tap set swapped in at a slice, tap j in its cycle j, as the
  // interpolator gives them
  task automatic run_slices(input int count);
    for (int n = 0; n < count; n++) begin
      for (int step = 0; step < 4; step++) begin
        @(negedge clk);
        slice_load = step == 0;
        if (step == 0) slice_in = 16'(random_word() | 1);
        swap = (n == count - 3) ? 4'b0001 << step : 4'b0000;
      end
    end
    @(negedge clk);
    slice_load = 1'b0;
    swap = '0;
    slice_in = '0;
  endtask

  task automatic write_taps();
    for (int n = 0; n < 8; n++) begin
      @(negedge clk);
      shadow_write = 1'b1;
      shadow_data = 12'(random_word() | 1);
      shadow_before = {12'(random_word() | 1), 12'(random_word() | 1)};
      swap_offset = 2'(random_word());
    end
    @(negedge clk);
    shadow_write = 1'b0;
  endtask

  // The core reset synchronizer holds the unit's reset over two edges at least, so the shortest
  // reset here is two edges long, which leaves half of an unreset delay line in place.
  task automatic core_reset(input int edges);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  initial begin
    passed = 0;
    failed = 0;
    edge_count = 0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    for (int round = 0; round < ROUNDS; round++) begin
      write_taps();
      run_slices(8);
      core_reset(round == 0 ? 2 : round + 1);
      run_slices(6);
    end
    repeat (4) @(negedge clk);

    $display("fir_group_reset_tb: %0d cycles, %0d with zero taps", line_checks, zero_checks);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("state after a core reset differs from the interface");
    $finish;
  end

  initial begin
    #1ms;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("timeout");
    $finish;
  end

endmodule
