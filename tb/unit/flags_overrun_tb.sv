`timescale 1ns/1ps

// The register core of release 1.4 alone, with its access handshake driven on the core clock. The
// overrun event is placed in exactly the cycle of a FLAGS write, which the whole-block bench can
// only reach within a window of many cycles.
module flags_overrun_tb;

  localparam int FLAGS = 'h0006;

  logic clk;
  logic rst_n;

  logic        access_req;
  logic        access_we;
  logic [15:0] access_addr;
  logic [15:0] access_wdata;
  logic        access_ack;
  logic [15:0] access_rdata;
  logic        turn_overrun;

  logic        corr_en;
  logic        swap_hold;
  logic [6:0]  lead;
  logic [6:0]  advance;
  logic [5:0]  release_slot;
  logic        tap_req;
  logic        tap_we;
  logic [12:0] tap_addr;
  logic [11:0] tap_wdata;
  logic        delay_req;
  logic        delay_we;
  logic [8:0]  delay_addr;
  logic [15:0] delay_wdata;

  int failures;
  int checks;

  initial clk = 1'b0;
  always #3.759 clk = ~clk;

  reg_core #(
    .TAPS (24)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .access_req     (access_req),
    .access_we      (access_we),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .corr_en        (corr_en),
    .swap_hold      (swap_hold),
    .lead           (lead),
    .advance        (advance),
    .release_slot   (release_slot),
    .frame_seen     (1'b0),
    .slice_load     (1'b0),
    .slice_first    (1'b0),
    .lane_aligned   (4'd0),
    .lane_misalign  (4'd0),
    .lane_overflow  (4'd0),
    .output_clipped (2'd0),
    .fir_saturated  (2'd0),
    .rev_accept     (1'b0),
    .turn_offset    (2'd0),
    .swap_done      (1'b0),
    .turn_start     (1'b0),
    .turn_length    (9'd0),
    .turn_valid     (1'b0),
    .turn_overrun   (turn_overrun),
    .tap_req        (tap_req),
    .tap_we         (tap_we),
    .tap_addr       (tap_addr),
    .tap_wdata      (tap_wdata),
    .tap_ack        (1'b0),
    .tap_rdata      (12'd0),
    .delay_req      (delay_req),
    .delay_we       (delay_we),
    .delay_addr     (delay_addr),
    .delay_wdata    (delay_wdata),
    .delay_ack      (1'b0),
    .delay_rdata    (16'd0)
  );

  function automatic void expect_value(string what, logic [15:0] seen, logic [15:0] wanted);
    checks++;
    if (seen !== wanted) begin
      failures++;
      $display("FAIL %s: read 0x%04h, expected 0x%04h", what, seen, wanted);
    end else begin
      $display("pass %s: 0x%04h", what, seen);
    end
  endfunction

  // four-phase access; with event_at_decode the event is high in exactly the cycle in which the
  // core decodes the access, which is the cycle of a write's clear
  task automatic access(input bit we, input logic [15:0] wdata, input bit event_at_decode,
                        output logic [15:0] rdata);
    @(negedge clk);
    access_we = we;
    access_addr = FLAGS;
    access_wdata = wdata;
    access_req = 1'b1;
    if (event_at_decode) begin
      while (!(dut.state_q == 2'd0 && dut.request && !dut.ack_q)) @(negedge clk);
      @(negedge clk);
      turn_overrun = 1'b1;
      @(negedge clk);
      turn_overrun = 1'b0;
    end
    while (!access_ack) @(negedge clk);
    rdata = access_rdata;
    access_req = 1'b0;
    while (access_ack) @(negedge clk);
  endtask

  task automatic pulse_event();
    @(negedge clk);
    turn_overrun = 1'b1;
    @(negedge clk);
    turn_overrun = 1'b0;
  endtask

  initial begin
    logic [15:0] rdata;
    logic [15:0] held;

    failures = 0;
    checks = 0;
    rst_n = 1'b0;
    access_req = 1'b0;
    access_we = 1'b0;
    access_addr = '0;
    access_wdata = '0;
    turn_overrun = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    access(1'b0, '0, 1'b0, rdata);
    expect_value("after reset", rdata, 16'h0000);

    // set, read, clear
    pulse_event();
    access(1'b0, '0, 1'b0, rdata);
    expect_value("after an event", rdata, 16'h1000);
    access(1'b1, 16'h0FFF, 1'b0, rdata);
    access(1'b0, '0, 1'b0, rdata);
    expect_value("after a clear of bits 11 to 0", rdata, 16'h1000);
    access(1'b1, 16'h1000, 1'b0, rdata);
    access(1'b0, '0, 1'b0, rdata);
    expect_value("after a clear of bit 12", rdata, 16'h0000);

    // an event in the cycle of the clear sets the bit
    pulse_event();
    access(1'b1, 16'h1FFF, 1'b1, rdata);
    access(1'b0, '0, 1'b0, rdata);
    expect_value("after an event in the cycle of a clear", rdata, 16'h1000);

    // without the event the same clear leaves it clear, and the event in the cycle of a read sets
    // it for the next read only
    access(1'b1, 16'h1FFF, 1'b0, rdata);
    access(1'b0, '0, 1'b1, rdata);
    expect_value("read with an event in its decode cycle", rdata, 16'h0000);
    held = access_rdata;
    pulse_event();
    repeat (8) @(negedge clk);
    expect_value("read data held after the access", access_rdata, held);
    access(1'b0, '0, 1'b0, rdata);
    expect_value("next read", rdata, 16'h1000);

    // core reset
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    access(1'b0, '0, 1'b0, rdata);
    expect_value("after a core reset", rdata, 16'h0000);

    if (failures == 0)
      $display("FLAGS OVERRUN PASS: %0d checks", checks);
    else
      $display("FLAGS OVERRUN FAIL: %0d of %0d checks", failures, checks);
    $finish;
  end

  initial begin
    #200000;
    $display("FLAGS OVERRUN FAIL: time-out");
    $finish;
  end

endmodule
