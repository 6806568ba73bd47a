module blff #(
  parameter int TAPS = 24
) (
  // west, lanes
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic        rx_rst0_n,
  input  logic        rx_rst1_n,
  input  logic        rx_rst2_n,
  input  logic        rx_rst3_n,
  input  logic [7:0]  rx_data0,
  input  logic [7:0]  rx_data1,
  input  logic [7:0]  rx_data2,
  input  logic [7:0]  rx_data3,
  input  logic        rx_ctrl0,
  input  logic        rx_ctrl1,
  input  logic        rx_ctrl2,
  input  logic        rx_ctrl3,

  // east, drive, DAC and timing block
  input  logic [15:0] drive0_in,
  input  logic [15:0] drive1_in,
  output logic [15:0] dac0_out,
  output logic [15:0] dac1_out,
  input  logic        tm_frame,
  input  logic        tm_rev,
  input  logic [11:0] tm_ramp,

  // north, register port
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  // north and south corridors, core clock and monitor bus
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [127:0] mon_in,
  output logic [127:0] mon_out,

  // south, test
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int GROUPS = TAPS / 4;

  // clocks through their test muxes
  logic core_clock;
  logic cfg_clock;
  logic [3:0] rx_clock;

  clock_mux u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  clock_mux u_cfg_clk_mux (
    .clk_func  (cfg_clk),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_clock)
  );

  clock_mux u_rx_clk_mux0 (
    .clk_func  (rx_clk0),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clock[0])
  );

  clock_mux u_rx_clk_mux1 (
    .clk_func  (rx_clk1),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clock[1])
  );

  clock_mux u_rx_clk_mux2 (
    .clk_func  (rx_clk2),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clock[2])
  );

  clock_mux u_rx_clk_mux3 (
    .clk_func  (rx_clk3),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clock[3])
  );

  // reset synchronizers
  logic core_reset_n;
  logic memory_reset_n;
  logic cfg_reset_n;
  logic core_ready;
  logic [3:0] rx_reset_n;
  logic [3:0] lane_rst_n;
  logic [3:0] rx_rst_n;

  assign rx_rst_n = {rx_rst3_n, rx_rst2_n, rx_rst1_n, rx_rst0_n};

  // Every flop that drives a memory input or decides what such a flop loads takes memory_reset_n,
  // which is asserted from a flop just after a core_clk edge. The asynchronous assertion of
  // core_reset_n would otherwise change a memory's inputs inside its setup window.
  core_reset_sync u_core_reset_sync (
    .clk              (core_clock),
    .rst_in_n         (core_rst_n),
    .test_mode        (test_mode),
    .rst_out_n        (core_reset_n),
    .memory_rst_out_n (memory_reset_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk       (cfg_clock),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_reset_n)
  );

  reset_sync u_core_ready_sync (
    .clk       (cfg_clock),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_ready)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    logic write_side_rst_n;

    // the write side also holds its pointer at zero through a core reset
    assign write_side_rst_n = rx_rst_n[lane] & core_rst_n;

    reset_sync u_rx_reset_sync (
      .clk       (rx_clock[lane]),
      .rst_in_n  (write_side_rst_n),
      .test_mode (test_mode),
      .rst_out_n (rx_reset_n[lane])
    );

    reset_sync u_lane_reset_sync (
      .clk       (core_clock),
      .rst_in_n  (rx_rst_n[lane]),
      .test_mode (test_mode),
      .rst_out_n (lane_rst_n[lane])
    );
  end

  // lane receivers
  logic [15:0] lane_write_pointer;
  logic [15:0] lane_read_pointer;
  logic [11:0] lane_read_address;
  logic [3:0]  lane_buffer_overflow;
  logic [3:0]  lane_read_marker;
  logic [15:0] lane_read_high_octet;
  logic [11:0] lane_read_low_octet;

  lane_rx #(
    .STORED_BITS (8)
  ) u_lane_rx0 (
    .clk           (rx_clock[0]),
    .rst_n         (rx_reset_n[0]),
    .scan_en       (scan_en),
    .rx_data       (rx_data0),
    .rx_ctrl       (rx_ctrl0),
    .read_pointer  (lane_read_pointer[3:0]),
    .read_address  (lane_read_address[2:0]),
    .write_pointer (lane_write_pointer[3:0]),
    .overflow      (lane_buffer_overflow[0]),
    .read_marker   (lane_read_marker[0]),
    .read_data     (lane_read_high_octet[7:0])
  );

  // lanes 1 and 3 carry the low octet, whose two tail bits are never used
  lane_rx #(
    .STORED_BITS (6)
  ) u_lane_rx1 (
    .clk           (rx_clock[1]),
    .rst_n         (rx_reset_n[1]),
    .scan_en       (scan_en),
    .rx_data       (rx_data1),
    .rx_ctrl       (rx_ctrl1),
    .read_pointer  (lane_read_pointer[7:4]),
    .read_address  (lane_read_address[5:3]),
    .write_pointer (lane_write_pointer[7:4]),
    .overflow      (lane_buffer_overflow[1]),
    .read_marker   (lane_read_marker[1]),
    .read_data     (lane_read_low_octet[5:0])
  );

  lane_rx #(
    .STORED_BITS (8)
  ) u_lane_rx2 (
    .clk           (rx_clock[2]),
    .rst_n         (rx_reset_n[2]),
    .scan_en       (scan_en),
    .rx_data       (rx_data2),
    .rx_ctrl       (rx_ctrl2),
    .read_pointer  (lane_read_pointer[11:8]),
    .read_address  (lane_read_address[8:6]),
    .write_pointer (lane_write_pointer[11:8]),
    .overflow      (lane_buffer_overflow[2]),
    .read_marker   (lane_read_marker[2]),
    .read_data     (lane_read_high_octet[15:8])
  );

  lane_rx #(
    .STORED_BITS (6)
  ) u_lane_rx3 (
    .clk           (rx_clock[3]),
    .rst_n         (rx_reset_n[3]),
    .scan_en       (scan_en),
    .rx_data       (rx_data3),
    .rx_ctrl       (rx_ctrl3),
    .read_pointer  (lane_read_pointer[15:12]),
    .read_address  (lane_read_address[11:9]),
    .write_pointer (lane_write_pointer[15:12]),
    .overflow      (lane_buffer_overflow[3]),
    .read_marker   (lane_read_marker[3]),
    .read_data     (lane_read_low_octet[11:6])
  );

  // deskew and slices
  logic [5:0]  release_slot;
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
  logic [1:0]  grid_phase;

  lane_deskew u_lane_deskew (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .lane_rst_n      (lane_rst_n),
    .tm_frame        (tm_frame),
    .release_slot    (release_slot),
    .write_pointer   (lane_write_pointer),
    .buffer_overflow (lane_buffer_overflow),
    .read_marker     (lane_read_marker),
    .read_high_octet (lane_read_high_octet),
    .read_low_octet  (lane_read_low_octet),
    .read_pointer    (lane_read_pointer),
    .read_address    (lane_read_address),
    .frame_seen      (frame_seen),
    .lane_aligned    (lane_aligned),
    .lane_misalign   (lane_misalign),
    .lane_overflow   (lane_overflow),
    .sample_data     (sample_data),
    .sample_start    (sample_start),
    .sample_first    (sample_first),
    .grid_phase      (grid_phase)
  );

  slice_sum u_slice_sum (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .sample_data  (sample_data),
    .sample_start (sample_start),
    .sample_first (sample_first),
    .slice_data   (slice_data),
    .slice_load   (slice_load),
    .slice_first  (slice_first)
  );

  // tap sets
  logic        corr_en;
  logic        swap_hold;
  logic [6:0]  lead;
  logic [6:0]  advance;
  logic        tap_req;
  logic        tap_we;
  logic [12:0] tap_addr;
  logic [11:0] tap_wdata;
  logic        tap_ack;
  logic [11:0] tap_rdata;
  logic        rev_accept;
  logic [6:0]  lead_used;
  logic [1:0]  turn_offset;
  logic        swap_done;
  logic [3:0]  swap_tap;
  logic [1:0]  swap_offset;
  logic        turn_start;
  logic        shadow_write;
  logic [GROUPS-1:0][11:0] shadow_data;

  tap_interp #(
    .TAPS (TAPS)
  ) u_tap_interp (
    .clk          (core_clock),
    .rst_n        (memory_reset_n),
    .scan_en      (scan_en),
    .tm_rev       (tm_rev),
    .tm_ramp      (tm_ramp),
    .slice_load   (slice_load),
    .grid_phase   (grid_phase),
    .frame_seen   (frame_seen),
    .lead         (lead),
    .swap_hold    (swap_hold),
    .tap_req      (tap_req),
    .tap_we       (tap_we),
    .tap_addr     (tap_addr),
    .tap_wdata    (tap_wdata),
    .tap_ack      (tap_ack),
    .tap_rdata    (tap_rdata),
    .rev_accept   (rev_accept),
    .lead_used    (lead_used),
    .turn_offset  (turn_offset),
    .swap_done    (swap_done),
    .swap_tap     (swap_tap),
    .swap_offset  (swap_offset),
    .turn_start   (turn_start),
    .shadow_write (shadow_write),
    .shadow_data  (shadow_data)
  );

  // filter array, the delay line and the shadow tap 3 running through the groups in order
  logic [GROUPS:0][15:0]       slice_chain;
  logic [GROUPS:0][1:0][11:0]  shadow_chain;
  logic [GROUPS-1:0][29:0]     partial0;
  logic [GROUPS-1:0][29:0]     partial1;

  assign slice_chain[0] = slice_data;
  assign shadow_chain[0] = '0;

  for (genvar group = 0; group < GROUPS; group++) begin : g_fir
    fir_group u_fir_group (
      .clk           (core_clock),
      .rst_n         (core_reset_n),
      .scan_en       (scan_en),
      .slice_load    (slice_load),
      .slice_in      (slice_chain[group]),
      .slice_out     (slice_chain[group+1]),
      .shadow_write  (shadow_write),
      .shadow_data   (shadow_data[group]),
      .shadow_before (shadow_chain[group]),
      .shadow_last   (shadow_chain[group+1]),
      .swap          (swap_tap),
      .swap_offset   (swap_offset),
      .partial0      (partial0[group]),
      .partial1      (partial1[group])
    );
  end

  logic [15:0] y0;
  logic [15:0] y1;
  logic        y_valid;
  logic        y_turn_start;
  logic [1:0]  fir_saturated;

  fir_sum #(
    .TAPS (TAPS)
  ) u_fir_sum (
    .clk          (core_clock),
    .rst_n        (memory_reset_n),
    .scan_en      (scan_en),
    .slice_load   (slice_load),
    .turn_start   (turn_start),
    .partial0     (partial0),
    .partial1     (partial1),
    .y0           (y0),
    .y1           (y1),
    .y_valid      (y_valid),
    .y_turn_start (y_turn_start),
    .saturated    (fir_saturated)
  );

  // correction
  logic        delay_req;
  logic        delay_we;
  logic [8:0]  delay_addr;
  logic [15:0] delay_wdata;
  logic        delay_ack;
  logic [15:0] delay_rdata;
  logic [8:0]  turn_length;
  logic        turn_valid;
  logic        turn_overrun;
  logic [1:0]  output_clipped;

  turn_corr u_turn_corr (
    .clk          (core_clock),
    .rst_n        (memory_reset_n),
    .dac_rst_n    (core_reset_n),
    .scan_en      (scan_en),
    .drive0_in    (drive0_in),
    .drive1_in    (drive1_in),
    .dac0_out     (dac0_out),
    .dac1_out     (dac1_out),
    .clipped      (output_clipped),
    .y0           (y0),
    .y1           (y1),
    .y_valid      (y_valid),
    .y_turn_start (y_turn_start),
    .rev_accept   (rev_accept),
    .lead_used    (lead_used),
    .turn_offset  (turn_offset),
    .slice_load   (slice_load),
    .turn_start   (turn_start),
    .corr_en      (corr_en),
    .advance      (advance),
    .delay_req    (delay_req),
    .delay_we     (delay_we),
    .delay_addr   (delay_addr),
    .delay_wdata  (delay_wdata),
    .delay_ack    (delay_ack),
    .delay_rdata  (delay_rdata),
    .turn_length  (turn_length),
    .turn_valid   (turn_valid),
    .turn_overrun (turn_overrun)
  );

  // register port and register file
  logic        access_req;
  logic        access_we;
  logic [15:0] access_addr;
  logic [15:0] access_wdata;
  logic        access_ack;
  logic [15:0] access_rdata;

  reg_port u_reg_port (
    .clk          (cfg_clock),
    .rst_n        (cfg_reset_n),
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
    .clk           (core_clock),
    .rst_n         (memory_reset_n),
    .scan_en       (scan_en),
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
    .lane_overflow  (lane_overflow),
    .output_clipped (output_clipped),
    .fir_saturated  (fir_saturated),
    .rev_accept    (rev_accept),
    .turn_offset   (turn_offset),
    .swap_done     (swap_done),
    .turn_start    (turn_start),
    .turn_length   (turn_length),
    .turn_valid    (turn_valid),
    .turn_overrun  (turn_overrun),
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

  // monitor bus
  mon_pipe u_mon_pipe (
    .clk     (core_clock),
    .mon_in  (mon_in),
    .mon_out (mon_out)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
