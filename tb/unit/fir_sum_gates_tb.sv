`timescale 1ns/1ps

module fir_sum_gates_tb;

  localparam int TAPS   = 24;
  localparam int GROUPS = TAPS / 4;
  localparam int LEVELS = $clog2(GROUPS);
  localparam int GATES  = LEVELS + 1;
  localparam int TURNS  = 12;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      scan_en = 1'b0;
  logic                      slice_load = 1'b0;
  logic                      turn_start = 1'b0;
  logic [GROUPS-1:0][29:0]   partial0 = '0;
  logic [GROUPS-1:0][29:0]   partial1 = '0;
  logic [15:0]               y0;
  logic [15:0]               y1;
  logic                      y_valid;
  logic                      y_turn_start;
  logic [1:0]                saturated;

  fir_sum #(
    .TAPS (TAPS)
  ) dut (.*);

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
  logic [GATES-1:0] gated_edge = '0;

  always @(posedge dut.g_level[1].sum_clk) gated_edge[0] = 1'b1;
  always @(posedge dut.g_level[2].sum_clk) gated_edge[1] = 1'b1;
  always @(posedge dut.g_level[3].sum_clk) gated_edge[2] = 1'b1;
  always @(posedge dut.result_clk)         gated_edge[3] = 1'b1;

  // planned windows, from the bench's own record of the edges that took slice_load
  logic [15:0]      load_history = '0;
  logic [GATES-1:0] window;
  int               seen_edges [GATES];
  int               planned_edges [GATES];

  always @(posedge clk) begin
    edge_count++;
    // level L passes edge S + L + 5, y_q edge S + LEVELS + 6
    for (int gate = 0; gate < GATES; gate++) begin
      window[gate] = !rst_n || scan_en || load_history[gate + 5];
    end
    load_history <= rst_n ? {load_history[14:0], slice_load} : '0;
  end

  always @(negedge clk) begin
    for (int gate = 0; gate < GATES; gate++) begin
      seen_edges[gate] += gated_edge[gate];
      planned_edges[gate] += window[gate];
      check(gated_edge[gate] == window[gate],
            $sformatf("gate %0d passed %0d, planned %0d", gate, gated_edge[gate], window[gate]));
    end
    gated_edge = '0;
  end

  // expected results of the finished slices
  typedef struct {
    logic [15:0] y [2];
    logic [1:0]  saturated;
    logic        turn_start;
  } result_t;

  result_t results [$];
  logic [15:0] turn_history = '0;

  function automatic void finish_slice(input bit turn);
    result_t result;
    for (int c = 0; c < 2; c++) begin
      longint total = 0;
      for (int g = 0; g < GROUPS; g++) begin
        total += c ? longint'($signed(partial1[g])) : longint'($signed(partial0[g]));
      end
      if (total >= longint'(1) <<< 26) begin
        result.y[c] = 16'h7fff;
        result.saturated[c] = 1'b1;
      end else if (total < -(longint'(1) <<< 26)) begin
        result.y[c] = 16'h8000;
        result.saturated[c] = 1'b1;
      end else begin
        result.y[c] = 16'(total >>> 11);
        result.saturated[c] = 1'b0;
      end
    end
    result.turn_start = turn;
    results.push_back(result);
  endfunction

  // the groups' sums are finished in the cycle before edge S + 6
  always @(posedge clk) begin
    if (!rst_n) begin
      results.delete();
    end else if (load_history[5]) begin
      finish_slice(turn_history[5]);
    end
    turn_history <= rst_n ? {turn_history[14:0], turn_start} : '0;
  end

  int slices_out;

  always @(negedge clk) begin
    if (rst_n && y_valid) begin
      if (results.size() == 0) begin
        check(1'b0, "y_valid with no finished slice");
      end else begin
        result_t expected;
        expected = results.pop_front();
        slices_out++;
        check(y0 == expected.y[0] && y1 == expected.y[1],
              $sformatf("y %h %h, expected %h %h", y1, y0, expected.y[1], expected.y[0]));
        check(saturated == expected.saturated,
              $sformatf("saturated %b, expected %b", saturated, expected.saturated));
        check(y_turn_start == expected.turn_start,
              $sformatf("y_turn_start %b, expected %b", y_turn_start, expected.turn_start));
      end
    end else if (rst_n) begin
      check(saturated == 2'b00, $sformatf("saturated %b outside y_valid", saturated));
    end
  end

  // stimulus, changed at the falling edge
  int shift;
  int slices_in;

  task automatic cycle();
    @(negedge clk);
    for (int g = 0; g < GROUPS; g++) begin
      partial0[g] = 30'($signed($urandom) >>> (shift + 2));
      partial1[g] = 30'($signed($urandom) >>> (shift + 2));
    end
    slice_load = 1'b0;
    turn_start = 1'b0;
  endtask

  task automatic slice(input bit turn, input int gap);
    cycle();
    shift = $urandom_range(3) * 3 + 1;
    slice_load = 1'b1;
    turn_start = turn;
    slices_in++;
    repeat (gap - 1) cycle();
  endtask

  task automatic run_turns(input int count);
    for (int turn = 0; turn < count; turn++) begin
      int length = $urandom_range(20, 40);
      for (int k = 0; k < length; k++) begin
        int gap = 4;
        // grid moved by RELEASE or a frame strobe
        if ($urandom_range(15) == 0) gap = $urandom_range(1, 7);
        slice(k == 0, gap);
      end
    end
  endtask

  initial begin
    repeat (3) cycle();
    rst_n = 1'b1;
    run_turns(TURNS / 2);

    // core reset in the middle of a turn, then shift mode for a few cycles
    repeat (2) slice(1'b0, 4);
    @(negedge clk) rst_n = 1'b0;
    repeat (5) cycle();
    @(negedge clk) rst_n = 1'b1;
    repeat (3) slice(1'b0, 4);
    @(negedge clk) scan_en = 1'b1;
    repeat (12) slice(1'b0, 4);
    @(negedge clk) scan_en = 1'b0;

    run_turns(TURNS / 2);
    repeat (20) cycle();

    for (int gate = 0; gate < GATES; gate++) begin
      $display("gate %0d: %0d edges of %0d, planned %0d", gate, seen_edges[gate], edge_count,
               planned_edges[gate]);
    end
    $display("%0d slices in, %0d results checked", slices_in, slices_out);
    check(slices_out > 20 * TURNS, "too few results checked");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("FIR SUM GATES PASS");
    end else begin
      $error("FIR SUM GATES FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("timeout");
    $finish;
  end

endmodule
