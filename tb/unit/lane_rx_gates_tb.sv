`timescale 1ns/1ps

module lane_rx_gates_tb;

  localparam int ROUNDS = 4;

  logic       clk;
  logic       rst_n;
  logic [7:0] rx_data;
  logic       rx_ctrl;
  logic [3:0] read_pointer;
  logic [2:0] read_address;

  logic [3:0] high_write_pointer;
  logic       high_overflow;
  logic       high_read_marker;
  logic [7:0] high_read_data;
  logic [3:0] low_write_pointer;
  logic       low_overflow;
  logic       low_read_marker;
  logic [5:0] low_read_data;

  lane_rx #(
    .STORED_BITS (8)
  ) dut_high (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .rx_data       (rx_data),
    .rx_ctrl       (rx_ctrl),
    .read_pointer  (read_pointer),
    .read_address  (read_address),
    .write_pointer (high_write_pointer),
    .overflow      (high_overflow),
    .read_marker   (high_read_marker),
    .read_data     (high_read_data)
  );

  lane_rx #(
    .STORED_BITS (6)
  ) dut_low (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .rx_data       (rx_data),
    .rx_ctrl       (rx_ctrl),
    .read_pointer  (read_pointer),
    .read_address  (read_address),
    .write_pointer (low_write_pointer),
    .overflow      (low_overflow),
    .read_marker   (low_read_marker),
    .read_data     (low_read_data)
  );

  initial clk = 1'b0;
  always #7.518 clk = ~clk;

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

  int unsigned seed = 32'h1a2b3c4d;

  function automatic int unsigned random_word();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  always @(posedge clk) edge_count++;

  // octets with a marker now and then, and a reader that trails the writer
  always @(negedge clk) begin
    rx_ctrl = random_word() % 16 == 0;
    rx_data = rx_ctrl && random_word() % 2 ? 8'h7c : 8'(random_word());
    read_pointer = 4'(random_word());
    read_address = 3'(random_word());
  end

  // gated edges of each entry, counted between falling edges of the clock
  int high_edges [8];
  int low_edges [8];

  for (genvar entry = 0; entry < 8; entry++) begin : g_count
    always @(posedge dut_high.g_entry[entry].entry_clk) high_edges[entry]++;
    always @(posedge dut_low.g_entry[entry].entry_clk) low_edges[entry]++;
  end

  // the writer takes one entry a cycle from entry 0 after the reset
  int written;
  bit due [8];
  int cycles;
  int open_cycles;

  always @(posedge clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      due[entry] = !rst_n || written % 8 == entry;
    end
    written = rst_n ? written + 1 : 0;
  end

  always @(negedge clk) begin
    cycles++;
    for (int entry = 0; entry < 8; entry++) begin
      open_cycles += high_edges[entry];
      check(high_edges[entry] == int'(due[entry]),
            $sformatf("lane of 8 bits, entry %0d: gate passed %0d edges, planned %0d", entry, high_edges[entry], due[entry]));
      check(low_edges[entry] == int'(due[entry]),
            $sformatf("lane of 6 bits, entry %0d: gate passed %0d edges, planned %0d", entry, low_edges[entry], due[entry]));
      high_edges[entry] = 0;
      low_edges[entry] = 0;
    end
  end

  task automatic wait_edge(input int target);
    while (edge_count < target) @(negedge clk);
  endtask

  initial begin
    passed = 0;
    failed = 0;
    edge_count = 0;
    written = 0;
    rst_n = 1'b0;

    for (int round = 0; round < ROUNDS; round++) begin
      wait_edge(edge_count + 3 + round);
      @(negedge clk);
      rst_n = 1'b1;
      wait_edge(edge_count + 200 + 37 * round);

      // the reset lands somewhere in a cycle
      @(posedge clk);
      #(0.9 + 3.1 * round);
      rst_n = 1'b0;
    end
    wait_edge(edge_count + 4);

    $display("lane_rx_gates_tb: %0d cycles, %0d entry loads in each lane", cycles, open_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("gate windows differ from the plan");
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
