`timescale 1ns / 1ps

module tap_gates_tb;

  parameter int TAPS = 24;
  parameter int SEED = 1;

  localparam int GROUPS = TAPS / 4;
  localparam int TURNS = 40;
  localparam int WINDOW_FIRST = 4;
  localparam int WINDOW_LAST = 14;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // edge k rises at 10k - 5 ns
  always #5 clk = ~clk;

  logic        tm_rev = 1'b0;
  logic [11:0] tm_ramp = '0;
  logic        slice_load = 1'b0;
  logic [1:0]  grid_phase = '0;
  logic        frame_seen = 1'b0;
  logic [6:0]  lead = 7'd64;
  logic        swap_hold = 1'b0;
  logic        tap_req = 1'b0;
  logic        tap_we = 1'b0;
  logic [12:0] tap_addr = '0;
  logic [11:0] tap_wdata = '0;

  logic                    tap_ack;
  logic [11:0]             tap_rdata;
  logic                    rev_accept;
  logic [6:0]              lead_used;
  logic [1:0]              turn_offset;
  logic                    swap_done;
  logic                    turn_start;
  logic                    shadow_write;
  logic [GROUPS-1:0][11:0] shadow_data;

  tap_interp #(
    .TAPS (TAPS)
  ) u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .tm_rev       (tm_rev),
    .tm_ramp      (tm_ramp),
    .slice_load   (slice_load),
    .grid_phase   (grid_phase),
    .frame_seen   (frame_seen),
    .lead         (lead),
    .swap_hold    (swap_hold),
    .tap_req      (tap_req),
    .tap_we       (tap_we),
    .tap_addr     (tap_addr),
    .tap_wdata    (tap_wdata),
    .tap_ack      (tap_ack),
    .tap_rdata    (tap_rdata),
    .rev_accept   (rev_accept),
    .lead_used    (lead_used),
    .turn_offset  (turn_offset),
    .swap_done    (swap_done),
    .turn_start   (turn_start),
    .shadow_write (shadow_write),
    .shadow_data  (shadow_data)
  );

  function automatic int edge_now();
    return int'(($time + 5) / 10);
  endfunction

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at edge %0d: %s", edge_now(), what);
      end
    end
  endfunction

  // edges that each gate passes, by edge number
  bit blend_edge [GROUPS][int];
  bit read_edge [GROUPS][int];
  bit read_issued [GROUPS][int];
  int markers [$];
  int reset_edges = 0;
  int reset_blend_edges [GROUPS];
  int reset_read_edges [GROUPS];
  int last_edge = 0;

  for (genvar g = 0; g < GROUPS; g++) begin : g_watch
    always @(posedge u_dut.blend_clk[g]) begin
      if (rst_n) begin
        blend_edge[g][edge_now()] = 1'b1;
      end else begin
        reset_blend_edges[g]++;
      end
    end

    always @(posedge u_dut.g_memory[g].u_tap_mem.read_clk) begin
      if (rst_n) begin
        read_edge[g][edge_now()] = 1'b1;
      end else begin
        reset_read_edges[g]++;
      end
    end

    // pins before the edge, so a read at edge k opens the gate for edge k + 1
    always @(posedge clk) begin
      if (rst_n && u_dut.g_memory[g].u_tap_mem.u_ram.A_MEN && u_dut.g_memory[g].u_tap_mem.u_ram.A_REN) begin
        read_issued[g][edge_now()] = 1'b1;
      end
    end
  end

  // markers as sampled, and the accept one edge later
  always @(posedge clk) begin
    if (rst_n) begin
      last_edge = edge_now();
      if (tm_rev) begin
        markers.push_back(edge_now());
      end
      if (rev_accept) begin
        check(markers.size() != 0 && markers[$] == edge_now() - 1, "rev_accept without the marker of the edge before");
      end else if (markers.size() != 0 && markers[$] == edge_now() - 1) begin
        check(1'b0, $sformatf("marker at edge %0d not accepted", markers[$]));
      end
      check(u_dut.blend_window_north_q == u_dut.blend_window_south_q, "window flops differ");
    end else begin
      reset_edges++;
    end
  end

  // slice grid
  always @(negedge clk) begin
    slice_load <= rst_n && ((edge_now() + 1) % 4 == 2);
    grid_phase <= 2'(edge_now());
  end

  // table port, held from the request to the acknowledge as the register file holds it
  task automatic table_access(input bit write, input int group);
    @(negedge clk);
    tap_req = 1'b1;
    tap_we = write;
    tap_addr = {1'($urandom), 7'($urandom), 3'(group), 2'($urandom)};
    tap_wdata = 12'($urandom);
    do begin
      @(posedge clk);
    end while (!tap_ack);
    @(negedge clk);
    tap_req = 1'b0;
    tap_we = 1'b0;
  endtask

  task automatic marker(input int lead_value, input int point);
    @(negedge clk);
    lead = 7'(lead_value);
    tm_rev = 1'b1;
    tm_ramp = {7'(point), 5'($urandom)};
    swap_hold = 1'($urandom);
    @(negedge clk);
    tm_rev = 1'b0;
    tm_ramp = 12'($urandom);
    swap_hold = 1'b0;
  endtask

  // each turn waits past the boundary of the one before, with table traffic beside the reads
  task automatic turn(input int lead_value);
    int wait_cycles;
    marker(lead_value, $urandom_range(0, 127));
    fork
      begin
        repeat ($urandom_range(0, 12)) @(negedge clk);
        table_access(1'($urandom), $urandom_range(0, GROUPS - 1));
      end
      begin
        repeat (lead_value + 1) @(negedge clk);
      end
    join
    wait_cycles = $urandom_range(0, 40);
    repeat (wait_cycles) @(negedge clk);
    repeat ($urandom_range(0, 3)) table_access(1'($urandom), $urandom_range(0, 7));
  endtask

  initial begin
    void'($urandom(SEED));
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    frame_seen = 1'b1;
    @(negedge clk);
    frame_seen = 1'b0;
    repeat (10) @(negedge clk);

    repeat (4) table_access(1'b1, $urandom_range(0, GROUPS - 1));
    repeat (4) table_access(1'b0, $urandom_range(0, GROUPS - 1));
    for (int n = 0; n < TURNS; n++) begin
      turn((n < 4) ? 32 + n : $urandom_range(32, 64));
    end
    repeat (40) @(negedge clk);

    // gates open in reset
    for (int g = 0; g < GROUPS; g++) begin
      check(reset_blend_edges[g] == reset_edges,
            $sformatf("blend gate %0d passed %0d of %0d edges in reset", g, reset_blend_edges[g], reset_edges));
      check(reset_read_edges[g] == reset_edges,
            $sformatf("read gate %0d passed %0d of %0d edges in reset", g, reset_read_edges[g], reset_edges));
    end

    // blend gates: edges M + 4 to M + 14 of every accepted marker M, and no other
    begin
      bit window [int];
      int count;
      foreach (markers[n]) begin
        for (int k = markers[n] + WINDOW_FIRST; k <= markers[n] + WINDOW_LAST; k++) begin
          window[k] = 1'b1;
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        count = 0;
        for (int k = 1; k <= last_edge; k++) begin
          if (window.exists(k) != blend_edge[g].exists(k)) begin
            count++;
            check(1'b0, $sformatf("blend gate %0d %s edge %0d", g, window.exists(k) ? "missed" : "passed", k));
          end
        end
        check(blend_edge[g].size() == (WINDOW_LAST - WINDOW_FIRST + 1) * markers.size(),
              $sformatf("blend gate %0d passed %0d edges for %0d markers", g, blend_edge[g].size(), markers.size()));
        check(count == 0, $sformatf("blend gate %0d off its window at %0d edges", g, count));
      end
    end

    // read gates: the edge after each read, and no other
    for (int g = 0; g < GROUPS; g++) begin
      int count;
      count = 0;
      for (int k = 1; k <= last_edge; k++) begin
        if (read_issued[g].exists(k - 1) != read_edge[g].exists(k)) begin
          count++;
          check(1'b0, $sformatf("read gate %0d %s edge %0d", g, read_edge[g].exists(k) ? "passed" : "missed", k));
        end
      end
      check(count == 0, $sformatf("read gate %0d off its window at %0d edges", g, count));
      check(read_edge[g].size() >= 10 * markers.size(),
            $sformatf("read gate %0d passed only %0d edges", g, read_edge[g].size()));
    end

    check(markers.size() == TURNS, $sformatf("%0d markers", markers.size()));
    $display("%0d markers, %0d reset edges, blend gate 0 passed %0d edges, read gate 0 passed %0d",
             markers.size(), reset_edges, blend_edge[0].size(), read_edge[0].size());
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tap_gates_tb failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "tap_gates_tb: time-out");
  end

endmodule
