`timescale 1ns / 1ps

module reg_reset_race_tb;

  localparam int TAPS = 24;
  localparam real CORE_PERIOD = 7.518;
  localparam real CFG_PERIOD = 40.0;
  localparam real RX_PERIOD = 15.036;
  localparam real TEST_PERIOD = 40.0;

  localparam logic [15:0] LEAD_ADDRESS = 16'h0002;
  localparam logic [15:0] LEAD_RESET = 16'd64;

  // sweep
  localparam int PHASES = 30;
  localparam real PHASE_START = 0.125;
  localparam real PHASE_STEP = 0.25;
  localparam int FIRST_CYCLE = -2;
  localparam int LAST_CYCLE = 8;
  localparam int POSITIONS = 8;
  localparam int PULSES = 8;

  // Fall positions and pulses are whole picoseconds of even count, and cfg_clk phases odd ones,
  // so that no fall or release of core_rst_n shares a time step with a cfg_clk edge.
  function automatic real fall_position(input int index);
    case (index)
      0:       return 0.6;
      1:       return 1.5;
      2:       return 2.4;
      3:       return 3.4;
      4:       return 4.4;
      5:       return 5.4;
      6:       return 6.3;
      default: return 7.2;
    endcase
  endfunction

  function automatic real pulse_length(input int index);
    case (index)
      0:       return 3.0 * CORE_PERIOD;
      1:       return 4.0 * CORE_PERIOD;
      2:       return 33.0;
      3:       return 5.0 * CORE_PERIOD;
      4:       return 6.0 * CORE_PERIOD;
      5:       return 45.0;
      6:       return 52.0;
      default: return 8.0 * CORE_PERIOD;
    endcase
  endfunction

  function automatic longint picoseconds(input realtime value);
    return longint'(value * 1000.0);
  endfunction

  // clocks
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic test_clk = 1'b0;
  logic [3:0] rx_clk = '0;
  realtime cfg_stretch = 0.0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(TEST_PERIOD / 2) test_clk = ~test_clk;

  // a low phase of cfg_clk is stretched to set its phase against core_clk
  initial begin
    forever begin
      #(CFG_PERIOD / 2) cfg_clk = 1'b1;
      #(CFG_PERIOD / 2) cfg_clk = 1'b0;
      if (cfg_stretch > 0.0) begin
        #(cfg_stretch);
        cfg_stretch = 0.0;
      end
    end
  end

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
    .tm_frame   (1'b0),
    .tm_rev     (1'b0),
    .tm_ramp    (12'h000),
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

  // the run in progress, for the copy monitor's messages
  bit      read_open = 1'b0;
  bit      run_reset = 1'b0;
  string   run_name = "";
  realtime ack_edge = -1.0;
  realtime least_reset = 1.0e9;
  realtime least_quiet = 1.0e9;
  realtime latest_ack = 0.0;
  string   least_reset_name = "";
  int      reset_reads = 0;
  int      race_copies = 0;
  int      races_by_cycle [FIRST_CYCLE:LAST_CYCLE];
  int      races_by_pulse [PULSES];
  int      run_cycle = 0;
  int      run_pulse = 0;

  // core read data
  // The port's data register samples the core's read data at the cfg_clk edge at which reg_ack
  // rises. The probe only observes the wire between the two.
  realtime rdata_change = -1.0;
  realtime rdata_change_before = -1.0;
  realtime read_change = -1.0;
  realtime completion_least = 1.0e9;
  realtime completion_most = -1.0e9;

  always @(dut.access_rdata) begin
    rdata_change_before = rdata_change;
    rdata_change = $realtime;
    if (read_open && read_change < 0.0) read_change = $realtime;
  end

  // port copies
  // Values read at the edge are those before it, and those read 1 ns later are its results.
  always @(posedge cfg_clk) begin
    logic        ack_before;
    logic [15:0] rdata_before;
    realtime     edge_time;
    realtime     change;
    realtime     quiet;

    ack_before = reg_ack;
    rdata_before = reg_rdata;
    edge_time = $realtime;
    #(1.0);
    change = (rdata_change > edge_time) ? rdata_change_before : rdata_change;
    quiet = edge_time - change;

    if (reg_ack === 1'b1 && ack_before !== 1'b1) begin
      ack_edge = edge_time;
      if (read_open && run_reset) begin
        reset_reads++;
        if (quiet < least_reset) begin
          least_reset = quiet;
          least_reset_name = run_name;
        end
        if (quiet < CFG_PERIOD) begin
          race_copies++;
          races_by_cycle[run_cycle]++;
          races_by_pulse[run_pulse]++;
        end
        check(quiet >= CFG_PERIOD, $sformatf("%s: the core's read data changed %0.3f ns before the port copied it into reg_rdata (%h) with reg_ack",
          run_name, quiet, reg_rdata));
      end else if (read_open) begin
        if (quiet < least_quiet) least_quiet = quiet;
        check(quiet >= CFG_PERIOD, $sformatf("%s: without reset, the core's read data changed %0.3f ns before the port copied it",
          run_name, quiet));
      end
    end else if (reg_rdata !== rdata_before) begin
      check(1'b0, $sformatf("%s: reg_rdata changed from %h to %h without reg_ack rising", run_name, rdata_before, reg_rdata));
    end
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

  // The cfg_clk edge after the next one is moved to land phase ns after a core_clk edge, and is
  // returned as the edge that accepts the next request.
  task automatic align_cfg(input real phase, output realtime accept_edge);
    longint core;
    longint next_edge;
    longint offset;
    longint stretch;

    core = picoseconds(CORE_PERIOD);
    @(posedge cfg_clk);
    next_edge = picoseconds($realtime) + picoseconds(CFG_PERIOD);
    offset = (next_edge - picoseconds(CORE_PERIOD / 2)) % core;
    stretch = (picoseconds(phase) - offset + core) % core;
    cfg_stretch = stretch / 1000.0;
    accept_edge = (next_edge + stretch) / 1000.0;
  endtask

  // One run: LEAD is written to a value other than its reset value and then read, and with
  // with_reset set core_rst_n falls at delay ns after the edge that takes the read.
  task automatic run(input int number, input real phase, input bit with_reset, input int cycle,
      input int position, input int pulse);
    logic [15:0] old;
    logic [15:0] rdata;
    logic [15:0] unused;
    realtime     accept_edge;
    realtime     take_edge;
    realtime     delay;
    realtime     fall;
    realtime     rise;
    realtime     deadline;
    realtime     request_low;

    old = 16'((number * 37 + 5) % 128);
    if (old == LEAD_RESET) old = 16'd63;
    access(1'b1, LEAD_ADDRESS, old, unused);
    repeat (2) @(negedge cfg_clk);

    // the core takes the read at the third core_clk edge after the accepting cfg_clk edge
    align_cfg(phase, accept_edge);
    take_edge = accept_edge + 3.0 * CORE_PERIOD - phase;
    delay = cycle * CORE_PERIOD + fall_position(position);
    fall = take_edge + delay;
    rise = fall + pulse_length(pulse);
    deadline = with_reset ? rise + 32.0 * CORE_PERIOD + 4.0 * CFG_PERIOD : accept_edge + 10.0 * CFG_PERIOD;

    run_reset = with_reset;
    run_cycle = cycle;
    run_pulse = pulse;
    if (with_reset) begin
      run_name = $sformatf("phase %0.3f ns, core_rst_n falling %0.3f ns after the take edge, low for %0.3f ns", phase, delay, pulse_length(pulse));
    end else begin
      run_name = $sformatf("phase %0.3f ns, no reset", phase);
    end

    @(negedge cfg_clk);
    reg_addr = LEAD_ADDRESS;
    reg_we = 1'b0;
    reg_wdata = 16'h0000;
    reg_req = 1'b1;
    read_open = 1'b1;
    read_change = -1.0;
    ack_edge = -1.0;
    @(posedge cfg_clk);
    check(picoseconds($realtime) == picoseconds(accept_edge),
      $sformatf("%s: the accepting cfg_clk edge came at %0.3f ns, expected %0.3f ns", run_name, $realtime, accept_edge));

    fork
      begin
        if (with_reset) begin
          #(fall - $realtime);
          core_rst_n = 1'b0;
          #(rise - $realtime);
          core_rst_n = 1'b1;
        end
      end
      begin
        while (reg_ack !== 1'b1 && $realtime < deadline + CFG_PERIOD) @(negedge cfg_clk);
        check(reg_ack === 1'b1 && ack_edge >= 0.0 && ack_edge <= deadline,
          $sformatf("%s: reg_ack rose at %0.3f ns, deadline %0.3f ns", run_name, ack_edge, deadline));
        if (with_reset && ack_edge > rise && ack_edge - rise > latest_ack) latest_ack = ack_edge - rise;
        rdata = reg_rdata;
        if (with_reset) begin
          check(rdata === old || rdata === LEAD_RESET,
            $sformatf("%s: reg_rdata %h with reg_ack, neither the value before the reset %h nor the reset value %h", run_name, rdata, old, LEAD_RESET));
        end else begin
          check(rdata === old, $sformatf("%s: reg_rdata %h with reg_ack, written %h", run_name, rdata, old));
        end
        reg_req = 1'b0;
        request_low = $realtime;
        while (reg_ack !== 1'b0 && $realtime < request_low + 4.0 * CFG_PERIOD) @(negedge cfg_clk);
        check(reg_ack === 1'b0, $sformatf("%s: reg_ack still high %0.3f ns after reg_req fell", run_name, $realtime - request_low));
        read_open = 1'b0;
      end
    join

    if (!with_reset && read_change >= 0.0) begin
      if (read_change - take_edge < completion_least) completion_least = read_change - take_edge;
      if (read_change - take_edge > completion_most) completion_most = read_change - take_edge;
    end

    repeat (4) @(negedge cfg_clk);
  endtask

  initial begin
    int number;
    int instants;
    real phase;

    fork
      begin
        #(40ms);
        check(1'b0, "watchdog: the bench did not finish");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
      end
    join_none

    foreach (races_by_cycle[cycle]) races_by_cycle[cycle] = 0;
    foreach (races_by_pulse[pulse]) races_by_pulse[pulse] = 0;

    repeat (24) @(negedge core_clk);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (8) @(negedge cfg_clk);

    // reads without a reset
    number = 0;
    for (int p = 0; p < PHASES; p++) begin
      phase = PHASE_START + p * PHASE_STEP;
      run(number, phase, 1'b0, 0, 0, 0);
      number++;
    end
    $display("without reset: %0d reads over %0d cfg_clk phases, the core's read data changed %0.3f to %0.3f ns after the take edge, least time from that change to the port's copy %0.3f ns",
      PHASES, PHASES, completion_least, completion_most, least_quiet);

    // reads with a core reset
    instants = 0;
    for (int p = 0; p < PHASES; p++) begin
      phase = PHASE_START + p * PHASE_STEP;
      for (int cycle = FIRST_CYCLE; cycle <= LAST_CYCLE; cycle++) begin
        for (int position = 0; position < POSITIONS; position++) begin
          for (int pulse = 0; pulse < PULSES; pulse++) begin
            run(number, phase, 1'b1, cycle, position, pulse);
            number++;
            instants++;
          end
        end
      end
    end

    $display("core_rst_n fell at %0d instants per phase, %0.3f to %0.3f ns after the take edge, low for %0.3f to %0.3f ns, over %0d cfg_clk phases %0.3f to %0.3f ns after a core_clk edge",
      (LAST_CYCLE - FIRST_CYCLE + 1) * POSITIONS, FIRST_CYCLE * CORE_PERIOD + fall_position(0),
      LAST_CYCLE * CORE_PERIOD + fall_position(POSITIONS - 1), pulse_length(0), pulse_length(PULSES - 1),
      PHASES, PHASE_START, PHASE_START + (PHASES - 1) * PHASE_STEP);
    $display("copies after a reset: %0d of %0d reads less than one cfg_clk period after a change of the core's read data, least time %0.3f ns (%s)",
      race_copies, reset_reads, least_reset, least_reset_name);
    $display("reads after a reset: reg_ack rose at most %0.3f ns after core_rst_n rose, bound %0.3f ns",
      latest_ack, 32.0 * CORE_PERIOD + 4.0 * CFG_PERIOD);
    for (int cycle = FIRST_CYCLE; cycle <= LAST_CYCLE; cycle++) begin
      if (races_by_cycle[cycle] > 0) $display("copies too early with core_rst_n falling in cycle %0d after the take edge: %0d", cycle, races_by_cycle[cycle]);
    end
    for (int pulse = 0; pulse < PULSES; pulse++) begin
      if (races_by_pulse[pulse] > 0) $display("copies too early with core_rst_n low for %0.3f ns: %0d", pulse_length(pulse), races_by_pulse[pulse]);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
