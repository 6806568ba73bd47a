`timescale 1ns/1ps

module fir_group_gates_tb;

  localparam int TURNS = 10;

  // the reset starts low with no falling edge, as in a two-state start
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

  // gated clock edges in each core_clk cycle
  // gates 2 to 5 load active taps 0 to 3, and the swap also shifts the shadow taps
  logic [5:0] gated_edge = '0;

  always @(posedge dut.delay_clk)  gated_edge[0] = 1'b1;
  always @(posedge dut.shadow_clk) gated_edge[1] = 1'b1;
  always @(posedge dut.g_active[0].active_clk) gated_edge[2] = 1'b1;
  always @(posedge dut.g_active[1].active_clk) gated_edge[3] = 1'b1;
  always @(posedge dut.g_active[2].active_clk) gated_edge[4] = 1'b1;
  always @(posedge dut.g_active[3].active_clk) gated_edge[5] = 1'b1;

  // planned windows
  logic [5:0] window;
  int         seen_edges [6];
  int         planned_edges [6];

  always @(posedge clk) begin
    edge_count++;
    window = {swap, shadow_write || swap[2:0] != 3'd0, slice_load} | {6{!rst_n || scan_en}};
  end

  always @(negedge clk) begin
    for (int gate = 0; gate < 6; gate++) begin
      seen_edges[gate] += gated_edge[gate];
      planned_edges[gate] += window[gate];
      check(gated_edge[gate] == window[gate],
            $sformatf("gate %0d passed %0d, planned %0d", gate, gated_edge[gate], window[gate]));
    end
    gated_edge = '0;
  end

  // stimulus, changed at the falling edge
  task automatic cycle();
    @(negedge clk);
    slice_load = 1'b0;
    shadow_write = 1'b0;
    swap = '0;
    slice_in = 16'($urandom);
    shadow_data = 12'($urandom);
    shadow_before = {12'($urandom), 12'($urandom)};
    swap_offset = 2'($urandom);
  endtask

  // turns of slices with eight shadow writes and a swap each, tap j loaded in cycle j of a slice
  task automatic run_turns(input int count);
    for (int turn = 0; turn < count; turn++) begin
      int length = $urandom_range(20, 40);
      int writes_at = $urandom_range(2, 6);
      int swap_at = $urandom_range(10, 16);
      int writes_left = 0;
      for (int k = 0; k < length; k++) begin
        int gap = 4;
        if ($urandom_range(15) == 0 && k != swap_at) gap = $urandom_range(1, 7);
        if (k == writes_at) writes_left = 8;
        for (int step = 0; step < gap; step++) begin
          cycle();
          slice_load = step == 0;
          swap = (k == swap_at && step < 4) ? 4'b0001 << step : 4'b0000;
          if (writes_left > 0) begin
            shadow_write = 1'b1;
            writes_left--;
          end
        end
      end
    end
  endtask

  function automatic void check_cleared(input string when);
    check(dut.delay_q === '0, $sformatf("delay line %h %s", dut.delay_q, when));
    check(dut.shadow_q === '0, $sformatf("shadow taps %h %s", dut.shadow_q, when));
    for (int j = 0; j < 4; j++) begin
      check(dut.active[j] === '0, $sformatf("active taps %0d %h %s", j, dut.active[j], when));
    end
  endfunction

  initial begin
    repeat (4) cycle();
    check_cleared("after the first reset");
    @(negedge clk) rst_n = 1'b1;
    run_turns(TURNS / 2);

    // core reset in the middle of a turn, then shift mode for a few cycles
    @(negedge clk) rst_n = 1'b0;
    repeat (5) cycle();
    check_cleared("in a core reset");
    @(negedge clk) rst_n = 1'b1;
    @(negedge clk) scan_en = 1'b1;
    repeat (24) cycle();
    @(negedge clk) scan_en = 1'b0;

    run_turns(TURNS / 2);
    repeat (8) cycle();

    for (int gate = 0; gate < 6; gate++) begin
      $display("gate %0d: %0d edges of %0d, planned %0d", gate, seen_edges[gate], edge_count,
               planned_edges[gate]);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("FIR GROUP GATES PASS");
    end else begin
      $error("FIR GROUP GATES FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("timeout");
    $finish;
  end

endmodule
