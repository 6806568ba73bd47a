module lane_deskew_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam longint CORE_PERIOD = 7518;
  localparam longint RX_PERIOD = 2 * CORE_PERIOD;
  localparam longint MULTIFRAME = 64 * CORE_PERIOD;
  localparam int MAX_MULTIFRAMES = 64;

  // lane status per multiframe
  localparam byte ALIGNED = 1;
  localparam byte UNALIGNED = 0;
  localparam byte UNKNOWN = 2;

  logic        core_clk;
  logic        core_rst_n;
  logic [3:0]  rx_rst_n;
  logic        tm_frame;
  logic [5:0]  release_slot;

  logic        rst_n;
  logic [3:0]  lane_rst_n;
  logic [15:0] write_pointer;
  logic [15:0] write_pointer_late;
  logic [15:0] read_pointer;
  logic [15:0] read_pointer_late;
  logic [11:0] read_address;
  logic [3:0]  buffer_overflow;
  logic [3:0]  read_marker;
  logic [15:0] read_high_octet;
  logic [11:0] read_low_octet;
  logic        frame_seen;
  logic [3:0]  lane_aligned;
  logic [3:0]  lane_misalign;
  logic [3:0]  lane_overflow;
  logic [13:0] sample_data;
  logic        sample_start;
  logic        sample_first;
  logic [15:0] slice_data;
  logic        slice_load;
  logic        slice_first;

  // test settings, written by the main sequence only
  longint      first_frame;
  longint      release_cycles;
  longint      lane_delay [4];
  longint      lane_phase [4];
  longint      crossing_delay [4];
  byte         status [4][MAX_MULTIFRAMES];
  longint      misalign_edge [4];
  longint      misalign_ignored_until [4];
  longint      lane_period [4] = '{default: RX_PERIOD};
  bit          lane_paused [4] = '{default: 1'b0};
  int          misalign_count [4];
  bit          strobes_on;
  longint      dropped_strobe;
  bit          checking;
  logic [3:0]  overflow_allowed;
  logic [3:0]  overflow_seen;
  int unsigned data_salt;

  int          passed;
  int          failed;
  int          overflow_cycles;
  int          occupancy_max;
  longint      latency_min;
  longint      latency_max;

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at %0t ps: %s", $time, message);
      end
    end
  endfunction

  function automatic longint edge_time(input longint edge_number);
    return CORE_PERIOD / 2 + CORE_PERIOD * edge_number;
  endfunction

  function automatic longint current_edge();
    return ($time - CORE_PERIOD / 2) / CORE_PERIOD;
  endfunction

  function automatic longint floor_div(input longint value, input longint divisor);
    if (value >= 0) begin
      return value / divisor;
    end
    return -((divisor - 1 - value) / divisor);
  endfunction

  function automatic logic [15:0] word_of(input longint multiframe, input longint index);
    logic [31:0] mix;
    mix = 32'(multiframe * 64 + index) * 32'h9E37_79B1 ^ data_salt;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h85EB_CA6B;
    mix = mix ^ (mix >> 13);
    return mix[15:0];
  endfunction

  // sample i of multiframe n, where samples 0 and 1 repeat the last pair of the one before
  function automatic logic [13:0] sample_of(input longint multiframe, input longint index);
    if (index < 2) begin
      return 14'(word_of(multiframe - 1, 62 + index) >> 2);
    end
    return 14'(word_of(multiframe, index) >> 2);
  endfunction

  function automatic byte pair_status(input longint multiframe, input int pair);
    byte first;
    byte second;
    if (multiframe < 1 || multiframe >= longint'(MAX_MULTIFRAMES)) begin
      return UNKNOWN;
    end
    first = status[2 * pair][int'(multiframe)];
    second = status[2 * pair + 1][int'(multiframe)];
    if (first == UNKNOWN || second == UNKNOWN) begin
      return UNKNOWN;
    end
    return (first == ALIGNED && second == ALIGNED) ? ALIGNED : UNALIGNED;
  endfunction

  // clocks and resets
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  always @(negedge core_clk) begin
    longint next_edge;
    next_edge = current_edge() + 1;
    tm_frame = strobes_on && next_edge >= first_frame && (next_edge - first_frame) % 64 == 0
               && (next_edge - first_frame) / 64 != dropped_strobe;
  end

  // lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic       rx_clk;
    logic       rx_reset_n;
    logic [7:0] rx_data;
    logic       rx_ctrl;

    initial begin
      longint wait_time;
      rx_clk = 1'b0;
      forever begin
        wait_time = (lane_phase[lane] - longint'($time)) % lane_period[lane];
        if (wait_time <= 0) begin
          wait_time += lane_period[lane];
        end
        #(wait_time) rx_clk = !lane_paused[lane];
        #(lane_period[lane] / 2) rx_clk = 1'b0;
      end
    end

    reset_sync u_rx_reset (
      .clk       (rx_clk),
      .rst_in_n  (rx_rst_n[lane] & core_rst_n),
      .test_mode (1'b0),
      .rst_out_n (rx_reset_n)
    );

    reset_sync u_lane_reset (
      .clk       (core_clk),
      .rst_in_n  (rx_rst_n[lane]),
      .test_mode (1'b0),
      .rst_out_n (lane_rst_n[lane])
    );

    // transmitter, marker launched by the first edge at or after F plus the lane delay
    always @(posedge rx_clk) begin
      longint offset;
      longint multiframe;
      longint frame;
      logic [15:0] word;
      logic [7:0] octet;
      logic control;
      offset = longint'($time) - edge_time(first_frame) - lane_delay[lane];
      multiframe = floor_div(offset, MULTIFRAME);
      frame = (offset - multiframe * MULTIFRAME) / RX_PERIOD;
      word = word_of(multiframe, 2 * frame + lane / 2);
      octet = lane % 2 == 0 ? word[15:8] : word[7:0];
      control = octet != 8'h7C && $urandom % 8 == 0;
      if (frame == 0) begin
        octet = 8'h7C;
        control = 1'b1;
      end
      #(1000 + longint'($urandom) % 6501);
      rx_data = octet;
      rx_ctrl = control;
    end

    localparam int STORED_BITS = lane % 2 == 0 ? 8 : 6;

    logic [STORED_BITS-1:0] read_data;

    lane_rx #(
      .STORED_BITS (STORED_BITS)
    ) u_lane_rx (
      .clk           (rx_clk),
      .rst_n         (rx_reset_n),
      .scan_en       (1'b0),
      .rx_data       (rx_data),
      .rx_ctrl       (rx_ctrl),
      .read_pointer  (read_pointer_late[4*lane +: 4]),
      .read_address  (read_address[3*lane +: 3]),
      .write_pointer (write_pointer[4*lane +: 4]),
      .overflow      (buffer_overflow[lane]),
      .read_marker   (read_marker[lane]),
      .read_data     (read_data)
    );

    if (lane % 2 == 0) begin : g_high
      assign read_high_octet[8*(lane/2) +: 8] = read_data;
    end else begin : g_low
      assign read_low_octet[6*(lane/2) +: 6] = read_data;
    end

    // Gray buses arrive up to 6 ns after their launch edge
    always @(write_pointer[4*lane +: 4]) begin
      write_pointer_late[4*lane +: 4] <= #(crossing_delay[lane]) write_pointer[4*lane +: 4];
    end

    always @(read_pointer[4*lane +: 4]) begin
      read_pointer_late[4*lane +: 4] <= #(crossing_delay[lane]) read_pointer[4*lane +: 4];
    end

    // buffer occupancy, written entries not yet read
    always @(posedge core_clk) begin
      logic [3:0] occupancy;
      occupancy = u_lane_rx.write_binary_q - u_deskew.g_lane[lane].read_binary_q;
      if (checking && current_edge() > first_frame + 64 && current_edge() >= misalign_ignored_until[lane]
          && rx_rst_n[lane] && lane_rst_n[lane] && u_deskew.g_lane[lane].aligned_q) begin
        check(occupancy <= 8, $sformatf("lane %0d holds %0d entries", lane, occupancy));
        if (int'(occupancy) > occupancy_max) begin
          occupancy_max = int'(occupancy);
        end
      end
    end
  end

  lane_deskew u_deskew (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .lane_rst_n      (lane_rst_n),
    .tm_frame        (tm_frame),
    .release_slot    (release_slot),
    .write_pointer   (write_pointer_late),
    .buffer_overflow (buffer_overflow),
    .read_marker     (read_marker),
    .read_high_octet (read_high_octet),
    .read_low_octet  (read_low_octet),
    .read_pointer    (read_pointer),
    .read_address    (read_address),
    .frame_seen      (frame_seen),
    .lane_aligned    (lane_aligned),
    .lane_misalign   (lane_misalign),
    .lane_overflow   (lane_overflow),
    .sample_data     (sample_data),
    .sample_start    (sample_start),
    .sample_first    (sample_first)
  );

  slice_sum u_slice_sum (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .sample_data  (sample_data),
    .sample_start (sample_start),
    .sample_first (sample_first),
    .slice_data   (slice_data),
    .slice_load   (slice_load),
    .slice_first  (slice_first)
  );

  // checks on every edge, against the values in the cycle that the edge ends
  longint last_load;

  always @(posedge core_clk) begin
    longint edge_number;
    longint since_frame;
    longint slot;
    longint multiframe;
    longint index;
    int pair;
    byte state;
    bit known;
    bit all_aligned;
    logic [13:0] value;
    logic [15:0] expected_slice;

    edge_number = current_edge();
    if (checking && edge_number > first_frame) begin
      since_frame = edge_number - 1 - first_frame;
      check(frame_seen == (since_frame % 64 == 0 && since_frame / 64 != dropped_strobe),
            "frame_seen");

      // slice grid and latency
      if (slice_load) begin
        if (last_load >= 0 && !(edge_number > first_frame && edge_number <= first_frame + 8
                                && last_load <= first_frame + 4)) begin
          check(edge_number - last_load == 4, $sformatf("slice_load after %0d cycles",
                                                        edge_number - last_load));
        end
        last_load = edge_number;
      end
      check(!slice_first || slice_load, "slice_first without slice_load");
      if (slice_first) begin
        since_frame = (edge_number - first_frame) % 64;
        check(since_frame == release_cycles + 8,
              $sformatf("slice 0 at F + %0d", since_frame));
        if (since_frame < latency_min) begin
          latency_min = since_frame;
        end
        if (since_frame > latency_max) begin
          latency_max = since_frame;
        end
      end

      // samples, sample i of multiframe n is loaded at edge F + RELEASE + 1 + i
      slot = edge_number - first_frame - release_cycles - 2;
      if (slot >= 0) begin
        multiframe = slot / 64;
        index = slot % 64;
        state = pair_status(multiframe, int'(index % 2));
        if (state != UNKNOWN) begin
          check(sample_data == (state == ALIGNED ? sample_of(multiframe, index) : 14'd0),
                $sformatf("multiframe %0d sample %0d is %0h", multiframe, index, sample_data));
          check(sample_start == (index % 4 == 0), "sample_start");
        end
      end

      // slices
      slot = edge_number - first_frame - release_cycles - 8;
      if (slot >= 0 && slot % 4 == 0) begin
        multiframe = slot / 64;
        index = slot % 64;
        check(slice_load == 1'b1, "slice_load off the grid");
        expected_slice = '0;
        known = 1'b1;
        all_aligned = 1'b1;
        for (longint sample = index; sample < index + 4; sample++) begin
          pair = int'(sample % 2);
          state = pair_status(multiframe, pair);
          known = known && state != UNKNOWN;
          all_aligned = all_aligned && state == ALIGNED;
          if (state == ALIGNED) begin
            value = sample_of(multiframe, sample);
            expected_slice += {{2{value[13]}}, value};
          end
        end
        if (known) begin
          check(slice_data == expected_slice,
                $sformatf("multiframe %0d slice %0d is %0h, expected %0h", multiframe,
                          index / 4, slice_data, expected_slice));
          check(slice_first == (index == 0 && all_aligned),
                $sformatf("slice_first of multiframe %0d slice %0d", multiframe, index / 4));
        end
      end

      // lane state
      slot = edge_number - first_frame - release_cycles - 1;
      if (slot >= 64) begin
        multiframe = slot / 64;
        for (int lane = 0; lane < 4; lane++) begin
          if (multiframe < longint'(MAX_MULTIFRAMES) && status[lane][int'(multiframe)] != UNKNOWN) begin
            check(lane_aligned[lane] == (status[lane][int'(multiframe)] == ALIGNED),
                  $sformatf("lane %0d aligned in multiframe %0d", lane, multiframe));
          end
        end
      end
      if (edge_number > first_frame + 64) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (lane_misalign[lane]) begin
            misalign_count[lane]++;
          end
          if (edge_number >= misalign_ignored_until[lane]) begin
            check(lane_misalign[lane] == (edge_number == misalign_edge[lane]),
                  $sformatf("lane %0d misalignment %b", lane, lane_misalign[lane]));
          end
        end
        if (lane_overflow != 4'b0) begin
          overflow_cycles++;
        end
        overflow_seen |= lane_overflow;
        check((lane_overflow & ~overflow_allowed) == 4'b0, $sformatf("overflow %b", lane_overflow));
      end
    end
  end

  // sequence
  task automatic wait_edge(input longint edge_number);
    while (current_edge() < edge_number || $time < CORE_PERIOD / 2) begin
      @(posedge core_clk);
    end
  endtask

  // Every test starts from a core reset. The lanes are reset with it, or keep running
  // when lanes_run is set.
  task automatic start_test(input string name, input longint release_setting,
                            input bit random_delays, input bit lanes_run);
    checking = 1'b0;
    strobes_on = 1'b0;
    core_rst_n = 1'b0;
    rx_rst_n = lanes_run ? 4'hF : 4'h0;
    #(20 * CORE_PERIOD);
    release_cycles = release_setting;
    release_slot = 6'(release_setting);
    data_salt = $urandom;
    dropped_strobe = -1;
    overflow_allowed = 4'b0;
    overflow_seen = 4'b0;
    overflow_cycles = 0;
    occupancy_max = 0;
    latency_min = 1000;
    latency_max = 0;
    last_load = -1;
    first_frame = current_edge() + 40 + longint'($urandom) % 64;
    for (int lane = 0; lane < 4; lane++) begin
      if (random_delays) begin
        lane_delay[lane] = longint'($urandom) % (4 * CORE_PERIOD);
        crossing_delay[lane] = 1 + longint'($urandom) % 6000;
      end
      lane_phase[lane] = (edge_time(first_frame) + lane_delay[lane]) % RX_PERIOD;
      misalign_edge[lane] = -1;
      misalign_ignored_until[lane] = 0;
      misalign_count[lane] = 0;
      lane_period[lane] = RX_PERIOD;
      for (int multiframe = 0; multiframe < MAX_MULTIFRAMES; multiframe++) begin
        status[lane][multiframe] = multiframe == 0 ? UNKNOWN : ALIGNED;
      end
    end
    $display("%s: RELEASE %0d, launch at F + %0d, %0d, %0d, %0d ps, crossing %0d, %0d, %0d, %0d ps",
             name, release_setting, lane_delay[0], lane_delay[1], lane_delay[2], lane_delay[3],
             crossing_delay[0], crossing_delay[1], crossing_delay[2], crossing_delay[3]);
    #(4 * RX_PERIOD + longint'($urandom) % CORE_PERIOD);
    rx_rst_n = 4'hF;
    #(longint'($urandom) % (4 * CORE_PERIOD));
    core_rst_n = 1'b1;
    wait_edge(first_frame - 20);
    strobes_on = 1'b1;
    checking = 1'b1;
  endtask

  task automatic end_test(input longint multiframes);
    wait_edge(first_frame + 64 * multiframes + release_cycles + 12);
    if (latency_max > 0) begin
      $display("  slice 0 at F + %0d to %0d, most entries held %0d, overflow cycles %0d",
               latency_min, latency_max, occupancy_max, overflow_cycles);
    end else begin
      $display("  no slice 0 with all lanes aligned, most entries held %0d, overflow cycles %0d",
               occupancy_max, overflow_cycles);
    end
    checking = 1'b0;
  endtask

  // Reset the lanes in the mask during multiframe n at cycle start and release them
  // length multiframes later at cycle stop, late enough to miss that marker.
  task automatic restart(input logic [3:0] lanes, input int multiframe, input int length);
    longint start;
    longint stop;
    start = release_cycles + 2 + longint'($urandom) % 24;
    stop = release_cycles + 12 + longint'($urandom) % 20;
    if (length == 0 && stop <= start) begin
      stop = start + 1 + longint'($urandom) % 8;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        status[lane][multiframe] = UNKNOWN;
        for (int later = multiframe + 1; later <= multiframe + length; later++) begin
          status[lane][later] = UNALIGNED;
        end
      end
    end
    wait_edge(first_frame + 64 * multiframe + start);
    #(1 + longint'($urandom) % (CORE_PERIOD - 2));
    rx_rst_n = rx_rst_n & ~lanes;
    wait_edge(first_frame + 64 * longint'(multiframe) + 64 * longint'(length) + stop);
    #(1 + longint'($urandom) % (CORE_PERIOD - 2));
    rx_rst_n = rx_rst_n | lanes;
  endtask

  // The lane sends one frame twice during multiframe n - 1, so that its marker comes
  // one rx_clk period later. The lane must fail at the release slot of multiframe n,
  // miss that marker and rejoin at the next one.
  task automatic slip(input logic [1:0] lane, input longint multiframe);
    status[lane][int'(multiframe) - 1] = UNKNOWN;
    status[lane][int'(multiframe)] = UNALIGNED;
    misalign_edge[lane] = first_frame + 64 * multiframe + release_cycles + 1;
    wait_edge(first_frame + 64 * (multiframe - 1) + 30);
    lane_delay[lane] += RX_PERIOD;
  endtask

  initial begin
    longint edge_cases [4][4];
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    passed = 0;
    failed = 0;
    checking = 1'b0;
    strobes_on = 1'b0;
    first_frame = 0;
    release_cycles = 13;
    release_slot = 6'd13;
    dropped_strobe = -1;
    data_salt = 0;
    core_rst_n = 1'b0;
    rx_rst_n = 4'b0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_delay[lane] = 0;
      lane_phase[lane] = 0;
      crossing_delay[lane] = 1;
    end

    // random launch and crossing delays, one strobe missing
    for (int run = 0; run < 6; run++) begin
      start_test($sformatf("random %0d", run), 13, 1'b1, run % 2 == 1);
      dropped_strobe = 3;
      end_test(6);
    end

    // both ends of the launch window, crossing at its limits
    edge_cases = '{'{0, 0, 0, 0}, '{30071, 30071, 30071, 30071}, '{0, 30071, 0, 30071},
                   '{30071, 0, 15036, 15035}};
    for (int run = 0; run < 4; run++) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_delay[lane] = edge_cases[run][lane];
        crossing_delay[lane] = lane_delay[lane] > 15000 ? 6000 : 1;
      end
      start_test($sformatf("window edge %0d", run), 13, 1'b0, 1'b0);
      end_test(5);
    end

    // restarts of one lane and of all lanes
    for (int run = 0; run < 2; run++) begin
      start_test($sformatf("restarts %0d", run), 13, 1'b1, 1'b0);
      restart(4'b0001 << run, 1, 0);
      restart(4'b0100 << run, 3, 1);
      restart(4'b1111, 6, 0);
      restart(4'b1111, 8, 2);
      restart(4'b0001 << ($urandom % 4), 12, 1);
      end_test(15);
    end

    // a lane that slips by one frame
    for (int run = 0; run < 2; run++) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_delay[lane] = longint'($urandom) % (2 * CORE_PERIOD);
        crossing_delay[lane] = 1 + longint'($urandom) % 6000;
      end
      start_test($sformatf("slip %0d", run), 13, 1'b0, 1'b1);
      slip(2'($urandom % 4), 2);
      end_test(5);
    end

    // a lane running 20% fast overruns its buffer, and rejoins once back at speed
    start_test("fast lane", 13, 1'b1, 1'b0);
    overflow_allowed = 4'b0010;
    misalign_ignored_until[1] = first_frame + 64 * 6;
    for (int multiframe = 1; multiframe < 6; multiframe++) begin
      status[1][multiframe] = UNKNOWN;
    end
    wait_edge(first_frame + 64 + 10);
    lane_period[1] = 12000;
    wait_edge(first_frame + 64 * 4 + 10);
    lane_period[1] = RX_PERIOD;
    end_test(9);
    check(overflow_seen == 4'b0010, $sformatf("overflow seen on lanes %b", overflow_seen));

    // A lane whose clock stops for eight periods finds its buffer empty, drops out at
    // once and rejoins at the next multiframe.
    for (int run = 0; run < 2; run++) begin
      longint pause_edge;
      start_test($sformatf("pause %0d", run), 13, 1'b1, 1'b1);
      status[3][2] = UNKNOWN;
      misalign_ignored_until[3] = first_frame + 64 * 3;
      pause_edge = first_frame + 64 * 2 + release_cycles + 16 + longint'($urandom) % 16;
      wait_edge(pause_edge);
      lane_paused[3] = 1'b1;
      #(8 * RX_PERIOD);
      lane_paused[3] = 1'b0;
      wait_edge(pause_edge + 32);
      check(!lane_aligned[3], "lane 3 aligned with an empty buffer");
      end_test(5);
      check(misalign_count[3] == 1, $sformatf("lane 3 misaligned %0d times", misalign_count[3]));
    end

    // The latest release slot holds up to eight entries, and the writer, which sees the
    // read pointer late, finds the buffer full.
    for (int run = 0; run < 3; run++) begin
      start_test($sformatf("release 20, run %0d", run), 20, 1'b1, 1'b0);
      overflow_allowed = 4'hF;
      restart(4'b0010, 2, 0);
      end_test(6);
      check(overflow_seen == 4'hF, $sformatf("overflow seen on lanes %b", overflow_seen));
    end
    for (int run = 0; run < 4; run++) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_delay[lane] = edge_cases[run][lane];
        crossing_delay[lane] = lane_delay[lane] > 15000 ? 6000 : 1;
      end
      start_test($sformatf("release 20, window edge %0d", run), 20, 1'b0, 1'b0);
      overflow_allowed = 4'hF;
      end_test(5);
      check(overflow_seen == 4'hF, $sformatf("overflow seen on lanes %b", overflow_seen));
    end

    // a lane whose marker comes after the release slot never joins
    for (int lane = 0; lane < 4; lane++) begin
      lane_delay[lane] = longint'($urandom) % (4 * CORE_PERIOD);
      crossing_delay[lane] = 3000;
    end
    lane_delay[2] = 9 * CORE_PERIOD;
    start_test("late marker", 13, 1'b0, 1'b0);
    for (int multiframe = 1; multiframe < MAX_MULTIFRAMES; multiframe++) begin
      status[2][multiframe] = UNALIGNED;
    end
    end_test(6);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
