`timescale 1ns/1ps

module reg_core_tb;

  localparam int TAPS = 24;

  localparam int ID           = 'h0000;
  localparam int CONTROL      = 'h0001;
  localparam int LEAD         = 'h0002;
  localparam int ADVANCE      = 'h0003;
  localparam int RELEASE      = 'h0004;
  localparam int STATUS       = 'h0005;
  localparam int FLAGS        = 'h0006;
  localparam int LANE_LATENCY = 'h0007;
  localparam int SWAP_LATENCY = 'h0008;
  localparam int TURN_LENGTH  = 'h0009;
  localparam int TURN_OFFSET  = 'h000a;
  localparam int TAP_COUNT    = 'h000b;
  localparam int TAP_BASE     = 'h2000;
  localparam int DELAY_BASE   = 'h4000;

  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic core_sync_rst_n;
  logic cfg_sync_rst_n;
  logic core_ready;

  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [15:0] reg_wdata;
  logic        reg_ack;
  logic [15:0] reg_rdata;

  logic        access_req;
  logic        access_we;
  logic [15:0] access_addr;
  logic [15:0] access_wdata;
  logic        access_ack;
  logic [15:0] access_rdata;

  logic        corr_en;
  logic        swap_hold;
  logic [6:0]  lead;
  logic [6:0]  advance;
  logic [5:0]  release_slot;
  logic        frame_seen;
  logic        slice_load;
  logic        slice_first;
  logic [3:0]  lane_aligned;
  logic [3:0]  lane_misalign;
  logic [3:0]  lane_overflow;
  logic [1:0]  output_clipped;
  logic [1:0]  fir_saturated;
  logic        rev_accept;
  logic [1:0]  turn_offset;
  logic        swap_done;
  logic [8:0]  turn_length;
  logic        turn_valid;
  logic        tap_req;
  logic        tap_we;
  logic [12:0] tap_addr;
  logic [11:0] tap_wdata;
  logic        tap_ack;
  logic [11:0] tap_rdata;
  logic        delay_req;
  logic        delay_we;
  logic [8:0]  delay_addr;
  logic [15:0] delay_wdata;
  logic        delay_ack;
  logic [15:0] delay_rdata;

  initial core_clk = 1'b0;
  always #3.759 core_clk = ~core_clk;

  initial begin
    cfg_clk = 1'b0;
    #13.1;
    forever #20 cfg_clk = ~cfg_clk;
  end

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_sync_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (1'b0),
    .rst_out_n (cfg_sync_rst_n)
  );

  reset_sync u_core_ready (
    .clk       (cfg_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_ready)
  );

  reg_port u_reg_port (
    .clk          (cfg_clk),
    .rst_n        (cfg_sync_rst_n),
    .core_ready   (core_ready),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .access_req   (access_req),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_ack   (access_ack),
    .access_rdata (access_rdata)
  );

  reg_core #(
    .TAPS (TAPS)
  ) u_reg_core (
    .clk           (core_clk),
    .rst_n         (core_sync_rst_n),
    .scan_en       (1'b0),
    .access_req    (access_req),
    .access_we     (access_we),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_ack    (access_ack),
    .access_rdata  (access_rdata),
    .corr_en       (corr_en),
    .swap_hold     (swap_hold),
    .lead          (lead),
    .advance       (advance),
    .release_slot  (release_slot),
    .frame_seen    (frame_seen),
    .slice_load    (slice_load),
    .slice_first   (slice_first),
    .lane_aligned  (lane_aligned),
    .lane_misalign (lane_misalign),
    .lane_overflow (lane_overflow),
    .output_clipped (output_clipped),
    .fir_saturated (fir_saturated),
    .rev_accept    (rev_accept),
    .turn_offset   (turn_offset),
    .swap_done     (swap_done),
    .turn_start    (1'b0),
    .turn_length   (turn_length),
    .turn_valid    (turn_valid),
    .tap_req       (tap_req),
    .tap_we        (tap_we),
    .tap_addr      (tap_addr),
    .tap_wdata     (tap_wdata),
    .tap_ack       (tap_ack),
    .tap_rdata     (tap_rdata),
    .delay_req     (delay_req),
    .delay_we      (delay_we),
    .delay_addr    (delay_addr),
    .delay_wdata   (delay_wdata),
    .delay_ack     (delay_ack),
    .delay_rdata   (delay_rdata)
  );

  int passed;
  int failed;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL at %0t ns: %s", $time, what);
    end
  endfunction

  int unsigned seed = 32'h5eed1234;

  function automatic int unsigned random_word();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // table owners: a one-cycle acknowledge after a random wait, with the request
  // checked for stability and for its drop in the cycle after the acknowledge
  int tap_table[8192];
  int delay_table[512];
  int tap_wait_max;
  int delay_wait_max;

  int owner_countdown[2] = '{-1, -1};
  int owner_held[2];
  bit owner_perform[2];

  function automatic void owner_step(input int owner, input logic req, input int addr, input int wait_max, input logic ack, input string name);
    owner_perform[owner] = 1'b0;
    if (ack) begin
      check(!req, {name, " request not lowered in the cycle after its acknowledge"});
    end else if (!req) begin
      owner_countdown[owner] = -1;
    end else if (owner_countdown[owner] < 0) begin
      owner_countdown[owner] = random_range(0, wait_max);
      owner_held[owner] = addr;
    end else if (owner_countdown[owner] == 0) begin
      check(addr == owner_held[owner], {name, " address changed under its request"});
      owner_perform[owner] = 1'b1;
      owner_countdown[owner] = -1;
    end else begin
      owner_countdown[owner]--;
    end
  endfunction

  always @(negedge core_clk) begin
    int tap_index;
    if (!core_sync_rst_n) begin
      tap_ack = 1'b0;
      delay_ack = 1'b0;
      owner_countdown = '{-1, -1};
    end else begin
      owner_step(0, tap_req, int'(tap_addr), tap_wait_max, tap_ack, "tap");
      tap_ack = owner_perform[0];
      if (owner_perform[0]) begin
        tap_index = int'(tap_addr[4:0]);
        if (tap_we && tap_index < TAPS) tap_table[tap_addr] = int'(tap_wdata);
        tap_rdata = (tap_index < TAPS) ? 12'(tap_table[tap_addr]) : 12'h0;
      end
      owner_step(1, delay_req, int'(delay_addr), delay_wait_max, delay_ack, "delay");
      delay_ack = owner_perform[1];
      if (owner_perform[1]) begin
        if (delay_we) delay_table[delay_addr] = int'(delay_wdata);
        delay_rdata = 16'(delay_table[delay_addr]);
      end
    end
  end

  // master on the register port
  int ack_rise_time;

  always @(posedge reg_ack) ack_rise_time = int'($time);

  always @(negedge cfg_clk) begin
    if (!cfg_sync_rst_n) check(!reg_ack, "reg_ack high in cfg reset");
  end

  bit sent_we;
  int sent_addr;
  int sent_data;

  task automatic raise(input bit we, input int addr, input int data);
    reg_req   = 1'b1;
    reg_we    = we;
    reg_addr  = 16'(addr);
    reg_wdata = 16'(data);
    sent_we   = we;
    sent_addr = addr;
    sent_data = data;
  endtask

  // the core must take exactly what the master sent, whatever reset came between
  always @(posedge core_clk) begin
    if (core_sync_rst_n && u_reg_core.take) begin
      check(access_we == sent_we && int'(access_addr) == sent_addr && (!sent_we || int'(access_wdata) == sent_data),
            $sformatf("core took %0d %04h %04h, sent %0d %04h %04h", access_we, access_addr, access_wdata, sent_we, sent_addr, sent_data));
    end
  end

  task automatic finish_access(output int rdata);
    int cycles;
    cycles = 0;
    while (!reg_ack && cycles < 400) begin
      @(negedge cfg_clk);
      cycles++;
    end
    check(reg_ack, $sformatf("no acknowledge for address %04h", reg_addr));
    rdata = int'(reg_rdata);
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack && cycles < 10) begin
      @(negedge cfg_clk);
      cycles++;
    end
    check(!reg_ack, "reg_ack not lowered");
  endtask

  task automatic access(input bit we, input int addr, input int data, output int rdata);
    @(negedge cfg_clk);
    raise(we, addr, data);
    @(negedge cfg_clk);
    finish_access(rdata);
  endtask

  task automatic write_register(input int addr, input int data);
    int rdata;
    access(1'b1, addr, data, rdata);
  endtask

  task automatic expect_register(input int addr, input int expected, input string what);
    int rdata;
    access(1'b0, addr, 0, rdata);
    check(rdata == expected, $sformatf("%s: %04h reads %04h, expected %04h", what, addr, rdata, expected));
  endtask

  int unused[9] = '{'h000c, 'h000f, 'h0010, 'h1000, 'h1fff, 'h4200, 'h6000, 'h8000, 'hffff};
  int read_only[7] = '{ID, STATUS, LANE_LATENCY, SWAP_LATENCY, TURN_LENGTH, TURN_OFFSET, TAP_COUNT};

  // expected settings
  int control_value;
  int lead_value;
  int advance_value;
  int release_value;

  task automatic settings_reset();
    control_value = 0;
    lead_value = 64;
    advance_value = 0;
    release_value = 13;
  endtask

  task automatic expect_settings(input string what);
    expect_register(CONTROL, control_value, what);
    expect_register(LEAD, lead_value, what);
    expect_register(ADVANCE, advance_value, what);
    expect_register(RELEASE, release_value, what);
    check(corr_en == control_value[0] && swap_hold == control_value[1], {what, ": control outputs"});
    check(int'(lead) == lead_value && int'(advance) == advance_value && int'(release_slot) == release_value, {what, ": setting outputs"});
  endtask

  function automatic int setting_mask(input int addr);
    case (addr)
      CONTROL: return 'h0003;
      LEAD:    return 'h007f;
      ADVANCE: return 'h007f;
      RELEASE: return 'h003f;
      default: return 0;
    endcase
  endfunction

  task automatic remember_setting(input int addr, input int data);
    case (addr)
      CONTROL: control_value = data & 'h0003;
      LEAD:    lead_value    = data & 'h007f;
      ADVANCE: advance_value = data & 'h007f;
      RELEASE: release_value = data & 'h003f;
      default: ;
    endcase
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // core reset of a given length, released on a core clock phase that varies
  task automatic pulse_core_reset(input int length_ns, output int release_time);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
    release_time = int'($time);
  endtask

  initial begin
    int rdata;
    int data;
    int addr;
    int old_value;
    int new_value;
    int expected;
    int release_time;
    int assert_time;
    int tap_expected[int];
    int redone;
    int delay_expected[int];

    passed = 0;
    failed = 0;
    redone = 0;
    tap_wait_max = 6;
    delay_wait_max = 10;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    frame_seen = 1'b0;
    slice_load = 1'b0;
    slice_first = 1'b0;
    lane_aligned = '0;
    lane_misalign = '0;
    lane_overflow = '0;
    output_clipped = '0;
    fir_saturated = '0;
    rev_accept = 1'b0;
    turn_offset = '0;
    swap_done = 1'b0;
    turn_length = '0;
    turn_valid = 1'b0;
    tap_ack = 1'b0;
    tap_rdata = '0;
    delay_ack = 1'b0;
    delay_rdata = '0;
    settings_reset();
    #200;
    core_rst_n = 1'b1;
    #50;
    cfg_rst_n = 1'b1;

    // reset values and unused addresses
    expect_register(ID, 'hb1ff, "reset");
    expect_settings("reset");
    expect_register(STATUS, 0, "reset");
    expect_register(FLAGS, 0, "reset");
    expect_register(LANE_LATENCY, 0, "reset");
    expect_register(SWAP_LATENCY, 0, "reset");
    expect_register(TURN_LENGTH, 0, "reset");
    expect_register(TURN_OFFSET, 0, "reset");
    expect_register(TAP_COUNT, TAPS, "reset");
    for (int i = 0; i < 9; i++) begin
      write_register(unused[i], 'hffff);
      expect_register(unused[i], 0, "unused address");
    end

    // settings, with unused bits written as ones
    for (int i = 0; i < 24; i++) begin
      addr = random_range(CONTROL, RELEASE);
      data = random_range(0, 65535);
      write_register(addr, data);
      remember_setting(addr, data);
      expect_register(addr, data & setting_mask(addr), "setting");
    end
    expect_settings("settings");

    // read-only registers ignore writes
    for (int i = 0; i < 7; i++) write_register(read_only[i], 'h5a5a);
    expect_register(ID, 'hb1ff, "read-only");
    expect_register(TAP_COUNT, TAPS, "read-only");
    expect_register(TURN_LENGTH, 0, "read-only");
    expect_register(FLAGS, 0, "read-only");
    expect_settings("after read-only writes");

    // status inputs
    lane_aligned = 4'b1011;
    turn_valid = 1'b1;
    turn_length = 9'd256;
    expect_register(STATUS, 'h001b, "status");
    expect_register(TURN_LENGTH, 256, "turn length");
    lane_aligned = 4'b0100;
    turn_valid = 1'b0;
    turn_length = 9'd37;
    expect_register(STATUS, 'h0004, "status");
    expect_register(TURN_LENGTH, 37, "turn length");

    // sticky flags: misalignment pulses, overflow levels, write one to clear
    @(negedge core_clk);
    lane_misalign = 4'b0100;
    @(negedge core_clk);
    lane_misalign = 4'b0000;
    lane_overflow = 4'b0010;
    core_cycles(3);
    expect_register(FLAGS, 'h0042, "flags");
    write_register(FLAGS, 'h0040);
    expect_register(FLAGS, 'h0002, "flags after clearing misalignment");
    write_register(FLAGS, 'h0002);
    expect_register(FLAGS, 'h0002, "flags with the overflow still high");
    lane_overflow = 4'b0000;
    write_register(FLAGS, 'h00ff);
    expect_register(FLAGS, 'h0000, "flags cleared");

    // an event in the very cycle of its clear is kept
    fork
      write_register(FLAGS, 'h0080);
      begin
        @(negedge core_clk iff u_reg_core.flags_clear != 8'd0);
        lane_misalign = 4'b1000;
        @(negedge core_clk);
        lane_misalign = 4'b0000;
      end
    join
    expect_register(FLAGS, 'h0080, "flag set in the cycle of its clear");
    write_register(FLAGS, 'h0080);
    expect_register(FLAGS, 'h0000, "flags cleared");

    // clip and saturation flags, each on its own
    for (int bit_index = 8; bit_index < 12; bit_index++) begin
      int flag;
      flag = 1 << bit_index;
      @(negedge core_clk);
      {fir_saturated, output_clipped} = 4'(flag >> 8);
      @(negedge core_clk);
      {fir_saturated, output_clipped} = 4'b0000;
      core_cycles(3);
      expect_register(FLAGS, flag, $sformatf("flag %0d after one event", bit_index));
      write_register(FLAGS, 'hffff & ~flag);
      expect_register(FLAGS, flag, $sformatf("flag %0d after a write to the others", bit_index));
      write_register(FLAGS, flag);
      expect_register(FLAGS, 'h0000, $sformatf("flag %0d cleared", bit_index));

      // an event held through the clear keeps the bit
      {fir_saturated, output_clipped} = 4'(flag >> 8);
      write_register(FLAGS, flag);
      expect_register(FLAGS, flag, $sformatf("flag %0d with its event held", bit_index));
      {fir_saturated, output_clipped} = 4'b0000;
      write_register(FLAGS, flag);
      expect_register(FLAGS, 'h0000, $sformatf("flag %0d cleared after its event", bit_index));

      // an event in the very cycle of the clear is kept
      fork
        write_register(FLAGS, flag);
        begin
          @(negedge core_clk iff u_reg_core.flags_clear != '0);
          {fir_saturated, output_clipped} = 4'(flag >> 8);
          @(negedge core_clk);
          {fir_saturated, output_clipped} = 4'b0000;
        end
      join
      expect_register(FLAGS, flag, $sformatf("flag %0d set in the cycle of its clear", bit_index));

      // and one that ends in the cycle before the clear is not
      {fir_saturated, output_clipped} = 4'(flag >> 8);
      fork
        write_register(FLAGS, flag);
        begin
          @(negedge core_clk iff u_reg_core.flags_clear != '0);
          {fir_saturated, output_clipped} = 4'b0000;
        end
      join
      expect_register(FLAGS, 'h0000, $sformatf("flag %0d with its event ending before the clear", bit_index));
    end

    // all four set, the unused bits written, then a core reset
    @(negedge core_clk);
    {fir_saturated, output_clipped} = 4'b1111;
    @(negedge core_clk);
    {fir_saturated, output_clipped} = 4'b0000;
    core_cycles(3);
    write_register(FLAGS, 'hf000);
    expect_register(FLAGS, 'h0f00, "clip and saturation flags");
    pulse_core_reset(200, release_time);
    settings_reset();
    core_cycles(8);
    expect_register(FLAGS, 'h0000, "flags after a core reset");
    expect_settings("after a core reset");

    // lane latency: frame_seen in the cycle after F, slice_first in the cycle ending with e
    for (int i = 0; i < 4; i++) begin
      expected = 13 + 8 + i;
      @(negedge core_clk);
      frame_seen = 1'b1;
      @(negedge core_clk);
      frame_seen = 1'b0;
      core_cycles(expected - 2);
      slice_load = 1'b1;
      slice_first = (i != 2);
      @(negedge core_clk);
      slice_load = 1'b0;
      slice_first = 1'b0;
      core_cycles(64 - expected - 1);
      expect_register(LANE_LATENCY, (i == 2) ? 22 : expected, "lane latency");
    end

    // a missing strobe: slice 0 comes one multiframe later
    @(negedge core_clk);
    frame_seen = 1'b1;
    @(negedge core_clk);
    frame_seen = 1'b0;
    core_cycles(64 + 17 - 2);
    slice_load = 1'b1;
    slice_first = 1'b1;
    @(negedge core_clk);
    slice_load = 1'b0;
    slice_first = 1'b0;
    expect_register(LANE_LATENCY, 17, "lane latency after a missing strobe");

    // swap latency and turn offset, with a held marker that has no swap
    new_value = 0;
    for (int i = 0; i < 5; i++) begin
      data = random_range(0, 3);
      expected = random_range(32, 64) - data;
      @(negedge core_clk);
      rev_accept = 1'b1;
      turn_offset = 2'(data);
      @(negedge core_clk);
      rev_accept = 1'b0;
      turn_offset = 2'(~data);
      core_cycles(expected - 2);
      swap_done = (i != 3);
      @(negedge core_clk);
      swap_done = 1'b0;
      expect_register(TURN_OFFSET, data, "turn offset");
      if (i != 3) new_value = expected;
      expect_register(SWAP_LATENCY, new_value, "swap latency");
    end

    // tap table, taps of TAPS and above read zero
    for (int i = 0; i < 40; i++) begin
      tap_wait_max = random_range(0, 12);
      addr = random_range(0, 8191);
      if (i % 5 == 0) addr = (addr & 'h1fe0) | random_range(TAPS, 31);
      data = random_range(0, 65535);
      write_register(TAP_BASE + addr, data);
      tap_expected[addr] = ((addr & 31) < TAPS) ? (data & 'h0fff) : 0;
    end
    foreach (tap_expected[a]) begin
      expected = tap_expected[a];
      if (expected >= 2048) expected = expected | 'hf000;
      expect_register(TAP_BASE + a, expected, "tap table");
    end

    // delay memory window
    for (int i = 0; i < 24; i++) begin
      delay_wait_max = random_range(0, 20);
      addr = random_range(0, 511);
      data = random_range(0, 65535);
      write_register(DELAY_BASE + addr, data);
      delay_expected[addr] = data;
    end
    foreach (delay_expected[a]) expect_register(DELAY_BASE + a, delay_expected[a], "delay memory");

    // cfg reset alone in the middle of an access, and an access in the first
    // cycle after the reset ends
    for (int i = 0; i < 32; i++) begin
      bit keep;
      bit use_table;
      bit read;
      keep = i % 2;
      use_table = (i % 4) >= 2;
      read = (i % 8) >= 4;
      delay_wait_max = use_table ? 40 : 10;
      if (use_table) begin
        addr = random_range(0, 511);
        if (!delay_expected.exists(addr)) begin
          write_register(DELAY_BASE + addr, addr);
          delay_expected[addr] = addr;
        end
        old_value = delay_expected[addr];
        new_value = read ? old_value : random_range(0, 65535);
      end else begin
        addr = random_range(LEAD, ADVANCE);
        old_value = (addr == LEAD) ? lead_value : advance_value;
        new_value = read ? old_value : random_range(0, 127);
      end
      @(negedge cfg_clk);
      raise(!read, use_table ? DELAY_BASE + addr : addr, new_value);
      repeat (random_range(0, 9)) @(negedge cfg_clk);
      #(random_range(0, 39));
      cfg_rst_n = 1'b0;
      if (!keep) reg_req = 1'b0;
      #(random_range(1, 90));
      @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      if (keep) begin
        finish_access(rdata);
        check(rdata == (read ? old_value : rdata), $sformatf("read across a cfg reset gives %04h, expected %04h", rdata, old_value));
      end
      data = random_range(0, 3);
      raise(1'b1, CONTROL, data);
      @(negedge cfg_clk);
      finish_access(rdata);
      control_value = data;
      access(1'b0, use_table ? DELAY_BASE + addr : addr, 0, rdata);
      if (keep) begin
        check(rdata == new_value, $sformatf("cfg reset with the request held: %04h, expected %04h", rdata, new_value));
      end else begin
        check(rdata == old_value || rdata == new_value, $sformatf("cfg reset: %04h is neither %04h nor %04h", rdata, old_value, new_value));
      end
      if (use_table) delay_expected[addr] = rdata;
      else remember_setting(addr, rdata);
      expect_register(CONTROL, control_value, "access after a cfg reset");
    end
    expect_settings("after cfg resets");

    // cfg reset just as the core takes the request
    for (int i = 0; i < 24; i++) begin
      bit keep;
      keep = i % 3 == 0;
      addr = random_range(0, 511);
      if (!delay_expected.exists(addr)) begin
        write_register(DELAY_BASE + addr, addr);
        delay_expected[addr] = addr;
      end
      old_value = delay_expected[addr];
      new_value = random_range(0, 65535);
      @(negedge cfg_clk);
      raise(1'b1, DELAY_BASE + addr, new_value);
      @(posedge access_req);
      #(random_range(0, 30));
      cfg_rst_n = 1'b0;
      if (!keep) reg_req = 1'b0;
      @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      if (keep) finish_access(rdata);
      access(1'b0, DELAY_BASE + addr, 0, rdata);
      if (keep) begin
        check(rdata == new_value, $sformatf("cfg reset at the take with the request held: %04h, expected %04h", rdata, new_value));
      end else begin
        check(rdata == old_value || rdata == new_value, $sformatf("cfg reset at the take: %04h is neither %04h nor %04h", rdata, old_value, new_value));
      end
      delay_expected[addr] = rdata;
    end

    // cfg reset while a taken table access waits, and a new access straight after
    for (int i = 0; i < 8; i++) begin
      delay_wait_max = 80;
      addr = random_range(0, 511);
      new_value = random_range(0, 65535);
      @(negedge cfg_clk);
      raise(1'b1, DELAY_BASE + addr, new_value);
      @(posedge delay_req);
      #(random_range(0, 60));
      cfg_rst_n = 1'b0;
      reg_req = 1'b0;
      @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      data = random_range(0, 3);
      raise(1'b1, CONTROL, data);
      @(negedge cfg_clk);
      finish_access(rdata);
      control_value = data;
      delay_wait_max = 4;
      expect_register(CONTROL, control_value, "access queued behind a waiting table access");
      expect_register(DELAY_BASE + addr, new_value, "table access completed across a cfg reset");
      delay_expected[addr] = new_value;
    end

    // core reset alone in the middle of an access, after which the settings hold
    // their reset values unless the access is carried out after the reset
    for (int i = 0; i < 32; i++) begin
      bit read;
      bit use_table;
      bit after;
      read = i % 3 == 2;
      use_table = i % 4 == 1;
      delay_wait_max = 10;
      write_register(LEAD, 40 + i);
      lead_value = 40 + i;
      if (use_table) begin
        addr = random_range(0, 511);
        if (!delay_expected.exists(addr)) begin
          write_register(DELAY_BASE + addr, addr);
          delay_expected[addr] = addr;
        end
        old_value = delay_expected[addr];
      end else begin
        addr = random_range(LEAD, RELEASE);
        old_value = (addr == LEAD) ? lead_value : (addr == ADVANCE) ? advance_value : release_value;
      end
      new_value = read ? old_value : random_range(0, 63);
      @(negedge cfg_clk);
      raise(!read, use_table ? DELAY_BASE + addr : addr, new_value);
      ack_rise_time = 0;
      #(random_range(0, 350));
      assert_time = int'($time);
      pulse_core_reset(random_range(100, 400), release_time);
      finish_access(rdata);
      after = ack_rise_time > release_time;
      if (after) redone++;
      settings_reset();
      if (use_table) begin
        check(rdata == (read ? old_value : rdata), $sformatf("delay read across a core reset gives %04h, expected %04h", rdata, old_value));
        delay_expected[addr] = new_value;
      end else if (read) begin
        expected = after ? ((addr == LEAD) ? 64 : (addr == ADVANCE) ? 0 : 13) : old_value;
        check(rdata == expected, $sformatf("read across a core reset gives %04h, expected %04h", rdata, expected));
      end else if (after) begin
        remember_setting(addr, new_value);
      end
      if (use_table) expect_register(DELAY_BASE + addr, delay_expected[addr], "delay memory after a core reset");
      expect_settings($sformatf("core reset %0d ns after the request", assert_time - ack_rise_time));
    end

    check(redone > 4 && redone < 28, $sformatf("%0d of 32 accesses carried out after the core reset", redone));
    $display("reg_core_tb: %0d of 32 accesses interrupted by a core reset were carried out after it", redone);

    // a request raised in the first cycle after a core reset ends
    for (int i = 0; i < 8; i++) begin
      core_rst_n = 1'b0;
      settings_reset();
      #(random_range(100, 300));
      @(negedge cfg_clk);
      #(random_range(0, 39));
      core_rst_n = 1'b1;
      @(negedge cfg_clk);
      data = random_range(0, 127);
      raise(1'b1, ADVANCE, data);
      @(negedge cfg_clk);
      finish_access(rdata);
      advance_value = data;
      expect_settings("request at the end of a core reset");
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
