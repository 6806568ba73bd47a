`timescale 1ns/1ps

module turn_gates_tb;

  localparam int GRID   = 2;
  localparam int DELAY  = 10;
  localparam int LEAD   = 40;
  localparam int ROUNDS = 3;
  localparam int TURNS  = 12;

  logic        clk;
  logic        rst_n;
  logic        dac_rst_n;
  logic        scan_en;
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

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL edge %0d: %s", edge_count, what);
    end
  endfunction

  int unsigned seed = 32'h5eed1234;

  function automatic int unsigned random_word();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  always @(posedge clk) edge_count++;

  // turn schedule in slices from the first one after the reset
  int turn_start_slice [TURNS + 1];
  int first_edge;
  bit running;

  function automatic bit starts_turn(input int slice);
    for (int n = 0; n <= TURNS; n++) begin
      if (turn_start_slice[n] == slice) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit marker_at(input int e);
    for (int n = 0; n <= TURNS; n++) begin
      if (e == first_edge + GRID + 4 * turn_start_slice[n] - LEAD + 1) return 1'b1;
    end
    return 1'b0;
  endfunction

  // filter results on the slice grid, markers a lead ahead of each boundary
  always @(negedge clk) begin
    int e;
    int k;
    e = edge_count + 1;
    k = (e - first_edge - DELAY - GRID) / 4;
    y_valid      = rst_n && running && e >= first_edge + DELAY + GRID && (e - first_edge - DELAY - GRID) % 4 == 0;
    y_turn_start = y_valid && starts_turn(k);
    slice_load   = rst_n && running && e >= first_edge + GRID && (e - first_edge - GRID) % 4 == 0;
    turn_start   = slice_load && starts_turn((e - first_edge - GRID) / 4);
    rev_accept   = rst_n && running && marker_at(e);
    y0           = 16'(random_word());
    y1           = 16'(random_word());
    drive0_in    = 16'(random_word());
    drive1_in    = 16'(random_word());
  end

  // table accesses through the register port's handshake
  initial begin
    delay_req = 1'b0;
    delay_we = 1'b0;
    delay_addr = '0;
    delay_wdata = '0;
    forever begin
      repeat (3 + random_word() % 20) @(negedge clk);
      if (rst_n) begin
        delay_we = random_word() % 2;
        delay_addr = 9'(random_word());
        delay_wdata = 16'(random_word());
        delay_req = 1'b1;
        while (!(delay_ack && delay_req) && rst_n) @(negedge clk);
        delay_req = 1'b0;
      end
    end
  end

  // gated edges, counted between falling edges of the clock
  int current_edges;
  int next_edges;
  int hold_edges;
  int read_edges;

  always @(posedge dut.current_clk) current_edges++;
  always @(posedge dut.next_clk) next_edges++;
  always @(posedge dut.hold_clk) hold_edges++;
  always @(posedge dut.u_turn_mem.read_clk) read_edges++;

  // windows as planned, from the state before each edge
  bit current_due;
  bit next_due;
  bit hold_due;
  bit read_due;
  bit read_before;
  bit after_reset;
  bit writing;
  int written;

  int cycles;
  int current_open;
  int next_open;
  int hold_open;
  int read_open;
  int reads;
  int writes;

  always @(posedge clk) begin
    bit access;
    bit write;
    access = dut.u_turn_mem.u_ram.A_MEN;
    write  = dut.u_turn_mem.u_ram.A_WEN;

    current_due = !rst_n || dut.start_q || dut.phase_q == 2'd3;
    next_due    = !rst_n || dut.phase_q == 2'd0;
    hold_due    = !rst_n || (y_valid && (y_turn_start || (writing && written < 256)));
    read_due    = !rst_n || read_before || after_reset;

    // memory enables only in their own cycles
    check(!write || access, "write enable outside an access");
    check(dut.u_turn_mem.u_ram.A_REN == (access && !write), "read enable outside a read");

    if (!rst_n) begin
      writing = 1'b0;
      after_reset = 1'b1;
      read_before = 1'b0;
    end else begin
      after_reset = 1'b0;
      read_before = access && !write;
      reads += access && !write;
      writes += access && write;
      if (y_valid && y_turn_start) begin
        writing = 1'b1;
        written = 1;
      end else if (y_valid && writing) begin
        if (written >= 256) begin
          writing = 1'b0;
        end else begin
          written++;
        end
      end
    end
  end

  always @(negedge clk) begin
    cycles++;
    current_open += current_edges;
    next_open += next_edges;
    hold_open += hold_edges;
    read_open += read_edges;
    check(current_edges == int'(current_due), $sformatf("current_q gate passed %0d edges, planned %0d", current_edges, current_due));
    check(next_edges == int'(next_due), $sformatf("next_q gate passed %0d edges, planned %0d", next_edges, next_due));
    check(hold_edges == int'(hold_due), $sformatf("hold_q gate passed %0d edges, planned %0d", hold_edges, hold_due));
    check(read_edges == int'(read_due), $sformatf("rdata_q gate passed %0d edges, planned %0d", read_edges, read_due));
    current_edges = 0;
    next_edges = 0;
    hold_edges = 0;
    read_edges = 0;
  end

  // After a table write the read data is the written channel's half of the last word that the
  // memory gave to a read, also across a core reset.
  logic [31:0] last_read;
  logic        read_pending;
  logic        table_write;
  int          write_checks;

  always @(negedge clk) begin
    if (read_pending) last_read = dut.u_turn_mem.u_ram.A_DOUT;
    read_pending = dut.u_turn_mem.u_ram.A_MEN && dut.u_turn_mem.u_ram.A_REN;
    if (dut.table_issue_q) table_write = delay_we;
    if (rst_n && delay_ack && table_write && !$isunknown(last_read)) begin
      write_checks++;
      check(delay_rdata == (delay_addr[8] ? last_read[31:16] : last_read[15:0]),
            $sformatf("read data %h after a write, last word read %h", delay_rdata, last_read));
    end
  end

  task automatic wait_edge(input int target);
    while (edge_count < target) @(negedge clk);
  endtask

  initial begin
    int slice;

    passed = 0;
    failed = 0;
    edge_count = 0;
    running = 1'b0;
    first_edge = 0;
    for (int n = 0; n <= TURNS; n++) turn_start_slice[n] = -1000;
    scan_en = 1'b0;
    rst_n = 1'b0;
    lead_used = 7'(LEAD);
    turn_offset = 2'd1;
    corr_en = 1'b1;
    advance = 7'd20;

    for (int round = 0; round < ROUNDS; round++) begin
      wait_edge(edge_count + 6);
      @(negedge clk);
      rst_n = 1'b1;

      // turns of 20 to 40 slices, one of them longer than the memory
      first_edge = edge_count;
      slice = 20;
      for (int n = 0; n <= TURNS; n++) begin
        turn_start_slice[n] = slice;
        slice += (n == 4 && round == 1) ? 262 : 20 + random_word() % 21;
      end
      running = 1'b1;
      wait_edge(first_edge + GRID + 4 * turn_start_slice[TURNS] + 60);

      // the reset lands somewhere in a cycle
      @(posedge clk);
      #(0.7 + 1.9 * round);
      rst_n = 1'b0;
      running = 1'b0;
    end
    wait_edge(edge_count + 4);

    $display("turn_gates_tb: %0d cycles, %0d reads and %0d writes of the delay memory, %0d table writes checked",
             cycles, reads, writes, write_checks);
    $display("turn_gates_tb: gates open in %0d (current_q), %0d (next_q), %0d (hold_q), %0d (rdata_q) cycles",
             current_open, next_open, hold_open, read_open);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("gate windows differ from the plan");
    $finish;
  end

  initial begin
    #2ms;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("timeout");
    $finish;
  end

endmodule
