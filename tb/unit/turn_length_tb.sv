`timescale 1ns/1ps

module turn_length_tb;

`ifdef BENCH_TAPS
  localparam int TAPS = `BENCH_TAPS;
`else
  localparam int TAPS = 24;
`endif

  localparam int LEAD = 64;
  localparam int ADVANCE = 27;
  localparam int TURN = 700;
  localparam int FRAME_PHASE = 5;
  localparam int POINT = 40;
  localparam int SETTLE = 48;
  localparam int START_WINDOW = 32;
  localparam int NEVER = 32'h7FFF_FFFF;

  localparam logic [15:0] LEAD_REG = 16'h0002;
  localparam logic [15:0] ADVANCE_REG = 16'h0003;
  localparam logic [15:0] RELEASE_REG = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0005;
  localparam logic [15:0] TURN_LENGTH = 16'h0009;
  localparam logic [15:0] TAP_COUNT = 16'h000B;

  // clocks, core at 133 MHz and cfg at 25 MHz, with no edge of one on an edge of the other
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rx_clk = 1'b0;

  always #3.75 core_clk = ~core_clk;
  always #7.5 rx_clk = ~rx_clk;

  // A slip stretches one low phase of cfg_clk by a core period, which moves the take edges of the
  // register port one core edge later against the slice grid.
  bit cfg_slip = 1'b0;

  initial begin
    #1.0;
    forever begin
      #20.0 cfg_clk = ~cfg_clk;
      if (!cfg_clk && cfg_slip) begin
        cfg_slip = 1'b0;
        #7.5;
      end
    end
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
    .drive0_in (16'd0),
    .drive1_in (16'd0),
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
  int shown [2] = '{0, 0};

  // kind 1 is the read passes, which are checked at the end and keep their own share of the log
  task automatic check(bit ok, string what, int kind = 0);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      shown[kind]++;
      if (shown[kind] <= 30) begin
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

  // reference turns
  typedef struct {
    int    boundary;
    int    slice_edge;
    int    slice_index;
    int    length;
    bit    valid;
    int    latest_length;
    string odd_slices;
    bit    has_short;
    bit    has_long;
  } turn_t;

  typedef struct {
    int edge_number;
    int address;
  } read_t;

  typedef struct {
    int start;
    int length;
  } slice_t;

  turn_t  turns[$];
  read_t  reads[$];
  slice_t odd[$];
  int     boundaries[$];
  int     fir_last = -1;
  int     fir_index = 0;
  int     latest_length = 0;
  int     release_value = 13;
  int     grid_quiet_from = NEVER;
  int     grid_errors = 0;
  string  grid_first_error;

  // place of an edge in its slice on the grid of RELEASE, 0 at a FIR input edge
  function automatic int grid_phase(int edge_number, int release_slot);
    return ((edge_number - FRAME_PHASE - release_slot - 8) % 4 + 4) % 4;
  endfunction

  function automatic void describe_odd(int first, int last, ref turn_t item);
    item.odd_slices = "";
    item.has_short = 1'b0;
    item.has_long = 1'b0;
    foreach (odd[i]) begin
      if (odd[i].start >= first && odd[i].start < last) begin
        item.odd_slices = {item.odd_slices, (item.odd_slices == "") ? "" : ", ",
                           $sformatf("%0d-edge slice at %0d", odd[i].length, odd[i].start)};
        if (odd[i].length < 4) item.has_short = 1'b1;
        if (odd[i].length > 4) item.has_long = 1'b1;
      end
    end
    if (item.odd_slices == "") item.odd_slices = "all slices of 4 edges";
  endfunction

  // The expected lengths count the FIR input edges seen at the filter's first delay stage. Signals
  // are sampled in the middle of the cycle that ends with edge edge_count + 1, the edge that
  // registers them.
  always @(negedge core_clk) begin
    int next_edge;
    next_edge = edge_count + 1;

    if (core_rst_n && dut.g_fir[0].u_fir_group.slice_load) begin
      if (fir_last >= 0 && next_edge - fir_last != 4) begin
        slice_t item;
        item.start = fir_last;
        item.length = next_edge - fir_last;
        odd.push_back(item);
      end
      if (next_edge >= grid_quiet_from && grid_phase(next_edge, release_value) != 0) begin
        grid_errors++;
        if (grid_errors == 1) begin
          grid_first_error = $sformatf("FIR input edge %0d is off the grid of RELEASE %0d", next_edge,
                                       release_value);
        end
      end
      fir_last = next_edge;
      fir_index++;
    end

    if (core_rst_n && tm_rev) begin
      boundaries.push_back(next_edge + LEAD);
    end

    if (boundaries.size() > 0 && boundaries[0] == next_edge) begin
      turn_t item;
      void'(boundaries.pop_front());
      item.boundary = next_edge;
      item.slice_edge = fir_last;
      item.slice_index = fir_index;
      if (turns.size() > 0) begin
        item.length = fir_index - turns[$].slice_index;
        item.valid = item.length <= 256;
        describe_odd(turns[$].slice_edge, fir_last, item);
      end else begin
        item.length = 0;
        item.valid = 1'b0;
        item.odd_slices = "";
        item.has_short = 1'b0;
        item.has_long = 1'b0;
      end
      if (item.valid) latest_length = item.length;
      item.latest_length = latest_length;
      turns.push_back(item);
    end

    if (core_rst_n && dut.u_turn_corr.u_turn_mem.enable && !dut.u_turn_corr.u_turn_mem.write) begin
      read_t item;
      item.edge_number = next_edge;
      item.address = dut.u_turn_corr.u_turn_mem.addr;
      reads.push_back(item);
    end
  end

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

  // the take edges of the next three cfg edges, which repeat every 16 core edges
  function automatic bit phase_reachable(int phase);
    for (int i = 0; i < 3; i++) begin
      if (grid_phase(cfg_edges[i] + 3, release_value) == phase) return 1'b1;
    end
    return 1'b0;
  endfunction

  // The core takes an access at the third core edge after the cfg edge that accepts it. The request
  // is raised only before a cfg edge whose take edge lies in the window, at the given grid phase if
  // one is given.
  task automatic placed_write(logic [15:0] address, logic [15:0] data, int first, int last, int phase,
                              output int take);
    logic [15:0] rdata;
    int next_take;
    forever begin
      @(posedge cfg_clk);
      #1.0;
      next_take = cfg_edges[2] + 16 + 3;
      if (next_take >= first && next_take <= last &&
          (phase < 0 || grid_phase(next_take, release_value) == phase)) break;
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
    #9.0;
    finish_access(rdata);
  endtask

  task automatic write_release(int value, int first, int phase, output int take);
    if (phase >= 0 && !phase_reachable(phase)) begin
      cfg_slip = 1'b1;
      repeat (5) @(posedge cfg_clk);
    end
    grid_quiet_from = NEVER;
    placed_write(RELEASE_REG, 16'(value), first, first + ((phase < 0) ? 5 : 40), phase, take);
    release_value = value;
    grid_quiet_from = take + SETTLE;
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

  // One turn of the plan, from its boundary on. A late write lands inside the turn, and an early one
  // between the next marker and the FIR input edge of the boundary slice that ends the turn. The
  // next marker either follows after gap cycles or is placed from the settled grid so that the turn
  // has the given number of slices and its end boundary the given offset.
  typedef struct {
    string name;
    int    early_release;
    int    early_offset;
    int    late_release;
    int    late_offset;
    int    late_phase;
    int    gap;
    int    target_length;
    int    target_offset;
    string note;
  } plan_t;

  plan_t plan[$];

  function automatic void add_turn(string name, int early_release, int early_offset, int late_release,
                                   int late_offset, int late_phase, int gap, int target_length = 0,
                                   int target_offset = 0);
    plan_t item;
    item.name = name;
    item.early_release = early_release;
    item.early_offset = early_offset;
    item.late_release = late_release;
    item.late_offset = late_offset;
    item.late_phase = late_phase;
    item.gap = gap;
    item.target_length = target_length;
    item.target_offset = target_offset;
    item.note = "";
    plan.push_back(item);
  endfunction

  function automatic int find_turn(int boundary);
    foreach (turns[i]) begin
      if (turns[i].boundary == boundary) return i;
    end
    return -1;
  endfunction

  // registers after the boundary that ends a turn
  task automatic expect_turn(int boundary, string case_name, string note);
    int index;
    string name;
    logic [15:0] length_read;
    logic [15:0] status_read;

    name = (case_name == "") ? "plain turn" : case_name;
    index = find_turn(boundary);
    check(index >= 0, $sformatf("%s: no boundary seen at edge %0d", name, boundary));
    if (index < 0) return;
    read(TURN_LENGTH, length_read);
    read(STATUS, status_read);
    check((length_read & 16'h01FF) == 16'(turns[index].latest_length),
          $sformatf("%s: TURN_LENGTH reads %0d after boundary %0d, expected %0d (%0d slices, %s)", name,
                    length_read & 16'h01FF, boundary, turns[index].latest_length, turns[index].length,
                    turns[index].odd_slices));
    check(status_read[4] == turns[index].valid,
          $sformatf("%s: STATUS bit 4 reads %0d after boundary %0d, expected %0d (%0d slices, %s)", name,
                    status_read[4], boundary, turns[index].valid, turns[index].length,
                    turns[index].odd_slices));
    if (case_name != "") begin
      $display("%s%s: %0d slices (%s), TURN_LENGTH %0d, STATUS bit 4 %0d", name, note, turns[index].length,
               turns[index].odd_slices, length_read & 16'h01FF, status_read[4]);
    end
  endtask

  // A pass starts with word 0 of its turn, and its reads follow 0, 1, .. L - 1 and then word 0 of
  // the next turn. The next pass may cut it short once the correction needs no further word.
  function automatic bit pass_start_at(int index);
    return index + 1 < reads.size() && reads[index].address == 0 && reads[index + 1].address == 1 &&
           reads[index + 1].edge_number - reads[index].edge_number <= 16;
  endfunction

  function automatic int resync(int cursor, int from_edge);
    while (cursor < reads.size() &&
           !(reads[cursor].edge_number >= from_edge && pass_start_at(cursor))) begin
      cursor++;
    end
    return cursor;
  endfunction

  task automatic check_passes();
    int cursor = 0;
    int checked = 0;

    for (int t = 0; t + 2 < turns.size(); t++) begin
      int pass_start;
      int pass_end;
      int length;
      int last_tau;
      int needed;
      int count;
      bit ok;
      string what;

      pass_start = turns[t + 1].boundary - ADVANCE;
      pass_end = turns[t + 2].boundary - ADVANCE;
      length = turns[t + 1].length;

      if (!turns[t + 1].valid) begin
        ok = cursor >= reads.size() || reads[cursor].edge_number >= pass_end - START_WINDOW;
        check(ok, $sformatf("pass from %0d after a turn of %0d slices, not valid: word %0d read at %0d",
                            pass_start, length, ok ? 0 : reads[cursor].address,
                            ok ? 0 : reads[cursor].edge_number), 1);
        if (!ok) cursor = resync(cursor, pass_end - START_WINDOW);
        continue;
      end

      last_tau = pass_end - 1 - pass_start;
      needed = last_tau / 4 + ((last_tau % 4 != 0) ? 1 : 0);
      if (needed > length) needed = length;

      ok = cursor < reads.size() && reads[cursor].address == 0 &&
           reads[cursor].edge_number >= pass_start - START_WINDOW &&
           reads[cursor].edge_number < pass_start + 4;
      if (!ok) begin
        check(1'b0, $sformatf("pass from %0d after a turn of %0d slices: no word 0 read from %0d to %0d",
                              pass_start, length, pass_start - START_WINDOW, pass_start + 3), 1);
        cursor = resync(cursor, pass_start - START_WINDOW);
        if (cursor >= reads.size() || reads[cursor].edge_number >= pass_start + 4) continue;
      end

      count = 0;
      what = "";
      while (cursor < reads.size() && count <= length && reads[cursor].edge_number < pass_end) begin
        int wanted;
        wanted = (count < length) ? count : 0;
        if (pass_start_at(cursor) && reads[cursor].edge_number >= pass_end - START_WINDOW) break;
        if (reads[cursor].address != wanted) begin
          what = $sformatf("read word %0d at %0d where word %0d was due", reads[cursor].address,
                           reads[cursor].edge_number, wanted);
          break;
        end
        count++;
        cursor++;
      end
      if (what == "" && count <= needed) begin
        what = $sformatf("read %0d words, and the correction needs words 0 to %0d", count, needed);
      end
      check(what == "", $sformatf("pass from %0d after a turn of %0d slices (%s): %s", pass_start, length,
                                  turns[t + 1].odd_slices, what), 1);
      if (what != "") cursor = resync(cursor, pass_end - START_WINDOW);
      checked++;
    end
    $display("%0d read passes checked, %0d memory reads seen", checked, reads.size());
  endtask

  initial begin
    logic [15:0] rdata;
    int marker;
    int boundary;
    int take;
    int first_read;
    int short_turns;
    int long_turns;
    int decided;
    static int values [6] = '{10, 11, 12, 14, 15, 16};

    repeat (6) @(posedge core_clk);
    cfg_rst_n = 1'b1;
    core_reset();

    $display("%0d taps", TAPS);
    read(TAP_COUNT, rdata);
    check(rdata == 16'(TAPS), $sformatf("TAP_COUNT reads %0d", rdata));
    load_taps();
    write(LEAD_REG, 16'(LEAD));
    write(ADVANCE_REG, 16'(ADVANCE));

    // turns to settle
    add_turn("", -1, 0, -1, 0, -1, TURN);
    add_turn("", -1, 0, -1, 0, -1, TURN);

    // sweep from 13 and back, taken at each edge of a slice
    foreach (values[i]) begin
      for (int phase = 0; phase < 4; phase++) begin
        add_turn($sformatf("RELEASE 13 to %0d, %0d edges into a slice", values[i], phase), -1, 0, values[i],
                 150, phase, TURN);
        add_turn($sformatf("RELEASE %0d to 13, %0d edges into a slice", values[i], phase), -1, 0, 13, 150,
                 phase, TURN);
      end
    end

    // the example, a boundary at offset 3 on the grid of RELEASE 14 and 13 written in the turn after it
    add_turn("example, RELEASE 13 to 14, 0 edges into a slice", -1, 0, 14, 150, 0, 0, 175, 3);
    add_turn("example, RELEASE 14 to 13, 0 edges into a slice", -1, 0, 13, 138, 0, TURN);

    // writes between the marker and the boundary slice
    add_turn("", -1, 0, -1, 0, -1, TURN);
    add_turn("RELEASE 13 to 14 at M + 8 before the boundary", 14, 8, -1, 0, -1, TURN);
    add_turn("RELEASE 14 to 12 at M + 20 before the boundary", 12, 20, -1, 0, -1, TURN);
    add_turn("RELEASE 12 to 15 at M + 32 before the boundary", 15, 32, -1, 0, -1, TURN);
    add_turn("RELEASE 15 to 14 at M + 44 before the boundary", 14, 44, -1, 0, -1, TURN);
    add_turn("RELEASE 14 to 13 at M + 50 before the boundary", 13, 50, -1, 0, -1, TURN);
    add_turn("", -1, 0, -1, 0, -1, TURN);

    // a missing marker
    add_turn("missing marker", -1, 0, -1, 0, -1, 2 * TURN);
    add_turn("after the missing marker", -1, 0, -1, 0, -1, TURN);

    // Turns near 256 slices, first on a still grid and then with the grid moved inside them. A turn
    // of 175 slices comes before each of 257, so that a wrong update of TURN_LENGTH shows.
    add_turn("257 slices", -1, 0, -1, 0, -1, 0, 257, 1);
    add_turn("256 slices", -1, 0, -1, 0, -1, 0, 256, 2);
    add_turn("", -1, 0, -1, 0, -1, TURN);
    add_turn("257 slices, RELEASE 13 to 12, 0 edges into a slice", -1, 0, 12, 150, 0, 0, 257, 0);
    add_turn("", -1, 0, -1, 0, -1, TURN);
    add_turn("257 slices, RELEASE 12 to 13, 3 edges into a slice", -1, 0, 13, 150, 3, 0, 257, 3);
    add_turn("", -1, 0, -1, 0, -1, TURN);
    add_turn("257 slices, RELEASE 13 to 14, 3 edges into a slice", -1, 0, 14, 150, 3, 0, 257, 1);
    add_turn("", -1, 0, -1, 0, -1, TURN);
    add_turn("257 slices, RELEASE 14 to 13, 2 edges into a slice", -1, 0, 13, 150, 2, 0, 257, 2);
    add_turn("256 slices, RELEASE 13 to 12, 1 edges into a slice", -1, 0, 12, 150, 1, 0, 256, 0);
    add_turn("256 slices, RELEASE 12 to 13, 0 edges into a slice", -1, 0, 13, 150, 0, 0, 256, 3);
    add_turn("256 slices, RELEASE 13 to 14, 3 edges into a slice", -1, 0, 14, 150, 3, 0, 256, 1);
    add_turn("256 slices, RELEASE 14 to 13, 3 edges into a slice", -1, 0, 13, 150, 3, 0, 256, 2);
    add_turn("", -1, 0, -1, 0, -1, TURN);
    add_turn("", -1, 0, -1, 0, -1, TURN);

    marker = edge_count + 100;
    marker_at[marker] = 1'b1;
    grid_quiet_from = edge_count;
    foreach (plan[n]) begin
      boundary = marker + LEAD;
      wait_edge(boundary + 8);
      expect_turn(boundary, (n > 0) ? plan[n - 1].name : "", (n > 0) ? plan[n - 1].note : "");

      if (plan[n].late_release >= 0) begin
        write_release(plan[n].late_release, boundary + plan[n].late_offset, plan[n].late_phase, take);
        plan[n].note = $sformatf(", taken at B + %0d", take - boundary);
      end

      if (plan[n].target_length > 0) begin
        int index;
        int slice_edge;
        wait_edge(grid_quiet_from);
        index = find_turn(boundary);
        slice_edge = fir_last + 4 * (turns[index].slice_index + plan[n].target_length - fir_index);
        marker = slice_edge + plan[n].target_offset - LEAD;
        check(marker > edge_count + 2, $sformatf("%s: marker at %0d is already past", plan[n].name, marker));
      end else begin
        marker = marker + plan[n].gap;
      end
      marker_at[marker] = 1'b1;

      if (plan[n].early_release >= 0) begin
        write_release(plan[n].early_release, marker + plan[n].early_offset, -1, take);
        plan[n].note = $sformatf(", taken at M + %0d", take - marker);
      end
    end

    boundary = marker + LEAD;
    wait_edge(boundary + 8);
    expect_turn(boundary, plan[$].name, plan[$].note);
    wait_edge(boundary + TURN);

    first_read = reads.size() > 0 ? reads[0].edge_number : 0;
    check(turns.size() > 1 &&
          (reads.size() == 0 || first_read >= turns[1].boundary - ADVANCE - START_WINDOW),
          $sformatf("memory read at %0d before the first pass", first_read));
    check_passes();
    check(grid_errors == 0,
          $sformatf("%0d FIR input edges off the grid, first %s", grid_errors, grid_first_error));

    // The bench only means something if the grid moves gave slices of both kinds and a short slice
    // decided a turn of 257 slices.
    short_turns = 0;
    long_turns = 0;
    decided = 0;
    foreach (turns[i]) begin
      if (turns[i].has_short) short_turns++;
      if (turns[i].has_long) long_turns++;
      if (turns[i].has_short && turns[i].length == 257) decided++;
    end
    $display("%0d turns with a slice under 4 edges, %0d with one over 4, %0d of 257 slices with a short one",
             short_turns, long_turns, decided);
    check(short_turns >= 20 && long_turns >= 20 && decided >= 2, "too few grid moves of each kind");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
