module lane_first_frame_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam longint CORE_PERIOD = 7518;
  localparam longint RX_PERIOD = 2 * CORE_PERIOD;
  localparam longint MULTIFRAME = 64 * CORE_PERIOD;
  localparam longint WINDOW = 4 * CORE_PERIOD;
  localparam int RUNS = 12;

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
  logic [15:0] slice_data;
  logic        slice_load;
  logic        slice_first;

  // run settings, written by the main sequence only
  longint      first_frame;
  longint      reset_edge;
  longint      release_cycles;
  longint      lane_delay [4];
  longint      lane_phase [4];
  longint      crossing_delay [4];
  bit          checking;

  int          passed;
  int          failed;
  longint      lane_latency;
  longint      latest_frame;
  longint      aligned_edge;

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

  // clocks and core reset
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

  // strobes from edge first_frame on, every 64 cycles
  always @(negedge core_clk) begin
    longint next_edge;
    next_edge = current_edge() + 1;
    tm_frame = checking && next_edge >= first_frame && (next_edge - first_frame) % 64 == 0;
  end

  // lanes, sending markers in the strobe's phase from long before the first strobe
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    localparam int STORED_BITS = lane % 2 == 0 ? 8 : 6;

    logic                   rx_clk;
    logic                   rx_reset_n;
    logic [7:0]             rx_data;
    logic                   rx_ctrl;
    logic [STORED_BITS-1:0] read_data;

    initial begin
      longint wait_time;
      rx_clk = 1'b0;
      forever begin
        wait_time = (lane_phase[lane] - longint'($time)) % RX_PERIOD;
        if (wait_time <= 0) begin
          wait_time += RX_PERIOD;
        end
        #(wait_time) rx_clk = 1'b1;
        #(RX_PERIOD / 2) rx_clk = 1'b0;
      end
    end

    reset_sync u_rx_reset (
      .clk       (rx_clk),
      .rst_in_n  (core_rst_n),
      .test_mode (1'b0),
      .rst_out_n (rx_reset_n)
    );

    always @(posedge rx_clk) begin
      longint offset;
      longint multiframe;
      longint frame;
      logic [7:0] octet;
      logic control;
      offset = longint'($time) - edge_time(first_frame) - lane_delay[lane];
      multiframe = floor_div(offset, MULTIFRAME);
      frame = (offset - multiframe * MULTIFRAME) / RX_PERIOD;
      octet = 8'($urandom);
      control = octet != 8'h7C && $urandom % 8 == 0;
      if (frame == 0) begin
        octet = 8'h7C;
        control = 1'b1;
      end
      #(1000 + longint'($urandom) % 6501);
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

  // LANE_LATENCY as the register block keeps it, checked on every edge against the cycle
  // that the edge ends
  always @(posedge core_clk) begin
    longint edge_number;
    edge_number = current_edge();
    if (checking && edge_number > reset_edge) begin
      if (frame_seen) begin
        latest_frame = edge_number - 1;
      end
      if (slice_first && slice_load) begin
        lane_latency = edge_number - latest_frame;
      end

      // no lane joins before the release slot of the first strobe
      if (edge_number <= first_frame + release_cycles) begin
        check(lane_aligned == 4'h0, $sformatf("lanes %b aligned at F + %0d", lane_aligned,
                                              edge_number - first_frame));
        check(lane_latency == 0, $sformatf("LANE_LATENCY %0d at F + %0d", lane_latency,
                                           edge_number - first_frame));
      end else begin
        check(lane_aligned == 4'hF, $sformatf("lanes %b aligned at F + %0d", lane_aligned,
                                              edge_number - first_frame));
      end
      if (aligned_edge < 0 && lane_aligned != 4'h0) begin
        aligned_edge = edge_number - 1;
      end
      if (edge_number > first_frame + release_cycles + 8) begin
        check(lane_latency == release_cycles + 8, $sformatf("LANE_LATENCY %0d", lane_latency));
      end
      check(lane_misalign == 4'h0, $sformatf("misalignment %b", lane_misalign));
      check(lane_overflow == 4'h0, $sformatf("overflow %b", lane_overflow));
    end
  end

  task automatic wait_edge(input longint edge_number);
    while (current_edge() < edge_number || $time < CORE_PERIOD / 2) begin
      @(posedge core_clk);
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    checking = 1'b0;
    first_frame = 0;
    reset_edge = 0;
    release_cycles = 13;
    release_slot = 6'd13;
    core_rst_n = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_delay[lane] = 0;
      lane_phase[lane] = 0;
      crossing_delay[lane] = 1;
    end
    void'($urandom(7));

    // launch phases across the whole window, the first two runs at its ends
    for (int run = 0; run < RUNS; run++) begin
      checking = 1'b0;
      core_rst_n = 1'b0;
      #(20 * CORE_PERIOD);
      reset_edge = current_edge() + 8;
      first_frame = reset_edge + 300 + 13 * run;
      for (int lane = 0; lane < 4; lane++) begin
        if (run < 2) begin
          lane_delay[lane] = run == 0 ? 0 : WINDOW - 1;
        end else begin
          lane_delay[lane] = (run * 2503 + lane * 7001) % WINDOW;
        end
        crossing_delay[lane] = 1 + longint'($urandom) % 6000;
        lane_phase[lane] = (edge_time(first_frame) + lane_delay[lane]) % RX_PERIOD;
      end
      lane_latency = 0;
      latest_frame = 0;
      aligned_edge = -1;
      wait_edge(reset_edge - 1);
      #(longint'($urandom) % CORE_PERIOD);
      core_rst_n = 1'b1;
      checking = 1'b1;
      wait_edge(first_frame + 4 * 64);
      $display("run %0d: launch at F + %0d, %0d, %0d, %0d ps, first strobe %0d cycles after the reset, lanes aligned at F + %0d, LANE_LATENCY %0d",
               run, lane_delay[0], lane_delay[1], lane_delay[2], lane_delay[3],
               first_frame - reset_edge, aligned_edge - first_frame, lane_latency);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
