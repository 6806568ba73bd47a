`timescale 1ns / 1ps

module memory_reset_tb;

  localparam int TAPS = 24;
  localparam int GROUPS = TAPS / 4;
  localparam real CORE_PERIOD = 7.518;
  localparam real CFG_PERIOD = 40.0;
  localparam real RX_PERIOD = 15.036;
  localparam real TEST_PERIOD = 40.0;

  // reset instants, from two to fourteen cycles after the marker
  localparam real SWEEP_START = 2.0 * CORE_PERIOD;
  localparam real SWEEP_LENGTH = 12.0 * CORE_PERIOD;
  localparam real SWEEP_STEP = 0.25;

  localparam logic [6:0] RAMP_POINT = 7'd40;
  localparam logic [4:0] FRACTION = 5'd9;

  // clocks
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic test_clk = 1'b0;
  logic [3:0] rx_clk = '0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  always #(TEST_PERIOD / 2) test_clk = ~test_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      #(1.1 + 2.9 * lane);
      forever #(RX_PERIOD / 2) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // ports
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [15:0]  reg_wdata = '0;
  logic         tm_frame = 1'b0;
  logic         tm_rev = 1'b0;
  logic [11:0]  tm_ramp = '0;
  wire  [15:0]  dac0_out;
  wire  [15:0]  dac1_out;
  wire          reg_ack;
  wire  [15:0]  reg_rdata;
  wire  [127:0] mon_out;
  wire  [7:0]   scan_out;

  blff #(
    .TAPS (TAPS)
  ) dut (
    .rx_clk0    (rx_clk[0]),
    .rx_clk1    (rx_clk[1]),
    .rx_clk2    (rx_clk[2]),
    .rx_clk3    (rx_clk[3]),
    .rx_rst0_n  (core_rst_n),
    .rx_rst1_n  (core_rst_n),
    .rx_rst2_n  (core_rst_n),
    .rx_rst3_n  (core_rst_n),
    .rx_data0   (8'h00),
    .rx_data1   (8'h00),
    .rx_data2   (8'h00),
    .rx_data3   (8'h00),
    .rx_ctrl0   (1'b0),
    .rx_ctrl1   (1'b0),
    .rx_ctrl2   (1'b0),
    .rx_ctrl3   (1'b0),
    .drive0_in  (16'h0123),
    .drive1_in  (16'hfedc),
    .dac0_out   (dac0_out),
    .dac1_out   (dac1_out),
    .tm_frame   (tm_frame),
    .tm_rev     (tm_rev),
    .tm_ramp    (tm_ramp),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .mon_in     ('0),
    .mon_out    (mon_out),
    .test_clk   (test_clk),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) $display("FAIL %0.3f ns: %s", $realtime, what);
    end
  endfunction

  // frame strobe every 64 cycles from cycle 8 after each release
  int cycle = 0;

  always @(negedge core_clk) begin
    cycle = core_rst_n ? cycle + 1 : 0;
    tm_frame = core_rst_n && (cycle % 64 == 8);
  end

  // memory pin monitor
  // A flop's output changes in the time step of its clock edge, so any other change of a memory
  // input comes from an asynchronous clear.
  realtime last_edge = -1.0;
  realtime last_clock_change = -1.0;
  bit watching = 1'b0;
  int pin_faults = 0;
  int table_writes = 0;
  int table_reads = 0;
  int delay_accesses = 0;
  realtime last_table_write = -1.0;

  always @(posedge core_clk) last_edge = $realtime;
  always @(core_clk) last_clock_change = $realtime;

  task automatic pin_change(input string memory, input string pins);
    if (watching && $realtime != last_edge) begin
      pin_faults++;
      check(1'b0, $sformatf("%s inputs %s change %0.3f ns after the core_clk edge", memory, pins, $realtime - last_edge));
    end
  endtask

  task automatic clock_change(input string memory);
    if (watching && $realtime != last_clock_change) begin
      pin_faults++;
      check(1'b0, $sformatf("%s A_CLK changes between core_clk edges", memory));
    end
  endtask

  for (genvar g = 0; g < GROUPS; g++) begin : g_tap_watch
    wire          men = dut.u_tap_interp.g_memory[g].u_tap_mem.u_ram.A_MEN;
    wire          wen = dut.u_tap_interp.g_memory[g].u_tap_mem.u_ram.A_WEN;
    wire          ren = dut.u_tap_interp.g_memory[g].u_tap_mem.u_ram.A_REN;
    wire [7:0]    addr = dut.u_tap_interp.g_memory[g].u_tap_mem.u_ram.A_ADDR;
    wire [47:0]   din = dut.u_tap_interp.g_memory[g].u_tap_mem.u_ram.A_DIN;
    wire [47:0]   bm = dut.u_tap_interp.g_memory[g].u_tap_mem.u_ram.A_BM;
    wire          clk = dut.u_tap_interp.g_memory[g].u_tap_mem.u_ram.A_CLK;
    wire [154:0]  pins = {men, wen, ren, addr, din, bm};

    always @(pins) pin_change($sformatf("tap memory %0d", g), $sformatf("%h", pins));
    always @(clk) clock_change($sformatf("tap memory %0d", g));

    always @(posedge core_clk) begin
      if (watching && men === 1'b1 && wen === 1'b1) begin
        table_writes++;
        last_table_write = $realtime;
      end
      if (watching && men === 1'b1 && ren === 1'b1) table_reads++;
    end
  end

  wire          delay_men = dut.u_turn_corr.u_turn_mem.u_ram.A_MEN;
  wire          delay_wen = dut.u_turn_corr.u_turn_mem.u_ram.A_WEN;
  wire          delay_ren = dut.u_turn_corr.u_turn_mem.u_ram.A_REN;
  wire [7:0]    delay_addr = dut.u_turn_corr.u_turn_mem.u_ram.A_ADDR;
  wire [31:0]   delay_din = dut.u_turn_corr.u_turn_mem.u_ram.A_DIN;
  wire [31:0]   delay_bm = dut.u_turn_corr.u_turn_mem.u_ram.A_BM;
  wire          delay_clk = dut.u_turn_corr.u_turn_mem.u_ram.A_CLK;
  wire [74:0]   delay_pins = {delay_men, delay_wen, delay_ren, delay_addr, delay_din, delay_bm};

  always @(delay_pins) pin_change("delay memory", $sformatf("%h", delay_pins));
  always @(delay_clk) clock_change("delay memory");

  always @(posedge core_clk) begin
    if (watching && delay_men === 1'b1) delay_accesses++;
  end

  // register port
  task automatic finish_access(output logic [15:0] rdata);
    while (reg_ack !== 1'b1) @(negedge cfg_clk);
    rdata = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(negedge cfg_clk);
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [15:0] data, output logic [15:0] rdata);
    @(negedge cfg_clk);
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;
    @(negedge cfg_clk);
    finish_access(rdata);
  endtask

  // tap table words and their expected contents
  logic [11:0] expected [logic [15:0]];

  function automatic logic [15:0] tap_address(input int channel, input int point, input int tap);
    return 16'h2000 | 16'(channel << 12) | 16'(point << 5) | 16'(tap);
  endfunction

  task automatic write_tap(input logic [15:0] address, input logic [11:0] value);
    logic [15:0] unused;
    access(1'b1, address, {4'd0, value}, unused);
    expected[address] = value;
  endtask

  task automatic check_tap(input logic [15:0] address, input string when);
    logic [15:0] rdata;
    access(1'b0, address, 16'h0000, rdata);
    check(rdata === {{4{expected[address][11]}}, expected[address]},
      $sformatf("%s: tap word %h reads %h, written %h", when, address, rdata, expected[address]));
  endtask

  task automatic reset_core(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // One run: a first marker opens a turn, so that the correction unit writes the delay memory,
  // and a tap write is requested so that it waits behind the reads of a second marker. With
  // sweep set, core_rst_n falls at the given delay after that marker's edge.
  task automatic run(input int point, input bit sweep, input real delay, output realtime marker_edge);
    logic [15:0] address;
    logic [11:0] value;
    logic [15:0] unused;

    address = tap_address(point % 2, RAMP_POINT + (point / 2) % 2, (point * 7) % TAPS);
    value = 12'(point * 12'h3a5 + 12'h1c3);

    reset_core(8);
    repeat (100) @(negedge core_clk);
    tm_rev = 1'b1;
    tm_ramp = {RAMP_POINT, FRACTION};
    @(negedge core_clk);
    tm_rev = 1'b0;
    repeat (100) @(negedge core_clk);

    // the port takes the request at the next cfg_clk edge, and the second marker is sampled at
    // the first core_clk edge after it
    @(negedge cfg_clk);
    reg_addr = address;
    reg_we = 1'b1;
    reg_wdata = {4'd0, value};
    reg_req = 1'b1;
    @(posedge cfg_clk);
    #0.01;
    tm_rev = 1'b1;
    @(posedge core_clk);
    marker_edge = $realtime;
    #0.01;
    tm_rev = 1'b0;
    expected[address] = value;

    fork
      begin
        if (sweep) begin
          #(marker_edge + delay - $realtime);
          core_rst_n = 1'b0;
          repeat (6) @(negedge core_clk);
          core_rst_n = 1'b1;
        end
      end
      begin
        finish_access(unused);
      end
    join

    check_tap(address, $sformatf("run %0d, reset %0.2f ns after the marker", point, delay));
  endtask

  initial begin
    int points;
    int reads_before;
    int writes_before;
    int delay_before;
    realtime marker_time;

    fork
      begin
        #(20ms);
        check(1'b0, "watchdog: the bench did not finish");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
      end
    join_none

    repeat (24) @(negedge core_clk);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (16) @(negedge core_clk);
    watching = 1'b1;

    // both ramp points of the marker on both channels
    for (int channel = 0; channel < 2; channel++) begin
      for (int point = 0; point < 2; point++) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          write_tap(tap_address(channel, RAMP_POINT + point, tap), 12'(channel * 12'h5a3 + point * 12'h111 + tap * 12'h02b));
        end
      end
    end

    // without a reset, the reads, the waiting write and delay memory accesses fall in the window
    reads_before = table_reads;
    writes_before = table_writes;
    delay_before = delay_accesses;
    run(0, 1'b0, 0.0, marker_time);
    check(table_reads - reads_before >= 20, $sformatf("%0d table reads in the run, expected the marker's", table_reads - reads_before));
    check(table_writes - writes_before == 1, $sformatf("%0d table writes in the run, expected one", table_writes - writes_before));
    check(last_table_write - marker_time > SWEEP_START && last_table_write - marker_time < SWEEP_START + SWEEP_LENGTH,
      $sformatf("the table write lands %0.2f ns after the marker edge, outside the swept instants", last_table_write - marker_time));
    check(delay_accesses - delay_before >= 10, $sformatf("%0d delay memory accesses in the run", delay_accesses - delay_before));
    $display("without reset: %0d table reads, %0d table write at %0.2f ns after the marker edge, %0d delay memory accesses",
      table_reads - reads_before, table_writes - writes_before, last_table_write - marker_time, delay_accesses - delay_before);

    points = int'(SWEEP_LENGTH / SWEEP_STEP) + 1;
    for (int k = 0; k < points; k++) begin
      run(k + 1, 1'b1, SWEEP_START + k * SWEEP_STEP, marker_time);
    end
    $display("core_rst_n fell at %0d instants, %0.2f to %0.2f ns after the marker edge, %0d memory input changes between edges",
      points, SWEEP_START, SWEEP_START + (points - 1) * SWEEP_STEP, pin_faults);

    // every word written survives
    reset_core(8);
    repeat (16) @(negedge core_clk);
    foreach (expected[address]) begin
      check_tap(address, "final read");
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
