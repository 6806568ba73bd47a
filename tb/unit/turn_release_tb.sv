`timescale 1ns/1ps

// The whole block with its lanes held in reset, so that every slice, filter result and turn word is
// zero, while RELEASE is written at edges placed against a marker and its boundary. The expected
// offsets follow the FIR input edges F + RELEASE + 8 + 4j on the grid in force at the boundary.
module turn_release_tb;

`ifdef BENCH_TAPS
  localparam int TAPS = `BENCH_TAPS;
`else
  localparam int TAPS = 24;
`endif

  localparam int LEAD = 64;
  localparam int ADVANCE = 27;
  localparam int TURN = 700;
  localparam int FRAME_PHASE = 5;
  localparam int DRIVE = 1000;
  localparam int SOFTWARE_WORD = 16'h2000;
  localparam int POINT = 40;

  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] LEAD_REG = 16'h0002;
  localparam logic [15:0] ADVANCE_REG = 16'h0003;
  localparam logic [15:0] RELEASE_REG = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0005;
  localparam logic [15:0] FLAGS = 16'h0006;
  localparam logic [15:0] SWAP_LATENCY = 16'h0008;
  localparam logic [15:0] TURN_LENGTH = 16'h0009;
  localparam logic [15:0] TURN_OFFSET = 16'h000A;
  localparam logic [15:0] TAP_COUNT = 16'h000B;

  // clocks, core at 133 MHz and cfg at 25 MHz, with no edge of one on an edge of the other
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rx_clk = 1'b0;

  always #3.75 core_clk = ~core_clk;
  always #7.5 rx_clk = ~rx_clk;

  initial begin
    #1.0;
    forever #20.0 cfg_clk = ~cfg_clk;
  end

  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        tm_frame = 1'b0;
  logic        tm_rev = 1'b0;
  logic [11:0] tm_ramp = 12'(POINT << 5);
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic [15:0] dac0_out;
  logic [15:0] dac1_out;
  logic [127:0] mon_out;
  logic [7:0]  scan_out;

  blff #(
    .TAPS (TAPS)
  ) dut (
    .rx_clk0   (rx_clk),
    .rx_clk1   (rx_clk),
    .rx_clk2   (rx_clk),
    .rx_clk3   (rx_clk),
    .rx_rst0_n (1'b0),
    .rx_rst1_n (1'b0),
    .rx_rst2_n (1'b0),
    .rx_rst3_n (1'b0),
    .rx_data0  (8'd0),
    .rx_data1  (8'd0),
    .rx_data2  (8'd0),
    .rx_data3  (8'd0),
    .rx_ctrl0  (1'b0),
    .rx_ctrl1  (1'b0),
    .rx_ctrl2  (1'b0),
    .rx_ctrl3  (1'b0),
    .drive0_in (16'(DRIVE)),
    .drive1_in (16'(DRIVE)),
    .dac0_out  (dac0_out),
    .dac1_out  (dac1_out),
    .tm_frame  (tm_frame),
    .tm_rev    (tm_rev),
    .tm_ramp   (tm_ramp),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .core_clk  (core_clk),
    .core_rst_n (core_rst_n),
    .mon_in    ('0),
    .mon_out   (mon_out),
    .test_clk  (1'b0),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  int passed = 0;
  int failed = 0;
  int edge_count = 0;

  task automatic check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40) begin
        $display("FAIL at edge %0d: %s", edge_count, what);
      end
    end
  endtask

  // edge numbers and timing block
  bit marker_at[int];

  always @(posedge core_clk) begin
    edge_count++;
    #1.0;
    tm_frame <= (edge_count + 1) % 64 == FRAME_PHASE;
    tm_rev <= marker_at.exists(edge_count + 1);
  end

  // The next cfg edge comes 16 core edges after the one three cfg edges back, since 16 core
  // periods are exactly three cfg periods.
  int cfg_edges [3];

  always @(posedge cfg_clk) begin
    cfg_edges[2] = cfg_edges[1];
    cfg_edges[1] = cfg_edges[0];
    cfg_edges[0] = edge_count;
  end

  // DAC windows, plain ones must carry the drive, marked ones must show the software word
  typedef struct {
    int    first;
    int    last;
    bit    marked;
    bit    seen0;
    bit    seen1;
    string name;
  } window_t;

  window_t windows[$];

  always @(posedge core_clk) begin
    #5.0;
    foreach (windows[i]) begin
      if (edge_count >= windows[i].first && edge_count <= windows[i].last) begin
        if (!windows[i].marked) begin
          check(dac0_out == 16'(DRIVE) && dac1_out == 16'(DRIVE),
                $sformatf("%s: DAC %0d and %0d, expected %0d", windows[i].name,
                          $signed(dac0_out), $signed(dac1_out), DRIVE));
        end else begin
          if ($signed(dac0_out) == DRIVE - SOFTWARE_WORD) windows[i].seen0 = 1'b1;
          if ($signed(dac1_out) == DRIVE - SOFTWARE_WORD) windows[i].seen1 = 1'b1;
        end
      end
    end
  end

  task automatic add_window(int first, int last, bit marked, string name);
    window_t item;
    item.first = first;
    item.last = last;
    item.marked = marked;
    item.seen0 = 1'b0;
    item.seen1 = 1'b0;
    item.name = name;
    windows.push_back(item);
  endtask

  task automatic close_windows();
    foreach (windows[i]) begin
      if (windows[i].marked) begin
        check(windows[i].seen0 && windows[i].seen1,
              $sformatf("%s: the software word did not reach both DAC ports", windows[i].name));
      end
    end
    windows.delete();
  endtask

  task automatic wait_edge(int edge_number);
    while (edge_count < edge_number) @(posedge core_clk);
  endtask

  // register port
  task automatic cfg_tick();
    @(posedge cfg_clk);
    #10.0;
  endtask

  task automatic finish_access(output logic [15:0] rdata);
    do begin
      cfg_tick();
    end while (!reg_ack);
    rdata = reg_rdata;
    reg_req = 1'b0;
    do begin
      cfg_tick();
    end while (reg_ack);
    cfg_tick();
  endtask

  task automatic access(bit write, logic [15:0] address, logic [15:0] data, output logic [15:0] rdata);
    cfg_tick();
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;
    finish_access(rdata);
  endtask

  task automatic write(logic [15:0] address, logic [15:0] data);
    logic [15:0] rdata;
    access(1'b1, address, data, rdata);
  endtask

  task automatic read(logic [15:0] address, output logic [15:0] rdata);
    access(1'b0, address, '0, rdata);
  endtask

  // The core takes an access at the third core edge after the cfg edge that accepts it. The request
  // is raised only before a cfg edge whose take edge lies in the window. Markers that follow the take
  // are placed as soon as the take edge is known.
  task automatic placed_write(logic [15:0] address, logic [15:0] data, int first, int last,
                              int marker_distance, output int take);
    logic [15:0] rdata;
    int next_take;
    forever begin
      @(posedge cfg_clk);
      #1.0;
      next_take = cfg_edges[2] + 16 + 3;
      if (next_take >= first && next_take <= last) break;
      if (next_take > last) begin
        check(1'b0, $sformatf("no cfg edge puts the take edge in %0d to %0d", first, last));
        break;
      end
    end
    #9.0;
    reg_addr = address;
    reg_we = 1'b1;
    reg_wdata = data;
    reg_req = 1'b1;
    @(posedge cfg_clk);
    #1.0;
    take = cfg_edges[0] + 3;
    check(take == next_take, $sformatf("take edge %0d, planned %0d", take, next_take));
    if (marker_distance > 0) begin
      for (int i = 0; i < 3; i++) begin
        marker_at[take + marker_distance + i * TURN] = 1'b1;
      end
    end
    #9.0;
    finish_access(rdata);
  endtask

  task automatic expect_register(logic [15:0] address, logic [15:0] mask, logic [15:0] wanted, string name);
    logic [15:0] rdata;
    read(address, rdata);
    check((rdata & mask) == wanted, $sformatf("%s reads 0x%04h, expected 0x%04h", name, rdata & mask, wanted));
  endtask

  // offset of the boundary from the FIR input edge that holds it
  function automatic int grid_offset(int boundary, int release_slot);
    return ((boundary - FRAME_PHASE - release_slot - 8) % 4 + 4) % 4;
  endfunction

  task automatic expect_turn(int boundary, int release_slot, string name);
    int offset;
    offset = grid_offset(boundary, release_slot);
    expect_register(TURN_OFFSET, 16'h0003, 16'(offset), {name, " TURN_OFFSET"});
    expect_register(SWAP_LATENCY, 16'h00FF, 16'(LEAD - offset), {name, " SWAP_LATENCY"});
  endtask

  task automatic expect_length(string name);
    expect_register(TURN_LENGTH, 16'h01FF, 16'(TURN / 4), {name, " TURN_LENGTH"});
    expect_register(STATUS, 16'h0010, 16'h0010, {name, " STATUS bit 4"});
  endtask

  task automatic load_taps();
    for (int channel = 0; channel < 2; channel++) begin
      for (int point = POINT; point <= POINT + 1; point++) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          write(16'h2000 | 16'(channel << 12) | 16'(point << 5) | 16'(tap),
                16'((37 * tap + 11 * point + 5 * channel) % 1024 - 512));
        end
      end
    end
  endtask

  task automatic core_reset();
    @(posedge core_clk);
    #2.0;
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #2.0;
    core_rst_n = 1'b1;
    repeat (4) cfg_tick();
  endtask

  // Input A and the cases around it: turn n - 1 from boundary first_boundary, a software word at
  // word 40 during it, and RELEASE written in the window, which is given against marker n
  task automatic episode(int first_marker, int window_first, int window_last, int old_slot,
                         int new_slot, string name);
    int marker_n;
    int boundary_n;
    int take;
    int slot_n;
    int failed_before;
    logic [15:0] rdata;

    failed_before = failed;

    marker_n = first_marker + TURN;
    boundary_n = marker_n + LEAD;

    wait_edge(first_marker + LEAD + 20);
    write(FLAGS, 16'h1FFF);
    wait_edge(first_marker + LEAD + 250);
    write(16'h4000 | 16'd40, 16'(SOFTWARE_WORD));
    write(16'h4100 | 16'd40, 16'(SOFTWARE_WORD));

    add_window(boundary_n - ADVANCE + 2, boundary_n + TURN - ADVANCE + 1, 1'b1, {name, " pass n"});
    add_window(boundary_n + TURN - ADVANCE + 2, boundary_n + 2 * TURN - ADVANCE + 1, 1'b0,
               {name, " pass n + 1"});

    placed_write(RELEASE_REG, 16'(new_slot), marker_n + window_first, marker_n + window_last, 0, take);
    $display("%s: RELEASE %0d to %0d taken at M + %0d, boundary at M + %0d", name, old_slot,
             new_slot, take - marker_n, LEAD);
    slot_n = (take <= boundary_n) ? new_slot : old_slot;

    wait_edge(((take > boundary_n) ? take : boundary_n) + 16);
    expect_turn(boundary_n, slot_n, {name, " turn n"});

    wait_edge(boundary_n + TURN + 16);
    expect_turn(boundary_n + TURN, new_slot, {name, " turn n + 1"});
    if (take <= boundary_n) begin
      expect_length({name, " turn n"});
    end

    wait_edge(boundary_n + 2 * TURN + 16);
    expect_length({name, " turn n + 1"});
    read(FLAGS, rdata);
    check(rdata[12] == 1'b0, $sformatf("%s: TURN_OVERRUN set, FLAGS 0x%04h", name, rdata));
    close_windows();
    $display("%s: %0d failed", name, failed - failed_before);
  endtask

  // Input B: software words 0 to 11, a core reset, RELEASE written, and the first marker the given
  // number of edges after the take
  task automatic start_up(int new_slot, int distance);
    int take;
    int marker;
    logic [15:0] rdata;
    string name;
    int failed_before;

    failed_before = failed;
    name = $sformatf("start-up, RELEASE %0d, marker at W + %0d", new_slot, distance);
    marker_at.delete();
    for (int word = 0; word < 12; word++) begin
      write(16'h4000 | 16'(word), 16'(SOFTWARE_WORD));
      write(16'h4100 | 16'(word), 16'(SOFTWARE_WORD));
    end
    core_reset();
    add_window(edge_count + 8, edge_count + 100000, 1'b0, {name, " DAC"});
    write(ADVANCE_REG, 16'(ADVANCE));
    write(CONTROL, 16'h0001);
    placed_write(RELEASE_REG, 16'(new_slot), edge_count + 12, edge_count + 40, distance, take);
    marker = take + distance;
    windows[0].last = marker + 2 * TURN + LEAD - ADVANCE + 1;

    wait_edge(marker + LEAD + 16);
    expect_turn(marker + LEAD, new_slot, {name, ", turn 1"});
    wait_edge(marker + TURN + LEAD + 16);
    expect_length({name, ", turn 1"});
    wait_edge(marker + 2 * TURN + LEAD - ADVANCE + 2);
    read(FLAGS, rdata);
    check(rdata[12] == 1'b0, $sformatf("%s: TURN_OVERRUN set, FLAGS 0x%04h", name, rdata));
    close_windows();
    $display("%s: %0d failed", name, failed - failed_before);
  endtask

  initial begin
    logic [15:0] rdata;
    int first_marker;
    int slot;

    repeat (6) @(posedge core_clk);
    cfg_rst_n = 1'b1;
    core_reset();

    $display("%0d taps", TAPS);
    read(TAP_COUNT, rdata);
    check(rdata == 16'(TAPS), $sformatf("TAP_COUNT reads %0d", rdata));
    load_taps();
    write(LEAD_REG, 16'(LEAD));
    write(ADVANCE_REG, 16'(ADVANCE));
    write(CONTROL, 16'h0001);

    // markers for the episodes, four turns each after two turns to settle
    first_marker = edge_count + 100;
    for (int i = 0; i < 50; i++) begin
      marker_at[first_marker + i * TURN] = 1'b1;
    end

    slot = 13;
    begin
      static int windows_first [11] = '{-8, -30, 0, 4, 10, 18, 26, 34, 40, 45, LEAD + 1};
      static int windows_last [11] = '{-1, -20, 5, 9, 16, 24, 32, 40, 46, 50, LEAD + 6};
      for (int i = 0; i < 11; i++) begin
        episode(first_marker + (2 + 4 * i) * TURN, windows_first[i], windows_last[i], slot,
                28 - slot, $sformatf("case %0d", i));
        slot = 28 - slot;
      end
    end

    for (int new_slot = 14; new_slot <= 16; new_slot++) begin
      for (int distance = 1; distance <= 6; distance++) begin
        start_up(new_slot, distance);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #3ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
