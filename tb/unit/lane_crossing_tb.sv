module lane_crossing_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam longint RX_INSERTION = 1100;
  localparam int MULTIFRAMES = 4;
  localparam int MAX_WRITES = 1024;
  localparam longint PHASE_STEP = 250;

  logic        core_port;
  logic        core_clk;
  logic        core_rst_n;
  logic        rst_n;
  logic        tm_frame;
  logic [5:0]  release_slot;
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

  // run settings, written by the main sequence only
  longint      core_period;
  longint      core_insertion;
  longint      release_cycles;
  longint      first_frame;
  longint      first_frame_time;
  longint      lane_delay [4];
  longint      lane_phase [4];
  longint      crossing_delay [4];
  bit          measuring;

  // core edges at the clock port, counted from the start of the simulation
  longint      core_edge;

  // writes and reads of each lane, counted from the reset
  longint      write_count [4];
  longint      write_time [4][MAX_WRITES];
  longint      last_capture [4][MAX_WRITES];
  longint      read_count [4];
  longint      capture_time [4];
  logic [2:0]  capture_address [4];
  longint      capture_position [4];
  bit          capture_available [4];
  bit          capture_valid [4];

  // smallest margins at the flops' clock pins for each setting
  longint      setting_write_margin;
  longint      setting_rewrite_margin;
  longint      setting_rewrite_delay;
  longint      phase_zero_margin;

  int          passed;
  int          failed;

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

  function automatic longint required_margin();
    return core_period - (core_insertion - RX_INSERTION);
  endfunction

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray};
  endfunction

  function automatic longint floor_div(input longint value, input longint divisor);
    if (value >= 0) begin
      return value / divisor;
    end
    return -((divisor - 1 - value) / divisor);
  endfunction

  // margin from a capture at the core flops to the write that replaces its entry
  function automatic void rewrite_margin(input int lane, input longint margin);
    check(margin >= required_margin(),
          $sformatf("lane %0d, launch at F + %0d ps: entry rewritten %0d ps after its capture",
                    lane, lane_delay[lane], margin));
    if (margin < setting_rewrite_margin) begin
      setting_rewrite_margin = margin;
      setting_rewrite_delay = lane_delay[lane];
    end
    if (lane_delay[lane] == 0 && margin < phase_zero_margin) begin
      phase_zero_margin = margin;
    end
  endfunction

  // clocks, with the insertion delay of each clock tree
  initial begin
    core_port = 1'b0;
    core_edge = -1;
    forever begin
      #(core_period / 2);
      core_port = 1'b1;
      core_edge++;
      #(core_period / 2);
      core_port = 1'b0;
    end
  end

  always @(core_port) begin
    core_clk <= #(core_insertion) core_port;
  end

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  always @(negedge core_port) begin
    tm_frame = measuring && core_edge + 1 >= first_frame && (core_edge + 1 - first_frame) % 64 == 0;
  end

  // lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    localparam int STORED_BITS = lane % 2 == 0 ? 8 : 6;

    logic                   rx_port;
    logic                   rx_clk;
    logic                   rx_reset_n;
    logic [7:0]             rx_data;
    logic                   rx_ctrl;
    logic [STORED_BITS-1:0] read_data;

    initial begin
      longint wait_time;
      rx_port = 1'b0;
      forever begin
        wait_time = (lane_phase[lane] - longint'($time)) % (2 * core_period);
        if (wait_time <= 0) begin
          wait_time += 2 * core_period;
        end
        #(wait_time) rx_port = 1'b1;
        #(core_period) rx_port = 1'b0;
      end
    end

    always @(rx_port) begin
      rx_clk <= #(RX_INSERTION) rx_port;
    end

    reset_sync u_rx_reset (
      .clk       (rx_clk),
      .rst_in_n  (core_rst_n),
      .test_mode (1'b0),
      .rst_out_n (rx_reset_n)
    );

    // transmitter, data valid from 1.0 ns to 7.5 ns after the launch edge as seen at the flops
    always @(posedge rx_port) begin
      longint offset;
      longint multiframe;
      longint frame;
      logic [7:0] octet;
      logic control;
      offset = longint'($time) - first_frame_time - lane_delay[lane];
      multiframe = floor_div(offset, 64 * core_period);
      frame = (offset - multiframe * 64 * core_period) / (2 * core_period);
      octet = 8'($urandom);
      control = octet != 8'h7C && $urandom % 8 == 0;
      if (frame == 0) begin
        octet = 8'h7C;
        control = 1'b1;
      end
      #(RX_INSERTION + 1000 + longint'($urandom) % 6501);
      rx_data = octet;
      rx_ctrl = control;
    end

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

    always @(write_pointer[4*lane +: 4]) begin
      write_pointer_late[4*lane +: 4] <= #(crossing_delay[lane]) write_pointer[4*lane +: 4];
    end

    always @(read_pointer[4*lane +: 4]) begin
      read_pointer_late[4*lane +: 4] <= #(crossing_delay[lane]) read_pointer[4*lane +: 4];
    end

    // Write n fills entry n mod 8 at an edge of the lane's clock tree. A capture of it
    // that was already taken is then measured against this rewrite.
    always @(posedge rx_clk) begin
      longint count;
      count = write_count[lane];
      if (rx_reset_n && count < MAX_WRITES) begin
        write_time[lane][count] = $time;
        if (measuring && count >= 8 && last_capture[lane][count - 8] >= 0) begin
          rewrite_margin(lane, $time - last_capture[lane][count - 8]);
        end
        write_count[lane] = count + 1;
      end
    end

    // At every edge of the core clock tree the core takes the entry at read_address into its
    // flops. The capture counts when that entry is at the head and available in the cycle that
    // the edge ends or in the next one, and it is measured against the write that filled it and
    // against the next write of the same entry.
    always @(posedge core_clk) begin
      logic [3:0] position;
      bit         available;
      longint     entry;
      longint     margin;

      position = gray_to_binary(read_pointer[4*lane +: 4]);
      read_count[lane] += longint'(4'(position - 4'(read_count[lane])));
      available = u_deskew.g_lane[lane].write_sync != read_pointer[4*lane +: 4];

      if (measuring && capture_valid[lane]) begin
        entry = -1;
        if (available && capture_address[lane] == 3'(read_count[lane])) begin
          entry = read_count[lane];
        end else if (capture_available[lane] && capture_address[lane] == 3'(capture_position[lane])) begin
          entry = capture_position[lane];
        end
        if (entry >= 0 && entry + 8 < MAX_WRITES) begin
          if (entry >= write_count[lane] || write_time[lane][entry] > capture_time[lane]) begin
            check(1'b0, $sformatf("lane %0d: write %0d captured before it was written", lane, entry));
          end else begin
            margin = capture_time[lane] - write_time[lane][entry];
            check(margin >= required_margin(),
                  $sformatf("lane %0d, launch at F + %0d ps: entry captured %0d ps after its write",
                            lane, lane_delay[lane], margin));
            if (margin < setting_write_margin) begin
              setting_write_margin = margin;
            end
          end
          if (entry + 8 < write_count[lane]) begin
            rewrite_margin(lane, write_time[lane][entry + 8] - capture_time[lane]);
          end
          last_capture[lane][entry] = capture_time[lane];
        end
      end

      capture_time[lane] = $time;
      capture_address[lane] = read_address[3*lane +: 3];
      capture_position[lane] = read_count[lane];
      capture_available[lane] = available;
      capture_valid[lane] = core_edge > first_frame;
    end
  end

  lane_deskew u_deskew (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .lane_rst_n      (4'hF),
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

  // every lane joins at the first release slot and stays aligned
  always @(posedge core_clk) begin
    if (measuring && core_edge > first_frame + release_cycles) begin
      check(lane_aligned == 4'hF, $sformatf("lanes %b aligned at F + %0d", lane_aligned,
                                            core_edge - first_frame));
      check(lane_misalign == 4'h0, $sformatf("misalignment %b at F + %0d", lane_misalign,
                                             core_edge - first_frame));
    end
  end

  task automatic wait_edge(input longint edge_number);
    while (core_edge < edge_number) begin
      @(posedge core_port);
    end
  endtask

  task automatic run_phases(input longint phases [4]);
    measuring = 1'b0;
    core_rst_n = 1'b0;
    wait_edge(core_edge + 12);
    first_frame = core_edge + 48;
    first_frame_time = longint'($time) + (first_frame - core_edge) * core_period;
    for (int lane = 0; lane < 4; lane++) begin
      lane_delay[lane] = phases[lane];
      lane_phase[lane] = (first_frame_time + lane_delay[lane]) % (2 * core_period);
      crossing_delay[lane] = (lane + first_frame) % 2 == 0 ? 1 : 6000;
      write_count[lane] = 0;
      read_count[lane] = 0;
      capture_valid[lane] = 1'b0;
      for (int write = 0; write < MAX_WRITES; write++) begin
        write_time[lane][write] = -1;
        last_capture[lane][write] = -1;
      end
    end
    wait_edge(core_edge + 4);
    core_rst_n = 1'b1;
    measuring = 1'b1;
    wait_edge(first_frame + 64 * MULTIFRAMES + release_cycles + 4);
    measuring = 1'b0;
  endtask

  initial begin
    longint periods [2] = '{7518, 6650};
    longint insertions [2] = '{1600, 2000};
    longint phases [4];
    longint window;
    int     phase_count;
    int     runs;

    passed = 0;
    failed = 0;
    measuring = 1'b0;
    first_frame = 1 << 40;
    first_frame_time = 0;
    core_period = periods[0];
    core_insertion = insertions[0];
    release_cycles = 13;
    release_slot = 6'd13;
    core_rst_n = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_delay[lane] = 0;
      lane_phase[lane] = 0;
      crossing_delay[lane] = 1;
    end
    void'($urandom(11));

    // The pointer crossings take 1 ps or 6 ns. With the core tree later than the lane trees, a
    // short crossing shows a marker launched at F to the core at edge F + 6.
    //
    // Launch phases cover the window from F to four core cycles after it in steps of
    // PHASE_STEP, with its last picosecond, spread over the four lanes of each run.
    for (int period = 0; period < 2; period++) begin
      core_period = periods[period];
      window = 4 * core_period;
      phase_count = int'((window - 1) / PHASE_STEP) + 2;
      runs = (phase_count + 3) / 4;
      for (int insertion = 0; insertion < 2; insertion++) begin
        core_insertion = insertions[insertion];
        for (longint setting = 13; setting <= 20; setting++) begin
          release_cycles = setting;
          release_slot = 6'(setting);
          setting_write_margin = 1 << 40;
          setting_rewrite_margin = 1 << 40;
          setting_rewrite_delay = -1;
          phase_zero_margin = 1 << 40;
          for (int run = 0; run < runs; run++) begin
            for (int lane = 0; lane < 4; lane++) begin
              phases[lane] = longint'(4 * run + lane) * PHASE_STEP;
              if (phases[lane] >= window) begin
                phases[lane] = window - 1;
              end
            end
            run_phases(phases);
          end
          $display("period %0d ps, core tree %0d ps, lane trees %0d ps, RELEASE %0d: write to capture %0d ps, capture to rewrite %0d ps (launch at F + %0d ps), at launch F + 0 %0d ps; at the clock ports %0d ps and %0d ps, required %0d ps at the flops",
                   core_period, core_insertion, RX_INSERTION, setting, setting_write_margin,
                   setting_rewrite_margin, setting_rewrite_delay, phase_zero_margin,
                   setting_write_margin - (core_insertion - RX_INSERTION),
                   setting_rewrite_margin + (core_insertion - RX_INSERTION), required_margin());
        end
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
